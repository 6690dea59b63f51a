First placements
================

Run p1 took the first full netlist (8 lanes, 124,630 cells) through the
floorplan and placement on the plan's shelves: per lane an upper shelf of
the two window buffers and the pairwise table turned so that their pins face
down, the lane channel, and a lower shelf of the metric store and the unary
table with their pins facing up. The shelves fitted with a west strip of
38.8 um and channels of 26.5 um, and placement met the clock with +46 ps.
The cell count was the reason to set the lane count again (see the lane count
record).

Run p2 is the six-lane netlist (82,442 cells). The floorplan script derived
the outline and the shelves from the lane count:

::

  floorplan: cells 15778 um2, taps 232 um2, macros 23174 um2, core 143.69 x 439.83 um
  floorplan: 6 lanes, shelf 126.00 um, west strip 16.69 um, channels 34.02 um
  [INFO DPL-0009] Utilization: 62.8%
  worst slack max 70.98
  tns max 0.00

The ten worst placed paths are all inside the log-sum-exp correction of the
recursion and the posterior, 20 to 26 cells with 7 to 10 full adders in
series and almost no wire delay, at +71 to +75 ps. The bus and channel paths
have more room.

The floorplan and scan check passes on the placed design: outline, 62.7%
utilization, keep-outs, macro orientation and shelf order, pin sides, layers,
and 16 chains of 1,901 or 1,902 flops with 4 lockup latches. It failed, as it
should, on a copy with one pairwise table turned to R0 and one scan input
cut.

The clock tree of p2 missed its budget: registers were reached at 238 to
365 ps and macro clock pins at 243 to 388 ps, so insertion was 388 ps against
380 and skew about 150 ps against 60. The spread came from timing repair
resizing and moving clock-tree cells after the tree was built, and from where
the macros' clock pins were hung. Hold repair then added about 18,800
buffers, most of them in chains in front of the macros' inputs, which need
50 ps of hold plus the 10% derate of their typical-only view. Global route
ended with 11 tracks of overflow in the last iteration's report and -22 ps,
on a path from the lane's fill-half register to a window buffer's enable that
runs through 16 hold buffers.

Next: keep repair off the clock tree, clock the macros slightly ahead of the
registers that launch into them within the 60 ps skew budget so that the clock
and not buffer chains meets their hold, and repair hold in the shift mode too.
