Hold repair at its cause
========================

Run r16, which signed off as s4, carried 36,128 hold cells against 30,443
registers and 82,599 synthesized cells. Run r17 carries 6,614 and signs off
with the same limits. The runs h1 to h6 in between were made in a separate
checkout from the same netlist; each changed one part of the flow, and the
table at the end gives what each one decided.

Reading before repair
---------------------

We stopped r16's tree stage just before its repair and timed the database
on the placement estimate at the fast corner, in both modes, with every
endpoint under the tree stage's 12 ps margin:

.. list-table::
   :header-rows: 1

   * - Endpoint class (r16, before repair)
     - Under 12 ps
     - Under 0 ps
     - Worst (ps)
     - Median (ps)
   * - scan input from its chain neighbour
     - 12,008
     - 2,765
     - -27.2
     - +5.6
   * - register data input from a register
     - 1,575
     - 91
     - -6.5
     - +7.9
   * - macro input from a register
     - 1,815
     - 1,578
     - -111.2
     - -22.1
   * - register input from an input port
     - 390
     - 243
     - -17.1
     - -7.6

All 12,008 scan inputs under the margin had a chain neighbour on another
clock leaf. Of the 29,476 chain neighbours that were timed, 11,706 shared
their leaf net, and none of those came within 12 ps (worst +13.8 ps, median
+17.6 ps). The stitch orders flops along bands of the die, so a chain
crosses leaf nets, taps and even lanes. The worst one runs from a quantizer
flop of lane 4 (tap 4, clock at 159.2 ps) to a packer flop of lane 5 (tap 5,
behind an early-leaf delay buffer, 202.5 ps): the common point is the trunk
root, so only 3.0 ps comes back as reconvergence pessimism, and the 5% early
and late derates on about 180 ps of separate clock path make the rest.

The macros' inputs need 50 ps of hold in the fakeram views at every corner.
At the tree stage the placement estimate put the worst macro clock pin 96 ps
behind its buffer, on a wire that routing later gave about a third of that,
so the tree stage padded macro inputs against a clock that never came.

The register data inputs were few and close. They came back at every later
stage, though, because each stage restored the full margin on a new
estimate: the tree stage added 16,700 hold cells, global route 12,100 more
to endpoints that the new clock estimate moved under 12 ps again, and the
ECO 6,746 with a 16 ps margin on every endpoint.

The ECO's margin came from port paths alone. The budgets of the ports refer
to a register at the mean clock arrival, which the constraints choose in the
session that reads them. With both corners loaded that register is the one
at the slow corner's mean, which arrives about 10 ps later than the fast
corner's own at the fast corner (``win_data[191]`` on r16: +9.0 ps with both
corners loaded, -1.1 ps with the fast corner alone, +3.2 ps in sign-off).
Register to register paths read the same either way.

The margin did reach the repair in r8. On the stopped tree stage of r16,
a margin of 12 ps found 15,845 endpoints and added 14,659 cells, and a
margin of 4 ps found 7,130 endpoints and added 20,085, three or four a pin
where the macros were concerned. The count follows the macro inputs and the
repeated repair, not the margin.

Fixes
-----

* The tree stage regroups every chain after the tree is built. Each run of
  one clock inside a chain is ordered leaf net by leaf net, in the order of
  the leaves' mean place in the stitched order. Chains keep their flops,
  lengths and lockup latches, and synchronizer first stages stay off the
  run ends (``flow/cts.tcl``, ``flow/scan_rules.tcl``).
* Hold is repaired once, on the global-route estimate, and no longer at the
  tree stage. Macro inputs that miss hold by more than 12 ps and have more
  than 120 ps of setup slack first get one ``HB4xp67`` delay cell at the pin
  (406 in r17), which does the work of three buffers (``flow/global_route.tcl``).
* The ECO reads hold in a session of each corner alone (``flow/hold_read.tcl``),
  and routes and extracts each pass before reading the next. Its margin is
  8 ps, or 16 ps where the worst path starts at a port.
* The macro clock pins aim 15 ps ahead of the registers' mean instead of
  10 ps, and global route repairs setup to a 40 ps margin.

The last margins are set by what sign-off's extraction adds. On h6 we
compared the fast-corner hold of all 50,793 endpoints under 40 ps with
sign-off's: the flow read a median of 0.5 ps and a 99th percentile of
6.0 ps better than sign-off for registers and macros, and 12 to 15 ps better
for paths from ports. Sign-off's extraction gives the clock trunk 69.6 fF
against the flow's 64.3 fF and puts the far taps up to 10 ps later. That
cancels between two registers on one tap, but not against a port's budget,
whose reference register sits on a middle tap. With a 3 ps margin, h6
missed hold in sign-off at 134 endpoints (worst -7.5 ps at
``u_window_trunk.lane_data[6]``). The extraction itself was not changed.

Runs
----

Flow figures are at the slow corner for setup and at the named reading for
hold. Hold cells are counted by ``make hold-report`` on the ECO database.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Setup (ps)
     - Skew (ps)
     - Decided
   * - r16
     - as signed off in s4
     - 36,128
     - +66.4
     - 51.6
     - the starting point
   * - h1
     - chains by clock leaf, macro clocks 25 ps ahead, ECO read at the fast
       corner alone with a 3 ps margin
     - 12,257
     - +25.3
     - 53.8
     - scan inputs fall from 22,304 to 1,386 cells; the ECO read unrouted
       passes wrongly and put three buffers where one served
   * - h2
     - ECO passes routed and extracted before the next read
     - about 11,980 (11,722 before the ECO, 258 from it)
     - +42.9
     - 53.8
     - the ECO needs 258 cells instead of 6,746
   * - h3a, h3b
     - delay cells at the macro inputs at the tree stage; margins of 12 ps
       (h3a) and 4 ps (h3b) at the tree stage and global route
     - 10,125 and 9,634
     - +39.7 and +58.6
     - 51.9 (h3b)
     - the tree stage's repair is still repeated at global route (2,400
       more cells at register inputs)
   * - h4
     - hold repaired only at global route, early leaves delayed again there
     - 7,034
     - +26.6
     - 60.6
     - over the 60 ps skew limit, and setup repair stopped at +23 ps on
       global route
   * - h5a
     - h4 with a 40 ps setup margin at global route, repair only of missed
       ends, macro clocks 15 ps ahead
     - 5,428
     - +45.1
     - 52.1
     - missed hold by 6.4 ps at the slow corner, read alone
   * - h5b, h6
     - h5a without the second early-leaf pass; h6 also reads the slow corner
       in the ECO
     - 5,666
     - +43.0
     - 52.0
     - sign-off timing: setup +54.3 ps, hold -7.5 ps at 134 endpoints
   * - r17
     - h6 with ECO margins of 8 ps, or 16 ps from a port
     - 6,614
     - +42.7
     - 52.0
     - sign-off timing passes: setup +54.3 ps, hold +0.9 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - hold cells at scan inputs
     - 22,304
     - 815
   * - hold cells at register data inputs
     - 5,285
     - 2,791
   * - hold cells at macro inputs (r17: 406 of them delay cells)
     - 8,480
     - 3,002
   * - hold cells at ports and elsewhere
     - 59
     - 6
   * - hold cells, all
     - 36,128 (2,944 um2)
     - 6,614 (552 um2)
   * - cell area after the ECO, macros included
     - 42,756 um2
     - 40,867 um2
   * - setup at SS, sign-off (flow)
     - +72.0 ps (+66.4 ps)
     - +54.3 ps (+42.7 ps)
   * - hold, sign-off
     - +2.1 ps
     - +0.9 ps
   * - core clock insertion and skew, registers and macro clock pins
     - 323.0 ps, 51.6 ps
     - 331.4 ps, 52.0 ps

The sign-off figures of r17 come from ``signoff run --only
parasitics,corners,slack``; the whole sign-off on r17 is recorded separately.

What stays open
---------------

* Hold in sign-off is only +0.9 ps at the fast corner (a scan input of
  lane 4, then macro inputs of lanes 0 and 1). The ECO's margins stand in
  for the difference between the two extractions, which we did not remove.
* Setup fell from +72.0 to +54.3 ps in sign-off. The worst path is a write
  into lane 1's window buffer, where the select path and the data path meet
  behind the same hold cells.
* A tree whose neighbouring leaves agree more closely was not tried.
* The register data inputs (2,791 cells) are now the largest class.
