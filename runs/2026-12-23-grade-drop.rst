Static drop of the 1.25 GHz grade
=================================

On release 1.0's database (r17) the grade ``antshrike_bc_g125`` fails the
static drop on ``VDD`` at 2.19% against the 2% limit. The worst point is the
row of output buffers in the south-east corner of the die. We traced about
half of its drop to the M8 and M9 mesh between the corner and the nearest
``VDD`` bumps, and the other half to the M1 and M2 rails and the M3 risers
around the buffers. M9 straps every 6 um per net instead of 8 bring the
grade to 2.015% on a copy of r17 whose M9 was rebuilt, and the 1.1 GHz
configuration from 1.94% to 1.78%. That is not enough: the grade still
misses the limit by 0.015 points. In the estimate, turning the bump
checkerboard's parity over as well takes the grade's worst rail from 11.1 to
9.9 mV, but that was not run in sign-off and the bump plan is unchanged.

Measurement on r17
------------------

Both configurations were run with ``signoff run ... --only
bench,power,ir`` on r17's ``eco.def`` (folders ``build/signoff/g125_ir_r17``
and ``build/signoff/g110_ir_r17`` of the ``drop`` worktree). The 1.1 GHz run
repeats s5.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz (``antshrike_bc``)
     - 1.25 GHz (``antshrike_bc_g125``)
   * - total power (mW)
     - 175.03
     - 198.05
   * - macros (mW), Liberty and the specification's macro power
     - 155.67
     - 176.52
   * - standard cells (mW)
     - 19.37
     - 21.53
   * - leakage (mW)
     - 5.40
     - 5.40
   * - ``VDD`` drop
     - 1.939% (12.2 mV at ``output6076``, (145.665, 2.43))
     - 2.194% (13.8 mV at ``output6076``, (145.665, 2.43)), fails
   * - ``VSS`` drop
     - 1.508% (9.5 mV at ``clock_macro_13``, (44.793, 320.76))
     - 1.709% (10.8 mV at ``clock_macro_13``, (44.793, 320.76))

The macro figure holds each macro's Liberty power (about 3.1 mW at 1.1 GHz
and 3.5 mW at 1.25 GHz) and the specification's 2.0, 3.0 and 1.5 mW, or
2.28, 3.41 and 1.71 mW in the grade. The Liberty part grows with the clock
as well, so nearly every term grows by 1.25/1.1 and the drop with them, from
1.94% to 2.19%. A figure of about 2.0%, from scaling only the
specification's macro power, does not hold.

The grade's log::

    fail drop/VDD: 2.1941 % (at most 2), 13.8 mV at output6076 (145.665, 2.43)

Estimate
--------

``flow/drop_estimate.tcl`` estimates the drop of both rails before
routing. It reads a placed database (or a DEF), the slow Liberty and the
grade's SDC, and estimates wires from the placement. Cell power comes from
the workload's activity, one rate and duty for each pin, read from the
activity file of a sign-off power run at the grade's period. Each macro gets
its Liberty power plus the specification's macro power for that grade.
M8 and M9 get 0.01 kohm/um, which is the 0.4 ohm a square of the kit's
M7. The sources are the chip's bumps on the integration notes' 40 um
checkerboard, each a 16 um square on M9. It is run in the layout tool with
the flow's environment::

    IN=build/flow/3_3_place.odb OUT=build/drop/estimate \
    ACTIVITY=build/signoff/g125_ir_r17/activity/activity.tcl \
    SDC=constraints/func_g125.sdc \
    MACRO_MW="fakeram_256x64 2.28 fakeram_256x128 3.41 fakeram7_256x32 1.71" \
    PLATFORM_DIR=... THREADS=1 laypnr -exit flow/drop_estimate.tcl

r17's placement stage is not kept, so the estimate ran on r17's
``eco.odb``, whose routed wires it does not read (signal parasitics come
from the placement). Each rail solves in about 3 s, the whole run in about
two minutes.

.. list-table::
   :header-rows: 1

   * - r17
     - Estimate
     - Sign-off
   * - power, 1.25 GHz (mW)
     - 197 (125 from Liberty, of which 105 in the macros; 176.52 in the macros with their added power)
     - 198.05
   * - ``VDD``, 1.25 GHz
     - 12.7 mV (2.02%), same corner
     - 13.8 mV (2.19%)
   * - ``VSS``, 1.25 GHz
     - 10.3 mV (1.63%) at ``lanes[0].u_lane.u_unary.u_sram`` (141.7, 405.0); 8.6 mV at ``clock_macro_13``
     - 10.8 mV (1.71%) at ``clock_macro_13``
   * - ``VDD``, 1.1 GHz
     - 11.2 mV (1.78%)
     - 12.2 mV (1.94%)
   * - ``VSS``, 1.1 GHz
     - 9.1 mV (1.44%)
     - 9.5 mV (1.51%)

The estimate finds the same worst ``VDD`` point and reads 8% low there. Its
mean drop is about half of sign-off's, because its bumps feed every M9 node
under the 16 um pad, where sign-off feeds one point on each strap. It is
good for ranking changes, and a figure near the limit still needs sign-off.

Where the drop builds up
------------------------

We set the resistance of one group of layers nearly to zero at a time in the
estimate (1.25 GHz, r17) and read the drop at the two sign-off worst points:

.. list-table::
   :header-rows: 1

   * - Made ideal
     - ``VDD`` at ``output6076`` (mV)
     - ``VSS`` at ``clock_macro_13`` (mV)
   * - none
     - 12.7
     - 8.6
   * - M1, M2 and V1 (rails)
     - 6.5
     - 3.4
   * - M3 and V2 (risers)
     - 7.2
     - 6.9
   * - V3 to V6, M4 to M6 (stacks)
     - 9.0
     - 7.0
   * - M7 and V7
     - 8.4
     - 7.5
   * - M8
     - 7.0
     - 6.7
   * - V8
     - 12.2
     - 8.3
   * - M9
     - 7.3
     - 6.3
   * - M8, V8 and M9 (mesh)
     - 6.9
     - 5.8

An ideal layer also spreads current sideways, so the savings overlap and do
not add up. Read together, they say that at the corner the mesh carries
about 5.8 mV and the rails and risers the rest. The V8 arrays carry little.

The south-east corner is far from ``VDD`` bumps. The checkerboard of four
columns puts ``VSS`` bumps at both east corners, so the nearest ``VDD``
bumps of the corner are about 61 um to the north (134.05, 62.1) and 55 um
to the west (94.05, 22.1). The current reaches the corner along M9 from the north and
along M8 from the west, and both layers carry a share of the same order:
M9 at 2.0 um every 8 um per net is 1.6 ohm a square over the die, and M8 at
1.44 um every 5 um is 1.4. The buffers themselves sit on the bottom row at
the east end of the rails, where the rails and risers add as much again.

The ``VSS`` worst point is a macro clock buffer (``clock_macro_13``) about
23 um from the nearest ``VSS`` bump, where the rails carry most of the
drop.

Fix
---

The fix is in the M9 straps. M9 carries no signals, so it leaves routing and
timing alone.

- M8 is already as wide as the spacing rules allow at its pitch: straps of
  1 um and wider need 1 um to their neighbours, and a ``VDD`` and a ``VSS``
  strap stand 2.5 um apart, so 1.5 um is the most. The M8 pitch must also
  divide the bump pitch, and 4, 8 or 10 um leave less metal.
- M9 is at its 2.0 um maximum (M9.W.5), so only more straps lower its
  resistance. At 6 um per net the straps of the two nets stand 3 um apart,
  exactly the 1 um space that wide M9 needs (M9.S.8), and M9 goes from 1.6
  to 1.2 ohm a square. The offset of 1.0 um keeps the outer ``VDD`` strap at
  144.16 um, over the corner's buffers.
- Cut pitch and via arrays between M8 and M9 are unchanged (0.114 um, the
  12 by 18 array of every crossing).

``flow/settings.tcl`` now has ``top_pitch 6.0`` and ``top_offset 1.0``, and
``flow/power.tcl`` takes the offset from it. The bump plan stays as the
integration notes give it, so ``checks/bump_sources.py`` keeps its defaults,
and the ``[power.sources]`` table stays the one of r17's straps until the
database is rebuilt with the new grid.

To judge the change without rerouting, a scratch script copied r17's
``eco.def`` with the ``VDD`` and ``VSS`` M9 straps, their M9 pins and the V8
arrays removed and put back at the new pitch (``build/drop/m9p6.def``).
It reuses r17's V8 array at every M8 crossing of the net, and stretches the
M8 straps of each net by up to 1 um so that the outer M9 straps land on
them. ``checks/bump_sources.py`` gave that copy's source table. Sign-off
read it through a copy of the shared configuration that names this DEF and
table (``build/drop/g125_m9p6.toml`` and ``g110_m9p6.toml``).

.. list-table::
   :header-rows: 1

   * - Drop
     - r17, estimate
     - r17 with M9 at 6 um, estimate
     - r17, sign-off
     - r17 with M9 at 6 um, sign-off
   * - ``VDD``, 1.25 GHz
     - 12.7 mV
     - 11.1 mV
     - 13.8 mV (2.19%)
     - 12.7 mV (2.015%), same point, fails
   * - ``VSS``, 1.25 GHz
     - 10.3 mV
     - 9.4 mV
     - 10.8 mV (1.71%)
     - 10.0 mV (1.588%), same point
   * - ``VDD``, 1.1 GHz
     - 11.2 mV (1.78%)
     - 9.8 mV
     - 12.2 mV (1.94%)
     - 11.2 mV (1.781%), same point
   * - ``VSS``, 1.1 GHz
     - 9.1 mV (1.44%)
     - 8.3 mV
     - 9.5 mV (1.51%)
     - 8.83 mV (1.401%), same point

The sign-off figures with the new straps are from
``build/signoff/g125_ir_m9p6`` and ``build/signoff/g110_ir_m9p6``; the power
was the same as on r17 (198.05 and 175.03 mW). The grade's log::

    fail drop/VDD: 2.0151 % (at most 2), 12.7 mV at output6076 (145.665, 2.43)

Sign-off gained 8% at the corner where the estimate gained 13%, so the
estimate overstates the mesh's share. The 1.1 GHz configuration is thicker
than release 1.0 on both rails.

Bump parity
-----------

With M9 at 6 um, the estimate was repeated with the checkerboard turned
over (``VDD`` where row and column add up odd), which puts ``VDD`` bumps at
both east corners and ``VSS`` bumps at both west ones:

.. list-table::
   :header-rows: 1

   * - 1.25 GHz, M9 at 6 um, estimate
     - ``VDD``
     - ``VSS``
   * - bump plan of the integration notes
     - 11.1 mV
     - 9.4 mV
   * - parity turned over
     - 9.0 mV
     - 9.9 mV

The worst rail falls by 1.2 mV, 11%. At sign-off's ratio to the estimate
that would be about 10.3 mV on ``VDD`` and 10.6 mV on ``VSS``, but this is a
projection only. The change asks the chip for a different bump plan of the
same pitch and count, so the integration notes, the bump script's parity and
the source table would change with it.

Open and unchecked
------------------

- The grade still fails the drop on ``VDD`` (2.015%) with the M9 change
  alone. The turned parity, or a riser at the core's east edge, is the next
  step, and needs a sign-off ir run each.
- The grid of ``flow/power.tcl`` was not rebuilt by pdngen. The changed
  DEF only follows our reading of how pdngen places the straps (the first
  ``VSS`` strap's centre at the core's edge plus the offset, ``VDD`` half a
  pitch later), which holds for r17's straps. The flow has to be run from
  the power stage, and sign-off's grid, routing, drc and ir checks run on
  the new database, before the fix counts. The ``[power.sources]`` table
  must then be generated again from the final DEF.
- The M8 straps stretched by up to 1 um in the changed DEF are not what
  pdngen would draw, and the V8 arrays there were not checked against the
  deck. No DRC ran on the changed DEF.
- The corner's local part (rails and risers, about half of its drop) is
  unchanged. A riser pair at the core's east edge would take M3 tracks from
  the port wiring and was not tried.
- No other bump pitch was tried.
- The estimate stops on an activity line that it cannot read; it was seen
  to do so once on a file with a broken line (``build/drop/bad.log``).
- The estimate reads activity from a sign-off power run rather than from its
  own simulation, so it cannot run before the first sign-off of a netlist.
  The activity names the final netlist's pins, so it runs on the ECO
  database with the routed wires ignored, not on the placed one, whose
  netlist lacks the tree and the hold cells.

On the new database (r18)
-------------------------

The flow was run again with the M9 change (run r18, record
``2026-12-23-grade-closure.rst``), so pdngen drew the new straps and sign-off
checked them: grid, routing, drc and lvs pass in s7 and s8. The bump table
was generated again from r18's DEF. r18's placement also differs from r17's
(it was closed at 800 ps), and its drop is lower than the rebuilt r17 copy's.

.. list-table::
   :header-rows: 1

   * - Grade
     - Estimate, ``make drop-estimate`` on r18 (VDD, VSS)
     - Sign-off ir on r18 (VDD, VSS)
   * - 1.1 GHz
     - 1.30%, 1.26% (activity of s7)
     - 1.49% at ``clkbuf_3_1_0_clock_tap_4_out``, 1.24% at ``clock_macro_3`` (s7)
   * - 1.25 GHz
     - 1.47%, 1.43% (activity of s8)
     - 1.68% at ``clkbuf_3_1_0_clock_tap_4_out``, 1.41% at ``clock_macro_3`` (s8)

The estimate reads VDD about 0.2 points under sign-off in both grades and
VSS about equal, so a VDD estimate near 1.8% would be the warning sign. Before the M9 change g1, the same placement with r17's grid, read
1.91% on VDD at 1.25 GHz in sign-off, so the bump parity was not changed.
