Release 1.2: spare cells, signed off at both grades
====================================================

Release 1.2 is release 1.1's layout with 54 spare modules (1,134 cells,
127.5 um2) that a new flow stage fixes in place after the power grid and
before the first global placement (``flow/spares.tcl``). The outline is still
sized from the netlist without them, so the die stays at 65,916 um2. The
spare stage reports a starting utilization of 62.20% without the spares and
62.41% with them; on the placed design the floorplan check reads 63.3% and
63.1%. Every register has a module centre within 28.8 um, and a run of the
check with the reach cut to 20 um fails (``make check-bad``).

First attempt
-------------

The first database stopped in placement with ``DPL-0033``: the placement
check found 85 spare cells on blocked layers, all flops and XOR2 cells. Those
cells have M2 and V1 shapes, which may not overlap the M3 risers' via
stacks, and the spares were fixed without passing the detailed placer. The
VDD and VSS risers alternate every 2.7 um, closer than a module is wide, so
the stage now packs each module row from the left and moves such a cell past
a riser, a site clear of it. The next build placed, routed and passed.

Run
---

s10 is ``make signoff RECORD=1`` from a clean clone of commit ``a3882b4``,
started at that commit and not brought forward. It rebuilt every stage to
the ECO DEF with SHA-256 ``b3414e0f8770f89d...`` (the same as the working
build), passed the project's own checks (floorplan and scan rules with the
spare item, four-state check, scan shift through 16 chains of 1,909 and
1,910 flops, clock tree, Vt share, equivalence of the synthesized and final
netlists with the RTL, views and their read-back, latencies on the RTL and
the netlist), and then ran the whole sign-off of each grade with
``--record``::

    SIGNOFF PASS antshrike_bc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS antshrike_bc_g125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff exit 0 after 6143 s

The record check is not applicable in a ``--record`` run; the new rows of
``runs/signoff.csv`` come from this run. No sign-off entry names the spares:
the structure check passed with its existing allowances (the lockup latches
and ``htrans[0]``), and equivalence passed with the spare flops in the
netlist.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (s7, s8)
     - release 1.2 (s10)
   * - setup at SS, 1.1 GHz
     - +122.5 ps
     - +147.5 ps
   * - setup at SS, 1.25 GHz
     - +13.5 ps
     - +38.5 ps (calls_per_us 2,383.4)
   * - hold at FF, both grades
     - +1.9 ps
     - +0.3 ps
   * - static drop, VDD, 1.1 and 1.25 GHz
     - 1.49%, 1.68%
     - 1.37%, 1.55%
   * - static drop, VSS, 1.1 and 1.25 GHz
     - 1.24%, 1.41%
     - 1.14%, 1.29%
   * - clock insertion and skew (clock check at SS)
     - 333.5 ps, 51.9 ps
     - 319.8 ps, 49.8 ps
   * - clock slew at TT
     - 56.8 ps
     - 43.8 ps
   * - worst slew
     - 0.24 ns
     - 0.213 ns
   * - port-register skew at SS
     - 31.4 ps
     - 26.1 ps
   * - power, 1.1 and 1.25 GHz
     - 175.7, 198.7 mW
     - 175.6, 198.6 mW
   * - SLVT share
     - 6.63%
     - 5.60%

One figure became thinner: hold, from +1.9 to +0.3 ps. Its path is now a
configuration-bus register into the write data of lane 4's pair table
(``u_control_hub.u_config_bus.lane_cfg_data[304]`` to
``lanes[4].u_lane.u_pair.u_sram/wd_in[52]``), a macro input that needs about
50 ps of hold. The flow's hold read lifts such paths to 8 ps with its own
extraction, and sign-off's extraction puts the clock trunk's far taps a few
ps later, as recorded for release 1.1 (``2026-12-23-grade-closure.rst``).
The placement moved with the spares, so another endpoint now sets the
figure. It passes; the margin was not raised because the metal ECO of
release 1.2.1 must start from this database unchanged.

Setup improved because the placement with the spares fixed came out with
shorter worst paths (the flow read +32.9 ps at 800 ps against +6.8 ps in
r18); it was not tuned for it.
