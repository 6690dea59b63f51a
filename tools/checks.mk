# Project checks: scan shift, clock tree, SLVT share and equivalence

CHECKS = build/checks
CHECK_THREADS = 3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

.PHONY: check-scan check-scan-bad check-clock check-clock-bad check-vt check-vt-bad equivalence equivalence-bad

# Scan shift
# The simulator compiles and runs the netlist, the kit's cell models under
# every threshold name and the macro models, from X and without timing.
SCAN_NETLIST ?= $(CHECKS)/final.v
SCAN_MODELS = $(CHECKS)/scan/cells.v rtl/models/fakeram_256x64.sv rtl/models/fakeram_256x128.sv rtl/models/fakeram7_256x32.sv
SCAN_SIMULATOR = poppy sim --top scan_shift_tb -nospecify --threads $(CHECK_THREADS) --seed 1
scan_shift = python3 checks/scan_shift.py --netlist $(1) --simulator "$(SCAN_SIMULATOR)" --models $(SCAN_MODELS) --work $(2)

$(CHECKS)/final.v: $(BUILD)/eco.odb
	mkdir -p $(CHECKS)
	DB=$< OUT=$@ $(call pin,$(CHECK_CPUS)) $(LAYOUT) checks/write_netlist.tcl

$(CHECKS)/scan/cells.v: checks/cell_models.py
	python3 checks/cell_models.py $@

check-scan: $(CHECKS)/scan/cells.v $(SCAN_NETLIST)
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS)/scan/design)

# One chain cut in the middle, and two flops of chains 0 and 1 trading their
# scan inputs. Both must fail.
check-scan-bad: $(CHECKS)/scan/cells.v
	python3 checks/netlist_mutant.py $(SCAN_NETLIST) $(CHECKS)/scan/cut/netlist.v --cut '\lanes[3].u_lane.u_engine.held[6][28]$$_DFF_P_'
	! $(call scan_shift,$(CHECKS)/scan/cut/netlist.v,$(CHECKS)/scan/cut)
	python3 checks/netlist_mutant.py $(SCAN_NETLIST) $(CHECKS)/scan/swap/netlist.v --swap '\u_window_trunk.lane_data[90]$$_DFF_P_' '\u_feedthrough.out_data[251]$$_DFF_P_'
	! $(call scan_shift,$(CHECKS)/scan/swap/netlist.v,$(CHECKS)/scan/swap)

# Latencies
# The probe runs the bench's directed run on the RTL and on the final netlist
# with the same models as the scan check, and both runs must print the same
# figures. The netlist run is defined NETLIST, since only register and macro
# instance names survive there.
LATENCY = $(CHECKS)/latency
LATENCY_NETLIST ?= $(CHECKS)/final.v
LATENCY_BENCH = $(FLAT_SRC)/tb/model/bc_model_pkg.sv $(FLAT_SRC)/tb/antshrike_bc_tb.sv $(FLAT_SRC)/tb/latency_probe.sv
LATENCY_RTL = tests/xcheck/cells.sv $(RTL) $(sort $(wildcard rtl/models/*.sv))
LATENCY_SIMULATOR = poppy sim --top latency_probe --threads $(CHECK_THREADS) --seed 1 --timescale 1ns/1ps
latency_rtl = $(LATENCY_SIMULATOR) $(LATENCY_RTL) $(LATENCY_BENCH) +test=directed $(1) > $(2) 2>&1
latency_netlist = $(LATENCY_SIMULATOR) -nospecify -D NETLIST $(CHECKS)/scan/cells.v $(filter rtl/models/%,$(SCAN_MODELS)) $(LATENCY_NETLIST) $(LATENCY_BENCH) +test=directed $(1) > $(2) 2>&1

.PHONY: check-latency check-latency-bad
check-latency: $(FLAT_SRC)/patched $(CHECKS)/scan/cells.v $(LATENCY_NETLIST)
	mkdir -p $(LATENCY)
	$(call latency_rtl,,$(LATENCY)/rtl.log) || { tail -20 $(LATENCY)/rtl.log; exit 1; }
	$(call latency_netlist,,$(LATENCY)/netlist.log) || { tail -20 $(LATENCY)/netlist.log; exit 1; }
	grep -q "^LATENCY PASS" $(LATENCY)/rtl.log
	grep -q "^LATENCY PASS" $(LATENCY)/netlist.log
	grep "^FIGURE" $(LATENCY)/rtl.log > $(LATENCY)/rtl.figures
	grep "^FIGURE" $(LATENCY)/netlist.log > $(LATENCY)/netlist.figures
	diff $(LATENCY)/rtl.figures $(LATENCY)/netlist.figures
	cat $(LATENCY)/rtl.figures

# A write bound of 2 cycles, under the 3 that the lanes take. Both runs must fail on it.
check-latency-bad: $(FLAT_SRC)/patched $(CHECKS)/scan/cells.v $(LATENCY_NETLIST)
	mkdir -p $(LATENCY)
	! $(call latency_rtl,+write_bound=2,$(LATENCY)/rtl_bad.log)
	grep "over the bound of 2" $(LATENCY)/rtl_bad.log
	! $(call latency_netlist,+write_bound=2,$(LATENCY)/netlist_bad.log)
	grep "over the bound of 2" $(LATENCY)/netlist_bad.log

# Clock tree
# The database is named, not found, so that a parallel or clean build
# checks the ECO database and waits for it. The period must be the one that
# the flow's SDC gives.
CLOCK_DB ?= $(BUILD)/eco.odb
CLOCK_PARASITICS ?= $(if $(filter %final.odb %eco.odb,$(CLOCK_DB)),extract,placement)
check-clock: $(CLOCK_DB)
	DB=$(CLOCK_DB) SDC=$(SDC) PARASITICS=$(CLOCK_PARASITICS) $(LAYOUT) checks/clock_tree.tcl

# The placed database without a tree, tighter limits, and the SDC without
# core_clk's period: each must fail.
check-clock-bad:
	! DB=$(BUILD)/3_3_place.odb SDC=$(SDC) $(LAYOUT) checks/clock_tree.tcl
	! DB=$(CLOCK_DB) SDC=$(SDC) INSERTION_LIMIT=200 SKEW_LIMIT=20 $(LAYOUT) checks/clock_tree.tcl
	mkdir -p $(CHECKS)/clock
	grep -v '^create_clock -name core_clk ' $(SDC) > $(CHECKS)/clock/no_period.sdc
	! cmp -s $(SDC) $(CHECKS)/clock/no_period.sdc
	! DB=$(CLOCK_DB) SDC=$(CHECKS)/clock/no_period.sdc $(LAYOUT) checks/clock_tree.tcl

# SLVT share, in total and by unit
VT_DESIGN ?= $(BUILD)/eco.def
check-vt: $(VT_DESIGN:.def=.odb)
	$(call pin,$(CHECK_CPUS)) python3 checks/vt_share.py $(VT_DESIGN)

# Every third logic cell of the DEF turned SLVT
check-vt-bad: $(VT_DESIGN:.def=.odb)
	mkdir -p $(CHECKS)/vt
	awk '/^COMPONENTS /,/^END COMPONENTS/ { if ($$3 ~ /_ASAP7_75t_L$$/ && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ && ++count % 3 == 0) sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } 1' \
	  $(VT_DESIGN) > $(CHECKS)/vt/third_slvt.def
	! python3 checks/vt_share.py $(CHECKS)/vt/third_slvt.def

# Equivalence
# Synthesis runs again with its stages kept, which guide eqcheck. The run is
# byte for byte that of the flow, and cmp makes sure of it.
EQUIVALENCE = build/equivalence
LAYOUT_NETLIST ?= $(CHECKS)/final.v
equivalence_job = THREADS=$(CHECK_THREADS) BUDGET=3600 PLATFORM_DIR=$(PLATFORM_DIR) $(call pin,$(CHECK_CPUS)) tools/equivalence/run.sh $(1) $(EQUIVALENCE)/synthesis/stages $(2)

$(EQUIVALENCE)/synthesis/1_synth.v: $(BUILD)/1_synth.v
	mkdir -p $(dir $@)
	rm -rf $(EQUIVALENCE)/synthesis/stages
	STAGES=$(EQUIVALENCE)/synthesis/stages THREADS=$(CHECK_THREADS) $(call pin,$(CHECK_CPUS)) $(SYNTHESIS) $@ $(SDC) $(RTL) > $(EQUIVALENCE)/synthesis/synth.log 2>&1
	test -f $(EQUIVALENCE)/synthesis/stages/ladder.txt
	cmp $@ $(BUILD)/1_synth.v

equivalence: $(EQUIVALENCE)/synthesis/1_synth.v $(LAYOUT_NETLIST)
	$(call equivalence_job,$(BUILD)/1_synth.v,synthesis)
	$(call equivalence_job,$(LAYOUT_NETLIST),layout)

# The D pin of one feedthrough flop moved to the next bit of the port
equivalence-bad: $(EQUIVALENCE)/synthesis/1_synth.v
	mkdir -p $(CHECKS)/equivalence
	sed '/north_data\[7\]\$$_DFF_P_/,/);/s/ft_in_data\[7\]/ft_in_data[8]/' $(BUILD)/1_synth.v > $(CHECKS)/equivalence/wrong_bit.v
	! cmp -s $(BUILD)/1_synth.v $(CHECKS)/equivalence/wrong_bit.v
	! $(call equivalence_job,$(CHECKS)/equivalence/wrong_bit.v,wrong_bit)

# Four-state check
# The RTL runs from X in the simulator's four-state mode; no control output
# may be unknown once the resets have acted.
FOUR_STATE_SIM = poppy sim --threads 4 --seed 1 --timescale 1ns/1ps
XCHECK_FILES = tests/xcheck/cells.sv $(filter-out rtl/models/%,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/models/*.sv)) tests/xcheck/xcheck_tb.sv

.PHONY: xcheck
xcheck:
	mkdir -p $(CHECKS)
	$(call pin,$(XCHECK_CPUS)) $(FOUR_STATE_SIM) --top xcheck_tb $(XCHECK_FILES) > $(CHECKS)/xcheck.log 2>&1 || { tail -20 $(CHECKS)/xcheck.log; exit 1; }
	grep "^XCHECK PASS" $(CHECKS)/xcheck.log

# Surviving normalize3 mutant
# The mutant against the original normalize3, then the recursion and the
# posterior each proved to leave the call records unchanged.
.PHONY: check-normalize3-mutant check-normalize3-mutant-bad
check-normalize3-mutant:
	tests/normalize3_mutant/run.sh $(CHECKS)/normalize3_mutant

# A sign error in place of the mutant, and a posterior with one label moved: both proofs must fail.
check-normalize3-mutant-bad:
	tests/normalize3_mutant/run.sh $(CHECKS)/normalize3_mutant_bad bad

# The derivative's bench runs, two at a time
BENCH_SIMULATOR = poppy sim --threads 2 --seed 1 --timescale 1ns/1ps
