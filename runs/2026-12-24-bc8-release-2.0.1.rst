Release 2.0.1: drc at the top and the drop of both levels
=========================================================

Release 2.0 (s16) left the top open on drc's M4.W.3 at the tiles' SRAM
pins, listed as a fault of the check, and the drop of the two levels
together over 2%. Run t7 changed the tile's macro grid vias and the top's
risers, and s17 is the release build of 2.0.1, ``make signoff-2.0
RECORD=1`` from a clean clone of ``e769a99`` (section Release build).

M4.W.3 at the top
-----------------

The tile's macro grid joins each SRAM's M4 supply pins to M5 stripes with a
two-cut via, ``VIA45_1_2_58_58``. The grid generator draws the via's M4 pad
as tall as the pin, 96 nm, four times M4's 24 nm width, and M4.W.3 forbids
an even multiple of the minimum width. In the tile's own run the deck draws
the SRAMs' pins, the pads merge with them, and the deck sets the SRAMs'
metal aside. At the top the SRAM cells inside the tile's layout are empty,
so each of the 7,631 pads stood alone, and the deck marked 6,466 of them on
the windows that it ran. The pending row called this a fault of the check.
The check reads the GDS as it is, though, and in the GDS the pads do stand
alone, because the kit's SRAMs have no layout. The fix belongs in the
tile's grid.

The tile's grid stage now redraws every supply via whose M4 pad is an even
multiple of 24 nm with the pad shortened by 24 nm at the top, to 72 nm on
the 24 nm grid, enclosing the cuts by 12 nm (the deck asks 11). It refuses
any such pad that remains, and its twin, a frame that keeps the generator's
pads, fails with ``7631 of VIA45_1_2_58_58 with a 96 nm pad`` (``make
tile-frame-bad``, now in the release target)::

    power: 7631 supply vias redrawn with shortened M4 pads (VIA45_1_2_58_58); none keeps an M4 pad of an even multiple of 24 nm

On the first top over the redrawn tile, ``signoff run --only drc`` passed
(188 of the die's 936 windows, 695 s) and reported that nothing fails under
the pending row, so the row and the check that stood in for it
(``bc8-drc-nested``) were removed.

Drop of both levels
-------------------

Sign-off judges each level alone. At the top it draws each tile's whole
current at the middle row of the tile's M7 pins (in s16's current files
each pin carries its share to a node at that row), so the top's figure at
a tile (1.62% in s16) and the tile's own (0.99%) add up to more than any
cell sees. ``make bc8-flat-drop``
(``derivative/checks/flat_drop.tcl``) lays each tile's supply wires, vias
and powered cells into the top at the tile's place and orientation, gives
every cell of both levels the power of its level's sign-off run (the
``power/instances.tsv`` tables) and each of the tile's SRAMs the statement
of work's macro power, and feeds the grid from the top's sign-off bumps,
each a 2 um square, the M9 strap's width. The sheet resistances are the
platform's per-micron figures at each layer's minimum width; M8, M9 and V9,
which the platform leaves out, take M7's and V8's. Its twin reads the top's
powers tripled and fails.

On s16's databases and powers the flat analysis gave:

.. list-table::
   :header-rows: 1

   * - Top's M3 risers (s16 databases and powers)
     - ``VDD``
     - ``VSS``
     - Worst place
   * - sixteen call chain pins, 5.376 um (release 2.0)
     - 1.92% (12.08 mV)
     - 2.01% (12.63 mV)
     - the feedthrough's north registers and a clock leaf buffer above tile 0
   * - twelve pins, 4.032 um
     - 1.52% (9.59 mV)
     - 1.61% (10.15 mV)
     - the same registers
   * - eight pins, 2.688 um
     - 1.29% (8.16 mV)
     - 1.28% (8.09 mV)
     - inside the tiles

The worst cells are the top's own: the 257 feedthrough input registers and
their output gates in the 8 um north channel above tile 0, which toggle
with every beat. The worst cell inside a tile saw 1.29% on either rail with
the old risers, so the top's grid in the channel, not the tiles, set the
figure. Each experiment rebuilt the top's grid alone on a copy of s16's
database with its signal wires removed, with the unchanged grid script
first, which gave s16's figure again. Eight pins leave 1.15 um between two
risers' keep-outs, narrower than a scan flop (``SDFHx1``, 1.35 um), and the top's bus stage found
no place for ``u_feedthrough.north_data[0]`` in the north channel. Twelve
pins leave 1.82 um. t7 takes twelve.

Run t7
------

Both levels were rebuilt with the two changes. The tile's route and ECO
ended with 0 router violations (the flow's slack +18.3 ps setup at the slow
corner, +7.1 ps hold at the fast one), and the top's with 0 violations
(+74.9 and +8.0 ps). s17 rebuilt both to the same figures. The
tile's supply sources and the top's bumps in the sign-off configurations
still matched the top's DEF.

Release build
-------------

s17 is ``make signoff-2.0 RECORD=1`` in a clean clone of ``e769a99``,
started there and not brought forward: 6,760 s, exit 0. The layout of both
levels, the views and the hand-off package took about 6 minutes; the
tile's sources and the top's bumps matched the configurations, the frame
twins failed as they must (the untrimmed vias among them), and the own
checks, flat timing and proofs passed. Then::

    SIGNOFF PASS bc_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS antshrike_bc8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat drop VDD: pass 1.687% (at most 2), 10.62 mV at clkbuf_leaf_25_core_clk (90.0180, 505.1700), 430424 pins
    flat drop VSS: pass 1.646% (at most 2), 10.37 mV at _09619_ (83.7540, 503.8200), 430424 pins

and the flat drop's twin, on tripled top powers, failed at 4.60% and 4.65%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (s16)
     - Release 2.0.1 (s17)
   * - tile, sign-off setup / hold
     - +9.0 / +6.6 ps
     - +29.7 / +4.7 ps
   * - top, sign-off setup / hold (tiles by their models)
     - +54.8 / +8.8 ps
     - +69.5 / +8.1 ps
   * - flat timing setup / hold
     - +18.7 / +8.0 ps (t6)
     - +48.1 / +7.8 ps
   * - clock over both levels (flat timing)
     - 302.9 to 353.9 ps, skew 50.9 ps (t6)
     - 293.9 to 346.7 ps, skew 52.8 ps
   * - top's port registers from the mean arrival
     - 26.6 ps (at most 45.5)
     - 20.8 ps
   * - drc at the top
     - M4.W.3 at 6,466 places (pending, 'tool:')
     - pass
   * - drop, tile alone (sign-off)
     - 0.58% / 0.99%
     - 0.58% / 1.05%
   * - drop, top alone (sign-off)
     - 1.62% / 1.74%
     - 1.60% / 1.62%
   * - drop, both levels flat (``make bc8-flat-drop``)
     - 1.92% / 2.01% (analysed afterwards on s16's databases)
     - 1.69% / 1.65%
   * - power
     - 233.7 mW, 55.98 mW a tile
     - 233.6 mW, 55.93 mW a tile
   * - SLVT share, both levels
     - 5.64% (t6)
     - 5.46%
   * - top cell area (sign-off)
     - 2,053.7 um2
     - 1,998.2 um2

The top's own sign-off figure at the tiles hardly moved, because it comes
from the tiles' current drawn at their pins' middle row; the flat figure
fell under the limit because the north channel's grid is denser. The flat
figure on s17 (1.65% on ``VSS``) is a little over the same analysis of the
twelve-pin grid on s16's databases (1.61%): the top was placed and routed
anew, and its worst cell moved to another clock leaf buffer in the same
channel. The tile's hold margin in sign-off fell to +4.7 ps in the rebuilt
tile; flat timing, with both levels' wires, reads +7.8 ps.

The rows of both levels in ``runs/signoff.csv`` are s17's.

Views read-back
---------------

``make bc8-check-views`` was written after the release commit, so s17 did
not run it. Its script (``derivative/checks/read_views.tcl``) was run by
hand on s17's views, one session a part. Both abstracts read with the
kit's technology as BLOCK macros whose signal pins are exactly their
netlists' port bits (810 for the tile, 1,047 for the top), with ``VDD``,
``VSS`` and obstructions on M1 to M7. Each corner's model has a pin for
every port bit, and the largest clock-to-output delay from ``core_clk``
falls from corner to corner as it should, so no model took another
corner's delays:

.. list-table::
   :header-rows: 1

   * - Model
     - slow
     - typical
     - fast
   * - ``bc_lane_pair``
     - 456.3 ps
     - 321.4 ps
     - 249.8 ps
   * - ``antshrike_bc8``
     - 569.2 ps
     - 432.9 ps
     - 355.6 ps

Its twin, the tile's slow model read in place of its fast one, fails with
"the fast model's clock to output 456.3 ps is not clearly under the slow
model's 456.3 ps".

Releases 1.2 and 1.2.1
----------------------

``make eco1-start`` in a clean clone of ``e769a99`` rebuilt release 1.2's
ECO DEF in 509 s, and its checksum matched ``eco/start.sha256``. ``make
eco1`` on it then made ECO 1 with 0 router violations, and its
``eco1.def`` has the same SHA-256 (``7b40766e0b98...``) as the copy left in
the working build by an earlier session. Neither release's sign-off was run
again.

CI
--

``.ci/run`` in a clean clone of ``bc7f774`` with an empty ``HOME`` failed
after 9 minutes: sign-off's design and bench of ``antshrike_bc_eco1`` and
``antshrike_bc8`` found no files. The derivative's layout target starts a
make of its own, which remade ``build/eco1/src`` at the same time as CI's
make and removed it while the benches read it. The layout target now
depends on the derivative's sources, so they are made once, first. A clean
clone of ``ef950c8`` then passed in 904 s::

    ci: exit 0 after 904 s

Not run
-------

* Dynamic drop and electromigration. The flat analysis writes no currents
  per bump; the integration notes' per-bump currents are from s17's
  sign-off, which draws the tiles' current at their pins' middle row.
* The flat analysis was not run with the tiles as macros, to compare it
  with sign-off's own figure on one level. It takes sheet resistances from
  the platform's per-micron figures, and M8, M9 and V9 from M7 and V8.
* ``make bc8-check-views`` is not in the release target at ``e769a99``; it
  ran by hand on s17's views. It does not time the top's model against its
  budgets.
* The tile's clock insertion, 209.2 ps mean at the slow corner, is still
  over the plan's aim of about 150 ps.
