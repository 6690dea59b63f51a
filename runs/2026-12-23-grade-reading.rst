Setup of release 1.0 at 800 ps, by path class
=============================================

We timed run r17's ECO database (``eco.odb`` SHA-256 ``83ed2236b353271e``,
``eco.def`` ``0d718c8fafbb83a6``) with the 1.25 GHz grade's functional
constraints, at commit ``46dd1fb``, to see which paths miss 800 ps and why.
Nothing in the design or the flow was changed. Every endpoint's worst setup
path at the slow corner is sorted into a class by ``flow/report_path_classes.tcl``
(read-only, nothing is written back).

Runs
----

.. list-table::
   :header-rows: 1

   * - View
     - Command
     - Result
   * - flow, 800 ps
     - ``IN=.../r17/eco.odb SDC=constraints/func_g125.sdc laypnr -exit flow/report_path_classes.tcl``
       (the flow's extraction)
     - WNS -66.3 ps, TNS -6,642.5 ps, 357 endpoints below zero
   * - flow, 909 ps (control)
     - the same with ``constraints/func.sdc``
     - WNS +42.7 ps, no endpoint below zero, the flow's figure of release 1.0
   * - sign-off, 800 ps
     - ``signoff run signoff/antshrike_bc_g125.toml --only parasitics,corners,slack --out build/signoff/g125_r17 -j 3``,
       in a detached worktree whose ``build/flow`` links to r17's ``eco.def``, ``eco.gds`` and ``1_synth.v``
     - SIGNOFF FAIL on slack (below)
   * - sign-off's parasitics, 800 ps
     - the script with ``SPEF_SLOW`` and ``SPEF_FAST`` set to sign-off's ``SS.spef`` and ``FF.spef`` from that run
     - WNS -55.6 ps, TNS -4,361.6 ps, 260 endpoints below zero

The sign-off run printed::

    PASS  parasitics   3 of 3 items passed, 548 s
    FAIL  slack        35 of 36 items passed, 552 s
            fail setup/func/SS: -0.054681 ns (at least 0), lanes[2].u_lane.u_engine.cycle[5]$_DFF_P_/QN
            to lanes[2].u_lane.u_counters.sets[31]$_DFF_P_/D; 282 of 63207 endpoints miss, by 4.065 ns in all
    PASS  corners      11 of 11 items passed, 552 s
    figures: period_ns=0.8 setup_slack_ns=-0.054681 hold_slack_ns=0.000917

.. list-table:: Sign-off slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -0.0547
     - +0.0616
     - +0.0961
     - +0.0089
     - +0.0096
     - +0.0009
   * - shift
     - +2.2717
     - +2.3238
     - +2.3507
     - +0.0089
     - +0.0096
     - +0.0009

The script on sign-off's parasitics gives -55.6 ps where sign-off gives
-54.7 ps on the same path, and it counts 63,778 endpoints against sign-off's
63,207, so its counts below zero are its own and not sign-off's 282.

Classes
-------

Bins are in ps (below -40, -40 to -20, -20 to 0, 0 to 20, 20 to 50, 50 and
over). The first worst figure is the flow's, the second sign-off's parasitics.
A class takes an endpoint by the start and end of its worst path, so a few
endpoints move between the gather classes from one view to the other.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Below zero (flow / sign-off)
     - Worst, flow (ps)
     - Worst, sign-off (ps)
     - Difference (ps)
     - Histogram, flow
   * - window buffer writes (``wbuf_write``)
     - 888
     - 61 / 33
     - -66.3
     - -53.3
     - +13.0
     - 5/14/42/53/152/622
   * - lane counters
     - 1,290
     - 91 / 79
     - -64.9
     - -55.6
     - +9.3
     - 10/29/52/54/100/1045
   * - posterior (``crf_posterior``)
     - 2,698
     - 107 / 84
     - -55.2
     - -47.6
     - +7.6
     - 11/30/66/97/126/2368
   * - CRF ring (``crf_recursion``)
     - 7,181
     - 88 / 58
     - -48.7
     - -42.9
     - +5.8
     - 4/29/55/147/354/6592
   * - control hub
     - 2,390
     - 3 / 3
     - -41.4
     - -32.4
     - +9.0
     - 1/1/1/1/1/2385
   * - other
     - 32,897
     - 2 / 1
     - -23.5
     - -11.5
     - +12.0
     - 0/1/1/55/244/32596
   * - feedthrough, south register to ``ft_out_*``
     - 514
     - 2 / 2
     - -17.7
     - -16.0
     - +1.7
     - 0/0/2/15/93/404
   * - engine control (``crf_engine``)
     - 4,314
     - 1 / 0
     - -9.6
     - +3.3
     - +12.9
     - 0/0/1/3/10/4300
   * - clock-gate enables (ICG ``ENA``)
     - 162
     - 2 / 0
     - -8.8
     - +8.8
     - +17.6
     - 0/0/2/0/6/154
   * - other macro inputs (metric store, tables)
     - 1,278
     - 0 / 0
     - +5.5
     - +7.9
     - +2.4
     - 0/0/0/8/0/1270
   * - call merge and ``call_ready``
     - 576
     - 0 / 0
     - +6.8
     - +8.7
     - +1.9
     - 0/0/0/81/134/361
   * - core reset fan-out (``u_reset_sync``)
     - 724
     - 0 / 0
     - +21.1
     - +31.1
     - +10.0
     - 0/0/0/0/11/713
   * - window credits to ``win_credit``
     - 16
     - 0 / 0
     - +35.0
     - +31.5
     - -3.5
     - 0/0/0/0/2/14
   * - feedthrough, ``ft_in_*`` to north register
     - 257
     - 0 / 0
     - +42.4
     - +49.9
     - +7.5
     - 0/0/0/0/1/256
   * - call gather, station to lane
     - 1,667
     - 0 / 0
     - +79.2
     - +93.8
     - +14.6
     - all 50 and over
   * - call gather, station to station
     - 2,743
     - 0 / 0
     - +112.2
     - +127.7
     - +15.5
     - all 50 and over
   * - window trunk, south register to lanes
     - 1,804
     - 0 / 0
     - +113.8
     - +109.9
     - -3.9
     - all 50 and over
   * - call gather, lane to station
     - 603
     - 0 / 0
     - +121.8
     - +132.4
     - +10.6
     - all 50 and over
   * - west ports (AHB, scan)
     - 29
     - 0 / 0
     - +145.5
     - +164.6
     - +19.1
     - all 50 and over
   * - window pins to south register
     - 262
     - 0 / 0
     - +165.8
     - +169.0
     - +3.2
     - all 50 and over
   * - feedthrough, north to south register
     - 514
     - 0 / 0
     - +282.0
     - +268.0
     - -14.0
     - all 50 and over
   * - macro outputs
     - 971
     - 0 / 0
     - +390.6
     - +387.9
     - -2.7
     - all 50 and over

At 909 ps the same script gives every class a positive worst slack, the
least being the window buffer writes (+42.7 ps), the posterior (+53.8) and the
counters (+44.1), so it reproduces release 1.0's flow figure.

Worst path of each failing class
--------------------------------

Figures in ps from the flow's view. Cell delay runs from the launch clock pin
and holds clock-to-output and hold cells. Skew is capture minus launch clock
arrival with the reconvergence credit. The data derate is what the 5% late
derate (10% on a macro arc) added to the data path. The clock paths carry
another 27 to 29 ps of derate before the credit, which the skew already
holds. SLVT is the cell delay saved when every cell of the path is swapped to
its SLVT twin in the session and the same start and end are timed again.

.. list-table::
   :header-rows: 1

   * - Class
     - Cell
     - Wire
     - Skew
     - Data derate
     - Depth (cells)
     - Hold cells
     - Span (um)
     - SLVT saves
   * - window buffer writes
     - 740.2
     - 23.0
     - -23.1
     - 36.3
     - 5 (16)
     - 6
     - 73.3
     - 118.3
   * - lane counters
     - 750.5
     - 7.9
     - -57.8
     - 36.1
     - 18 (22)
     - 0
     - 67.0
     - 151.2
   * - posterior
     - 761.7
     - 3.7
     - -36.7
     - 36.4
     - 17 (24)
     - 0
     - 4.0
     - 101.5
   * - CRF ring
     - 798.4
     - 2.3
     - -0.6
     - 38.1
     - 16 (18)
     - 0
     - 3.3
     - 125.2
   * - control hub
     - 774.4
     - 2.9
     - -11.3
     - 37.0
     - 18 (22)
     - 0
     - 12.8
     - 153.3
   * - other
     - 678.5
     - 26.7
     - -55.9
     - 33.6
     - 8 (12)
     - 0
     - 59.0
     - 128.9
   * - feedthrough to ``ft_out_*``
     - 309.0
     - 25.5
     - -43.2
     - 15.9
     - 0 (4)
     - 0
     - pin
     - 67.4
   * - engine control
     - 704.5
     - 11.5
     - -39.7
     - 34.1
     - 14 (17)
     - 0
     - 37.2
     - 129.4
   * - clock-gate enables
     - 524.4
     - 11.8
     - -187.5
     - 25.5
     - 5 (11)
     - 0
     - 66.2
     - 105.1

Diagnosis
---------

Window buffer writes. The worst is lane 1's ``u_intake.word[1]`` to
``u_wbuf0.u_sram/wd_in[50]``. Data pins take 60 of the 61 misses (one
address pin, no select pin), and 228 of the 256 data endpoints under +50 ps
have hold cells on their path, up to seven. The worst path has five logic
levels but six hold buffers, about 198 ps of its cell delay (read from the
report of the same path), plus the macro's 50 ps setup. So the class is hold
cells on the path, where the select logic and the data meet, not logic depth.

Lane counters. The worst is lane 2's ``u_engine.cycle[5]`` to
``u_counters.sets[31]``: the ``set_done`` decode from the step counter
followed by the 32-bit increment's carry, 18 levels of AND and NAND gates,
with the two ends 67 um apart. The ``stalls`` and ``calls`` counters look the
same. This is logic depth inside the unit.

Posterior and CRF ring. Both are short in space (3 to 4 um) and long in
logic: a ripple of full adders and majority gates into the correction table
of ``lse_select``. In the ring, the misses fall on three stage boundaries:
stage 1 to 2 (``pair_q`` to ``first_correction_q``, 30 misses, -48.7 ps),
stage 3 to 4 (``first_sum_q`` and ``third_d`` to ``second_correction_q``, 25,
-47.9 ps) and stage 6 to 7 (the normalization, 14, -36.9 ps). The stage
controls (``start_zero``, ``pair_zero``, ``pair_backward``) miss by up to
22.1 ps. The other five boundaries (7 to 0, 0 to 1, 2 to 3, 4 to 5 and 5 to 6)
have no ring path under +50 ps, so the ring has room to move logic out of
the two select stages into their neighbours. The stage table counts only
endpoints under +50 ps. This is logic depth.

Control hub. Only ``u_core_registers.refused`` misses (bits 29 to 31), an
18-level increment, so logic depth.

Other, engine control and clock-gate enables. The step counter
(``u_engine.cycle``) drives the packer's ``entries[0].data_q`` (-23.5 ps,
8 levels over 59 um), the quantizer's ``issue_unary`` (-3.2 ps) and the
engine's ``issue_read`` (-9.6 ps, 14 levels). These are a mix of logic and
placement. The clock-gate enables miss only in lane 2's intake
(``set_ready`` to ``entries[0..1].u_gate.u_icg/ENA``), where the gate's
clock arrives 187.5 ps before the launch register's, so this is clock skew
that the gate's place in the tree brings.

Feedthrough to ``ft_out_*``. Two bits miss (-17.7 and -10.5 ps). The south
budget leaves 390 ps of 800 inside the block, less 30 ps uncertainty, and the
path is a register, an inverter and two buffers. So this is the port budget
and the register's distance from the pins (158 um of detour), not logic.

Threshold voltage. Everything is LVT today. Swapping every cell of a worst
path to SLVT at the slow corner saves 100 to 153 ps on the logic-deep paths
and 118 ps on the worst window buffer write, more than the 55 to 66 ps
needed, so a partial swap on the deep classes would close each of them by
itself. The estimate swaps the start register too, keeps the extracted wires
and times one path, so it says nothing of leakage, of the SLVT share limit
or of the paths that share those cells.

Flow against sign-off. Sign-off's parasitics make most classes 6 to 13 ps
better than the flow's extraction, and the feedthrough's middle hop and the
window trunk 4 to 14 ps worse. The order of the failing classes is the same
in both views.

Clock
-----

The script's clock report, read in the same sessions at the slow corner with
the late derate divided out, gives core_clk insertion 331.4 ps and spread
52.0 ps over the 30,286 register and macro clock pins (mean 296.6 ps), the
figures of release 1.0's clock check. The port-register skew allowance is
40 ps at 800 ps (45.5 ps at 909 ps). Sign-off's port skew figure was not read,
because its clocks check was not in the run. In the script the worst port
register (``u_feedthrough.out_data[165]``) launches 43.2 ps after the
reference that the output budget counts from, with derates.

Not read
--------

* Hold, and setup at the fast corner, are taken from sign-off's figures only.
  The shift mode was not classified.
* The flow's extraction leaves 635 drivers without parasitics (636 with
  sign-off's SPEF), mostly unused macro read-data pins and full adders'
  ``CON`` outputs. Their loads were not checked one by one.
* Sign-off's clocks, electrical and exceptions checks were not run on r17 at
  800 ps.
* The macros' timing is typical only, so every window buffer and metric store
  figure is an estimate.
* The SLVT figures are one path each, not a re-timed design.
* Sign-off ran with three jobs, not four, while the script ran beside it on
  one thread, to stay within four threads.
