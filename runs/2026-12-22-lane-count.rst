Lane count from the first synthesis
===================================

The plan sets ``LANES`` once, after the first synthesis, to the count whose
cell count comes nearest the estimate of 82,000, among counts whose floorplan
fits. The first full synthesis at 8 lanes gave 124,630 cells, with 42,655
registers; the lane's datapath then still carried 16-bit saturating sums.
With the recursion narrowed to 12 bits (the plan's section on ranges shows
that saturation never binds), the same script gave these counts at the slow
corner with LVT cells, scan flops not yet swapped in:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Area (um2, macros included)
   * - 5
     - 69,209
     - 25,588
     - 30,314
   * - 6
     - 82,442
     - 30,423
     - 36,263
   * - 7
     - 95,547
     - 35,259
     - 42,220
   * - 8
     - 108,763
     - 40,095
     - 48,160

Each lane adds about 13,100 cells, against about 9,000 in the plan's
estimate. Most of the difference is register banks that the plan asks for:
the two-beat buffer, the identity registers of both halves, the 8-beat call
FIFO and the ring's stage registers come to about 2,950 flops with 2,100
multiplexer cells per lane.

``LANES = 6`` comes nearest 82,000 (82,442), so the block is built with six
lanes and 30 SRAMs. Eight lanes would also sit at the machine's limit for a
flat sign-off (about 110,000 cells). At 62% utilization the six-lane core is
about 140 x 419 um; whether the shelves fit beside the west strip is decided
by the floorplan script (see the floorplan record).
