# Function of ECO 2 on the sources of eco2-sources: the patched bench's runs
# in the simulator, and the mutants of the new STATUS bits and revision

ECO2_DESIGN = design_bc8_eco2.json
ECO2_BENCH = build/eco2_bench
ECO2_BENCH_FILES = $(patsubst $(BC8_SRC)/%,$(ECO2_SRC)/%,$(BC8_BENCH_FILES))
eco2_period = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(ECO2_DESIGN))

# Bench runs in the simulator
# bc8-bench-sim's recipe on the patched files and the ECO's design file, in
# a make of its own, which -o keeps from remaking the derivative's sources.
.PHONY: eco2-bench-sim
eco2-bench-sim: $(ECO2_SRC)/patched $(ECO2_DESIGN)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(BC8_SRC)/patched bc8-bench-sim \
	  BC8_DESIGN=$(ECO2_DESIGN) BC8_SIM_RUNS=$(ECO2_BENCH)/simulator BC8_BENCH_FILES="$(ECO2_BENCH_FILES)"
	grep "^stall bit\|^last beat held" "$(ECO2_BENCH)/simulator/test=ahb,status,stall.log"

# Mutants
# Each patch in tests/eco2_mutants plants one fault in a copy of the patched
# sources and names the run that must kill it, which is the only run it gets.
ECO2_MUTANTS = build/eco2_mutants
eco2_mutants = SIMULATOR="$(BENCH_SIMULATOR) --top antshrike_bc_tb" PERIOD_NS=$(eco2_period) \
  $(call pin,$(BENCH_CPUS)) tests/eco2_mutants/run.sh $(ECO2_SRC) $(1) $(2)

.PHONY: eco2-mutants eco2-mutants-bad
eco2-mutants: $(ECO2_SRC)/patched $(ECO2_DESIGN)
	$(call eco2_mutants,$(ECO2_MUTANTS)/check)

# The unmutated sources entered as a mutant survive, so the run must fail.
eco2-mutants-bad: $(ECO2_SRC)/patched $(ECO2_DESIGN)
	! $(call eco2_mutants,$(ECO2_MUTANTS)/bad,bad)
	grep -q "^unchanged .* survived$$" $(ECO2_MUTANTS)/bad/verdicts.txt

# Lock, design and bench of the ECO 2 configuration, which CI runs in place
# of the unpatched derivative's
.PHONY: function-eco2
function-eco2: $(ECO2_SRC)/patched $(ECO2_DESIGN)
	$(call pin,$(BENCH_CPUS)) $(BC8_ECO2_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/function_eco2 -j $(BC8_FUNCTION_JOBS)
