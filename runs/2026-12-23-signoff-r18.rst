Sign-off of both grades on r18 (runs s7, s8 and s9)
===================================================

Both configurations were run whole on the ECO database of r18 (record
``2026-12-23-grade-closure.rst``), one after the other, each with
``--record``: s7 for ``antshrike_bc`` at 1.1 GHz and s8 for
``antshrike_bc_g125`` at 1.25 GHz. Both report the same inputs, among them
``build/flow/eco.def`` with SHA-256
``35975815f6da7025adc0af675170d1765bb6cd25d8f7ad9f7e96557fd9444f35``,
``eco.gds`` ``8835aae52d1890de`` and ``1_synth.v`` ``882fc0981e056dcc``.
s7 ran at commit ``2ea160a`` and s8 at ``e25b623``; between them only the
design descriptions' flow constraints (now the 800 ps file in both) and
make's CI targets changed.

Verdict lines::

    s7: SIGNOFF PASS antshrike_bc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    s8: SIGNOFF PASS antshrike_bc_g125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a ``--record`` run: it wrote 20 and
21 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - s7, 1.1 GHz
     - s8, 1.25 GHz
     - s5, release 1.0 (r17)
   * - period (ns)
     - 0.909
     - 0.800
     - 0.909
   * - setup slack (ps)
     - +122.5
     - +13.5
     - +54.3
   * - hold slack (ps), fast corner
     - +1.9
     - +1.9
     - +0.9
   * - calls per 1000 cycles (bench)
     - 1,813
     - 1,815
     - 1,813
   * - calls a microsecond at the period met (goal of the grade, at least 2,200)
     - n/a
     - 2,307.7
     - n/a
   * - power (mW)
     - 175.7
     - 198.7
     - 175.0
   * - of it macros, leakage (mW)
     - 155.7, 5.8
     - 176.5, 5.8
     - 155.7, 5.4
   * - static drop VDD, VSS
     - 1.49%, 1.24%
     - 1.68%, 1.41%
     - 1.94%, 1.51%
   * - worst data slew (ns, limit 0.32)
     - 0.24
     - 0.24
     - 0.3195
   * - port register skew (ps, limit 5% of the period)
     - 31.4 of 45.5
     - 31.4 of 40.0
     - not recorded
   * - clock slew at TT (ps, limit 60)
     - 56.8
     - 56.8
     - not recorded
   * - cell area (um2), die (um2)
     - 17,411, 65,916
     - 17,411, 65,916
     - 17,325, 65,764

None of release 1.0's thin figures is thinner at 1.1 GHz on r18: hold rose
from +0.9 to +1.9 ps, the VDD drop fell from 1.94% to 1.49% and the worst
slew from 0.3195 to 0.24 ns. The thinnest figures now are the grade's setup
(+13.5 ps), hold in both grades (+1.9 ps) and the clock slew at the typical
corner (56.8 of 60 ps).

A first try of s8 timed the grade at SS and FF alone and failed the corners
check (``fail used: 1 corners are in no mode: TT``); it was stopped and run
again with all three corners.

Clean checkout (s9)
-------------------

``make signoff`` ran in a clean clone of ``main`` under the project's folder,
with an empty ``HOME``, ``make -j 3 signoff THREADS=8 SIGNOFF_JOBS=13``. It
was cloned at ``cd4944e`` and brought forward to ``57c1b4b``, which adds
only s8's rows of ``runs/signoff.csv``, while its first sign-off ran, so that
the grade's record check had rows to compare. It rebuilt every stage; the
ECO DEF came out byte for byte r18's (SHA-256 ``35975815f6da7025``). The
project's own checks passed: floorplan and scan rules, four-state check,
scan shift (16 chains, 2,159 shift cycles), clock tree (333.5 ps, 51.9 ps),
Vt share (6.63%), equivalence of the synthesized and the final netlist with
the RTL, view read-back of both grades (nine sessions), latencies
(feedthrough 2, window write 3, equal on the RTL and the netlist). Then::

    SIGNOFF PASS antshrike_bc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS antshrike_bc_g125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    s9: exit 0 after 4707 s

The record checks compared 22 and 23 items against ``runs/signoff.csv`` and
passed.

CI
--

``.ci/run`` in a clean clone of ``284f770`` with an empty ``HOME``, on an
otherwise idle machine, passed in 2,009 s (``ci: exit 0 after 2009 s``),
over the 30 minutes aimed at. The grade's constraint run finished last, at
1,642 s of its own time, its clocks, sdc, constrained and exceptions checks
waiting on the slow-corner audit. Giving the database checks a run of their
own did not shorten CI (1,971 s before, at ``8d962c3``): the database run's
parasitics took 782 s beside the function checks on the same cores.
