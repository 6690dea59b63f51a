Surviving mutants of the derivative
===================================

Sign-off's mutation check passed on both levels of release 2.0 but left
three mutants alive. One is from the tile's run (number 8 in
``build/signoff/bc_lane_pair/mutants/mutants.csv``) and two are from the
top's run (numbers 25 and 110 in ``build/signoff/bc8_mut/mutants/mutants.csv``).
Each one now has a check of its own with a make target and a twin that must
fail. The targets are in ``derivative/bc8_mutants.mk`` and read the sources
of ``make bc8-sources``. The design was not changed.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Verdict
     - Check
     - Evidence
   * - ``normalize3.sv:32``, ``'!diff12[11]'`` stuck at 1 in max1 of
       ``lanes[1]``'s recursion (tile)
     - equivalent
     - ``check-normalize3-max1``
     - two proofs, that the recursion's metrics move by a common offset and
       that the posterior's records ignore such offsets
   * - ``sram_256x128.sv:10``, ``u_recursion.metric[35]`` stuck at 1 at
       ``wd_in`` of lane 6's metric store (top)
     - equivalent
     - ``check-metric-store-bit``
     - structural proof that the pin's fanout holds no output of the lane
   * - ``crf_engine.sv:80``, ``push`` stuck at 1 in ``push && last_due``
       of lane 6's ``set_done`` (top)
     - killed
     - ``check-last-beat-stall``
     - unit testbench in which the last call beat of a set waits on a full
       call FIFO

Lane 6 is ``tiles[3].u_tile.lanes[1]``. The mutants of the top's run are
numbered as sign-off numbers them.

normalize3, max1
----------------

The recursion's ``normalize3`` subtracts the largest of three metrics from
each, and ties go to the lower index. The mutant drops the ``!diff12[11]``
term of ``max1``, so whenever ``value0 < value1`` it takes label 1 as the
largest, even when ``value2`` is larger still. Its three results are then the
original ones plus ``value2 - value1``, which is the same offset for all three
labels. The first proof's distinguishing input shows it. With values -1225,
-116 and 398 the original gives -1623, -514 and 0 and the mutant -1109, 0 and
514, each 514 higher. The ``largest`` output differs as well, but the
recursion leaves it unconnected.

This is the class of the max0 mutant that ``check-normalize3-mutant``
settled, so ``tests/normalize3_mutant/run.sh`` now takes the mutant
(``max0`` or ``max1``) and the RTL folder as arguments. The defaults are
max0 and ``rtl/``, so ``check-normalize3-mutant`` and its twin run as
before. For max1 the script reads the derivative's sources. The three
proofs are the same. The module differs at its ports, the recursion with
the mutant equals the original plus one offset per stage, proved by
k-induction, and the posterior gives the same records when alpha and beta
each move by a common offset. The bad twin puts a sign error in the max1
branch (``result2 = diff12``) and moves one label of the posterior.

::

    SBY [recursion_offset] summary: successful proof by k-induction.
    SBY [posterior_offset] summary: successful proof by k-induction.
    normalize3 max1 mutant: no call record changes

    (bad) SBY [recursion_offset] summary:   failed assertion ... at recursion_offset.sv:79.7-79.100 step 7
    (bad) SBY [posterior_offset] DONE (FAIL, rc=2)
    normalize3 max1 bad inputs: both proofs fail

As for max0, the path from the ring to the posterior (the metric store's
sign extension and read-back, and the held pipeline in ``crf_engine``) was
read in the RTL and not proved. Every step there copies whole 12-bit
metrics, so an offset common to the three labels passes through unchanged.

Metric store, write data bit 94
-------------------------------

``u_recursion.metric`` is the ring register, the three 12-bit metrics of the
step just done, with label 2 in bits 35:24. The engine writes a 128-bit word
into the metric store on odd forward steps.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Content
   * - 15:0, 31:16, 47:32
     - metrics of labels 0, 1 and 2 of the even step (``held[7]``), each
       sign-extended to 16 bits
   * - 63:48, 79:64, 95:80
     - metrics of labels 0, 1 and 2 of the odd step (the ring), each
       sign-extended to 16 bits
   * - 127:96
     - zero

Bit 35 is the sign of label 2's ring metric and drives word bits 91 to 95.
In normal operation every metric lies in [-394, 0] and the largest label is
0, so the sign is 0 whenever label 2 is among the largest and 1 otherwise.
It is not always 1. The engine reads back bits 11:0 of each
16-bit field only, so bit 91 is read and bits 92 to 95 are stored and never
read.

The mutant's name does not say which of the five pins it holds. In
sign-off's mutated design (``build/signoff/bc8_mut/mutants/mutated.v``) the
OR with the mutant's select is on bit 94::

    assign _10197_ = _07526_[35] | _00245_[25];
    .wd_in({ 32'h00000000, _07526_[35], _10197_, _07526_[35], _07526_[35], _07526_[35:23], ...

``tests/metric_store_bit/run.sh`` ORs a free input into ``wd_in[94]`` of a
copy of the lane, flattens the lane to single-bit gates and registers with
its memories mapped to registers, and lists the input's fanout cone. Every
cell is kept while aliases are merged, because otherwise the dead memory
column would be removed before it is looked at. The cone must contain no
output port of the lane. It holds the 256 registers of the column and the
read register, and it ends at the engine's input ``metric_read_data[94]``,
which drives nothing. The bad twin probes bit 91, which the engine reads,
and its cone reaches 64 output bits of the lane.

::

    bit 94: 257 registers in the cone, 256 of them bit 94 of a word of the metric store
    bit 94 of the metric store's write data reaches no output of the lane

    (bad) bit 91: 996 registers in the cone, 256 of them bit 91 of a word of the metric store
    (bad) bit 91 reaches 64 output bits of the lane, among them: call_data[121] ...
    (bad) ERROR: Assertion failed: selection is not empty: w:probe %co* o:* %i

In a copy of the derivative's sources with bit 94 of lane 6's write data
forced to 1, all 12 runs of the derivative's bench passed, as in sign-off.
With bits 91 to 95 forced, ``test=directed`` failed at ``lane 6 beat 8 of
its set: call_data mismatch``. These were one-off runs in
``build/bc8/mutants/scratch`` and are not part of the check.

The proof takes the macro's behaviour from its simulation model, in which
every bit of a word is written and read in its own column. The other 55
bits that are written and never read (bits 15:12 of each field and 127:96)
were not run.

set_done
--------

``set_done`` is ``push && last_due``. ``last_due`` is high while the set's
last call beat (slot 7 of backward step 95, the 40th beat of the set) is
due, and ``set_done`` clears ``busy`` and counts in the lane's ``SETS``
counter (counter index 1). While the call FIFO can take the beat, ``push``
is high in the same cycle and the mutant makes no difference. When the beat
is due with the FIFO full, the engine freezes, and the mutant clears
``busy`` with the beat still waiting. The 40th beat is then lost and
``SETS`` counts up in every cycle of the freeze.

To find out why the bench did not see it, we counted in a copy of the
sources the cycles in which a call beat was due with the FIFO full, over the
12 runs of ``design_bc8.json``. Lane 6 met a full FIFO in 569 cycles, but
never at the last beat of a set. The last beat met a full FIFO in 8 cycles
in all, in lanes 0 and 1 only (``test=fabric_reset``, ``test=random
+seed=1`` and ``test=workload``). The bench draws its backpressure at
random, so whether a lane's last beat ever meets a full FIFO is left to
chance, and in lane 6 it never did. The bench has no
test that holds the FIFO full at a chosen beat of a chosen lane, and one
could not be added without an edit of ``derivative/tb.patch``.

``tests/last_beat_stall/last_beat_stall_tb.sv`` is therefore a unit
testbench of one lane's engine, metric store (with its simulation model),
call packer and counters. A stand-in for the quantizer hashes the engine's
cycle into phi, psi and the call inputs on the engine clock, so that a
frozen engine sees the same data again and a stalled set decodes as an
unstalled one. It runs three sets with the same data.

.. list-table::
   :header-rows: 1

   * - Set
     - Call port
     - Checks
   * - 1, reference
     - ``call_ready`` always high
     - 40 beats, 8 of them headers, one ``set_done``, ``busy`` falls once,
       ``SETS`` 1
   * - 2, held
     - ``call_ready`` low once 31 beats are taken and the FIFO is empty, so
       beats 32 to 39 fill the eight entries and the 40th waits, for 24
       cycles
     - while the beat waits, ``busy`` stays high, ``set_done`` stays low and
       ``SETS`` stays 1; then 40 beats equal to set 1's, one ``set_done``,
       ``SETS`` 2
   * - 3, unstalled
     - ``call_ready`` always high
     - 40 beats, ``SETS`` 3

The bad twin makes the mutant in a copy of ``crf_engine.sv``
(``assign set_done = 1'b1 && last_due;``) and must fail with ``set_done``
asserted while the last beat waits.

::

    reference set: 40 beats (8 headers), SETS 1
    held set: 40 beats, last beat held 24 cycles, SETS 2
    LAST BEAT STALL PASS

    (bad) LAST BEAT STALL FAIL set_done asserted while the last beat waited (time 1580000)
    (bad) LAST BEAT STALL FAIL busy fell before the last beat was pushed (time 1581000)
    (bad) LAST BEAT STALL FAIL 39 beats pushed and 39 taken, expected 40 (time 1593000)
    (bad) LAST BEAT STALL FAIL SETS went from 1 to 14, expected one more (time 1593000)

The simulator runs the testbench through ``BENCH_SIMULATOR``. Verilator
built and passed it once as well, outside the make target. The derivative's
bench still cannot kill this mutant in lane 6 on its own, and no run of the
whole top with a stall at the last beat was made.

What was run
------------

Every target and its twin ran with
``make -f Makefile -f derivative/bc8_mutants.mk -o build/bc8/src/patched -o build/eco1/src/patched``
on commit ``32ce05e`` with these files added, before the Makefile included
``derivative/bc8_mutants.mk``. The ``-o`` options keep make from renewing
the derivative's sources, whose stamps all matched. ``check-normalize3-mutant`` and its twin ran again after the script
change. Logs are in ``build/bc8/mutants/logs`` and each run's files in
``build/bc8/mutants/<check>``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time (s)
   * - ``check-normalize3-mutant``
     - pass (max0 on ``rtl/``)
     - 47
   * - ``check-normalize3-mutant-bad``
     - both proofs fail, as they must
     - 3
   * - ``check-normalize3-max1``
     - pass
     - 96
   * - ``check-normalize3-max1-bad``
     - both proofs fail, as they must
     - 3
   * - ``check-metric-store-bit``
     - pass
     - 61
   * - ``check-metric-store-bit-bad``
     - fails, as it must (bit 91 reaches ``call_data``)
     - 180
   * - ``check-last-beat-stall``
     - pass
     - under 1
   * - ``check-last-beat-stall-bad``
     - fails, as it must, on the mutant
     - under 1

Sign-off's mutation check was not run again, so the three mutants are still
listed there as survivors.
