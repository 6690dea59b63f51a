Integration notes
=================

antshrike-bc is delivered as a hard block for the caller column of the
floorplan. One layout is signed off in two speed grades: ``antshrike_bc`` at
1.1 GHz and ``antshrike_bc_g125`` at 1.25 GHz. These notes give what the chip
team needs to place it, feed it and time it against its neighbours. The ports
and registers are in the interface document and the sizes in the design plan.

The notes describe release 1.2.1: release 1.2's layout, which carries spare
cells, with the metal-only change ECO 1 (``ID`` revision field and
``STATUS`` bits ``8+i``). The grade table and the power figures belong to
s11, the whole sign-off of both grades' ECO configurations on
``build/eco1/eco1.def`` (start: release 1.2's ``eco.def``, SHA-256
``b3414e0f8770f89d``). The currents per bump come from s13 and s14, sign-off's
ir check of each ECO configuration on the same DEF, and the views and their
read-back from v1. Sections that give figures of the earlier databases r18
(release 1.1) or r19 (release 1.2, s10) say so. Each figure names its run.
The eight-lane derivative has a section of its own after them; it is the
block at the statement of work's size, and its sections describe release
2.1 and its metal change 2.1.1. Releases 1.3 and 2.2 are new layouts of
both designs with the control hub's mend of core accesses at resets. Both
are signed off, and the last section gives what changes for integration
with them.

Speed grades
------------

Both grades use the same GDS, abstract, netlist and parasitics. They differ
in the clock period of their constraints, in the crossing bounds derived from
it and in the macro powers that sign-off assumes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``antshrike_bc``
     - ``antshrike_bc_g125``
   * - core clock (period)
     - 1.1 GHz (0.909 ns)
     - 1.25 GHz (0.800 ns)
   * - sign-off run on release 1.2.1
     - s11, SIGNOFF PASS
     - s11, SIGNOFF PASS
   * - calls per 1000 cycles, sign-off bench ``test=workload`` at the grade's clock
     - 1,813
     - 1,815
   * - calls a second, the bench figure times the clock
     - 1.99 billion
     - 2.27 billion
   * - goal ``calls_per_us``, calls per 1000 cycles over the period less the setup slack (at least 2,200)
     - not a goal of this grade
     - 2,383
   * - worst setup slack (SS)
     - +147.5 ps
     - +38.5 ps
   * - worst hold slack (FF)
     - +0.3 ps
     - +0.3 ps
   * - power, total
     - 175.6 mW
     - 198.6 mW
   * - power, macros
     - 155.7 mW
     - 176.5 mW
   * - power, standard cells
     - 19.9 mW
     - 22.1 mW
   * - power, leakage
     - 5.76 mW
     - 5.76 mW
   * - current per rail, power over 0.63 V
     - 278.7 mA
     - 315.3 mA
   * - current per bump, mean and largest (s13 and s14)
     - 12.7 mA, 16.4 mA
     - 14.3 mA, 18.5 mA
   * - static drop, ``VDD``
     - 1.37% (8.6 mV)
     - 1.55% (9.8 mV)
   * - static drop, ``VSS``
     - 1.14% (7.2 mV)
     - 1.29% (8.1 mV)

Power is taken at the slow corner (0.63 V) with the sustained workload's
activity, run at the grade's own clock. The macro powers of the specification
(2.0, 3.0 and 1.5 mW for the three macro types) belong to 1.1 GHz, and the
grade scales them by 1.25/1.1 (2.28, 3.41 and 1.71 mW). The currents per
bump are summed from each run's current files (Power, below).

Views
-----

``make views`` builds the views from the ECO database into
``build/flow/views`` (``make eco`` first, from a clean checkout), and
``make check-views`` reads them back. Release 1.2.1's views are written the
same way from ECO 1's database into ``build/eco1/views`` (``make signoff``
does it, with ``VIEW_DB=build/eco1/eco1 VIEWS=build/eco1/views``), and read
back the same way. The contents below are those of release 1.2.1's views as
v1 read them back; the next table gives how they differ from release 1.2's.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2.1 against release 1.2
     - Why
   * - abstract (``antshrike_bc.lef``)
     - byte for byte the same
     - the pins, the outline and the supply pins are frozen, and the obstructions cover the whole outline on M1 to M9, so no wire inside shows
   * - SDC of each grade
     - the same
     - the constraints did not change
   * - netlist
     - 188 lines differ: the spare pins that ECO 1 reconnected and the six inverters whose inputs went to a spare tie
     - the change itself; no instance is added or removed
   * - parasitics
     - the 70 routed nets, and the coupling of their neighbours on M1 to M4
     - the new wires
   * - timing models
     - 87 of 1,047 pins' tables at the slow corner and 30 at the fast corner move by more than 1 ps; the setup arcs of ``haddr``, ``hsel``, ``hready`` and ``hwrite`` grow by up to 57.3 ps at the slow corner (24.5 ps at the fast one) and that of ``hwdata[8]`` by 68 ps (32.4 ps)
     - the XOR2s of ``ID``'s revision bits stand between the AHB slave's read decode and ``hrdata`` bits 8 and 9; sign-off's port budgets still pass (s11)

The read-back of release 1.2.1's views (v1) prints 413.06 ps (slow) and
236.08 ps (fast) of clock to output at ``call_valid``, and 1,402 drivers
without parasitics, all without a load: the 506 of r18 and the outputs of the
spare cells that ECO 1 leaves free.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``build/eco1/eco1.gds``
     - the full layout, merged with the kit's cell and macro layouts
   * - Abstract
     - ``antshrike_bc.lef``
     - class BLOCK, 148.230 x 444.690 um, 1,045 signal pins, ``VDD`` and ``VSS`` on M9 (25 straps each), obstructions over the whole outline on M1 to M9 and the threshold-voltage layers
   * - Netlist
     - ``antshrike_bc.v``
     - the flat netlist with 1,045 port bits, fill and tap cells included
   * - Functional constraints
     - ``antshrike_bc.sdc``, ``antshrike_bc_g125.sdc``
     - clocks, uncertainty, case analysis, the crossing and reset bounds, port budgets, loads and driving cells, one file for each grade
   * - Timing, slow and fast corners
     - ``antshrike_bc_slow.lib``, ``antshrike_bc_fast.lib``, ``antshrike_bc_g125_slow.lib``, ``antshrike_bc_g125_fast.lib``
     - one extracted cell with 1,045 pins: setup and hold arcs at the inputs, clock-to-output arcs at the outputs, clock tree delays, minimum period and pulse width
   * - Parasitics, slow and fast corners
     - ``antshrike_bc_slow.spef``, ``antshrike_bc_fast.spef``
     - 101,550 nets with parasitics

The chip reads the views of the grade that it runs:

.. list-table::
   :header-rows: 1

   * - Grade
     - Constraints
     - Timing models
     - Shared by both grades
   * - 1.1 GHz
     - ``antshrike_bc.sdc``
     - ``antshrike_bc_slow.lib``, ``antshrike_bc_fast.lib``
     - GDS, abstract, netlist, both SPEF files
   * - 1.25 GHz
     - ``antshrike_bc_g125.sdc``
     - ``antshrike_bc_g125_slow.lib``, ``antshrike_bc_g125_fast.lib``
     - GDS, abstract, netlist, both SPEF files

Every view comes from the one ECO database. The two SDC files differ only in
the ``core_clk`` period and the three bounds derived from it (Constraints
view, below). The two grades' timing models of a corner differ only in their
library name, because the arcs do not depend on the period. Their minimum
period for ``core_clk`` is 767.1 ps at the slow corner, which leaves the
1.25 GHz grade 32.9 ps. The chip should still read the grade's own files, so
that the library names match the grade in its reports.

Each timing model is written in a session with only its corner's libraries
loaded, and from the grade's constraints without the ports' driving cells. A
second corner in the session, or a driving cell, would enter every arc of
the model.

The source constraints by mode are ``constraints/func.sdc`` (1.1 GHz),
``constraints/func_g125.sdc`` (1.25 GHz) and ``constraints/shift.sdc``, each
with ``constraints/interface.sdc``. Only the functional mode has views, so
``scan_en`` and ``test_mode`` have no arcs in the models and must be held at
0 outside test. ``htrans[0]`` has no arc either: the slave treats NONSEQ like
SEQ and IDLE like BUSY, so synthesis left that bit without a load.

The platform has one extraction model, and the two parasitics files of
release 1.2.1 are identical. The area in the timing models (40,103 um2) is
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
     - M5 (156), M7 (101)
   * - south
     - ``ft_out_*``, ``win_*``
     - 525
     - M5 (303), M7 (222)
   * - east
     - ``call_*``
     - 135
     - M4 (78), M6 (57)
   * - west
     - clocks, resets, AHB-Lite, ``scan_*``, ``test_mode``
     - 128
     - M4 (76), M6 (52)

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
objects and numbers alike, and checks every port for its budget. Both
grades' views hold the same kinds and counts:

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
     - 3, all with ``-ignore_clock_latency``: two core periods from ``hclk`` to ``core_clk``, one back and one from ``core_rst_n`` (1818, 909 and 909 ps at 1.1 GHz, 1600, 800 and 800 ps at 1.25 GHz)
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

The port budgets are the same in both grades. The source takes them from the
register nearest the mean clock arrival (``at_mean_arrival``). The view
resolves that into a fixed ``-reference_pin`` on one register of each clock,
and its header gives the mean arrival behind it:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - Mean arrival, slow
     - Mean arrival, fast
   * - ``core_clk``
     - ``lanes[5].u_lane.u_packer.entries[2].data_q[120]``
     - 279.2 ps
     - 175.3 ps
   * - ``hclk``
     - ``u_control_hub.u_ahb_slave.down_count[26]``
     - 259.9 ps
     - 151.3 ps

A budget with a reference pin needs the block's netlist. With the timing
model, which has no internal pins, an input budget becomes an input delay
of the budget plus the mean arrival, taken from the clock edge at the
block's pin, and an output budget an output delay of the budget less the
mean arrival. At the slow corner of release 1.2.1 the 360 ps of ``ft_in_*``
thus become 639.2 ps, and the 500 ps of ``call_*`` become 220.8 ps (v1).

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
the instance. The bound is two core periods, 1818 ps at 1.1 GHz as below and
1600 ps at 1.25 GHz:

.. code-block:: tcl

   set_max_delay 1818 -ignore_clock_latency -from [get_clocks fabric_clk] \
       -through [get_pins u_caller/hresetn] -to [get_clocks caller_clk]
   set_false_path -hold -from [get_clocks fabric_clk] \
       -through [get_pins u_caller/hresetn] -to [get_clocks caller_clk]

With these two lines the same path met by 753.24 ps on the slow model of
r16, and the ``hclk`` checks of ``hresetn`` stayed as they were. These two
figures come from a separate session on r16's views and were not taken again
on later views. The read-back of release 1.2.1 (v1) times the path under the
source's own bound instead, and it meets by 753.18 ps at 1.1 GHz and 535.18
ps at 1.25 GHz on the slow models (Read-back, below).

``core_rst_n`` is asynchronous to every clock. Its driver must reach the pin
within one core period of the chip's clock edge (``set_max_delay 909
-ignore_clock_latency`` to ``u_caller/core_rst_n`` at 1.1 GHz, 800 at
1.25 GHz), and it needs no hold check. If the chip puts ``fabric_clk`` and
``caller_clk`` into asynchronous clock groups, the groups win over the bound,
and ``hresetn`` into ``core_clk`` is then not timed at all.

Read-back
~~~~~~~~~

``make check-views`` reads each view in a session of its own, with the same
layout tool that wrote it, and does so for both grades. It fails on a view
that is missing, empty or does not parse, and ``make check-views-bad`` shows
it failing on a slow model cut in half, on a missing abstract and on an SDC
without the bound from ``hclk`` to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Session
     - What is read
     - What it checks and prints
   * - abstract
     - the abstract with the kit's technology LEF
     - size, each pin on exactly one edge and one layer, the edge of each pin against the interface document, obstructions on M1 to M7, the pins against the netlist's ports by name and direction (1,045 both)
   * - timing, each grade and corner
     - the kit's libraries and the grade's model of one corner, a one-instance top written from the netlist's ports, the grade's SDC view with its budgets moved as above
     - one model pin for each port; setup and hold at ``win_valid`` (the south port register); ``hresetn`` under the crossing bound; clock to output of ``call_valid``, which must be at most 0.8 of the slow figure at the fast corner
   * - netlist, each grade and corner
     - the kit's libraries, the netlist, the grade's SDC view and the corner's SPEF
     - the SDC view against the source; every driver with a load annotated; worst slack and clock latency

The figures that it printed on release 1.2.1's views (v1, ``make
check-views VIEW_DB=build/eco1/eco1 VIEWS=build/eco1/views``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz, slow
     - 1.1 GHz, fast
     - 1.25 GHz, slow
     - 1.25 GHz, fast
   * - clock to output, ``core_clk`` to ``call_valid``
     - 413.06 ps
     - 236.08 ps
     - 413.06 ps
     - 236.08 ps
   * - setup slack at ``win_valid`` through the model (the model's setup time)
     - +297.43 ps (-105.90 ps)
     - +379.15 ps (-84.48 ps)
     - +188.43 ps (-105.90 ps)
     - +270.15 ps (-84.48 ps)
   * - hold slack at ``win_valid`` through the model (the model's hold time)
     - +86.48 ps (181.10 ps)
     - +35.23 ps (130.15 ps)
     - +86.48 ps (181.10 ps)
     - +35.23 ps (130.15 ps)
   * - ``hresetn`` into ``core_clk`` through the model, under the source's bound
     - +753.18 ps
     - +830.10 ps
     - +535.18 ps
     - +612.10 ps
   * - worst hold through the model
     - +50.30 ps (``hwrite``)
     - +23.26 ps (``call_data[108]``)
     - +50.30 ps (``hwrite``)
     - +23.26 ps (``call_data[108]``)
   * - worst setup, netlist and SPEF
     - +141.94 ps
     - +240.63 ps
     - +32.94 ps
     - +131.63 ps
   * - worst hold, netlist and SPEF
     - +14.10 ps
     - +7.07 ps
     - +14.10 ps
     - +7.07 ps
   * - ``core_clk`` latency at the rising edge, netlist and SPEF (derated)
     - 239.20 to 335.81 ps
     - 146.01 to 215.55 ps
     - 239.20 to 335.81 ps
     - 146.01 to 215.55 ps
   * - drivers without parasitics
     - 1,402, none with a load
     - 1,402, none with a load
     - 1,402, none with a load
     - 1,402, none with a load

The drivers without parasitics drive nothing. On the views of r16 there were
637 of them: 462 SRAM read bits that the logic never uses (reserved pulse
bits, the metric stores' upper bits, table bits above each entry), 159
unused full-adder outputs and 16 BUFx2 whose outputs are left open. The
read-back prints only the count, and neither the 506 of r18 nor the 1,402
of release 1.2.1 were sorted into these classes again.

The sessions that write the fast models have no driving cells. In v1 they
read the same worst hold as the read-back with BUFx2 on the ports, +7.07 ps
at a write data input of lane 0's second window buffer half
(``lanes[0].u_lane.u_wbuf1.u_sram/wd_in[35]``), against +0.3 ps in sign-off
at the fast corner (s11).

These were not read:

* the GDS, which only sign-off's DRC and LVS read (both passed in s7 and s8, and on release 1.2.1 in s11)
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

Spare cells
-----------

From release 1.2 the block carries 54 spare modules for metal-only changes.
Each holds 21 cells: two scan flops (``SDFHx1``, output ``QN`` only), four
``NAND2x1``, four ``NOR2x1``, four ``INVx1``, two ``BUFx4``, an ``AOI22x1``,
an ``OAI22x1``, an ``XOR2x1``, a ``TIEHIx1`` and a ``TIELOx1``, all of the LVT
library. A cell is named ``MODULE_KIND_N``, for example
``spare_hub_core0_nand2_3``, and the tie nets are ``MODULE_one`` and
``MODULE_zero``. The NAND2, AOI22 and OAI22 inputs hang on ``MODULE_one``, every
other combinational input and each flop's ``D`` on ``MODULE_zero``. The flops
are clocked from the ungated clock tree, take ``scan_en`` and sit in the scan
chains, so an ECO that uses one keeps full scan. Outputs other than the
flops' scan output are free. An ECO moves each input that it frees to a tie
net of a nearby module.

The modules are fixed in two rows each, in a regular pattern (``spare_rRR_cC``,
with column 0 in the west strip) and six at the hub: ``spare_hub_core0`` to
``3`` with ``core_clk`` flops beside the core registers, and
``spare_hub_fabric0`` and ``1`` with ``hclk`` flops beside the AHB slave. Every
register has a module centre within 28.8 um (floorplan check of release 1.2's
database). The layout picture marks the modules in red. The table gives each
module's lower left corner in the block's coordinates.

.. include:: spare_table.rst

Power
-----

Signals use M1 to M7. The block's grid is a mesh on M8 (horizontal, 1.44 um
straps every 5 um per net) and M9 (vertical, 2 um straps every 6 um per net,
25 of each rail) that the chip's bumps feed from above. The currents per rail
are given under Speed grades.

Sign-off analyses static drop with a source on each M9 strap of the rail
under each bump, modelled as a 16 um pad. The chip must place this bump
array, or a denser one, over the block:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pitch
     - 40 um in both directions
   * - pad
     - 16 um square
   * - columns
     - four, 14.1, 54.1, 94.1 and 134.1 um from the west edge
   * - rows
     - eleven, 22.3 um from the south edge and every 40 um to 422.3 um
   * - arrangement
     - checkerboard, ``VDD`` where the row and column numbers (from 0 at the south-west corner) add up to an even number
   * - bumps
     - 22 of each rail
   * - straps under a pad
     - three of its rail, except two under the ``VDD`` pads at 94.1 um and the ``VSS`` pads at 54.1 um (60 source points a rail)

The array is the one of release 1.0 (pitch, pad, checkerboard and parity),
centred on the die as before. The die of r18 is 0.16 um wider and 0.54 um
taller than r17's, so the columns and rows have moved by 0.08 and 0.27 um.
With M9 straps every 6 um instead of 8, each pad now meets two or three
straps of its rail where it met two.

The specification allows 2% of 0.63 V (12.6 mV) of static drop on each rail
of the block. With this array the block uses the following part of it:

.. list-table::
   :header-rows: 1

   * - Rail
     - 1.1 GHz (s11)
     - Part of the 2%
     - 1.25 GHz (s11)
     - Part of the 2%
   * - ``VDD``
     - 1.372% (8.64 mV at the clock tap buffer ``clkbuf_4_10_0_clock_tap_2_out``, (127.0, 265.4))
     - 69%
     - 1.553% (9.78 mV at the same buffer)
     - 78%
   * - ``VSS``
     - 1.137% (7.17 mV at the input buffer ``input5763``, (5.1, 442.3))
     - 57%
     - 1.291% (8.13 mV at the same buffer)
     - 65%

The 2% is the block's own share. The chip must keep the drop of its own grid,
package and bumps within a separate budget, because the drops add.

The current of each bump was summed from the current files of s13 and s14,
sign-off's ir check of each grade's ECO configuration on release 1.2.1's
database: the currents of the grid resistors that leave the bump's source
points. The bumps of a rail add up to the power over the supply voltage,
278.7 mA at 1.1 GHz and 315.3 mA at 1.25 GHz:

.. list-table::
   :header-rows: 1

   * - Column
     - ``VDD`` bumps
     - ``VDD`` per bump, 1.1 GHz (s13)
     - ``VDD`` per bump, 1.25 GHz (s14)
     - ``VSS`` bumps
     - ``VSS`` per bump, 1.1 GHz (s13)
     - ``VSS`` per bump, 1.25 GHz (s14)
   * - 14.1 um
     - 6
     - 8.1 to 10.1 mA
     - 9.2 to 11.4 mA
     - 5
     - 9.8 to 10.8 mA
     - 11.0 to 12.2 mA
   * - 54.1 um
     - 5
     - 12.6 to 14.9 mA
     - 14.2 to 16.8 mA
     - 6
     - 11.3 to 13.0 mA
     - 12.8 to 14.7 mA
   * - 94.1 um
     - 6
     - 10.5 to 14.0 mA
     - 11.9 to 15.9 mA
     - 5
     - 11.8 to 15.3 mA
     - 13.4 to 17.3 mA
   * - 134.1 um
     - 5
     - 15.3 to 16.4 mA
     - 17.3 to 18.5 mA
     - 6
     - 12.0 to 15.4 mA
     - 13.5 to 17.4 mA

The bumps of the west column carry the least, and the ``VDD`` bumps of the
east column the most. These are static averages of the workload. Peak and
dynamic currents were not analysed, and the kit gives no current limits, so
electromigration in the bumps and the top straps is unchecked.

Both rails need bumps near every corner of the block. With three columns,
``VDD`` took all four corners and ``VSS`` missed the limit by 0.13 points at
the east macros. With four columns and M9 at 8 um, release 1.0's worst
``VDD`` point was a port buffer in the south-east corner (``output6076``),
1.94% in s5. With M9 at 6 um the worst points of both rails are clock
buffers inside the block (table above), and the south-east corner is no
longer the worst.

Size and call rate
------------------

The plan sized the block for eight lanes with five SRAMs each (40). The
first synthesis gave about 13,100 cells a lane against the 9,000 estimated,
so ``LANES`` was set to 6, the count nearest the estimate of 82,000 cells.
The block has six lanes and 30 SRAMs at 83,177 synthesized cells of release 1.2.1 (s11).

The specification asks for 250 calls per lane per 1000 cycles (a set of 256
calls every 1,024 cycles), which is 2,000 calls per 1000 cycles at eight
lanes and 1,500 at six. The sign-off bench run ``test=workload`` of s11 (1.1 GHz)
measured 6,144 calls in 3,387 cycles with ``call_ready`` low for 299 of
them, which is 1,813 calls per 1000 cycles, or 302 per lane. The chip therefore gets about 9% fewer calls per
cycle than the eight-lane plan promised, and a chip rate planned on 2,000
must be cut to 1,813, or to the specified 1,500 where a margin is wanted. The
1.25 GHz grade makes up for it in calls a second. Its goal asks six lanes
at 1.25 GHz for at least the 2,200 calls a microsecond of eight lanes at
1.1 GHz, and s11 measured 2,383 (Speed grades).

At 1,813 calls per 1000 cycles the block takes about 57 full windows (510
beats of 256 bits) and sends about 283 call beats of 128 bits in every 1000
cycles. That is about 18 GB/s read from DRAM and 5 GB/s to the host DMA at
1.1 GHz, and about 20 GB/s and 5.7 GB/s at 1.25 GHz, where the bench
measured 1,815 calls per 1000 cycles (s11).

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

Eight-lane derivative (release 2.1)
-----------------------------------

``antshrike_bc8`` is the eight-lane block of release 2.1. It has release
1.2.1's function and interface at ``LANES = 8``, so ``ID`` reads
``0x4243_0208`` and ``win_credit`` has eight bits, and every other port,
register and latency is as the interface document gives it. It is built in
two levels: a hardened two-lane tile, ``bc_lane_pair``, placed four times,
and the top, which adds the window trunk, the feedthrough, the call merge,
the control hub and the core reset synchronizer. There is one grade, 1.1 GHz.

Release 2.1 differs from release 2.0.1 in its power grids, which meet the
drop limit shared out between the levels, in the top's north channel, and
in the top's 22 spare modules (design plan, section "Eight-lane
derivative", Power). Its outline and ports are 2.0.1's, and its tiles and
channels moved by less than a row. The pin spans, budgets and clock figures
below come from run t6 of release 2.0; release 2.1's own abstract is in its
hand-off package. Power, drop, the currents per bump, the spare table and
the timing of the sign-off section come from 2.1's release build
(s22).

Outline and pins
~~~~~~~~~~~~~~~~

The abstract (``antshrike_bc8.lef`` of t6) is a class BLOCK of 170.21 x
510.57 um (86,904 um2) with 1,047 signal pins, ``VDD`` and ``VSS`` on M9 (27
and 28 straps) and obstructions over the whole outline on M1 to M9 and the
threshold-voltage layers. It has two signal pins more than release 1.2.1,
the two extra ``win_credit`` bits.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span along the edge
   * - north
     - ``ft_in_*``
     - 257
     - M7 (257)
     - x = 65.0 to 115.3 um
   * - south
     - ``ft_out_*``, ``win_*``
     - 527
     - M5 (172), M7 (355)
     - x = 63.9 to 117.8 um
   * - east
     - ``call_*``
     - 135
     - M4 (78), M6 (57)
     - y = 253.8 to 261.8 um
   * - west
     - clocks, resets, AHB-Lite, ``scan_*``, ``test_mode``
     - 128
     - M4 (74), M6 (54)
     - y = 197.8 to 317.7 um

The north and south pins stand over the band in which the buses cross the
tiles, and the east and west pins beside the hub channel between tiles 1
and 2. Unlike release 1.2.1, every north pin is on M7.

Hand-off package
~~~~~~~~~~~~~~~~

``make bc8-handoff`` collects the package in ``build/bc8/handoff`` from the
top's ECO database and views and the tile's views, and writes a manifest of
checksums over it. The target fails unless the manifest lists 16 files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``antshrike_bc8.gds``
     - the top's ECO layout, merged with the kit's cell layouts and the tile's layout
   * - ``antshrike_bc8.lef``
     - the abstract
   * - ``antshrike_bc8.v``
     - the top's netlist, in which the four tiles are instances ``tiles[k].u_tile`` of ``bc_lane_pair``
   * - ``antshrike_bc8_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - the top's timing model at each corner, in which each tile is timed by the tile's own model
   * - ``antshrike_bc8_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - the top's parasitics, one extraction under three names, because the platform has one extraction model
   * - ``constraints/func.sdc``, ``constraints/interface.sdc``, ``constraints/shift.sdc``
     - the source constraints of the functional mode at 1.1 GHz, the port budgets, drivers, loads and derates, and the scan shift mode
   * - ``bc_lane_pair/bc_lane_pair.v``
     - the tile's netlist, for flat timing
   * - ``bc_lane_pair/bc_lane_pair_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - the tile's parasitics, one extraction under three names
   * - ``SHA256SUMS``
     - a checksum for every other file

The timing models are written as release 1.2.1's are, each corner in a
session of its own from the functional constraints without the ports'
driving cells. The package carries no written SDC view, only the source
constraints. Their budgets refer to the register nearest the mean clock
arrival, which ``interface.sdc`` finds with a helper of the sign-off
environment (``at_mean_arrival``) that the package does not contain, and
which needs the netlist. With the timing model alone, the chip moves the
budgets by the mean arrival as described under "Constraints view".

The package was not written in the runs above. t6's views, which it copies,
were read by the flat timing and by the bus slack sessions of the bus plan,
and the tile's views by the top's layout and sign-off's checks.

Timing flat
~~~~~~~~~~~

The top's timing model, and sign-off's timing of the top, see a tile only
through its model, so a path across a tile's edge is judged by the model's
arcs. To time those paths with both levels' cells and wires, read both
netlists and put the tile's parasitics under every tile instance. In OpenSTA's
commands, with the block at the top and the kit's cell and macro libraries
of the corner read first (not the tile's model):

.. code-block:: tcl

   read_verilog bc_lane_pair/bc_lane_pair.v
   read_verilog antshrike_bc8.v
   link_design antshrike_bc8
   read_sdc constraints/func.sdc
   read_spef antshrike_bc8_slow.spef
   foreach k {0 1 2 3} {
     read_spef -path "tiles\[$k\].u_tile" bc_lane_pair/bc_lane_pair_slow.spef
   }

In a chip, each ``-path`` gets the block's instance in front (for example
``u_caller/tiles[0].u_tile``), and the top's parasitics are read with
``-path u_caller``. The project's flat timing check (``make flat-timing``)
does the same with each mode and corner in a session of its own. On t6 it
passed:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func
     - SS
     - +18.7
     - +22.2
   * - func
     - FF
     - +208.2
     - +8.0
   * - shift
     - SS
     - +2,255.6
     - +22.2
   * - shift
     - FF
     - +2,340.3
     - +8.0

The worst setup path runs inside a tile, between two registers of a lane's
posterior unit, with the same slack in all four tiles. The worst hold is at
a call station's scan input in tile 0. The sessions that time the tiles by
their models see no path inside a tile, so their figures differ:

.. list-table::
   :header-rows: 1

   * - Timing of t6
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
   * - the top's layout flow, tiles by their models (ECO round)
     - +44.04
     - +31.58
     - +9.09
   * - sign-off's timing checks, tiles by their models (bc8_pre)
     - +54.8
     - +27.9
     - +8.8
   * - flat, both levels
     - +18.7
     - +22.2
     - +8.0

The flat sessions report 1,704 drivers without parasitics, which were not
sorted by kind or checked for loads. The slack of each bus segment, timed
flat, is in the bus plan (Eight-lane derivative, Routed slack).

The tile
~~~~~~~~

``bc_lane_pair`` holds two lanes (``lanes[s].u_lane``) and their call
stations (``lanes[s].u_station``), where ``s`` is the slot. The chip never
places it, because it is inside the block's layout, but its names appear in
flat paths. Its abstract is a class BLOCK of 154.17 x 117.99 um with
810 signal pins: 276 on M4 at the west edge, the 264 trunk taps on M7 and
135 call chain pins on M5 at the north edge, and 135 call chain pins on M5
at the south edge. Its supply pins are on M7.

Tiles 0 and 1 stand upright north of the hub channel and tiles 2 and 3 are
mirrored south of it, and slot 0 is always the lane farther from the hub:

.. list-table::
   :header-rows: 1

   * - Tile
     - Slot 0
     - Slot 1
   * - 0
     - lane 0
     - lane 1
   * - 1
     - lane 2
     - lane 3
   * - 2
     - lane 5
     - lane 4
   * - 3
     - lane 7
     - lane 6

The tile is closed alone against a budget for each port, which stands for
the top (design plan, Eight-lane derivative, Tile port budgets, which gives
the reason for each). A budget is the part of the 879 ps, left of the 909 ps
period after 30 ps of uncertainty, that the top takes before an input pin or
after an output pin. It is counted from the tile's mean register clock
arrival, and the rest is the tile's. Every input is driven by a BUFx2 and
the clock by a BUFx4, and every output carries 4 fF. The budgets of the
tile's sign-off configuration:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Top, late (ps)
     - Top, early (ps)
     - Left to the tile (ps)
   * - ``win_valid``, ``win_hdr``, ``win_lane``, ``win_data``
     - in
     - 600
     - 0
     - 279
   * - ``cfg_*``
     - in
     - 350
     - 0
     - 529
   * - ``credit``, ``rsp_*``, ``busy``, ``set_ready``
     - out
     - 560
     - 0
     - 319
   * - ``enable``, ``spare_in``
     - in
     - 200
     - 0
     - 679
   * - ``call_in_valid``, ``call_in_lane``, ``call_in_hdr``, ``call_in_data``, ``rst``, ``scan_in``
     - in
     - 450
     - 0
     - 429
   * - ``call_out_valid``, ``call_out_lane``, ``call_out_hdr``, ``call_out_data``
     - out
     - 700
     - 0
     - 179
   * - ``call_in_ready``
     - out
     - 300
     - 0
     - 579
   * - ``call_out_ready``
     - in
     - 650
     - 0
     - 229
   * - ``scan_out``
     - out
     - 650
     - 0
     - 229
   * - ``tile_id``
     - in
     - 100
     - 0
     - 779
   * - ``spare_out``
     - out
     - 200
     - 0
     - 679

The tile's ECO run met these budgets with +7.31 ps of setup and +13.38 ps of
hold at the slow corner and +8.04 ps of hold at the fast corner.

Clock at the tile pins
~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the west edge in the middle of the hub channel, and
the top drives each tile's clock pin from its own BUFx16f, with a second one
halfway for tiles 0 and 3. Behind the pin the tile's own tree adds 206.9 to
231.3 ps over its 9,470 register clock pins at the slow corner, 216.4 ps on
average (tile ECO run). The top's flow takes that mean as the tile's
insertion and brings its own registers to the same mean as the tiles'
registers, that is, the arrival at the tile's pin plus 216.4 ps. In t6's ECO
round it found the top's registers at 295.8 ps and the tiles' at 331.2 ps,
and delayed the top's tree by one trim buffer.

The result over both levels at the slow corner, from the flat timing of t6
(late derate taken out):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
   * - top
     - 2,195
     - 302.9
     - 353.9
     - 325.4
   * - tiles
     - 37,920
     - 306.7
     - 338.4
     - 319.8
   * - both levels
     - 40,115
     - 302.9
     - 353.9
     - skew 50.9

The budget is release 1.2.1's, 380 ps of insertion and 60 ps of skew from
the block's pin. As for the flat block, the chip delivers ``core_clk`` to
the block's pin aligned with its neighbours' registers. The tile pins are
inside the block and need nothing from the chip.

Call rate
~~~~~~~~~

The bench record "Derivative bench: ECO 1's bench on antshrike_bc8" measured
2,361 calls per 1000 cycles in ``test=workload`` in the simulator (295 per
lane, against the specification's 250, and 2,370 in Verilator), which is about 2.6 billion calls a second at 1.1 GHz.
The sender order matters more than at six lanes. Eight lanes need 0.56
beats a cycle, more than two lanes can take, so the DRAM controller's sender
keeps up only with windows of at least three lanes waiting (interface
document, Sender order). A sender that sends whole windows one at a time got
1,062 calls per 1000 cycles (``test=sender_order``).

Power
~~~~~

The top's grid is a mesh on M8 (horizontal, 1.44 um straps every 5 um per
net) and M9 (vertical, 2 um straps every 6 um per net) that lands on the
tiles' M7 supply pins, the spines beside the band and the band's supply
lines (design plan, section "Eight-lane derivative", Power). The chip must
place this bump array, or a denser one, over the block:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pitch
     - 25 um in both directions
   * - pad
     - 16 um square
   * - columns
     - seven, 10.1 um from the west edge and every 25 um to 160.1 um
   * - rows
     - twenty, 17.8 um from the south edge and every 25 um to 492.8 um
   * - arrangement
     - checkerboard, ``VDD`` where the row and column numbers (from 0 at the south-west corner) add up to an even number
   * - bumps
     - 70 of each rail (180 ``VDD`` and 190 ``VSS`` source points on the M9 straps under the pads)

The statement of work's 2% per rail is shared out between the levels,
because their drops add: 0.7% inside the tile, fed where the top's M8
straps land on its pins, and 1.3% in the top, from the bumps to its cells
and to the tiles' pins. The chip must keep its own grid, package and bumps
within a budget of its own as well. Release 2.1's build gives
233.9 mW for the block, 55.99 mW of it in each tile, and these
drops:

.. list-table::
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
   * - tile alone, fed where the top's M8 straps land (sign-off, s22; share 0.7%)
     - 0.57% (3.59 mV)
     - 0.52% (3.26 mV)
   * - top alone, 25 um bumps, each tile's current at the node nearest the centroid of its pins (sign-off, s22; share 1.3%)
     - 1.19% (7.52 mV at tile 2's node)
     - 1.28% (8.04 mV at ``hold3183``, north channel)
   * - both levels, tiles laid flat into the top (``make bc8-flat-drop``, s22; limit 2%)
     - 1.25% (7.85 mV at tile 3's unary SRAM)
     - 1.51% (9.51 mV at ``clkbuf_4_7_0_core_clk``, north channel)

On the flat block's 40 um array, our analysis under sign-off's model put
the top alone at 2.12% and 2.03% on release 2.1's candidate layout, and
release 2.0.1's top dropped 1.60% and 1.62% on 30 um.

The current of each bump was summed by ``checks/bump_currents.py`` from the
current files of s22's top ir check: the currents of the grid resistors
that leave each bump's source points. Each rail's 70 bumps carry 371.3 mA
in all, the block's power over the supply voltage, from 0.4 to 29.9 mA a
bump.

.. list-table::
   :header-rows: 1

   * - Column
     - ``VDD`` bumps
     - ``VDD`` per bump
     - ``VSS`` bumps
     - ``VSS`` per bump
   * - 10.1 um
     - 10
     - 0.5 to 6.1 mA
     - 10
     - 0.5 to 5.1 mA
   * - 35.1 um
     - 10
     - 0.8 to 21.5 mA
     - 10
     - 0.9 to 20.5 mA
   * - 60.1 um
     - 10
     - 0.8 to 20.5 mA
     - 10
     - 0.9 to 16.3 mA
   * - 85.1 um
     - 10
     - 1.1 to 20.8 mA
     - 10
     - 1.2 to 15.1 mA
   * - 110.1 um
     - 10
     - 1.2 to 24.5 mA
     - 10
     - 1.1 to 29.9 mA
   * - 135.1 um
     - 10
     - 0.9 to 18.6 mA
     - 10
     - 0.9 to 20.1 mA
   * - 160.1 um
     - 10
     - 0.5 to 11.8 mA
     - 10
     - 0.4 to 25.1 mA

Sign-off draws each tile's current at one node, so the bumps nearest those
nodes carry more than they would with the tiles' current spread over
their cells. These are static averages of the workload; peak and dynamic
currents and electromigration were not analysed.

Spare cells
~~~~~~~~~~~

The top carries 22 spare modules of the flat block's kind (section Spare
cells above: 21 cells each, two ``SDFHx1`` flops), placed and fixed by the
top's spare stage before placement, named ``spare_*``, with their flops on
the ungated ``core_clk`` or ``hclk`` net and in the 16 scan chains. Each
tile carries its own 16 modules (``spare_rRR_cC``, four rows of four, column
0 in the west strip beside the spare ports) and the ``spare_in`` and
``spare_out`` ports. Every top register but one has a module within 30 um
of it, the worst being ``u_window_trunk.win_credit[0]`` at 30.6 um (the
stage's own figure; at most 40 um is enforced). The table gives each
top module of s22, its lower left corner in the top's coordinates, and
the registers to which it is the nearest module:

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Lower left (um)
     - Region
     - Registers nearest
     - Farthest of them (um)
   * - ``spare_hub_core0``
     - ``core_clk``
     - 7.290, 223.020
     - strip
     - 188
     - 21.0
   * - ``spare_hub_core1``
     - ``core_clk``
     - 7.290, 229.230
     - strip
     - 42
     - 3.7
   * - ``spare_hub_core2``
     - ``core_clk``
     - 7.560, 235.710
     - strip
     - 60
     - 7.4
   * - ``spare_hub_core3``
     - ``core_clk``
     - 7.290, 241.920
     - strip
     - 54
     - 7.4
   * - ``spare_hub_core4``
     - ``core_clk``
     - 7.560, 248.130
     - strip
     - 47
     - 4.3
   * - ``spare_hub_core5``
     - ``core_clk``
     - 9.288, 254.610
     - strip
     - 87
     - 9.9
   * - ``spare_hub_fabric0``
     - ``hclk``
     - 2.322, 229.770
     - strip
     - 53
     - 6.5
   * - ``spare_hub_fabric1``
     - ``hclk``
     - 2.484, 247.050
     - strip
     - 71
     - 8.5
   * - ``spare_merge0``
     - ``core_clk``
     - 140.400, 257.040
     - hub
     - 269
     - 26.5
   * - ``spare_north0``
     - ``core_clk``
     - 87.966, 506.250
     - north
     - 257
     - 26.1
   * - ``spare_upper0``
     - ``core_clk``
     - 11.610, 381.240
     - upper
     - 68
     - 29.9
   * - ``spare_lower0``
     - ``core_clk``
     - 43.632, 132.570
     - lower
     - 1
     - 4.6
   * - ``spare_lower1``
     - ``core_clk``
     - 104.220, 133.920
     - lower
     - 2
     - 30.6
   * - ``spare_south0``
     - ``core_clk``
     - 57.726, 4.590
     - south
     - 134
     - 21.6
   * - ``spare_south1``
     - ``core_clk``
     - 94.014, 8.640
     - south
     - 386
     - 19.7
   * - ``spare_tile3``
     - ``core_clk``
     - 5.616, 59.940
     - strip
     - 81
     - 29.6
   * - ``spare_strip0``
     - ``core_clk``
     - 5.616, 120.690
     - strip
     - 107
     - 29.6
   * - ``spare_tile2``
     - ``core_clk``
     - 5.616, 180.630
     - strip
     - 119
     - 29.6
   * - ``spare_strip1``
     - ``core_clk``
     - 5.616, 316.980
     - strip
     - 171
     - 29.5
   * - ``spare_tile1``
     - ``core_clk``
     - 5.616, 352.890
     - strip
     - 69
     - 18.1
   * - ``spare_strip2``
     - ``core_clk``
     - 5.616, 440.910
     - strip
     - 84
     - 29.4
   * - ``spare_tile0``
     - ``core_clk``
     - 5.616, 474.930
     - strip
     - 29
     - 17.4

The tile's 16 modules, in its own upright frame (tiles 2 and 3 stand
mirrored about the x axis), from the tile's spare stage of the same build.
Each ``spare_in[k]`` reaches ``spare_r03_c0_inv_k`` and each ``spare_out[k]``
comes from ``spare_r01_c0_nand2_k``:

.. list-table::
   :header-rows: 1

   * - Tile module
     - Lower left in the tile (um)
     - Module
     - Lower left in the tile (um)
   * - ``spare_r00_c0``
     - 6.102, 102.060
     - ``spare_r00_c1``
     - 37.638, 102.060
   * - ``spare_r00_c2``
     - 83.538, 102.060
     - ``spare_r00_c3``
     - 132.138, 102.060
   * - ``spare_r01_c0``
     - 6.102, 73.170
     - ``spare_r01_c1``
     - 37.638, 73.170
   * - ``spare_r01_c2``
     - 83.538, 73.170
     - ``spare_r01_c3``
     - 132.138, 73.170
   * - ``spare_r02_c0``
     - 6.102, 44.280
     - ``spare_r02_c1``
     - 37.638, 44.280
   * - ``spare_r02_c2``
     - 83.538, 44.280
     - ``spare_r02_c3``
     - 132.138, 44.280
   * - ``spare_r03_c0``
     - 6.102, 15.390
     - ``spare_r03_c1``
     - 37.638, 15.390
   * - ``spare_r03_c2``
     - 83.538, 15.390
     - ``spare_r03_c3``
     - 132.138, 15.390

Sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-2.1`` in a clean clone of ``3fc8eb0`` (s22) gave SIGNOFF
PASS for the tile (27 checks) and then for the top (29 checks, ``levels``
and ``goals`` among them), and the flat timing and flat drop of both levels
passed:

.. list-table::
   :header-rows: 1

   * - s22
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Clock, SS
   * - tile's sign-off
     - +21.3
     - +6.0
     - skew 27.4 ps over its 9,480 pins, insertion 200.2 ps at most
   * - top's sign-off, tiles by their models
     - +115.7
     - +7.3
     - skew 32.1 ps over its own pins; port registers 15.3 ps from the mean (at most 45.5)
   * - flat, both levels
     - +71.7
     - +7.8
     - 294.0 to 331.5 ps over 40,155 pins, skew 37.5 ps

Release 2.0.1 (s17, ``e769a99``) was signed off against 2% of drop on each
level, and under the shared-out rule its tile (0.58% and 1.05%) and top
(1.60% and 1.62%) are over their shares.

ECO 2 (release 2.1.1)
~~~~~~~~~~~~~~~~~~~~~

ECO 2 is a metal-only change on release 2.1's routed databases at both
levels, released as 2.1.1 (``cc91cf4``, s25). ``ID`` reads ``0x4243_0308`` and ``STATUS`` bit
``16+i`` shows lane ``i``'s stall of the core cycle before the one that bits
``i`` and ``8+i`` show (interface document). In each tile, each lane's stall
net drives a spare inverter and NOR2 with the tile's reset into a spare
flop beside the lane's engine, whose output leaves through the spare
NAND2 and a spare BUFx4 on ``spare_out[s]``; ``spare_out[3:2]`` stay low.
The four tiles change alike, and the tile's abstract is unchanged. The
tile's ECO constraints give ``spare_out[1:0]`` the budget of ``busy``
(560 ps for the top, 319 ps in the tile). At the top, each tile's
``spare_out[1:0]`` reach eight spare flops of the hub's modules through
strip modules' buffers and a NAND2 with the core reset, and the eight new
response gates (OAI22) hang on a spare BUFx4 on the ``STATUS`` read
select's complement. Both levels change the masks V1 to V5 and M2 to M6
only; the top uses 54 spare cells and each tile 12.

Release 2.1.1's build (s25, ``make signoff-2.1.1 RECORD=1`` from a clean
clone of ``cc91cf4``) rebuilt 2.1's databases, held their DEFs to s22's
checksums and gave ``SIGNOFF PASS bc_lane_pair_eco2`` (29 checks, drop
0.57% and 0.52%, setup +21.0 ps, hold +6.0 ps) and ``SIGNOFF PASS
antshrike_bc8_eco2`` (30 checks, drop 1.19% and 1.28%, setup +114.7 ps,
hold +7.3 ps), with no cell changed at either level. Flat timing of both
ECO levels passes with +71.7 ps and +7.8 ps, and both levels' ECO netlists
are proved equal to the patched RTL. ECO 2's hand-off package is ``make
eco2-handoff`` at ``cc91cf4`` (``build/eco2/handoff``), with the top's ECO
GDS and both ECO levels' views.

Not yet run or read
~~~~~~~~~~~~~~~~~~~

* ``make bc8-check-views`` in the release build reads both levels'
  abstracts against their netlists and each corner's timing model against
  them, with the fast model's clock to output under the slow one's (top
  612.2, 463.1 and 380.0 ps at slow, typical and fast in s22). It does not
  time the top's model against the budgets, as release 1.2.1's read-back
  does, and nothing has placed the abstract in a chip and routed to its
  pins.
* The hand-off package was written by s22 and not read by anything after
  but that check.
* Dynamic drop and electromigration were not analysed at either level.
* The flat drop of both ECO 2 levels together was not run in s25; ECO 2
  changes no cell and no supply wire.

Releases 1.3 and 2.2
--------------------

Releases 1.3 (flat block) and 2.2 (derivative) are new layouts of both
designs at commit ``3b4f242``, built from a clean clone by ``make
signoff-1.3`` (s29) and ``make signoff-2.2`` (s28). They carry the register
function of ECO 1 and ECO 2 and the control hub's mend of core accesses at
resets (interface document, Resets). For integration the outlines, edges,
pin layers in use, supply grid, bump arrays, constraints and clock targets
are those described above, and the following differ.

* Pin positions. The top of 2.2 keeps every port on its edge, but 492 of
  its 1,047 signal pins sit elsewhere along that edge than in 2.1 (up to
  53.8 um away), and 217 of them on another layer (M4 or M6). The east call
  pins, the west AHB, reset and test-mode pins and the south window pins moved;
  the feedthrough pins did not. The flat block's pins were not compared
  with 1.2.1's. Take each release's abstract.
* Hand-off. ``make bc8-handoff`` writes release 2.2's package
  (``build/bc8/handoff``) from s28's databases. Its timing models give a
  clock to output of 558.4 ps (slow), 418.0 ps (typical) and 341.5 ps
  (fast) at the top, and 575.5, 413.1 and 322.5 ps for the tile. The flat
  block's views are ``build/flow/views`` (``make views``).
* ``ID`` reads ``0x4243_0206`` on release 1.3 and ``0x4243_0308`` on 2.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, 1.1 GHz (s29)
     - 1.3, 1.25 GHz (s29)
     - 2.2 (s28)
   * - setup at SS / hold at FF, sign-off
     - +127.5 ps / +0.5 ps
     - +18.5 ps / +0.5 ps
     - tile +28.5 / +6.4 ps, top +77.3 / +10.8 ps; flat timing of both levels +36.9 / +8.0 ps
   * - static drop ``VDD`` / ``VSS``
     - 1.50% / 1.04%
     - 1.69% / 1.18%
     - tile 0.57% / 0.52% (share 0.7%), top 1.19% / 1.28% (share 1.3%), both levels together 1.44% / 1.52%
   * - power (workload activity)
     - 176.4 mW
     - 199.5 mW
     - 233.6 mW, 55.91 mW a tile
   * - port registers from the mean clock arrival
     - 31.2 ps of 45.5 ps
     - 31.2 ps of 40 ps
     - 15.4 ps of 45.5 ps at the top
   * - core clock arrivals at SS
     - 276.4 to 337.6 ps in sign-off's extraction (61.1 ps apart); 336.8 ps of insertion and 51.9 ps of skew in the flow's clock check
     - the same layout
     - 270.1 to 329.2 ps over both levels in flat timing (59.1 ps)

The flat block's skew of 61.1 ps in sign-off's extraction is over the
statement of work's 60 ps, which sign-off does not judge. The project's
clock check reads the flow's extraction (README, Known weaknesses).

