Upright macros: the first clean route
=====================================

Run r3 replaced the turned shelves of r1 and r2 by the plan's other
arrangement: upright macros in pairs of columns whose pin edges face a 12 um
channel (see the design plan, Floorplan). Two intermediate runs decided the
details:

- Run r3a, the first upright layout, left 114 router violations. 96 were one
  collision repeated: a core M3 riser's via stack met a macro M5 stripe's
  stack at a macro edge. The rest were riser pads and 0.04 um gaps against
  the macros' M4 obstructions where column pairs abutted.
- Run r3b stood column pairs 0.096 um apart (the M4 wide-metal spacing) and
  set the macro grid's halo to the row cut. The router then reported no
  violation, and failed vias of the grid fell from 132 to 1.

r3 then changed the clock tree: the tree builder no longer spends skew on
purpose (its own skew went from 72.7 to 44.6 ps), a trunk tap serves each
lane row, and each macro clock buffer stands beside the driver of the tree
net it hangs on.

.. list-table::
   :header-rows: 1

   * - Figure
     - r2 (turned)
     - r3b
     - r3
   * - router violations
     - 9,419
     - 0
     - 0
   * - setup WNS, final (ps)
     - +46.5
     - +55.7
     - +57.0
   * - hold WNS, fast corner (ps)
     - -0.1
     - -4.5
     - -1.45
   * - core_clk arrival, registers and macros (ps)
     - 245 to 297
     - n/a
     - 240 to 308
   * - skew (ps)
     - 52.7
     - 96.7
     - 67.7
   * - hold buffers
     - 27,226
     - 27,872
     - 32,355
   * - utilization after repair
     - 67%
     - n/a
     - 68%

From the final stage's log of r3:

::

  worst slack max 56.97
  worst slack min -1.45
  tns max 0.00
  Design area 42897 um^2 68% utilization.
  hold buffers: 32355 in the design
  clock arrival final core_clk registers  30238 pins  min  239.9  max  307.6  mean  283.4  spread  67.7 ps
  clock arrival final core_clk macros        30 pins  min  266.1  max  301.2  mean  284.3  spread  35.1 ps

Open after r3:

- Skew is 67.7 ps against 60. Four registers are clocked early,
  ``lanes[0].u_lane.u_intake.fill_beat[0..2]`` at about 240 ps and
  ``u_config_bus.lane_cfg_index[5]`` at 241 ps; without them the spread is
  about 54 ps. A clock ECO on those four leaves is the fix.
- Hold misses by 1.45 ps at the fast corner on the input path to
  ``u_feedthrough.north_data[185]``.
- Hold buffers grew to 32,355. At tree-build time the placement estimate
  shows the macro clocks about 27 ps late, and hold repair buffers against
  that; after routing the macro clocks land inside the register range. Scan
  inputs take most of them (chains stitched by location before the tree).
