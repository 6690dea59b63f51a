Power grid rework
=================

The first whole sign-off (s1, on r3) failed the static drop at 3.62% on VDD
and 5.57% on VSS, and four DRC rules on the grid's via stacks. Grid g2
clears the four rules and brings the drop to 1.63% on VDD and 2.14% on VSS.
VSS still misses the 2% limit, and neither rail reaches the 1.6% that we
want to keep for the ECO and the revised RTL.

All runs here use the netlist of r3 (before the revised RTL) in
``build/flowP``.

Cause
-----

We ran the flow's ``analyze_power_grid`` on r3's final database with the
instance powers of s1 (175 mW, of which 156 mW is in the 30 macros), the
sources at the bump points of the sign-off configuration, and 0.01 kohm/um on
M8 and M9. It gave 23.1 mV at s1's worst VDD cell (s1: 22.8 mV at (61.6,
308.6)). Setting one group of layers to nearly zero resistance at a time
shows where the drop builds up:

.. list-table::
   :header-rows: 1

   * - Layers made ideal (r3 grid, VDD)
     - At s1's worst cell (mV)
     - Mean of all cells (mV)
   * - none
     - 23.1
     - 8.6
   * - M1, M2 and V1 (rails)
     - 11.4
     - 8.3
   * - M3 (risers)
     - 16.8
     - 8.5
   * - M8, M9 and V8 (mesh)
     - 15.7
     - 1.5
   * - V3 to V7 (riser stacks)
     - 20.8
     - 7.6
   * - M5 (macro stripes)
     - 21.0
     - 6.8

So the mesh carries most of the drop over the die, and the rails and the
sparse risers add a local part near busy rows (clock buffers). Each riser
stack had a single V5 cut, about 15 ohm from M3 to M8.

VSS had a second cause that only the sign-off model shows. Its current file
has each VSS source driving 8.4 mA along 4.8 um of its M9 strap before the
current reaches a VSS M8 crossing, about 10 mV. The VSS M8 straps lay 2 um
below and 6 um above the bump rows, while the VDD straps lay 2 um above
them. Over the whole die s1's VSS voltages sit 6 to 12 mV above those of the
flow analysis, which models the source differently.

The DRC markers come from the stacks that pdngen builds from a thin M3 riser
or M5 stripe straight to the 1.6 um M8 straps. Their M4 and M6 pads were as
tall as the M8 strap (over 0.48 and 0.64 um across the layer), and the V6
cuts stood 34 nm apart.

Fix
---

Grid g2 (``flow/power.tcl``):

- M8 straps of 1.44 um every 5 um per net, phased from the bump rows so
  that every row has a VDD strap just below its centre and a VSS strap just
  above. The M8 pitch must divide the 40 um bump pitch, and the script stops
  if it does not.
- M9 straps widened to 2.0 um at the old centres, so the bump points of
  the sign-off configuration are unchanged.
- M3 risers every 5.4 um per net instead of 10.8.
- M6 straps (0.288 um, between the M8 straps) fed by the risers, and M7
  straps (0.544 um every 10.8 um per net, halfway between a VDD and a VSS
  riser), joined to M8. pdngen leaves both out over the macros, so the buses
  over the macro columns keep M7.
- Via stacks with cuts 0.08 um apart, five rows at most on the riser
  stacks and six on the macro stacks, and 0.34 by 0.08 um on V6 between the
  M6 and M7 straps.
- Macro stripes on M5 every 2.5 um per net instead of 5.

Grid g3 added 0.544 um M6 straps and M7 every 5.4 um. It gained 0.5 mV on
VSS in the flow analysis for 30% more first-route overflow, so g2 was taken
to GDS.

Results
-------

Global route, same netlist and scripts. The drop is the flow analysis on the
global-route database, worst cell and worst macro pin in mV.

.. list-table::
   :header-rows: 1

   * - Grid (folder)
     - First-route overflow (tracks)
     - Final overflow
     - Die over 100% of detailed-route capacity
     - Wire length (um)
     - WNS / hold (ps)
     - VDD cell / macro
     - VSS cell / macro
   * - g0, r3's grid (``build/flowP/base``)
     - 2,545
     - 0
     - 0.0%
     - 1,089,614
     - +39.6 / +7.4
     - 20.1 / 29.1
     - 26.0 / 24.9
   * - g1, M8 phase and risers only
     - 9,535
     - 0
     - 1.0%
     - 1,184,553
     - +55.1 / +8.0
     - 12.2 / 23.4
     - 16.3 / 18.3
   * - g2 (``build/flowP``)
     - 12,336
     - 0
     - 1.4%
     - 1,196,204
     - +43.1 / +7.6
     - 9.8 / 13.5
     - 14.7 / 15.5
   * - g3, wider M6 and denser M7
     - 16,053
     - 0
     - 1.8%
     - 1,184,928
     - +55.7 / +8.7
     - 9.8 / 13.3
     - 14.2 / 14.9

g2 routed with no violations. Its final stage reads +45.2 ps of setup and
-7.3 ps of hold, and the ECO stage +17.2 and +2.4 ps at the slow corner.

Sign-off on the ECO database of g2 (``build/flowP/antshrike_bc.toml``):

.. list-table::
   :header-rows: 1

   * - Check
     - s1 (r3)
     - g2
   * - ir, VDD
     - 3.62% (22.8 mV)
     - 1.63% (10.3 mV at the clock trunk root, (4.0, 221.1))
   * - ir, VSS
     - 5.57% (35.1 mV)
     - 2.14% (13.5 mV at ``lanes[3].u_lane.u_unary.u_sram``, (141.7, 185.2))
   * - drc, V6.S.1-2-3 / M6.W.2 / M4.W.2 / V7.M7.EN.1
     - 9,447 / 331 / 276 / 47
     - 0 / 0 / 0 / 0
   * - drc, markers in rules that stock blocks break too (not judged)
     - 65,066 in 13 rules
     - 126,018 in 15 rules
   * - grid, routing
     - pass
     - pass

The grid, routing and drc figures are from ``build/flowP/signoff_C``
(``--only ir,grid,drc,routing``). Its ir check could not run, because the
workload bench on main now expects the revised RTL's initial credits and
fails on this netlist. The ir figures are therefore from
``build/flowP/signoff_C_ir`` (``--only ir``), run from an export of commit
89e4082, whose bench matches the netlist.

The sign-off VSS field now agrees with the flow analysis within about 1 mV,
so the source offset of s1 is gone. What is left on VSS is the spreading
from the bumps: the checkerboard puts VDD bumps at the four corners of the
die, and the east macro columns and the north-east corner are 35 to 60 um
from the nearest VSS bump. With the mesh made ideal, the flow analysis gives
5.0 mV at the north-east corner against 14.7.

Open and unchecked
------------------

- VSS fails 2% by 0.14 points, and neither rail meets 1.6%.
- A bump plan with four 40 um columns from 14 um (in place of three from
  34 um) gave 11.7 mV on VDD and 8.4 mV on VSS in the flow analysis on g2.
  This was not run in sign-off, and the bump plan is unchanged.
- M8 straps wider on VSS than on VDD (for example 1.8 and 1.2 um) were not
  tried.
- The stock-rule markers nearly doubled, mostly V7.M8.AUX.2 (6,426 to
  55,927) on the wide V7 arrays under M8, and V6.M7.AUX.2 (2,416) is new.
  Sign-off does not judge them. The deck ran on 135 of 675 windows, as
  in s1.
- Wire length at global route is 10% above g0, because signals detour
  around the denser stacks.
- Only ir, grid, drc and routing were run on g2. Timing, LVS and the other
  groups were not, and the revised RTL was not taken through this grid.
- s1 counts each macro's Liberty power (about 3.1 mW) and then adds the
  specification's macro power on top, 175 mW in all. Both runs here use the
  same figures, and whether both terms belong in the total was not examined.
