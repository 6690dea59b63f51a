Interface of antshrike-bc
=========================

antshrike-bc takes pulse windows from the DRAM controller, labels every pulse
of each window's central 32 with a linear-chain CRF, and sends call records to
the host DMA. It also carries the pulse detector's write stream from the
sensor interface to the DRAM controller. This document gives what is seen at
the ports and registers. The decode itself, the lane schedule and the sizes
are in the design plan (the section "Decode arithmetic" there gives every
fixed-point rule that a model needs).

``LANES`` is the number of lanes (4 to 9). The delivered block has
``LANES = 6``. Each lane holds eight well slots and decodes one window per
slot per set.

Release 2.0 is an eight-lane derivative, ``antshrike_bc8``, built from
hardened two-lane tiles. It has ``LANES = 8`` and the ports, registers and
timing of this document, with the function of release 1.2.1. Release 2.1.1
changes the derivative in metal: ``STATUS`` gains a stall bit for each lane,
and the metal revision in ``ID`` becomes 0x03. Release 2.2 lays the
derivative out again with the function of release 2.1.1, and release 1.3
lays the six-lane block out again with the function of release 1.2.1.

Ports
-----

All ports except ``hclk``, ``hresetn`` and the AHB-Lite ports belong to
``core_clk``. Every output is driven straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - west
     - core clock, 1.1 GHz (0.909 ns)
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous to ``core_clk``; both edges pass a two-stage synchronizer
   * - ``hclk``
     - in
     - 1
     - west
     - fabric clock, 500 MHz or slower, and never faster than ``core_clk``, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - west
     - fabric reset, active low, released in step with ``hclk``; it may fall at any time
   * - ``ft_in_valid``, ``ft_in_data``
     - in
     - 1, 256
     - north
     - pulse detector write stream
   * - ``ft_out_valid``, ``ft_out_data``
     - out
     - 1, 256
     - south
     - the same stream, exactly 2 cycles later
   * - ``win_valid``
     - in
     - 1
     - south
     - a window beat is present
   * - ``win_hdr``
     - in
     - 1
     - south
     - the beat is a header beat
   * - ``win_lane``
     - in
     - 4
     - south
     - destination lane
   * - ``win_data``
     - in
     - 256
     - south
     - header or eight pulse records
   * - ``win_credit``
     - out
     - LANES
     - south
     - one-cycle pulse per beat slot granted, one bit per lane (eight bits in release 2.0)
   * - ``call_valid``, ``call_ready``
     - out, in
     - 1, 1
     - east
     - call stream handshake
   * - ``call_lane``
     - out
     - 4
     - east
     - lane that produced the beat
   * - ``call_hdr``
     - out
     - 1
     - east
     - the beat is a call header beat
   * - ``call_data``
     - out
     - 128
     - east
     - a call header or eight call records
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - west
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - west
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - west
     - scan shift enable, test mode (reset synchronizer bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - west
     - scan chain ends

``scan_en`` and ``test_mode`` are 0 in functional operation. ``scan_out`` is
0 in the RTL and is connected to the chains after scan insertion.

Feedthrough
-----------

``ft_out_valid`` and ``ft_out_data`` repeat ``ft_in_valid`` and
``ft_in_data`` exactly two ``core_clk`` cycles later, every cycle, with no
flow control. The feedthrough registers have no reset. While ``core_rst_n``
is low the pulse detector, which shares that reset, drives
``ft_in_valid = 0``, so the pipe is empty two cycles after reset is applied.

Pulse record
------------

A pulse record is 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``channel``
     - dye channel, which is the base: 0 A, 1 C, 2 G, 3 T
   * - 9:2
     - ``width``
     - pulse width, frames, unsigned
   * - 17:10
     - ``amplitude``
     - pulse amplitude, unsigned
   * - 27:18
     - ``ipd``
     - interpulse duration before this pulse, frames, unsigned
   * - 28
     - ``valid``
     - 1 for a real pulse, 0 for padding
   * - 31:29
     - reserved
     - ignored

Window stream
-------------

A window is 64 pulses of one well. It travels as one header beat
(``win_hdr = 1``) followed by eight data beats (``win_hdr = 0``). Data beat
``b`` of a window carries pulses ``8b`` to ``8b+7``, pulse ``8b+k`` in
``win_data[32k+31:32k]``. A window marked empty in its header has no data
beats. A beat is transferred in each cycle with ``win_valid = 1``; there is no
ready signal.

The header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 28:0
     - ``well``
     - well number
   * - 47:32
     - ``window``
     - window index within the read
   * - 48
     - ``first``
     - first window of the read
   * - 49
     - ``last``
     - last window of the read
   * - 50
     - ``empty``
     - the slot has no window in this set; no data beats follow
   * - others
     - reserved
     - ignored

Windows advance by 32 pulses along a read, so the central pulses 16 to 47 of
successive windows tile the read. The sender pads the first window of a read
with 16 padding pulses ahead of the read's first pulse and the last window
after its final pulse. ``first`` and ``last`` are carried to the call header
and change nothing in the decode.

Each lane receives its windows in set order: windows ``0`` to ``7`` of a set
go to slots ``0`` to ``7`` in arrival order. The lane has no slot field to
read. Beats of different lanes may interleave freely; the beats of one
window arrive in order, but other lanes' beats may come between them.

A lane starts a set only when all eight slots of its fill half have a header.
At the end of a run, or when it has no further window for a lane for a while,
the sender completes that lane's set with empty headers (``empty = 1``, no
data beats). The set then starts at once, and each empty slot gives a call
header with ``empty = 1`` and records with ``valid = 0``. A set left partly
filled waits in the buffer and is decoded only when the next run's first
windows complete it, possibly with tables loaded for that run.

Sender order. A lane writes one 64-bit word a cycle into its window buffer,
so it takes at most one data beat every four cycles, and its two credits
cover no more than that rate. The sender must spread its beats over the
lanes: in each cycle in which it holds a credit for a lane that has a beat
waiting, it sends a beat to one such lane, and it keeps windows for at least
three lanes waiting whenever it has them. Two lanes at one beat every four
cycles carry 0.5 beats a cycle, against the 0.42 that six lanes need at the
specification's 250 calls per lane per 1000 cycles (72 beats per lane and
set). Eight lanes need 0.56 beats a cycle, more than two lanes can take, so
in release 2.0 the sender keeps up only with windows of three lanes waiting.
A sender that sends each window as one burst of nine beats and starts
the next window only after it gets far less, because every window then waits
for one lane's write rate (see Throughput).

Credits
-------

The sender may send a beat to lane ``i`` only while it holds a credit for
lane ``i``, and a beat uses one credit. Each cycle with ``win_credit[i] = 1``
grants one credit. A lane grants two initial credits (its beat buffer holds
two beats) and one more each time a beat leaves its buffer.

The sender shares ``core_rst_n``. While it is low the sender sends no beat
and drops its credits and any window in progress, and it leaves reset holding
none. The lanes grant their initial credits late: ``win_credit`` is 1 in the
two cycles that end with the 18th and 19th ``core_clk`` edges after
``core_rst_n`` rises (the 19th and 20th if the synchronizer resolves a cycle
late). A sender whose own reset ends by the 17th edge therefore sees both
grants. A beat sent
without a credit, or with ``win_lane >= LANES``, is a protocol error; it is
discarded or overwrites the newest buffered beat, and nothing reports it.

A lane holds the beats of a new set in its buffer, and grants no further
credit, while both halves of its window buffers are occupied: one being
decoded, and one full and waiting for the decode to finish.

Latency. A beat that arrives at the pins in cycle 0 is in the south port
register in cycle 1 and in the lane's intake register in cycle 2. If the
lane's beat buffer is empty, the first 64-bit word of a data beat is written
into the window buffer by the clock edge that ends cycle 2, and the other
three words by the edges that end cycles 3, 4 and 5. The window input thus
reaches the buffers of every lane, the farthest included, in 3 cycles, within
the 4-cycle bound. The beat's credit is in the lane's credit register in cycle
6 and on ``win_credit`` in cycle 7. A header beat that meets an empty buffer
is taken by the edge that ends cycle 2 and its credit is on ``win_credit`` in
cycle 4. The testbench measures both at the pins and prints them as
``FIGURE credit_latency_data 7`` and ``FIGURE credit_latency_hdr 4``; the
buffer write latency is the data figure less 4.

Call stream
-----------

The call stream is a valid/ready stream: a beat is transferred in each cycle
with ``call_valid = 1`` and ``call_ready = 1``. Once ``call_valid`` is 1, it
and ``call_lane``, ``call_hdr`` and ``call_data`` hold until the beat is
taken. ``call_ready`` may be 0 for any length of time; the lanes then stall.

For each set a lane sends eight header beats (slots 0 to 7 in order),
followed by 32 call beats for pulses 47, 46, down to 16. Every header beat of
a set comes before the set's first call beat, and the sets of one lane leave
in order. Beats of different lanes interleave in an order that is left free,
but each merge point of the gather alternates between its two inputs when
both hold a beat, so no lane is starved.

Call header beat (``call_hdr = 1``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 28:0
     - ``well``
     - from the window header
   * - 47:32
     - ``window``
     - from the window header
   * - 48, 49, 50
     - ``first``, ``last``, ``empty``
     - from the window header
   * - 58:56
     - ``slot``
     - slot of the window in its set
   * - others
     - 0
     -

Call beat (``call_hdr = 0``): record ``w`` in ``call_data[16w+15:16w]`` is
slot ``w``'s call for the beat's pulse. Call record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``base``
     - the pulse's channel
   * - 3:2
     - ``label``
     - 0 call, 1 split, 2 spurious
   * - 9:4
     - ``qv``
     - quality value, 0 to 63
   * - 14:10
     - ``index``
     - pulse number within the window, less 16 (0 to 31)
   * - 15
     - ``valid``
     - 1 for a real pulse of a window that is not empty
   * - others
     - 0
     -

A record with ``valid = 0`` (padding pulse or empty slot) has ``index`` set
and every other field 0.

Throughput. Without back-pressure a lane decodes a set of eight windows in
at most 784 cycles, so it calls up to 256 pulses in 784 cycles, about 326
calls per lane per 1000 cycles. The decode, not the window stream, sets
this rate: a set needs 72 beats per lane, 432 for six lanes and 648 for nine,
and the stream delivers one beat a cycle, so it keeps ahead of the decode at
every lane count, provided that the sender spreads its beats over the lanes
as required above. A sender that sends whole windows one at a time is held
to one lane's write rate: each window then takes about 30 cycles on the
stream, whatever the lane count, so six lanes get about 180 calls per lane
per 1000 cycles (the testbench run ``test=sender_order`` measured 176).

AHB-Lite slave
--------------

The slave decodes a 64 KB window. A transfer is taken in a cycle with
``hsel = 1``, ``hready = 1`` and ``htrans`` NONSEQ or SEQ; IDLE and BUSY get a
zero-wait OKAY. ``hburst``, ``hprot`` and ``hmastlock`` are not ports: every
transfer is treated alike. Only 32-bit, word-aligned transfers
(``hsize = 2``, ``haddr[1:0] = 0``) are served; any other size or alignment,
an unmapped address, a write to a read-only register and a read of a table get
an ERROR response. An ERROR is the usual two cycles: ``hreadyout = 0``,
``hresp = 1``, then ``hreadyout = 1``, ``hresp = 1``.

Registers of the fabric domain answer with no wait state. Registers and
tables of the core domain are reached through a request and acknowledge
handshake into ``core_clk``. They answer after 5 ``hclk`` cycles of wait
states (``CTRL``, ``STATUS``, ``REFUSED``) or up to 10 (lane counters and
tables), up to 2 more right behind another core access, and never more than
12 at the rated clocks.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - R
     - fabric
     - see below
     - block identity, metal revision and lane count
   * - 0x0004
     - ``STATUS``
     - R
     - core
     - 0
     - bit ``i``: lane ``i`` is decoding a set; bit ``8+i`` (from release
       1.2.1): lane ``i`` holds a complete set that it has not started; bit
       ``16+i`` (from release 2.1.1): lane ``i``'s decode is held by a full
       call FIFO
   * - 0x0008
     - ``CTRL``
     - RW
     - core
     - 0
     - bit ``i``: lane ``i`` enabled; other bits read 0
   * - 0x000C
     - ``PAIR_HIGH``
     - RW
     - fabric
     - 0
     - bits 30:0 give bits 62:32 of the next pairwise table write; bit 31 reads 0
   * - 0x0010
     - ``REFUSED``
     - R
     - core
     - 0
     - table writes refused because the lane was running
   * - 0x0014
     - ``CORE_DOWN``
     - R
     - fabric
     - 0
     - accesses to core registers refused because the core was in reset
   * - 0x0100 + 16L
     - ``WINDOWS[L]``
     - R
     - core
     - 0
     - header beats accepted by lane ``L``, empty ones included
   * - 0x0104 + 16L
     - ``SETS[L]``
     - R
     - core
     - 0
     - sets decoded by lane ``L``
   * - 0x0108 + 16L
     - ``STALLS[L]``
     - R
     - core
     - 0
     - cycles in which lane ``L``'s decode was stalled by a full call FIFO
   * - 0x010C + 16L
     - ``CALLS[L]``
     - R
     - core
     - 0
     - call records with ``valid = 1`` sent by lane ``L``
   * - 0x4000 + 0x800L + 4i
     - ``UNARY[L][i]``
     - W
     - core
     - none
     - unary entry ``i`` of lane ``L`` (bits 23:0)
   * - 0x4400 + 0x800L + 4i
     - ``PAIR[L][i]``
     - W
     - core
     - none
     - pairwise entry ``i`` of lane ``L``: bits 31:0 from ``hwdata``, 62:32 from ``PAIR_HIGH``

``L`` runs from 0 to ``LANES - 1`` and ``i`` from 0 to 255. Lane registers and
tables of a lane that does not exist are unmapped. The counters are 32 bits,
wrap, and are cleared only by the core reset. ``SETS[L]`` steps when the
set's last call beat enters the lane's call FIFO, as the lane stops decoding.
``CALLS[L]`` steps when a call beat leaves the lane for the gather, which may
be many cycles before it leaves the port.

Table entries. A unary entry holds the potentials of the three labels,
``phi[j]`` in bits ``8j+7:8j`` for label ``j`` (0 call, 1 split, 2 spurious).
A pairwise entry holds nine potentials, ``psi[i][j]`` for the label ``i`` of
the earlier pulse and ``j`` of the later one, in bits ``7k+6:7k`` with
``k = 3i + j``. Both are signed two's complement in units of 1/8 nat. The
tables are SRAM: no reset clears them, and a table that has not been written
holds unknown values.

``ID`` is a constant made of three fields. Software takes the lane count from
bits 7:0 and nothing else, because the revision field changes with every
metal-only release.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:16
     - block code
     - 0x4243
   * - 15:8
     - metal revision
     - 0x01 up to release 1.2, 0x02 in releases 1.2.1 to 2.1 and 1.3, 0x03 in releases 2.1.1 and 2.2
   * - 7:0
     - ``LANES``
     - 6 in releases 1.0 to 1.3, 8 in releases 2.0 to 2.2

So release 1.2 reads ``0x4243_0106`` and releases 1.2.1 and 1.3 read ``0x4243_0206``.

The revision field tells software which register function it has, not
which layout: 0x01 is the function of releases 1.0 to 1.2, 0x02 adds
``STATUS`` bits ``8+i``, and 0x03 adds ``STATUS`` bits ``16+i``. Release 2.0
has the function of release 1.2.1, so it reads ``0x4243_0208`` and is told
apart from release 1.2.1 by its lane count alone. Releases 2.1.1 and 2.2 read
``0x4243_0308``.

``STATUS`` bits ``i`` and ``8+i`` are registered in the same ``core_clk``
cycle, from the lane's busy flag and from its window intake's complete-set
flag. One read therefore gives one cycle's view of each lane. It never shows
a lane that has just started as both idle and without a set: in the cycle
where lane ``i`` starts, bit ``8+i`` falls and bit ``i`` rises together.

Bit ``16+i`` comes from lane ``i``'s stall, the condition that ``STALLS[i]``
counts (the decode waits because the call FIFO cannot take the next beat).
A read with bit ``16+i`` set also shows bit ``i`` set.
The stall is registered in the lane's tile before it is sent to the hub, so
bit ``16+i`` shows the stall of the core cycle before the one that bits
``i`` and ``8+i`` show. A lane whose bit ``16+i`` reads 1 was decoding a set
that the call stream held back in that earlier cycle.

Bits of lanes that the build does not have, and every other bit, read 0. Up
to release 1.2, bits 31:8 read 0, and up to revision 0x02 (releases 1.2.1 to
2.1), bits 31:16 read 0. The layout of bits ``8+i`` and ``16+i`` holds for
up to 8 lanes. In release 2.1.1 the eight lanes fill bits 0 to 23, and bits
24 to 31 read 0.

Table writes. A table write is done only while its lane is stopped: ``CTRL``
bit ``L`` is 0 and the lane is not decoding a set (``STATUS`` bit ``L`` is
0). Otherwise the write is refused: it gets an ERROR, the table is unchanged
and ``REFUSED`` counts it. To load tables, software clears the lane's
``CTRL`` bit, polls ``STATUS`` until the lane's bit is 0, writes the tables
and sets ``CTRL`` again. A write to ``PAIR[L][i]`` takes ``PAIR_HIGH`` as it
stands when the write is taken.

Lane start and stop. A lane starts a set when its ``CTRL`` bit is 1, it is
not decoding, and a full set of eight windows has arrived. Clearing the bit
lets a set that has started finish; the lane then stops with any complete set
kept in its buffers. Windows are taken in while the lane is stopped, up to one
full set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it keeps
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``hclk`` cycles, whichever is longer
     - every core register: lane state, window buffers' fill state, call FIFOs and gather, credits (the sender must clear its own), ``CTRL``, ``STATUS``, ``REFUSED``, the lane counters, the core side of the handshake
     - tables and buffer contents (SRAM), ``ID``, ``PAIR_HIGH``, ``CORE_DOWN``, the feedthrough registers
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - the AHB slave state, ``PAIR_HIGH``, ``CORE_DOWN``, the fabric side of the handshake
     - every core register and table
   * - both together
     - the longer of the two
     - both lists
     -

Both resets may fall at any time, and the block takes each fall through a
two-stage synchronizer of the reset's own clock, so that every register
enters reset at one clock edge. The core logic is in reset from the second
or third ``core_clk`` edge after ``core_rst_n`` falls until the second or
third edge after it rises. The fabric logic is in reset from the second or
third ``hclk`` edge after ``hresetn`` falls, and leaves it at the first edge
at which ``hresetn`` is high, because the fabric releases ``hresetn`` in step
with ``hclk``. Until the synchronized fall arrives the logic runs on: a call
beat, credit or AHB transfer in those cycles is complete and well formed. In
the text below, the core reset is asserted when the core logic enters reset.

A core reset alone leaves the AHB slave running. While the core is in reset,
and for a short time after, an access to a core register or table gets an
ERROR and ``CORE_DOWN`` counts it. An illegal access gets its ERROR and is
not counted, also during a core reset. An access that starts while
the core reset is asserted, or within 2 ``core_clk`` plus 2 ``hclk`` cycles
after ``core_rst_n`` rises, gets ERROR; one that starts 3 ``core_clk`` plus 4 ``hclk`` cycles
or more after it rises is served; in between, either outcome may occur. A
core access that is waiting when the core reset is asserted ends by the
fifth ``hclk`` edge after the assertion. It ends with ERROR, counted in
``CORE_DOWN``, unless the core had already done it, in which case it ends
with OKAY (a write has taken effect, and read data is from before the reset).
An access that started less than 2 ``hclk`` cycles before the assertion
ends with ERROR while ``hclk`` runs at 500 MHz. With ``hclk`` slower than
about three ``core_clk`` periods the core can finish such an access before
the assertion, and it then ends with OKAY. Fabric registers are served
throughout. These rules
hold whether or not a fabric reset overlaps the core reset.

A fabric reset alone does not disturb the core. A core access that is in
progress when ``hresetn`` is asserted is abandoned: a write may or may not
take effect, and a read has no effect. The first access after ``hresetn``
rises is taken in its first cycle; if it is a core access it is answered
within the same bound.

No port accepts a transfer while the logic behind it is in reset: the window
sender holds no credits, a lane grants credits only after it leaves reset,
the call stream is empty (``call_valid = 0``) during and after a core reset,
and AHB accesses to the core are refused as above.

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A table write and the lane's own decode on one table
     - never both: the write is refused unless the lane is stopped
   * - A ``CTRL`` write that enables a lane and a table write to that lane
     - done in AHB order; a table write after the enable is refused
   * - A ``CTRL`` write that clears a lane's bit while it decodes
     - the set finishes; ``STATUS`` then falls
   * - Window buffer fill and decode
     - never on one half: the lane fills one half while decoding the other, and swaps halves when a set starts
   * - Two data beats for one lane back to back
     - the second waits in the beat buffer; the sender's credits bound the buffer
   * - Call beats of several lanes at the gather
     - order between lanes is free, but each merge point of the gather alternates between its two inputs when both hold a beat, so no lane is starved; each lane's beats keep their order
   * - A counter read while its counter steps
     - the read returns the value before or after the step
   * - ``PAIR_HIGH`` write and a pairwise table write
     - AHB order: a table write uses the ``PAIR_HIGH`` written before it
   * - Core reset and a core access in progress
     - ERROR, counted in ``CORE_DOWN``, or OKAY if the core had already done it; see Resets
   * - Fabric reset and a core access in progress
     - abandoned; see Resets
