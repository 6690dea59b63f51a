Top of the eight-lane derivative (runs t2 to t5)
================================================

These runs took the top ``antshrike_bc8`` from the trial (t1) to a routed
and checked layout over the tile's final views: ``make top-eco top-views
flat-timing`` on the top's first synthesis (5,909 cells), in about six
minutes from floorplan to flat timing at eight threads. Each fix below came
from reading the congestion report, the router's violations or a timing
path, and went into the next run.

What stopped each run
---------------------

- Global route first overflowed by 116,000 tracks. The placer had put the
  feedthrough's north registers and their inverters in the upper channel,
  four um tall, between their pins and the hub, and legalization put the
  trunk's repeaters in the west strip. The port registers of both buses and
  the gates that they alone drive are now fixed under their tracks in the
  north and south channels (22 and 40 rows), the buses' nets are kept from
  repair, and the thin channels are closed to other cells.
- The tiles' west pins were on M4 and M6, and tiles 2 and 3 stand mirrored:
  no offset puts both layers' pins on the top's tracks then, so the tile
  takes M4 alone.
- Detailed routing left 1,478 to 2,950 violations at the tiles' trunk tap
  pins. The router enters a pin once and never runs through it, so a trunk
  bit took a neighbouring track over the tiles and stepped onto its pin's
  track on M6 at the pin, where the feedthrough ran. Pins the tile's full
  height did no better. The tile now has a tap pin every third M7 track
  (0.192 um), the trunk's wire passes on the track east of its pin and the
  feedthrough takes the third. The flow lays each bus bit's wire on its
  track before detailed routing, with a step to each pin at the pin's outer
  end, and the router joins the cells to it. Violations went to 6, and to 0
  once the risers stood on a pitch of sixteen call chain pins (their stacks
  had broken spacing at tile 0's call pins).
- Sign-off's slew check found 0.49 ns at tile 0's pins (limit 0.28 ns) with
  one repeater over two tiles, and then 0.38 ns at the feedthrough's hub
  repeaters. Every trunk and feedthrough bit now has a repeater in each
  channel between tiles.
- The clock trees of the two levels are balanced twice: after global route,
  and on the extracted design in the hold round, where a BUFx4 of about
  26 ps ahead of the top's tree brings its registers to the tiles'. The
  global route estimate had them 31 to 44 ps later than extraction.

Results of t5
-------------

=========================================  ===============================
Die                                        170.21 x 510.57 um, 86,904 um2
Router violations                          0
Flat timing, func SS setup                 +65.8 ps
Flat timing, func FF hold                  +4.5 ps (``call_data[16]``)
Flat timing, shift                         passes at both corners
core_clk over both levels' 40,115 pins     299.6 to 340.8 ps, skew 41.2 ps
Top sign-off, setup / hold (tile Liberty)  +78.9 ps / +8.3 ps
Hold cells of the top's hold round         839
=========================================  ===============================

``make flat-timing`` reads both levels' final netlists and parasitics, each
tile's under its instance, one mode and corner a session. The top's sign-off
passed equiv, crossings, electrical, slack and clocks on t5 (``--only``,
``build/signoff/bc8_t5``) and size, structure, placement, macros, grid,
routing, parasitics, corners, constrained, exceptions and sdc on t4. The
project's own checks of both levels (record "The derivative's own checks
over both levels") pass on t5: scan shift of all 16 chains, latency on both
netlists (window write 3 cycles in every lane, feedthrough 2), the four-state
run, SLVT 5.94%, the floorplan rules and the equivalence of each level's
layout netlist.

Two entries of the top's sign-off configuration come from these runs. The
tiles' scan inputs are held low in the netlist comparison, because the top's
chain segments stand ahead of tile 0. And synthesis built the reset mux
``test_mode ? !core_rst_n : !synchronized`` as an OA222 with the consensus
term of ``core_rst_n`` and the synchronized level, which is 0 in functional
mode but reads as a path from ``core_rst_n`` to every core register, so it is
listed as a crossing of scheme ``other`` with that reason. The flat block's
synthesis built the same mux without it.

Not run or not met
------------------

- No whole sign-off of the top has run, so its function checks at the top
  (bench, coverage, mutants, gatesim), power, drop, DRC, LVS and ``levels``
  are not judged. ``levels`` needs a whole PASS of the tile first.
- The tile's whole sign-off (``build/signoff/bc_lane_pair``) failed
  structure on its spare ports, which the configuration now allows
  (``--only structure`` passes), and its static drop: 2.24% on VDD and
  2.99% on VSS against 2%, fed over the M7 spines' pin shapes alone. The
  top feeds the spines from its M8 straps every 5 um, and with sources at
  those 422 crossings (``derivative/checks/tile_sources.py``, ``--only
  power,ir``) the tile alone still drops 2.35% on VDD and 3.11% on VSS, at a
  metric store and at a clock buffer under the M7 band, where the tile has
  no spine and its M6 collectors carry the current sideways. The tile's grid
  under the band needs more metal before the drop of both levels can be
  judged together. Its DRC, LVS, equivalence, timing and
  function checks passed in that run. The whole run was not repeated.
- The top has no spare modules, and the tile's clock tree takes about 211 ps
  against the plan's 150 ps. The total stays under 380 ps.
- Hold at the top is 4.5 ps in flat timing and 8.3 ps in sign-off.
