Whole sign-off on r17: s5 and s6
================================

Run s5 is the whole sign-off on the ECO database of run r17 (the hold repair
of the record "Hold repair at its cause"), started in the working checkout
with ``signoff run signoff/antshrike_bc.toml --record -j 12``. It took 32
minutes, gave SIGNOFF PASS and wrote ``runs/signoff.csv``. The verdict
lines, as printed:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 86 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  crossings    10 of 10 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  bench        16 of 16 items passed, 327 s
    PASS  coverage     3 of 3 items passed, 350 s
    PASS  lvs          7 of 7 items passed, 403 s
    PASS  rtl          6 of 6 items passed, 426 s
    PASS  grid         7 of 7 items passed, 614 s
    PASS  macros       15 of 15 items passed, 952 s
    PASS  parasitics   3 of 3 items passed, 1002 s
    PASS  electrical   13 of 13 items passed, 1002 s
    PASS  slack        36 of 36 items passed, 1004 s
    PASS  corners      11 of 11 items passed, 1004 s
    PASS  power        4 of 4 items passed, 1098 s
    PASS  gatesim      24 of 24 items passed, 1255 s
    PASS  ir           2 of 2 items passed, 1374 s
    PASS  drc          3 of 3 items passed, 1374 s
    PASS  mutants      2 of 2 items passed, 1476 s
    PASS  routing      6 of 6 items passed, 1576 s
    PASS  exceptions   3 of 3 items passed, 1886 s
    PASS  constrained  19 of 19 items passed, 1887 s
    PASS  clocks       16 of 16 items passed, 1887 s
    PASS  sdc          21 of 21 items passed, 1888 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS antshrike_bc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures line, as printed:

::

    figures: bench_ft_latency=2 bench_credit_latency_data=7 
    bench_credit_latency_hdr=4 bench_lanes=6 bench_calls_per_kcycle=1813 
    bench_calls_per_kcycle_burst=1061 synth_cells=82569 die_area_um2=65764 
    core_area_um2=63225 cell_area_um2=17325 wire_length_um=9.794e+05 
    power_mw=175.03 period_ns=0.909 setup_slack_ns=0.054319 
    hold_slack_ns=0.000917 timed_endpoints=1.273e+05 exceptions=11 
    excepted_endpoints=260 max_delays_ns=2.727 calls_per_lane_kcycle=302.17

Against s4 on r16, the cell area without the macros fell from 19,715 to
17,325 um2 and the power from 175.5 to 175.0 mW, because 29,514 fewer hold
cells are placed. Setup fell from +72.0 to +54.3 ps (worst path from
``lanes[2].u_lane.u_engine.cycle[5]`` to ``lanes[2].u_lane.u_counters.sets[31]``)
and hold from +2.1 to +0.9 ps (a scan input of lane 4 at the fast corner).
The static drop rose from 1.81% to 1.94% on VDD (12.2 mV at
``output6076``, the south-east corner) and from 1.41% to 1.51% on VSS. Three
margins are now thin: hold (+0.9 ps), the VDD drop (0.06 points under the
limit) and the worst slew (0.3195 ns at ``hold_eco_93418185/A`` against
0.32 ns).

Run s6: make signoff from a clean checkout
------------------------------------------

Run s6 is ``make signoff`` in a fresh clone of commit ``0d88b9e`` with an
empty ``HOME``. It rebuilt every stage from synthesis to the ECO and its
GDS, wrote the views, and passed the project's own checks before the
sign-off command ran: the view read-back, the floorplan and scan rules
("check: every floorplan and scan rule holds"), the four-state check, scan
shift through 16 chains, the clock tree (insertion 331.4 ps, skew 52.0 ps),
the SLVT share (0.00%), the equivalence of the synthesized and final
netlists with the RTL (both "eqcheck exit 0") and the latencies on the RTL
and the final netlist (equal FIGURE lines). Its ECO DEF is byte for byte
that of r17 in the working checkout. The whole run took 44 minutes (2,664 s,
exit status 0). The verdict lines, as printed:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 89 s
    PASS  crossings    10 of 10 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  rtl          6 of 6 items passed, 338 s
    PASS  placement    4 of 4 items passed, 343 s
    PASS  lvs          7 of 7 items passed, 605 s
    PASS  grid         7 of 7 items passed, 706 s
    PASS  bench        16 of 16 items passed, 1114 s
    PASS  coverage     3 of 3 items passed, 1127 s
    PASS  parasitics   3 of 3 items passed, 1177 s
    PASS  electrical   13 of 13 items passed, 1177 s
    PASS  slack        36 of 36 items passed, 1180 s
    PASS  corners      11 of 11 items passed, 1180 s
    PASS  macros       15 of 15 items passed, 1611 s
    PASS  power        4 of 4 items passed, 1674 s
    PASS  gatesim      24 of 24 items passed, 1735 s
    PASS  ir           2 of 2 items passed, 1995 s
    PASS  drc          3 of 3 items passed, 2031 s
    PASS  routing      6 of 6 items passed, 2166 s
    PASS  exceptions   3 of 3 items passed, 2194 s
    PASS  clocks       16 of 16 items passed, 2195 s
    PASS  constrained  19 of 19 items passed, 2195 s
    PASS  sdc          21 of 21 items passed, 2195 s
    PASS  mutants      2 of 2 items passed, 2223 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS antshrike_bc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the 22 recorded figures with ``runs/signoff.csv``
of s5 and passed, and the figures line was the same as s5's.
