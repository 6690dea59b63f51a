# The eight-lane derivative, built as a hierarchy of the hardened two-lane
# tile bc_lane_pair under the top antshrike_bc8. Its base sources are the
# flat block's RTL and patched bench with the derivative's patches and its
# own modules. Its layout sources add the function of metal revision 0x03
# (the stall bits of STATUS), which release 2.1.1 made in metal.

BC8 ?= build/bc8
BC8_BASE = $(BC8)/base
BC8_SRC = $(BC8)/src
BC8_RTL_FILES = $(sort $(wildcard derivative/rtl/*.sv))
BC8_PATCHES = derivative/rtl.patch derivative/tb.patch
BC8_REVISION_PATCHES = derivative/eco2/rtl.patch derivative/eco2/tb.patch

.PHONY: bc8-sources
bc8-sources: $(BC8_SRC)/patched

# The flat top antshrike_bc is left out: its lane numbers are parameters,
# which the patch turns into the input lane_id.
$(BC8_BASE)/patched: $(FLAT_SRC)/patched $(call stamp,$(BC8_PATCHES) $(BC8_RTL_FILES))
	rm -rf $(BC8_BASE)
	mkdir -p $(BC8_BASE)
	cp -r $(FLAT_SRC)/rtl $(FLAT_SRC)/tb $(BC8_BASE)/
	for patch in $(BC8_PATCHES); do patch -p1 -s -d $(BC8_BASE) < $$patch || exit 1; done
	rm $(BC8_BASE)/rtl/antshrike_bc.sv
	cp $(BC8_RTL_FILES) $(BC8_BASE)/rtl/
	touch $@

$(BC8_SRC)/patched: $(BC8_BASE)/patched $(call stamp,$(BC8_REVISION_PATCHES))
	rm -rf $(BC8_SRC)
	mkdir -p $(BC8_SRC)
	cp -r $(BC8_BASE)/rtl $(BC8_BASE)/tb $(BC8_SRC)/
	for patch in $(BC8_REVISION_PATCHES); do patch -p1 -s -d $(BC8_SRC) < $$patch || exit 1; done
	$(call split_tests,$(BC8_SRC))
	touch $@

# RTL of each level: the tile's own modules, and the top's with the tile
BC8_ALL_RTL = $(patsubst rtl/%,$(BC8_SRC)/rtl/%,$(filter-out rtl/antshrike_bc.sv,$(RTL))) \
  $(addprefix $(BC8_SRC)/rtl/,$(notdir $(BC8_RTL_FILES)))
BC8_TILE_RTL = $(filter-out %/antshrike_bc8.sv %/ahb_slave.sv %/bit_sync.sv %/call_merge.sv %/config_bus.sv \
  %/control_hub.sv %/core_registers.sv %/feedthrough.sv %/reset_sync.sv %/window_trunk.sv,$(BC8_ALL_RTL))
BC8_TOP_RTL = $(BC8_ALL_RTL)
BC8_BASE_TOP_RTL = $(patsubst $(BC8_SRC)/%,$(BC8_BASE)/%,$(BC8_TOP_RTL))

TILE_SDC = derivative/constraints/tile_func.sdc
TILE_SHIFT_SDC = derivative/constraints/tile_shift.sdc
TILE_SDC_FILES = $(TILE_SDC) derivative/constraints/tile_interface.sdc
BC8_SDC = constraints/func.sdc
BC8_SDC_FILES = $(BC8_SDC) constraints/interface.sdc
LEVEL_SYNTHESIS = gatesyn tools/synth_level.tcl

# First synthesis of each level, for the cell count and the outline; the
# top keeps the tile as an instance.
$(BC8)/tile/1_synth.v: $(BC8_SRC)/patched $(TILE_SDC_FILES) tools/synth_level.tcl
	mkdir -p $(BC8)/tile/logs
	TOP=bc_lane_pair $(LEVEL_SYNTHESIS) $@ $(TILE_SDC) $(BC8_TILE_RTL) > $(BC8)/tile/logs/1_synth.log 2>&1

$(BC8)/top/1_synth.v: $(BC8_SRC)/patched $(BC8_SDC_FILES) tools/synth_level.tcl
	mkdir -p $(BC8)/top/logs
	TOP=antshrike_bc8 BOXES=bc_lane_pair $(LEVEL_SYNTHESIS) $@ $(BC8_SDC) $(BC8_TOP_RTL) > $(BC8)/top/logs/1_synth.log 2>&1

.PHONY: bc8-synth
bc8-synth: $(BC8)/tile/1_synth.v $(BC8)/top/1_synth.v

# Trial of the top with the tile's trial views, before the tile's ports are
# frozen: floorplan, placement and global route, and the trunk's hop
BC8_TRIAL = $(BC8)/top/trial
BC8_TRIAL_VIEWS = $(BC8_TRIAL)/bc_lane_pair.lef $(BC8_TRIAL)/bc_lane_pair.lib
TRIAL_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC=$(BC8_SDC) NETLIST=$(BC8)/top/1_synth.v \
  TILE_LEF=$(BC8_TRIAL)/bc_lane_pair.lef TILE_LIB=$(BC8_TRIAL)/bc_lane_pair.lib

$(BC8_TRIAL_VIEWS) &: $(BC8)/tile/1_synth.v derivative/constraints/tile_interface.sdc derivative/top/trial_views.py
	mkdir -p $(BC8_TRIAL)
	python3 derivative/top/trial_views.py $< derivative/constraints/tile_interface.sdc $(BC8_TRIAL_VIEWS)

$(BC8_TRIAL)/tile_contents: $(BC8)/tile/1_synth.v derivative/top/contents.py
	mkdir -p $(BC8_TRIAL)
	python3 derivative/top/contents.py $< $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	  fakeram_256x64.lef fakeram_256x128.lef fakeram7_256x32.lef) > $@

$(BC8_TRIAL)/floorplan.odb: $(BC8)/top/1_synth.v $(BC8_TRIAL_VIEWS) $(BC8_TRIAL)/tile_contents derivative/top/floorplan.tcl derivative/top/settings.tcl
	TILE_CONTENTS=$$(cut -d' ' -f1 $(BC8_TRIAL)/tile_contents) OUT=$(BC8_TRIAL)/floorplan $(TRIAL_LAYOUT) \
	  $(LAYOUT) derivative/top/floorplan.tcl > $(BC8_TRIAL)/floorplan.log 2>&1

$(BC8_TRIAL)/trial_route.odb: $(BC8_TRIAL)/floorplan.odb derivative/top/trial.tcl
	IN=$(BC8_TRIAL)/floorplan OUT=$(BC8_TRIAL)/trial $(TRIAL_LAYOUT) $(LAYOUT) derivative/top/trial.tcl > $(BC8_TRIAL)/trial.log 2>&1

.PHONY: bc8-top-trial
bc8-top-trial: $(BC8_TRIAL)/trial_route.odb
	grep "^trial:" $(BC8_TRIAL)/trial.log

$(BC8_TRIAL)/trial_route.png: $(BC8_TRIAL)/trial_route.odb derivative/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BC8_TRIAL)/trial_route.def TILE_LEF=$(BC8_TRIAL)/bc_lane_pair.lef PNG=$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -gui -exit derivative/top/picture.tcl > $(BC8_TRIAL)/picture.log 2>&1
