The derivative's own checks over both levels
=============================================

Release 2.0 is signed off as a hierarchy, so the project's own checks of the
flat block (scan shift, latencies, four-state run, SLVT share, floorplan
rules and equivalence) have to see the tile and the top together.
``derivative/bc8_checks.mk`` holds them as ``bc8-check-scan``,
``bc8-check-latency``, ``bc8-xcheck``, ``bc8-check-vt``,
``bc8-check-floorplan`` and ``bc8-final-equivalence``, each with a ``-bad``
twin that must fail. They read the final files of both levels as they stand
and never rebuild a layout stage: a missing file stops a check with its
name, and every check writes the checksums of what it read into
``inputs.sha256`` beside its logs in ``build/bc8/checks``.

How the checks see both levels
------------------------------

The top's layout netlist instantiates the tile four times as the module
``bc_lane_pair``, which the tile's layout netlist defines. The scan check
reads both files and flattens them, so that a chain can be followed from the
top's ``scan_in`` port through the top's own segment and on through tiles 0
to 3 to ``scan_out``. It then shifts a random pattern through all 16 chains
in the simulator, from X and without timing, as the flat block's check does.
Beyond the flat check it requires that every chain runs through the top and
the four tiles in that order, takes the same number of flops in each tile,
and has exactly one lockup latch, on the launching clock, wherever it passes
between ``hclk`` and ``core_clk`` flops. The clock of each flop is found by
tracing its clock pin back through buffers and clock gates, across the
tile's ``core_clk`` pin, to a clock port.

The latency probe runs the bench's directed test on the RTL and on both
netlists together (``-D NETLIST``), and the two runs must print the same
window write latency for every lane and the same FIGURE lines. The probe's
netlist taps in ``derivative/tb.patch`` name registers such as
``\tiles[0].u_tile .\lanes[0].u_station.out_valid$_SDFF_PP0_``, and every one
of the twelve names is present in the tile's layout netlist, so the probe
needed no change.

The SLVT share counts the top's cells and the tile's cells once for each of
its four instances. The floorplan check is a layout-tool script on the top's
ECO database. The utilization takes both levels' contents in um2 from their
netlists: at the start, the top's and the tile's synthesis with every flop at
scan size plus the taps of both levels, as the floorplan sized the core; now,
the top's cells without fill plus four times the tile's final cells and
SRAMs.

Equivalence is proved level by level. The tile's layout netlist is proved
against the tile's RTL, guided by the stages of a second synthesis that must
equal ``build/bc8/tile/1_synth.v`` byte for byte. The top's layout netlist
is proved against the top's synthesis netlist (``build/bc8/top/1_synth.v``),
with ``bc_lane_pair`` a black box in both designs, so the four tiles are
compared at their pins. In both proofs ``scan_en`` is held at 0 (and
``test_mode`` at the top) and ``scan_out`` is left out. Both copies of the
top also tie the tiles' ``scan_in`` pins low: in the layout the chains pass
through the top's own flops before tile 0, so these box pins differ from
the synthesis netlist's by design.

What was run
------------

Every target and its twin ran once more, one after the other, at commit
``3842007`` (the floorplan's twin with its utilization case at the next
commit) with ``make -f Makefile -f derivative/bc8_checks.mk`` (the
Makefile does not include the file yet). The simulator and the equivalence
checker ran at three threads, the four-state run at four. Logs are in
``build/bc8/checks/logs`` and the runs' own files in
``build/bc8/checks/<check>``. All checks read the same files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 12 digits)
   * - ``build/bc8/top/views/antshrike_bc8.v``
     - ``38239321a12a``
   * - ``build/bc8/tile/views/bc_lane_pair.v``
     - ``5c9be71b5b5f``
   * - ``build/bc8/top/eco.odb``
     - ``aa8ac3862c6a``
   * - ``build/bc8/top/1_synth.v``
     - ``0d21d5f9a9cf``
   * - ``build/bc8/tile/1_synth.v``
     - ``69064cca6719``

The tile and the top were being rebuilt by their own flows during the day.
The top's database (07:52) was placed with a snapshot of the tile's abstract
whose checksum equals the tile's current LEF, while the tile's netlist was
written at 08:00. The checks judge these files and no later ones.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Figures
     - Time
   * - ``bc8-check-scan``
     - passes
     - 40,259 scan flops (2,379 in the top, 9,470 in each tile); 3 chains of 2,517 and 13 of 2,516 flops; tile segments of 592 flops (591 in chains 14 and 15); 10 lockup latches, two in each of chains 6 to 10, at 10 changes of clock; all 16 chains shift over 2,773 cycles
     - 7 s
   * - ``bc8-check-latency``
     - passes
     - window write latency 3 cycles in all eight lanes (bound 4); feedthrough 2 cycles (bound 3); gather latency at least 5, 4, 3, 2, 2, 3, 4 and 5 cycles for lanes 0 to 7; the same FIGURE lines in both runs
     - 20 s
   * - ``bc8-xcheck``
     - passes
     - no control output unknown after reset; 80 call beats from lanes 0 and 7 in 31,135 core cycles
     - 1 s
   * - ``bc8-check-vt``
     - passes
     - SLVT 5.94% of 133,456 cells (limit 25%): top 2.63% of 11,788, each tile 6.26% of 30,417
     - 3 s
   * - ``bc8-check-floorplan``
     - fails (tiles)
     - the tiles leave the core by 0.138 um at the east edge; outline 3.000; channels of 22.000, 14.911, 34.933, 15.089 and 40.067 rows; west strip 11.86 um; no cell over a tile or its halo; 776 bus registers and 519 repeaters in their channels, 142 registers beside their track, the farthest 1.654 um; utilization 62.3% at the start and 65.3% now
     - 2 s
   * - ``bc8-final-equivalence``
     - both proofs pass
     - tile: 1,189 points, among them 213 outputs and 814 pins of its 10 SRAMs, proved in 4 s; top: 7,515 points, among them 433 outputs and 2,324 pins of the four tiles, proved in 1 s
     - 11 s

The floorplan check's lines were::

    check outline      PASS  die 170.21 x 510.57 um, height over width 3.000
    check tiles        FAIL  tile 0 at (14.02 384.48) to (168.19 502.47) leaves the core by 0.138 um at its east edge; ...
    check channels     PASS  rows north 22.000, upper 14.911, hub 34.933, lower 15.089, south 40.067; west strip 11.86 um
    check keep-outs    PASS  no cell over a tile or its halo, 0 cells unplaced
    check buses        PASS  257 feedthrough north, 257 feedthrough south, 262 trunk, 262 trunk repeaters, 257 feedthrough repeaters; each in its channel, 142 beside their track, the farthest 1.654 um (u_feedthrough.north_data[62]$_DFF_P_)
    check utilization  PASS  62.3% at the start (52304 um2 of 83981 um2: top 1111, taps 520, tiles 4 x 12668), 65.3% now (top 1885, tiles 4 x 13241)

Failing twins
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Seen
   * - ``bc8-check-scan-bad``
     - chain 5 cut in the middle of its run through tile 2 alone (a copy of the tile's module for that instance)
     - chain 5 breaks, 888 flops on no chain
   * -
     - two top flops of chains 0 and 1, a third and two thirds into their segments, trading their scan inputs
     - chains 0 and 1 break, each ending at the other's port
   * -
     - chain 6's first lockup latch taken out
     - no lockup latch between ``cfg_op[0]`` (``core_clk``) and ``request_index[6]`` (``hclk``); the shift itself passes
   * - ``bc8-check-latency-bad``
     - write bound of 2 cycles on the netlist run
     - over the bound in every lane
   * - ``bc8-xcheck-bad``
     - the merge's ``call_valid`` register without its reset value
     - ``call_valid`` unknown after reset
   * - ``bc8-check-vt-bad``
     - every third LVT cell of the tile's netlist made SLVT
     - SLVT 34.42%
   * - ``bc8-check-floorplan-bad``
     - tile 3 two rows north, a trunk port register in the hub channel, a tie cell over tile 1
     - channels, keep-outs and buses fail
   * -
     - the tile's starting cells counted twice
     - utilization fails (85.8% at the start)
   * - ``bc8-final-equivalence-bad``
     - D pins of a station's ``out_data[5]`` and ``[6]`` traded in the tile; the two ``cfg_valid`` bits of tile 2 exchanged in the top
     - refuted at ``call_out_data[5]`` (6 frames, 21 s) and at ``tiles[2].u_tile.cfg_valid[1]`` (25 frames, 4 s)

Findings
--------

The tiles overhang the top's core. The floorplan puts each tile's east edge
on the core's east edge (x = 168.048 um), and the placer then snaps the tile
to the track grid, here 0.138 um east, so the tiles end at 168.186 um in the
2.16 um margin. The same snap moves tiles 1 to 3 by 18 to 42 nm off the row
grid, which is why the channels measure a fraction of a row off their
settings; the check takes a channel's height to the nearest whole row and
passes them. The overhang stays a failure of ``bc8-check-floorplan`` until
the top's floorplan places the tiles so that the snap keeps them inside the
core, for example by rounding the tile's x down to the grid before placing it.

A bus port register is wider than the three M7 tracks of its bit, so the
flow puts it at the free place nearest its track. 142 of the 776 registers
stand beside their track, none farther than 1.654 um; the check allows 2 um.
The repeaters all stand under their tracks.

The RTL and netlist runs of the latency probe part after the first core
access, as the flat block's do, so the runs differ in length: the
feedthrough line counts 57,895 beats in the RTL run and 59,049 in the
netlist run, all of them 2 cycles, and the longest gather latencies differ
(40 and 43 cycles in lane 7). The check therefore compares the window write
latencies and the FIGURE lines, not these counts.

What was not run or is left open
--------------------------------

* The Makefile does not include ``derivative/bc8_checks.mk``, and neither
  ``make ci`` nor ``make signoff`` runs these targets.
* The equivalence proofs hold scan off and tie the tiles' scan inputs, so
  the chains' path from the top's segments into tile 0 is checked by the
  scan shift alone. The top's proof has no synthesis stages to guide it
  (the top's synthesis kept none) and passed without them. Both proofs run
  with ``control_rule: off`` and free registers, as the derivative's other
  proofs do.
* The scan shift has no clock skew, so a missing lockup latch does not show
  in the shift; the structural rule catches it. The check knows a lockup
  latch by its name (``scan_lockup_*``), as the flat check does.
* The four-state run loads and runs lanes 0 and 7, one on each gather
  chain, as the flat block's run loads its first and last lane. Every
  lane's credit output is checked after reset, but lanes 1 to 6 get no set.
* The latency probe ran at 0.909 ns only.
* The floorplan check reads the top's database alone. The tile's own
  floorplan is the tile flow's matter, and the tile enters the utilization
  through its netlists.
