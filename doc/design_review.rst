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
