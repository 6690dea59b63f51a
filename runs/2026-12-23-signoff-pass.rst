Whole sign-off s4: SIGNOFF PASS
================================

Run s4 is the whole sign-off on the ECO database of run r16 (the revised
RTL, the reworked grid, the four-column bump plan and the ECO with a 16 ps
hold margin and double-drive ``scan_en`` drivers), started with
``signoff run signoff/antshrike_bc.toml --record -j 8``. It took 47 minutes
and wrote ``runs/signoff.csv``. The verdict lines, as printed:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 32 s
    PASS  design       14 of 14 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 66 s
    PASS  crossings    10 of 10 items passed, 337 s
    PASS  lvs          7 of 7 items passed, 572 s
    PASS  placement    4 of 4 items passed, 692 s
    PASS  coverage     4 of 4 items passed, 756 s
    PASS  grid         7 of 7 items passed, 829 s
    PASS  bench        16 of 16 items passed, 1044 s
    PASS  rtl          6 of 6 items passed, 1130 s
    PASS  equiv        6 of 6 items passed, 1187 s
    PASS  electrical   13 of 13 items passed, 1265 s
    PASS  parasitics   3 of 3 items passed, 1268 s
    PASS  slack        36 of 36 items passed, 1271 s
    PASS  corners      11 of 11 items passed, 1271 s
    PASS  power        4 of 4 items passed, 1299 s
    PASS  macros       15 of 15 items passed, 1345 s
    PASS  gatesim      24 of 24 items passed, 1616 s
    PASS  ir           2 of 2 items passed, 1795 s
    PASS  routing      6 of 6 items passed, 2155 s
    PASS  drc          3 of 3 items passed, 2168 s
    PASS  exceptions   3 of 3 items passed, 2301 s
    PASS  constrained  19 of 19 items passed, 2302 s
    PASS  clocks       16 of 16 items passed, 2303 s
    PASS  sdc          21 of 21 items passed, 2303 s
    PASS  mutants      2 of 2 items passed, 2314 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS antshrike_bc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures line:

::

    figures: bench_ft_latency=2 bench_credit_latency_data=7 bench_credit_latency_hdr=4 bench_lanes=6 bench_calls_per_kcycle=1813 bench_calls_per_kcycle_burst=1061 synth_cells=82569 die_area_um2=65764 core_area_um2=63225 cell_area_um2=19715 wire_length_um=9.4555e+05 power_mw=175.52 period_ns=0.909 setup_slack_ns=0.071952 hold_slack_ns=0.002148 timed_endpoints=1.273e+05 exceptions=11 excepted_endpoints=260 max_delays_ns=2.727 calls_per_lane_kcycle=302.17

Compared with the first whole run (s1, on r3):

.. list-table::
   :header-rows: 1

   * - Figure
     - s1 (r3)
     - s4 (r16)
   * - verdict
     - FAIL, 24 passed
     - PASS, 28 passed
   * - static drop, VDD and VSS
     - 3.62%, 5.57%
     - 1.81%, 1.41%
   * - DRC rules beyond a stock block's
     - four (V6.S.1-2-3, M6.W.2, M4.W.2, V7.M7.EN.1)
     - none
   * - setup and hold slack (ns)
     - failed before the ECO
     - +0.0720, +0.0021
   * - synthesized cells
     - 82,442
     - 82,569 (sign-off's count; 82,599 in synthesis's own)

What the run does not cover is listed in the README under Known
weaknesses. The project's own checks on r16 (floorplan and scan rules, scan
shift through all 16 chains, clock insertion 323.0 ps and skew 51.6 ps,
SLVT 0%, equivalence of the synthesized and final netlists with the RTL,
four-state) passed in separate runs of ``make``. The hold slack of +2.1 ps
is thin; the flow reads about 12 ps more than sign-off at the fast corner.
