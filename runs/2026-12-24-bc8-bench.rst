Derivative bench: ECO 1's bench on antshrike_bc8
================================================

The eight-lane derivative is tested by release 1.2.1's bench with the
patch ``derivative/tb.patch``. The patch sets ``LANES`` to 8, names the DUT
``antshrike_bc8`` and leads the latency probe through the tiles: lane ``L``
is ``tiles[L/2].u_tile.lanes[s]`` with ``s = (L % 2) ^ (L/2 >= 2)``. The bench
keeps its module name ``antshrike_bc_tb``. The RTL is that of ``fcca8b8``
(``derivative/rtl`` and ``derivative/rtl.patch`` on ECO 1's patched RTL), the
bench patch that of ``9806ae7``, both assembled by ``make bc8-sources``.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Simulator
     - Result
     - Logs
   * - ``make bc8-bench-sim``
     - the simulator, two runs at a time with two threads each
     - all 12 runs pass, 11 s in all
     - ``build/bc8/bench/simulator``
   * - ``make bc8-bench-sim-bad``
     - the simulator
     - fails as it must (``test=no_such_test`` fails, ``test=ahb`` passes)
     - ``build/bc8/bench/simulator_bad``
   * - ``make function-bc8``
     - Verilator, in sign-off's bench check
     - lock, design and bench pass (16 of 16 bench items in 682 s, of which 15 s simulation and the rest the build), ``SIGNOFF PARTIAL`` as ``--only`` gives
     - ``build/signoff/function_bc8``
   * - ``make bc8-latency-rtl``
     - the simulator
     - ``LATENCY PASS``, eight lanes of figures
     - ``build/bc8/bench/latency/rtl.log``
   * - ``make bc8-latency-rtl-bad``
     - the simulator
     - fails as it must, on all eight lanes (``over the bound of 2``)
     - ``build/bc8/bench/latency/rtl_bad.log``

The runs are the twelve of ``design_bc8.json``, the same as ECO 1's, with
``ahb`` and ``status`` chained in one run. The core clock is 0.909 ns in
every run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Simulator
     - Verilator
     - Bound
   * - ``calls_per_kcycle`` (``test=workload``)
     - 2,361
     - 2,370
     - at least 2,000
   * - calls per lane per 1000 cycles
     - 295
     - 296
     - at least 250
   * - ``calls_per_kcycle_burst`` (``test=sender_order``)
     - 1,062 (132 per lane)
     - 1,062
     - printed only
   * - ``lanes`` (ID bits 7:0)
     - 8
     - 8
     - 8
   * - ``ft_latency``
     - 2
     - 2
     - at most 3
   * - ``credit_latency_data``, ``credit_latency_hdr``
     - 7, 4
     - 7, 4
     - exactly these (interface specification, Credits)
   * - window write latency, every lane
     - 3
     - not run
     - at most 4

The workload's steady state was 8,192 calls in 3,469 cycles in the
simulator and in 3,456 cycles in Verilator. The two simulators differ
slightly here, as they did on ECO 1's bench at six lanes, and the cause was
not looked into.

The latency probe gave these gather latencies (``test=directed``, 160 beats
a lane). The chains meet at the merge between lanes 3 and 4, and the chain
ends are lanes 0 and 7.

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - least (cycles)
     - 5
     - 4
     - 3
     - 2
     - 2
     - 3
     - 4
     - 5
   * - most (cycles)
     - 35
     - 15
     - 11
     - 4
     - 4
     - 11
     - 26
     - 40

The feedthrough check in the probe saw 57,895 valid beats, all of them two
cycles from the north pins to the south pins.

A failure at eight lanes
------------------------

The first Verilator run, with the bench that only changed the lane count and
the names, failed one run::

    fail run/test=core_reset,seed=1: BENCH FAIL lane 1 got no beat after core reset
    (test core_reset, seed 1, time 104932000)

The failure came in the test-mode round of ``test=core_reset``, where the
bench checks 40 cycles after the release that every lane has received a beat.
A trace of the same failure in the simulator (seed 3, lane 0) showed every
lane granting its initial credits at edges 16 and 17 and lane 0 holding two
credits and eight queued windows until the check. The sender draws one lane
at random each cycle among those with a credit and a beat waiting, and with
eight lanes it did not pick lane 0 in the 24 cycles between the grants and
the check. The design behaved as the interface requires. Six lanes leave
fewer lanes to draw from, and ECO 1's bench had not met the case.

The patch now has the sender draw among the lanes that have had no beat
since the last core reset, while any of them is eligible. The order stays
one that the interface allows, and the waits and checks of the test are
unchanged.

.. list-table::
   :header-rows: 1

   * - ``test=core_reset``, seeds 1 to 80, in the simulator
     - Runs that fail
   * - ECO 1's bench, six lanes
     - 0
   * - eight lanes, free draw
     - 13 (all with "got no beat after core reset" in the test-mode round)
   * - eight lanes, lanes without a beat first
     - 0

With the change, ten tests at seeds 1 to 20 (200 runs,
``build/bc8/bench/sweep``) passed in the simulator, and the workload figure
ranged from 2,340 to 2,371.

Netlist half of the probe
-------------------------

The probe's netlist taps name each tile instance and then the lane's
registers by their names in the tile's synthesis. There is no layout netlist
of the derivative yet, so they were run on the first synthesis of both
levels (``build/bc8/tile/1_synth.v`` and ``build/bc8/top/1_synth.v``) with
``-D NETLIST``. The run passed and printed the same FIGURE lines as the RTL
run. The most gather latency of lanes 0, 1, 6 and 7 differs (33, 22, 24
and 43 cycles), as it does for the flat block (record "Latency probe: why
the RTL and netlist runs part"). This run is not a make target.

What was not run
----------------

* Coverage, mutants and gate simulation of the derivative were not run.
  Neither was sign-off's ``goals`` check; the per-lane figure above is
  worked out from ``calls_per_kcycle``.
* The seed sweeps ran in the simulator only. Verilator ran the twelve runs
  of the design file.
* The bench ran at 0.909 ns only.
* The netlist half of the probe reads register names from the tile's first
  synthesis. A layout netlist with other names will need new taps.
