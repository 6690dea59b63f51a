Release 2.0: the derivative's drop, sign-off and release build
==============================================================

Run t6 changed both levels' supply and the top's clock, and closed the
tile's whole sign-off (s15). s16 is the release build, ``make signoff-2.0
RECORD=1`` from a clean clone of ``cddc83e`` (section Release build).

Tile drop
---------

On t5 the tile alone dropped 2.35% on ``VDD`` and 3.11% on ``VSS``, fed at
the 422 points where the top's M8 straps cross its spines. The worst points
were under the M7 band, at the metric stores and the window buffer column,
which draw about 36 mA of each rail's 89 mA. Their current crossed up to
36 um of M6 to the nearest spine. Wider M6 straps do not help enough: in a
trial on t5's database, collectors three times as wide over the band still
gave 1.98% on ``VSS``, and the deck allows M6 straps of at most 0.64 um.

Each trunk tap pin's track is free over the tile's body, because the top's
wire of the bit runs on the next track and steps onto the pin at the edge.
t6 puts a minimum-width M7 supply line on every other pin's track inside the
core, 132 lines, ``VDD`` and ``VSS`` in turn, as tile pins. The top's M8
straps land on them with an M7 to M8 via wherever they cross, and each line
meets every M6 collector of its net. A first version with a line on every
pin's track left the top's hold buffer chains that cross a tile no track of
their own, and the top routed with 28 violations (shorts with the buses'
wires). With every other track the top routes with none.

.. list-table::
   :header-rows: 1

   * - Tile, fed at the top's M8 landings
     - ``VDD``
     - ``VSS``
     - Source points (``VDD``/``VSS``)
   * - t5, spines only
     - 2.35%
     - 3.11%
     - 230/192
   * - t6, spines and band lines (s15)
     - 0.58% (3.68 mV at lane 1's unary table)
     - 0.99% (6.22 mV at a clock leaf buffer beside the pair table)
     - 1,748/1,776

The grid and abstract checks of the tile's flow take the lines from the
frame (``derivative/flow/tile_frame.tcl``), and the frame's failing twins
(``make tile-frame-bad``) still fail.

Top clock
---------

On t6's first top run the flat clock skew over both levels was 62.8 ps,
over the 60 ps limit, set by two scan lockup latches at 291.0 ps while the
configuration bus registers stood at 353.9 ps. The top's ECO now gives
every top register clock pin that is more than 55 ps ahead of the top's
latest a BUFx2 of its own. Two pins were lifted::

    eco: top registers from 261.5 to 324.3 ps, 2 clock pins lifted
    flat timing: core_clk at 40115 register and SRAM clock pins of both levels: min 302.9 ps, max 353.9 ps, skew 50.9 ps
    flat timing: func slow setup worst slack 18.7 ps
    flat timing: func fast hold worst slack 8.0 ps

Tile sign-off (s15)
-------------------

``signoff run signoff/bc_lane_pair.toml --record`` on t6 in the working
tree::

    SIGNOFF PASS bc_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +9.0 ps and hold +6.6 ps (the flow's own extraction read +7.3 and
+8.0 ps), 55.98 mW, drop 0.99%. Its mutants passed with one survivor in
``normalize3``, which ``make check-normalize3-max1`` now proves harmless
(record ``2026-12-24-bc8-mutants.rst``).

Top, before its whole run
-------------------------

On t6 the top passed, in runs of a few checks each (``build/signoff/bc8_pre``
and others): size, equiv, structure, crossings, placement, macros, grid,
routing, corners, parasitics, slack (setup +54.8 ps and hold +8.8 ps by the
tile's Liberty), clocks, electrical, sdc, constrained and exceptions;
coverage and mutants (two survivors, both settled by the tests of the
mutants record); lvs. Two checks failed.

**drc** failed M4.W.3 ("M4 vertical width may not be an even integer
multiple of its minimum width") at 6,466 places in 72 of the 188 windows it
ran. Every marker lies on one of the tiles' SRAMs: they are the 0.12 x
0.096 um M4 ends of the tile's macro grid vias on the SRAMs' M4 supply pins.
At the tile's own level the deck draws the SRAMs' pins, the via ends merge
with them, and the tile passes on the same layout. At the top the fakeram
cells nested in the tile's layout are left empty. This is a fault of the
check at a hierarchy, so it stands in ``signoff/pending`` with a 'tool:'
reason, and ``make bc8-drc-nested`` (with a failing twin) checks instead
that every M4.W.3 marker of the top's run lies on a tile's SRAM. Release
2.0.1 found the diagnosis wrong: the via ends break the rule wherever the
SRAMs' metal is not drawn, and the tile now draws them 72 nm tall (record
"Release 2.0.1: drc at the top and the drop of both levels").

**ir** failed with the flat block's 40 um bump array: 2.02% on ``VDD`` and
2.32% on ``VSS``, both at the tiles. Sign-off draws each tile's current
(55.98 mW, from s15) at the middle row of the tile's M7 pins: all 88.9 mA of
tile 0's ``VSS`` enter at 148 M7 nodes at y = 443.475 um, the tile's centre
line, so the thin band lines and the spines carry it along their length to
the nearest M8 straps. With the bumps on a 30 um pitch (16 um pads, the
same checkerboard) the top passes; that array is now the derivative's
(``make bc8-bump-sources``) and the integration notes state it. Its figures
are those of the release build below.

Both levels' drops add. The top's worst point with the 30 um array is a
cell of the north channel, and the tile's own drop is 0.99%, so the drop of
both levels together is over 2%. This stays in ``signoff/pending`` as a
miss of the project's own (``derivative:drop-of-both-levels``).

Hold against sign-off's extraction
----------------------------------

Release 1.2's thin margin comes from sign-off's extraction adding the rules'
M5-under-M7 diagonal capacitance to the clock trunk, which the flow's
extraction leaves out (record "Hold margin of release 1.2: the trunk's
extraction difference"). The derivative has no clock trunk on M7: the top's
clock runs from its root to each tile's ``core_clk`` pin in the channels,
and the tile's tree stays under M7. The flow's and sign-off's hold figures
on t6 agree within 1.4 ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's extraction (FF)
     - Sign-off
   * - tile ``bc_lane_pair``
     - +8.0 ps (ECO stage)
     - +6.6 ps (s15)
   * - top ``antshrike_bc8``, by the tile's Liberty
     - +9.1 ps (ECO stage)
     - +8.8 ps (bc8_pre)
   * - both levels flat (``make flat-timing``)
     - +8.0 ps
     - not judged by sign-off

The flat figure uses the flow's extraction of each level, each tile's under
its instance path; its worst endpoint is a scan input inside tile 0
(``lanes[1].u_station.out_hdr``).

CI
--

``.ci/run`` with an empty ``HOME`` in a clean clone of ``32ce05e`` passed
in 744 s, with four single-thread analyses of the top's drop running beside
it. It runs lock, design and bench of release 1.2's RTL, of ECO 1's patched
RTL and of the derivative, the derivative's RTL proof against release
1.2.1's, and both levels of the derivative through detailed routing to
their ECO databases and views, with both levels' early checks, the
floorplan and scan rules and both levels' final netlist equivalence.

Release build
-------------

s16 ran ``make signoff-2.0 RECORD=1`` in a clean clone of
``cddc83e``, started there and not brought forward. It took 6,404 s and
exited 0::

    tile sources: signoff/bc_lane_pair.toml holds the sources of build/bc8/top/eco.def
    bump sources: signoff/antshrike_bc8.toml holds the bumps of build/bc8/top/eco.def
    scan shift: PASS, 16 chains, 2773 shift cycles
    XCHECK PASS 80 call beats, 31135 core cycles
    vt share: PASS
    flat timing: PASS func slow
    flat timing: PASS func fast
    flat timing: PASS shift slow
    flat timing: PASS shift fast
    SIGNOFF PASS bc_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN antshrike_bc8 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    nested macros: PASS, all 6466 M4.W.3 markers lie on the 10 SRAMs of the four tiles
    nested macros: FAIL 1 of 21 M4.W.3 markers lie on no SRAM of a tile

The latency check, floorplan rules and both levels' final netlist
equivalence passed as well, and the flat timing repeated t6's figures
exactly (setup +18.7 ps, hold +8.0 ps, skew 50.9 ps). The top's ``levels``
check read the tile's PASS, and ``goals`` passed (296.25 calls per lane and
2,370 per 1000 cycles, die 86,903 um2). Its figures and the tile's, the
same as s15's, are the rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (s16)
     - Tile
     - Top
   * - setup, hold (sign-off)
     - +9.0 ps, +6.6 ps
     - +54.8 ps, +8.8 ps (the tile by its Liberty)
   * - power
     - 55.98 mW
     - 233.7 mW with the tiles
   * - drop ``VDD``, ``VSS``
     - 0.58%, 0.99%
     - 1.62%, 1.74% (30 um bumps)
   * - port register skew (core_clk, SS)
     - within the check
     - 26.6 ps of 45.5 ps
   * - router violations, drc
     - 0, pass
     - 0, M4.W.3 at 6,466 places on the tiles' SRAMs (pending, tool)

Not run: a read-back of the top's views, and any analysis of dynamic drop
or electromigration. The drop of both levels together stays over 2%.
