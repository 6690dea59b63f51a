Integration notes
=================

antshrike-bc is delivered as a hard block for the caller column of the
floorplan. These notes give what the chip team needs to place it, feed it and
time it against its neighbours. The ports and registers are in the interface
document and the sizes in the design plan.

Views
-----

``make views`` builds the views from the ECO database into
``build/flow/views`` (``make eco`` first, from a clean checkout):

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``build/flow/eco.gds``
   * - Abstract
     - ``antshrike_bc.lef``
   * - Timing, slow and fast corners
     - ``antshrike_bc_slow.lib``, ``antshrike_bc_fast.lib``
   * - Netlist
     - ``antshrike_bc.v``
   * - Parasitics, slow and fast corners
     - ``antshrike_bc_slow.spef``, ``antshrike_bc_fast.spef``
   * - Functional constraints
     - ``antshrike_bc.sdc``, written after the clock tree; the source
       constraints by mode are ``constraints/func.sdc`` and
       ``constraints/shift.sdc`` (with ``constraints/interface.sdc``)

Each timing model is written in a session with only its corner's libraries
loaded, and from constraints without the ports' driving cells. The models
leave out the crossing bounds between ``hclk`` and ``core_clk`` (path
exceptions with ``-to`` or ``-through`` are not modelled), so arcs across the
crossing may read tighter than they are. The platform has one extraction
model, so both parasitics files carry the same capacitance.

Placement in the column
-----------------------

The block is a rectangle three times as tall as wide. North edge pins take the
pulse detector's write stream, south edge pins return it and take the window
stream from the DRAM controller, east edge pins carry calls to the host DMA,
and the west edge has the AHB-Lite slave, the clocks, the resets and scan.
Neighbouring blocks' ports are synchronous to ``core_clk``, so the chip's
clock tree must deliver ``core_clk`` to the block's pin aligned with the
neighbours' own registers; the block's insertion delay is at most 380 ps
from its pin.

Power
-----

Signals use M1 to M7. The block's grid is a mesh on M8 (horizontal) and M9
(vertical) that the chip's bumps feed from above. Sign-off analyses static
drop with sources on the M9 straps under the chip's bumps, modelled as a
checkerboard of 16 um pads on a 40 um pitch, centred on the block: four
columns 14 um, 54 um, 94 um and 134 um from the west edge, and eleven rows.
The chip must place its bumps on that pitch or closer, with both rails
reaching every corner of the block. With three columns, VDD took all four
corners and VSS missed the limit by 0.13 points at the east macros. The 2%
drop limit of the specification is for the block alone; the chip's own grid
and package share a separate budget, since the drops add.

Window sender
-------------

The DRAM controller's window sender has duties that the block relies on, all
given in the interface document under "Window stream" and "Credits":

* It shares ``core_rst_n``, drops its credits and any window in progress
  while the reset is low, and must leave its own reset by the 17th
  ``core_clk`` edge after ``core_rst_n`` rises, because the lanes grant their
  initial credits in the cycles that end with the 18th and 19th edges.
* It spreads its beats over the lanes. Each lane takes a data beat at most
  every four cycles, so a sender that sends one whole window at a time gets
  176 calls per lane per 1000 cycles (testbench run ``test=sender_order``)
  instead of the 250 required. The sender therefore needs read buffering
  for windows of at least three lanes at once (three windows of 288 bytes).
* At the end of a run it completes each lane's partly filled set with empty
  headers, or the last windows wait until the next run.
