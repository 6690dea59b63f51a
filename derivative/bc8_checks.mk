# Project checks of the derivative over both levels
#
# The checks read the final files of the tile and the top as they stand and
# never build them: the layout targets are run by their owners, so a missing
# file stops a check with its name. Each check writes the checksums of what it
# read beside its logs.

BC8_CHECKS = $(BC8)/checks
BC8_TILE_NETLIST ?= $(BC8)/tile/views/bc_lane_pair.v
BC8_TOP_NETLIST ?= $(BC8)/top/views/antshrike_bc8.v
BC8_TILE_DEF ?= $(BC8)/tile/eco.def
BC8_TOP_DB ?= $(BC8)/top/eco.odb
BC8_CHECK_MODELS = $(sort $(wildcard rtl/models/*.sv))

# Words: input files, folder. Fails on the first file that is missing.
bc8_inputs = mkdir -p $(2) && for file in $(1); do \
  test -s $$file || { echo "bc8 checks: $$file is missing or empty; it comes from the layout's own targets"; exit 1; }; \
  done && sha256sum $(1) > $(2)/inputs.sha256

.PHONY: bc8-checks bc8-checks-bad
bc8-checks: bc8-check-scan bc8-check-latency bc8-xcheck bc8-check-vt bc8-check-floorplan bc8-final-equivalence
bc8-checks-bad: bc8-check-scan-bad bc8-check-latency-bad bc8-xcheck-bad bc8-check-vt-bad bc8-check-floorplan-bad bc8-final-equivalence-bad

# Scan shift
# The top's netlist and the tile's, whose module the top instantiates four
# times, run together in the simulator from X without timing.
BC8_SCAN = $(BC8_CHECKS)/scan
BC8_CELL_MODELS = $(BC8_SCAN)/cells.v
bc8_scan_shift = python3 derivative/checks/scan_shift.py --top $(1) --tile $(2) --simulator "$(SCAN_SIMULATOR)" \
  --models $(BC8_CELL_MODELS) $(BC8_CHECK_MODELS) --work $(3)

$(BC8_CELL_MODELS): checks/cell_models.py
	python3 checks/cell_models.py $@

.PHONY: bc8-check-scan bc8-check-scan-bad
bc8-check-scan: $(BC8_CELL_MODELS)
	$(call bc8_inputs,$(BC8_TOP_NETLIST) $(BC8_TILE_NETLIST),$(BC8_SCAN)/design)
	$(call pin,$(CHECK_CPUS)) $(call bc8_scan_shift,$(BC8_TOP_NETLIST),$(BC8_TILE_NETLIST),$(BC8_SCAN)/design) \
	  > $(BC8_SCAN)/design.log 2>&1; status=$$?; cat $(BC8_SCAN)/design.log; exit $$status

# Chain 5 cut in the middle of its run through tile 2 alone, a copy of the
# tile's module standing in for that instance; and two top flops of chains 0
# and 1, a third and two thirds into their segments, trading their scan
# inputs, so that each chain ends at the other's port; and chain 6's first
# lockup latch left out. All three must fail. The shift itself passes
# without the latch, since the simulation has no clock skew.
bc8-check-scan-bad: $(BC8_CELL_MODELS)
	$(call bc8_inputs,$(BC8_TOP_NETLIST) $(BC8_TILE_NETLIST),$(BC8_SCAN)/cut)
	python3 derivative/checks/scan_mutant.py --top $(BC8_TOP_NETLIST) --tile $(BC8_TILE_NETLIST) --out $(BC8_SCAN)/cut --cut 2 5
	! $(call pin,$(CHECK_CPUS)) $(call bc8_scan_shift,$(BC8_SCAN)/cut/top.v,$(BC8_SCAN)/cut/tile.v $(BC8_SCAN)/cut/tile_cut.v,$(BC8_SCAN)/cut) \
	  > $(BC8_SCAN)/cut.log 2>&1
	grep "^scan shift: chain 5 breaks" $(BC8_SCAN)/cut.log
	$(call bc8_inputs,$(BC8_TOP_NETLIST) $(BC8_TILE_NETLIST),$(BC8_SCAN)/swap)
	python3 derivative/checks/scan_mutant.py --top $(BC8_TOP_NETLIST) --tile $(BC8_TILE_NETLIST) --out $(BC8_SCAN)/swap --swap 0 1
	! $(call pin,$(CHECK_CPUS)) $(call bc8_scan_shift,$(BC8_SCAN)/swap/top.v,$(BC8_SCAN)/swap/tile.v,$(BC8_SCAN)/swap) \
	  > $(BC8_SCAN)/swap.log 2>&1
	grep "^scan shift: chain [01] breaks" $(BC8_SCAN)/swap.log
	$(call bc8_inputs,$(BC8_TOP_NETLIST) $(BC8_TILE_NETLIST),$(BC8_SCAN)/bypass)
	python3 derivative/checks/scan_mutant.py --top $(BC8_TOP_NETLIST) --tile $(BC8_TILE_NETLIST) --out $(BC8_SCAN)/bypass --bypass 6
	! $(call pin,$(CHECK_CPUS)) $(call bc8_scan_shift,$(BC8_SCAN)/bypass/top.v,$(BC8_SCAN)/bypass/tile.v,$(BC8_SCAN)/bypass) \
	  > $(BC8_SCAN)/bypass.log 2>&1
	grep "^scan shift: chain 6: 0 lockup latches from" $(BC8_SCAN)/bypass.log

# Latencies
# The probe's directed run on the RTL and on both levels' final netlists,
# with the scan check's cell models. Every lane's window write latency and
# the FIGURE lines must be the same in both runs; the probe holds the write
# latency to 4 cycles and every feedthrough beat to 2, and the target holds
# the feedthrough's FIGURE to the bound of 3. The runs part after the first
# core access, as the flat block's do, so their lengths and the feedthrough's
# beat counts differ.
BC8_LATENCY_CHECK = $(BC8_CHECKS)/latency
BC8_LATENCY_BENCH = $(BC8_SRC)/tb/model/bc_model_pkg.sv $(BC8_SRC)/tb/antshrike_bc_tb.sv $(BC8_SRC)/tb/latency_probe.sv
BC8_FIGURES = ^window write latency of lane\|^FIGURE
bc8_latency_netlist = $(BENCH_SIMULATOR) --top latency_probe -nospecify -D NETLIST $(BC8_CELL_MODELS) $(BC8_CHECK_MODELS) \
  $(BC8_TOP_NETLIST) $(BC8_TILE_NETLIST) $(BC8_LATENCY_BENCH) +test=directed $(1) > $(2) 2>&1

.PHONY: bc8-check-latency bc8-check-latency-bad
bc8-check-latency: $(BC8_SRC)/patched $(BC8_CELL_MODELS)
	$(call bc8_inputs,$(BC8_TOP_NETLIST) $(BC8_TILE_NETLIST),$(BC8_LATENCY_CHECK))
	$(call pin,$(CHECK_CPUS)) $(call bc8_latency,,$(BC8_LATENCY_CHECK)/rtl.log) || { tail -20 $(BC8_LATENCY_CHECK)/rtl.log; exit 1; }
	$(call pin,$(CHECK_CPUS)) $(call bc8_latency_netlist,,$(BC8_LATENCY_CHECK)/netlist.log) || { tail -20 $(BC8_LATENCY_CHECK)/netlist.log; exit 1; }
	grep -q "^LATENCY PASS" $(BC8_LATENCY_CHECK)/rtl.log
	grep -q "^LATENCY PASS" $(BC8_LATENCY_CHECK)/netlist.log
	grep "$(BC8_FIGURES)" $(BC8_LATENCY_CHECK)/rtl.log > $(BC8_LATENCY_CHECK)/rtl.figures
	grep "$(BC8_FIGURES)" $(BC8_LATENCY_CHECK)/netlist.log > $(BC8_LATENCY_CHECK)/netlist.figures
	test $$(grep -c "^window write latency of lane" $(BC8_LATENCY_CHECK)/netlist.figures) -eq 8
	test $$(grep -c "^FIGURE gather_latency_lane" $(BC8_LATENCY_CHECK)/netlist.figures) -eq 8
	diff $(BC8_LATENCY_CHECK)/rtl.figures $(BC8_LATENCY_CHECK)/netlist.figures
	awk '$$1 == "FIGURE" && $$2 == "ft_latency" { found = 1; if ($$3 > 3) { print "feedthrough of " $$3 " cycles, over the bound of 3"; exit 1 } } \
	  END { if (!found) { print "no feedthrough figure"; exit 1 } }' $(BC8_LATENCY_CHECK)/netlist.figures
	grep "^gather latency of lane\|^feedthrough at the pins" $(BC8_LATENCY_CHECK)/rtl.log | sed 's/^/rtl: /'
	grep "^gather latency of lane\|^feedthrough at the pins" $(BC8_LATENCY_CHECK)/netlist.log | sed 's/^/netlist: /'
	cat $(BC8_LATENCY_CHECK)/netlist.figures

# A write bound of 2 cycles, under the 3 that the lanes take: the netlist run
# must fail on it. The RTL run's twin is bc8-latency-rtl-bad.
bc8-check-latency-bad: $(BC8_SRC)/patched $(BC8_CELL_MODELS)
	$(call bc8_inputs,$(BC8_TOP_NETLIST) $(BC8_TILE_NETLIST),$(BC8_LATENCY_CHECK)/bad)
	! $(call pin,$(CHECK_CPUS)) $(call bc8_latency_netlist,+write_bound=2,$(BC8_LATENCY_CHECK)/bad/netlist.log)
	grep "over the bound of 2" $(BC8_LATENCY_CHECK)/bad/netlist.log

# Four-state check
# The derivative's RTL runs from X; no control output of the top may be
# unknown once the resets have acted.
BC8_XCHECK = $(BC8_CHECKS)/xcheck
bc8_xcheck_files = tests/xcheck/cells.sv $(1) $(BC8_CHECK_MODELS) derivative/checks/xcheck_tb.sv
bc8_xcheck = $(call pin,$(XCHECK_CPUS)) $(FOUR_STATE_SIM) --top xcheck_tb $(call bc8_xcheck_files,$(1)) > $(2) 2>&1

.PHONY: bc8-xcheck bc8-xcheck-bad
bc8-xcheck: $(BC8_SRC)/patched
	mkdir -p $(BC8_XCHECK)
	$(call bc8_xcheck,$(BC8_TOP_RTL),$(BC8_XCHECK)/xcheck.log) || { tail -20 $(BC8_XCHECK)/xcheck.log; exit 1; }
	grep "^XCHECK PASS" $(BC8_XCHECK)/xcheck.log

# The merge's output valid register left without its reset value, in a copy
# of the RTL: call_valid must be seen unknown after reset.
BC8_XCHECK_BAD_RTL = $(patsubst $(BC8_SRC)/rtl/%,$(BC8_XCHECK)/bad/rtl/%,$(BC8_TOP_RTL))
bc8-xcheck-bad: $(BC8_SRC)/patched
	rm -rf $(BC8_XCHECK)/bad
	mkdir -p $(BC8_XCHECK)/bad
	cp -r $(BC8_SRC)/rtl $(BC8_XCHECK)/bad/
	sed -i "s/^\( *\)call_valid <= 1'b0;/\1call_valid <= call_valid;/" $(BC8_XCHECK)/bad/rtl/call_merge.sv
	! cmp -s $(BC8_SRC)/rtl/call_merge.sv $(BC8_XCHECK)/bad/rtl/call_merge.sv
	! $(call bc8_xcheck,$(BC8_XCHECK_BAD_RTL),$(BC8_XCHECK)/bad/xcheck.log)
	grep "XCHECK call_valid unknown" $(BC8_XCHECK)/bad/xcheck.log

# SLVT share
# Cells of both levels' final netlists, the tile's counted once for each of
# its instances in the top.
BC8_VT = $(BC8_CHECKS)/vt
bc8_vt_share = python3 derivative/checks/vt_share.py --top $(1) --tile $(2)

.PHONY: bc8-check-vt bc8-check-vt-bad
bc8-check-vt:
	$(call bc8_inputs,$(BC8_TOP_NETLIST) $(BC8_TILE_NETLIST),$(BC8_VT))
	$(call pin,$(CHECK_CPUS)) $(call bc8_vt_share,$(BC8_TOP_NETLIST),$(BC8_TILE_NETLIST))

# Every third logic cell of the tile's netlist turned SLVT
bc8-check-vt-bad:
	$(call bc8_inputs,$(BC8_TOP_NETLIST) $(BC8_TILE_NETLIST),$(BC8_VT)/bad)
	awk '/^ +[A-Za-z0-9_]+_ASAP7_75t_L / && $$1 !~ /^(TAPCELL|FILLER|DECAP)/ && ++count % 3 == 0 { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } 1' \
	  $(BC8_TILE_NETLIST) > $(BC8_VT)/bad/third_slvt.v
	! cmp -s $(BC8_TILE_NETLIST) $(BC8_VT)/bad/third_slvt.v
	! $(call bc8_vt_share,$(BC8_TOP_NETLIST),$(BC8_VT)/bad/third_slvt.v)

# Floorplan of the top
# The rules of the top's final database, with the contents of both levels'
# netlists in um2 for the utilization: each level's synthesis at scan size,
# as the floorplan sized the core, and the tile's final netlist.
BC8_FLOORPLAN = $(BC8_CHECKS)/floorplan
BC8_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram_256x128.lef fakeram7_256x32.lef)
bc8_contents = python3 derivative/checks/contents.py $(1) $(BC8_LEFS) > $(2)
# Words: contents file, fields to add up
bc8_area = $$(awk -v fields="$(2)" '{ for (i = 1; i < NF; i++) if (index(" " fields " ", " " $$i " ")) sum += $$(i + 1) } END { print sum }' $(1))
bc8_floorplan = DB=$(1) TOP_CONTENTS=$(call bc8_area,$(2)/top_start,logic) TILE_CONTENTS=$(call bc8_area,$(2)/tile_start,logic macros) \
  TILE_TAPS=$(call bc8_area,$(2)/tile_final,taps) TILE_FINAL=$(call bc8_area,$(2)/tile_final,logic taps macros) \
  $(call pin,$(CHECK_CPUS)) $(LAYOUT) derivative/checks/floorplan.tcl

.PHONY: bc8-check-floorplan bc8-check-floorplan-bad bc8-check-floorplan-contents
bc8-check-floorplan-contents:
	$(call bc8_inputs,$(BC8_TOP_DB) $(BC8)/top/1_synth.v $(BC8)/tile/1_synth.v $(BC8_TILE_NETLIST),$(BC8_FLOORPLAN))
	mkdir -p $(BC8_FLOORPLAN)/bad
	$(call bc8_contents,--scan-size $(BC8)/top/1_synth.v,$(BC8_FLOORPLAN)/top_start)
	$(call bc8_contents,--scan-size $(BC8)/tile/1_synth.v,$(BC8_FLOORPLAN)/tile_start)
	$(call bc8_contents,$(BC8_TILE_NETLIST),$(BC8_FLOORPLAN)/tile_final)
	grep -q "box bc_lane_pair 4$$" $(BC8_FLOORPLAN)/top_start
	! grep -q " box " $(BC8_FLOORPLAN)/tile_start $(BC8_FLOORPLAN)/tile_final

bc8-check-floorplan: bc8-check-floorplan-contents
	$(call bc8_floorplan,$(BC8_TOP_DB),$(BC8_FLOORPLAN)) > $(BC8_FLOORPLAN)/check.log 2>&1; status=$$?; \
	  grep "^check" $(BC8_FLOORPLAN)/check.log || tail -20 $(BC8_FLOORPLAN)/check.log; exit $$status

# A copy of the database with tile 3 two rows north, a trunk port register in
# the hub channel and a tie cell over tile 1: the channels, keep-outs and
# buses must each fail. The good database with the tile's starting cells
# counted twice must fail on utilization.
bc8-check-floorplan-bad: bc8-check-floorplan-contents
	DB=$(BC8_TOP_DB) OUT=$(BC8_FLOORPLAN)/bad/bad.odb $(call pin,$(CHECK_CPUS)) $(LAYOUT) derivative/checks/floorplan_bad.tcl \
	  > $(BC8_FLOORPLAN)/bad/mutant.log 2>&1 || { tail -20 $(BC8_FLOORPLAN)/bad/mutant.log; exit 1; }
	grep "^floorplan bad:" $(BC8_FLOORPLAN)/bad/mutant.log
	! $(call bc8_floorplan,$(BC8_FLOORPLAN)/bad/bad.odb,$(BC8_FLOORPLAN)) > $(BC8_FLOORPLAN)/bad/check.log 2>&1
	grep "^check channels *FAIL" $(BC8_FLOORPLAN)/bad/check.log
	grep "^check keep-outs *FAIL" $(BC8_FLOORPLAN)/bad/check.log
	grep "^check buses *FAIL" $(BC8_FLOORPLAN)/bad/check.log
	mkdir -p $(BC8_FLOORPLAN)/bad/twice
	cp $(BC8_FLOORPLAN)/top_start $(BC8_FLOORPLAN)/tile_final $(BC8_FLOORPLAN)/bad/twice/
	awk '{ for (i = 1; i < NF; i++) if ($$i == "logic") $$(i + 1) *= 2 } 1' $(BC8_FLOORPLAN)/tile_start > $(BC8_FLOORPLAN)/bad/twice/tile_start
	! cmp -s $(BC8_FLOORPLAN)/tile_start $(BC8_FLOORPLAN)/bad/twice/tile_start
	! $(call bc8_floorplan,$(BC8_TOP_DB),$(BC8_FLOORPLAN)/bad/twice) > $(BC8_FLOORPLAN)/bad/twice.log 2>&1
	grep "^check utilization *FAIL" $(BC8_FLOORPLAN)/bad/twice.log

# Equivalence of each level's final netlist
# The tile's netlist against the tile's RTL, guided by the stages of a second
# synthesis that must equal the first byte for byte. The top's netlist against
# the top's synthesis, the tile a black box in both and compared at its pins.
# Scan is held off and the scan outputs are left out; both copies of the top
# tie the tiles' scan inputs low, since the layout puts the top's own chain
# segments in front of tile 0.
BC8_FINAL_EQUIVALENCE = $(BC8_CHECKS)/equivalence
BC8_EQUIVALENCE_JOBS = $(BC8_FINAL_EQUIVALENCE)/jobs
bc8_layout_proof = THREADS=$(CHECK_THREADS) BUDGET=1800 PLATFORM_DIR=$(PLATFORM_DIR) REMOVE_PORTS=scan_out $(call pin,$(CHECK_CPUS)) \
  tools/equivalence/bc8_layout_run.sh
bc8_tile_layout_proof = CLOCKS=core_clk CONSTANTS="scan_en: 0" STAGES=$(BC8_FINAL_EQUIVALENCE)/tile/stages $(bc8_layout_proof) \
  $(1) $(2) $(BC8_EQUIVALENCE_JOBS) bc_lane_pair $(BC8_TILE_RTL)
bc8_top_layout_proof = CLOCKS="core_clk hclk" CONSTANTS="scan_en: 0, test_mode: 0" BOXES=bc_lane_pair $(bc8_layout_proof) \
  $(1) $(2) $(BC8_EQUIVALENCE_JOBS) antshrike_bc8 $(BC8_FINAL_EQUIVALENCE)/top/synth.v $(BC8_SRC)/rtl/bc_lane_pair.sv
bc8_box_netlist = python3 derivative/checks/box_netlist.py $(1) $(2) --module bc_lane_pair --pin scan_in --instances 4

.PHONY: bc8-final-equivalence bc8-final-equivalence-bad bc8-final-equivalence-inputs
bc8-final-equivalence-inputs: $(BC8_SRC)/patched
	$(call bc8_inputs,$(BC8_TILE_NETLIST) $(BC8_TOP_NETLIST) $(BC8)/tile/1_synth.v $(BC8)/top/1_synth.v,$(BC8_FINAL_EQUIVALENCE))
	rm -rf $(BC8_FINAL_EQUIVALENCE)/tile $(BC8_FINAL_EQUIVALENCE)/top
	mkdir -p $(BC8_FINAL_EQUIVALENCE)/tile $(BC8_FINAL_EQUIVALENCE)/top
	TOP=bc_lane_pair STAGES=$(BC8_FINAL_EQUIVALENCE)/tile/stages THREADS=$(CHECK_THREADS) $(call pin,$(CHECK_CPUS)) \
	  $(LEVEL_SYNTHESIS) $(BC8_FINAL_EQUIVALENCE)/tile/1_synth.v $(TILE_SDC) $(BC8_TILE_RTL) > $(BC8_FINAL_EQUIVALENCE)/tile/synth.log 2>&1
	test -f $(BC8_FINAL_EQUIVALENCE)/tile/stages/ladder.txt
	cmp $(BC8_FINAL_EQUIVALENCE)/tile/1_synth.v $(BC8)/tile/1_synth.v
	$(call bc8_box_netlist,$(BC8)/top/1_synth.v,$(BC8_FINAL_EQUIVALENCE)/top/synth.v)
	$(call bc8_box_netlist,$(BC8_TOP_NETLIST),$(BC8_FINAL_EQUIVALENCE)/top/layout.v)

bc8-final-equivalence: bc8-final-equivalence-inputs
	$(call bc8_tile_layout_proof,$(BC8_TILE_NETLIST),tile_layout)
	$(call bc8_top_layout_proof,$(BC8_FINAL_EQUIVALENCE)/top/layout.v,top_layout)

# Two D pins traded in the tile's netlist (bits 5 and 6 of a station's output
# register), and the two bits of tile 2's cfg_valid pin exchanged in the top's:
# each must be refuted with a difference shown.
bc8-final-equivalence-bad: bc8-final-equivalence-inputs
	mkdir -p $(BC8_FINAL_EQUIVALENCE)/bad
	python3 derivative/checks/trade_pins.py $(BC8_TILE_NETLIST) $(BC8_FINAL_EQUIVALENCE)/bad/tile.v \
	  --trade D 'lanes\[0\]\.u_station\.out_data\[5\]\$$' 'lanes\[0\]\.u_station\.out_data\[6\]\$$'
	EXPECT=difference $(call bc8_tile_layout_proof,$(BC8_FINAL_EQUIVALENCE)/bad/tile.v,tile_traded_d)
	python3 derivative/checks/trade_pins.py $(BC8_FINAL_EQUIVALENCE)/top/layout.v $(BC8_FINAL_EQUIVALENCE)/bad/top.v \
	  --reverse '^\\tiles\[2\]\.u_tile$$' cfg_valid
	EXPECT=difference $(call bc8_top_layout_proof,$(BC8_FINAL_EQUIVALENCE)/bad/top.v,top_crossed_cfg_valid)
