Design plan of antshrike-bc
===========================

antshrike-bc is the real-time base caller of the sequencing analysis chip. It
is one flat ASAP7 block in a tall column of the floorplan, between
the sensor interface to the north and the DRAM controller to the south. The
DRAM controller sends each well's pulses as 64-pulse windows; every lane
labels the central 32 pulses of eight windows at a time with a linear-chain
CRF and sends 16-bit call records east to the host DMA. The pulse detector's
256-bit write stream to DRAM passes through the column. What the ports and
registers show is in the interface document; this plan gives the decode, the
units, the memories, the floorplan, the clocks and the budgets.

One layout serves two grades of the same silicon: ``antshrike_bc`` with
``core_clk`` at 1.1 GHz (909 ps) and ``antshrike_bc_g125`` at 1.25 GHz
(800 ps). The flow closes the layout at 800 ps from synthesis on, and each
grade is signed off on that one database with its own constraints. Every
latency in cycles is the same in both.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - window trunk
     - ``window_trunk``
     - core
     - south port register of the window stream, repeaters up the column to every lane's intake register in one cycle, credit return to the south port
   * - window intake
     - ``window_intake``
     - core
     - intake register, two-beat buffer whose head word bypasses it, buffer writes, identity registers of both halves, credits
   * - feature quantizer
     - ``feature_quantizer``
     - core
     - reads pulses, forms the unary and pairwise addresses, reads both tables
   * - CRF engine
     - ``crf_engine``
     - core
     - forward pass into the metric store, backward pass, posteriors, labels and quality values
   * - call packer
     - ``call_packer``
     - core
     - header and call beats, call FIFO, stall
   * - call gather
     - ``call_station``, ``call_merge``
     - core
     - one skid-buffered station per lane, merge and east port registers at mid-height
   * - feedthrough
     - ``feedthrough``
     - core
     - north and south port registers with repeaters between
   * - control hub
     - ``control_hub`` and below
     - hclk, core
     - AHB-Lite slave, handshake into the core clock, configuration bus to the lanes, global registers
   * - reset and test
     - ``reset_sync``, ``clock_gate``, ``bit_sync``
     - both
     - core reset synchronizer with test bypass, clock gates, synchronizers

A lane (``lanes[i].u_lane``, module ``lane``) holds the window intake, the
quantizer, the engine and the packer with its five macros.

Lane schedule
-------------

A lane holds eight well slots, ``w = 0..7``. A set is one window of every
slot. Each window buffer half (``u_wbuf0`` or ``u_wbuf1``) holds one set:
slot ``w``'s pulses ``2k`` and ``2k+1`` are the word at address ``32w + k``,
the even pulse in bits 31:0. The intake fills one half while the engine reads
the other. When a set is complete in the fill half, the lane is enabled and
the engine is idle, the halves swap and the engine starts.

The engine runs a set in 768 cycles of a step counter ``c``, plus a few
cycles of pipeline fill. Slot ``w``'s step ``t`` runs in cycle ``8t + w``, so
each slot's recursion has exactly eight cycles to close and one recursion
datapath serves all slots.

- Forward pass, ``c = 0..383``: steps ``t = 0..47`` give the forward
  metrics ``alpha_t``. Those of steps 16 to 47 are written to the metric
  store.
- Backward pass, ``c = 384..767``: steps ``s = 63`` down to 16. Step ``s``
  has ``beta_s`` (``beta_63 = 0``) and forms ``beta_{s-1}`` with the
  potentials of pulse ``s``; for ``s <= 47`` it also reads ``alpha_s`` and
  forms the posterior, label and quality value of pulse ``s``.

Calls leave for pulses 47 down to 16, one call beat per step holding all
eight slots, so a lane sends 32 call beats in the last 256 cycles of a set.
The eight call header beats of a set go into the call FIFO as the set
starts. The lane stalls as a whole, at any cycle, while its call FIFO cannot
take the next beat; the 256 cycles that a set may take beyond 768 against the
required rate absorb such stalls.

Metric store. Word ``16w + (t - 16)/2`` holds ``alpha_t`` and
``alpha_{t+1}`` of slot ``w`` for even ``t`` from 16 to 46: bits 47:0 hold
``alpha_t`` (state ``j`` in bits ``16j+15:16j``) and bits 95:48 hold
``alpha_{t+1}``; bits 127:96 are written 0. The store is written once every
two steps of a slot and read once every two steps in the backward pass.

Decode arithmetic
-----------------

Labels (states): 0 call, 1 split, 2 spurious. Potentials and metrics are
signed fixed point in units of 1/8 nat. ``sat16(x)`` clamps ``x`` to
``[-32768, 32767]``. All sums below are formed exactly and then clamped where
``sat16`` is written.

Quantizer. ``q8(x)`` maps an 8-bit unsigned value to 4 bits on a half-octave
scale: ``x`` itself for ``x < 4``, otherwise ``2e + x[e-1]`` where ``e`` is
the position of the highest set bit. So 4 and 5 map to 4, 6 and 7 to 5, 8 to
11 to 6, 12 to 15 to 7, and so on up to 192 to 255, which map to 15. ``q10(y)`` for the 10-bit ``ipd`` is
the same rule on 10 bits, limited to 15.

For pulse ``p`` (``cur``) and the pulse before it (``prev``):

- unary address ``{q8(cur.width), q8(cur.amplitude)}`` (width in bits 7:4),
  or 0 if ``cur.valid = 0``;
- pairwise address ``{q10(cur.ipd), match, ratio}`` with ``q10`` in bits
  7:4, ``match = (cur.channel == prev.channel)`` in bit 3, and ``ratio`` in
  bits 2:0 equal to ``q8(cur.amplitude) - q8(prev.amplitude)`` clamped to
  ``[-4, 3]``, two's complement; or 0 if either pulse has ``valid = 0``.
  Pulse 0 has no pairwise potential.

Entry 0 of each table is meant for padding.

Pair log-sum-exp. ``lse2(a, b) = sat16(max(a, b) + T[min(|a - b|, 31)])``
with the correction table ``T[d] = round(8 ln(1 + exp(-d/8)))``:

==========  =====
``d``       ``T``
==========  =====
0           6
1, 2        5
3, 4        4
5 to 8      3
9 to 12     2
13 to 21    1
22 to 31    0
==========  =====

``lse3(a, b, c) = lse2(lse2(a, b), c)``.

Forward step ``t >= 1`` of one slot, with ``phi`` and ``psi`` the potentials
of pulse ``t``:

- ``u[i][j] = sat16(alpha_{t-1}[i] + psi[i][j])``
- ``r[j] = sat16(lse3(u[0][j], u[1][j], u[2][j]) + phi[j])``
- ``alpha_t[j] = sat16(r[j] - max(r[0], r[1], r[2]))``

Step 0 uses ``alpha_{-1} = 0`` and ``psi = 0``, which gives
``alpha_0[j] = phi[j] - max(phi)``.

Backward step ``s`` (63 down to 16), with ``phi`` and ``psi`` of pulse
``s``:

- ``v[j] = sat16(beta_s[j] + phi[j])``
- ``u[i][j] = sat16(v[j] + psi[i][j])``
- ``r[i] = lse3(u[i][0], u[i][1], u[i][2])``
- ``beta_{s-1}[i] = sat16(r[i] - max(r[0], r[1], r[2]))``

Posterior of pulse ``s`` (47 down to 16):

- ``g[j] = sat16(alpha_s[j] + beta_s[j])``, ``n[j] = sat16(g[j] - max(g))``
- ``label`` is the lowest ``j`` with ``n[j] = 0``; ``o1`` and ``o2`` are the
  ``n`` of the other two labels in increasing order of label
- ``e = lse2(o1, o2) - lse3(n[0], n[1], n[2])`` (at most 0)
- ``qv = min(63, (-e * 139) >> 8)``, which is ``-10 log10`` of the error
  probability rounded down (139/256 is 10/(8 ln 10) to 0.1%)

Quality values saturate at 63.

Ranges. With 8-bit unary and 7-bit pairwise potentials, every normalized
metric lies in ``[-394, 0]`` and every intermediate sum in about
``[-800, 210]``: a step adds at most one unary and one pairwise potential to
a metric that normalization has just brought to zero or below, and the
log-sum-exp keeps the largest term. ``sat16`` therefore never binds, and the
recursion datapath carries 12-bit values; the metric store holds them sign
extended to 16 bits. A model that keeps ``sat16`` gives the same records. A record of a padding pulse or an empty slot
carries ``valid = 0`` and no label; the recursion runs over such pulses all
the same, with the padding entries of the tables.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance in each lane
     - Macro
     - Size (um)
     - Use
   * - ``u_wbuf0.u_sram``, ``u_wbuf1.u_sram``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - window buffer halves, eight windows each, two pulses a word
   * - ``u_metric.u_sram``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - forward metrics of steps 16 to 47, two steps a word
   * - ``u_pair.u_sram``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - pairwise table
   * - ``u_unary.u_sram``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - unary table

All are single-port, with their pins on one edge on M4, and block M1 to M4.
Their Liberty is typical only (218 ps clock to output, 50 ps setup and hold),
so their paths carry a 10% derate and every figure that rests on them is an
estimate. The kit's simulation models OR a write into the old word and
return X while the macro is disabled; the project's own models
(``rtl/models``) write plainly, return X on a cycle without a read, and serve
in RTL and netlist simulation. The wrappers never use read data from a cycle
without a read.

Floorplan
---------

The outline is a rectangle three times as tall as wide, sized for 62%
utilization (standard cells, taps and macros over the core) at the first scan
netlist. In run p2 (six lanes) the scan netlist had 15,778 um2 of cells and
232 um2 of taps, and the 30 macros take 23,174 um2:

- core area = (15,778 + 232 + 23,174) / 0.62 = 63,200 um2
- core width = sqrt(63,200 / 3) = 143.7 um, height 439.8 um
- die 148.0 x 444.2 um, with a 2.16 um margin on each side

Lanes are stacked from lane 0 at the north edge to lane 5 at the south edge,
each in a slab of 73.3 um, with the hub channel between lanes 2 and 3, where
the call gather's two chains meet. Every macro stands upright, with its pin
edge (M4) facing a 12 um channel and the pin edge of its partner across it:

- Each lane has one row of macros, 42 um deep: ``u_wbuf0`` (mirrored, pins
  east) facing ``u_wbuf1`` (pins west), and ``u_pair`` (mirrored) facing
  ``u_unary``, the last against the east edge.
- The metric stores (84 um tall, more than a slab) stand in their own pair of
  columns between the two, even lanes in the west column and odd lanes in the
  east one, each beside its own lane's row as far as the heights allow and
  clear of the hub channel.
- Column pairs stand 0.096 um apart, back to back, because a closer gap
  breaks the M4 wide-metal spacing.
- The 31.3 um gaps between the lanes' rows, the channels and the west strip
  hold the logic and the bus stations.

Six macro columns take 91.96 um and three channels 36 um, which leaves a
west strip of 14.4 um for the clock trunk, the reset and the configuration
bus. The floorplan script computes the arrangement from the outline and the
lane count, and stops if the strip falls under 12 um or a metric store cannot
sit beside its lane's row.

The first arrangement of the plan, with the macros turned by 90 degrees in
horizontal shelves, fitted (a 16.7 um strip and 34 um channels at six lanes)
but did not route: the turned macros' M4 pins face their channel across M4's
direction beside the macros' own M4 supply stripes, and detailed routing left
9,419 violations at their pin edges (runs r1 and r2). The upright arrangement
routes with none (run r3).

Pins are on the edges the column needs: ``ft_in_*`` north; ``ft_out_*``,
``win_*`` south; ``call_*`` east; the AHB-Lite ports, clocks, resets,
``scan_*`` and ``test_mode`` west near the hub channel. Signals route on M1 to
M7; M8 and M9 carry the power mesh.

Clocks
------

``core_clk`` enters on the west edge at mid-height. A hand-placed root buffer
drives a trunk north and south along the west strip on M6 and M7, at double
width and spacing, ending at one tap buffer in each lane channel and one in
the hub channel. Below the taps one run of the tree builder covers every
sink, the registers behind clock gates included, so that gated and free
branches are balanced (design review R5). The budget at the slow corner is
380 ps of insertion and 60 ps of skew over every register and macro clock
pin, the clock gates' delay included. The neighbours' ports are synchronous
to this block, so the chip balances its own clock to the block's pin against
that insertion.

``hclk`` has a small tree of its own in the hub channel. In the ``shift``
mode both clock ports carry the same 200 MHz tester clock and are timed
together; a lockup latch sits where a chain passes between the two clocks.

Resets
------

``core_rst_n`` may fall and rise at any time. Both edges pass the plain
two-stage synchronizer ``u_reset_sync``, and all core logic takes its output
as a synchronous reset, so that every register enters and leaves reset at
one edge. An asynchronous assertion straight into the logic would not do:
near a clock edge some flops would take their reset value and others their
next value, and a call beat could leave with ``call_valid`` set and
``call_hdr`` cleared. ``test_mode`` hands the pin straight to the logic for
scan capture. ``hresetn`` is released in step with ``hclk`` by the fabric,
but may fall at any time. The fabric logic's reset is the OR of ``hresetn``
and its own two-stage synchronized copy (both active low): a fall acts only
once the copy has fallen, and the release acts at once, so an access in the
first cycle after ``hresetn`` rises is taken. Each domain's reset state is
synchronized into the other clock, which lets the AHB side refuse core
accesses while the core is in reset and lets the core side drop its
acknowledge during a fabric reset. The minimum lengths of the interface
document cover the synchronizers (two or three cycles for each edge), the
feedthrough's two stages and the handshake's return to idle.

The AHB side's view of the core reset (its synchronizer and the two flops
that hold it for two more ``hclk`` cycles) has no reset of its own, so a
fabric reset never clears it: after ``hresetn`` rises the slave sees a core
that is still in reset, or that left it a moment ago, from its first cycle,
and refuses a core access there instead of passing it to a core that takes
it once it leaves reset.

A core access that is waiting when the core reset arrives must end with OKAY
if the core has done it and with ERROR if not. The core side keeps a
``done`` flag for the access in progress. A register access sets it in its
execute cycle, a counter read when its response arrives, and a table write
in the cycle in which the lane writes its SRAM, which the configuration bus
forms from the lane's own write condition at each lane position (command
addressed to that lane, lane stopped, lane not busy). The lane writes in the
cycle the command reaches it, also at the edge where the core enters reset,
so that edge's write still counts. The flag falls when the handshake returns
to idle or a command is abandoned, and it holds from the second edge of a
core reset until the release, because the core side is idle then. The slave
reads the flag and the response word on its synchronized view of the core
reset, more than one ``hclk`` period after their last change, in the cycle
in which it used to end the access with ERROR, so the fifth-edge bound of
the interface document still holds. Note that the configuration bus repeats
``config_decode``'s write condition, so a change there must be made in both.

The window sender shares ``core_rst_n`` but has its own synchronizer, so it
can leave reset some cycles after the lanes. The lanes therefore hold back
their two initial credits until the 18th ``core_clk`` edge after
``core_rst_n`` rises. A sender
that missed the grants would wait for ever, and one that kept old credits
across the reset would overrun the beat buffer.

Scan
----

Every register but the two synchronizer flops is a scan flop (SDFHx1, whose
output is QN, so the chains invert). Sixteen chains, balanced within one
flop, are stitched by location after the first global placement, with a
DLLx1 lockup latch where a chain passes from ``hclk`` registers to
``core_clk`` registers. Once the clock tree is built, the flops of each run
of one clock inside a chain are regrouped leaf net by leaf net, so that
most chain neighbours share their clock leaf and need no hold cell. Clock
gates take ``scan_en`` as their test enable, and ``scan_en`` gets a buffer
tree.

Bus latencies
-------------

A register-to-register hop the full height of the column (444 um) with
repeaters in each lane channel is estimated at about 370 ps at the slow corner, against
800 - 30 - 2 x 5% of derates, about 690 ps available at the 1.25 GHz grade
(790 ps at 1.1 GHz). So:

- the feedthrough takes exactly two cycles, within the bound of three. The
  RTL fixes the two registers (north and south port register) but not their
  place, and the placer puts them where the timing wants them. In run r17 the
  north register lies mostly in the gaps below lanes 0 and 1, and the south
  register half in the gap below lane 3 and the rest between the hub channel
  and lane 5's row (bus plan, Stations);
- the window trunk writes the first word of a beat into the farthest lane's
  buffer three cycles after the beat is at the pins (south port register,
  lane intake register, buffer write), within the bound of four.

The bus plan gives each bus's layers, stations, repeaters and routed slack.

Power
-----

Cells are LVT. SLVT is allowed on at most 25% of cells, and only setup
repair may use it, on paths that miss 800 ps without it (6.6% of cells in
run r18). M1 and M2 rails
follow the rows. M3 risers every 5.4 um per net join them to M6 straps and,
through via stacks, to the mesh on M8 (horizontal, 1.44 um every 5 um per
net, phased so that each bump row has a strap of either rail beside it) and
M9 (vertical, 2 um every 6 um per net, at the 1 um space that wide M9
needs). M7 straps join M6 to M8 between the
macro columns, so the buses over the macros keep M7. The macros' M4 pins are
joined to the mesh through M5 stripes of a macro grid. Every via stack keeps
the deck's cut spacing and pad widths. The static drop is held to 2% of 0.63 V, 12.6 mV per rail, at the slow
corner with the sustained workload's activity and the macro powers of the
specification (2.0 mW per 256x64, 3.0 mW per 256x128, 1.5 mW per 256x32:
10.5 mW for the five macros of one lane, 63 mW for six). Sign-off feeds the mesh
at the chip's bump positions, which the integration notes give. The block's
2% is its own share; the chip's grid and package have theirs.

Timing across a hierarchy does not apply: the block is one flat level.

RTL freeze
----------

The RTL was frozen at commit ``296541b``: 82,442 synthesized cells with six
lanes, a die of 148.0 x 444.2 um and a core of 143.7 x 439.8 um (63,199 um2)
at 62.7% utilization at the scan netlist. Later RTL changes need a reason
from a report, a review or a failing test. Two have been made since, both
from the second review (items S5 and S6 of the design review): the reset
synchronizers and the late initial credits (commit ``6f14373``), and the
credit timing that the testbench found one cycle late against the interface
text (commit ``9cbca56``). Synthesis now gives 82,599 cells; the outline is
unchanged.

Release 1.3 takes ECO 1's RTL change (below) into ``rtl/`` and mends the
control hub's core accesses at resets (Resets). The bench in ``tb/`` stays
release 1.2's, and the flat block's bench is that bench with ECO 1's patch
and the tests of core accesses at resets applied to a copy.

Spare cells
-----------

A block that has taped out can only be changed in metal, so from release 1.2
the layout carries spare cells. They are grouped in 54 modules of 21 cells:
two scan flops, four NAND2, four NOR2, four inverters, two BUFx4, an AOI22,
an OAI22, an XOR2, a TIEHI and a TIELO. Every combinational input is tied,
the NAND2, AOI22 and OAI22 inputs to the module's TIEHI and the rest to its
TIELO, and every output except the flops' scan output floats. A module takes
two rows and about 4.7 um, 2.36 um2 of cells.

The flow inserts the modules in a stage of its own, after the power grid and
before the first global placement, and fixes them there. The outline is
therefore sized from the netlist without them, as the die goal needs: they
add 127.5 um2 and raise the starting utilization from 62.20% to 62.41%. Each
spare flop's clock pin joins the ungated ``core_clk`` net, or ``hclk`` in the
two fabric modules, and its scan enable joins ``scan_en``, so the stitch puts
the spares in the 16 chains and the tree builder takes them as ordinary sinks.

48 modules stand in a regular pattern: one column in the west strip and
three over the rest of the core, at twelve heights. A point that falls on a
macro moves to the nearest free place, which puts the three eastern columns
in the channels between macro columns. Six more modules serve the hub: four
with ``core_clk`` flops in the upper half of the hub channel beside the core
registers, and two with ``hclk`` flops beside the AHB slave's read data. The
hub registers are placed between 55% and 90% of the core width, east of the
channel's middle rather than at its west end, and the hub modules follow
them. Every register of the design then has a module centre within 28.8 um.

Cells with shapes on M2 (the flops and the XOR2) may not overlap the M3
risers' via stacks. The VDD and VSS risers alternate every 2.7 um, closer
than a module is wide, so the stage packs each module row from the left and
moves such a cell past a riser, with a site to spare, where it would touch
one.

ECO 1
-----

Release 1.2.1 changes two registers of the interface in metal and via layers
alone. ``ID`` becomes three fields with the metal revision 0x02 in bits 15:8,
and ``STATUS`` bit ``8+i`` shows that lane ``i`` holds a complete set that
it has not started. The new half of ``STATUS`` is registered beside the busy
half, in the same cycle, in spare flops of the hub modules, and each lane's
complete-set register reaches them through spare buffers where the distance
needs repeaters. The response word takes the existing handshake to ``hclk``,
so no new crossing arises. ``ID`` is served from a constant in the fabric
domain, so its change is a few gates before the read data register.

At release 1.2.1 the frozen RTL, bench and flow scripts stayed as they
were, and ``make`` built release 1.2's database from them. The RTL and bench
changes are patches in ``eco/`` that ``make`` applied to a copy, and the
metal change is
a script on release 1.2's routed database. It reconnects spare inputs from
their ties to the nets of the change, moves every input that the change frees
onto a spare tie, and routes the touched nets again. No cell is added,
removed, moved or resized. Each grade has an ECO sign-off configuration with
the same limits and a frozen table that holds the cells, the clock tree, the
pins, the outline and the upper metal layers to release 1.2. Release 1.3's
layout is new, so these files run at release 1.2.1's commit.

Eight-lane derivative
---------------------

Release 2.0, ``antshrike_bc8``, has eight lanes and the function of release
1.2.1 at ``LANES = 8``, with the same ports, registers and latencies. Its
``ID`` reads ``0x4243_0208``. It is built in two levels. The tile
``bc_lane_pair`` holds two lanes with their gather stations and is laid out
and signed off once. The top places it four times and adds the window trunk,
the feedthrough, the call merge, the control hub and the core reset
synchronizer. The lane and station RTL is release 1.2.1's, except that the
lane number is an input ``lane_id`` instead of the parameter ``LANE_ID``,
because one netlist serves all four places. The equivalence checker proves
the flattened derivative equal to release 1.2.1's top at ``LANES = 8``,
with scan and test mode held off (record "Equivalence of the eight-lane
derivative with release 1.2.1").

Levels
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contains
     - Laid out
   * - tile
     - ``bc_lane_pair``
     - two lanes (``lanes[s].u_lane``) and their call stations (``lanes[s].u_station``), where ``s`` is the slot, 0 or 1
     - once, in a 154.17 x 117.99 um outline, and signed off against its port budgets
   * - top
     - ``antshrike_bc8``
     - four tiles (``tiles[k].u_tile``), ``u_window_trunk``, ``u_feedthrough``, ``u_call_merge``, ``u_control_hub``, ``u_reset_sync``
     - over the tile's abstract and timing models

The top's ports are those of the interface document with ``LANES = 8``. The
tile's ports are below, with their edges in the tile's own upright frame.
Pins on the west edge are on M4.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - At the top
   * - ``core_clk``
     - in
     - 1
     - west
     - the tile's own clock driver
   * - ``rst``
     - in
     - 1
     - west
     - the core reset synchronizer's output
   * - ``tile_id``
     - in
     - 3
     - west
     - tied to the tile number ``k``
   * - ``win_valid``, ``win_hdr``, ``win_lane``, ``win_data``
     - in
     - 1, 1, 4, 256
     - north, M7 band
     - the window trunk, one net for all four tiles
   * - ``credit``
     - out
     - 2
     - north, M7 band
     - the window trunk's credit inputs of the tile's two lanes
   * - ``cfg_valid``, ``cfg_op``, ``cfg_lane``, ``cfg_index``, ``cfg_data``, ``enable``
     - in
     - two of 1, 2, 4, 8, 63, 1
     - west
     - the control hub's configuration bus and ``CTRL`` bits, by slot
   * - ``rsp_valid``, ``rsp_error``, ``rsp_data``, ``busy``, ``set_ready``
     - out
     - two of 1, 1, 32, 1, 1
     - west
     - the control hub's responses and ``STATUS`` bits, by slot
   * - ``call_in_valid``, ``call_in_lane``, ``call_in_hdr``, ``call_in_data``; ``call_in_ready``
     - in; out
     - 1, 4, 1, 128; 1
     - north, M5
     - the next tile away from the hub, or tied off at tiles 0 and 3
   * - ``call_out_valid``, ``call_out_lane``, ``call_out_hdr``, ``call_out_data``; ``call_out_ready``
     - out; in
     - 1, 4, 1, 128; 1
     - south, M5
     - the next tile toward the hub, or the merge at tiles 1 and 2
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - west
     - the 16 chains, passed from tile to tile
   * - ``spare_in``, ``spare_out``
     - in, out
     - 4, 4
     - west
     - tied low, and left open

Lane numbers
~~~~~~~~~~~~

Tiles 0 and 1 stand upright north of the hub channel, and tiles 2 and 3 are
mirrored about the x axis south of it. In its own frame every tile takes
the call chain at its north edge and passes it on at its south edge, and
slot 0 is the lane at its north edge, the farther one from the hub. In the
south half the mirror turns the slots round. The tile numbers slot ``s`` as
lane ``{tile_id, s ^ tile_id[1]}``, which is ``2k + (s ^ k[1])`` for tile
``k``:

.. list-table::
   :header-rows: 1

   * - Tile
     - Orientation
     - Slot 0
     - Slot 1
     - Call chain
   * - 0
     - R0
     - lane 0
     - lane 1
     - starts here, to tile 1
   * - 1
     - R0
     - lane 2
     - lane 3
     - to the merge
   * - 2
     - MX
     - lane 5
     - lane 4
     - to the merge
   * - 3
     - MX
     - lane 7
     - lane 6
     - starts here, to tile 2

Lanes thus run from 0 to 7 north to south, as in the flat block, and the
two chains meet at the merge between lanes 3 and 4. The configuration bus
and the status signals reach a tile by slot, and the top wires each slot to
its lane. The tile's own equivalence proof leaves ``tile_id`` free, so it
holds for every strap.

Floorplan
~~~~~~~~~

The outline is sized as the flat block's, for 62% utilization at the scan
netlist and three times as tall as wide, with each tile counted by its
contents rather than its footprint. In runs t3 and t4 the top's cells at scan size
took 1,111 um2, the taps an estimated 291 um2, and the four tiles' cells and
macros 50,673 um2 (12,668 um2 each, of which 7,725 um2 are macros):

- core area = (1,111 + 291 + 50,673) / 0.62 = 83,990 um2
- with the die at 3:1 and a 2.16 um margin on each side, the core is
  165.89 um (3,072 sites) by 506.25 um (1,875 rows of 0.27 um)
- die 170.21 x 510.57 um, 86,904 um2, within the goal of at most
  88,000 um2

The tiles span the core east of a west strip, which takes what is left of
the width: 165.89 - 154.17 = 11.72 um. The floorplan script stops if the
strip falls under 10 um. The control hub stands in the strip, beside the
west pins. The placer snaps the tiles to
the track grid, at x = 14.016 um. The rows hold four tiles of 437 rows and
five channels:

.. list-table::
   :header-rows: 1

   * - Channel
     - Rows
     - Height (um)
     - Holds
   * - north, above tile 0
     - 22
     - 5.94
     - the feedthrough's north port registers, tile 0's trunk taps
   * - upper, tiles 0 and 1
     - 15
     - 4.05
     - the call chain between the tiles and tile 1's trunk taps; closed to other cells
   * - hub, tiles 1 and 2
     - 35
     - 9.45
     - the call merge, the call stream's east pins, one repeater for each bus bit
   * - lower, tiles 2 and 3
     - 15
     - 4.05
     - the call chain between the tiles and tile 2's trunk taps; closed to other cells
   * - south, below tile 3
     - 40
     - 10.80
     - the trunk's and the feedthrough's south port registers, tile 3's trunk taps

The hub channel takes the rows that are left, 35, and the script stops
under 34, which the call stream's east pins need. The south channel turns
527 bus bits from the edge pins onto their tracks, and at 22 rows it
overflowed its horizontal tracks.

Buses over the tiles
~~~~~~~~~~~~~~~~~~~~

The feedthrough (257 bits) and the window trunk (262 bits) run north to
south over the tiles on M7, in a band from x = 50 to 104 um of the tile.
There the tile has no M7 except its trunk tap pins and the supply lines on
every other pin's track (Power, below). There are no rows over
a tile, so every cell of a bus stands in a channel.

- The tile has a trunk tap pin on every third M7 track (0.192 um) along its
  own north edge: 264 pins from x = 51.024 um, for ``win_valid``,
  ``win_hdr``, ``win_lane``, ``win_data`` and the two credits. The router
  enters a pin once and never runs through it, so a trunk bit's wire passes
  over a tile on the track east of its pin, and a feedthrough bit takes the
  third track from the north edge to the south edge. With a pin on every
  other track the trunk's wires took the feedthrough's tracks and jogged at
  every pin.
- Tile 0's taps face the north channel and tile 1's the upper channel. The
  mirrored tiles 2 and 3 face the lower and the south channel.
- The trunk's south port registers and the feedthrough's north and south
  port registers are fixed under their tracks in the south and north
  channels, each with its output gate sized up to INVx8 or BUFx8 beside it.
  Left to the placer, the north registers settled in the upper channel and
  filled its tracks.
- A trunk bit has a repeater under its track in each channel between two
  tiles: a BUFx6f in the lower and upper channels and a BUFx12f in the hub
  channel. Its south port register drives tile 3's pins, and each repeater
  the next tile's. One repeater over two tiles left 0.49 ns of slew at tile
  0's pins in sign-off, against their 0.28 ns limit. A feedthrough bit has
  one BUFx16f in the hub channel under its track.
- Before detailed routing the flow lays every bus wire on its track over the
  tiles, with a step onto the pin's track at each pin's outer end. Left to
  itself the router took the neighbouring tracks beside the tap pins and
  left 1,774 violations. Run t4 routes with none.

The call chain's pins stand on M5 east of the band, every 0.336 um from x =
104.028 um, with ``call_in_*`` on the north edge and ``call_out_*`` on the
south edge at the same x, bit for bit. One tile's ``call_out`` thus meets
the next tile's ``call_in`` straight across the channel.

The trunk stays a one-cycle hop from the south port register to tile 0's
pins, about 480 um away. The trial top (run t1) needed 540 to 615 ps for it
against the top's budget of 600 ps, which leaves the tile 279 ps to fan out
to its two intake registers. Without a trunk station the window buffer
write still takes 3 cycles in every lane, as the bench measures on the RTL
(record "Derivative bench: ECO 1's bench on antshrike_bc8").

Clock
~~~~~

``core_clk`` enters on the west edge at the middle of the hub channel. One
BUFx24 root beside the port drives the top's tree and one BUFx16f driver
for each tile's clock pin. Tiles 0 and 3, about 190 um up and down the
strip, get a second BUFx16f halfway, because one driver left their pins
80 ps behind the near tiles'. BUFx4 buffers ahead of the early drivers then
bring the four pins within 8 ps of each other. The tile's own tree adds a
little over 210 ps from its pin to its registers (213.3 ps mean at the slow
corner in the tile's sign-off s3), and the top's flow takes the mean of the
tile's final clock report as that delay. The top's tree over its own
registers is built with the tiles left out.

The two sides are brought to one mean after global route, by buffers ahead
of the earlier side's root, and trimmed once more on the extracted design
in the hold round, by BUFx4 buffers of about 26 ps each ahead of the top's
tree. The placement estimate put the top's registers 55 ps later against
the tiles' than global route did, and the global route estimate 31 to 44 ps
later than extraction. In the shift mode the ``hclk`` registers are brought
to the same mean, as in the flat block.

The budget is the flat block's, 380 ps of insertion and 60 ps of skew at
the slow corner, now over every register and SRAM clock pin of both levels.
Run t4, from the flat timing check below:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
   * - top
     - 2,195
     - 309.9
     - 336.0
     - 325.3
   * - tiles
     - 37,920
     - 301.0
     - 341.0
     - 319.4
   * - both levels
     - 40,115
     - 301.0
     - 341.0
     - skew 40.0

Scan
~~~~

The derivative has the flat block's 16 chains, and each passes through all
four tiles. The tile's flow stitches its own 16 segments by location, 14
of 592 flops and two of 591. The RTL threads chain ``c`` from
``scan_in[c]`` through tiles 0 to 3 to ``scan_out[c]``, and the top's flow
puts a segment of the top's own flops between ``scan_in[c]`` and tile 0.
The segments are sized so that every chain, tiles included, holds 2,516 or
2,517 flops. In runs t3 and t4 the 2,379 top flops made segments of 148 to 152.

A top segment is a run of the top's flops in placement order, in bands
across the die, with its ``hclk`` flops in the middle, so it begins and ends on ``core_clk``, as the tiles' segments
do, and crosses between the clocks at most twice, through a DLLx1 lockup
latch each time (10 latches in runs t3 and t4). ``scan_en`` gets a buffer tree in
which each tile's ``scan_en`` pin counts as one sink. No scan shift of the
derivative's chains in simulation is recorded yet.

Power
~~~~~

The top's grid is the flat block's without M7: M1 and M2 rails, M3 risers,
M6 collectors in the strip and the channels, and the M8 and M9 mesh over
the whole die, phased to the bump rows as in the flat block. The mesh lands
on the tiles' M7 supply pins, and the top puts an M7 to M8 via wherever an
M8 strap crosses a pin of its net.

The tile's grid ends in two kinds of M7 supply pins. Beside the band stand
VDD and VSS spines, 0.544 um wide, alternating every 4.8 um in two groups of
ten (from x = 2.7 and 108.27 um of the tile), so that each rail has ten.
Release 2.0.1 had groups of nine on a 5.4 um step, each starting and ending
on VDD, which gave ten VDD spines against eight VSS. In the band stand 132
minimum-width lines (0.032 um), one on every other trunk tap pin's track
inside the core, VDD and VSS in turn from the first pin's track at x =
51.024 um. A pin's track is free over the tile's body, because the top's
wire of the bit runs on the next track and steps onto the pin at the tile's
edge. The remaining pins' tracks stay free for the top's own nets that
cross a tile, such as hold buffer chains between two channels; with a line
on every pin's track these took the buses' tracks and the top routed with
28 violations. Each line meets every M6 collector of its net.

The band holds the metric stores and a window buffer column, about 36 mA of
each rail's 89 mA. With spines alone, that current crossed up to 36 um of
M6 to the nearest spine, and the tile dropped 2.35% on VDD and 3.11% on VSS
under the band. The M6 straps cannot be made wide enough to help, because
the deck allows at most 0.64 um. The lines feed the collectors where the
current is drawn.

The tile's M3 risers stand every 2.7 um, VDD and VSS in turn, and a row
beside a macro starts at the macro's keep-out, which can leave its first
cells up to 4.6 um of M1 and M2 rail from the nearest riser of their net.
Release 2.0.1's worst ``VSS`` cell in the tile was a clock buffer at such a
row end (1.05%). The grid therefore puts a VSS and a VDD riser just outside
each keep-out edge, unless a riser of the regular pattern is already that
close (19 of them in the tile).

The tile's macro grid reaches each SRAM's M4 supply pins from M5 stripes.
The grid generator draws each via's M4 pad as tall as the pin, 96 nm, which
is four times M4's 24 nm width, and the deck forbids an even multiple
(M4.W.3). Over the pin the pad merges with the SRAM's own metal, but the
SRAMs have no layout in this kit, so at the top, where the tile's SRAM cells
are empty, every pad stood alone and failed. The tile's grid stage redraws
these vias with a 72 nm pad on the 24 nm grid, still enclosing the cuts by
12 nm, and refuses any supply via with an even-multiple pad.

The top's M3 risers stand on a pitch of twelve call chain pins (4.032 um),
each halfway between two pins, so VDD and VSS risers alternate every
2.016 um. On the flat block's 5.4 um pitch their via stacks broke spacing
at tile 0's call pins. On eight pins a scan flop no longer fits between two
risers' via stacks, and the feedthrough's registers found no place in the
channel. The north channel, where the feedthrough's 257 north registers and
their input buffers toggle with every beat, is 24 rows tall (22 in release
2.0.1). A riser's stack to an M8 strap that crosses a tile's
edge can end within spacing of the tile's blockage (M4 to M7 at 72 nm for
a wide pad), so such a stack keeps only the cuts far enough from the edge,
with its pads cut back to enclose them.

The statement of work's 2% per rail is shared out between the levels,
because their drops add: 0.7% inside the tile, fed where the top's M8
straps land on its M7 pins, and 1.3% in the top's grid, from the bumps to
its cells and to the tiles' pins. Sign-off judges each level against its
share. Its solver draws a hardened tile's whole current (88.9 mA a rail) at
the one node nearest the centroid of the tile's supply pin shapes, so the
top's figure at a tile depends on how far that node is from the bumps of
its rail. Pins drawn only in segments at the landing rows leave no node at
the centroid, and the solver then loses the tile as unconnected, so the
pins stay whole. ``make bc8-flat-drop`` measures the drop of both levels
together: it lays each tile's supply shapes and powered cells into the top,
gives every cell the power of its level's sign-off run and the SRAMs the
statement of work's macro power, and feeds the grid from the top's sign-off
bumps. ``make bc8-drop-engine`` first compares its solver with sign-off on
each level alone and scales the combined figure if ours reads lower.

The chip's bumps over the derivative stand on a 25 um pitch, in the flat
block's checkerboard of 16 um pads. On 30 um the top dropped 1.60% and
1.62% in release 2.0.1's sign-off, and on the flat block's 40 um 2.02% and
2.32% in release 2.0's.

Spare cells and ECO 2
~~~~~~~~~~~~~~~~~~~~~

Each tile carries 16 spare modules of the flat block's kind in four rows,
with ``spare_in`` and ``spare_out`` on gates of the west column. From
release 2.1 the top carries 22 more, placed and fixed before placement so
that every top register has one within about 30 um: six with ``core_clk``
flops and two with ``hclk`` flops beside the control hub, one beside each
tile's spare ports, three more along the west strip, and one or two by the
port registers of each channel and by the call merge. Their flops are on
the ungated clocks and in the 16 chains. The outline is sized from the
netlists without them.

ECO 2 (release 2.1.1) is the first change that crosses a tile's edge. Each
lane's stall is registered in a spare flop of its tile beside the lane's
engine and leaves on ``spare_out[s]``; the hub's spare flops take the four
tiles' ``spare_out[1:0]`` each cycle and spare OAI22 gates, on a spare
buffer of the ``STATUS`` read select, put them on ``STATUS`` bits 16 to 23.
The stall is registered because, combinational, it settled about 490 ps
after the clock at SS and missed the tile's output budget for
``spare_out``, which is ``busy``'s (560 ps for the top). The change keeps
every cell and touches V1 to V5 and M2 to M6 at both levels.

Release 2.2 lays both levels out again from RTL that carries ECO 2's
function (``derivative/eco2/rtl.patch`` on top of the derivative's own
patch) and the control hub's mend. The stall is still registered in the
tile and leaves on ``spare_out[1:0]``, now from synthesized flops, with the
same budget. The tile's spare stage leaves a spare output that the RTL
drives, and ``spare_out[3:2]`` stay on spare gates. ECO 2's layout scripts
run at release 2.1.1's commit.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is closed alone, against a budget for each port that stands for
the top. Of the 909 ps period, 879 ps are left after the 30 ps of
uncertainty. An input's budget is the part that the top takes before the
tile's pin, and an output's budget the part that the top takes after it,
both counted from the tile's mean register clock arrival. The rest is the
tile's. Every input is driven by a BUFx2 and the clock by a BUFx4, and
every output carries 4 fF, about 20 um of wire to the top's repeater or the
next tile's pin. Cells and wires carry 5% derates either way, and the
macros 10%.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Top (ps)
     - Tile (ps)
     - Reason
   * - ``win_*``
     - in
     - 600
     - 279
     - The south port register drives about 480 um of wire to tile 0, with repeaters only in the channels, and took 540 to 615 ps in the trial top (run t1). The tile fans out to two intake registers.
   * - ``cfg_*``
     - in
     - 350
     - 529
     - The control hub's registers are at most about 250 um from a tile's west pins.
   * - ``credit``, ``rsp_*``, ``busy``, ``set_ready``
     - out
     - 560
     - 319
     - The same wires back to the hub.
   * - ``enable``
     - in
     - 200
     - 679
     - A lane's enable starts its engine through several levels of logic (about 590 ps at the first synthesis), so the hub's register keeps only the wire.
   * - ``call_out_valid``, ``call_out_lane``, ``call_out_hdr``, ``call_out_data``
     - out
     - 700
     - 179
     - A beat leaves from the station's register.
   * - ``call_in_valid``, ``call_in_lane``, ``call_in_hdr``, ``call_in_data``
     - in
     - 450
     - 429
     - The next tile's station takes the beat.
   * - ``call_in_ready``
     - out
     - 300
     - 579
     - The ready runs from ``call_in_valid`` through this tile to the far tile's head enables.
   * - ``call_out_ready``
     - in
     - 650
     - 229
     - The far tile's share of the same path.
   * - ``rst``
     - in
     - 450
     - 429
     - From the synchronizer in the west strip.
   * - ``tile_id``
     - in
     - 100
     - 779
     - A strap that never switches. The budget only keeps its paths timed.
   * - ``scan_in``
     - in
     - 450
     - 429
     - From the top's last flop of the segment or the tile before.
   * - ``scan_out``
     - out
     - 650
     - 229
     - To the next tile or ``scan_out``.
   * - ``spare_in``, ``spare_out``
     - in, out
     - 200
     - 679
     - Tied or open at the top.

On a hop between tiles the two budgets add up to more than a period, and
the rest is the channel's wire. A call beat leaves one tile 179 ps after
the clock edge and the next tile needs it 429 ps before the following edge,
which leaves 271 ps for the channel. The chain's ready is split three ways: 179
ps in the far tile up to ``call_out_valid``, 129 ps through this tile from
``call_in_valid`` to ``call_in_ready`` (450 to 579 ps), and 229 ps in the
far tile from ``call_out_ready``, with 271 ps and 71 ps for the two
crossings. A scan hop has 229 ps out and 429 ps in, which leaves 221 ps.

Timing
~~~~~~

The tile is signed off alone against these budgets. On the tile's run t3
its sign-off layout checks (s3) passed all eight groups, with setup
+25.7 ps at the slow corner and hold +5.9 ps at the fast corner (record
"Tile trial route"). The function, logic, power, drop and deck checks of
sign-off have not been run on the tile. The top's sign-off reads the tile's Liberty model of
each corner, written from the tile's final database, and so judges each
tile by the model's arcs and the top's own wires.

A model is only as good as the budgets behind it, so the project's own
flat timing check (``make flat-timing``) also reads both levels' final
netlists and parasitics into one design, each tile's parasitics under its
instance. Every path across a tile's edge is then timed with the wires of
both levels. Each mode and corner runs in a session of its own, and the
check fails on negative slack, on insertion over 380 ps or on skew over
60 ps. In run t4 it passed in both modes at both corners:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func
     - SS
     - +65.8
     - +24.3
   * - func
     - FF
     - +220.2
     - +8.0
   * - shift
     - SS
     - +2,265.5
     - +24.3
   * - shift
     - FF
     - +2,340.1
     - +8.0

The worst setup path of the functional mode ends in a tile's posterior
registers, and the worst hold at a tile's scan input. The top's sign-off
has run its layout and timing groups only (record "Top of the
eight-lane derivative").
