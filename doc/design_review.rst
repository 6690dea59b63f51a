Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the statement of work and the plan. They worked
concrete cases through it and recomputed its budgets. Each row gives the
failing case they showed, its severity, the fix taken or the reason for none,
and the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``); layout runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With 1,024-cycle sets every lane sends its 32 call beats in the same 256 cycles. At 8 lanes that fills the east port, and at 9 lanes 41 beats back up per burst; one stall cycle per set gives 249.8 calls per lane per 1000 cycles, under the limit of 250.
     - medium
     - Forward pass over steps 0 to 47 and backward pass from 63 to 16, so a set takes 768 cycles (33% headroom). Call FIFO of 8 beats per lane, two-entry skid buffers in the gather, and a lane-wide stall on a full FIFO.
     - ``test=workload``: all lanes started in step, ``call_ready`` dropped during the burst, ``FIGURE calls_per_kcycle`` and ``FIGURE lanes``; the burst figure and FIFO depth in the bus plan.
   * - R2
     - One 128-bit header per set cannot carry eight 29-bit well numbers with window indices (at least 360 bits), and a 16-bit record has no room, so calls of four or more wells per set reach the host without identity.
     - high
     - Identity registers per slot in both buffer halves, and one call header beat per window ahead of the set's calls.
     - ``test=random``: every call record is matched to the well number and window index of its window, with slots of different wells and empty slots.
   * - R3
     - South port register, hub station, lane intake register and buffer write make exactly 4 cycles, so any registered beat buffer or decode stage makes 5.
     - medium
     - No hub station on the window trunk; the first word of a beat is written straight from the intake register, so the write is done in 3 cycles.
     - ``test=directed``: ``FIGURE credit_latency_data`` at the pins; routed slack of the trunk in the bus plan.
   * - R4
     - At 62% and 3:1 with about 11,000 um2 of cells the core is 119 um wide at 4 lanes, where the 126 um shelf does not fit, and 471 um tall at 9 lanes, where nine 53 um slabs need 481 um.
     - high
     - The floorplan script derives strip, channels and macro arrangement from the outline and stops when they do not fit; ``LANES`` is chosen only among counts that fit.
     - The trial floorplans at the chosen lane count and its neighbour in ``runs/``, and the floorplan check in CI.
   * - R5
     - With the tree builder run only below hand-built taps, a register behind a clock gate gets the gate and one more level, 80 to 100 ps later than a free register beside it, over the 60 ps skew budget.
     - medium
     - The trunk ends at channel taps and one tree-builder run below them builds every sink, gated branches included; the gate delay is inside the 380 ps budget.
     - The clock check script: insertion and skew over all registers and macro clock pins at the slow corner.
   * - R6
     - The drop was to be judged at 0.7 V, but the target is set at SS, 0.63 V; a layout at 1.75% at the typical corner is about 2.08% at the slow one.
     - medium
     - The sign-off limits set the power corner to SS.
     - The sign-off ``ir`` check at the slow corner.
   * - R7
     - With a two-stage synchronizer on each reset, a master that leaves reset with the block sends in the first cycle after release: an AHB write completes with OKAY but is never done, a window header beat is dropped with its credit, and a feedthrough beat is lost.
     - high
     - ``hresetn`` is released in step with ``hclk`` and used directly; the window sender starts with no credits and lanes grant them after reset; the feedthrough has no reset.
     - ``test=core_reset`` and ``test=fabric_reset``: an AHB access and a feedthrough beat in the first cycle after each reset ends, and a window sent on the first granted credit.
   * - R8
     - With the core held in reset and ``hclk`` running, an AHB read of a core counter raises a request that is never acknowledged, so ``hreadyout`` stays low and the bus freezes.
     - medium
     - Each domain's reset state is synchronized into the other clock; core accesses during a core reset get ERROR and are counted in ``CORE_DOWN``; the handshake returns to idle on either reset.
     - ``test=core_reset``, ``test=fabric_reset`` and ``test=both_resets``: accesses during a core-only reset, during a fabric-only reset mid-handshake, resets in each cycle of a transfer, and the first access after each.
   * - R9
     - The kit's SRAM models OR new data into the old word and return X when disabled, so the first table load leaves X bits and the second set corrupts the window buffers and the metric store.
     - medium
     - The project's own model of each macro, with a plain write, named as its model for sign-off and used in RTL and netlist simulation.
     - ``test=tables``: every buffer and table word rewritten at least twice; every run on the final netlist in the sign-off ``gatesim`` check.
   * - N1
     - The locked cell figure is 164,000, twice the 82,000 estimate, so the size check allows up to 246,000.
     - low
     - Not adopted. The figure is a ceiling that synthesis settings alone move by half; ``LANES`` is set from the first synthesis count nearest 82,000, and the machine's capacity for a flat sign-off (about 110,000 synthesized cells) is tracked separately.
     - The synthesis record in ``runs/``.
   * - N2
     - Clock insertion and skew are not sign-off goals.
     - low
     - Not adopted. The command's figures count only registers, while the targets cover the macro clock pins over the full height, so the project's own script measures them.
     - The clock check script.

Second review
-------------

A second reading of the plan against the statement of work, after the first
full pass, found the cases below. Each held for the plan as written. Rows
S1 to S6 follow the same form as above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A lane writes one 64-bit word a cycle, so it takes a data beat every four cycles, and its beat buffer holds two beats. A sender that sends each window as nine consecutive beats and only then starts the next lane's window spends about 30 cycles a window, which gives about 180 calls per lane per 1000 cycles at six lanes, against 250. The plan did not say in which order the sender sends.
     - high
     - The interface document now requires the sender to spread its beats over the lanes (a beat to any lane it holds a credit for, windows of at least three lanes waiting). A nine-beat buffer per lane would have cost about 14,000 flops over six lanes, so the order was made the sender's duty instead; its cost to the sender is noted in the integration notes.
     - ``test=workload`` sends in the required order; the burst order is measured and printed as ``FIGURE calls_per_kcycle_burst``.
   * - S2
     - The shelves of the plan turn every SRAM by 90 degrees, which puts the bit cells' gates and fins in the direction that a FinFET process forbids. The fakeram abstracts have no transistors, so placement, routing, DRC and LVS pass regardless.
     - high
     - Already handled. The macros stand upright in pairs of columns facing vertical lane channels, oriented R0 or MY only.
     - The floorplan check in CI (macro orientation), and the upright-macro run in ``runs/``.
   * - S3
     - A lane that receives 8n+3 windows and then no more never starts the last set, because a set starts only when its buffer half is full. Its 96 calls are lost without an error, or are decoded late with the next run's tables.
     - medium
     - The interface document requires the sender to complete a partly filled set with empty headers at the end of a run, which the block already decodes as empty slots (a call header with ``empty = 1`` and records with ``valid = 0``).
     - ``test=directed``: three windows wait without calls, then five empty headers release them.
   * - S4
     - If the engine's records of the eight slots leave as separate beats, a host that assigns calls to the latest header gives slot 0's later beats to slot 7's well.
     - medium
     - Already handled. A call beat holds the records of all eight slots for one pulse (record ``w`` is slot ``w``'s), every header beat of a set comes first and carries its slot, and the interface document gives the record order (pulse 47 down to 16).
     - ``test=random``: every record is matched to its slot's well and window.
   * - S5
     - A window sender that is not reset with the core can hold old credits across a core reset and overrun the beat buffer. One that is reset but leaves reset a few cycles after the lanes misses their initial credit pulses and hangs.
     - high
     - The sender shares ``core_rst_n`` and clears its credits; the lanes grant their initial credits in the cycles that end with the 18th and 19th ``core_clk`` edges after ``core_rst_n`` rises.
     - ``test=core_reset``: the sender leaves reset up to 16 cycles late, and the initial credits are checked to the cycle.
   * - S6
     - An asynchronous assertion of either reset reaches the synchronous reset logic of thousands of flops near a clock edge, so some flops take their reset value and others their next value. A call beat can then leave with ``call_valid`` set and ``call_hdr`` cleared. Simulation resets every flop together, so it passes.
     - high
     - ``core_rst_n`` passes a plain two-flop synchronizer on both edges. The fabric reset is ``hresetn`` OR its synchronized copy, so its fall acts at an ``hclk`` edge and its release still acts at once.
     - The sign-off ``crossings`` check, which needed an entry for the asynchronous assertion path before and now finds only synchronized reset crossings; bench runs with reset falls at random points in a cycle.

Review of the 1.25 GHz grade
----------------------------

The plan for a 1.25 GHz grade, one layout signed off at 1.25 and 1.1 GHz,
was reviewed in the same way, by reading and arithmetic against the budgets
and the records of release 1.0. Every finding was adopted.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - Synthesis and every layout stage read the 909 ps constraints, so ``make signoff`` builds a database about 55 ps short of 800 ps, and a grade variable that swaps the constraints builds a second, different database.
     - high
     - The flow reads the grade's 800 ps constraints from synthesis to the ECO. The 909 ps constraints serve only the 1.1 GHz sign-off and its views. One build, both configurations on its ECO database.
     - The sign-off records of both configurations, which name the same ECO database by checksum.
   * - G2
     - Sign-off passes the design description's first clock period to the bench, so with 0.909 ns the grade's workload activity and power are those of 1.1 GHz, and the power check finds the bench clock 13.6% away from the constraints.
     - high
     - The grade's configuration names its own design description, equal to the 1.1 GHz one except for ``core_clk`` at 0.800 ns.
     - The grade's power check and its figures line (``period_ns=0.8``).
   * - G3
     - Calls per microsecond from the declared period give 2,266 on any database, even one that meets only 855 ps (2,121).
     - medium
     - The grade's goal divides by the period that the layout meets, the period less the setup slack.
     - The goals check of the grade's sign-off.
   * - G4
     - Release 1.0 dropped 1.94% of VDD at 175 mW. With every dynamic term scaled by 1.25/1.1 the grade comes to about 2.2%, while scaling only the macro assumption gives about 2.0%, and the worst point is a standard-cell port buffer.
     - medium
     - The estimate before routing takes the whole power at 0.800 ns (workload activity at that period, the macros' Liberty power and the scaled macro assumption), and the grid or bump plan is sized for it.
     - The grade's ``ir`` check, with the estimate beside it in the drop record in ``runs/``.
   * - G5
     - CI took 1,481 s of 1,800 s, and a second configuration's routed checks run one after the other add a single-threaded constraint audit of about 17 minutes.
     - medium
     - The database checks run once, and the constraint-dependent groups of the two configurations run side by side on separate cores.
     - The clean-clone CI time in the README.

Review of the spare-cell and metal-only ECO plan
------------------------------------------------

The plan for spare cells (release 1.2) and a first metal-only change of
``ID`` and ``STATUS`` (release 1.2.1) was reviewed by reading it against the
built design, its flow and the sign-off command's frozen comparison. Every
finding was adopted.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``ID`` was defined as the sum ``0x4243_0100 + LANES``, and the bench's workload run took ``id - 0x4243_0100`` as the lane count. With ``ID`` = ``0x4243_0206`` it reads 262 lanes, fails its check, and the goal ``calls_per_lane_kcycle`` reads 6.9 against a minimum of 250.
     - medium
     - ``ID`` is three fields (block code, metal revision, ``LANES``), and the patched bench takes the lane count from bits 7:0.
     - The workload run of the ECO's bench (``FIGURE lanes 6``) and the goals check of the ECO's sign-off.
   * - E2
     - The chains are stitched after the first global placement, before the clock tree exists, and the stitch stops on a flop whose clock pin reaches no clock port. Spares hung on tree leaves afterwards stay out of the 16 chains, and a gated leaf clocks a spare only while its gate is open.
     - medium
     - Each spare flop's clock pin joins the ungated ``core_clk`` net (``hclk`` for the two fabric modules) and its scan enable joins ``scan_en`` when the spares are inserted, before global placement.
     - The scan shift check through all 16 chains, the floorplan check's spare item (clock port of every spare flop), and the frozen clock tree in the ECO's sign-off.
   * - E3
     - Bit ``i`` of ``STATUS`` is ``busy`` registered one cycle late, while a live ``set_ready`` for bit ``8+i`` clears at the start edge. A read captured in the cycle after a start shows both bits 0, and software that waits for both before loading tables gets an ERROR and a ``REFUSED`` count.
     - medium
     - Both halves are registered in the same cycle (``status <= {set_ready, busy}``), the new half in spare flops of the hub modules.
     - A test of the ECO's bench that reads ``STATUS`` in every cycle around a lane's start.
   * - E4
     - About 47 modules of 2.36 um2 add about 111 um2 of cells. Sized at 62%, the core grows by about 179 um2 and the die from 65,916 to about 66,095 um2, over the goal of 66,000.
     - medium
     - The outline is sized from the netlist without spares, and the spares are inserted once it is fixed. Utilization is reported with and without them.
     - The goals check (``die_area_um2``) of release 1.2's sign-off and the floorplan check's utilization item.
   * - E5
     - CI took 2,009 s on one database. A metal ECO after release 1.2's database needs an incremental route, and the ECO configurations' constraint audits can start only after it: about 2,900 s.
     - medium
     - CI builds release 1.2's database and runs the function checks of the frozen and the patched RTL. The metal ECO with its frozen, equivalence and timing checks runs in ``make signoff``.
     - The clean-clone CI time in the README.

Also noted: if every spare flop were on ``core_clk``, a later change in the
fabric domain would find none, so two hub modules have ``hclk`` flops.
Inputs that an ECO frees must go to a spare tie cell, or the structure check
finds them undriven. The change needs about 20 to 25 gates at the hub.

Review of the eight-lane derivative
-----------------------------------

The plan for release 2.0, eight lanes as four placements of one hardened
two-lane tile, drew the findings below. They follow the same form, and the
last column also says what is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The tile's outline, 154.17 x 117.99 um beside an 11.72 um west strip, follows from the top's. Two lanes' ten macros, cells and taps start at 72.7% of the tile's core, against the flat block's 62%, and nothing showed that two lanes route there.
     - high
     - The tile's floorplan is the flat block's cut to two lanes (one macro row per lane, the metric stores in their own column pair, 15 um channels), and the tile was routed in trials before its full flow was built.
     - Record "Tile trial route": runs t2 and t3 route with 0 violations, and the tile's sign-off layout checks on t3 (s3) pass all eight groups at 75.4% fill (setup +25.7 ps, hold +5.9 ps). The tile's whole sign-off passes on run t6 (s15, 27 checks), with a drop of 0.99% once the band has supply lines (record "Release 2.0: the derivative's drop, sign-off and release build"), and again in release 2.0.1's build (s17), where both levels together drop 1.69% and 1.65% (record "Release 2.0.1: drc at the top and the drop of both levels"). Still open: the tile's clock insertion (216 ps mean at the slow corner in t6, 209 ps in s17) is over the 150 ps that the top first allowed it. The top's clock tree absorbs it (353.9 ps at most over both levels, skew 50.9 ps, t6; 346.7 ps and 52.8 ps in s17).
   * - D2
     - Release 1.2.1's bench is built for six lanes. Its ``LANES`` constant sets the ``ID`` value that it expects (``0x4243_0206``) and the ``STATUS`` bits that must read 0, it names ``antshrike_bc`` as its DUT, and the latency probe taps ``lanes[i].u_lane``, which the derivative has under ``tiles[k].u_tile``.
     - medium
     - A patch on release 1.2.1's bench sets ``LANES`` to 8, so the ``ID`` check expects ``0x4243_0208`` field by field and the workload takes its lane count from ``ID`` bits 7:0. It names the derivative as the DUT and leads the probe through the tiles by slot. At eight lanes the sender's free draw left a lane without a beat in ``test=core_reset``, so the sender now serves lanes without a beat since reset first.
     - Record "Derivative bench: ECO 1's bench on antshrike_bc8": all twelve runs pass in the simulator and in Verilator, with the ``ID`` checks and ``FIGURE lanes 8``, and ``test=core_reset`` fails in 0 of 80 seeds (13 before the sender change). The tile's whole sign-off ran the same bench with its coverage, mutants and gate simulation (s15, all pass), and the top's runs coverage and mutants (pass). The mutants' three survivors got tests of their own (record "Surviving mutants of the derivative"). Still open: the seed sweeps ran in the simulator only, and every run at 0.909 ns.
   * - D3
     - The window trunk must reach tile 0's tap pins from the south port register, about 480 um away, in one cycle, with no rows over the tiles for repeaters. A trunk station in the hub channel would add a cycle, so the buffer write would take 4 cycles, the bound, and the credit latencies at the pins would move.
     - high
     - No station. The trial top measured the hop, and the top's flow fixes the port registers under their tracks, puts one BUFx12f repeater for each bit in the hub channel and lays the bus wires over the tiles before detailed routing.
     - The trial top (run t1) needed 540 to 615 ps against the top's 600 ps budget. The flat timing of both levels in run t3 passes with setup +40.0 ps at the slow corner over every path, the trunk's included. The bench measures a window write latency of 3 cycles in every lane on the RTL. ``make bc8-check-latency`` runs the probe on the RTL and on both levels' final netlists: 3 cycles in every lane, feedthrough 2 cycles (t6). The flat timing of t6 passes with +18.7 ps.
   * - D4
     - CI ran in 1,517 s of its 30 minutes on release 1.2.1 alone, with about 280 s of room. The derivative adds two layouts, an eight-lane bench (sign-off's bench check took 682 s in Verilator), equivalence proofs (86 s) and the flat timing of both levels.
     - medium
     - CI runs the derivative's function checks, its RTL proof, both levels through detailed routing to their ECO databases and views, the early checks of both levels, the floorplan and scan rules and both levels' final netlist equivalence. The frozen releases keep their benches at 1.1 GHz in CI, and their full rebuilds, grades, mutants and coverage move to their sign-off targets.
     - ``.ci/run`` in a clean clone of ``32ce05e`` with an empty ``HOME``: 744 s (record "Release 2.0: the derivative's drop, sign-off and release build"), and 904 s at ``ef950c8`` (record "Release 2.0.1: drc at the top and the drop of both levels"). Flat timing is not in CI.
   * - D5
     - A metal-only change that needs a new signal across the tile's edge cannot add a port to a hardened tile, and a change inside the tile is made in all four places alike.
     - medium
     - The tile has four ``spare_in`` and four ``spare_out`` ports. The tile's spare stage places 16 spare modules (four heights, each with one module in the west strip and three over the rest). Each ``spare_in`` drives an inverter input of the west module nearest the pins, and each ``spare_out`` comes from a NAND2 of the nearest west module, whose inputs on the tie-high cell give the RTL's low level. The top ties every ``spare_in`` low with tie-low cells beside the tile and leaves ``spare_out`` open.
     - Nothing checks them yet. The spare stage's log of each tile build names the cell behind every spare port. Still open: no check in the flow or in sign-off looks for those cells, no change across the edge has been tried, the top has no spare modules of its own, and the ports are timed only against 200 ps budgets.

Review of the shared drop limit, the top's spares and ECO 2
-----------------------------------------------------------

The plan for releases 2.1 and 2.1.1 shares the 2% drop limit out between
the levels (0.7% in the tile, 1.3% in the top), adds spare modules to the
top and makes a metal-only change at both levels. Its review drew the
findings below, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - Sign-off's top run of release 2.0.1 (s17) is worst at tiles 1 and 0 (1.60% and 1.62%), because it draws each tile's 88.9 mA at one point of the tile's supply pins, and the channel's risers changed from s16 to s17 without moving that figure. Scaling the one measured bump step (40 to 30 um) gives about 1.3% to 1.4% at 25 um.
     - high
     - The tile's M7 supply pins at several heights were tried first: under sign-off's solver version the top then loses every tile as unconnected, because the solver takes a block's current at the node nearest the centroid of its pin shapes, and there is no pin there. The pins stay whole. The top's bumps move to a 25 um checkerboard, the tile's spines are balanced between the rails, which moves that centroid, and each level's drop is judged against its share.
     - The solver comparison (``make bc8-drop-engine``, record "Releases 2.1 and 2.1.1"): under sign-off's solver version our analysis gives sign-off's top figures to 0.002 mV. Segmented pins: the solver stops with PSM-0069 (run t8). Sign-off's ``ir`` of the tile on the 2.1 grid reads 0.57% and 0.52% (s18, and the tile of release 2.1's build). Release 2.1's top sign-off judges the top at 1.3% (s22: 1.19% (7.52 mV at tile 2's node) and 1.28% (8.04 mV at ``hold3183``, north channel)).
   * - H2
     - The feedthrough's north registers are the top's worst cells with both levels flat (1.69% and 1.65% in s17). Risers on eight call pins gave 1.29% but left 1.15 um between keep-outs against the 1.35 um of an SDFHx1, and the plan adds spare modules to the same channel.
     - medium
     - The north channel takes 24 rows (22 before), one from the hub and one from the lower channel, and its M3 risers are 0.234 um wide. Six rows from the south channel, or three from each channel between the tiles, left the router with violations there (t8). Riser stacks that came within spacing of a tile's blockage keep only the cuts far enough from the edge, with their pads cut back.
     - Sign-off's ``ir`` trial with 24 rows and those stacks taken out read 1.43% at the north registers (s19, drawn without the tiles' current); with the stacks cut back and the wide risers, our analysis under sign-off's model reads the channel's ``VSS`` cells at 6.0 mV (1.0%). The top's spare stage places a module in the channel, and release 2.1's floorplan check and 40 um spare rule pass (s22).
   * - H3
     - In ECO 1 six gates on the complement of the ``STATUS`` read select took its slew from 95 to 284 ps at SS. ECO 2 adds eight response gates and about 50 um of wire on a select that already drives the eight-lane derivative's sixteen read gates.
     - medium
     - The eight new OAI22 gates hang on a spare BUFx4 driven by the select's complement, and the hub has six ``core_clk`` spare modules (twelve flops) beside the core registers.
     - ECO 2's top stage on a 2.1 candidate: the select's complement goes from 80.6 to 84.1 ps rising at SS in sign-off's extraction, and the buffer's net is at 58.7 ps (sign-off trial of ``antshrike_bc8_eco2``, electrical). On release 2.1's top, ECO 2's stage gives the select's complement 88.8 ps rising at SS and the buffer's net 62.6 ps, and sign-off's electrical checks of the ECO configuration pass (s24).
