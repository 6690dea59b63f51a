# ECO 1 (release 1.2.1): the patched RTL and bench, and the metal-only change
# on release 1.2's routed database. The frozen RTL, bench and flow scripts
# are read as they stand; the patches are applied to a copy.

ECO1 ?= build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = eco/rtl.patch eco/tb.patch
TB_FILES = $(sort $(wildcard tb/*.sv tb/model/*.sv))

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/patched

$(ECO1_SRC)/patched: $(call stamp,$(ECO1_PATCHES) $(RTL) $(wildcard rtl/models/*.sv) $(TB_FILES))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL, run as the flow's synthesis of the frozen RTL
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))

$(ECO1)/1_synth.v: $(ECO1_SRC)/patched $(SDC_FILES) $(TOOL_FILES)
	mkdir -p $(ECO1)/logs
	$(SYNTHESIS) $@ $(SDC) $(ECO1_RTL) > $(ECO1)/logs/1_synth.log 2>&1

# Equivalence with the patched RTL
# Synthesis runs again with its stages kept, which guide the proof, and must
# give the same netlist byte for byte.
ECO1_EQUIVALENCE = $(ECO1)/equivalence
eco1_equivalence_job = THREADS=$(CHECK_THREADS) BUDGET=3600 PLATFORM_DIR=$(PLATFORM_DIR) \
  tools/equivalence/eco_run.sh $(1) $(ECO1_EQUIVALENCE)/synthesis/stages $(2) $(ECO1_SRC)/rtl $(ECO1_EQUIVALENCE)/jobs

$(ECO1_EQUIVALENCE)/synthesis/1_synth.v: $(ECO1)/1_synth.v
	mkdir -p $(dir $@)
	rm -rf $(ECO1_EQUIVALENCE)/synthesis/stages
	STAGES=$(ECO1_EQUIVALENCE)/synthesis/stages THREADS=$(CHECK_THREADS) $(SYNTHESIS) $@ $(SDC) $(ECO1_RTL) > $(ECO1_EQUIVALENCE)/synthesis/synth.log 2>&1
	test -f $(ECO1_EQUIVALENCE)/synthesis/stages/ladder.txt
	cmp $@ $(ECO1)/1_synth.v

.PHONY: eco1-synth-equivalence
eco1-synth-equivalence: $(ECO1_EQUIVALENCE)/synthesis/1_synth.v
	$(call eco1_equivalence_job,$(ECO1)/1_synth.v,synthesis)
