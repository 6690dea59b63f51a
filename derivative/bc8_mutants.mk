# Surviving mutants of the derivative's mutation check, on the sources of bc8-sources

BC8_MUTANTS = $(BC8)/mutants
BC8_MUTANT_MODELS = rtl/models

.PHONY: check-normalize3-max1 check-normalize3-max1-bad check-metric-store-bit check-metric-store-bit-bad \
  check-last-beat-stall check-last-beat-stall-bad

# normalize3 max1 of the tile
# max1 without its '!diff12[11]' term, then the recursion and the posterior
# each proved to leave the call records unchanged, as for max0.
check-normalize3-max1: $(BC8_SRC)/patched
	$(call pin,$(CHECK_CPUS)) tests/normalize3_mutant/run.sh $(BC8_MUTANTS)/normalize3_max1 good max1 $(BC8_SRC)/rtl

# A sign error in the max1 branch, and a posterior with one label moved: both proofs must fail.
check-normalize3-max1-bad: $(BC8_SRC)/patched
	$(call pin,$(CHECK_CPUS)) tests/normalize3_mutant/run.sh $(BC8_MUTANTS)/normalize3_max1_bad bad max1 $(BC8_SRC)/rtl

# Metric store write data bit 94 of the top
# The bit must reach no output of the lane.
check-metric-store-bit: $(BC8_SRC)/patched
	$(call pin,$(CHECK_CPUS)) tests/metric_store_bit/run.sh $(BC8_SRC)/rtl $(BC8_MUTANT_MODELS) $(BC8_MUTANTS)/metric_store_bit

# Bit 91, the sign of the same metric, which the engine reads back: the proof must fail on it.
check-metric-store-bit-bad: $(BC8_SRC)/patched
	! $(call pin,$(CHECK_CPUS)) tests/metric_store_bit/run.sh $(BC8_SRC)/rtl $(BC8_MUTANT_MODELS) $(BC8_MUTANTS)/metric_store_bit_bad bad
	grep -q "Assertion failed: selection is not empty" $(BC8_MUTANTS)/metric_store_bit_bad/cone.log
	grep -q "call_data" $(BC8_MUTANTS)/metric_store_bit_bad/outputs.txt

# set_done of the top
# The last call beat of a set waits on a full call FIFO in a testbench of the
# engine, metric store, call packer and counters.
last_beat_stall = SIMULATOR="$(BENCH_SIMULATOR) --top last_beat_stall_tb" $(call pin,$(BENCH_CPUS)) \
  tests/last_beat_stall/run.sh $(BC8_SRC)/rtl $(BC8_MUTANT_MODELS) $(1)

check-last-beat-stall: $(BC8_SRC)/patched
	$(call last_beat_stall,$(BC8_MUTANTS)/last_beat_stall)

# The surviving mutant, push stuck at 1 in set_done: the testbench must fail on it.
check-last-beat-stall-bad: $(BC8_SRC)/patched
	! $(call last_beat_stall,$(BC8_MUTANTS)/last_beat_stall_bad bad)
	grep -q "^LAST BEAT STALL FAIL set_done asserted while the last beat waited" $(BC8_MUTANTS)/last_beat_stall_bad/simulation.log
