# Tests of core accesses at resets
# The tests are in the bench patch beside this file and join existing runs
# of each design file. Each patch in mutants/ plants one fault of the core
# reset as the AHB slave sees it in a copy of the patched sources, and names
# the run that must kill it, which is the only run it gets. Both the flat
# sources and the derivative's are mutated.

RESET_MUTANTS = build/reset_mutants
design_period = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))
reset_mutants = SIMULATOR="$(BENCH_SIMULATOR) --top antshrike_bc_tb" PERIOD_NS=$(call design_period,$(2)) \
  $(call pin,$(BENCH_CPUS)) tests/core_access_resets/run.sh $(1) $(3) $(4)
RESET_MUTANT_PATCHES = $(wildcard tests/core_access_resets/mutants/*.patch)

.PHONY: reset-mutants reset-mutants-bad
reset-mutants: $(FLAT_SRC)/patched $(BC8_SRC)/patched $(RESET_MUTANT_PATCHES) tests/core_access_resets/run.sh
	$(call reset_mutants,$(FLAT_SRC),design.json,$(RESET_MUTANTS)/flat)
	$(call reset_mutants,$(BC8_SRC),$(BC8_DESIGN),$(RESET_MUTANTS)/bc8)

# The unmutated sources entered as a mutant survive, so each run must fail.
reset-mutants-bad: $(FLAT_SRC)/patched $(BC8_SRC)/patched $(RESET_MUTANT_PATCHES) tests/core_access_resets/run.sh
	! $(call reset_mutants,$(FLAT_SRC),design.json,$(RESET_MUTANTS)/flat_bad,bad)
	grep -q "^unchanged .* survived$$" $(RESET_MUTANTS)/flat_bad/verdicts.txt
	! $(call reset_mutants,$(BC8_SRC),$(BC8_DESIGN),$(RESET_MUTANTS)/bc8_bad,bad)
	grep -q "^unchanged .* survived$$" $(RESET_MUTANTS)/bc8_bad/verdicts.txt
