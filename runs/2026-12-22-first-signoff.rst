First whole sign-off
====================

Run s1 is the first whole run of the sign-off command, in both modes
(``func`` and ``shift``) at the slow, typical and fast corners, on the routed
database of r3 (``signoff run signoff/antshrike_bc.toml --out
build/signoff/full2 -j 4``, 62 minutes). Run s1e repeats the layout and
timing groups on the ECO database r3e, which the configuration now reads
(``--only slack,electrical,clocks,parasitics,corners,routing,grid,placement,macros``).

s1:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 26 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 53 s
  PASS  design       14 of 14 items passed, 70 s
  PASS  crossings    10 of 10 items passed, 561 s
  PASS  lvs          7 of 7 items passed, 628 s
  PASS  equiv        6 of 6 items passed, 840 s
  PASS  grid         7 of 7 items passed, 1170 s
  FAIL  electrical   12 of 13 items passed, 1362 s
  PASS  parasitics   3 of 3 items passed, 1365 s
  FAIL  slack        35 of 39 items passed, 1368 s
  PASS  corners      11 of 11 items passed, 1368 s
  PASS  bench        15 of 15 items passed, 1378 s
  PASS  power        4 of 4 items passed, 1581 s
  PASS  rtl          6 of 6 items passed, 1593 s
  PASS  coverage     4 of 4 items passed, 1593 s
  PASS  placement    4 of 4 items passed, 1668 s
  PASS  macros       15 of 15 items passed, 2133 s
  FAIL  ir           0 of 2 items passed, 2190 s
  PASS  exceptions   3 of 3 items passed, 2431 s
  PASS  constrained  19 of 19 items passed, 2432 s
  PASS  clocks       16 of 16 items passed, 2432 s
  PASS  sdc          21 of 21 items passed, 2433 s
  PASS  routing      6 of 6 items passed, 2994 s
  PASS  gatesim      22 of 22 items passed, 3025 s
  FAIL  drc          3 of 7 items passed, 3662 s
  PASS  mutants      2 of 2 items passed, 3739 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL antshrike_bc (not signed off): 24 passed; failed: ir, drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The misses of s1, by class, and what followed:

- slack: hold at the fast corner, -5.2 ps over 37 scan-in endpoints, and at
  the typical corner -2.4 ps on the feedthrough input ``ft_in_data[174]``.
  The ECO r3e puts a buffer at each endpoint within 8 ps of hold (the margin
  came from the first ECO, whose sign-off timing still read -0.9 ps on four
  feedthrough inputs with a 3 ps margin). s1e passes.
- electrical: ``port_buffers``, AHB address inputs that drove logic straight
  from the port. The ECO buffers the six that did. s1e passes.
- ir: 3.62% on VDD and 5.57% on VSS against 2%, at 112 mW of workload power,
  with the sources on a 40 um checkerboard of bumps. Open.
- drc: four rules beyond a stock block's, all on the power grid's via
  stacks as far as the markers were read: V6.S.1-2-3 (9,447), M6.W.2 (331),
  M4.W.2 (276), V7.M7.EN.1 (47), in 135 of the die's 675 windows. Open.
- record: ``runs/signoff.csv`` has no row yet. Open.

s1e on the ECO database:

::

  PASS  placement    4 of 4 items passed, 50 s
  PASS  grid         7 of 7 items passed, 294 s
  PASS  electrical   13 of 13 items passed, 464 s
  PASS  parasitics   3 of 3 items passed, 466 s
  PASS  slack        39 of 39 items passed, 469 s
  PASS  corners      11 of 11 items passed, 469 s
  PASS  routing      6 of 6 items passed, 860 s
  PASS  macros       15 of 15 items passed, 860 s
  PASS  clocks       16 of 16 items passed, 1449 s

Gate-level simulation (22 items), mutants (2 of 2 bars), coverage, LVS,
equivalence with the synthesized netlist and with the RTL, crossings,
structure and the goal of 250 calls per lane per 1000 cycles all passed in
s1. They were not run again on r3e, whose ECO adds 64 buffers and no logic;
the project's equivalence check proved the r3e netlist equal to the RTL.
