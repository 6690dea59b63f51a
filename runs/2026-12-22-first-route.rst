First routes
============

Runs r1 and r2 took the six-lane design from placement to a filled, routed
database and a GDS. Between p2 and r1 the clock tree was reworked:

- the tree builder runs with a 40 ps skew bound, and every clock cell and
  net is kept out of timing repair, which had resized and moved them in p2;
- each macro clock pin gets its own buffer, hung on the tree net whose
  arrival brings the pin near the registers' mean;
- ``hclk`` gets a short delay at its root, because in the shift mode the two
  clocks are timed together and the ``hclk`` to ``core_clk`` scan paths
  missed hold by 147 ps;
- setup and hold are repaired with the func and shift modes loaded together.

The macros were also moved by less than one track pitch so that their M4
pins sit on M4 and M5 tracks. Without that, detailed routing stopped at once
with DRT-0073: 4,092 macro pins had no access point.

.. list-table::
   :header-rows: 1

   * - Figure
     - p2
     - r1
     - r2
   * - clock arrival after the tree (ps)
     - 223 to 388
     - 238 to 297
     - 237 to 299
   * - hold buffers in all
     - 18,804 (tree stage)
     - 20,729
     - 27,226
   * - global route WNS / hold (ps)
     - -22.3 / -10.2
     - +42.6 / +4.7
     - +40.6 / +9.4
   * - final clock arrival, extracted (ps)
     - n/a
     - 243 to 292
     - 245 to 297
   * - final WNS / hold (ps)
     - n/a
     - +55.4 / -7.7
     - +46.5 / -0.1
   * - router violations
     - n/a
     - 9,415
     - 9,419
   * - cell area with macros (um2)
     - 41,411
     - 41,576
     - 42,230

r2 differs from r1 by a hold margin of 12 ps in place of 5 and by buffers on
the input ports.

The sign-off timing groups on r1 (``--only slack,clocks,electrical,
parasitics,corners``):

::

  pass     clocks       16/16
  fail     slack        35/39
       fail hold/func/FF | -0.008399 ns (at least 0), ...intake.entries[1].data_q[251]$_DFF_P_/QN
                           to ...intake.intake_data[59]$_DFF_P_/SI; 71 of 63159 endpoints
  fail     electrical   12/13
       fail port_buffers | 36 ports meet logic with no buffer or pad between: haddr[0], ...
  fail     parasitics   0/3
       fail SS | 1 of 114525 loaded nets have no or partial parasitics (unrouted or open?): net7240
  setup_slack_ns 0.064  clock_latency_ns 0.262  clock_skew_ns 0.052  port_skew_ns 0.031

On r2 the hold miss fell to -5.2 ps over 55 scan-in endpoints, the open net
was gone, and two ports (``haddr[5]``, ``haddr[6]``) still lacked a buffer.

Causes still open after r2:

- Router violations. All but about 40 of the markers lie on the twelve rows
  of macro pin edges, and 5,183 involve VDD or VSS: the macros are turned by
  90 degrees, so their M4 pins face the channel across M4's direction, beside
  the macros' own M4 supply stripes. Putting vias inside the pins changed
  nothing. The plan's other arrangement, upright macros in pairs of columns
  facing a vertical channel, is the fix.
- Hold buffers. Of those added at the tree stage, 11,106 drive scan inputs,
  1,828 data inputs, 2,508 buffer inputs and 1,552 macro inputs. The chains
  are stitched by location before the tree, so neighbouring flops of one
  chain sit on clock leaves up to 60 ps apart. Stitching again in clock-leaf
  order after the tree is the fix.
- The macros were meant to be clocked about 10 ps ahead of the register mean
  and came out about 7 ps after it, because their buffer is slower than the
  script assumed.
