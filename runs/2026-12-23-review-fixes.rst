Second review: revised resets and credits, clock balance and scan fixes
======================================================================

A second review of the plan (cases S1 to S6 of the design review) changed
the RTL in two places. ``core_rst_n`` now passes a plain two-flop
synchronizer on both edges, and the fabric reset is ``hresetn`` OR its
synchronized copy. Each lane grants its two initial credits late, in the
cycles that end with the 18th and 19th ``core_clk`` edges after
``core_rst_n`` rises. Synthesis went from 82,442 to 82,599 cells, and every
register is now a scan flop (30,443). The runs below took the revised RTL
through the flow with the power grid of r3. Each run of the whole flow took
3 to 4 minutes at 6 to 8 threads.

Runs r4 and r5: the ECO named one earlier run's registers
---------------------------------------------------------

r4 routed cleanly, but the ECO stopped on its first edit::

    [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin
    'lanes\[0\].u_lane.u_intake.fill_beat\[1\]$_DFFE_PP_/CLK' is not
    connected to net 'clknet_leaf_0_clock_tap_0_out'.

The ECO had moved four registers of r3 to a later clock by name. The
routed spread of r4 was 79.3 ps over registers (240.5 to 319.7 ps), against
60. The arrivals came in two groups: about 1,800 registers of the taps with
few sinks arrived at 240 to 265 ps, and the branches behind clock gates at
300 to 320 ps. The tree builder balances each tap's subtree alone, so a tap
with few sinks ends up early.

The tree stage now puts a buffer in front of the registers of every leaf
that arrives more than 40 ps before the latest register (the placement
estimate), sized by their number. Two faults of the first version were seen
in r5 and mended before r6: a buffer on the whole leaf net also delayed the
clock gates on it, whose registers were already the latest (the latest rose
from 314.6 to 328.6 ps); and one BUFx2 before an ungated leaf of 100 or so
registers added 60 ps. The buffer now takes only the register clock pins,
its size follows their number, and the latest register of the first pass
stays the target.

The ECO now finds its edits by query. Round 1 gives a buffer to each leaf
and macro clock pin that routing left more than 52 ps ahead of the latest
register, routes them and extracts again. Round 2 adds hold buffers in
passes until no endpoint is under 8 ps, then port buffers. In r5 the hold
buffers were still chosen before the late clocks were extracted, and hold
ended at -8.3 ps; in r6 the two rounds were split and hold closed.

Runs r7 and r8: two ideas for the hold buffers, not kept
--------------------------------------------------------

About 20,800 hold buffers come from the tree stage's repair, and 9,000 more
at global route. 7,445 of the endpoints are scan inputs, and half the hold
cells stand in chains of two or more. r7 let the repair use the kit's delay
cells (``HB*xp67``): 18,299 instead of 20,749 buffers at the tree stage, but
setup fell from +58.8 to +53.3 ps and hold from +8.0 to +6.0 ps. r8 cut the
repair margin from 12 to 4 ps: the tree stage still added 20,749 buffers and
global route more, so the margin is not what drives the count. Neither was
kept. The count stays a listed weakness, for area rather than power (the
hold cells take 0.8 mW of the 112 mW that sign-off read on r9).

Run r9: scan stitch fixes from sign-off
---------------------------------------

Sign-off groups on r6 (``--only`` runs in a separate checkout) failed
crossings and electrical:

::

    fail synchroniser/u_control_hub.u_ahb_slave.request: ... stage 1 of 2
      (u_control_hub.u_acknowledge_sync.first_stage) must feed one flip-flop
      of its own clock and nothing else, and feeds scan_lockup_8_1, ...
    fail slew/func/SS: 50 pins over; worst scan_en_buffer_1_1/A 0.4924 ns
      (at most 0.32)

A chain passed from a synchronizer's first stage to a lockup latch, whose
data input is open in functional mode. The stitch now keeps first stages off
the end of each clock's group as well as off the chain's end. The two upper
``scan_en`` buffers each drove 24 buffers spread over half the die; the
levels above the first now use BUFx12f at a fanout of 8. A crossing entry
that still named ``core_rst_n`` matched nothing and was narrowed. On r9,
crossings, electrical, slack, clocks, corners, parasitics, gatesim, power,
routing, grid, lvs, macros, placement, structure, equiv, rtl, size, sdc,
constrained and exceptions all pass in ``--only`` runs; ir and drc were not
run, because the grid is being reworked.

Run r10: the credit timing fix
------------------------------

The testbench, written from the interface text, found the initial credits
one cycle later than the text, so the grant delay was cut by one (bench 16
of 16 items pass). r10 is the whole flow on that RTL with the r3 grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3e (previous RTL)
     - r4 (final stage)
     - r6 (ECO)
     - r9 (ECO)
     - r10 (ECO)
   * - setup WNS, slow corner (ps)
     - +57.0
     - +55.2
     - +58.8
     - +71.0
     - +63.4
   * - hold WNS, fast corner (ps)
     - +7.9
     - +0.7
     - +8.0
     - +8.1
     - +7.8
   * - core_clk spread, registers and macros (ps)
     - 53.7
     - 79.3
     - 51.8
     - 51.1
     - 47.4
   * - latest core_clk arrival (ps)
     - 307.6
     - 319.7
     - 319.3
     - 312.3
     - 307.9
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0

Figures are the flow's own extraction at the ECO stage, except r4, which is
the final stage (its ECO stopped). Global route of r10 ended with 5 tracks
of overflow on 5 gcell edges, which detailed routing cleared. The project's
clock check on r6 read insertion 319.3 ps and skew 51.8 ps; the floorplan
and scan rules, the scan shift through all 16 chains, the Vt share and the
equivalence of the final netlist with the RTL passed on r6.

Runs r11 to r16: the reworked grid, the bump plan and the whole sign-off
------------------------------------------------------------------------

r11 took the revised RTL through the reworked power grid (record
``2026-12-23-power-grid.rst``). Timing held (setup +66.4 ps, hold +7.7 ps at
the fast corner, spread 51.3 ps), but the ECO stopped once on a hold miss
at an output port (``call_data[117]``), which now gets its buffer on the
port's net. Sign-off's ir on r11 read 1.63% on VDD and 2.13% on VSS, the
worst at the east unary macros. Two remedies were measured with ``--only
ir``:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VDD drop
     - VSS drop
   * - r11
     - reworked grid, three bump columns
     - 1.63%
     - 2.13%
   * - r11, bump test
     - four bump columns
     - 1.81%
     - 1.41%
   * - r12b
     - M9 2.9 um wide, M8 1.5 um, three columns
     - 1.40%
     - 1.80%
   * - r13
     - M9 every 6 um at 1.9 um, four columns
     - 1.74%
     - 1.37%

An M9 strap wider than 2 um is likely to break the deck's maximum width,
and a 2.0 um M8 broke the wide-metal spacing in r12 (router violations
between the VDD and VSS straps), so the four-column bump plan was taken on
the committed grid. r14 is a clean rebuild of all stages on it.

The whole sign-off s3 on r14 passed 26 checks, including ir (VDD 1.81%, VSS
1.41%), drc, lvs, crossings, gatesim, mutants and coverage, and failed two:

::

    fail hold/func/FF: -0.004832 ns (at least 0), win_data[130] to
      u_window_trunk.lane_data[130]$_DFF_P_/D; 136 of 63201 endpoints miss
    fail slew/func/SS: 8 pins over; worst rebuffer10085/A 0.3517 ns
      (at most 0.32)

The flow read +7.7 ps on the same hold path; with sign-off's parasitics read
into the flow's two-corner session it read -0.3 ps, so most of the gap comes
from timing both corners in one session. The ECO's hold margin went from 8 to
16 ps (r15: 6,746 ECO cells; hold +14.8 ps at the fast corner in the flow).
The slew miss was an INVx1 of global repair driving seven ``scan_en``
buffers. The flow read 48 ps there, because ``scan_en`` has no arrival in
its functional mode; a design repair in the ECO (r15) changed nothing. In
r16 the ECO gives every single-drive cell of the ``scan_en`` tree with more
than two loads the double-drive cell (143 cells). r16 is the database of
the final whole run.
