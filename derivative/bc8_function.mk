# Function of the eight-lane derivative on the sources of bc8-sources: lock,
# design, bench, coverage and mutants of the top antshrike_bc8 in sign-off, the same bench runs
# in the simulator, and the latency probe on the RTL

BC8_SIGNOFF = signoff run signoff/antshrike_bc8.toml
BC8_FUNCTION_JOBS ?= 2

.PHONY: function-bc8
function-bc8: $(BC8_SRC)/patched
	$(call pin,$(BENCH_CPUS)) $(BC8_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function_bc8 -j $(BC8_FUNCTION_JOBS)

# Bench runs in the simulator
# Every run of the design file, two at a time, each logged under the name
# that sign-off gives it. A run passes when the simulator exits 0, its last
# line is BENCH PASS and no line says BENCH FAIL.
BC8_BENCH = $(BC8)/bench
BC8_SIM_RUNS = $(BC8_BENCH)/simulator
BC8_DESIGN = design_bc8.json
BC8_MODELS = $(sort $(wildcard rtl/models/*.sv))
BC8_BENCH_FILES = tests/xcheck/cells.sv $(BC8_TOP_RTL) $(BC8_MODELS) $(BC8_SRC)/tb/model/bc_model_pkg.sv $(BC8_SRC)/tb/antshrike_bc_tb.sv

bc8_run = name=$$(echo "$$1" | sed "s/^+//; s/ +/,/g"); log=$(BC8_SIM_RUNS)/$$name.log; \
  $(BENCH_SIMULATOR) --top antshrike_bc_tb $(BC8_BENCH_FILES) $$1 +period_ns=$$period > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; \
  then echo "pass  $$name"; else echo "FAIL  $$name (exit $$status)"; exit 1; fi

.PHONY: bc8-bench-sim bc8-bench-sim-bad
bc8-bench-sim: $(BC8_SRC)/patched $(BC8_DESIGN)
	rm -rf $(BC8_SIM_RUNS)
	mkdir -p $(BC8_SIM_RUNS)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BC8_DESIGN) > $(BC8_SIM_RUNS)/plusargs.txt
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BC8_DESIGN) > $(BC8_SIM_RUNS)/period_ns.txt
	test -s $(BC8_SIM_RUNS)/plusargs.txt
	period=$$(cat $(BC8_SIM_RUNS)/period_ns.txt); export period; \
	  xargs -P 2 -d '\n' -n 1 sh -c '$(bc8_run)' run < $(BC8_SIM_RUNS)/plusargs.txt > $(BC8_SIM_RUNS)/verdicts.txt; \
	  status=$$?; sort -k 2 $(BC8_SIM_RUNS)/verdicts.txt; test $$status -eq 0
	test $$(grep -c "^pass " $(BC8_SIM_RUNS)/verdicts.txt) -eq $$(grep -c . $(BC8_SIM_RUNS)/plusargs.txt)
	grep "^FIGURE" $(BC8_SIM_RUNS)/test=workload.log

# Two runs, one of a test that the bench does not have: that run must fail,
# and the target with it, while the other passes.
BC8_SIM_BAD = $(BC8_BENCH)/simulator_bad
bc8-bench-sim-bad: $(BC8_SRC)/patched
	mkdir -p $(BC8_SIM_BAD)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["+test=ahb", "+test=no_such_test"]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	  $(BC8_DESIGN) $(BC8_SIM_BAD)/design.json
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bc8-bench-sim BC8_DESIGN=$(BC8_SIM_BAD)/design.json BC8_SIM_RUNS=$(BC8_SIM_BAD)/runs
	grep "^FAIL  test=no_such_test" $(BC8_SIM_BAD)/runs/verdicts.txt
	grep "^pass  test=ahb" $(BC8_SIM_BAD)/runs/verdicts.txt

# Latency probe on the RTL
# The probe runs the directed test, checks the window write latency of every
# lane against the bound (4 cycles unless +write_bound says otherwise) and the
# feedthrough at 2 cycles, and prints each lane's figures.
BC8_LATENCY = $(BC8_BENCH)/latency
BC8_LATENCY_FILES = $(BC8_BENCH_FILES) $(BC8_SRC)/tb/latency_probe.sv
bc8_latency = $(BENCH_SIMULATOR) --top latency_probe $(BC8_LATENCY_FILES) +test=directed $(1) > $(2) 2>&1

.PHONY: bc8-latency-rtl bc8-latency-rtl-bad
bc8-latency-rtl: $(BC8_SRC)/patched
	mkdir -p $(BC8_LATENCY)
	$(call bc8_latency,,$(BC8_LATENCY)/rtl.log) || { tail -20 $(BC8_LATENCY)/rtl.log; exit 1; }
	grep -q "^LATENCY PASS" $(BC8_LATENCY)/rtl.log
	test $$(grep -c "^window write latency of lane" $(BC8_LATENCY)/rtl.log) -eq 8
	test $$(grep -c "^gather latency of lane" $(BC8_LATENCY)/rtl.log) -eq 8
	grep "^window write latency of lane\|^gather latency of lane\|^feedthrough at the pins\|^FIGURE" $(BC8_LATENCY)/rtl.log

# A write bound of 2 cycles, under the 3 that the lanes take: the run must fail on it.
bc8-latency-rtl-bad: $(BC8_SRC)/patched
	mkdir -p $(BC8_LATENCY)
	! $(call bc8_latency,+write_bound=2,$(BC8_LATENCY)/rtl_bad.log)
	grep "over the bound of 2" $(BC8_LATENCY)/rtl_bad.log

# Mutants of the STATUS stall bits and the metal revision
# Each patch in tests/eco2_mutants plants one fault in a copy of the
# derivative's sources and names the run that must kill it, which is the
# only run it gets.
BC8_STALL_MUTANTS = $(BC8)/stall_mutants
bc8_period = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BC8_DESIGN))
bc8_stall_mutants = SIMULATOR="$(BENCH_SIMULATOR) --top antshrike_bc_tb" PERIOD_NS=$(bc8_period) \
  $(call pin,$(BENCH_CPUS)) tests/eco2_mutants/run.sh $(BC8_SRC) $(1) $(2)

.PHONY: bc8-stall-mutants bc8-stall-mutants-bad
bc8-stall-mutants: $(BC8_SRC)/patched $(BC8_DESIGN)
	$(call bc8_stall_mutants,$(BC8_STALL_MUTANTS)/check)

# The unmutated sources entered as a mutant survive, so the run must fail.
bc8-stall-mutants-bad: $(BC8_SRC)/patched $(BC8_DESIGN)
	! $(call bc8_stall_mutants,$(BC8_STALL_MUTANTS)/bad,bad)
	grep -q "^unchanged .* survived$$" $(BC8_STALL_MUTANTS)/bad/verdicts.txt
