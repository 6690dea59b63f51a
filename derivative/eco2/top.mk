# ECO 2 of the top antshrike_bc8: the metal-only change on release 2.1's
# routed top, its GDS with the tile's ECO 2 layout, the equivalence with the
# patched RTL and the changed masks

ECO2_TOP = $(ECO2)/top
ECO2_TOP_START ?= $(TOP)/eco.odb
ECO2_TOP_BEFORE_GDS ?= $(TOP)/eco.gds
ECO2_TOP_TILE_VIEWS ?= $(ECO2_TILE_VIEWS)
ECO2_TOP_TILE_LEF = $(ECO2_TOP_TILE_VIEWS)/bc_lane_pair.lef
ECO2_TOP_TILE_GDS = $(ECO2_TOP_TILE_VIEWS)/bc_lane_pair.gds
ECO2_TOP_TILE_LIB_SLOW = $(ECO2_TOP)/tile_views/bc_lane_pair_SS.lib
ECO2_TOP_TILE_LIB_FAST = $(ECO2_TOP)/tile_views/bc_lane_pair_FF.lib

eco2_top_stamp = $(addprefix $(ECO2_TOP)/stamps/,$(addsuffix .sha256,$(1)))

$(ECO2_TOP)/stamps/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# Tile's timing views, named by corner as the top's are
$(ECO2_TOP_TILE_LIB_SLOW): $(call eco2_top_stamp,$(ECO2_TOP_TILE_VIEWS)/bc_lane_pair_slow.lib)
	$(call lib_renamed,$(ECO2_TOP_TILE_VIEWS)/bc_lane_pair_slow.lib,$@,bc_lane_pair_SS_slow)

$(ECO2_TOP_TILE_LIB_FAST): $(call eco2_top_stamp,$(ECO2_TOP_TILE_VIEWS)/bc_lane_pair_fast.lib)
	$(call lib_renamed,$(ECO2_TOP_TILE_VIEWS)/bc_lane_pair_fast.lib,$@,bc_lane_pair_FF_fast)

# Metal-only change
# The script edits, routes and checks in one session and writes the
# database, DEF, netlist and the map of the spare flops to the registers
# that they hold.
$(ECO2_TOP)/eco2.odb $(ECO2_TOP)/eco2.def $(ECO2_TOP)/eco2.v $(ECO2_TOP)/eco2.registers &: \
  $(call eco2_top_stamp,$(ECO2_TOP_START) derivative/eco2/top.tcl $(BC8_SDC_FILES) $(TOP_MODE_FILES) $(TOP_FLOW_COMMON)) \
  $(ECO2_TOP_TILE_LIB_SLOW) $(ECO2_TOP_TILE_LIB_FAST)
	mkdir -p $(ECO2_TOP)/logs
	IN=$(ECO2_TOP_START) OUT=$(ECO2_TOP)/eco2 SDC=$(BC8_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  TILE_LIB_SLOW=$(ECO2_TOP_TILE_LIB_SLOW) TILE_LIB_FAST=$(ECO2_TOP_TILE_LIB_FAST) \
	  $(call pin,$(FLOW_CPUS)) $(LAYOUT) derivative/eco2/top.tcl > $(ECO2_TOP)/logs/eco2.log 2>&1 \
	  || { tail -20 $(ECO2_TOP)/logs/eco2.log; exit 1; }
	grep "^eco2: .* at SS" $(ECO2_TOP)/logs/eco2.log

$(ECO2_TOP)/eco2.gds: $(call eco2_top_stamp,$(ECO2_TOP)/eco2.def derivative/top/gds.py $(ECO2_TOP_TILE_LEF) $(ECO2_TOP_TILE_GDS))
	$(call pin,$(FLOW_CPUS)) $(GDS_MERGE) derivative/top/gds.py -rd def_file=$(ECO2_TOP)/eco2.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd tile_lef=$(ECO2_TOP_TILE_LEF) -rd tile_gds=$(ECO2_TOP_TILE_GDS) > $(ECO2_TOP)/logs/eco2_gds.log 2>&1

.PHONY: eco2-top
eco2-top: $(ECO2_TOP)/eco2.gds

# Equivalence with the patched RTL
# Synthesis of the patched top runs again with its stages kept, which guide
# the proof, and must give the same netlist byte for byte. The new STATUS
# registers are spare flops by name, so the proof reads a copy in which they
# carry the names of the registers they hold, from the ECO's map. The tile
# is a black box in both designs, compared at its pins, and both tie its
# scan inputs low, since the layout puts the top's own chain segments ahead
# of tile 0.
ECO2_TOP_EQUIVALENCE = $(ECO2_TOP)/equivalence
ECO2_TOP_RENAMED = $(ECO2_TOP_EQUIVALENCE)/eco2_renamed.v
eco2_top_proof = THREADS=$(CHECK_THREADS) BUDGET=3600 PLATFORM_DIR=$(PLATFORM_DIR) STAGES=$(ECO2_TOP_EQUIVALENCE)/synthesis/stages \
  CLOCKS="core_clk hclk" CONSTANTS="scan_en: 0, test_mode: 0" BOXES=bc_lane_pair TIE_PINS=bc_lane_pair.scan_in REMOVE_PORTS=scan_out \
  $(call pin,$(CHECK_CPUS)) tools/equivalence/eco2_top_run.sh $(1) $(2) $(ECO2_TOP_EQUIVALENCE)/jobs antshrike_bc8 $(ECO2_TOP_RTL)

$(ECO2_TOP_EQUIVALENCE)/synthesis/1_synth.v: $(ECO2)/top/1_synth.v
	rm -rf $(ECO2_TOP_EQUIVALENCE)/synthesis
	mkdir -p $(ECO2_TOP_EQUIVALENCE)/synthesis
	TOP=antshrike_bc8 BOXES=bc_lane_pair STAGES=$(ECO2_TOP_EQUIVALENCE)/synthesis/stages THREADS=$(CHECK_THREADS) $(call pin,$(CHECK_CPUS)) \
	  $(LEVEL_SYNTHESIS) $@ $(BC8_SDC) $(ECO2_TOP_RTL) > $(ECO2_TOP_EQUIVALENCE)/synthesis/synth.log 2>&1
	test -f $(ECO2_TOP_EQUIVALENCE)/synthesis/stages/ladder.txt
	cmp $@ $(ECO2)/top/1_synth.v

$(ECO2_TOP_RENAMED): $(ECO2_TOP)/eco2.v $(ECO2_TOP)/eco2.registers eco/eco1_registers.py
	python3 eco/eco1_registers.py $(ECO2_TOP)/eco2.v $(ECO2_TOP)/eco2.registers $@

.PHONY: eco2-top-equivalence eco2-top-equivalence-bad
eco2-top-equivalence: $(ECO2_TOP_EQUIVALENCE)/synthesis/1_synth.v $(ECO2_TOP_RENAMED)
	$(call eco2_top_proof,$(ECO2_TOP_RENAMED),layout)

# Response bit 16's OAI22 takes lane 1's STATUS flop in place of lane 0's:
# the proof must be refuted with a difference shown at hrdata[16], and not
# at hrdata[17], which the fault leaves alone. Both resets are named for
# this job alone: without them the checker gave no answer (exit 2), since
# its runs from any start state reached no port, and with them it showed
# the difference in frame 385.
ECO2_TOP_WRONG_FLOP = $(ECO2_TOP_EQUIVALENCE)/bad/bit16_wrong_flop.v

eco2-top-equivalence-bad: $(ECO2_TOP_EQUIVALENCE)/synthesis/1_synth.v $(ECO2_TOP_RENAMED)
	mkdir -p $(dir $(ECO2_TOP_WRONG_FLOP))
	lane1=$$(sed -n '/ spare_hub_core0_oai22_0 /,/;/ s/.*\.B2(\([^)]*\)).*/\1/p' $(ECO2_TOP_RENAMED)); \
	  test -n "$$lane1" && sed '/ spare_hub_core2_oai22_0 /,/;/ s/\.B2([^)]*)/.B2('"$$lane1"')/' $(ECO2_TOP_RENAMED) > $(ECO2_TOP_WRONG_FLOP)
	! cmp -s $(ECO2_TOP_RENAMED) $(ECO2_TOP_WRONG_FLOP)
	EXPECT=difference RESET="hresetn: 0, core_rst_n: 0" $(call eco2_top_proof,$(ECO2_TOP_WRONG_FLOP),bit16_wrong_flop)
	python3 tools/equivalence/refuted.py $(ECO2_TOP_EQUIVALENCE)/jobs/bit16_wrong_flop --point 'hrdata[16]'
	! python3 tools/equivalence/refuted.py $(ECO2_TOP_EQUIVALENCE)/jobs/bit16_wrong_flop --point 'hrdata[17]'

# Drawn layers that differ from release 2.1's top GDS, by XOR; both hold the
# tile's layout, so its own change shows here too
.PHONY: eco2-top-masks
eco2-top-masks: $(ECO2_TOP)/eco2.gds
	$(call pin,$(FLOW_CPUS)) klayout -zz -r eco/eco1_masks.py -rd before=$(ECO2_TOP_BEFORE_GDS) -rd after=$(ECO2_TOP)/eco2.gds \
	  -rd threads=$(THREADS) > $(ECO2_TOP)/logs/eco2_masks.log 2>&1
	grep "^masks:" $(ECO2_TOP)/logs/eco2_masks.log
