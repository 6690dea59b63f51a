# Layout of the derivative's top antshrike_bc8 over four tiles
#
# Read after derivative/tile.mk, whose tile views it places. Stages that the
# top shares with the flat block run the flat scripts through
# derivative/top/stage.tcl, which reads the tile's timing views beside the
# cells'; the top's own scripts are in derivative/top/.

TOP = $(BC8)/top
TOP_STAMPS = $(TOP)/stamps
TILE_VIEWS ?= $(TILE)/views
TILE_LEF ?= $(TILE_VIEWS)/bc_lane_pair.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/bc_lane_pair_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/bc_lane_pair_fast.lib
TILE_GDS ?= $(TILE_VIEWS)/bc_lane_pair.gds
TOP_SHIFT_SDC = $(SHIFT_SDC)
TOP_FLOW_COMMON = derivative/top/settings.tcl derivative/flow/tile_frame.tcl flow/settings.tcl flow/libraries.tcl $(TOOL_FILES)
TOP_MODE_FILES = $(TOP_SHIFT_SDC) flow/modes.tcl flow/clock_report.tcl
TOP_TILE_LIB_SLOW = $(TOP)/tile_views/bc_lane_pair_SS.lib
TOP_TILE_LIB_FAST = $(TOP)/tile_views/bc_lane_pair_FF.lib
TOP_TILE_LIB_TYPICAL = $(TOP)/tile_views/bc_lane_pair_TT.lib
TILE_LIB_TYPICAL ?= $(TILE_VIEWS)/bc_lane_pair_typical.lib
TOP_TILE_VIEWS = $(TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)

top_stamp = $(addprefix $(TOP_STAMPS)/,$(addsuffix .sha256,$(1)))
top_env = IN=$(TOP)/$(1) OUT=$(TOP)/$(2) SDC=$(BC8_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) NETLIST=$(TOP)/1_synth.v \
  TILE_LEF=$(TILE_LEF) TILE_LIB=$(TOP_TILE_LIB_SLOW) TILE_LIB_SLOW=$(TOP_TILE_LIB_SLOW) TILE_LIB_FAST=$(TOP_TILE_LIB_FAST)
top_layout = $(top_env) $(call pin,$(FLOW_CPUS)) $(LAYOUT) $(3) > $(TOP)/logs/$(2).log 2>&1 || { tail -20 $(TOP)/logs/$(2).log; exit 1; }
top_stage = $(top_env) STAGE=$(3) $(call pin,$(FLOW_CPUS)) $(LAYOUT) derivative/top/stage.tcl > $(TOP)/logs/$(2).log 2>&1 || { tail -20 $(TOP)/logs/$(2).log; exit 1; }

$(TOP_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: top-floorplan top-place top-cts top-global-route top-route top-final
top-floorplan: $(TOP)/2_4_power.odb
top-place: $(TOP)/3_3_place.odb
top-cts: $(TOP)/4_1_cts.odb
top-global-route: $(TOP)/5_1_global_route.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/final.gds

# Tile's timing views, with library names by corner
# The shift scenes pick their libraries by _SS_ and _FF_ in the name, as the
# cells' are named.
lib_renamed = mkdir -p $(dir $(2)) && sed '0,/^ *library *(/s/^\( *library *(\)[^)]*)/\1$(3))/' $(1) > $(2).part && \
  grep -q "^ *library *($(3))" $(2).part && mv $(2).part $(2)

$(TOP_TILE_LIB_SLOW): $(call top_stamp,$(TILE_LIB_SLOW))
	$(call lib_renamed,$(TILE_LIB_SLOW),$@,bc_lane_pair_SS_slow)

$(TOP_TILE_LIB_FAST): $(call top_stamp,$(TILE_LIB_FAST))
	$(call lib_renamed,$(TILE_LIB_FAST),$@,bc_lane_pair_FF_fast)

$(TOP_TILE_LIB_TYPICAL): $(call top_stamp,$(TILE_LIB_TYPICAL))
	$(call lib_renamed,$(TILE_LIB_TYPICAL),$@,bc_lane_pair_TT_typical)

# Contents of the tile for the outline, and its scan segment lengths
$(TOP)/tile_contents: $(call top_stamp,$(TILE)/1_synth.v derivative/top/contents.py)
	mkdir -p $(TOP)/logs
	python3 derivative/top/contents.py $(TILE)/1_synth.v $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	  fakeram_256x64.lef fakeram_256x128.lef fakeram7_256x32.lef) > $@

$(TOP)/tile_scan: $(call top_stamp,$(TILE)/3_2_scan_stitch.odb)
	grep -o "^scan stitch: chain [0-9]* has [0-9]* flops" $(TILE)/logs/3_2_scan_stitch.log | awk '{print $$6}' > $@.part
	test $$(wc -l < $@.part) -eq 16
	mv $@.part $@

# Floorplan, scan swap, taps and power grid
$(TOP)/2_1_floorplan.odb: $(call top_stamp,$(TOP)/1_synth.v $(TOP)/tile_contents derivative/top/floorplan.tcl $(TOP_TILE_VIEWS) $(BC8_SDC_FILES) $(TOP_FLOW_COMMON))
	TILE_CONTENTS=$$(cut -d' ' -f1 $(TOP)/tile_contents) $(call top_layout,,2_1_floorplan,derivative/top/floorplan.tcl)

$(TOP)/2_2_scan_swap.odb: $(call top_stamp,$(TOP)/2_1_floorplan.odb flow/scan_swap.tcl $(TOP_FLOW_COMMON))
	$(call top_layout,2_1_floorplan,2_2_scan_swap,flow/scan_swap.tcl)

$(TOP)/2_3_taps.odb: $(call top_stamp,$(TOP)/2_2_scan_swap.odb derivative/top/taps.tcl $(TOP_FLOW_COMMON))
	$(call top_layout,2_2_scan_swap,2_3_taps,derivative/top/taps.tcl)

$(TOP)/2_4_power.odb: $(call top_stamp,$(TOP)/2_3_taps.odb derivative/top/power.tcl $(TOP_FLOW_COMMON))
	$(call top_layout,2_3_taps,2_4_power,derivative/top/power.tcl)

# Bus repeaters in the channels
$(TOP)/2_5_buses.odb: $(call top_stamp,$(TOP)/2_4_power.odb derivative/top/buses.tcl $(TOP_FLOW_COMMON))
	$(call top_layout,2_4_power,2_5_buses,derivative/top/buses.tcl)

# Spare cell modules of the flat block's pattern, placed and fixed
$(TOP)/2_6_spares.odb: $(call top_stamp,$(TOP)/2_5_buses.odb derivative/top/spares.tcl flow/spares.tcl flow/global_place.tcl derivative/top/stage.tcl \
  $(BC8_SDC_FILES) $(TOP_TILE_VIEWS) $(TOP_FLOW_COMMON))
	$(call top_layout,2_5_buses,2_6_spares,derivative/top/spares.tcl)

# The call merge left without a module: the stage must fail on the 40 um rule
.PHONY: top-spares-bad
top-spares-bad: $(TOP)/2_5_buses.odb
	! SPARE_GROUPS="merge {0 0}" $(call top_layout,2_5_buses,2_6_spares_bad,derivative/top/spares.tcl)
	grep "spares: [0-9]* registers farther than 40 um from every module, the worst u_call_merge" $(TOP)/logs/2_6_spares_bad.log

# Placement
$(TOP)/3_1_global_place.odb: $(call top_stamp,$(TOP)/2_6_spares.odb flow/global_place.tcl derivative/top/stage.tcl $(BC8_SDC_FILES) $(TOP_TILE_VIEWS) $(TOP_FLOW_COMMON))
	$(call top_stage,2_6_spares,3_1_global_place,flow/global_place.tcl)

$(TOP)/3_2_scan_stitch.odb: $(call top_stamp,$(TOP)/3_1_global_place.odb $(TOP)/tile_scan derivative/top/scan_stitch.tcl flow/scan_rules.tcl $(TOP_FLOW_COMMON))
	TILE_SCAN="$$(cat $(TOP)/tile_scan)" $(call top_layout,3_1_global_place,3_2_scan_stitch,derivative/top/scan_stitch.tcl)

$(TOP)/3_3_place.odb: $(call top_stamp,$(TOP)/3_2_scan_stitch.odb flow/place.tcl derivative/top/stage.tcl $(BC8_SDC_FILES) $(TOP_TILE_VIEWS) $(TOP_FLOW_COMMON))
	$(call top_stage,3_2_scan_stitch,3_3_place,flow/place.tcl)

# Clock tree
# The tile's registers stand TILE_INSERTION after its clock pin: the mean
# arrival of the tile's final clock report at the slow corner.
$(TOP)/tile_insertion: $(call top_stamp,$(TILE)/eco.odb)
	grep "^clock arrival eco core_clk all " $(TILE)/logs/eco.log | sed 's/.* mean *\([0-9.]*\) .*/\1/' > $@.part
	test -s $@.part
	mv $@.part $@

$(TOP)/4_1_cts.odb: $(call top_stamp,$(TOP)/3_3_place.odb $(TOP)/tile_insertion derivative/top/cts.tcl $(BC8_SDC_FILES) $(TOP_MODE_FILES) $(TOP_TILE_VIEWS) $(TOP_FLOW_COMMON))
	TILE_INSERTION=$$(cat $(TOP)/tile_insertion) $(call top_layout,3_3_place,4_1_cts,derivative/top/cts.tcl)

# Global route with hold repair, then fill and detailed route, and the final
# checkpoint
$(TOP)/5_1_global_route.odb: $(call top_stamp,$(TOP)/4_1_cts.odb $(TOP)/tile_insertion derivative/top/global_route.tcl derivative/top/balance.tcl $(BC8_SDC_FILES) $(TOP_MODE_FILES) $(TOP_TILE_VIEWS) $(TOP_FLOW_COMMON))
	TILE_INSERTION=$$(cat $(TOP)/tile_insertion) $(call top_layout,4_1_cts,5_1_global_route,derivative/top/global_route.tcl)

$(TOP)/5_2_route.odb: $(call top_stamp,$(TOP)/5_1_global_route.odb derivative/top/route.tcl $(BC8_SDC_FILES) $(TOP_MODE_FILES) $(TOP_TILE_VIEWS) $(TOP_FLOW_COMMON))
	$(call top_layout,5_1_global_route,5_2_route,derivative/top/route.tcl)

$(TOP)/final.odb: $(call top_stamp,$(TOP)/5_2_route.odb flow/final.tcl derivative/top/stage.tcl $(BC8_SDC_FILES) $(TOP_MODE_FILES) $(TOP_TILE_VIEWS) $(TOP_FLOW_COMMON))
	$(call top_stage,5_2_route,final,flow/final.tcl)

# GDS merged from the final DEF with the kit's cell layouts and the tile's
$(TOP)/final.gds: $(call top_stamp,$(TOP)/final.odb derivative/top/gds.py $(TILE_LEF) $(TILE_GDS))
	$(call pin,$(FLOW_CPUS)) $(GDS_MERGE) derivative/top/gds.py -rd def_file=$(TOP)/final.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd tile_lef=$(TILE_LEF) -rd tile_gds=$(TILE_GDS) > $(TOP)/logs/final_gds.log 2>&1

# Hand-off views of the top's ECO database: abstract, netlist and
# parasitics in one session, and each corner's timing model in a session of
# its own from the SDC without port drivers
TOP_VIEWS ?= $(TOP)/views
TOP_VIEW_DB ?= $(TOP)/eco
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/antshrike_bc8,.lef .v _slow.spef _fast.spef _typical.spef _slow.lib _fast.lib _typical.lib)

# Tile's timing models for the views, renamed by corner
# Another view database names its tile's views and a folder of its own for
# the renamed models, so that the layout's copies in $(TOP)/tile_views stay
# as they are.
TOP_VIEW_TILE_VIEWS ?= $(TILE_VIEWS)
TOP_VIEW_TILE_LIBS ?= $(TOP)/tile_views
TOP_VIEW_TILE_FILES = $(TOP_VIEW_TILE_VIEWS)/bc_lane_pair.lef $(addprefix $(TOP_VIEW_TILE_LIBS)/bc_lane_pair_,SS.lib FF.lib TT.lib)

ifneq ($(TOP_VIEW_TILE_LIBS),$(TOP)/tile_views)
$(TOP_VIEW_TILE_LIBS)/bc_lane_pair_SS.lib: $(call top_stamp,$(TOP_VIEW_TILE_VIEWS)/bc_lane_pair_slow.lib)
	$(call lib_renamed,$(TOP_VIEW_TILE_VIEWS)/bc_lane_pair_slow.lib,$@,bc_lane_pair_SS_slow)

$(TOP_VIEW_TILE_LIBS)/bc_lane_pair_FF.lib: $(call top_stamp,$(TOP_VIEW_TILE_VIEWS)/bc_lane_pair_fast.lib)
	$(call lib_renamed,$(TOP_VIEW_TILE_VIEWS)/bc_lane_pair_fast.lib,$@,bc_lane_pair_FF_fast)

$(TOP_VIEW_TILE_LIBS)/bc_lane_pair_TT.lib: $(call top_stamp,$(TOP_VIEW_TILE_VIEWS)/bc_lane_pair_typical.lib)
	$(call lib_renamed,$(TOP_VIEW_TILE_VIEWS)/bc_lane_pair_typical.lib,$@,bc_lane_pair_TT_typical)
endif

top_views = IN=$(TOP_VIEW_DB).odb OUT=$(TOP_VIEWS) PART=$(1) CORNER=$(2) SDC=$(3) \
  TILE_LIB_SLOW=$(TOP_VIEW_TILE_LIBS)/bc_lane_pair_SS.lib TILE_LIB_FAST=$(TOP_VIEW_TILE_LIBS)/bc_lane_pair_FF.lib \
  TILE_LIB_TYPICAL=$(TOP_VIEW_TILE_LIBS)/bc_lane_pair_TT.lib \
  $(call pin,$(FLOW_CPUS)) $(LAYOUT) derivative/top/views.tcl > $(TOP_VIEWS)/work/$(1)_$(2).log 2>&1 || { tail -20 $(TOP_VIEWS)/work/$(1)_$(2).log; exit 1; }

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)
	for file in $(TOP_VIEW_FILES); do test -s $$file || { echo "top views: $$file is missing or empty"; exit 1; }; done

$(addprefix $(TOP_VIEWS)/antshrike_bc8,.lef .v _slow.spef _fast.spef _typical.spef) &: $(call top_stamp,$(TOP_VIEW_DB).odb derivative/top/views.tcl)
	mkdir -p $(TOP_VIEWS)/work
	$(call top_views,abstract,both,)

$(TOP_VIEWS)/antshrike_bc8_%.lib: $(TOP_VIEWS)/antshrike_bc8_%.spef $(TOP_VIEWS)/work/func.sdc $(TOP_VIEW_TILE_FILES)
	$(call top_views,timing,$*,$(TOP_VIEWS)/work/func.sdc)

# The functional constraints without port drivers, for the timing models
$(TOP_VIEWS)/work/interface.sdc: constraints/interface.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell ' $< > $@.part
	! grep -n set_driving_cell $@.part
	mv $@.part $@

$(TOP_VIEWS)/work/func.sdc: constraints/func.sdc $(TOP_VIEWS)/work/interface.sdc
	sed 's|^source constraints/interface.sdc$$|source $(TOP_VIEWS)/work/interface.sdc|' $< > $@.part
	grep -q '^source $(TOP_VIEWS)/work/interface.sdc$$' $@.part
	mv $@.part $@

# Flat timing of both levels: each mode and corner in a session of its own
FLAT_TIMING = $(TOP)/flat_timing
flat_timing = MODE=$(1) CORNER=$(2) SDC=$(3) TOP_NETLIST=$(TOP_VIEWS)/antshrike_bc8.v TOP_SPEF=$(TOP_VIEWS)/antshrike_bc8_$(2).spef \
  TILE_NETLIST=$(TILE_VIEWS)/bc_lane_pair.v TILE_SPEF=$(TILE_VIEWS)/bc_lane_pair_$(2).spef INSERTION_LIMIT=380 SKEW_LIMIT=60 \
  $(call pin,$(FLOW_CPUS)) $(LAYOUT) checks/flat_timing.tcl > $(FLAT_TIMING)/$(1)_$(2).log 2>&1

.PHONY: flat-timing
flat-timing: $(TOP_VIEW_FILES) $(TILE_VIEW_FILES)
	mkdir -p $(FLAT_TIMING)
	status=0; \
	for run in "func slow $(BC8_SDC)" "func fast $(BC8_SDC)" "shift slow $(SHIFT_SDC)" "shift fast $(SHIFT_SDC)"; do \
	  set -- $$run; $(call flat_timing,$$1,$$2,$$3) || status=1; \
	  grep "^flat timing" $(FLAT_TIMING)/$$1_$$2.log || { echo "flat timing: $$1 $$2 gave no verdict"; status=1; }; \
	done; exit $$status

# Read-back of both levels' abstracts and timing models, one session a part:
# each abstract with the kit's technology against its netlist's ports, and
# each corner's model against the ports, with the fast model's clock to
# output clearly under the slow one's. The twin reads the tile's slow model
# in place of its fast one.
BC8_VIEW_READ = $(BC8)/checks/views
bc8_read_view = DESIGN=$(1) VIEWS=$(2) WORK=$(3) PART=$(4) CORNER=$(5) $(call pin,$(FLOW_CPUS)) $(LAYOUT) derivative/checks/read_views.tcl > $(3)/$(4)_$(5).log 2>&1
bc8_read_back = $(call bc8_read_view,$(1),$(2),$(BC8_VIEW_READ)/$(1),$(3),$(4)) || { tail -5 $(BC8_VIEW_READ)/$(1)/$(3)_$(4).log; exit 1; }

.PHONY: bc8-check-views bc8-check-views-bad
bc8-check-views: $(TOP_VIEW_FILES) $(TILE_VIEW_FILES)
	rm -rf $(BC8_VIEW_READ)
	mkdir -p $(BC8_VIEW_READ)/bc_lane_pair $(BC8_VIEW_READ)/antshrike_bc8
	for part in "abstract any" "model slow" "model fast" "model typical"; do \
	  set -- $$part; \
	  $(call bc8_read_back,bc_lane_pair,$(TILE_VIEWS),$$1,$$2); \
	  $(call bc8_read_back,antshrike_bc8,$(TOP_VIEWS),$$1,$$2); \
	done
	grep -h "^read views" $(BC8_VIEW_READ)/*/*.log

bc8-check-views-bad: $(TILE_VIEW_FILES)
	rm -rf $(BC8_VIEW_READ)/bad
	mkdir -p $(BC8_VIEW_READ)/bad/views $(BC8_VIEW_READ)/bad/read
	ln -s $(abspath $(TILE_VIEWS)/bc_lane_pair.v $(TILE_VIEWS)/bc_lane_pair_slow.lib) $(BC8_VIEW_READ)/bad/views/
	cp $(TILE_VIEWS)/bc_lane_pair_slow.lib $(BC8_VIEW_READ)/bad/views/bc_lane_pair_fast.lib
	$(call bc8_read_view,bc_lane_pair,$(BC8_VIEW_READ)/bad/views,$(BC8_VIEW_READ)/bad/read,model,slow)
	! $(call bc8_read_view,bc_lane_pair,$(BC8_VIEW_READ)/bad/views,$(BC8_VIEW_READ)/bad/read,model,fast)
	grep "read views FAIL bc_lane_pair model fast: the fast model's clock to output .* is not clearly under the slow model's" $(BC8_VIEW_READ)/bad/read/model_fast.log

# Drop solver against sign-off, on each level alone
# The solver of the combined analysis runs the tile fed at its sign-off
# sources and the top with each tile drawing its sign-off power as one
# instance, with the powers of each level's sign-off run, and its voltage at
# every cell is compared with sign-off's. Where it reads a level's worst cell
# lower than sign-off does, the combined analysis scales its figures by the
# larger ratio. A hardened block's or SRAM's one node is left out of the
# ratio, because sign-off draws a block's whole current at one node.
DROP_ENGINE = $(TOP)/drop_engine
TILE_MACRO_COUNTS = fakeram_256x64 6 fakeram_256x128 2 fakeram7_256x32 2
drop_engine = IN=$(2) TOP_POWER=$(FLAT_DROP_TOP_POWER) TILE_POWER=$(FLAT_DROP_TILE_POWER) MACRO_MW="$(FLAT_DROP_MACRO_MW)" \
  TILE_MACROS="$(TILE_MACRO_COUNTS)" TILE_MASTER=bc_lane_pair SOURCES=$(3) DROP_LIMIT_PCT=100 PART=$(1) OUT=$(DROP_ENGINE)/$(1) \
  $(call pin,$(FLOW_CPUS)) $(LAYOUT) derivative/checks/flat_drop.tcl > $(DROP_ENGINE)/$(1).log 2>&1 || { tail -5 $(DROP_ENGINE)/$(1).log; exit 1; }

.PHONY: bc8-drop-engine
bc8-drop-engine: $(TILE)/eco.odb $(TOP)/eco.odb
	test -s $(FLAT_DROP_TOP_POWER) && test -s $(FLAT_DROP_TILE_POWER)
	mkdir -p $(DROP_ENGINE)
	$(call drop_engine,tile,$(TILE)/eco.odb,$(TILE_SIGNOFF_CONFIG))
	$(call drop_engine,top,$(TOP)/eco.odb,$(TOP_SIGNOFF_CONFIG))
	python3 derivative/checks/drop_engine.py tile $(SIGNOFF_OUT)/bc_lane_pair/ir $(DROP_ENGINE)/tile --instances $(FLAT_DROP_TILE_POWER) \
	  --macros fakeram_256x64,fakeram_256x128,fakeram7_256x32 --scale-out $(DROP_ENGINE)/tile.factor | tee $(DROP_ENGINE)/tile.compare
	python3 derivative/checks/drop_engine.py top $(SIGNOFF_OUT)/antshrike_bc8/ir $(DROP_ENGINE)/top --instances $(FLAT_DROP_TOP_POWER) \
	  --macros bc_lane_pair --scale-out $(DROP_ENGINE)/top.factor | tee $(DROP_ENGINE)/top.compare
	sort -g $(DROP_ENGINE)/tile.factor $(DROP_ENGINE)/top.factor | tail -1 > $(DROP_ENGINE)/factor
	echo "drop engine: the combined analysis takes a factor of $$(cat $(DROP_ENGINE)/factor)"

# A sign-off table of another level: the comparison must refuse it.
.PHONY: bc8-drop-engine-bad
bc8-drop-engine-bad: bc8-drop-engine
	! python3 derivative/checks/drop_engine.py tile $(SIGNOFF_OUT)/antshrike_bc8/ir $(DROP_ENGINE)/tile --instances $(FLAT_DROP_TILE_POWER) > $(DROP_ENGINE)/bad.log 2>&1
	grep "drop engine: VDD tables of sign-off and the engine name different instances" $(DROP_ENGINE)/bad.log

# Drop of both levels together
# Each tile's supply shapes and cells are laid into the top, every cell draws
# the power of its level's sign-off run, the tile's SRAMs also the
# specification's macro power, and the top's sign-off bumps feed the grid,
# each as a square of its M9 strap's width on the strap. The figures are
# scaled by the drop solver's factor against sign-off. The failing twin
# reads the top's power table with every figure tripled.
FLAT_DROP = $(TOP)/flat_drop
FLAT_DROP_TOP_POWER = $(SIGNOFF_OUT)/antshrike_bc8/power/instances.tsv
FLAT_DROP_TILE_POWER = $(SIGNOFF_OUT)/bc_lane_pair/power/instances.tsv
FLAT_DROP_MACRO_MW = $(shell sed -n '/^\[power.macro_mw\]/,/^$$/s/^\([a-z0-9_]*\) = \([0-9.]*\)$$/\1 \2/p' signoff/bc_lane_pair.limits.toml)
flat_drop = PART=flat IN=$(TOP)/eco.odb TILE_SHAPES=$(FLAT_DROP)/tile_shapes.txt TOP_POWER=$(1) TILE_POWER=$(FLAT_DROP_TILE_POWER) \
  MACRO_MW="$(FLAT_DROP_MACRO_MW)" TILE_MASTER=bc_lane_pair SOURCES=$(TOP_SIGNOFF_CONFIG) DROP_SCALE=$$(cat $(DROP_ENGINE)/factor) DROP_LIMIT_PCT=2 \
  OUT=$(FLAT_DROP)/$(2) $(call pin,$(FLOW_CPUS)) $(LAYOUT) derivative/checks/flat_drop.tcl > $(FLAT_DROP)/$(2).log 2>&1

$(FLAT_DROP)/tile_shapes.txt: $(call top_stamp,$(TILE)/eco.odb derivative/checks/flat_drop.tcl)
	mkdir -p $(FLAT_DROP)
	PART=export IN=$(TILE)/eco.odb OUT=$@.part $(call pin,$(FLOW_CPUS)) $(LAYOUT) derivative/checks/flat_drop.tcl > $(FLAT_DROP)/export.log 2>&1 || { tail -5 $(FLAT_DROP)/export.log; exit 1; }
	mv $@.part $@

.PHONY: bc8-flat-drop bc8-flat-drop-bad
bc8-flat-drop: $(FLAT_DROP)/tile_shapes.txt $(TOP)/eco.odb bc8-drop-engine
	test -s $(FLAT_DROP_TOP_POWER) && test -s $(FLAT_DROP_TILE_POWER)
	test "$(words $(FLAT_DROP_MACRO_MW))" = 6
	$(call flat_drop,$(FLAT_DROP_TOP_POWER),both) || { tail -5 $(FLAT_DROP)/both.log; exit 1; }
	grep "^flat drop" $(FLAT_DROP)/both.log

bc8-flat-drop-bad: $(FLAT_DROP)/tile_shapes.txt $(TOP)/eco.odb bc8-drop-engine
	test -s $(FLAT_DROP_TOP_POWER)
	awk -F '\t' 'BEGIN { OFS = "\t" } NR > 1 { for (i = 3; i <= 6; i++) $$i *= 3 } { print }' $(FLAT_DROP_TOP_POWER) > $(FLAT_DROP)/top_power_tripled.tsv
	! $(call flat_drop,$(FLAT_DROP)/top_power_tripled.tsv,tripled)
	grep "^flat drop V.*: FAIL" $(FLAT_DROP)/tripled.log
	grep "flat drop: over 2% on a rail" $(FLAT_DROP)/tripled.log

# Hold round on the routed top
$(TOP)/eco.odb: $(call top_stamp,$(TOP)/final.odb $(TOP)/tile_insertion derivative/top/eco.tcl derivative/top/balance.tcl $(BC8_SDC_FILES) $(TOP_MODE_FILES) $(TOP_TILE_VIEWS) $(TOP_FLOW_COMMON))
	TILE_INSERTION=$$(cat $(TOP)/tile_insertion) $(call top_layout,final,eco,derivative/top/eco.tcl)

$(TOP)/eco.gds: $(call top_stamp,$(TOP)/eco.odb derivative/top/gds.py $(TILE_LEF) $(TILE_GDS))
	$(call pin,$(FLOW_CPUS)) $(GDS_MERGE) derivative/top/gds.py -rd def_file=$(TOP)/eco.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd tile_lef=$(TILE_LEF) -rd tile_gds=$(TILE_GDS) > $(TOP)/logs/eco_gds.log 2>&1

.PHONY: top-eco
top-eco: $(TOP)/eco.gds

# Picture of the top's ECO database, runs/bc8_layout.png
TOP_PICTURE ?= runs/bc8_layout.png
.PHONY: top-picture
top-picture: $(TOP)/eco.odb
	klayout -zz -r derivative/top/picture.py -rd def_file=$(TOP)/eco.def -rd png=$(TOP_PICTURE)

# Hand-off package of the top: layout, abstract, netlist, timing models and
# parasitics at each corner, and constraints, with the tile's netlist and
# parasitics for flat timing, under a manifest of checksums
BC8_HANDOFF = $(BC8)/handoff
BC8_HANDOFF_GDS = $(TOP)/eco.gds
BC8_HANDOFF_SDC = $(BC8_SDC_FILES) $(SHIFT_SDC)

.PHONY: bc8-handoff
bc8-handoff: $(BC8_HANDOFF_GDS) $(TOP_VIEW_FILES) $(TILE_VIEW_FILES)
	rm -rf $(BC8_HANDOFF)
	mkdir -p $(BC8_HANDOFF)/constraints $(BC8_HANDOFF)/bc_lane_pair
	cp $(BC8_HANDOFF_GDS) $(BC8_HANDOFF)/antshrike_bc8.gds
	cp $(TOP_VIEW_FILES) $(BC8_HANDOFF)/
	cp $(BC8_HANDOFF_SDC) $(BC8_HANDOFF)/constraints/
	cp $(TILE_VIEWS)/bc_lane_pair.v $(TILE_VIEWS)/bc_lane_pair_*.spef $(BC8_HANDOFF)/bc_lane_pair/
	cd $(BC8_HANDOFF) && find . -type f ! -name SHA256SUMS | LC_ALL=C sort | xargs sha256sum > SHA256SUMS
	test $$(wc -l < $(BC8_HANDOFF)/SHA256SUMS) -eq $$(( 1 + $(words $(TOP_VIEW_FILES)) + $(words $(BC8_HANDOFF_SDC)) + 4 ))

# The tile's supply sources for its own drop: where the top's straps land on
# tile 0, from the top's ECO DEF. bc8-tile-sources renews the table at the
# end of the tile's sign-off configuration, and bc8-tile-sources-check fails
# when the committed table is not the one that the top gives.
TILE_SIGNOFF_CONFIG = signoff/bc_lane_pair.toml
TILE_SOURCE_CONFIGS = $(TILE_SIGNOFF_CONFIG)
TILE_SOURCES = $(TOP)/tile_sources.toml
TILE_SOURCES_HEADER = ^\# Generated by derivative.checks.tile_sources.py

$(TILE_SOURCES): $(call top_stamp,$(TOP)/eco.def derivative/checks/tile_sources.py)
	python3 derivative/checks/tile_sources.py $(TOP)/eco.def 0 > $@.part
	mv $@.part $@

.PHONY: bc8-tile-sources bc8-tile-sources-check
bc8-tile-sources: $(TILE_SOURCES)
	for config in $(TILE_SOURCE_CONFIGS); do \
	  grep -q '$(TILE_SOURCES_HEADER)' $$config && \
	  sed '/$(TILE_SOURCES_HEADER)/,$$d' $$config > $$config.part && \
	  cat $(TILE_SOURCES) >> $$config.part && mv $$config.part $$config || exit 1; \
	done

bc8-tile-sources-check: $(TILE_SOURCES)
	for config in $(TILE_SOURCE_CONFIGS); do \
	  sed -n '/$(TILE_SOURCES_HEADER)/,$$p' $$config | diff -q - $(TILE_SOURCES) > /dev/null || \
	    { echo "tile sources: $$config does not hold the sources of $(TOP)/eco.def"; exit 1; }; \
	  echo "tile sources: $$config holds the sources of $(TOP)/eco.def"; \
	done

# The chip's bumps over the top, as its sign-off's supply sources: a
# checkerboard of 16 um pads on the pitch of the top's settings, from the
# top's ECO DEF. On the flat block's 40 um pitch the top dropped 2.02% on
# VDD and 2.32% on VSS at the tiles, and 1.62% on 30 um.
# bc8-bump-sources renews the table at the end of the top's configuration,
# and bc8-bump-sources-check fails when it differs.
BC8_BUMP_PITCH = $(shell sed -n 's/^set bump_pitch \([0-9.]*\)$$/\1/p' derivative/top/settings.tcl)
TOP_SIGNOFF_CONFIG = signoff/antshrike_bc8.toml
TOP_BUMP_CONFIGS = $(TOP_SIGNOFF_CONFIG)
TOP_BUMPS = $(TOP)/bump_sources.toml
TOP_BUMPS_HEADER = ^\# Generated by checks.bump_sources.py

$(TOP_BUMPS): $(call top_stamp,$(TOP)/eco.def checks/bump_sources.py derivative/top/settings.tcl)
	test -n "$(BC8_BUMP_PITCH)"
	python3 checks/bump_sources.py $(TOP)/eco.def --pitch $(BC8_BUMP_PITCH) > $@.part
	mv $@.part $@

.PHONY: bc8-bump-sources bc8-bump-sources-check
bc8-bump-sources: $(TOP_BUMPS)
	for config in $(TOP_BUMP_CONFIGS); do \
	  grep -q '$(TOP_BUMPS_HEADER)' $$config && \
	  sed '/$(TOP_BUMPS_HEADER)/,$$d' $$config > $$config.part && \
	  cat $(TOP_BUMPS) >> $$config.part && mv $$config.part $$config || exit 1; \
	done

bc8-bump-sources-check: $(TOP_BUMPS)
	for config in $(TOP_BUMP_CONFIGS); do \
	  sed -n '/$(TOP_BUMPS_HEADER)/,$$p' $$config | diff -q - $(TOP_BUMPS) > /dev/null || \
	    { echo "bump sources: $$config does not hold the bumps of $(TOP)/eco.def"; exit 1; }; \
	  echo "bump sources: $$config holds the bumps of $(TOP)/eco.def"; \
	done
