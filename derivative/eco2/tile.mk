# ECO 2 of the tile bc_lane_pair (release 2.1.1): the metal-only change on
# release 2.1's routed database, its timing, views, equivalence and masks.
# Read after derivative/tile.mk and derivative/eco2.mk.

ECO2_TILE = $(ECO2)/tile
ECO2_TILE_STAMPS = $(ECO2_TILE)/stamps
ECO2_TILE_SDC = derivative/eco2/tile_func.sdc
ECO2_TILE_SDC_FILES = $(ECO2_TILE_SDC) derivative/eco2/tile_shift.sdc derivative/eco2/tile_interface.sdc

eco2_tile_stamp = $(addprefix $(ECO2_TILE_STAMPS)/,$(addsuffix .sha256,$(1)))

$(ECO2_TILE_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: eco2-tile eco2-tile-views eco2-tile-abstract-check eco2-tile-equivalence eco2-tile-equivalence-bad eco2-tile-masks
eco2-tile: $(ECO2_TILE)/eco2.gds $(ECO2_TILE)/logs/eco2_timing_slow.log $(ECO2_TILE)/logs/eco2_timing_fast.log
	grep -h "^eco2 timing:" $(ECO2_TILE)/logs/eco2_timing_slow.log $(ECO2_TILE)/logs/eco2_timing_fast.log

# Change, routing and checks in one session, which also writes the map of
# the spare flops to the registers that they hold
$(ECO2_TILE)/eco2.odb $(ECO2_TILE)/eco2.def $(ECO2_TILE)/eco2.v $(ECO2_TILE)/eco2.registers &: \
    $(call eco2_tile_stamp,$(TILE)/eco.odb derivative/eco2/tile.tcl $(TILE_FLOW_COMMON))
	mkdir -p $(ECO2_TILE)/logs
	IN=$(TILE)/eco.odb OUT=$(ECO2_TILE)/eco2 $(call pin,$(FLOW_CPUS)) $(LAYOUT) derivative/eco2/tile.tcl \
	  > $(ECO2_TILE)/logs/eco2.log 2>&1 || { tail -20 $(ECO2_TILE)/logs/eco2.log; exit 1; }
	grep "^eco2: slot" $(ECO2_TILE)/logs/eco2.log

$(ECO2_TILE)/eco2.gds: $(call eco2_tile_stamp,$(ECO2_TILE)/eco2.odb flow/gds.py)
	$(call pin,$(FLOW_CPUS)) $(GDS_MERGE) flow/gds.py -rd def_file=$(ECO2_TILE)/eco2.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(ECO2_TILE)/logs/eco2_gds.log 2>&1

# Timing with the ECO's constraints, each corner in a session of its own
$(ECO2_TILE)/logs/eco2_timing_%.log: $(call eco2_tile_stamp,$(ECO2_TILE)/eco2.odb $(ECO2_TILE)/eco2.registers derivative/eco2/tile_timing.tcl $(ECO2_TILE_SDC_FILES))
	IN=$(ECO2_TILE)/eco2.odb REGISTERS=$(ECO2_TILE)/eco2.registers CORNER=$* SDC=$(ECO2_TILE_SDC) $(call pin,$(FLOW_CPUS)) \
	  $(LAYOUT) derivative/eco2/tile_timing.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	grep -c "^eco2 timing: $* spare_out" $@.part | grep -qx 2
	grep -c "^eco2 timing: $* stall\[[01]\]\S* D through " $@.part | grep -qx 4
	mv $@.part $@

# Hand-off views, written as release 2.1's are
ECO2_TILE_VIEWS = $(ECO2_TILE)/views
ECO2_TILE_VIEW_WORK = $(ECO2_TILE_VIEWS)/work
ECO2_TILE_SHARED_VIEWS = $(addprefix $(ECO2_TILE_VIEWS)/bc_lane_pair,.lef .v _slow.spef _fast.spef _typical.spef)
ECO2_TILE_VIEW_FILES = $(ECO2_TILE_SHARED_VIEWS) $(addprefix $(ECO2_TILE_VIEWS)/bc_lane_pair,_slow.lib _fast.lib _typical.lib .gds)
ECO2_TILE_VIEW_INPUTS = $(call eco2_tile_stamp,$(ECO2_TILE)/eco2.odb derivative/flow/views.tcl $(TILE_FLOW_COMMON))
eco2_tile_views = IN=$(ECO2_TILE)/eco2.odb OUT=$(ECO2_TILE_VIEWS) PART=$(1) CORNER=$(2) SDC=$(3) \
  $(call pin,$(FLOW_CPUS)) $(LAYOUT) derivative/flow/views.tcl > $(ECO2_TILE_VIEW_WORK)/$(1)_$(2).log 2>&1 \
  || { tail -20 $(ECO2_TILE_VIEW_WORK)/$(1)_$(2).log; exit 1; }

eco2-tile-views: $(ECO2_TILE_VIEW_FILES)
	for file in $(ECO2_TILE_VIEW_FILES); do test -s $$file || { echo "eco2 tile views: $$file is missing or empty"; exit 1; }; done

$(ECO2_TILE_VIEW_WORK):
	mkdir -p $@

$(ECO2_TILE_SHARED_VIEWS) &: $(ECO2_TILE_VIEW_INPUTS) | $(ECO2_TILE_VIEW_WORK)
	rm -f $(ECO2_TILE_SHARED_VIEWS)
	$(call eco2_tile_views,abstract,both,)

$(ECO2_TILE_VIEWS)/bc_lane_pair_%.lib: $(ECO2_TILE_VIEWS)/bc_lane_pair_%.spef $(ECO2_TILE_VIEW_WORK)/tile_func.sdc $(ECO2_TILE_VIEW_INPUTS)
	rm -f $@
	$(call eco2_tile_views,timing,$*,$(ECO2_TILE_VIEW_WORK)/tile_func.sdc)

$(ECO2_TILE_VIEWS)/bc_lane_pair.gds: $(ECO2_TILE)/eco2.gds | $(ECO2_TILE_VIEW_WORK)
	cp $< $@

# The models are written without the port drivers.
$(ECO2_TILE_VIEW_WORK)/tile_interface.sdc: derivative/eco2/tile_interface.sdc | $(ECO2_TILE_VIEW_WORK)
	grep -v '^set_driving_cell ' $< > $@.part
	! grep -n set_driving_cell $@.part
	mv $@.part $@

$(ECO2_TILE_VIEW_WORK)/tile_func.sdc: $(ECO2_TILE_SDC) $(ECO2_TILE_VIEW_WORK)/tile_interface.sdc
	sed 's|^source derivative/eco2/tile_interface.sdc$$|source $(ECO2_TILE_VIEW_WORK)/tile_interface.sdc|' $< > $@.part
	grep -q '^source $(ECO2_TILE_VIEW_WORK)/tile_interface.sdc$$' $@.part
	mv $@.part $@

# The top places the tile by its abstract, which a metal-only change must
# leave as release 2.1 has it.
ECO2_TILE_LEF_BEFORE ?= $(TILE_VIEWS)/bc_lane_pair.lef
eco2-tile-abstract-check: $(ECO2_TILE_VIEWS)/bc_lane_pair.lef
	cmp $(ECO2_TILE_LEF_BEFORE) $(ECO2_TILE_VIEWS)/bc_lane_pair.lef
	@echo "eco2 tile abstract: equal to $(ECO2_TILE_LEF_BEFORE)"

# Equivalence with the patched tile RTL
# The patched tile is synthesized again with its stages kept, which guide the
# proof, and must give the same netlist byte for byte. Scan is held off and
# the scan outputs are left out. The stall registers are spare flops by name,
# so the proof reads a copy in which they carry the names of the registers
# they hold, from the ECO's map; each of those names must be a register of
# the synthesis netlist.
ECO2_TILE_EQUIVALENCE = $(ECO2_TILE)/equivalence
ECO2_TILE_RENAMED = $(ECO2_TILE_EQUIVALENCE)/eco2_renamed.v
eco2_tile_proof = CLOCKS=core_clk CONSTANTS="scan_en: 0" STAGES=$(ECO2_TILE_EQUIVALENCE)/stages REMOVE_PORTS=scan_out \
  THREADS=$(CHECK_THREADS) BUDGET=1800 PLATFORM_DIR=$(PLATFORM_DIR) $(call pin,$(CHECK_CPUS)) \
  tools/equivalence/bc8_layout_run.sh $(1) $(2) $(ECO2_TILE_EQUIVALENCE)/jobs bc_lane_pair $(ECO2_TILE_RTL)

$(ECO2_TILE_EQUIVALENCE)/1_synth.v: $(ECO2_TILE)/1_synth.v
	rm -rf $(ECO2_TILE_EQUIVALENCE)/stages
	mkdir -p $(ECO2_TILE_EQUIVALENCE)
	TOP=bc_lane_pair STAGES=$(ECO2_TILE_EQUIVALENCE)/stages THREADS=$(CHECK_THREADS) $(call pin,$(CHECK_CPUS)) \
	  $(LEVEL_SYNTHESIS) $@ $(TILE_SDC) $(ECO2_TILE_RTL) > $(ECO2_TILE_EQUIVALENCE)/synth.log 2>&1
	test -f $(ECO2_TILE_EQUIVALENCE)/stages/ladder.txt
	cmp $@ $(ECO2_TILE)/1_synth.v

$(ECO2_TILE_RENAMED): $(ECO2_TILE)/eco2.v $(ECO2_TILE)/eco2.registers $(ECO2_TILE)/1_synth.v eco/eco1_registers.py
	test $$(grep -c . $(ECO2_TILE)/eco2.registers) -eq 2
	while read -r flop register; do grep -qF " \\$$register " $(ECO2_TILE)/1_synth.v || { echo "eco2: no register $$register"; exit 1; }; \
	  done < $(ECO2_TILE)/eco2.registers
	python3 eco/eco1_registers.py $(ECO2_TILE)/eco2.v $(ECO2_TILE)/eco2.registers $@

eco2-tile-equivalence: $(ECO2_TILE_EQUIVALENCE)/1_synth.v $(ECO2_TILE_RENAMED)
	$(call eco2_tile_proof,$(ECO2_TILE_RENAMED),layout)

# Two faults in copies of the renamed netlist, each of which must be refuted
# with a difference shown at spare_out[0]: the two slots' registers exchanged
# at their port NAND2s, and slot 0's register no longer cleared by rst, its
# NOR2 taking the module's tie-low in place of the reset copy.
eco2-tile-equivalence-bad: $(ECO2_TILE_EQUIVALENCE)/1_synth.v $(ECO2_TILE_RENAMED)
	mkdir -p $(ECO2_TILE_EQUIVALENCE)/bad
	sed -e 's/\.A(eco2_stall_q_n_0)/.A(eco2_stall_q_n_X)/' -e 's/\.A(eco2_stall_q_n_1)/.A(eco2_stall_q_n_0)/' \
	  -e 's/\.A(eco2_stall_q_n_X)/.A(eco2_stall_q_n_1)/' $(ECO2_TILE_RENAMED) > $(ECO2_TILE_EQUIVALENCE)/bad/swapped.v
	! cmp -s $(ECO2_TILE_RENAMED) $(ECO2_TILE_EQUIVALENCE)/bad/swapped.v
	EXPECT=difference $(call eco2_tile_proof,$(ECO2_TILE_EQUIVALENCE)/bad/swapped.v,swapped_slots) \
	  > $(ECO2_TILE_EQUIVALENCE)/bad/swapped.log 2>&1 || { cat $(ECO2_TILE_EQUIVALENCE)/bad/swapped.log; exit 1; }
	cat $(ECO2_TILE_EQUIVALENCE)/bad/swapped.log
	grep -q "refuted at spare_out\[0\] " $(ECO2_TILE_EQUIVALENCE)/bad/swapped.log
	perl -0pe 's/( (spare_\w+?)_nor2_\d+ \(\.A\()[^)]*(\),\s*\.B\(eco2_stall_n_0\))/$$1$$2_zero$$3/' \
	  $(ECO2_TILE_RENAMED) > $(ECO2_TILE_EQUIVALENCE)/bad/no_reset.v
	! cmp -s $(ECO2_TILE_RENAMED) $(ECO2_TILE_EQUIVALENCE)/bad/no_reset.v
	EXPECT=difference $(call eco2_tile_proof,$(ECO2_TILE_EQUIVALENCE)/bad/no_reset.v,no_reset) \
	  > $(ECO2_TILE_EQUIVALENCE)/bad/no_reset.log 2>&1 || { cat $(ECO2_TILE_EQUIVALENCE)/bad/no_reset.log; exit 1; }
	cat $(ECO2_TILE_EQUIVALENCE)/bad/no_reset.log
	grep -q "refuted at spare_out\[0\] " $(ECO2_TILE_EQUIVALENCE)/bad/no_reset.log

# Drawn layers that differ from release 2.1's GDS, by XOR; sign-off's frozen
# check judges the layers
eco2-tile-masks: $(ECO2_TILE)/eco2.gds
	klayout -zz -r eco/eco1_masks.py -rd before=$(TILE)/eco.gds -rd after=$(ECO2_TILE)/eco2.gds -rd threads=$(THREADS) \
	  > $(ECO2_TILE)/logs/eco2_masks.log 2>&1
	grep "^masks:" $(ECO2_TILE)/logs/eco2_masks.log
