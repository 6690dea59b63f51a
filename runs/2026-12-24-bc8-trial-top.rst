Trial top of the eight-lane derivative (t1)
===========================================

Before the tile's ports are frozen we placed and globally routed the top
``antshrike_bc8`` with a trial view of the tile, to see whether the window
trunk's one-cycle hop from the south port register to tile 0 at the north
edge fits. Run ``make bc8-top-trial THREADS=4`` (``derivative/top/floorplan.tcl``
and ``derivative/top/trial.tcl``) on the first synthesis of both levels.

Trial views
-----------

``derivative/top/trial_views.py`` writes the tile's abstract and a budget
model from the tile's netlist and constraints: the outline (154.17 x 117.99
um), the trunk tap pins on M7 in the band (x 51 to 103 um of the tile) at its
north edge, the call chain pins on M5 east of the band, the rest on the west
edge, M1 to M6 blocked and M7 blocked outside the band. Each input must
arrive by its budget after the clock and each output leaves at the period
less its budget, so the top sees the tile only through the budgets of
``derivative/constraints/tile_interface.sdc``. Clocks are ideal and there is
no supply grid in this trial.

Floorplan
---------

=================================  =====================================
Top cells, scan size               1,111 um2
Taps (estimate over the core)      291 um2
Tile contents, four tiles          50,657 um2 (12,664 each)
Core                               165.89 x 506.25 um
Die                                170.21 x 510.57 um, 86,904 um2
West strip                         11.72 um
Channels, north to south (rows)    15, 15, 60 (hub), 15, 22
=================================  =====================================

The die is 1,096 um2 under the locked 88,000 um2.

Trunk hop
---------

The placer keeps every top cell off the tiles: 5,453 of the 10,908 cells sit
in the west strip, and the trunk's repeaters use the strip and the channels.
The first global route put single long nets over two tiles, which missed by
213 ps. One round of repair on the routed estimate brought the hop back:

============================  ======  ======  ======  ======
Trunk budget 600 ps, slack    tile 0  tile 1  tile 2  tile 3
============================  ======  ======  ======  ======
Placement                     +102.7  +114.8  +248.0  +365.1
Global route                  -212.7  -134.8  +119.0  +249.7
Global route, repaired         -14.5   +15.8  +194.0  +288.5
============================  ======  ======  ======  ======

The worst path to tile 0 arrives at 614.5 ps through eleven small
repeaters (INVx2 to INVx4 and BUFx2/BUFx3, mostly SLVT). An earlier run of
the same trial with a 560 ps budget reached +24.8 ps (arrival 535.2 ps)
after the same repair, so the arrival moves by about 80 ps with the
repair's target alone. The global route ends with one track of overflow.

Conclusion
----------

The hop fits in one cycle without the trunk station in the hub channel: the
top needs about 540 to 615 ps from the south port register to tile 0's pins,
and the tile is left 279 ps (budget 600 ps) for its pin-to-intake-register
fanout of two flops. We keep the window write latency of release 1.2.1 and
no fallback goes into the RTL. The top's flow will buffer the trunk by
script in each channel with larger repeaters rather than leave it to one
repair round. The trial also moved the call chain and scan budgets so that
each hop's two budgets add up to more than a period.

Not checked here: the tile's real pins and timing (the trial view stands in),
the clock tree, the supply grid, hold, detailed routing.
