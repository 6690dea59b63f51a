Release 1.2.1: equivalence fault, bump currents and views
=========================================================

Three figures of release 1.2.1 were taken again on its own database
(``build/eco1/eco1.def``, the ECO 1 database of s11): a bad input of the ECO
equivalence check that the checker refutes, the current of each bump from
sign-off's ir check of both ECO configurations (s13 and s14), and the
read-back of release 1.2.1's views (v1). The worst slew has a record of its
own (``2026-12-24-eco1-slew.rst``, s12). Every run here was pinned to three
cores.

A fault that the checker refutes
--------------------------------

Both bad inputs of ``make eco1-equivalence-bad`` failed only because the
checker gave no answer (exit 2): ID bit 9 fed from bit 8's new next state,
and the flops of lanes 0 and 1 named the other way round. Such a result
cannot tell a wrong netlist from a checker that is lost, so the target now
starts with a third input that must be refuted.

In the copy with the register names, the B input of
``spare_hub_fabric1_xor2_0`` moves from the load of ID (``_060804_``) to its
module's tie-high net ``spare_hub_fabric1_one``, as if the ECO had taken the
wrong tie. The next state of ``hrdata[9]`` is then the complement of the old
one in every cycle: bit 9 reads 1 under ``hresetn``, where it must read 0,
toggles between transfers, and reads 0 in ``ID``, whose revision 0x02 sets
it. The checker refuted the proof with a difference at the output port
``hrdata[9]`` in frame 6, with the exit code of a refuted proof, after 258 s
on three threads (279 s on two in a first trial). A new step of the target,
``tools/equivalence/refuted.py``, passes only on that exit code and verdict
with a difference listed at ``hrdata[9]``. It must fail on the same job when
asked for ``hrdata[8]``, which the fault leaves alone, and it does. Run by
hand on the no-answer job of ID bit 9, it refuses that result too. The lines
that the checker printed are in ``tools/equivalence/eco1_bad.log``.

The whole target took 43.5 minutes, while s13 ran on the same three cores,
and passed (exit 0). The other two inputs again ended with no answer, after
1,432 s and 897 s.

What this shows, and what it does not:

* The check, as ``make eco1-equivalence`` runs it, refutes a fault in ECO 1's
  new logic and names the failing output.
* The planted fault is a gross one, visible at the port in nearly every
  cycle and from reset. The two subtler faults (bit 9 following bit 8,
  wrong only on a read whose bits 8 and 9 differ, and two ``STATUS`` flops
  exchanged) still end with no answer, so no fault that shows only on
  particular reads has been seen refuted, and no refutable fault in the
  ``STATUS`` path was tried.
* The checker's diagnosis names the same suspects in all three runs
  (``_119771_``, an ``OA331x1``, and ``u_call_merge.call_lane[2]``), none
  of them in ECO 1's logic. The refutation is read from the difference at
  the port, not from the suspects.
* The checker's witness is marked incomplete and was not replayed in the
  simulator.

Current of each bump
--------------------

s13 and s14 are sign-off's ir check alone on each ECO configuration, one
after the other::

    signoff run signoff/antshrike_bc_eco1.toml --only ir --out build/review/ir_eco1 -j 3
    signoff run signoff/antshrike_bc_g125_eco1.toml --only ir --out build/review/ir_eco1_g125 -j 3

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Result
     - Time
   * - s13
     - ``antshrike_bc_eco1``
     - PASS, VDD 1.3716% (8.64 mV at ``clkbuf_4_10_0_clock_tap_2_out``), VSS 1.1373% (7.17 mV at ``input5763``)
     - 2,601 s
   * - s14
     - ``antshrike_bc_g125_eco1``
     - PASS, VDD 1.5525% (9.78 mV at the same buffer), VSS 1.2905% (8.13 mV at the same buffer)
     - 1,335 s

Both give s11's drop again. Sign-off holds each source point as a 2 um square
of M9 on a strap of the rail under a bump, and writes the current of every
grid resistor to ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``. The
current of a bump is the sum over its two or three squares of the resistors
that have one end on M9 inside a square and the other outside it. A script
in ``build/review`` (not committed) made the sums. The bumps of each rail
add up to the rail's current, 278.7 mA in s13 and 315.3 mA in s14, which
is the power over 0.63 V.

.. list-table::
   :header-rows: 1

   * - Column
     - ``VDD``, 1.1 GHz (s13)
     - ``VDD``, 1.25 GHz (s14)
     - ``VSS``, 1.1 GHz (s13)
     - ``VSS``, 1.25 GHz (s14)
   * - 14.1 um
     - 8.1 to 10.1 mA (6 bumps)
     - 9.2 to 11.4 mA
     - 9.8 to 10.8 mA (5 bumps)
     - 11.0 to 12.2 mA
   * - 54.1 um
     - 12.6 to 14.9 mA (5)
     - 14.2 to 16.8 mA
     - 11.3 to 13.0 mA (6)
     - 12.8 to 14.7 mA
   * - 94.1 um
     - 10.5 to 14.0 mA (6)
     - 11.9 to 15.9 mA
     - 11.8 to 15.3 mA (5)
     - 13.4 to 17.3 mA
   * - 134.1 um
     - 15.3 to 16.4 mA (5)
     - 17.3 to 18.5 mA
     - 12.0 to 15.4 mA (6)
     - 13.5 to 17.4 mA
   * - mean, largest
     - 12.7 mA, 16.4 mA
     - 14.3 mA, 18.5 mA
     - 12.7 mA, 15.4 mA
     - 14.3 mA, 17.4 mA

Against release 1.1's sums (s7 and s8) no range moves by more than 0.2 mA
at either grade. The integration notes (section Power) now quote s13 and s14.

Views
-----

v1 is ``make check-views VIEW_DB=build/eco1/eco1 VIEWS=build/eco1/views
-o build/eco1/eco1.odb THREADS=3``. The ``-o`` keeps make from running ECO 1
again, because the checkout's sources are newer than the ECO database,
whose content stamp has not changed. Make wrote the four timing models
again, since their SDC inputs in ``build/eco1/views/work`` were older than
the checkout, and all ten view files came out byte for byte as before. The
nine read-back sessions passed, and the whole target took 140 s. Their
figures are in the integration notes (section Views, Read-back), which now
quote v1 where they quoted r18. The main changes from r18:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, 1.1 GHz)
     - r18
     - v1
   * - clock to output at ``call_valid``
     - 425.09 ps
     - 413.06 ps
   * - setup at ``win_valid`` through the model
     - +279.75 ps
     - +297.43 ps
   * - worst setup, netlist and SPEF
     - +115.79 ps
     - +141.94 ps
   * - worst hold, netlist and SPEF
     - +13.23 ps
     - +14.10 ps
   * - minimum period of the models
     - 793.2 ps
     - 767.1 ps
   * - drivers without parasitics
     - 506
     - 1,402

Not run
-------

* No whole sign-off. s12 to s14 are single checks.
* ``make check-views-bad`` was not run on release 1.2.1's views.
* ``make eco1-equivalence`` (the passing proof) was not run again. Its last
  run is that of the ECO 1 record.
* The 1,402 drivers without parasitics were not sorted by cause.
