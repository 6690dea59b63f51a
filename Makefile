# Implementation flow of antshrike_bc
#
# Each stage writes a checkpoint under $(BUILD). A stage is redone when the
# content of one of its inputs changes: every input has a SHA-256 stamp that
# is rewritten only when the content differs, and the stages depend on the
# stamps.

include tools/tools.mk

BUILD ?= build/flow
STAMPS = $(BUILD)/stamps

include tools/checks.mk
SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
SDC_FILES = constraints/func.sdc constraints/interface.sdc
RTL = $(filter-out rtl/models/%,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON = flow/settings.tcl flow/libraries.tcl $(TOOL_FILES)
MODE_FILES = $(SHIFT_SDC) flow/modes.tcl flow/clock_report.tcl

export PLATFORM_DIR THREADS LAYOUT

stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
layout = IN=$(BUILD)/$(1) OUT=$(BUILD)/$(2) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) NETLIST=$(BUILD)/1_synth.v $(LAYOUT) $(3) > $(BUILD)/logs/$(2).log 2>&1

.PHONY: all synth floorplan place cts global_route route final eco picture check clean FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_4_power.odb
place: $(BUILD)/3_3_place.odb
cts: $(BUILD)/4_1_cts.odb
global_route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/final.gds
eco: $(BUILD)/eco.gds

$(BUILD)/logs:
	mkdir -p $@

# Content stamps
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# Synthesis
$(BUILD)/1_synth.v: $(call stamp,$(RTL) $(SDC_FILES) $(TOOL_FILES)) | $(BUILD)/logs
	$(SYNTHESIS) $@ $(SDC) $(RTL) > $(BUILD)/logs/1_synth.log 2>&1

# Floorplan, scan swap, taps and power grid
$(BUILD)/2_1_floorplan.odb: $(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl $(SDC_FILES) $(FLOW_COMMON))
	$(call layout,,2_1_floorplan,flow/floorplan.tcl)

$(BUILD)/2_2_scan_swap.odb: $(call stamp,$(BUILD)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON))
	$(call layout,2_1_floorplan,2_2_scan_swap,flow/scan_swap.tcl)

$(BUILD)/2_3_taps.odb: $(call stamp,$(BUILD)/2_2_scan_swap.odb flow/taps.tcl $(FLOW_COMMON))
	$(call layout,2_2_scan_swap,2_3_taps,flow/taps.tcl)

$(BUILD)/2_4_power.odb: $(call stamp,$(BUILD)/2_3_taps.odb flow/power.tcl $(FLOW_COMMON))
	$(call layout,2_3_taps,2_4_power,flow/power.tcl)

# Placement
$(BUILD)/3_1_global_place.odb: $(call stamp,$(BUILD)/2_4_power.odb flow/global_place.tcl $(SDC_FILES) $(FLOW_COMMON))
	$(call layout,2_4_power,3_1_global_place,flow/global_place.tcl)

$(BUILD)/3_2_scan_stitch.odb: $(call stamp,$(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl flow/scan_rules.tcl $(FLOW_COMMON))
	$(call layout,3_1_global_place,3_2_scan_stitch,flow/scan_stitch.tcl)

$(BUILD)/3_3_place.odb: $(call stamp,$(BUILD)/3_2_scan_stitch.odb flow/place.tcl $(SDC_FILES) $(FLOW_COMMON))
	$(call layout,3_2_scan_stitch,3_3_place,flow/place.tcl)

# Clock tree
$(BUILD)/4_1_cts.odb: $(call stamp,$(BUILD)/3_3_place.odb flow/cts.tcl flow/scan_rules.tcl $(SDC_FILES) $(MODE_FILES) $(FLOW_COMMON))
	$(call layout,3_3_place,4_1_cts,flow/cts.tcl)

# Global route
$(BUILD)/5_1_global_route.odb: $(call stamp,$(BUILD)/4_1_cts.odb flow/global_route.tcl $(SDC_FILES) $(MODE_FILES) $(FLOW_COMMON))
	$(call layout,4_1_cts,5_1_global_route,flow/global_route.tcl)

# Fill and detailed route
$(BUILD)/5_2_route.odb: $(call stamp,$(BUILD)/5_1_global_route.odb flow/route.tcl $(SDC_FILES) $(MODE_FILES) $(FLOW_COMMON))
	$(call layout,5_1_global_route,5_2_route,flow/route.tcl)

# Final checks and checkpoint; the DEF is written before extraction
$(BUILD)/final.odb: $(call stamp,$(BUILD)/5_2_route.odb flow/final.tcl $(SDC_FILES) $(MODE_FILES) $(FLOW_COMMON))
	$(call layout,5_2_route,final,flow/final.tcl)

# GDS merged from the final DEF with the kit's cell layouts
$(BUILD)/final.gds: $(call stamp,$(BUILD)/final.odb flow/gds.py)
	$(GDS_MERGE) flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) > $(BUILD)/logs/final_gds.log 2>&1

# Engineering change on the routed design, with its own GDS
$(BUILD)/eco.odb: $(call stamp,$(BUILD)/final.odb flow/eco.tcl flow/hold_read.tcl $(SDC_FILES) $(MODE_FILES) $(FLOW_COMMON)) | $(BUILD)/logs
	$(call layout,final,eco,flow/eco.tcl)

$(BUILD)/eco.gds: $(call stamp,$(BUILD)/eco.odb flow/gds.py)
	$(GDS_MERGE) flow/gds.py -rd def_file=$(BUILD)/eco.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) > $(BUILD)/logs/eco_gds.log 2>&1

# Hand-off views of the ECO database
# The abstract, netlist and SDC come from one session with both corners, and
# each corner's timing model and SPEF from a session of its own. The models
# are written from the functional SDC without its set_driving_cell lines, so
# that no port driver enters their arcs.
VIEWS ?= $(BUILD)/views
VIEW_WORK = $(VIEWS)/work
VIEW_FILES = $(addprefix $(VIEWS)/antshrike_bc,.lef .v .sdc _slow.lib _fast.lib _slow.spef _fast.spef)
VIEW_INPUTS = $(call stamp,$(BUILD)/eco.odb flow/views.tcl $(SDC_FILES) $(MODE_FILES) $(FLOW_COMMON))
views_layout = IN=$(BUILD)/eco.odb OUT=$(VIEWS) CORNER=$(1) SDC=$(2) SHIFT_SDC=$(SHIFT_SDC) $(LAYOUT) flow/views.tcl > $(VIEW_WORK)/$(1).log 2>&1

.PHONY: views
views: $(VIEW_FILES)
	for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done

# Read-back of the views, one session a part as the chip reads them: the
# abstract with the kit's technology, each timing model in a one-instance top
# with the SDC, and the netlist with the SDC and each corner's SPEF
VIEW_READ = $(VIEWS)/read
VIEW_BAD = $(VIEWS)/bad
read_view = VIEWS=$(1) WORK=$(2) PART=$(3) CORNER=$(4) $(LAYOUT) checks/read_views.tcl > $(2)/$(3)_$(4).log 2>&1

.PHONY: check-views check-views-bad
check-views: $(VIEW_FILES)
	rm -rf $(VIEW_READ)
	mkdir -p $(VIEW_READ)
	$(call read_view,$(VIEWS),$(VIEW_READ),abstract,any) || { tail -20 $(VIEW_READ)/abstract_any.log; exit 1; }
	$(call read_view,$(VIEWS),$(VIEW_READ),timing,slow) || { tail -20 $(VIEW_READ)/timing_slow.log; exit 1; }
	$(call read_view,$(VIEWS),$(VIEW_READ),timing,fast) || { tail -20 $(VIEW_READ)/timing_fast.log; exit 1; }
	$(call read_view,$(VIEWS),$(VIEW_READ),netlist,slow) || { tail -20 $(VIEW_READ)/netlist_slow.log; exit 1; }
	$(call read_view,$(VIEWS),$(VIEW_READ),netlist,fast) || { tail -20 $(VIEW_READ)/netlist_fast.log; exit 1; }
	grep -h "^read_views" $(VIEW_READ)/*.log | grep -v " source "

# The slow model cut in half, the abstract left out and the SDC without the
# bound from hclk to core_clk: each of the three reads must fail.
check-views-bad: $(VIEW_FILES)
	rm -rf $(VIEW_BAD)
	mkdir -p $(VIEW_BAD)/views $(VIEW_BAD)/read
	ln -s $(abspath $(filter-out %.lef %_slow.lib %.sdc,$(VIEW_FILES))) $(VIEW_BAD)/views/
	head -c $$(( $$(stat -c %s $(VIEWS)/antshrike_bc_slow.lib) / 2 )) $(VIEWS)/antshrike_bc_slow.lib > $(VIEW_BAD)/views/antshrike_bc_slow.lib
	grep -v '^set_max_delay .*-from \[get_clocks {hclk}\]' $(VIEWS)/antshrike_bc.sdc > $(VIEW_BAD)/views/antshrike_bc.sdc
	! cmp -s $(VIEWS)/antshrike_bc.sdc $(VIEW_BAD)/views/antshrike_bc.sdc
	! $(call read_view,$(VIEW_BAD)/views,$(VIEW_BAD)/read,timing,slow)
	tail -2 $(VIEW_BAD)/read/timing_slow.log
	! $(call read_view,$(VIEW_BAD)/views,$(VIEW_BAD)/read,abstract,any)
	tail -1 $(VIEW_BAD)/read/abstract_any.log
	! $(call read_view,$(VIEW_BAD)/views,$(VIEW_BAD)/read,netlist,slow)
	grep -A3 "read_views FAIL" $(VIEW_BAD)/read/netlist_slow.log

$(VIEW_WORK):
	mkdir -p $@

$(VIEWS)/antshrike_bc.lef $(VIEWS)/antshrike_bc.v $(VIEWS)/antshrike_bc.sdc &: $(VIEW_INPUTS) | $(VIEW_WORK)
	rm -f $(VIEWS)/antshrike_bc.lef $(VIEWS)/antshrike_bc.v $(VIEWS)/antshrike_bc.sdc
	$(call views_layout,both,$(SDC))

$(VIEWS)/antshrike_bc_%.lib $(VIEWS)/antshrike_bc_%.spef: $(VIEW_INPUTS) $(VIEW_WORK)/func.sdc
	rm -f $(VIEWS)/antshrike_bc_$*.lib $(VIEWS)/antshrike_bc_$*.spef
	$(call views_layout,$*,$(VIEW_WORK)/func.sdc)

$(VIEW_WORK)/interface.sdc: constraints/interface.sdc | $(VIEW_WORK)
	grep -v '^set_driving_cell ' $< > $@.part
	! grep -n set_driving_cell $@.part
	mv $@.part $@

$(VIEW_WORK)/func.sdc: constraints/func.sdc $(VIEW_WORK)/interface.sdc
	sed 's|^source constraints/interface.sdc$$|source $(VIEW_WORK)/interface.sdc|' $< > $@.part
	grep -q '^source $(VIEW_WORK)/interface.sdc$$' $@.part
	mv $@.part $@

# Bus tables of the bus plan, from the ECO database
BUS_TABLES ?= doc/bus_tables.rst
BUS_LOG ?= $(BUILD)/logs/report_buses.log

.PHONY: bus-report
bus-report: $(BUILD)/eco.odb
	mkdir -p $(dir $(BUS_LOG))
	IN=$(BUILD)/eco TABLES=$(BUS_TABLES).part SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) $(LAYOUT) flow/report_buses.tcl > $(BUS_LOG) 2>&1 || { tail -20 $(BUS_LOG); exit 1; }
	mv $(BUS_TABLES).part $(BUS_TABLES)

# Hold cells by the endpoint that they serve, in the ECO database
.PHONY: hold-report
hold-report: $(BUILD)/eco.odb
	IN=$(BUILD)/eco $(LAYOUT) flow/report_hold_cells.tcl | grep "^hold cells"

# Floorplan and scan rules on the placed design
check: $(BUILD)/3_3_place.odb
	$(call layout,3_3_place,check_floorplan,flow/check_floorplan.tcl) || { cat $(BUILD)/logs/check_floorplan.log; exit 1; }
	grep "^check" $(BUILD)/logs/check_floorplan.log

# Floorplan and bus pictures of the ECO database; this target writes
# runs/layout.png and runs/buses.png
PICTURES ?= runs
picture: $(BUILD)/eco.odb
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/eco.def -rd platform=$(PLATFORM_DIR) \
	  -rd layout_png=$(PICTURES)/layout.png -rd buses_png=$(PICTURES)/buses.png

clean:
	rm -rf $(BUILD)

# Sign-off command, by group
SIGNOFF = signoff run signoff/antshrike_bc.toml
SIGNOFF_OUT = build/signoff

.PHONY: ci function early layout-signoff signoff
# Cores for each group of the sign-off command
FUNCTION_JOBS ?= 4
EARLY_JOBS ?= 2
LAYOUT_JOBS ?= 8
SIGNOFF_JOBS ?= 8

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function -j $(FUNCTION_JOBS)

early: $(BUILD)/3_3_place.odb
	$(SIGNOFF) --early $(BUILD)/3_3_place.def --out $(SIGNOFF_OUT)/early -j $(EARLY_JOBS)

# The routed database against the sign-off limits: legal placement and
# macros, tied supplies, routing without violations or opens, constraints that
# match, and slack, with every miss listed in signoff/pending.
layout-signoff: $(BUILD)/eco.odb
	$(SIGNOFF) --only lock,placement,macros,grid,routing,sdc,constrained,exceptions,parasitics,corners,slack --out $(SIGNOFF_OUT)/layout -j $(LAYOUT_JOBS)

# What CI runs: the function checks, the flow through detailed routing, the
# floorplan and scan rules, the early constraint checks, the routed checks,
# the project's own checks and the equivalence of the final netlist. The
# function checks need no layout, so they run beside synthesis and the flow
# (4 cores and 8), and the routed checks start as soon as the ECO database
# is written. The routed checks take most of the time, because the routing
# check reads its tiles one after another.
CI_TARGETS = function eco check early layout-signoff xcheck check-vt equivalence
ci:
	$(MAKE) --no-print-directory -j 6 $(CI_TARGETS)

# Every level from a clean checkout to GDS, the whole sign-off and the
# project's own checks; outside CI.
signoff: eco views check-views check xcheck check-scan check-clock check-vt equivalence check-latency
	$(SIGNOFF) --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_JOBS)

