Closing the layout at 800 ps (runs g1 and r18)
==============================================

The reading of release 1.0 at 800 ps (record ``2026-12-23-grade-reading.rst``)
left 357 endpoints below zero in the flow and 282 in sign-off (worst
-54.7 ps). The logic-deep classes (lane counters, posterior, the CRF ring's
stages 1-2, 3-4 and 6-7, the hub's ``refused`` counter) each lose 100 to
153 ps less when their worst path is swapped to SLVT, and the window buffer
writes miss behind hold cells. Nothing in the reading called for a change of
RTL or floorplan, so we made two changes to the flow and one run of each.

Changes
-------

* The flow reads the grade's 800 ps constraints from synthesis to the ECO
  (``constraints/func_g125.sdc``), so synthesis, placement repair, the tree
  and the repair at global route all aim at 800 ps.
* The SLVT Liberty, LEF and cell layouts are read beside LVT. Only setup
  repair may use SLVT cells; buffering, slew repair, hold repair and the
  clock tree keep LVT (``slvt_cells`` and ``dont_use_cells`` in the flow
  settings). SLVT fillers sit beside SLVT cells, since the detailed placer
  refused to fill next to them with LVT fillers alone (DPL-0050 in the first
  try of g1).

Run g1
------

g1 (built in ``build/g1`` at commit ``f3ef035`` with the 800 ps constraints)
reached the ECO in one pass. Synthesis gave 83,117 cells. Placement repair
swapped cells both ways and ended with +61.3 ps on the placement estimate;
the tree left +24.0 ps; global route read -0.6 ps before repair and +3.3 ps
after it; detailed routing had no violation; the flow's final setup was
+6.8 ps.

Sign-off timing of the grade on g1 (``--only parasitics,corners,slack,clocks,electrical``)::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.003627 ns (at least 0), scan_in[2] to lanes[5].u_lane.u_intake.halves[1].slots[2].fields_q[40]$_DFF_P_/SI; 16 of 63201 endpoints miss
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.8 setup_slack_ns=0.013472 hold_slack_ns=-0.003627

All 16 hold misses started at ports (``scan_in[2]``, ``win_data``). The
ECO had read them at +16 ps or more. The port budgets refer to the register
whose clock arrival is nearest the mean, and the constraints choose that
register when they are read. The ECO's hold read loaded the constraints
before the parasitics, so it chose its reference on unextracted wires, a
different register from sign-off's (``lanes[1].u_lane.u_engine.held[1][10]``).
With the parasitics read first, the same endpoints read +3.6 ps in the flow,
7 ps better than sign-off instead of 20 ps. Rerunning only the ECO with that
order (g1b) added hold cells at 337 port endpoints, and sign-off gave::

    PASS  slack        36 of 36 items passed
    figures: period_ns=0.8 setup_slack_ns=0.013472 hold_slack_ns=0.002208

The rest of sign-off's layout checks passed on g1 (bench at 0.800 ns,
power, ir, routing, drc, lvs, placement, macros, grid), with 198.7 mW and a
drop of 1.91% at 1.25 GHz on release 1.0's grid.

We also tried to remove the clock trunk's extraction difference at its cause.
On r17, the flow's extraction gives the same register clock arrivals (mean
311.5 ps, largest 348.0 ps at SS) with the cut resistances that sign-off sets,
with ``-exact``, and with couplings written to a SPEF and read back; sign-off's
parasitics give 315.9 ps and 357.3 ps. The difference lies in the extractor
itself, so the ECO keeps its margins (8 ps, 16 ps from ports).

Run r18
-------

r18 is the same flow with the power grid change of record
``2026-12-23-grade-drop.rst`` (M9 straps every 6 um per net), built by
``make eco`` in ``build/flow``. Placement, tree and routing come out as in
g1; the grid does not touch the signal layers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - synthesis estimate
     - -31 (FLOW-040)
     - n/a
     - 83,117 cells
   * - placement
     - +61.3
     - n/a
     - 4,063 SLVT cells
   * - clock tree
     - +24.0
     - -106.9
     - hold waits for global route
   * - global route, before and after repair
     - -0.6, +3.3
     - -61.2, -4.2
     - 566 delay cells at macro inputs, 5,202 hold buffers; 2 overflowing gcell edges left
   * - detailed route
     - +6.8
     - -16.9
     - no router violation
   * - ECO, each corner read alone
     - +6.8
     - +7.9
     - 7,821 hold cells in all

Project checks on r18: clock insertion 333.5 ps and skew 51.9 ps; SLVT
6.63% of 98,254 cells (most in the lane counters at 15.8%, the engine at
11.7%, the call merge at 28.0% and the port buffers at 30.0%); scan shift on
16 chains; the four-state check; latencies equal on the RTL and the netlist.
