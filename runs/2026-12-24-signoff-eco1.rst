Release 1.2.1: ECO 1 signed off at both grades
===============================================

s11 is ``make signoff RECORD=1`` from a clean clone of commit ``d3dc55c``,
started there and not brought forward. It rebuilt release 1.2's database
from the frozen RTL, bench and flow, checked its ECO DEF against
``eco/start.sha256`` (``b3414e0f8770f89d...``, release 1.2's record s10)
and ran release 1.2's own checks on it. It then made ECO 1
(``eco/eco1.tcl``, record ``2026-12-24-eco1.rst``), proved the patched RTL's
synthesis and the ECO's netlist equal to the patched RTL, ran the nine ECO
mutants against the patched bench (all killed), wrote release 1.2.1's views
and read them back, shifted the 16 chains of the ECO's netlist, and ran the
whole sign-off of both ECO configurations with ``--record``::

    SIGNOFF PASS antshrike_bc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS antshrike_bc_g125_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff exit 0 after 6415 s

``frozen`` is judged in both, against release 1.2's ECO DEF as ``make``
rebuilt it: 19 of 19 items, with 0 cells added, removed, resized and moved
(also the four goals) and 70 nets rerouted. The record rows of both
configurations in ``runs/signoff.csv`` come from this run.

First attempt
-------------

The same target at ``23b7c64`` stopped after 1,634 s, before the sign-off
runs, because the equivalence of the ECO's netlist with the patched RTL gave
no answer (exit 2): with the six STATUS flops under their spare names the
checker found no partner for ``status[6]`` to ``status[11]``. The ECO script
now writes which spare flop holds which register, and the check reads a
copy with those names (equal in 29 s). Sign-off's ``equiv`` and ``rtl`` pass
on the netlist with the spare names.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz (s11)
     - 1.25 GHz (s11)
     - release 1.2 (s10)
   * - setup at SS
     - +147.5 ps
     - +38.5 ps
     - +147.5 and +38.5 ps
   * - hold at FF
     - +0.3 ps
     - +0.3 ps
     - +0.3 ps
   * - worst path through the new logic, setup and hold (record ``2026-12-24-eco1.rst``)
     - +387.7 ps, +21.7 ps
     - +278.7 ps, +21.7 ps
     - n/a
   * - static drop, VDD and VSS
     - 1.37%, 1.14%
     - 1.55%, 1.29%
     - the same
   * - power
     - 175.6 mW
     - 198.6 mW
     - 175.6 and 198.6 mW
   * - worst slew at SS
     - 0.285 ns at ``spare_hub_fabric0_oai22_0/B1``
     - the same
     - 0.213 ns
   * - clock slew at TT, port-register skew at SS
     - 43.8 ps, 26.1 ps
     - the same
     - the same
   * - calls per 1000 cycles (bench, lane count from ``ID`` bits 7:0)
     - 1,813
     - 1,815 (``calls_per_us`` 2,383.4)
     - 1,813 and 1,815
   * - synthesized cells, registers
     - 83,177, 30,449
     - the same
     - 83,087, 30,443

The worst slew is the one figure that became worse: ECO 1's new wiring
puts 0.285 ns at a spare OAI22's input, within the 0.32 ns limit. Why that
net is the slowest was not looked into.

Masks
-----

Six masks change: V1, M2, V2, M3, V3 and M4 (``make eco1-masks``, an XOR of
the drawn layers of the two GDS files). The frozen table holds V0, M5 to
M9, Pad and V4 to V9. M1 is not in it because sign-off counts the bottom
enclosures of the new VIA12s on cell pins as M1 changes, although the drawn
M1 is the same. ``runs/eco1_nets.png`` shows the 70 routed nets.
