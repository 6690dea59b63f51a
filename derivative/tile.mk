# Layout of the tile bc_lane_pair
#
# Read after the Makefile and derivative/bc8.mk, whose tool calls, stamp
# rule, first synthesis and constraints it uses. Each stage writes its
# checkpoint to $(TILE) as .odb and .def and is redone when the content of
# one of its inputs changes. Stages that the tile shares with the flat block
# run the flat scripts in flow/ as they stand; the tile's own scripts and
# settings are in derivative/flow/.

TILE = $(BC8)/tile
TILE_STAMPS = $(TILE)/stamps
TILE_FLOW_COMMON = derivative/flow/settings.tcl derivative/flow/tile_frame.tcl flow/settings.tcl flow/libraries.tcl $(TOOL_FILES)
TILE_MODE_FILES = $(TILE_SHIFT_SDC) flow/modes.tcl flow/clock_report.tcl

tile_stamp = $(addprefix $(TILE_STAMPS)/,$(addsuffix .sha256,$(1)))
tile_layout = IN=$(TILE)/$(1) OUT=$(TILE)/$(2) SDC=$(TILE_SDC) SHIFT_SDC=$(TILE_SHIFT_SDC) NETLIST=$(TILE)/1_synth.v \
  $(call pin,$(FLOW_CPUS)) $(LAYOUT) $(3) > $(TILE)/logs/$(2).log 2>&1 || { tail -20 $(TILE)/logs/$(2).log; exit 1; }

$(TILE_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: tile-floorplan tile-place tile-cts tile-global-route tile-route tile-final tile-eco tile-views tile-picture tile-frame-bad
tile-floorplan: $(TILE)/2_5_spares.odb
tile-place: $(TILE)/3_3_place.odb
tile-cts: $(TILE)/4_1_cts.odb
tile-global-route: $(TILE)/5_1_global_route.odb
tile-route: $(TILE)/5_2_route.odb
tile-final: $(TILE)/final.gds
tile-eco: $(TILE)/eco.gds

# Floorplan, scan swap, taps, power grid and spare cells
$(TILE)/2_1_floorplan.odb: $(call tile_stamp,$(TILE)/1_synth.v derivative/flow/floorplan.tcl $(TILE_SDC_FILES) $(TILE_FLOW_COMMON))
	mkdir -p $(TILE)/logs
	$(call tile_layout,,2_1_floorplan,derivative/flow/floorplan.tcl)

$(TILE)/2_2_scan_swap.odb: $(call tile_stamp,$(TILE)/2_1_floorplan.odb flow/scan_swap.tcl $(TILE_FLOW_COMMON))
	$(call tile_layout,2_1_floorplan,2_2_scan_swap,flow/scan_swap.tcl)

$(TILE)/2_3_taps.odb: $(call tile_stamp,$(TILE)/2_2_scan_swap.odb flow/taps.tcl $(TILE_FLOW_COMMON))
	$(call tile_layout,2_2_scan_swap,2_3_taps,flow/taps.tcl)

$(TILE)/2_4_power.odb: $(call tile_stamp,$(TILE)/2_3_taps.odb derivative/flow/power.tcl $(TILE_FLOW_COMMON))
	$(call tile_layout,2_3_taps,2_4_power,derivative/flow/power.tcl)

$(TILE)/2_5_spares.odb: $(call tile_stamp,$(TILE)/2_4_power.odb derivative/flow/spares.tcl $(TILE_FLOW_COMMON))
	$(call tile_layout,2_4_power,2_5_spares,derivative/flow/spares.tcl)

# Placement
$(TILE)/3_1_global_place.odb: $(call tile_stamp,$(TILE)/2_5_spares.odb derivative/flow/global_place.tcl $(TILE_SDC_FILES) $(TILE_FLOW_COMMON))
	$(call tile_layout,2_5_spares,3_1_global_place,derivative/flow/global_place.tcl)

$(TILE)/3_2_scan_stitch.odb: $(call tile_stamp,$(TILE)/3_1_global_place.odb flow/scan_stitch.tcl flow/scan_rules.tcl $(TILE_FLOW_COMMON))
	$(call tile_layout,3_1_global_place,3_2_scan_stitch,flow/scan_stitch.tcl)

$(TILE)/3_3_place.odb: $(call tile_stamp,$(TILE)/3_2_scan_stitch.odb flow/place.tcl $(TILE_SDC_FILES) $(TILE_FLOW_COMMON))
	$(call tile_layout,3_2_scan_stitch,3_3_place,flow/place.tcl)

# Clock tree
$(TILE)/4_1_cts.odb: $(call tile_stamp,$(TILE)/3_3_place.odb derivative/flow/cts.tcl flow/scan_rules.tcl $(TILE_SDC_FILES) $(TILE_MODE_FILES) $(TILE_FLOW_COMMON))
	$(call tile_layout,3_3_place,4_1_cts,derivative/flow/cts.tcl)

# Global route with hold repair, then fill and detailed route
$(TILE)/5_1_global_route.odb: $(call tile_stamp,$(TILE)/4_1_cts.odb flow/global_route.tcl $(TILE_SDC_FILES) $(TILE_MODE_FILES) $(TILE_FLOW_COMMON))
	$(call tile_layout,4_1_cts,5_1_global_route,flow/global_route.tcl)

$(TILE)/5_2_route.odb: $(call tile_stamp,$(TILE)/5_1_global_route.odb flow/route.tcl $(TILE_SDC_FILES) $(TILE_MODE_FILES) $(TILE_FLOW_COMMON))
	$(call tile_layout,5_1_global_route,5_2_route,flow/route.tcl)

# Final checks and checkpoint, and the GDS
$(TILE)/final.odb: $(call tile_stamp,$(TILE)/5_2_route.odb flow/final.tcl $(TILE_SDC_FILES) $(TILE_MODE_FILES) $(TILE_FLOW_COMMON))
	$(call tile_layout,5_2_route,final,flow/final.tcl)

$(TILE)/final.gds: $(call tile_stamp,$(TILE)/final.odb flow/gds.py)
	$(call pin,$(FLOW_CPUS)) $(GDS_MERGE) flow/gds.py -rd def_file=$(TILE)/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) > $(TILE)/logs/final_gds.log 2>&1

# Engineering change on the routed database: late clocks for early leaves,
# hold buffers read at each corner alone, port buffers; with its own GDS
$(TILE)/eco.odb: $(call tile_stamp,$(TILE)/final.odb derivative/flow/eco.tcl flow/hold_read.tcl $(TILE_SDC_FILES) $(TILE_MODE_FILES) $(TILE_FLOW_COMMON))
	$(call tile_layout,final,eco,derivative/flow/eco.tcl)

$(TILE)/eco.gds: $(call tile_stamp,$(TILE)/eco.odb flow/gds.py)
	$(call pin,$(FLOW_CPUS)) $(GDS_MERGE) flow/gds.py -rd def_file=$(TILE)/eco.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) > $(TILE)/logs/eco_gds.log 2>&1

# Hand-off views of the ECO database in $(TILE)/views
# The abstract, netlist and parasitics come from one session, and the timing
# model of each corner from a session of its own, written from the
# functional SDC without its set_driving_cell lines. The GDS is the ECO
# database's.
TILE_VIEW_DB ?= $(TILE)/eco
TILE_VIEWS ?= $(TILE)/views
TILE_VIEW_WORK = $(TILE_VIEWS)/work
TILE_SHARED_VIEWS = $(addprefix $(TILE_VIEWS)/bc_lane_pair,.lef .v _slow.spef _fast.spef _typical.spef)
TILE_VIEW_FILES = $(TILE_SHARED_VIEWS) $(addprefix $(TILE_VIEWS)/bc_lane_pair,_slow.lib _fast.lib _typical.lib .gds)
TILE_VIEW_INPUTS = $(call tile_stamp,$(TILE_VIEW_DB).odb derivative/flow/views.tcl $(TILE_FLOW_COMMON))
tile_views = IN=$(TILE_VIEW_DB).odb OUT=$(TILE_VIEWS) PART=$(1) CORNER=$(2) SDC=$(3) \
  $(call pin,$(FLOW_CPUS)) $(LAYOUT) derivative/flow/views.tcl > $(TILE_VIEW_WORK)/$(1)_$(2).log 2>&1 || { tail -20 $(TILE_VIEW_WORK)/$(1)_$(2).log; exit 1; }

tile-views: $(TILE_VIEW_FILES)
	for file in $(TILE_VIEW_FILES); do test -s $$file || { echo "tile views: $$file is missing or empty"; exit 1; }; done

$(TILE_VIEW_WORK):
	mkdir -p $@

$(TILE_SHARED_VIEWS) &: $(TILE_VIEW_INPUTS) | $(TILE_VIEW_WORK)
	rm -f $(TILE_SHARED_VIEWS)
	$(call tile_views,abstract,both,)

$(TILE_VIEWS)/bc_lane_pair_%.lib: $(TILE_VIEWS)/bc_lane_pair_%.spef $(TILE_VIEW_WORK)/tile_func.sdc $(TILE_VIEW_INPUTS)
	rm -f $@
	$(call tile_views,timing,$*,$(TILE_VIEW_WORK)/tile_func.sdc)

$(TILE_VIEWS)/bc_lane_pair.gds: $(TILE_VIEW_DB).gds | $(TILE_VIEW_WORK)
	cp $< $@

$(TILE_VIEW_WORK)/tile_interface.sdc: derivative/constraints/tile_interface.sdc | $(TILE_VIEW_WORK)
	grep -v '^set_driving_cell ' $< > $@.part
	! grep -n set_driving_cell $@.part
	mv $@.part $@

$(TILE_VIEW_WORK)/tile_func.sdc: $(TILE_SDC) $(TILE_VIEW_WORK)/tile_interface.sdc
	sed 's|^source derivative/constraints/tile_interface.sdc$$|source $(TILE_VIEW_WORK)/tile_interface.sdc|' $< > $@.part
	grep -q '^source $(TILE_VIEW_WORK)/tile_interface.sdc$$' $@.part
	mv $@.part $@

# Picture of the ECO database
TILE_PICTURE ?= runs/tile_layout.png
tile-picture: $(TILE)/eco.odb
	klayout -zz -r derivative/flow/picture.py -rd def_file=$(TILE)/eco.def -rd platform=$(PLATFORM_DIR) \
	  -rd png=$(TILE_PICTURE) -rd band=$(shell sed -n 's/^set tile_band_left //p' derivative/flow/tile_frame.tcl),$(shell sed -n 's/^set tile_band_right //p' derivative/flow/tile_frame.tcl)

# Failing twins of the frame checks
# A frame whose band is widened to 45 um takes in the last western supply
# spine, and one whose band ends at 90 um cuts off the last trunk tap pins.
# The grid and the abstract must then refuse the spine among the band's
# supply lines, and the floorplan the pins. A frame that leaves the supply
# vias' M4 pads as the grid generator draws them must fail the grid's pad
# check.
TILE_BAD = $(TILE)/bad
tile_bad = TILE_FRAME=$(1) IN=$(2) OUT=$(3) PART=abstract SDC=$(TILE_SDC) SHIFT_SDC=$(TILE_SHIFT_SDC) NETLIST=$(TILE)/1_synth.v \
  $(call pin,$(FLOW_CPUS)) $(LAYOUT) $(4) > $(TILE_BAD)/$(5).log 2>&1

$(TILE_BAD)/wide_band.tcl: derivative/flow/tile_frame.tcl
	mkdir -p $(TILE_BAD)/work
	sed 's/^set tile_band_left .*/set tile_band_left 45.0/' $< > $@.part
	! cmp -s $< $@.part
	mv $@.part $@

$(TILE_BAD)/short_band.tcl: derivative/flow/tile_frame.tcl
	mkdir -p $(TILE_BAD)/work
	sed 's/^set tile_band_right .*/set tile_band_right 90.0/' $< > $@.part
	! cmp -s $< $@.part
	mv $@.part $@

$(TILE_BAD)/untrimmed_vias.tcl: derivative/flow/tile_frame.tcl
	mkdir -p $(TILE_BAD)/work
	{ cat $<; echo 'set supply_via_m4_trim 0.0'; } > $@

tile-frame-bad: $(TILE_BAD)/wide_band.tcl $(TILE_BAD)/short_band.tcl $(TILE_BAD)/untrimmed_vias.tcl $(TILE)/2_3_taps.odb $(TILE)/eco.odb
	! $(call tile_bad,$(TILE_BAD)/untrimmed_vias.tcl,$(TILE)/2_3_taps,$(TILE_BAD)/power,derivative/flow/power.tcl,untrimmed_vias)
	grep "power: supply vias with M4 pads of an even multiple of 24 nm in height (M4.W.3): [0-9]* of VIA45_1_2_58_58 with a 96 nm pad" $(TILE_BAD)/untrimmed_vias.log
	! $(call tile_bad,$(TILE_BAD)/wide_band.tcl,$(TILE)/2_3_taps,$(TILE_BAD)/power,derivative/flow/power.tcl,power)
	grep "power: VSS M7 shape from 45.628 to 46.172 um in the band is not a band line" $(TILE_BAD)/power.log
	! $(call tile_bad,$(TILE_BAD)/wide_band.tcl,$(TILE)/eco.odb,$(TILE_BAD),derivative/flow/views.tcl,views)
	grep "views: supply shapes over the band at {.*45.900 VSS.*}, the frame.s band lines expected" $(TILE_BAD)/views.log
	! $(call tile_bad,$(TILE_BAD)/short_band.tcl,,$(TILE_BAD)/floorplan,derivative/flow/floorplan.tcl,floorplan)
	grep "floorplan: trunk tap pins from .* um leave the band from .* to 90.000 um" $(TILE_BAD)/floorplan.log
