Tile trial route
================

Runs t1 and t2 took the tile ``bc_lane_pair`` from its first synthesis to a
detailed route in the outline that the top gives it, 154.17 x 117.99 um, to
answer the design review's question whether two lanes fit a tile. They read
the tile's synthesis under the port budgets of the top's first trial
(25,829 instances, 9,438 registers, 10 SRAMs) and ran ``make -f Makefile -f derivative/tile.mk
tile-route`` and ``build/bc8/tile/final.odb`` at 8 threads; logs are in
``build/bc8/tile/logs``. From floorplan to detailed route the flow takes
under two minutes.

The floorplan is the flat block's, cut to two lanes: slot 0's row of
window buffers, pair and unary table in the north slab, slot 1's in the
south one, the metric stores in their own column pair (slot 0's against the
north edge, slot 1's against the south edge), and 15 um channels, which
leave a 13.77 um west strip. The core keeps 1.08 um (four rows, 20 sites)
inside the outline. The trunk tap pins stand on every other M7 track from
60.176 to 93.840 um along the north edge, the call pins on M5 from 104.028
to 149.052 um on both edges, and the rest on the west edge.

t1 routed to 0 violations in the router's own rounds, but its final check
found 266: each trunk tap pin stood 0.032 um from the M7 blockage that
keeps the band free, and the blockage counts as wide metal, which needs
0.072 um. In t2 the wide blockages stand 0.1 um off the pins, and the
narrow ones on the tracks between pins keep 0.032 um. Every signal M7 shape
of t2 inside the band (430 of 2,354) lies within a trunk tap pin, as read
from the final DEF.

The ICGx1 clock gates of the RTL are sized up to ICGx4 before the tree in
t2. With ICGx1 the tree came out at 228 to 248 ps on the placement
estimate (t1), with ICGx4 at 210 to 227 ps. 8,004 of the 9,470 registers
sit behind the 54 gates, two of which hold 1,688 each, and the gated
branches set the insertion.

.. list-table::
   :header-rows: 1

   * - Figure
     - t1
     - t2
   * - fill (cells, taps and macros over the core), start / placed / routed
     - 72.70% / 74% / 75%
     - 72.72% / 73.90% / 75.30%
   * - placement density (cells over free rows), start / placed / routed
     - n/a
     - 58.63% / 61.07% / 63.98%
   * - global route overflow
     - 0
     - 0 (tightest 2.3 um square 121%, 4.5% of the die over 100%)
   * - detailed route violations
     - 266
     - 0
   * - worst setup / hold at global route (ps)
     - -17.6 / -9.7
     - -4.5 / -17.0
   * - worst setup at SS / hold at FF, extracted (ps)
     - n/a
     - +9.1 / -5.0
   * - clock insertion, registers, extracted (ps)
     - n/a
     - 194.0 to 227.9 (mean 207.8)
   * - clock spread, registers and macros, extracted (ps)
     - n/a
     - 35.2
   * - hold buffers / macro input delay cells
     - 1,389 / 77
     - 1,648 / 253

Two lanes fit the tile: the router closes with no violation and the logic
takes 64% of the free rows after repair. The busiest spot is under the
trunk tap pins (77.5, 88 um), where the window data fans out to both
lanes' intake registers.

What failed or was left open:

- The clock insertion, 208 ps mean and 228 ps at most, misses the top's
  150 ps. Each buffer stage costs 30 to 48 ps at the slow corner, so five
  stages from the pin to a gated register take 200 ps or more. At least
  four are needed (root, one level, the gate, a leaf buffer), about 170 ps.
- Hold at the fast corner misses by 5.0 ps at a pair table input
  (``lanes[0].u_lane.u_pair.u_sram/wd_in[45]``). The macro clocks arrive
  4 ps after the registers' mean instead of the 15 ps ahead that the flat
  block's tree aims at, because the flat block's wire delay figure for the
  macro clock buffers does not hold in the tile.
- The timing figures above are the flow's own, with its extraction.

Full flow and sign-off's layout checks
--------------------------------------

The flow then runs the flat block's ECO stage on the routed database (hold
buffers read at each corner alone, with margins of 8 ps and 16 ps from a
port) and writes the views. On t2 the flat ECO script met hold but left
setup at -1.2 ps (sign-off: -2.4 ps) on ``lanes[0].u_lane.u_pair.u_sram/ce_in``,
because it placed the hold buffer of that macro input at the macro's centre,
8 um from the pin, and the legalized buffer and its wire cost 47 ps. The
tile's copy of the ECO script places such a buffer at the pin.

t3 is the flow as committed (``make tile-eco tile-views``), rebuilt from the
same synthesis and constraints. Built twice from scratch it gave the same
DEF at every stage. Its tree came out 10 ps later than t2's at the placement
estimate (220.7 to 235.9 ps against 209.6 to 226.9 ps), although the inputs
were the same as far as their stamps show; t2's databases were not kept, so
the cause was not found. The sign-off runs used ``signoff run
signoff/bc_lane_pair.toml --only
placement,macros,grid,routing,parasitics,slack,clocks,electrical -j 4``,
each with an output folder of its own under ``build/bc8/tile``.

.. list-table::
   :header-rows: 1

   * - Figure
     - s1 (t2, flat ECO)
     - s2 (t2, tile ECO)
     - s3 (t3)
   * - layout checks passed
     - 7 of 8 (slack failed)
     - 8 of 8
     - 8 of 8
   * - worst setup at SS / hold at FF (ps)
     - -2.4 / +6.2
     - +9.3 / +6.1
     - +25.7 / +5.9
   * - mean clock arrival at SS / TT / FF (ps)
     - 202.9 / 150.3 / 121.2
     - 202.9 / 150.3 / 121.2
     - 213.3 / 159.0 / 129.1
   * - clock skew / slew at TT / port register skew (ps)
     - 31.0 / 47.6 / 10.8
     - 31.5 / 47.9 / 10.7
     - 24.9 / 30.9 / 13.4
   * - utilisation (cells, taps and macros over the core)
     - 75.38%
     - 75.39%
     - 75.43%
   * - router violations / wire length (um)
     - 0 / 299,530
     - 0 / 298,497
     - 0 / 290,770

On t3 the flow's own figures after the ECO are setup +10.6 ps and hold
+7.8 ps, and its extracted tree reaches the registers from 210.2 to
234.1 ps (mean 218.6 ps). The worst setup path in sign-off runs from
``win_data[93]`` to slot 1's intake register, within the tile's 279 ps of
the trunk's period.

Frame changes for the top's buses
---------------------------------

The top's router did not run its trunk wires straight over pins on every
other track, so the frame changed twice after t3. t4 and t5 had trunk tap
pins the tile's full height. There the placer left one register outside the
legalizer's default reach (DPL-0036), which the tile's own global placement
stage now mends with a wider first legalization. t4 then routed with no
violation but missed setup by 16.6 ps in the flow's own extraction, because
that extraction counts each pin's 118 um of M7 (17.8 fF on ``win_lane[1]``)
into the port's net, while sign-off's counts 1.05 fF (``win_data[191]``).
The top gave up the full-height pins, and no sign-off result of t4 or t5 is
kept: the run on t5 read a database that another build of the tile replaced
while it ran.

t6 and t7 use the frame as committed: a trunk tap pin on every third M7 track
from 51.024 to 101.520 um in a band widened to 50 to 104 um. On t6 sign-off
found one setup miss of 1.0 ps from ``call_out_ready`` to slot 1's
``second_valid``, behind two hold buffers of the global route's repair. The
tile's ECO now starts with a setup round on the extracted wires (sizing, SLVT
swaps and buffers, 78 cells changed and rerouted in t7) before its hold
passes. t7 was built twice from scratch with the same ECO DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - s5 (t6)
     - s6 (t7)
   * - layout checks passed
     - 7 of 8 (slack failed)
     - 8 of 8
   * - worst setup at SS / hold at FF (ps)
     - -1.0 / +5.8
     - +12.2 / +5.8
   * - mean clock arrival at SS / TT / FF (ps)
     - 210.9 / 156.6 / 126.5
     - 210.9 / 156.6 / 126.5
   * - clock skew / slew at TT / port register skew (ps)
     - 25.6 / 34.6 / 16.8
     - 25.6 / 35.2 / 16.8
   * - utilisation (cells, taps and macros over the core)
     - 75.20%
     - 75.20%
   * - router violations / wire length (um)
     - 0 / 283,408
     - 0 / 283,213

In t7 the fill is 72.72% at the start, 73.87% placed and 75.20% after the
ECO, with the cells taking 58.6%, 61.0% and 63.8% of the free rows. Global
route has no overflow (its tightest spot, under the trunk tap pins, is at
120%). The tree reaches the registers from 219.0 to 241.2 ps at the
placement estimate and from 203.4 to 232.8 ps extracted after the ECO. The
picture ``runs/tile_layout.png`` shows t7.

Still open after t7:

- The clock insertion (211 ps mean at SS in sign-off, 233 ps at most in the
  flow's extraction) misses the top's 150 ps. A tree built by hand with
  copies of the two engine clock gates was tried on t3's placement and came
  out worse (189 to 351 ps), because the long wires of a three-level tree
  over the whole tile cost more than the builder's extra levels.
- Setup at SS keeps 12.2 ps and hold at FF 5.8 ps in sign-off.
- The flow's extraction counts a port's pin metal, sign-off's does not; with
  long pins the flow's timing of those ports is off by the pin's load.
- No function, logic, power, drop or deck check of sign-off was run on the
  layout (sign-off's design and bench checks passed on the tile's
  configuration, bench through the top as ``dut.tiles[0..3].u_tile``, 2,370
  calls per 1000 cycles), and the scan chains were not shifted in
  simulation.
