# ECO 1 (release 1.2.1): the patched RTL and bench, and the metal-only change
# on release 1.2's routed database. The frozen RTL, bench and flow scripts
# are read as they stand; the patches are applied to a copy. This file runs
# at release 1.2.1's commit, whose Makefile includes it; later RTL carries
# the patches.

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

.PHONY: eco1-synth-equivalence eco1-equivalence eco1-equivalence-bad
eco1-synth-equivalence: $(ECO1_EQUIVALENCE)/synthesis/1_synth.v
	$(call eco1_equivalence_job,$(ECO1)/1_synth.v,synthesis)

# The new STATUS registers are spare flops by name, which the checker does
# not pair with the RTL's registers on its own (it gave no answer in 11
# minutes), so the check reads a copy with the names from the ECO's map.
ECO1_RENAMED = $(ECO1_EQUIVALENCE)/eco1_renamed.v

$(ECO1_RENAMED): $(ECO1)/eco1.v $(ECO1)/eco1.registers eco/eco1_registers.py
	python3 eco/eco1_registers.py $(ECO1)/eco1.v $(ECO1)/eco1.registers $@

eco1-equivalence: $(ECO1_EQUIVALENCE)/synthesis/1_synth.v $(ECO1_RENAMED)
	$(call eco1_equivalence_job,$(ECO1_RENAMED),layout)

# Three faults, each of which must fail: ID bit 9's XOR2 on its module's
# tie-high instead of the load of ID, ID bit 9 fed from bit 8's new next
# state, and the flops of lanes 0 and 1 named the other way round. The first
# must be refuted with a difference shown at hrdata[9], and not at bit 8,
# which it leaves alone. The other two have ended with no answer after 12 to
# 24 minutes each, which counts as a failure here.
eco1-equivalence-bad: $(ECO1_EQUIVALENCE)/synthesis/1_synth.v $(ECO1_RENAMED)
	mkdir -p $(ECO1_EQUIVALENCE)/bad
	sed '/spare_hub_fabric1_xor2_0 /,/;/ s/\.B(_060804_)/.B(spare_hub_fabric1_one)/' $(ECO1_RENAMED) > $(ECO1_EQUIVALENCE)/bad/id_bit9_one.v
	! cmp -s $(ECO1_RENAMED) $(ECO1_EQUIVALENCE)/bad/id_bit9_one.v
	! $(call eco1_equivalence_job,$(ECO1_EQUIVALENCE)/bad/id_bit9_one.v,id_bit9_one)
	python3 tools/equivalence/refuted.py $(ECO1_EQUIVALENCE)/jobs/id_bit9_one --point 'hrdata[9]'
	! python3 tools/equivalence/refuted.py $(ECO1_EQUIVALENCE)/jobs/id_bit9_one --point 'hrdata[8]'
	sed 's/\.D(eco1_hrdata_9_d)/.D(eco1_hrdata_8_d)/' $(ECO1_RENAMED) > $(ECO1_EQUIVALENCE)/bad/id_bit9.v
	! cmp -s $(ECO1_RENAMED) $(ECO1_EQUIVALENCE)/bad/id_bit9.v
	! $(call eco1_equivalence_job,$(ECO1_EQUIVALENCE)/bad/id_bit9.v,id_bit9)
	sed -e '1s/status\[6\]/status[7]/' -e '2s/status\[7\]/status[6]/' $(ECO1)/eco1.registers > $(ECO1_EQUIVALENCE)/bad/swapped.registers
	! cmp -s $(ECO1)/eco1.registers $(ECO1_EQUIVALENCE)/bad/swapped.registers
	python3 eco/eco1_registers.py $(ECO1)/eco1.v $(ECO1_EQUIVALENCE)/bad/swapped.registers $(ECO1_EQUIVALENCE)/bad/swapped.v
	! $(call eco1_equivalence_job,$(ECO1_EQUIVALENCE)/bad/swapped.v,swapped)

# Metal-only change on release 1.2's routed database, with its own GDS
# The script edits, routes and checks in one session and writes the
# database, DEF, netlist and the map of the spare flops to the registers
# that they hold.
$(ECO1)/eco1.odb $(ECO1)/eco1.def $(ECO1)/eco1.v $(ECO1)/eco1.registers &: $(BUILD)/eco.odb eco/eco1.tcl $(SDC_FILES) $(MODE_FILES) $(FLOW_COMMON)
	mkdir -p $(ECO1)/logs
	IN=$(BUILD)/eco.odb OUT=$(ECO1)/eco1 SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) $(LAYOUT) eco/eco1.tcl > $(ECO1)/logs/eco1.log 2>&1

$(ECO1)/eco1.gds: $(ECO1)/eco1.def flow/gds.py
	$(GDS_MERGE) flow/gds.py -rd def_file=$(ECO1)/eco1.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) > $(ECO1)/logs/eco1_gds.log 2>&1

.PHONY: eco1
eco1: $(ECO1)/eco1.gds

# Mutants of the two registers, each a patch in tests/eco1_mutants on a copy
# of the patched sources. The -bad twin adds a copy with no change, which
# survives, so it must fail.
ECO1_MUTANTS = build/eco1_mutants
eco1_mutants = SIMULATOR="$(FOUR_STATE_SIM) --top antshrike_bc_tb" $(call pin,$(CHECK_CPUS)) tests/eco1_mutants/run.sh $(ECO1_SRC) $(1)

.PHONY: eco1-mutants eco1-mutants-bad
eco1-mutants: $(ECO1_SRC)/patched
	$(call eco1_mutants,$(ECO1_MUTANTS)/check)

eco1-mutants-bad: $(ECO1_SRC)/patched
	! $(call eco1_mutants,$(ECO1_MUTANTS)/bad bad)

# Drawn layers that differ from release 1.2's GDS, by XOR; a report only,
# since sign-off's frozen check judges the layers
.PHONY: eco1-masks eco1-masks-bad
eco1-masks: $(ECO1)/eco1.gds
	klayout -zz -r eco/eco1_masks.py -rd before=$(BUILD)/eco.gds -rd after=$(ECO1)/eco1.gds -rd threads=$(THREADS) > $(ECO1)/logs/eco1_masks.log 2>&1
	grep "^masks:" $(ECO1)/logs/eco1_masks.log

# A square of M1 drawn into the ECO's GDS must show as an M1 change.
eco1-masks-bad: $(ECO1)/eco1.gds
	klayout -zz -r eco/eco1_masks.py -rd before=$(BUILD)/eco.gds -rd after=$(ECO1)/eco1.gds -rd threads=$(THREADS) -rd plant=1 > $(ECO1)/logs/eco1_masks_bad.log 2>&1
	grep "^masks: changed.* M1 " $(ECO1)/logs/eco1_masks_bad.log

# Picture of the nets that ECO 1 routed, over the macros; writes runs/eco1_nets.png
.PHONY: eco1-picture
eco1-picture: $(ECO1)/eco1.def $(BUILD)/eco.odb
	$(GDS_MERGE) eco/eco1_picture.py -rd start_def=$(BUILD)/eco.def -rd eco_def=$(ECO1)/eco1.def -rd png=runs/eco1_nets.png

# Release 1.2.1: release 1.2's database from the frozen files, checked
# against the checksum of its record, then the metal change of ECO 1 on it
# with its proofs, scan shift, mutants and views, and the whole sign-off of
# each grade's ECO configuration.
.PHONY: eco1-start eco1-checks
eco1-start: $(BUILD)/eco.odb
	sha256sum -c eco/start.sha256

eco1-checks: eco1-start eco1 eco1-synth-equivalence eco1-equivalence eco1-mutants
	$(MAKE) --no-print-directory views check-views VIEW_DB=$(ECO1)/eco1 VIEWS=$(ECO1)/views
	$(MAKE) --no-print-directory check-scan CHECKS=$(ECO1)/checks SCAN_NETLIST=$(ECO1)/eco1.v

signoff: $(RELEASE_CHECKS) eco1-checks
	$(ECO1_SIGNOFF) --out $(SIGNOFF_OUT)/eco1 -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); first=$$?; \
	$(ECO1_GRADE_SIGNOFF) --out $(SIGNOFF_OUT)/eco1_g125 -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); second=$$?; \
	test $$first -eq 0 && test $$second -eq 0
