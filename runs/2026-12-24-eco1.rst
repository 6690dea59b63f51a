ECO 1: release 1.2.1 in metal
=============================

Release 1.2.1 changes two registers of the interface specification (section
"AHB-Lite slave"): ``ID`` carries the metal revision 0x02 in bits 15:8, and
``STATUS`` gains bit ``8+i``, lane ``i``'s complete-set flag registered with
its busy bit. We made the change on release 1.2's routed database (ECO DEF
SHA-256 ``b3414e0f8770f89d...``) with its spare cells and metal alone.
``make eco1`` runs ``eco/eco1.tcl`` and merges the GDS; the result is
``build/eco1/eco1.def`` with its netlist and GDS.

The new logic
-------------

Every net of the change is found by query from the registers around it,
so a rebuild of release 1.2 with other buffers keeps the script valid. On
this database the queries found the complete-set flags as the QN nets of
``lanes[i].u_lane.u_intake.set_ready``, the core reset as the input of each
busy bit's register gate that does not come from the busy flop (the
branches ``net3173`` and ``net3102`` serve the three hub inverters), the
complement of the STATUS read select as the one net shared by the busy
bits' read gates (``_060898_``), and the load of ID as the one net that
reaches exactly the read data bits that are 1 in 0x4243_0106
(``_060804_``).

A STATUS flop takes ``set_ready & !reset`` from a NOR2 of the inverted flag
and the reset, so it holds the register's own value and its QN the
complement. Each response bit 8+i then comes from an OAI22,
``!((next_n | 0) & (select_n | QN))``, which is the old next state with the
new term; ``next_n`` is the input of the inverter that drove the bit's D
before, and that inverter leaves the logic with its input on
``spare_hub_core3_zero``. ID bits 8 and 9 each take an XOR2 of their old next
state and the load of ID, since bit 8 was 1 and bit 9 was 0 whenever ID is
loaded.

.. list-table::
   :header-rows: 1

   * - Lane
     - Repeaters (BUFx4)
     - STATUS flop
     - D gate (NOR2)
     - Response gate (OAI22)
   * - 0
     - ``spare_r03_c1_buf_0``, ``spare_r04_c2_buf_0``
     - ``spare_hub_core0_flop_0`` (bit 8)
     - ``spare_hub_core0_nor2_0``
     - ``spare_hub_core0_oai22_0``
   * - 1
     - ``spare_r03_c1_buf_1``, ``spare_r04_c2_buf_1``
     - ``spare_hub_core0_flop_1`` (bit 9)
     - ``spare_hub_core0_nor2_1``
     - ``spare_hub_core1_oai22_0``
   * - 2
     - ``spare_r05_c1_buf_0``
     - ``spare_hub_core1_flop_0`` (bit 10)
     - ``spare_hub_core1_nor2_0``
     - ``spare_hub_fabric0_oai22_0``
   * - 3
     - ``spare_r06_c2_buf_0``
     - ``spare_hub_core1_flop_1`` (bit 11)
     - ``spare_hub_core1_nor2_1``
     - ``spare_hub_core2_oai22_0``
   * - 4
     - ``spare_r08_c1_buf_0``, ``spare_r06_c2_buf_1``
     - ``spare_hub_core2_flop_0`` (bit 12)
     - ``spare_hub_core2_nor2_0``
     - ``spare_hub_fabric1_oai22_0``
   * - 5
     - ``spare_r10_c2_buf_0``, ``spare_r07_c2_buf_0``
     - ``spare_hub_core2_flop_1`` (bit 13)
     - ``spare_hub_core2_nor2_1``
     - ``spare_hub_core3_oai22_0``

``spare_hub_core0_inv_0``, ``spare_hub_core1_inv_0`` and
``spare_hub_core2_inv_0`` turn the reset active high for their module's two
NOR2s. ``spare_hub_fabric0_xor2_0`` feeds ``hrdata[8]`` and
``spare_hub_fabric1_xor2_0`` feeds ``hrdata[9]``. That makes 33 spare cells
(6 flops, 10 buffers, 6 NOR2, 6 OAI22, 3 inverters, 2 XOR2), against the
plan's 20 to 25 gates and six flops; the buffers account for the
difference. The first buffer of each lane stands 3 to 32 um from its flag's
flop, and the longest leg (lane 5, ``spare_r10_c2`` to ``spare_r07_c2``) is
about 110 um.

Routing
-------

The router moves neighbours and clock trunks on a routed database whatever
their wire type, so the script holds every net it did not touch as special
wiring while it routes (101,969 nets), and gives each its own wire back
afterwards. The 70 touched nets are the whole change: 21 new nets, 17 nets
that only gain loads and keep their wire, and 32 that are routed anew: 18
tie nets that lost inputs, the six response bits' D nets and the six nets
that fed their old inverters, and the two old ID next-state nets.

A first try routed all 70 nets anew within M2 to M4. Seven of them (four of
the set_ready nets, both reset branches and the load of ID) had wire on M5 to
M7, which the reroute then removed, so those masks changed as well. Keeping
the wire of the 17 extended nets did not help on its own: the router ran
their new branches on M5 and M6 whatever the global routes said, and under
``set_net_routing`` it tore out their old upper wire instead. The script
therefore blocks M5 to M7 over the die while it routes, except a margin
round the extended nets' own wires there (0.075 um across the layer's
direction, 0.1 um along it). At 0.05 um the router tore the old wires out
for spacing to the blockage, and at 0.2 um three new nets ran on M5 beside
them. The blockage is removed before the database is written.

The router closed with 0 violations, and ``detailed_route -check_only`` on
the restored database reports none. The DEF differs from release 1.2's in
these 70 nets' entries only: components, pins, special nets, rows, tracks
and vias are unchanged. Sign-off's ``routing`` check passes on it (run
``signoff_routing``, 6 of 6 items, 951,790 um of wire). ``make eco1`` takes
about 90 s on four cores, of which routing is 12 s; two runs gave the same
DEF and netlist byte for byte.

Sign-off's ``drc`` passes on the merged GDS (run ``signoff_drc``, 0
violations, 126,299 markers in the 13 rules that stock blocks break too).
The deck ran on 135 of the die's 675 windows. By those windows' M2 extents,
2,830 of the 3,069 route points of the 70 changed nets lie inside them; the
rest had only the router's own check.

Masks
-----

Sign-off's frozen check on the ECO DEF against release 1.2's (run
``signoff_frozen`` and ``signoff_frozen_g125``, 19 of 19 items each):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 70
   * - ports, clock tree, base layers, pins, pin order, outline
     - 0 changes each
   * - V0, M5 to M9, Pad, V4 to V9
     - 0 changes each (the ``layers`` line of both configurations)

M2 to M4 and the cuts V1 to V3 carry the new wires. Sign-off also counts
M1 as changed: a trial with M1 in the list failed on 66 changes, all of them
new VIA12s on cell pins (``_030073_ (VIA12 new at 82.539 203.931)`` is the
first), whose bottom enclosure it reads as M1 wiring. The drawn M1 does not
change, though: every such enclosure lies on M1 that was drawn already. ``make
eco1-masks`` compares the merged GDS with release 1.2's, layer by layer:

.. list-table::
   :header-rows: 1

   * - Layer (GDS)
     - Shapes that differ
     - Area that differs (um2)
   * - V1 (21/0)
     - 371
     - 0.1202
   * - M2 (20/0)
     - 1,033
     - 1.7250
   * - V2 (25/0)
     - 355
     - 0.1150
   * - M3 (30/0)
     - 1,264
     - 15.5728
   * - V3 (35/0)
     - 487
     - 0.2104
   * - M4 (40/0)
     - 736
     - 14.5094
   * - V0, M1, V4 to V9, M5 to M9
     - 0
     - 0

So six masks change: V1, M2, V2, M3, V3 and M4. ``make eco1-masks-bad``
draws a 1 um square of M1 into the ECO's layout before the comparison, and
the report shows it as an M1 change. M1 stays out of the ``layers`` line,
since sign-off's frozen check would fail on it.

Timing
------

Sign-off's ``slack`` and ``electrical`` pass at both grades on the ECO
(runs ``signoff_timing`` and ``signoff_timing_g125``, SS and FF with
extracted parasitics). The worst paths through the new logic, read from
the runs' per-endpoint slack at the new flops' D pins, response bits 8 to
13 and ``hrdata`` bits 8 and 9:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup, worst through the new logic (SS)
     - Hold, worst through the new logic (FF)
   * - 1.1 GHz
     - +387.7 ps, ``state[1]`` to ``response_data[10]`` through ``spare_hub_fabric0_oai22_0``
     - +21.7 ps, ``spare_hub_core0_flop_0`` to ``response_data[8]``
   * - 1.25 GHz
     - +278.7 ps, the same path
     - +21.7 ps, the same path

The STATUS flops' D pins have at least 365 ps of setup at 1.25 GHz in the
script's own timing at the flow's constraints (``build/eco1/logs/eco1.log``).
A separate session on ``eco1.odb`` read the flags' QN slew at up to 164 ps
at SS (lane 2, whose QN has the most loads) and at most 65 ps behind the
repeaters. No hold buffer was needed.

Against release 1.2 itself, timed by the same checks on its ECO DEF (runs
``signoff_timing_release12`` and ``signoff_timing_release12_g125``), the
design's worst slacks do not move. The response and ID bits lose setup to
their longer cones, and at 1.1 GHz 744 of 63,762 setup endpoints moved by
more than 1 ps at SS.

.. list-table::
   :header-rows: 1

   * - Func mode (ps)
     - 1.1 GHz, release 1.2
     - 1.1 GHz, ECO 1
     - 1.25 GHz, release 1.2
     - 1.25 GHz, ECO 1
   * - worst setup, SS
     - +147.5
     - +147.5
     - +38.5
     - +38.5
   * - worst hold, FF
     - +0.3
     - +0.3
     - +0.3
     - +0.3
   * - worst setup at response bits 8 to 13 and ID bits 8 and 9, SS
     - +477.2
     - +387.7
     - +368.1
     - +278.7
   * - worst hold at the same D pins, FF
     - +27.2
     - +21.7
     - +27.2
     - +21.7

The worst hold of both, +0.3 ps, is a fakeram data input of lane 4
(``wd_in[52]``), as in release 1.2.

Logic
-----

``make eco1-synth-equivalence`` proves the patched RTL's synthesis
(``build/eco1/1_synth.v``, 83,207 cells, six registers more than release
1.2's) equal to the patched RTL. ``make eco1-equivalence`` proves the ECO's
netlist equal to it in 29 s. With the spare flops under their own names the
checker found no partner for ``status[6]`` to ``status[11]`` and gave no
answer after 11 minutes (exit 2), so the check reads a copy in which the six
flops carry the names of the registers they hold, from the map that
``eco/eco1.tcl`` writes. Release 1.2's own netlist against the frozen RTL,
read the same way, is equal in 20 s.

``make eco1-equivalence-bad`` fails as it must, on ID bit 9 fed from bit 8's
new next state and on the flops of lanes 0 and 1 named the other way round.
Both failures are the checker giving no answer after 12 minutes (exit 2),
not a difference that it found and traced; its diagnosis points at
``u_call_merge`` in both, not at the planted fault.

Sign-off's ``equiv``, ``rtl`` and ``structure`` pass for both
configurations (runs ``signoff_logic`` and ``signoff_logic_g125``). ``rtl``
notes that 8 of 94,347 compare points rest on 20,000 random cycles: bit 3
of ``request_lane``, ``cfg_lane`` and the configuration bus's
``lane_cfg_lane`` fields, none of them in the change's cone.

Not run or open
---------------

* The bench of the ECO configurations and their ``gatesim``, ``mutants``
  and ``coverage`` were not run in this record; the patched bench belongs to
  its own record. No simulation of the ECO netlist was run.
* ``lvs``, ``antenna``, ``power``, ``ir``, ``placement``, ``grid``,
  ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``crossings`` were
  not run on the ECO database, and ``routing`` and ``drc`` only for the
  1.1 GHz configuration (both configurations read the same DEF and GDS).
* The scan chains were not flushed on the ECO netlist. The change leaves
  every SI and SE connection as it was, but the six STATUS flops' QN now also
  feeds the response logic.
* The bad inputs of ``make eco1-equivalence-bad`` fail by the checker's
  giving no answer, not by a difference that it shows.
* Sign-off's frozen check counts M1 as changed where the drawn M1 is not
  (see Masks); the ``layers`` line leaves M1 out for that reason.
