Release 1.2.1: the worst slew
=============================

Sign-off of release 1.2.1 (s11) put the design's worst slew at
``spare_hub_fabric0_oai22_0/B1``, 0.285 ns at the slow corner against the
limit of 0.32 ns, where release 1.2's worst was 0.213 ns (s10). We looked
into the net behind that pin to see why ECO 1 made it the slowest.

What was run
------------

s12 is sign-off's electrical check alone on ``antshrike_bc_eco1``, with
sign-off's own extraction of ``build/eco1/eco1.def``::

    signoff run signoff/antshrike_bc_eco1.toml --only electrical --out build/review/electrical -j 3

It passed (13 of 13 items, 640 s) and gave s11's figures again:

.. code-block:: text

   slew/func/SS   0 pins over; worst spare_hub_fabric0_oai22_0/B1 0.2851 ns (at most 0.32)
   slew/func/TT   0 pins over; worst spare_hub_fabric0_oai22_0/B1 0.1951 ns (at most 0.32)
   slew/func/FF   0 pins over; worst lanes[0].u_lane.u_intake.intake_data[23]$_DFF_P_/D 0.1612 ns (at most 0.32)

The shift mode reads the same pins and figures. The net was then timed in a
session of our own (``build/review/slew/net.tcl``, not committed) with the
same libraries, database, slow-corner SPEF and ``constraints/func.sdc`` as
the check, once on s12's extraction and once on the extraction of release
1.2's ECO DEF that the ECO 1 record's timing comparison made
(``build/eco1/signoff_timing_release12``). Its slew at
``spare_hub_fabric0_oai22_0/B1`` is the check's (285.08 ps), and its worst pin on release 1.2 is the check's (``_106893_/A``,
213.18 ps). Wire lengths and layers were summed from the net's entries in
the two DEF files.

The net
-------

``spare_hub_fabric0_oai22_0/B1`` is on ``_060898_``, the complement of the
``STATUS`` read select, which the busy bits' read gates share. ECO 1 took
this net for the B1 input of all six response gates, so that each OAI22
passes its flop's ``QN`` only on a ``STATUS`` read. Its driver is
``_114624_``, an ``OR4x1_ASAP7_75t_L`` at (96.7, 233.0) um in the hub
channel. The flow sized it for the six gates of release 1.2, which stand
within 10 um east of it. The six OAI22s that ECO 1 added lie in the spare
modules, 30 um along the channel (``spare_hub_core0`` to ``3`` at y = 230.3
um, x = 88.0 to 117.7 um) and 12 um south of it (``spare_hub_fabric0`` and
``1`` at y = 220.9 um).

.. list-table::
   :header-rows: 1

   * - ``_060898_`` at SS
     - Release 1.2 (s10's database)
     - Release 1.2.1 (s12)
   * - driver
     - ``_114624_`` (``OR4x1``)
     - the same
   * - loads
     - 11 pins: A2 and A3 of five ``OA332x1``, A2 of one ``OAI21x1``
     - 17 pins: those and B1 of six ``OAI22x1``
   * - wire (M2, M3, M4)
     - 10.8 um (2.7, 1.3, 6.8)
     - 62.7 um (3.4, 18.7, 40.6)
   * - vias (V1, V2, V3)
     - 12, 9, 4
     - 18, 17, 27
   * - pin capacitance
     - 4.86 to 5.70 fF
     - 9.83 to 11.37 fF
   * - wire capacitance
     - 1.79 fF
     - 11.51 fF
   * - total load
     - 6.66 to 7.49 fF
     - 21.34 to 22.88 fF
   * - rising slew at the driver
     - 94.6 ps
     - 283.7 ps
   * - rising slew at the worst load
     - 94.8 ps
     - 285.1 ps (``spare_hub_fabric0_oai22_0/B1``)
   * - falling slew at the worst load
     - 77.4 ps
     - 212.1 ps

Cause
-----

The slew is the driver's. ECO 1 tripled the load of an x1 OR4: 52 um of new
wire, nearly all on M3 and M4 (9.7 fF), and six OAI22 inputs (5.0 to 5.7
fF). The
``OR4x1`` output rises slowly into that load, and every one of the 17 pins
sees 283.7 to 285.1 ps. The wire's resistance adds only the last 1.4 ps,
and ``spare_hub_fabric0_oai22_0/B1`` is the worst pin because it is at the
end of the branch that drops to the fabric modules. The load is 50% of the
``OR4x1`` output's Liberty limit (46.08 fF), so the capacitance check does
not see it. Release 1.2's worst pin, ``_106893_/A`` (213.18 ps), is not on
this net and does not change.

A later metal change that needs margin here could put one of the free
``BUFx4`` of the hub modules between ``_060898_`` and the six OAI22 inputs,
which would give the ``OR4x1`` its release 1.2 load back. That was not tried,
because release 1.2.1 passes with 34.9 ps to spare and its layout is fixed.

Not checked
-----------

* The fast corner was not timed on this net. Its worst slew (161.2 ps) is
  elsewhere.
* ``antshrike_bc_g125_eco1`` was not run again. It reads the same layout
  and extraction, and s11 gave the same worst slew for it.
* Crosstalk and noise on the 52 um of new wire, which sign-off does not
  analyse.
* The slews of the nets that ECO 1 routed other than this one were not
  listed. None of them is over the limit (s12).
