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