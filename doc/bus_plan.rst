Bus plan
========

Three wide buses run the length of the column: the feedthrough from the
north edge to the south edge, the window trunk from the south edge up to
every lane with the credits coming back down, and the call gather from each
lane toward the hub channel. The macros block M1 to M4, so a bus has M5 to M7
over a macro and M2 to M7 beside it. Registers sit only where the latency
bounds allow them, and the layout adds repeaters between them. This plan
gives each bus's layers, stations, repeaters, routed worst slack and latency.

The tables, and the figures quoted from them, come from release 1.2's ECO
database (the flow of run r18 with the spare cells, ECO DEF SHA-256
``b3414e0f8770f89d``), which the flow builds with the 1.25 GHz grade's
constraints and SLVT cells in setup repair (run record "Closing the layout
at 800 ps"). They are generated from it by ``make bus-report``
(``flow/report_buses.tcl``), which reads the same 800 ps constraints
(``constraints/func_g125.sdc``), and must be generated again whenever the
database changes. The latency table and the study of the long M3 runs
(Layer assignment) were made on r18. At 1.1 GHz each setup figure of a bus
is 109 ps larger, because the bus paths are single-cycle and the port
budgets are the same in both grades.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Registers (stations)
     - Latency bound
   * - feedthrough
     - 257 (``ft_in_valid``, ``ft_in_data``)
     - north port register, south port register
     - 3 cycles pin to pin (the interface fixes 2)
   * - window trunk
     - 262 up (``win_valid``, ``win_hdr``, ``win_lane``, ``win_data``), 6 credits down
     - south port register, then each lane's intake register one cycle later; the credits return through a south port register
     - 4 cycles from the south pins to the farthest lane's first buffer write
   * - call gather
     - 134 (``call_valid``, ``call_lane``, ``call_hdr``, ``call_data``) and the readies
     - one two-entry skid buffer per lane, then the merge and the ``call_*`` port registers in the hub channel
     - none

Layers
------

A wire counts as over the macros when it lies inside a macro's bounding box,
as beside the macros when it is within a lane row's height but outside the
macros (the channels, the west strip and the column ends), and as in the gaps
otherwise. The bus nets are found by walking from each bus register and port
through buffers and inverters to the first logic cell. For the gather and
the credits, the nets on the timing paths between their registers are added
as well, because the readies start in logic and a credit passes a reset gate
before its long wire.

.. include:: bus_tables.rst
   :start-after: .. layers start
   :end-before: .. layers end

The long runs are on the upper signal layers. M5 and M7 carry 84% of the
feedthrough's 118.5 mm and 74% of the window trunk's 63.0 mm. M3 carries 12%
and 15%, about half of it in the gaps, where the repeaters and registers sit
and the vias come down to them. 74 feedthrough segments on M3 are longer than
a gap (the longest 91.2 um), against 77 in r18, 115 in r17 and 47 in r16. In
r18 most of them left the north pins (Layer assignment, below). The call
gather is mostly local to the hub gap and its neighbours, and half of its
length is on M2 to M4, most of that in the gaps.

Only 8% of the feedthrough, 10% of the window trunk and 13% of the gather lie
over the macros. The buses follow their registers and repeaters, which the
placement put in the west strip, the table channel and the gaps. Through the
rows' height the west strip therefore carries on average 87 bus wires on M5
and 68 on M7, and the table channel 61 on M5 and 51 on M7, all of them
feedthrough bits. The ``wbuf0`` column carries 31 on M5, and the other
channels and the middle columns (``wbuf1``, the metric stores and the pair
tables) at most 12, gather wires on M5 in the metric channel. The table counts
raw tracks, before the power straps and the clock trunk in the west strip
take their share.

.. include:: bus_tables.rst
   :start-after: .. beside start
   :end-before: .. beside end

Repeaters
---------

Every buffer and inverter on a bus net between two bus registers (or a
register and a port) is counted. Synthesis names its cells ``_N_``, the port
buffers are ``input*`` and ``output*``, and the rest come from the repair.
Hold buffers are counted apart.

.. include:: bus_tables.rst
   :start-after: .. repeaters start
   :end-before: .. repeaters end

The feedthrough has 1,568 repeaters on its 257 bits, about six a bit, 668 of
them from the repair. The window trunk has 1,041, most of them between the
south register and the lanes, and five between the lanes' credit registers
and the south credit register. Of the gather's 1,960, 1,593 come from
synthesis and are nearly all INVx1. The scan flops have only a QN output, and
we take most of these to be the inverters behind it. The cells are small
(BUFx2 and INVx1 to INVx3 for the most part), and the largest are an INVx13
on the feedthrough and one on the window trunk, and BUFx12f (nine on the
window trunk, one on the gather). The window trunk carries 1,213 hold
buffers, the feedthrough 414 and the gather 2.

.. include:: bus_tables.rst
   :start-after: .. places start
   :end-before: .. places end

The feedthrough's repeaters stand in every gap and beside the rows in the
west strip and the table channel. The window trunk's stand in the west strip
and the buffer channel from the south edge up to the hub gap, and the
gather's in the hub gap, the gaps 1/2 and 3/4, the metric channel and
metric columns of rows 1 to 3 and the buffer channel of rows 1 and 2.

A hop runs from a driver pin to one of its load pins. The lane pitch is
73.4 um, and the macro rows between the gaps are 42 um deep.

.. include:: bus_tables.rst
   :start-after: .. hops start
   :end-before: .. hops end

The longest hops are 157.5 um on the feedthrough (a synthesis cell to an
``ft_out_data`` port buffer), 121.3 um on the window trunk and 79.8 um on the
gather, and 710 and 575 hops of the first two are longer than a lane pitch.
So the repair did not need a repeater in every gap, and no repeater had to
stand closer to the next one than the gaps allow.

Stations
--------

The places name the row (``row 3`` is lane 3's macro row), the gap between
two lanes' rows, or the edge strips north of lane 0 and south of lane 5, and
within a row the channel, strip or column. The extents of these places
follow the stations.

.. include:: bus_tables.rst
   :start-after: .. stations start
   :end-before: .. stations end

The placement did not keep the feedthrough's registers at the edges. The
north register is spread from y 185 to 379 um around a centre at y 280, from
the gap 0/1 down to row 3's table channel, and the south register from y 6 to
173 um around y 119, over rows 3 and 4 and the gaps 3/4 and 4/5. Between
the pins and these centres the column is therefore split into three hops of
about 165, 160 and 120 um, with 99.3, 260.5 and 69.1 ps of slack at 800 ps.
The window's south register sits by the south pins in the west strip. Each
lane's intake registers sit mostly in the west strip, pulled south toward the
trunk, lane 0's by about 175 um (centre at y 211, below lane 0's row at y 385
to 427). The gather's stations are drawn toward the hub in the same way,
lane 0's around y 326 and lane 5's around y 155, and the merge sits in the
hub gap.

.. include:: bus_tables.rst
   :start-after: .. geometry start
   :end-before: .. geometry end

Routed slack
------------

Worst setup slack of each bus segment at the slow corner and 800 ps, with
5% derates, the locked uncertainty and parasitics extracted from the
database by the layout tool.

.. include:: bus_tables.rst
   :start-after: .. slack start
   :end-before: .. slack end

Every segment meets the 800 ps clock with at least 69.1 ps, and the
segments between registers with at least 108.5 ps, so neither the
feedthrough nor the trunk needs a station between its end registers. The
smallest figures are on the segments to and from the pins (69.1 ps from the
feedthrough's south register to ``ft_out_data[181]``, 80.8 ps from the call
merge, 99.3 ps into the north register). They depend on the port budgets and
on where the placer put the port registers, and a station between the end
registers would not change them.

The report extracts the wires before it reads the constraints, so the
register that the port budgets refer to is chosen on extracted wires, as in
sign-off. Sign-off's timer still reads the output ports better. It counts an
output budget from the late clock arrival at that register, where the layout
tool takes the early arrival less the common path's pessimism. On r18, with
sign-off's parasitics and its reference register in both, ``ft_out_data[199]``
read +49.0 ps in the layout tool and +89.9 ps in sign-off (s8), and the bus
report gave +51.9 ps. The input ports go the other way by a few picoseconds
(``ft_in_data[0]`` on r18: +89.9 ps in the report, +80.6 ps in sign-off).

Latency
-------

The latency probe wraps the top-level testbench's directed run
(``test=directed``, seed 1) and watches the pins, the window buffers' write
ports and each packer's output handshake. ``make check-latency`` runs it on
the RTL and on the final netlist and requires both to print the same figures,
and the table below comes from its run on the RTL and on r18's final
netlist, which passed. Cycles are counted as in the
interface document (Credits): a beat at the pins in cycle 0 whose first word
is in the buffer from cycle 3 has a write latency of 3 cycles. The write
latency is taken on each lane's first data beat, which meets an empty beat
buffer. The credit latencies are checked on every lane by the testbench
itself.

Both runs clock ``core_clk`` at 0.909 ns, the bench's default. The probe
counts cycles, and it was not run at 0.800 ns.

.. list-table::
   :header-rows: 1

   * - Latency
     - Lane
     - Bound
     - RTL (cycles)
     - Final netlist of r18 (cycles)
   * - feedthrough, ``ft_in_*`` to ``ft_out_*``
     - all
     - 3 cycles
     - 2 on 43,012 of 43,012 beats
     - 2 on 43,348 of 43,348 beats
   * - window write, south pins to the lane's first buffer write
     - 0
     - 4 cycles
     - 3
     - 3
   * - window write
     - 1
     - 4 cycles
     - 3
     - 3
   * - window write
     - 2
     - 4 cycles
     - 3
     - 3
   * - window write
     - 3
     - 4 cycles
     - 3
     - 3
   * - window write
     - 4
     - 4 cycles
     - 3
     - 3
   * - window write
     - 5
     - 4 cycles
     - 3
     - 3
   * - call gather, the beat leaving the lane's packer to the ``call_*`` pins, least to largest over 160 beats
     - 0
     - none
     - 4 to 15
     - 4 to 25
   * - call gather
     - 1
     - none
     - 3 to 8
     - 3 to 11
   * - call gather
     - 2
     - none
     - 2 to 4
     - 2 to 4
   * - call gather
     - 3
     - none
     - 2 to 4
     - 2 to 4
   * - call gather
     - 4
     - none
     - 3 to 11
     - 3 to 11
   * - call gather
     - 5
     - none
     - 4 to 23
     - 4 to 26
   * - credit, header beat at the pins to its ``win_credit``
     - all
     - the interface gives 4
     - 4
     - 4
   * - credit, data beat at the pins to its ``win_credit``
     - all
     - the interface gives 7
     - 7
     - 7

Every lane writes its first word 3 cycles after the beat is at the pins,
within the bound of 4, and every feedthrough beat comes out 2 cycles after it
goes in. The least gather latency follows the lane's place in its chain: 2
cycles for lanes 2 and 3 beside the merge, 3 for lanes 1 and 4 and 4 for the
chain ends. The largest figures include waits behind other lanes' beats.

Note that the two runs do not agree everywhere. The largest gather latency of
lanes 0, 1 and 5 is 15, 8 and 23 cycles on the RTL and 25, 11 and 26 on the
netlist, and the netlist run saw 336 more feedthrough beats. r16's netlist
gave the same figures as r18's. The check compares only the least gather
figures, so it passes. The difference lies in the simulation, not in the
design (run record "Latency probe: why the RTL and netlist runs part"). The
netlist's register models switch 50 ps after their clock, so an acknowledge
that falls 10 ps before an ``hclk`` edge is taken there one ``hclk`` cycle
later, and every later access and random draw of the bench moves with it.

Call burst and FIFO depth
-------------------------

A lane sends a set's eight header beats as the set starts and its 32 call
beats in the last 256 cycles of the set, one every eight cycles. With all six
lanes in step, the gather carries six beats every eight cycles during the
burst, under the port's one beat a cycle, so the burst drains without
back-pressure. The header beats of all lanes (48) arrive together at set
start, when the call port is otherwise idle, and leave in 48 cycles while the
forward pass runs. Each lane's call FIFO holds 8 beats, enough for its own
headers, and the lane stalls as a whole when the FIFO is full. In the
workload run (``test=workload``) with ``call_ready`` dropped during the burst
the throughput was 1,813 calls per 1000 cycles at six lanes, 302 per lane,
against the required 250 (figure ``calls_per_kcycle`` of the sign-off bench
in s7 at 1.1 GHz, and 1,815 in s8 at 1.25 GHz).

Layer assignment
----------------

The router's result is right for this database, and the flow sets no layer
range or routing guide of its own for the buses. The long runs are on M5 and
M7, every segment has at least 69.1 ps of slack at 800 ps, the ECO's last
detailed route reported no violations, and no repeater had to stand closer
than a lane pitch.

The feedthrough's M3 segments longer than a gap were read on r18 at 800 ps,
with the bus report's own net walk and a query of the worst setup path
through each of their nets:

.. list-table::
   :header-rows: 1

   * - Segment of the feedthrough
     - Long M3 segments
     - Where
     - Worst slack through them
     - Worst slack of the segment
   * - pins to north register
     - 59
     - row 0, west strip (38) and table channel (21), from the north pins down
     - +115.7 ps
     - +79.7 ps
   * - north to south register
     - 8
     - west strip beside rows 2 and 3 and in the gap 1/2 (6), table channel beside rows 3 and 5 (2)
     - +303.5 ps
     - +275.5 ps
   * - south register to pins
     - 10
     - west strip from row 4 to row 5 (6), table channel at row 5 and the gap 4/5 (4)
     - +105.7 ps
     - +56.5 ps

The 77 segments lie on 76 nets. The wire delay of each of these nets on its
worst path is 3.7 to 36.0 ps (13.5 ps in the median), so moving the runs up
to M5 or M7 could gain no more than that, and the worst path through them
has 49 ps more slack than the feedthrough's worst. The long M3 runs therefore
cost no slack that matters at either grade, and nothing needs to be done
about them on r18.

Two things are worth watching if the floorplan or the lane count changes.
The first is the same long M3 runs, which went from 47 in r16 to 115 in r17,
77 in r18 and 74 in release 1.2. The second is the west strip and the table
channel, where the feedthrough and the window trunk take about a quarter of
the raw M5 and M7 tracks, in the west strip beside the clock trunk, the
reset and the configuration bus. Should either grow into a problem, M3's capacity in the
west strip and the table channel can be lowered for the global router, so
that the long runs move up to M5 and M7 over the middle columns, which carry
almost no bus wiring now. That has not been tried.

Eight-lane derivative
---------------------

In release 2.0 (``antshrike_bc8``) the lanes sit in four copies of the
two-lane tile ``bc_lane_pair``, and the top carries four buses between the
tiles and the edges. The window trunk runs from the south pins up to every
tile, and the credits come back down beside it. The feedthrough runs from the
north pins to the south pins over all four tiles. The call chain passes
from tile to tile through the lanes' stations and ends at the merge in the
hub channel. The configuration bus runs from the control hub down the west
strip to the tiles' west pins. There are no rows over a tile, so every
register, repeater and hold buffer of a bus stands in one of the five
channels (north, upper, hub, lower and south) or in the west strip.

The figures in this section belong to run t6, the top's layout over the
views of the tile's ECO run, unless they name another run. Lengths, cell counts and places were taken
from t6's ECO DEF by ``checks/bus_wires.py``, the slacks from a flat timing session of both levels on
t6's netlists and parasitics (Routed slack, below), and the latencies from
the derivative's latency check on the RTL and on t6's netlists.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Registers (stations)
     - Latency bound
   * - window trunk
     - 262 up (``win_valid``, ``win_hdr``, ``win_lane``, ``win_data``), 8 credits down, two from each tile
     - the south port registers (``u_window_trunk.lane_*``), then every lane's intake register one cycle later; the credits return through the ``win_credit`` registers of ``u_window_trunk``
     - 4 cycles from the south pins to a lane's first buffer write
   * - feedthrough
     - 257 (``ft_in_valid``, ``ft_in_data``)
     - north port register, south port register
     - 3 cycles pin to pin (the interface fixes 2)
   * - call chain
     - 134 (valid, lane, header and data) and a ready at each hop
     - each lane's station (two in a tile), then the merge ``u_call_merge`` and the ``call_*`` port registers
     - none
   * - configuration bus
     - 78 bits (``cfg_valid``, ``cfg_op``, ``cfg_lane``, ``cfg_index``, ``cfg_data``) and ``enable`` for each lane, and the responses back
     - one register stage for each lane in the west strip; lanes 3 and 4 take the hub's command, and every other lane the stage next nearer the hub
     - none

Layers
~~~~~~

The feedthrough and the window trunk cross the tiles on M7, in a band from
x = 50 to 104 um of the tile. Along its north edge the tile has a trunk tap
pin on every third M7 track, 264 pins from x = 51.024 um, for the 262 trunk
bits and its two credits. A trunk bit's wire passes over a tile on the track
east of its pin and steps onto the pin at the tile's edge, and a feedthrough
bit keeps the third track from the north channel to the south channel. Tiles
0 and 1 face the north and upper channels with their taps, and the mirrored
tiles 2 and 3 face the lower and south channels.

The call chain's pins are on M5 east of the band, every 0.336 um from
x = 104.028 um, with ``call_in_*`` on the tile's north edge and
``call_out_*`` on its south edge at the same x. One tile's ``call_out``
therefore meets the next tile's ``call_in`` straight across the upper or
lower channel. The configuration bus reaches the tiles' west pins on M4.

Routed length by layer, with every net between a bus's registers and pins
(repeaters and hold buffers included):

.. list-table::
   :header-rows: 1

   * - Segment
     - Length (mm)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - trunk, south pins to port registers
     - 8.5
     - 17%
     - 22%
     - 30%
     - 13%
     - 16%
     - 2%
   * - trunk, port registers to the tiles
     - 134.5
     - 0%
     - 1%
     - 0%
     - 2%
     - 1%
     - 96%
   * - credits, tiles to the south pins
     - 3.8
     - 4%
     - 7%
     - 20%
     - 8%
     - 29%
     - 32%
   * - feedthrough, north pins to north registers
     - 2.6
     - 25%
     - 43%
     - 6%
     - 19%
     - 0%
     - 6%
   * - feedthrough, north to south registers
     - 130.3
     - 0%
     - 1%
     - 0%
     - 3%
     - 0%
     - 95%
   * - feedthrough, south registers to pins
     - 2.9
     - 14%
     - 31%
     - 10%
     - 18%
     - 5%
     - 21%
   * - call chain, tile 0 to tile 1 and tile 3 to tile 2
     - 1.1
     - 0%
     - 0%
     - 0%
     - 100%
     - 0%
     - 0%
   * - call chain, tiles 1 and 2 to the merge
     - 2.6
     - 1%
     - 6%
     - 8%
     - 83%
     - 2%
     - 0%
   * - call chain, merge to the east pins
     - 3.1
     - 22%
     - 16%
     - 41%
     - 2%
     - 19%
     - 0%
   * - configuration bus, hub to the tiles
     - 32.5
     - 3%
     - 35%
     - 5%
     - 39%
     - 1%
     - 17%

The long runs keep to their tracks. 96% of the trunk's wire from its port
registers to the tiles and 95% of the feedthrough's between its registers
are on M7. In the flat block's release 1.2 database M5 and M7 together
carried 74% and 84% of the same two buses. A call chain hop between two
tiles is one M5 wire of about 4.1 um for each bit. Much of the wire on the
lower layers belongs to the short segments in the channels, between the
pins and the port registers with their hold buffers.

Repeaters
~~~~~~~~~

Every trunk bit and every feedthrough bit has three repeaters, which the
flow places and fixes under the bit's track before the first placement: a
BUFx6f in the upper and lower channels and a larger buffer in the hub
channel (BUFx12f on the trunk, BUFx16f on the feedthrough). The trunk's south
port register drives tile 3's pins and the lower channel's repeater, and
every repeater drives the next tile's pins, so tile 0 is three repeaters from
the register. The gate behind each trunk port register and each feedthrough
north register is sized up to INVx8 and stands beside it. These cells and their nets are kept from repair.

.. list-table::
   :header-rows: 1

   * - Segment
     - Channel repeaters
     - Other buffers and inverters
     - Hold buffers
   * - trunk, south pins to port registers
     - none
     - 261 input buffers, 1 from repair
     - 1,842
   * - trunk, port registers to the tiles
     - 262 BUFx12f (hub), 524 BUFx6f (upper, lower)
     - 262 INVx8 beside the registers, 39 from repair
     - none
   * - credits
     - none
     - 8 inverters from synthesis, 8 output buffers, 43 from repair
     - none
   * - feedthrough, north pins to north registers
     - none
     - 257 input buffers
     - 887
   * - feedthrough, north to south registers
     - 257 BUFx16f (hub), 514 BUFx6f (upper, lower)
     - 257 INVx8 beside the north registers, 3 from repair
     - 2
   * - feedthrough, south registers to pins
     - none
     - 257 INVx1 from synthesis, 257 output buffers, 8 from repair
     - 3
   * - call chain, between tiles
     - none
     - none
     - none
   * - call chain, tiles 1 and 2 to the merge, and the readies
     - none
     - 3 INVx1 from synthesis
     - none
   * - call chain, merge to the east pins
     - none
     - 135 from synthesis, 135 port buffers, 3 from repair
     - 240
   * - configuration bus
     - none
     - 632 from synthesis, 222 from repair
     - 272

Nearly all hold buffers of the trunk and the feedthrough stand between the
pins and the port registers, in the south and north channels, and those of
the call chain stand in the hub channel. The configuration bus's cells stand in
the west strip beside the four tiles (185 to 374 beside each), with 18 in the
channels.

The floorplan check on t6 (``make bc8-check-floorplan``) finds every port
register and hub repeater of the two wide buses in its channel:

.. code-block:: text

   check buses        PASS  257 feedthrough north, 257 feedthrough south, 262 trunk, 262 trunk repeaters, 257 feedthrough repeaters; each in its channel, 142 beside their track, the farthest 1.438 um (u_feedthrough.north_data[63]$_DFF_P_)

A register is wider than a bit's three tracks, so 142 cells stand beside
their track rather than under it, all within the 2 um that the check allows.
Its channel check on t6 measures 22.000, 14.911, 34.933, 15.089 and 40.067
rows from north to south. The check does not look at the BUFx6f repeaters
of the upper and lower channels, whose counts above come from the DEF.

Stations
~~~~~~~~

Places of the bus registers in t6 (lower left corners):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Where
     - x (um)
     - y (um)
   * - trunk, south port registers
     - 262
     - south channel, under their bits' tracks
     - 64.4 to 113.8
     - 3.8 to 12.2
   * - feedthrough, north port registers
     - 257
     - north channel, under their pins
     - 65.0 to 116.5
     - 502.7 to 507.9
   * - feedthrough, south port registers
     - 257
     - south channel, under their pins
     - 65.0 to 116.5
     - 2.2 to 8.4
   * - trunk, ``win_credit`` registers
     - 8
     - one in the south channel, three in the west strip beside tile 3, four in the lower channel
     - 11.0 to 140.0
     - 12.4 to 133.9
   * - call merge and ``call_*`` port registers
     - 269
     - hub channel, beside the east pins (y = 253.8 to 261.8 um)
     - 119.1 to 166.6
     - 253.5 to 261.6
   * - configuration stage of lane 0
     - 78
     - west strip
     - 6.4 to 11.8
     - 424.2 to 474.1
   * - lane 1
     - 78
     - west strip
     - 6.4 to 11.8
     - 356.1 to 428.5
   * - lane 2
     - 78
     - west strip
     - 6.4 to 11.8
     - 293.8 to 358.8
   * - lane 3
     - 78
     - west strip
     - 6.4 to 11.8
     - 270.3 to 308.1
   * - lane 4
     - 78
     - west strip
     - 6.4 to 11.8
     - 207.4 to 226.5
   * - lane 5
     - 78
     - west strip
     - 6.4 to 11.8
     - 152.6 to 207.6
   * - lane 6
     - 78
     - west strip
     - 6.4 to 11.8
     - 92.3 to 162.8
   * - lane 7
     - 78
     - west strip
     - 6.4 to 11.8
     - 34.3 to 89.9

The tiles span y = 384.5 to 502.5 um (tile 0), 262.5 to 380.5 (tile 1),
135.0 to 253.0 (tile 2) and 13.0 to 131.0 (tile 3). Each lane's
configuration stage therefore stands at about its lane's height, and the
``win_credit`` registers sit between the tiles' credit pins and the south
pins. The trunk has no station between its south register and the lanes, as
the design plan decided for the eight-lane derivative (Buses over the tiles).

Routed slack
~~~~~~~~~~~~

The slacks are timed flat. The top's own timing sees a tile only through
its Liberty model, so a path into a tile is judged by the model's setup arc
and not by the tile's own wires and cells.
``checks/bus_slack.tcl`` reads both levels' netlists and parasitics as the
flat timing check does, with the tile's parasitics under every tile
instance, and the functional constraints at 909 ps with their 5% derates.
For each segment it reports the worst setup and hold over the paths through
the segment's pins (the top's ports, the tiles' pins or the inputs of the
feedthrough's hub repeaters), and it fails on negative slack or on a segment
without a path. It runs in a batch session of the layout tool (``LAYOUT`` in
the tools' make include), one corner a session, for example:

.. code-block:: sh

   CORNER=slow SDC=constraints/func.sdc PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 THREADS=4 \
     TOP_NETLIST=build/bc8/top/views/antshrike_bc8.v TOP_SPEF=build/bc8/top/views/antshrike_bc8_slow.spef \
     TILE_NETLIST=build/bc8/tile/views/bc_lane_pair.v TILE_SPEF=build/bc8/tile/views/bc_lane_pair_slow.spef \
     $LAYOUT checks/bus_slack.tcl

On t6 it passed at both corners:

.. list-table::
   :header-rows: 1

   * - Segment
     - Worst setup, SS (ps)
     - Worst hold, FF (ps)
   * - trunk, south pins to port registers
     - +157.4
     - +31.2
   * - trunk, port registers to tile 3
     - +428.1
     - +82.0
   * - trunk, port registers to tile 2
     - +363.1
     - +131.2
   * - trunk, port registers to tile 1
     - +263.3
     - +189.9
   * - trunk, port registers to tile 0
     - +157.5
     - +223.3
   * - credits, tiles to the ``win_credit`` registers
     - +275.7
     - +51.1
   * - credits, registers to the pins
     - +139.9
     - +62.9
   * - feedthrough, north pins to north registers
     - +295.3
     - +12.6
   * - feedthrough, north to south registers
     - +450.8
     - +101.1
   * - feedthrough, south registers to pins
     - +262.8
     - +41.4
   * - call chain, tile 0 to tile 1
     - +381.3
     - +58.5
   * - call chain, tile 3 to tile 2
     - +381.7
     - +58.3
   * - call chain, tiles 1 and 2 to the merge
     - +183.9
     - +43.4
   * - call chain, readies
     - +302.0
     - +65.1
   * - call chain, merge and the east pins
     - +75.3
     - +19.7
   * - configuration bus, ``cfg_*`` of tiles 0 and 3
     - +205.4
     - +58.4
   * - configuration bus, ``cfg_*`` of tiles 1 and 2
     - +271.3
     - +48.3
   * - configuration bus, ``enable``
     - +93.8
     - +49.6
   * - responses, tiles to the hub
     - +437.5
     - +32.5

The worst setup of each bus is +157.4 ps on the trunk (``win_data[228]``
into its port register, with the hop to tile 0 at +157.5 ps), +262.8 ps on
the feedthrough (``ft_out_data[179]``), +75.3 ps on the call chain
(``call_ready`` into the merge) and +93.8 ps on the configuration bus (lane
6's ``enable`` into its engine in tile 3). The smallest hold slacks at the
fast corner are on port paths: +12.6 ps at ``ft_in_data[99]``, +19.7 ps at
``call_data[33]`` and +31.2 ps at ``win_valid``. The whole design's worst
paths in the flat timing of t6 are not on a bus (+18.7 ps of setup into a
tile's posterior registers, +8.0 ps of hold at a station's scan input).

The trunk's hop to tile 0, about 480 um, is its longest one-cycle path. Its
worst bit (``win_data[86]`` to lane 1) at the slow corner:

.. list-table::
   :header-rows: 1

   * - Step
     - Delay (ps)
   * - clock to output of the south port register
     - 66.5
   * - rebuffer and INVx8 beside the register
     - 50.7
   * - BUFx6f in the lower channel, with the wire from the south channel
     - 95.5
   * - BUFx12f in the hub channel
     - 71.9
   * - BUFx6f in the upper channel
     - 100.9
   * - tile 0 up to the intake register (two hold buffers, the input buffer)
     - 220.1

The bit leaves the upper channel's repeater 385 ps after the clock edge at
the port register. The two hold buffers inside the tile, about 125 ps, come
from the tile's own hold repair, whose budgets give every input a minimum
delay of 0. In the top, every bit of the hop to tile 0 has at least
+223.3 ps of hold slack at the fast corner.

For comparison, the top's layout flow, which times the tiles by their
models, ended t6 at +44.04 ps of setup and +31.58 ps of hold at the slow
corner and +9.09 ps of hold at the fast corner, and sign-off's timing checks
on t6 (bc8_pre) at +54.8 ps of setup and +8.8 ps of hold at the fast
corner. The worst hold there is a scan path
between two feedthrough south registers, not a bus path.

Latency
~~~~~~~

``make bc8-check-latency`` runs release 1.2.1's latency probe, with the
derivative's bench patch, on the RTL and on t6's netlists of both levels
(``test=directed``, seed 1, ``core_clk`` at 0.909 ns). Both runs passed and
printed the same FIGURE lines.

.. list-table::
   :header-rows: 1

   * - Latency
     - Lane
     - Bound
     - RTL (cycles)
     - Netlists of t6 (cycles)
   * - feedthrough, ``ft_in_*`` to ``ft_out_*``
     - all
     - 3 cycles
     - 2 on 57,895 of 57,895 beats
     - 2 on 59,049 of 59,049 beats
   * - window write, south pins to the lane's first buffer write
     - every lane, 0 to 7
     - 4 cycles
     - 3
     - 3
   * - credit, header beat at the pins to its ``win_credit``
     - 0
     - the interface gives 4
     - 4
     - 4
   * - credit, data beat at the pins to its ``win_credit``
     - 0
     - the interface gives 7
     - 7
     - 7
   * - call chain, the beat leaving the lane's packer to the ``call_*`` pins, least to largest over 160 beats
     - 0
     - none
     - 5 to 35
     - 5 to 33
   * - call chain
     - 1
     - none
     - 4 to 15
     - 4 to 22
   * - call chain
     - 2
     - none
     - 3 to 11
     - 3 to 11
   * - call chain
     - 3
     - none
     - 2 to 4
     - 2 to 4
   * - call chain
     - 4
     - none
     - 2 to 4
     - 2 to 4
   * - call chain
     - 5
     - none
     - 3 to 11
     - 3 to 11
   * - call chain
     - 6
     - none
     - 4 to 26
     - 4 to 24
   * - call chain
     - 7
     - none
     - 5 to 40
     - 5 to 43

The window write takes 3 cycles in every lane, as in the flat block, so the
one-cycle trunk hop to tile 0 costs no cycle. The least call chain latency
grows by one cycle for each lane between a lane and the merge: 2 cycles for
lanes 3 and 4 beside it, up to 5 for the chain ends, lanes 0 and 7. The
largest figures include waits behind other lanes' beats, and they part
between the two runs for the reason given above for the flat block (the
netlist's register models switch after their clock). The bench record
"Derivative bench: ECO 1's bench on antshrike_bc8" gives the same RTL
figures.

The configuration bus's latency was not measured. By its RTL, lanes 3 and 4
take a command one register stage after the hub, and each lane farther out
one stage more, up to four for lanes 0 and 7. ``enable`` passes the same
number of registers, so an enable change and a later command reach a lane in
order.
