# Implementation flow of antshrike_bc
#
# Each stage writes a checkpoint under $(BUILD). A stage is redone when the
# content of one of its inputs changes: every input has a SHA-256 stamp that
# is rewritten only when the content differs, and the stages depend on the
# stamps.

include tools/tools.mk

BUILD ?= build/flow
FLAT_SRC = build/src
STAMPS = $(BUILD)/stamps

include tools/checks.mk

# One database serves both grades. The flow reads the 1.25 GHz constraints
# from synthesis to the ECO; the 1.1 GHz SDC is read only by its sign-off and
# its views.
SDC = constraints/func_g125.sdc
SHIFT_SDC = constraints/shift.sdc
SDC_FILES = $(SDC) constraints/interface.sdc
RTL = $(filter-out rtl/models/%,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON = flow/settings.tcl flow/libraries.tcl $(TOOL_FILES)
MODE_FILES = $(SHIFT_SDC) flow/modes.tcl flow/clock_report.tcl

export PLATFORM_DIR THREADS LAYOUT

# A job's CPU list, applied only when make ci sets PIN_CORES
pin = $(if $(PIN_CORES),taskset -c $(1))

stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
layout = IN=$(BUILD)/$(1) OUT=$(BUILD)/$(2) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) NETLIST=$(BUILD)/1_synth.v $(call pin,$(FLOW_CPUS)) $(LAYOUT) $(3) > $(BUILD)/logs/$(2).log 2>&1

.PHONY: all synth floorplan place cts global_route route final eco picture spare-table check check-bad clean FORCE
all: place
.DEFAULT_GOAL := all

# Sources of the flat block's bench
# The bench in tb/ is release 1.2's and stays as it is. The flat block's
# bench adds the STATUS tests of metal revision 0x02 and the tests of core
# accesses at resets, as patches on a copy beside a copy of the RTL.
BENCH_PATCHES = eco/tb.patch tests/core_access_resets/tb.patch
TB_FILES = $(sort $(wildcard tb/*.sv tb/model/*.sv))

# Each test that a run names is started in a fork of its own. The simulator
# that sign-off builds inlines every test into the one coroutine of the
# bench's initial block, and that one C++ function (24 MB) took a core half
# an hour to compile; with a fork per test the whole model compiles in about
# a minute, and every run prints the same lines.
split_tests = sed -i 's/^\( *"[a-z_]*": \)\(test_[a-z_]*();\)$$/\1fork \2 join/' $(1)/tb/antshrike_bc_tb.sv && \
  ! grep -n '^ *"[a-z_]*": test_' $(1)/tb/antshrike_bc_tb.sv && \
  grep -q '^ *"[a-z_]*": fork test_[a-z_]*(); join$$' $(1)/tb/antshrike_bc_tb.sv

.PHONY: bench-sources
bench-sources: $(FLAT_SRC)/patched

$(FLAT_SRC)/patched: $(call stamp,$(BENCH_PATCHES) $(RTL) $(wildcard rtl/models/*.sv) $(TB_FILES))
	rm -rf $(FLAT_SRC)
	mkdir -p $(FLAT_SRC)
	cp -r rtl tb $(FLAT_SRC)/
	for patch in $(BENCH_PATCHES); do patch -p1 -s -d $(FLAT_SRC) < $$patch || exit 1; done
	$(call split_tests,$(FLAT_SRC))
	touch $@

# The eight-lane derivative, after the stamp macro that its rules read and
# after the default goal
include derivative/bc8.mk
include derivative/bc8_equivalence.mk
include derivative/tile.mk
include derivative/top.mk
include derivative/bc8_function.mk
include derivative/bc8_checks.mk
include derivative/flow_check.mk
include derivative/bc8_mutants.mk
include derivative/release.mk
include tests/core_access_resets/tests.mk

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_5_spares.odb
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
	$(call pin,$(FLOW_CPUS)) $(SYNTHESIS) $@ $(SDC) $(RTL) > $(BUILD)/logs/1_synth.log 2>&1

# Floorplan, scan swap, taps and power grid
$(BUILD)/2_1_floorplan.odb: $(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl $(SDC_FILES) $(FLOW_COMMON))
	$(call layout,,2_1_floorplan,flow/floorplan.tcl)

$(BUILD)/2_2_scan_swap.odb: $(call stamp,$(BUILD)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON))
	$(call layout,2_1_floorplan,2_2_scan_swap,flow/scan_swap.tcl)

$(BUILD)/2_3_taps.odb: $(call stamp,$(BUILD)/2_2_scan_swap.odb flow/taps.tcl $(FLOW_COMMON))
	$(call layout,2_2_scan_swap,2_3_taps,flow/taps.tcl)

$(BUILD)/2_4_power.odb: $(call stamp,$(BUILD)/2_3_taps.odb flow/power.tcl $(FLOW_COMMON))
	$(call layout,2_3_taps,2_4_power,flow/power.tcl)

# Spare cell modules, fixed before the first placement
$(BUILD)/2_5_spares.odb: $(call stamp,$(BUILD)/2_4_power.odb flow/spares.tcl $(FLOW_COMMON))
	$(call layout,2_4_power,2_5_spares,flow/spares.tcl)

# Placement
$(BUILD)/3_1_global_place.odb: $(call stamp,$(BUILD)/2_5_spares.odb flow/global_place.tcl $(SDC_FILES) $(FLOW_COMMON))
	$(call layout,2_5_spares,3_1_global_place,flow/global_place.tcl)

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
	$(call pin,$(FLOW_CPUS)) $(GDS_MERGE) flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) > $(BUILD)/logs/final_gds.log 2>&1

# Engineering change on the routed design, with its own GDS
$(BUILD)/eco.odb: $(call stamp,$(BUILD)/final.odb flow/eco.tcl flow/hold_read.tcl $(SDC_FILES) $(MODE_FILES) $(FLOW_COMMON)) | $(BUILD)/logs
	$(call layout,final,eco,flow/eco.tcl)

$(BUILD)/eco.gds: $(call stamp,$(BUILD)/eco.odb flow/gds.py)
	$(call pin,$(FLOW_CPUS)) $(GDS_MERGE) flow/gds.py -rd def_file=$(BUILD)/eco.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) > $(BUILD)/logs/eco_gds.log 2>&1

# Hand-off views of the ECO database
# The abstract, netlist and parasitics do not depend on the clock and serve
# both grades. Each grade gets its SDC from a session with both corners, and
# its timing model at each corner from a session of its own. The models are
# written from the grade's functional SDC without its set_driving_cell lines,
# so that no port driver enters their arcs.
VIEW_DB ?= $(BUILD)/eco
VIEWS ?= $(BUILD)/views
VIEW_WORK = $(VIEWS)/work
GRADES = antshrike_bc antshrike_bc_g125
FUNC_SDC_antshrike_bc = constraints/func.sdc
FUNC_SDC_antshrike_bc_g125 = $(SDC)
SHARED_VIEWS = $(addprefix $(VIEWS)/antshrike_bc,.lef .v _slow.spef _fast.spef)
VIEW_FILES = $(SHARED_VIEWS) $(foreach grade,$(GRADES),$(addprefix $(VIEWS)/$(grade),.sdc _slow.lib _fast.lib))
VIEW_INPUTS = $(call stamp,$(VIEW_DB).odb flow/views.tcl $(FLOW_COMMON))
views_layout = IN=$(VIEW_DB).odb OUT=$(VIEWS) PART=$(1) GRADE=$(2) CORNER=$(3) SDC=$(4) SHIFT_SDC=$(SHIFT_SDC) $(LAYOUT) flow/views.tcl > $(VIEW_WORK)/$(2)_$(1)_$(3).log 2>&1

.PHONY: views
views: $(VIEW_FILES)
	for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done

$(VIEW_WORK):
	mkdir -p $@

$(SHARED_VIEWS) &: $(VIEW_INPUTS) | $(VIEW_WORK)
	rm -f $(SHARED_VIEWS)
	$(call views_layout,abstract,antshrike_bc,both,)

# SDC and timing models of one grade
define grade_views
$(VIEWS)/$(1).sdc: $(VIEWS)/antshrike_bc_slow.spef $(VIEWS)/antshrike_bc_fast.spef $(call stamp,$(FUNC_SDC_$(1)) constraints/interface.sdc $(MODE_FILES)) $(VIEW_INPUTS)
	rm -f $$@
	$$(call views_layout,sdc,$(1),both,$(FUNC_SDC_$(1)))

$(VIEWS)/$(1)_%.lib: $(VIEWS)/antshrike_bc_%.spef $(VIEW_WORK)/$(notdir $(FUNC_SDC_$(1))) $(VIEW_INPUTS)
	rm -f $$@
	$$(call views_layout,timing,$(1),$$*,$(VIEW_WORK)/$(notdir $(FUNC_SDC_$(1))))
endef
$(foreach grade,$(GRADES),$(eval $(call grade_views,$(grade))))

$(VIEW_WORK)/interface.sdc: constraints/interface.sdc | $(VIEW_WORK)
	grep -v '^set_driving_cell ' $< > $@.part
	! grep -n set_driving_cell $@.part
	mv $@.part $@

$(VIEW_WORK)/%.sdc: constraints/%.sdc $(VIEW_WORK)/interface.sdc
	sed 's|^source constraints/interface.sdc$$|source $(VIEW_WORK)/interface.sdc|' $< > $@.part
	grep -q '^source $(VIEW_WORK)/interface.sdc$$' $@.part
	mv $@.part $@

# Read-back of the views, one session a part as the chip reads them: the
# abstract with the kit's technology, and for each grade its timing models in
# a one-instance top with its SDC, and the netlist with its SDC and each
# corner's SPEF
VIEW_READ = $(VIEWS)/read
VIEW_BAD = $(VIEWS)/bad
read_view = VIEWS=$(1) WORK=$(2) GRADE=$(3) SOURCE_SDC=$(FUNC_SDC_$(3)) PART=$(4) CORNER=$(5) $(LAYOUT) checks/read_views.tcl > $(2)/$(3)_$(4)_$(5).log 2>&1
read_back = $(call read_view,$(VIEWS),$(VIEW_READ),$(1),$(2),$(3)) || { tail -20 $(VIEW_READ)/$(1)_$(2)_$(3).log; exit 1; }

.PHONY: check-views check-views-bad
check-views: $(VIEW_FILES)
	rm -rf $(VIEW_READ)
	mkdir -p $(VIEW_READ)
	$(call read_back,antshrike_bc,abstract,any)
	$(call read_back,antshrike_bc,timing,slow)
	$(call read_back,antshrike_bc,timing,fast)
	$(call read_back,antshrike_bc,netlist,slow)
	$(call read_back,antshrike_bc,netlist,fast)
	$(call read_back,antshrike_bc_g125,timing,slow)
	$(call read_back,antshrike_bc_g125,timing,fast)
	$(call read_back,antshrike_bc_g125,netlist,slow)
	$(call read_back,antshrike_bc_g125,netlist,fast)
	grep -h "^read_views" $(VIEW_READ)/*.log | grep -v " source "

# The slow model cut in half, the abstract left out, the SDC without the
# bound from hclk to core_clk, and the 1.1 GHz SDC in place of the grade's:
# each of the four reads must fail.
check-views-bad: $(VIEW_FILES)
	rm -rf $(VIEW_BAD)
	mkdir -p $(VIEW_BAD)/views $(VIEW_BAD)/read
	ln -s $(abspath $(filter-out %.lef %/antshrike_bc_slow.lib %.sdc,$(VIEW_FILES))) $(VIEW_BAD)/views/
	head -c $$(( $$(stat -c %s $(VIEWS)/antshrike_bc_slow.lib) / 2 )) $(VIEWS)/antshrike_bc_slow.lib > $(VIEW_BAD)/views/antshrike_bc_slow.lib
	grep -v '^set_max_delay .*-from \[get_clocks {hclk}\]' $(VIEWS)/antshrike_bc.sdc > $(VIEW_BAD)/views/antshrike_bc.sdc
	! cmp -s $(VIEWS)/antshrike_bc.sdc $(VIEW_BAD)/views/antshrike_bc.sdc
	cp $(VIEWS)/antshrike_bc.sdc $(VIEW_BAD)/views/antshrike_bc_g125.sdc
	! $(call read_view,$(VIEW_BAD)/views,$(VIEW_BAD)/read,antshrike_bc,timing,slow)
	tail -2 $(VIEW_BAD)/read/antshrike_bc_timing_slow.log
	! $(call read_view,$(VIEW_BAD)/views,$(VIEW_BAD)/read,antshrike_bc,abstract,any)
	tail -1 $(VIEW_BAD)/read/antshrike_bc_abstract_any.log
	! $(call read_view,$(VIEW_BAD)/views,$(VIEW_BAD)/read,antshrike_bc,netlist,slow)
	grep -A3 "read_views FAIL" $(VIEW_BAD)/read/antshrike_bc_netlist_slow.log
	! $(call read_view,$(VIEW_BAD)/views,$(VIEW_BAD)/read,antshrike_bc_g125,netlist,slow)
	grep -A3 "read_views FAIL" $(VIEW_BAD)/read/antshrike_bc_g125_netlist_slow.log

# Bus tables of the bus plan, from the ECO database
BUS_TABLES ?= doc/bus_tables.rst
BUS_LOG ?= $(BUILD)/logs/report_buses.log

.PHONY: bus-report
bus-report: $(BUILD)/eco.odb
	mkdir -p $(dir $(BUS_LOG))
	IN=$(BUILD)/eco TABLES=$(BUS_TABLES).part SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) $(LAYOUT) flow/report_buses.tcl > $(BUS_LOG) 2>&1 || { tail -20 $(BUS_LOG); exit 1; }
	mv $(BUS_TABLES).part $(BUS_TABLES)

# Static drop estimate of one grade, with wires estimated from placement
# The workload's activity comes from a sign-off power run of that grade at its
# own period (ACTIVITY, the run's activity/activity.tcl), and the macros take
# their Liberty power plus the grade's macro power. The activity names the
# final netlist's pins, so the estimate reads the ECO database and ignores its
# routed wires; the placed database lacks the tree and the hold cells.
DROP_GRADE ?= antshrike_bc_g125
DROP_MACRO_MW_antshrike_bc = fakeram_256x64 2.0 fakeram_256x128 3.0 fakeram7_256x32 1.5
DROP_MACRO_MW_antshrike_bc_g125 = fakeram_256x64 2.28 fakeram_256x128 3.41 fakeram7_256x32 1.71
DROP_SDC_antshrike_bc = constraints/func.sdc
DROP_SDC_antshrike_bc_g125 = constraints/func_g125.sdc

.PHONY: drop-estimate
drop-estimate: $(BUILD)/eco.odb
	test -n "$(ACTIVITY)" && test -s "$(ACTIVITY)"
	mkdir -p $(BUILD)/drop
	IN=$(BUILD)/eco.odb SDC=$(DROP_SDC_$(DROP_GRADE)) ACTIVITY=$(ACTIVITY) MACRO_MW="$(DROP_MACRO_MW_$(DROP_GRADE))" \
	  OUT=$(BUILD)/drop/$(DROP_GRADE) $(LAYOUT) flow/drop_estimate.tcl > $(BUILD)/drop/$(DROP_GRADE).log 2>&1 || { tail -20 $(BUILD)/drop/$(DROP_GRADE).log; exit 1; }
	grep -E "^drop estimate|^Net |^Worstcase IR drop|^Percentage drop" $(BUILD)/drop/$(DROP_GRADE).log

# Hold cells by the endpoint that they serve, in the ECO database
.PHONY: hold-report
hold-report: $(BUILD)/eco.odb
	IN=$(BUILD)/eco $(LAYOUT) flow/report_hold_cells.tcl | grep "^hold cells"

# Floorplan and scan rules on the placed design
check: $(BUILD)/3_3_place.odb
	$(call layout,3_3_place,check_floorplan,flow/check_floorplan.tcl) || { cat $(BUILD)/logs/check_floorplan.log; exit 1; }
	grep "^check" $(BUILD)/logs/check_floorplan.log

# The spare modules' reach tightened to 20 um: the check must fail
check-bad: $(BUILD)/3_3_place.odb
	! SPARE_REACH=20 $(call layout,3_3_place,check_floorplan_bad,flow/check_floorplan.tcl)
	grep "^check spares *FAIL" $(BUILD)/logs/check_floorplan_bad.log

# Floorplan and bus pictures of the ECO database; this target writes
# runs/layout.png and runs/buses.png
PICTURES ?= runs
picture: $(BUILD)/eco.odb
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/eco.def -rd platform=$(PLATFORM_DIR) \
	  -rd layout_png=$(PICTURES)/layout.png -rd buses_png=$(PICTURES)/buses.png

# Spare module table of the integration notes
spare-table: $(BUILD)/2_5_spares.odb
	python3 checks/spare_table.py $(BUILD)/2_5_spares.def doc/spare_table.rst

clean:
	rm -rf $(BUILD)

# Sign-off
# Each grade has a configuration of its own, and both judge the one ECO
# database. ECO 1's two configurations judge the patched RTL and bench.
SIGNOFF = signoff run signoff/antshrike_bc.toml
GRADE_SIGNOFF = signoff run signoff/antshrike_bc_g125.toml
SIGNOFF_OUT = build/signoff

# Groups of the sign-off command
# The database checks judge the layout alone, and the constraint checks read
# a grade's SDC. The constraint audits at the slow corner take about 20
# minutes of one core each and the database run's extraction about 13, so
# both groups run only in the whole sign-off of make signoff, and the
# layout-* targets below serve a run by hand.
DATABASE_CHECKS = placement,macros,grid,routing,parasitics
CONSTRAINT_CHECKS = sdc,constrained,exceptions,corners,slack,clocks,electrical
BENCH_CHECKS = lock,design,bench,coverage,mutants
GRADE_BENCH_CHECKS = lock,design,bench

# Cores of make ci
# Every part has a CPU list within the machine's 15 cores (0 to 14). The flow
# has 0-7 until the ECO database exists, and the checks of that database (the
# flow check, the netlist, the Vt share and the equivalence) then take 0-3.
# The benches compile one model each on one core, so the bench runs share
# 12-14 with the early checks and the four-state check. The equivalence's
# second synthesis runs on 0-3 beside the flow's.
FLOW_CPUS = 0-7
CHECK_CPUS = 0-3
FLOW_CHECK_CPUS = 0-3
BENCH_CPUS = 12-14
EARLY_CPUS = 12-14
XCHECK_CPUS = 12-14

BENCH_JOBS ?= 3
EARLY_JOBS ?= 1
FLOW_CHECK_THREADS ?= 4
DATABASE_JOBS ?= 4
LAYOUT_JOBS ?= 7
SIGNOFF_JOBS ?= 8

.PHONY: ci function function-g125 early early-g125 flow-check flow-check-bad
.PHONY: layout-database layout-signoff layout-signoff-g125 signoff

# Function checks
# The bench runs at each grade's own clock. Mutants and coverage don't
# depend on the clock and run at 1.1 GHz only.
function: $(FLAT_SRC)/patched
	$(call pin,$(BENCH_CPUS)) $(SIGNOFF) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/function -j $(BENCH_JOBS)

function-g125: $(FLAT_SRC)/patched
	$(call pin,$(BENCH_CPUS)) $(GRADE_SIGNOFF) --only $(GRADE_BENCH_CHECKS) --out $(SIGNOFF_OUT)/function_g125 -j $(BENCH_JOBS)

# Constraints and taps on the placed design
early: $(BUILD)/3_3_place.odb
	$(call pin,$(EARLY_CPUS)) $(SIGNOFF) --early $(BUILD)/3_3_place.def --out $(SIGNOFF_OUT)/early -j $(EARLY_JOBS)

early-g125: $(BUILD)/3_3_place.odb
	$(call pin,$(EARLY_CPUS)) $(GRADE_SIGNOFF) --early $(BUILD)/3_3_place.def --out $(SIGNOFF_OUT)/early_g125 -j $(EARLY_JOBS)

# The flow's own findings on the ECO database: legal placement, fixed macros
# on the grid and apart, every supply pin on its supply, every net routed,
# no router violation, and for each grade at each corner constraints that
# read without a warning, no unconstrained endpoint or unclocked register,
# and no negative setup or hold slack in either mode that signoff/pending
# does not list
FLOW_CHECK ?= $(CHECKS)/flow
flow_check = IN=$(1) PART=$(2) GRADE=$(3) CORNER=$(4) SDC=$(5) SHIFT_SDC=$(SHIFT_SDC) PENDING=$(6) THREADS=$(FLOW_CHECK_THREADS) \
  $(call pin,$(FLOW_CHECK_CPUS)) $(LAYOUT) flow/flow_checks.tcl > $(FLOW_CHECK)/$(7).log 2>&1
flow_check_failed = { grep -h "^flow check" $(FLOW_CHECK)/$(1).log; tail -3 $(FLOW_CHECK)/$(1).log; exit 1; }

flow-check: $(BUILD)/eco.odb
	rm -rf $(FLOW_CHECK)
	mkdir -p $(FLOW_CHECK)
	$(call flow_check,$(BUILD)/eco,layout,,,,,layout) || $(call flow_check_failed,layout)
	$(call flow_check,$(BUILD)/eco,timing,antshrike_bc,slow,$(FUNC_SDC_antshrike_bc),signoff/pending,antshrike_bc_slow) || $(call flow_check_failed,antshrike_bc_slow)
	$(call flow_check,$(BUILD)/eco,timing,antshrike_bc,fast,$(FUNC_SDC_antshrike_bc),signoff/pending,antshrike_bc_fast) || $(call flow_check_failed,antshrike_bc_fast)
	$(call flow_check,$(BUILD)/eco,timing,antshrike_bc_g125,slow,$(FUNC_SDC_antshrike_bc_g125),signoff/pending,antshrike_bc_g125_slow) || $(call flow_check_failed,antshrike_bc_g125_slow)
	$(call flow_check,$(BUILD)/eco,timing,antshrike_bc_g125,fast,$(FUNC_SDC_antshrike_bc_g125),signoff/pending,antshrike_bc_g125_fast) || $(call flow_check_failed,antshrike_bc_g125_fast)
	grep -h "^flow check" $(FLOW_CHECK)/*.log

# The global-route database, the grade's SDC with a delay on a port that
# does not exist, the same without the bound on core_rst_n, and at a 600 ps
# period: each must fail. The last passes once a pending row lists its
# setup miss.
FLOW_BAD = $(FLOW_CHECK)/bad
flow-check-bad: $(BUILD)/eco.odb $(BUILD)/5_1_global_route.odb
	rm -rf $(FLOW_BAD)
	mkdir -p $(FLOW_BAD)
	! $(call flow_check,$(BUILD)/5_1_global_route,layout,,,,,bad/unrouted)
	grep -m 3 "^flow check FAIL net .* is not routed" $(FLOW_BAD)/unrouted.log
	sed '$$a set_input_delay 100 -clock core_clk [get_ports no_such_port]' $(SDC) > $(FLOW_BAD)/missing_port.sdc
	! $(call flow_check,$(BUILD)/eco,timing,antshrike_bc_g125,slow,$(FLOW_BAD)/missing_port.sdc,signoff/pending,bad/missing_port)
	grep "^flow check FAIL .*no_such_port" $(FLOW_BAD)/missing_port.log
	grep -v '^set_max_delay .* -from \[get_ports core_rst_n\]' $(SDC) > $(FLOW_BAD)/no_reset_bound.sdc
	! cmp -s $(SDC) $(FLOW_BAD)/no_reset_bound.sdc
	! $(call flow_check,$(BUILD)/eco,timing,antshrike_bc_g125,slow,$(FLOW_BAD)/no_reset_bound.sdc,signoff/pending,bad/no_reset_bound)
	grep "^flow check FAIL func: unconstrained endpoint" $(FLOW_BAD)/no_reset_bound.log
	sed 's/^create_clock -name core_clk -period 800 /create_clock -name core_clk -period 600 /' $(SDC) > $(FLOW_BAD)/period_600.sdc
	! cmp -s $(SDC) $(FLOW_BAD)/period_600.sdc
	! $(call flow_check,$(BUILD)/eco,timing,antshrike_bc_g125,slow,$(FLOW_BAD)/period_600.sdc,signoff/pending,bad/period_600)
	grep "^flow check FAIL antshrike_bc_g125 setup/func/SS" $(FLOW_BAD)/period_600.log
	cat signoff/pending > $(FLOW_BAD)/pending
	echo "antshrike_bc_g125:slack:setup/func/SS  the 600 ps trial" >> $(FLOW_BAD)/pending
	$(call flow_check,$(BUILD)/eco,timing,antshrike_bc_g125,slow,$(FLOW_BAD)/period_600.sdc,$(FLOW_BAD)/pending,bad/period_600_pending)
	grep "^flow check: pending" $(FLOW_BAD)/period_600_pending.log

# The routed database against the sign-off limits, outside CI: legal
# placement and macros, tied supplies, routing without violations or opens,
# and parasitics, once; then for each grade constraints that match, clocks,
# slew and load, and slack, with every miss listed in signoff/pending.
layout-database: $(BUILD)/eco.odb
	$(SIGNOFF) --only lock,$(DATABASE_CHECKS) --out $(SIGNOFF_OUT)/database -j $(DATABASE_JOBS)

layout-signoff: $(BUILD)/eco.odb
	$(SIGNOFF) --only lock,$(CONSTRAINT_CHECKS) --out $(SIGNOFF_OUT)/layout -j $(LAYOUT_JOBS)

layout-signoff-g125: $(BUILD)/eco.odb
	$(GRADE_SIGNOFF) --only lock,$(CONSTRAINT_CHECKS) --out $(SIGNOFF_OUT)/layout_g125 -j $(LAYOUT_JOBS)

# What CI runs: lock, design, bench, coverage and mutants of the flat block
# at 1.1 GHz and of the derivative in sign-off, the hand-made mutants of the core accesses at resets with their twin,
# the derivative's base RTL proved equal to the flat RTL, and both levels of
# the derivative through detailed routing to their ECO databases and views,
# with the early checks of both levels, the floorplan and scan rules, the
# equivalence of each level's final netlist and the flow check of both
# levels with its twin. The flat block's flow, grade and layout checks run
# in its release target. The layout has the flow's cores, 0-7, and the
# benches and the proofs share 8-14.
CI_BENCH_CPUS = 8-14
CI_TARGETS = function function-bc8 reset-mutants reset-mutants-bad bc8-equivalence bc8-ci-layout
ci:
	$(MAKE) --no-print-directory -j $(words $(CI_TARGETS)) PIN_CORES=1 BENCH_CPUS=$(CI_BENCH_CPUS) \
	  BENCH_JOBS=3 BC8_FUNCTION_JOBS=3 EARLY_CPUS=$(CI_BENCH_CPUS) CHECK_CPUS=$(CI_BENCH_CPUS) $(CI_TARGETS)

# RECORD=1 renews runs/signoff.csv with the figures of the run.
SIGNOFF_RECORD = $(if $(RECORD),--record)

# Release 1.3: every stage from a clean checkout to GDS, the project's own
# checks and the flow's findings with their twin, then the whole sign-off of
# each grade on the same ECO database, one after the other; outside CI. Both
# must pass. The grade's sign-off runs even when the first has failed, so
# that one build gives both verdicts.
RELEASE_CHECKS = eco views check-views check xcheck check-scan check-clock check-vt equivalence check-latency \
  flow-check flow-check-bad reset-mutants reset-mutants-bad

.PHONY: signoff-1.3
signoff-1.3: $(FLAT_SRC)/patched $(RELEASE_CHECKS)
	$(SIGNOFF) --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); first=$$?; \
	$(GRADE_SIGNOFF) --out $(SIGNOFF_OUT)/full_g125 -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); second=$$?; \
	test $$first -eq 0 && test $$second -eq 0

