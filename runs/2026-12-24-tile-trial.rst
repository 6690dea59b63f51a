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
- The timing figures are the flow's own, with its extraction. No sign-off
  check was run on t2.
