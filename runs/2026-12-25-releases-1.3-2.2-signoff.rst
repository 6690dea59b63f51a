Releases 1.3 and 2.2 signed off
===============================

The first builds of releases 1.3 and 2.2 (s26, s27) each failed one
sign-off check, and the fixes were tried on copies of their databases
(record ``2026-12-25-releases-1.3-2.2.rst``). This record covers the
release builds at the commit with both fixes, and the change to the
bench sources that made them, and CI, fit in a session.

Bench compile
-------------

A build of release 2.2 started from a clean clone of ``908cc70``. Its own
checks passed, and after 78 minutes the tile's whole sign-off had still no
verdict. One or two C++ compiler processes ran on the machine, and
some of its DRC windows took over half an hour. The C++ of
each bench model (sign-off's simulator build) is 42 files, and all but one
compiled in 13 s. The last one held the bench module's initial block, into
which the simulator inlines every test. The tests of core accesses at
resets had grown it from 17.2 MB to 24.1 MB (flat) and 25.6 MB
(derivative), and its compile from 13 minutes to 28 and 33 minutes of one
core. A whole sign-off compiles a model for the bench, coverage, mutants,
the gate-level runs and the activity, so it ran for hours on a few cores.
The build was stopped.

The bench sources now start each test of a run in a fork of its own
(``fork test_status(); join``), so the simulator makes each test a function
of its own and splits them over files. Measured on the same sources:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (CI at ``e91e6d4``)
     - After (``3b4f242``)
   * - largest C++ file of the flat bench
     - 24.1 MB, 28 min
     - 5.8 MB; whole model 69 s at four jobs
   * - sign-off ``bench`` check, flat / derivative
     - 1,968 s / 2,337 s (CI at ``7047449``)
     - 147 s / 122 s beside a release build, 201 s / 210 s in CI
   * - sign-off's simulator, 12 flat runs
     - the runs of CI at ``e91e6d4``
     - the same lines in every run
   * - bench figures, flat / derivative
     - 1,813 / 2,370 calls per 1000 cycles
     - 1,813 / 2,370

In the project's simulator the forked tests draw other random streams, so
its runs check other stimulus than before (the derivative's ``random,seed=1``
run checks 4,900 calls in place of 4,822, and its workload reads 2,353
calls per 1000 cycles in place of 2,361). Every run, the eight reset
mutants and their twin, the six stall mutants and their twin and the
three survivor tests pass. ECO 2's bench patch takes the new run selection
lines as context.

Release 2.2 (s28)
-----------------

``make signoff-2.2 RECORD=1`` from a clean clone of ``3b4f242`` ended with
exit 0 after 3,280 s. The layouts are those of s27 with the top's
``scan_en`` repeaters. The own checks passed: flat timing +36.9 ps of
setup and +8.0 ps of hold (fast corner), clock 270.1 to 329.2 ps over
40,172 pins with 59.1 ps of skew, SLVT 5.90%, 16 chains of 2,520 flops,
the flow check of both levels (tile +15.9 / +8.0 ps, top +84.6 / +11.0
ps), equivalence, bench, mutants, the views' read-back and the hand-off
package. Then::

    SIGNOFF PASS bc_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS antshrike_bc8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    drop engine: the combined analysis takes a factor of 1.0000
    flat drop VDD: pass 1.441% (at most 2), 9.08 mV at clkbuf_0_core_clk (3.0240, 253.5300), 427942 pins, scaled by 1.000
    flat drop VSS: pass 1.523% (at most 2), 9.59 mV at clkbuf_leaf_33_core_clk (95.9580, 506.5200), 427942 pins, scaled by 1.000
    signoff-2.2: own checks 0, tile 0, top 0, drop 0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bc_lane_pair``
     - ``antshrike_bc8``
   * - setup at SS / hold at FF
     - +28.5 ps / +6.4 ps
     - +77.3 ps / +10.8 ps
   * - drop ``VDD`` / ``VSS`` (share)
     - 0.570% / 0.517% (0.7%)
     - 1.192% / 1.283% (1.3%)
   * - worst slew, signals / clocks
     - 0.259 ns / 47.0 ps
     - 0.252 ns (``scan_en_buffer_2_0/A``, was 0.428) / 23.3 ps
   * - power
     - 55.91 mW
     - 233.64 mW with the tiles
   * - coverage, lines / branches
     - 100% / 100%
     - 99.53% / 99.67%
   * - mutants caught, all / control
     - 93.3% / 100%
     - 96.7% / 95%
   * - throughput
     - 
     - 296.25 calls per lane per 1000 cycles, 2,370 for eight lanes

The tile's whole run took 21 minutes and the top's 22.

Release 1.3 (s29)
-----------------

The release checks (``eco views check-views check xcheck check-scan
check-clock check-vt equivalence check-latency flow-check flow-check-bad
reset-mutants reset-mutants-bad``) ran first as make targets in a clean
clone of ``3b4f242`` (853 s, exit 0), beside s28's own checks. ``make
signoff-1.3 RECORD=1`` then started in the same clone once s28's top had its
verdict, so the two designs' whole sign-offs did not overlap; it remade the
phony checks and ran both grades' whole sign-offs one after the other (exit
0 after 4,943 s; 39 and 40 minutes of sign-off). The layout is s26's with
the clock delay buffers sized for their span.

Own checks: the flow check passes at both grades (1.25 GHz setup +22.0 ps,
hold +7.9 ps), the clock check gives 336.8 ps of insertion and 51.9 ps of
skew on the flow's extraction, SLVT 5.84%, 16 chains of 1,909 and 1,910
flops shift, the final netlist is proved equal to the RTL, and the
latencies, the four-state run, the views' read-back and the reset mutants
pass. Then::

    SIGNOFF PASS antshrike_bc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS antshrike_bc_g125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``antshrike_bc`` (0.909 ns)
     - ``antshrike_bc_g125`` (0.800 ns)
   * - setup at SS / hold at FF
     - +127.5 ps / +0.5 ps
     - +18.5 ps / +0.5 ps
   * - drop ``VDD`` / ``VSS``
     - 1.50% / 1.04%
     - 1.69% / 1.18%
   * - worst clock slew
     - 49.9 ps (was 72.85 in s26)
     - 49.9 ps
   * - port registers from the mean arrival
     - 31.2 ps of 45.5 ps
     - 31.2 ps of 40 ps
   * - power
     - 176.4 mW
     - 199.5 mW
   * - calls per 1000 cycles
     - 1,813
     - 1,815; 2,322.5 a microsecond at 781.5 ps (goal 2,200)
   * - coverage, lines / branches; mutants caught, all / control
     - 100% / 100%; 93.3% / 90%
     - 100% / 100%; 93.3% / 90%

Sign-off's ``clock_skew_ns`` figure reads 61.1 ps: its ``core_clk`` sinks
arrive from 276.4 ps (``lanes[2]...joint[2][7]``) to 337.6 ps
(``lanes[5]...slots[7].fields_q[24]``) at SS, and 58.5 and 58.0 ps apart at
TT and FF. The limits file sets no bound on it, so the ``clocks`` check
passes, but it is over the statement of work's 60 ps, which the project's
clock check judges on the flow's extraction (51.9 ps). s26 read 61.4 ps.
Not run: a fix. It is listed in the README's weaknesses.

Trial of a tighter skew goal (t10)
----------------------------------

The flat ECO stage gives a clock leaf a delay buffer when routing left it
more than a goal ahead of the latest register, judged on the flow's
extraction. Sign-off's extraction puts the earliest leaves about 9 ps
earlier (276.4 against 284.9 ps at SS) and the latest about the same, so
the goal of 52 ps read 61.1 ps there. On a copy of s29's routed database
the stage ran again with a goal of 44 ps (685 early leaves, 240 delay
buffers resized for their span, 27 macro clock buffers):

.. list-table::
   :header-rows: 1

   * - Figure
     - s29 (goal 52 ps)
     - t10 (goal 44 ps)
   * - skew, flow's clock check
     - 51.9 ps
     - 48.3 ps
   * - ``core_clk`` sinks at SS, sign-off's extraction
     - 276.4 to 337.6 ps (61.1 ps)
     - 285.1 to 337.6 ps (52.5 ps); 52.9 ps at TT, 52.5 ps at FF
   * - setup at SS, 1.1 GHz / 1.25 GHz, sign-off
     - +127.5 / +18.5 ps
     - +120.0 / +11.0 ps
   * - hold at FF, sign-off
     - +0.5 ps
     - +0.4 ps
   * - setup at 1.25 GHz, the flow's ECO timing
     - +22.0 ps
     - +4.0 ps
   * - sign-off ``slack``, ``electrical``, ``parasitics``
     - pass
     - pass at both grades
   * - sign-off ``clocks``
     - pass
     - pass at both grades (16 of 16); ``clock_skew_ns`` 52.9 ps, clock slew 49.97 ps, port registers 24.7 ps from the mean

The goal is now 44 ps in the flow (``flow/eco.tcl``). Not run: a release
build with it, so release 1.3 keeps the goal of 52 ps and its 61.1 ps.

CI
--

Each run is ``.ci/run`` in a clean clone with an empty ``HOME``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Beside it
     - Result
   * - ``e91e6d4`` (benches at five compile jobs each)
     - s28's first build at ``908cc70`` and release 1.3's own checks
     - pass, 2,025 s; the bench module's C++ file took 28 and 33 min of one core; the change was reverted (``2ba5a68``)
   * - ``3b4f242`` (a fork per test)
     - s28's tile sign-off
     - pass, 748 s; sign-off's bench 201 s (flat) and 210 s (derivative)
   * - ``4803fe3`` (coverage and mutants added)
     - nothing
     - pass, 1,130 s; flat bench 346 s, mutants 792 s; derivative bench 407 s, mutants 1,129 s
   * - ``d433b0d`` (records of s28 and s29)
     - trial t10's ECO stage and partial sign-offs
     - pass, 1,238 s
