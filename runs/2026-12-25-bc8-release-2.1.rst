Releases 2.1 and 2.1.1: the drop shared out, spares at the top, ECO 2
=====================================================================

The locked limits now share the statement of work's 2% drop between the
derivative's levels: ``ir_drop_pct`` 0.7 for ``bc_lane_pair`` and 1.3 for
``antshrike_bc8``. Release 2.0.1's sign-off (s17) had the tile at 0.58% and
1.05% and the top at 1.60% and 1.62%, so both levels were over their shares
on ``VSS``. This record covers the solver comparison, the grid changes of
both levels and their trials (t8, s18, s19), the top's spare modules, ECO 2
on 2.1's databases (s23), and the release builds s20 to s22.

Solver against sign-off
-----------------------

``derivative/checks/flat_drop.tcl`` gained two parts that run the flat
analysis's solver on one level alone, with the same inputs as sign-off's
``ir``: the tile fed at its sign-off sources (``PART=tile``), and the top
with each tile drawing its sign-off power as one instance (``PART=top``).
Each source is now a pin square of its wire's width on the wire under the
feed point, as sign-off lays them, for the flat part too (2 um squares
before). On release 2.0.1's databases and s17's powers:

.. list-table::
   :header-rows: 1

   * - Level, rail
     - s17 sign-off
     - ours, flow's solver, worst cell
     - ours, sign-off's solver version, sign-off's layout
   * - tile, ``VDD``
     - 0.585% (SRAM node)
     - 3.78 mV against sign-off's 3.63 mV
     - 0.603%
   * - tile, ``VSS``
     - 1.052%
     - 6.88 mV against 6.63 mV
     - 1.060%
   * - top, ``VDD``
     - 1.599% (tile 1's node)
     - cells 10.77 mV against 9.26 mV; tiles' nodes 3.1 mV against 6.8 to 10.1 mV
     - 1.599%, every cell within 0.002 mV
   * - top, ``VSS``
     - 1.619% (tile 0's node)
     - cells 10.43 mV against 8.97 mV; tiles' nodes 2.2 mV against 5.3 to 10.2 mV
     - 1.619%, every cell within 0.002 mV

The layer resistances are the same as sign-off's (M8, M9 and V9 take M7's
and V8's, which are the kit's figures too). Run with the open solver
version that sign-off runs, on sign-off's own layout database, our setup
gives sign-off's figures to 0.002 mV at the top and within 0.05 mV of its
worst at the tile, where the feed boxes on the 32 nm band lines differ
slightly. The flow's solver version differs in one respect that matters:
it spreads a hardened block's current over the block's pin shapes, while
sign-off's version takes the whole current at the one node nearest the
centroid of the pin shapes (the voltage tables name the tile at (89.95,
443.48) in tile 0, the mean of its ``VDD`` rectangles' centres). With the
flow's version the top's cells read 14% to 16% higher than sign-off's and
the tiles' nodes far lower. In the flat analysis every tile cell draws
its own current, so that difference does not enter, and ours reads the
cells of each level at or above sign-off: ``make bc8-drop-engine`` writes a
factor of 1.000 for the combined figure and fails on a table of the wrong
level (``bc8-drop-engine-bad``).

The tile's grid (release 2.1)
-----------------------------

The tile's worst ``VSS`` cell in s17, ``clkbuf_3_1_0_core_clk`` at (114.2,
4.3), sat at the west end of a row segment east of lane 1's metric store,
in the pocket under the pair table. The nearest ``VSS`` riser was at x =
118.53 um, 4.6 um of M1 and M2 rail away; the ``VDD`` riser was 1.9 um
away, which is why ``VDD`` read 0.58% there and ``VSS`` 1.05%. The grid
stage now adds a ``VSS`` and a ``VDD`` riser just outside each macro
keep-out edge, unless a regular riser is already that close (19 in the
tile), and each spine group has ten spines on a 4.8 um step, ten of each
rail (nine on 5.4 um before, ten ``VDD`` against eight ``VSS``). Sign-off's
``ir`` on the candidate (s18) gave::

    drop/VDD: 0.56984 % (at most 0.7), 3.59 mV at lanes[1].u_lane.u_unary.u_sram (148.9, 30.096)
    drop/VSS: 0.51683 % (at most 0.7), 3.26 mV at lanes[0].u_lane.u_unary.u_sram (148.9, 87.744)

The tile's database of that candidate is byte for byte the one of the
release builds s20 and s21 (the same ``eco.def``), and s20's whole tile
run gave the same figures.

The top's grid (release 2.1)
----------------------------

Tile pins at several heights. Sign-off's solver version, given the tile's
M7 pins as 0.6 um segments at every landing row of either orientation,
stopped with ``PSM-0069`` (check connectivity failed): it looks for a node
at the pins' centroid and finds none. The pins stay whole.

Bumps and straps. Under sign-off's model, on release 2.0.1's layout with
the old tile (our solver under sign-off's version, the s17 powers):

.. list-table::
   :header-rows: 1

   * - Trial (t8)
     - ``VDD``
     - ``VSS``
   * - 30 um bumps (s17's figures)
     - 1.60%
     - 1.62%
   * - 25 um bumps
     - 1.35% (north channel)
     - 1.43% (tile 2's node)
   * - 20 um bumps
     - 1.28%
     - 1.45% (tile 2's node)
   * - 25 um bumps, M8 straps 2 um wide
     - 1.34%
     - 1.40%

The tiles' nodes move with the bump phase, not with the mesh, and 2 um M8
straps at a 2.5 um pitch break M8's 1 um spacing for wide metal. The top
takes 25 um, and the balanced tile moves the pins' centroid.

North channel. The feedthrough's north registers and input buffers were
the worst cells after the tiles' nodes. The rows came from:

.. list-table::
   :header-rows: 1

   * - Channels, rows north/upper/hub/lower/south (t8)
     - Router after the top's ECO round
   * - 22/15/35/15/40 (2.0.1's)
     - 0 violations; north channel 8.6 mV on ``VDD`` (1.37%)
   * - 28/15/35/15/34
     - 538 violations, in the south channel's bus turns
   * - 28/12/35/12/40
     - 208, between the tiles and in the hub
   * - 26/14/34/13/40
     - 349, the same places
   * - 25/14/34/14/40
     - 25 M7 spacing violations at riser stacks on tile 0's south edge
   * - 24/15/34/14/40
     - 26 M4 and M5 spacing violations at riser stacks on tile 0's north edge

The stacks come from M8 straps that cross a tile's edge: the channel's
risers run to the edge, and pdngen drops a stack where a riser meets the
strap, with pads 34 to 40 nm from the tile's blockage where the deck wants
72 nm for a wide pad. Taking such stacks out cost 13 ``VDD`` stacks at
tile 0's north edge, and sign-off's ``ir`` trial of that candidate (s19)
read the top's north cells at 1.43% (8.98 mV at ``_09631_``) and 1.28%.
s19 drew no tile current at all: sign-off takes a block's power from the
block's own run, which must pass, and the trial's tile run had failed on
a pending row. The stage now keeps, in each such stack, the cuts that
stand far enough from the edge and cuts the pads back to enclose them,
with the pads of one layer merged into a rectangle and grown to the
layer's least area away from the tile (0 violations).

The channel's ``VSS`` cells still read 8.5 mV in our analysis under
sign-off's model, with s19's powers mapped by instance name, and 7.9 mV
even with ideal sources on every M9 strap above the channel, so the drop is
below M8: the current climbs the 90 nm M3 risers to the channel's one
``VSS`` strap. Risers of 0.234 um in the north channel (one of M3's
allowed widths) gave 7.8 mV there and, on the routed trial, 6.0 mV, with
the tiles' nodes the worst at 7.51 and 8.00 mV (1.19% and 1.27%). Putting
the M8 straps on the bump rows, which gives the channel two straps of each
rail, left 6 router violations at tile 3's edge (V6 cut spacing of trunk
wires beside cut-back stacks) and was set aside.

The first release build (s20, ``09b9719``) signed the tile off (SIGNOFF
PASS, 27 checks, drop 0.57% and 0.52%), but the top's electrical check
failed on ``scan_en_buffer_1_8/A`` (0.3297 ns against 0.32 ns): the
scan_en tree's second level drove first-level buffers 250 um apart, and
the clock tree stage had sized the tree's buffers down to BUFx2. The tree's
buffers now keep their size and a buffer's group ends 60 um from its first
sink, and s20 was stopped; its pending rows of the top's drop, which the
wide risers left stale, went too. The second build (s21, ``033f330``)
stopped at its own checks: flat timing missed hold by 7.4 ps at FF on the
window trunk's port registers (``u_window_trunk.lane_data[83]``). The
chip's port budgets count from the mean clock arrival over both levels,
which the tiles' registers set, and the top's clock trim, rounded to the
nearest 26 ps step, had put the top's registers 24 ps after the tiles'
(335.2 against 311.4 ps at SS). Nothing in the top's own hold round sees
such a path, because there the mean is the top's alone. The trim now rounds
down (309.7 against 311.3 ps, flat hold +7.8 ps on s21's database), and the
release target runs both sign-offs even when an own check fails. s22 is
the release build of ``3fc8eb0``.

Spares at the top
-----------------

``derivative/top/spares.tcl`` (stage 2_6) places 22 modules of the flat
block's kind after the bus repeaters and before the first placement: six
with ``core_clk`` flops and two with ``hclk`` flops beside the hub, one
beside each tile's spare ports, three more along the west strip, and one or
two by the port registers of each channel and by the call merge. It places
the top's registers as the next stage will, fails where one is farther
than 40 um from every module, and prints the count over 30 um (1 of 2,379
in s22, ``u_window_trunk.win_credit[0]`` at 30.6 um). ``make top-spares-bad`` leaves the call merge
without a module and fails with 269 registers over 40 um. The outline is
still sized from the netlists without spares, and the 16 chains take the
44 spare flops at 2,518 and 2,519 flops each.

ECO 2 on release 2.1's databases
--------------------------------

The RTL patch registers each lane's stall in the tile: a combinational
stall settled about 490 ps after the clock at SS and left ``spare_out``
at -81.5 and -43.9 ps against ``busy``'s budget. The tile's ECO uses, per
slot, a spare flop 6 and 18 um from the stall's driver, with an inverter
and a NOR2 with the reset before it and the port's NAND2 and a BUFx4 after
it; 20 nets touched, all new wire on M2 to M4. The top's ECO uses 54 spare
cells and touches 97 nets on M2 to M6. Both ECO netlists are proved equal
to the patched RTL, and each failing twin is refuted at the port that it
breaks. The masks V1 to V5 and M2 to M6 change at both levels. The select's
complement (``_04976_``) reads 90.4 ps rising at SS after the change and
the new buffer's net 63.5 ps, in the stage's extraction.

On 2.1's databases (``derivative/eco2/start.sha256`` holds the release
build's checksums, and the copies matched them), the tile's ECO
configuration ran whole (s23, 4,549 s on five cores beside other runs): 29
checks passed, ``frozen`` and ``goals`` among them (0 cells added, removed,
resized or moved, 20 nets rerouted), with drop 0.57% and 0.52%, setup
+21.0 ps and hold +6.0 ps, and ``record`` failed, because the run was not
made with ``--record`` and ``runs/signoff.csv`` has no row for it::

    SIGNOFF FAIL bc_lane_pair_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The top's ECO configuration ran lock, frozen, routing, timing, electrical
and goals (s24): all passed but ``goals``, whose call-rate items need the
bench that the run left out (0 cells changed, 96 nets rerouted, setup
+114.7 ps, hold +7.3 ps). Flat timing of both ECO levels passed (func SS
+71.7 ps, FF hold +7.8 ps, skew 37.5 ps), the tile's abstract equals 2.1's,
and ``make eco2-masks-check`` found both levels changing V1, M2, V2, M3, V3,
M4, V4, M5, V5 and M6. The top's whole ECO sign-off was not run: its
``levels`` check needs the tile's ECO run to pass, which needs that run's
row in the record.

Release build of 2.1
--------------------

s22 ran ``make signoff-2.1 RECORD=1`` in a clean clone of ``3fc8eb0``,
started there and not brought forward, and exited 0 after 6,388 s::

    SIGNOFF PASS bc_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS antshrike_bc8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff-2.1: own checks 0, tile 0, top 0, drop 0

.. list-table::
   :header-rows: 1

   * - s22
     - 2.0.1 (s17)
     - 2.1 (s22)
   * - tile's sign-off, setup / hold (ps)
     - +29.7 / +4.7
     - +21.3 / +6.0
   * - top's sign-off, setup / hold (ps), the tiles by their models
     - +69.5 / +8.1
     - +115.7 / +7.3
   * - flat timing, setup SS / hold FF (ps)
     - +48.1 / +7.8
     - +71.7 / +7.8
   * - clock over both levels (flat, SS)
     - 293.9 to 346.7 ps, skew 52.8 ps
     - 294.0 to 331.5 ps, skew 37.5 ps
   * - drop, tile alone (sign-off; share 0.7%)
     - 0.58% / 1.05%
     - 0.57% / 0.52%
   * - drop, top alone (sign-off; share 1.3%)
     - 1.60% / 1.62% (30 um bumps)
     - 1.19% / 1.28% (25 um bumps)
   * - drop, both levels flat (limit 2%)
     - 1.69% / 1.65%
     - 1.25% / 1.51%
   * - power, top with tiles / a tile
     - 233.6 / 55.93 mW
     - 233.9 / 55.99 mW
   * - port registers from the mean (at most 45.5 ps)
     - 20.8 ps
     - 15.3 ps
   * - SLVT over both levels
     - 5.46%
     - 7.80%

The top's worst ``VDD`` point in sign-off is tile 2's node (7.52 mV) and its
worst ``VSS`` point a hold buffer in the north channel (``hold3183``, 8.04
mV). The flat analysis is worst at tile 3's unary SRAM on ``VDD`` (7.85 mV)
and at a clock buffer in the north channel on ``VSS``
(``clkbuf_4_7_0_core_clk``, 9.51 mV); its twin, with the top's powers
tripled, failed at 3.53% and 4.23%. The drop solver comparison gave::

    drop engine tile VSS: cells, sign-off 2.527 mV at _41494_, engine 2.894 mV at clkbuf_leaf_3_core_clk (sign-off / engine 0.873)
    drop engine top VSS: cells, sign-off 8.045 mV at hold3183, engine 9.504 mV at clkbuf_4_7_0_core_clk (sign-off / engine 0.846)
    drop engine: the combined analysis takes a factor of 1.0000

The own checks passed: scan shift of 16 chains of 2,518 and 2,519 flops
(40,303 in all), the latencies (feedthrough 2 cycles, window write 3 in
every lane), the four-state run, SLVT 7.80%, the floorplan rules (62.3% at
the start, 65.8% after the ECO), the equivalence proofs and the views'
read-back (top 612.2, 463.1 and 380.0 ps of clock to output at slow,
typical and fast).

Not run, or open
----------------

* Release 2.1.1's own build (``make signoff-2.1.1``) was not run; it needs
  2.1's checksums in ``derivative/eco2/start.sha256``.
* The phase of the M8 straps on the bump rows was set aside, not finished.
* The drop figures of the trials t8 rest on s17's or s19's powers mapped by
  instance name onto other layouts, and mark the direction, not the value.
* Dynamic drop and electromigration were not analysed.
* Commit ``3024a5b``'s message names the equivalence checker and the
  synthesis tool by their tool names, against the project's rule for
  messages; it was not rewritten.
