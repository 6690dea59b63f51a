Integration notes
=================

antshrike-bc is delivered as a hard block for the caller column of the
floorplan. These notes give what the chip team needs to place it, feed it and
time it against its neighbours. The ports and registers are in the interface
document and the sizes in the design plan.

Views
-----

``make views`` builds the views from the ECO database into
``build/flow/views`` (``make eco`` first, from a clean checkout), and
``make check-views`` reads them back. The contents below are those of the
views written from the ECO database of run r17, the database that the whole
sign-off run s5 passed on.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``build/flow/eco.gds``
     - the full layout, merged with the kit's cell and macro layouts
   * - Abstract
     - ``antshrike_bc.lef``
     - class BLOCK, 148.068 x 444.150 um, 1,045 signal pins, ``VDD`` and ``VSS`` on M9 (18 straps each), obstructions over the whole outline on M1 to M9
   * - Netlist
     - ``antshrike_bc.v``
     - the flat netlist with 1,045 port bits, fill and tap cells included
   * - Functional constraints
     - ``antshrike_bc.sdc``
     - clocks, uncertainty, case analysis, the crossing and reset bounds, port budgets, loads and driving cells
   * - Timing, slow and fast corners
     - ``antshrike_bc_slow.lib``, ``antshrike_bc_fast.lib``
     - one extracted cell with 1,045 pins: setup and hold arcs at the inputs, clock-to-output arcs at the outputs, clock tree delays, minimum period and pulse width
   * - Parasitics, slow and fast corners
     - ``antshrike_bc_slow.spef``, ``antshrike_bc_fast.spef``
     - 102,707 nets

The source constraints by mode are ``constraints/func.sdc`` and
``constraints/shift.sdc`` (with ``constraints/interface.sdc``). Only the
functional mode has views, so ``scan_en`` and ``test_mode`` have no arcs in
the models and must be held at 0 outside test. ``htrans[0]`` has no arc
either: the slave treats NONSEQ like SEQ and IDLE like BUSY, so synthesis
left that bit without a load.

The platform has one extraction model, so both parasitics files carry the
same values to four digits. The area in the timing models (40,028 um2) is
the sum of the instances' areas, so take the outline from the abstract.

Pins
~~~~

Every signal pin is a minimum-width rectangle on the die edge that the
interface document gives for it, on M5 or M7 at the north and south edges
and on M4 or M6 at the east and west edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - north
     - ``ft_in_*``
     - 257
     - M5 (153), M7 (104)
   * - south
     - ``ft_out_*``, ``win_*``
     - 525
     - M5 (294), M7 (231)
   * - east
     - ``call_*``
     - 135
     - M4 (78), M6 (57)
   * - west
     - clocks, resets, AHB-Lite, ``scan_*``, ``test_mode``
     - 128
     - M4 (72), M6 (56)

Constraints view
~~~~~~~~~~~~~~~~

The SDC view is written by the layout tool from the functional constraints
after the clock tree is built, with the parasitics read. It was checked
against the source constraints kind by kind, and two faults of the earlier
view were fixed:

* Every ``set_driving_cell`` named the slow library, so a session at the
  fast corner stopped on the first of them (``no library is named
  asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``). The view now names the cell
  alone, and each corner takes BUFx2 or BUFx4 from its own library.
* The macro derates came out twice, once for each corner's copy of the
  fakeram libraries. They now come out once.

The check in ``make check-views`` compares the clock, uncertainty, case
analysis and exception lines with the source line for line, after writing
objects and numbers alike, and checks every port for its budget:

.. list-table::
   :header-rows: 1

   * - Kind
     - Source
     - View
   * - ``create_clock``, ``set_clock_uncertainty``
     - 2, 4
     - 2, 4, plus ``set_propagated_clock`` on both clocks
   * - ``set_case_analysis``
     - 2 (``scan_en``, ``test_mode`` at 0)
     - 2
   * - ``set_max_delay``
     - 3 (1818 ps from ``hclk`` to ``core_clk``, 909 ps back, 909 ps from ``core_rst_n``), all with ``-ignore_clock_latency``
     - 3, the same
   * - ``set_false_path -hold``
     - 3 (both crossings and ``core_rst_n``)
     - 3, the same
   * - ``set_input_delay``
     - ``-max`` and ``-min`` on 593 inputs
     - 1,186
   * - ``set_output_delay``, ``set_load``
     - ``-max`` and ``-min``, 4 fF, on 447 outputs
     - 894, 447
   * - ``set_driving_cell``
     - BUFx4 on the clocks, BUFx2 on 593 inputs and ``core_rst_n``
     - 596, with no library named
   * - ``set_timing_derate``
     - 5% on cells and nets, 10% on the three macros
     - 8

The source takes the port budgets from the register nearest the mean clock
arrival (``at_mean_arrival``). The view resolves that into a fixed
``-reference_pin`` on one register of each clock, and its header gives the
mean arrival behind it:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - Mean arrival, slow
     - Mean arrival, fast
   * - ``core_clk``
     - ``lanes[0].u_lane.u_packer.entries[7].data_q[87]``
     - 288.6 ps
     - 180.0 ps
   * - ``hclk``
     - ``u_control_hub.u_ahb_slave.pair_high[28]``
     - 276.1 ps
     - 161.0 ps

A budget with a reference pin needs the block's netlist. With the timing
model, which has no internal pins, an input budget becomes an input delay
of the budget plus the mean arrival, taken from the clock edge at the
block's pin, and an output budget an output delay of the budget less the
mean arrival. At the slow corner of r17 the 360 ps of ``ft_in_*`` thus
become 648.6 ps, and the 500 ps of ``call_*`` become 211.4 ps.

Crossings at the top
~~~~~~~~~~~~~~~~~~~~

The timing models carry no path exceptions. Paths inside the block that
cross between ``hclk`` and ``core_clk`` are not in a model at all, and the
layout tool warns that exceptions with ``-to`` or ``-through`` are left out
of the arcs. One pin of each model has arcs across the two clocks:
``hresetn``, which the fabric drives in step with ``hclk``, has setup and
hold arcs against ``core_clk`` as well as against ``hclk``. ``core_rst_n``
has a setup arc against ``core_clk`` and no hold arc.

Without a bound, the chip times ``hresetn`` into ``core_clk`` over the
closest pair of edges of the two clocks. On the slow model of r16 that read
-1000.25 ps. The chip should give the bounds of the source constraints
through the block's pin, with its own names for the clocks that drive
``hclk`` and ``core_clk`` (here ``fabric_clk`` and ``caller_clk``) and for
the instance:

.. code-block:: tcl

   set_max_delay 1818 -ignore_clock_latency -from [get_clocks fabric_clk] \
       -through [get_pins u_caller/hresetn] -to [get_clocks caller_clk]
   set_false_path -hold -from [get_clocks fabric_clk] \
       -through [get_pins u_caller/hresetn] -to [get_clocks caller_clk]

With these two lines the same path met by 753.24 ps on the slow model of
r16, and the ``hclk`` checks of ``hresetn`` stayed as they were. These two
figures come from a separate session on r16's views and were not taken again
on r17's.

``core_rst_n`` is asynchronous to every clock. Its driver must reach the pin
within 909 ps of the chip's clock edge (``set_max_delay 909
-ignore_clock_latency`` to ``u_caller/core_rst_n``), and it needs no hold
check. If the chip puts ``fabric_clk`` and ``caller_clk`` into asynchronous
clock groups, the groups win over the bound, and ``hresetn`` into
``core_clk`` is then not timed at all.

Each timing model is written in a session with only its corner's
libraries loaded, and from constraints without the ports' driving cells.
A driving cell would otherwise enter every arc of the model.

Read-back
~~~~~~~~~

``make check-views`` reads each view in a session of its own, with the same
layout tool that wrote it. It fails on a view that is missing, empty or
does not parse, and ``make check-views-bad`` shows it failing on a slow model
cut in half, on a missing abstract and on an SDC without the bound from
``hclk`` to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Session
     - What is read
     - What it checks and prints
   * - abstract
     - the abstract with the kit's technology LEF
     - size, each pin on exactly one edge and one layer, the edge of each pin against the interface document, obstructions on M1 to M7, the pins against the netlist's ports by name and direction (1,045 both)
   * - timing, each corner
     - the kit's libraries and the model of one corner, a one-instance top written from the netlist's ports, the SDC view with its budgets moved as above
     - one model pin for each port; setup and hold at ``win_valid`` (the south port register); ``hresetn`` under the crossing bound; clock to output of ``call_valid``, which must be at most 0.8 of the slow figure at the fast corner
   * - netlist, each corner
     - the kit's libraries, the netlist, the SDC view and the corner's SPEF
     - the SDC view against the source; every driver with a load annotated; worst slack and clock latency

The figures that it printed on the views of r17:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - clock to output, ``core_clk`` to ``call_valid``
     - 487.49 ps
     - 272.98 ps
   * - setup slack at ``win_valid`` through the model (the model's setup time)
     - +314.24 ps (-132.30 ps)
     - +388.95 ps (-99.07 ps)
   * - hold slack at ``win_valid`` through the model (the model's hold time)
     - +68.34 ps (208.85 ps)
     - +24.13 ps (146.04 ps)
   * - ``hresetn`` into ``core_clk`` through the model, under the source's bound
     - +742.92 ps
     - +825.96 ps
   * - worst hold through the model
     - +55.45 ps (``haddr[6]``)
     - +23.28 ps (``win_data[244]``)
   * - worst setup, netlist and SPEF
     - +42.67 ps
     - +208.20 ps
   * - worst hold, netlist and SPEF
     - +11.63 ps
     - +7.85 ps
   * - ``core_clk`` latency, netlist and SPEF (derated)
     - 248.87 to 348.01 ps
     - 146.47 to 221.63 ps
   * - drivers without parasitics
     - 635, none with a load
     - 635, none with a load

The drivers without parasitics drive nothing. On the views of r16 there were
637 of them: 462 SRAM read bits that the logic never uses (reserved pulse
bits, the metric stores' upper bits, table bits above each entry), 159
unused full-adder outputs and 16 BUFx2 whose outputs are left open
(``_138467_`` and the 15 after it). The read-back prints only the count, and
the 635 of r17 were not sorted into these classes again.

The session that writes the fast model has no driving cells, and it reads
hold at ``u_feedthrough.north_data[33]`` as -1.69 ps. With BUFx2 on the
port, as the SDC view and sign-off have it, the worst hold at the fast
corner is +7.85 ps in the read-back and +0.9 ps in sign-off (s5).

These were not read:

* the GDS, which only sign-off's DRC and LVS read (both passed in s5)
* the shift mode, for which there is no view
* the abstract in a placed top with routes to its pins
* any view in a tool other than the one that wrote it

The two lines through ``hresetn`` under "Crossings at the top" are not part
of ``make check-views``. The read-back times the same path under the
source's own bound from ``hclk`` to ``core_clk`` instead (the row for
``hresetn`` in the table above).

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
(vertical) that the chip's bumps feed from above. With the sustained
workload's activity at the slow corner (0.63 V), sign-off run s5 on r17
gives 175.0 mW, which is 277.8 mA on each rail.

Sign-off analyses static drop with a source on each M9 strap of the rail
under each bump, modelled as a 16 um pad. The chip must provide this bump
array, or a denser one, over the block:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pitch
     - 40 um in both directions
   * - columns
     - four, 14.0, 54.0, 94.0 and 134.0 um from the west edge
   * - rows
     - eleven, 22.1 um from the south edge and every 40 um to 422.1 um
   * - arrangement
     - checkerboard, ``VDD`` where the row and column numbers (from 0 at the south-west corner) add up to an even number
   * - bumps
     - 22 of each rail, each over two M9 straps of its rail
   * - drop with this array
     - 1.94% on ``VDD`` (12.2 mV), 1.51% on ``VSS`` (9.5 mV), against 2% of 0.63 V (s5)

The current of each bump was summed from the current files of s5 (the
currents of the grid resistors that leave each source). The bumps of a rail
add up to 277.8 mA, the power over the supply voltage:

.. list-table::
   :header-rows: 1

   * - Column
     - ``VDD`` bumps
     - ``VDD`` current per bump
     - ``VSS`` bumps
     - ``VSS`` current per bump
   * - 14.0 um
     - 6
     - 7.8 to 9.7 mA
     - 5
     - 9.3 to 10.0 mA
   * - 54.0 um
     - 5
     - 12.1 to 13.9 mA
     - 6
     - 12.3 to 15.3 mA
   * - 94.0 um
     - 6
     - 11.9 to 16.0 mA
     - 5
     - 11.3 to 14.7 mA
   * - 134.0 um
     - 5
     - 14.5 to 15.2 mA
     - 6
     - 11.4 to 14.3 mA

The mean is 12.6 mA a bump and the largest 16.0 mA, and the bumps of the
west column carry the least. These are static averages of the workload.
Peak and dynamic currents were not analysed, and the kit gives no current
limits, so electromigration in the bumps and the top straps is unchecked.

Both rails need bumps near every corner of the block. With three columns,
``VDD`` took all four corners and ``VSS`` missed the limit by 0.13 points at
the east macros. With four, the worst ``VDD`` drop of s5 is at the
south-east corner (``output6076``) and only 0.06 points under the limit, so
the array leaves little room there. The 2% drop limit of the specification
is for the block alone. The chip's own grid and package share a separate
budget, since the drops add.

Size and call rate
------------------

The plan sized the block for eight lanes with five SRAMs each (40). The
first synthesis gave about 13,100 cells a lane against the 9,000 estimated,
so ``LANES`` was set to 6, the count nearest the estimate of 82,000 cells.
The block has six lanes and 30 SRAMs at 82,599 synthesized cells.

The specification asks for 250 calls per lane per 1000 cycles (a set of 256
calls every 1,024 cycles), which is 2,000 calls per 1000 cycles at eight
lanes and 1,500 at six. The sign-off bench run ``test=workload`` measured
6,144 calls in 3,387 cycles with ``call_ready`` low for 299 of them, which
is 1,813 calls per 1000 cycles, or 302 per lane. At 1.1 GHz that is about
2.0 billion calls a second. The chip therefore gets about 9% fewer calls per
cycle than the eight-lane plan promised, and a chip rate planned on 2,000
must be cut to 1,813, or to the specified 1,500 where a margin is wanted.

At 1,813 calls per 1000 cycles the block takes about 57 full windows (510
beats of 256 bits) and sends about 283 call beats of 128 bits in every 1000
cycles. That is about 18 GB/s read from DRAM and 5 GB/s to the host DMA.

The rate holds only with the sender order of the interface document
("Sender order"), described under Window sender below. A sender that sends
whole windows one at a time got 1,061 calls per 1000 cycles (176 per lane)
in ``test=sender_order``, under the six-lane minimum of 1,500.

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
