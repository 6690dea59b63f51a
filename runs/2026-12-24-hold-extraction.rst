Hold margin of release 1.2: the trunk's extraction difference
=============================================================

The ``core_clk`` trunk runs up and down the west strip on M7, from
``clock_trunk_root`` to the seven taps. Release 1.2 (the ECO database of
``build/flow``) signs off with a hold margin of +0.3 ps at the fast corner,
because sign-off's extraction puts the far taps several ps later than the
flow's own extraction does. The earlier measurement (Hold repair at its
cause, section Fixes) gave the trunk 69.6 fF in sign-off against 64.3 fF in
the flow. A later attempt (Closing the layout at 800 ps, section Run g1)
changed cut resistances, ``-exact`` and coupling output without effect. We
looked for the element that differs.

What was run
------------

Every run reads ``build/flow/eco.odb`` (or its DEF) at the fast corner, in
mode ``func``, with ``constraints/func.sdc``.

.. list-table::
   :header-rows: 1

   * - Run
     - Command and folder
   * - signoff
     - ``signoff run signoff/antshrike_bc.toml --only parasitics --out
       build/review/hold_cause/signoff`` (parasitics and its timing reports)
   * - flow
     - ``checks/hold_extraction.tcl`` with ``EXTRACT_SPEF``, the flow's own
       ``extract_parasitics -for_timing`` after ``setRC.tcl``, in
       ``build/review/hold_cause/final``
   * - depth1
     - as flow, with ``EXTRACT_OPTIONS="-context_depth 1"``
   * - depth1+trunk
     - the depth1 SPEF, then the ``clock_trunk`` net alone from sign-off's
       SPEF read over it
   * - layer and rules trials
     - the flow's extractor and sign-off's extractor (OpenROAD's
       ``extract_parasitics`` exactly as sign-off runs it) on copies of the
       DEF and of the platform's rules, in ``build/review/hold_cause/exp``

Every run is timed in the layout tool with the same script, one corner in the
session, so that only the SPEF differs. The timer itself is not the cause: on
sign-off's own SPEF it reads the worst endpoint at +0.44 ps, where sign-off's
``hold.rpt`` reads::

    lanes[4].u_lane.u_pair.u_sram/wd_in[52] (fakeram_256x64)
                                        0.0003   slack (MET)

Sign-off's extraction script sets the cut layers' resistance (V1 to V3
17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3), chooses model 0 of
``rcx_patterns.rules`` and runs ``extract_parasitics`` with its defaults
(coupling threshold 0.1 fF, ``max_merge_res`` 50).

Cause
-----

Via resistance is the same in both. The flow's sessions read the libraries
first, so ``setRC.tcl``'s ``set_layer_rc -via`` values, given in kohm, reach
the database as 17.2 ohm and so on, exactly sign-off's. A session that sources
``setRC.tcl`` before any Liberty sets 0.0172 ohm instead, and its trunk then
reads about 200 ohm short on every tap. Path resistance from the root to each
tap agrees within 10 ohm (2,573.6 against 2,583.9 ohm to ``clock_tap_5/A``).

The trunk's capacitance differs for two reasons, which we separated by
keeping the other nets' wiring on one layer at a time and removing the grid:

.. list-table::
   :header-rows: 1

   * - ``clock_trunk`` with (fF)
     - sign-off's extractor
     - the flow's extractor
   * - nothing else
     - 31.66
     - 34.88 (31.69 with ``-context_depth 1``)
   * - the grid only
     - 45.25
     - 45.79
   * - M7 signal wires only
     - 44.16
     - 46.08
   * - M5 signal wires only
     - 49.13
     - 37.46
   * - M5 signal wires only, rules with zero DIAGUNDER tables
     - 31.81
     - not run
   * - everything
     - 60.81
     - 56.19
   * - everything, rules with zero DIAGUNDER tables
     - 53.62
     - 56.06

The main element is the diagonal model of the rules (``DIAGMODEL ON``).
The M5 tracks under the trunk are densely used by the strip's logic, and
sign-off's extractor adds each M5 wire's ``Metal 5 DIAGUNDER 7`` value (about
0.013 fF/um a wire, up to 0.24 um to the side) to the trunk's ground. That
gives 17.5 fF from M5 alone, and 7.2 fF in full context. The flow's extractor
adds 2.6 fF for the same wires and uses the diagonal tables hardly at all
(0.13 fF). Note that by the same rules a solid M5 plane under the whole
trunk adds only 4.2 fF (``Metal 7 OVER 5`` against ``OVER 0``, 0.0473
against 0.0417 fF/um a side over 368 um). Sign-off's figure is therefore
pessimistic for the trunk, which makes capture at a far tap later. We take
sign-off as it stands.

The second element is the flow extractor's context depth. At its default
depth an isolated wire reads about 10% above sign-off, and so do the data and
clock-branch nets (median 1.15 of sign-off's capacitance per net). With
``-context_depth 1`` the isolated trunk reads 31.69 fF against 31.66, the
whole design 157.4 pF against 154.4 pF instead of 167.4 pF, and every stage of
the worst path except the trunk's is within 0.9 ps of sign-off. On its own
that setting makes the trunk lighter (53.73 fF), because the diagonal part
is missing.

Before and after
----------------

Arrivals are early (derated) arrivals at the tap outputs, from the
``tap arrival`` lines, and slacks are from the endpoint lists, all in
``build/review/hold_cause/final``.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk (fF)
     - ``clock_tap_0/Y`` (ps)
     - ``clock_tap_4/Y`` (ps)
     - ``clock_tap_5/Y`` (ps)
     - ``wd_in[52]``, lane 4 (ps)
     - Worst hold (ps)
   * - signoff
     - 60.81
     - 81.04
     - 79.22
     - 86.22
     - +0.44
     - +0.44
   * - flow
     - 56.19
     - 76.05
     - 72.70
     - 78.25
     - +9.57
     - +7.07
   * - depth1
     - 53.73
     - 74.63
     - 71.10
     - 76.45
     - +6.42
     - +5.64
   * - depth1+trunk
     - 60.81
     - 81.06
     - 79.29
     - 86.25
     - +0.42
     - -0.60

Worst hold by capture tap, from ``hold_extraction.py --lists``:

.. list-table::
   :header-rows: 1

   * - Capture tap
     - signoff
     - flow
     - depth1
     - depth1+trunk
   * - 0 (far)
     - +2.56
     - +7.07
     - +5.97
     - +1.86
   * - 4
     - +0.44
     - +8.03
     - +6.33
     - -0.60
   * - 5 (far)
     - +2.08
     - +8.03
     - +6.67
     - +2.08
   * - 6 (near)
     - +6.12
     - +8.20
     - +5.64
     - +7.56

On the worst path the launch clock comes through tap 3 and the capture clock
through tap 4. With depth1+trunk each stage of that path matches sign-off within
0.9 ps, and the tap stages within 0.1 ps. The capture tap's stage, from
``report_checks`` in each run::

    signoff       13.56   13.48   69.41   91.04 ^ clock_tap_4/Y (BUFx16f_ASAP7_75t_L)
    flow          14.35   13.50   62.03   83.81 ^ clock_tap_4/Y (BUFx16f_ASAP7_75t_L)
    depth1        13.88   13.12   60.36   82.05 ^ clock_tap_4/Y (BUFx16f_ASAP7_75t_L)
    depth1+trunk  13.88   13.76   69.47   91.11 ^ clock_tap_4/Y (BUFx16f_ASAP7_75t_L)

Over endpoints under 10 ps in both lists, the slack shift against sign-off
has a median of +2.02 ps for flow, +1.12 ps for depth1 and +0.35 ps for
depth1+trunk (5% to 95%: +0.14 to +4.89, -0.50 to +4.68, -2.16 to +2.48 ps).

What the flow could change
--------------------------

``-context_depth 1`` on the flow's extraction brings the data and branch
nets to sign-off's figures. It belongs on every ``extract_parasitics -for_timing
-ext_model_file $platform/rcx_patterns.rules`` line of ``flow/eco.tcl`` (lines
45, 161, 201 and 350) and of ``flow/final.tcl`` (line 30). In our measurement
it brought the worst endpoint from +9.57 to +6.42 ps against sign-off's
+0.44, and the worst hold from +7.07 to +5.64 ps. The flow was not changed.

The trunk's diagonal part stays. No option of the flow's extractor reached
it: ``-context_depth`` 1 to 10, ``-cc_model`` 3 and 20,
``-coupling_threshold 0.1``, ``-max_res 50``, ``-pairs``, the older engines of
``set_extraction_version``, and reading the DEF instead of the database all
left the trunk between 53.7 and 56.5 fF. The ECO's margins must therefore
keep covering about 6 ps at ``wd_in[52]`` and 7 to 10 ps at the far taps.
Reading the trunk's parasitics from an extraction by sign-off's extractor
over the flow's own (run depth1+trunk) removes that part, but it was tried
only as a SPEF read over another in the timing session, not in the ECO.

How to repeat
-------------

With ``PLATFORM_DIR`` set and ``LAYOUT`` as in the tools' make include, from
the project's root::

    DB=build/flow/eco.odb SDC=constraints/func.sdc CORNER=fast THREADS=4 MARGIN=10 \
      EXTRACT_SPEF=OUT/depth1.spef EXTRACT_OPTIONS="-context_depth 1" LIST=OUT/depth1.list \
      REPORT_TO='lanes[4].u_lane.u_pair.u_sram/wd_in[52]' $LAYOUT checks/hold_extraction.tcl
    python3 checks/hold_extraction.py --net-spef SIGNOFF.spef clock_trunk OUT/trunk.spef
    python3 checks/hold_extraction.py SIGNOFF.spef OUT/depth1.spef --pins --all
    python3 checks/hold_extraction.py --lists OUT/signoff.list OUT/depth1.list \
      --watch 'lanes[4].u_lane.u_pair.u_sram/wd_in[52]'

``SPEF`` in place of ``EXTRACT_SPEF`` times given files, in order.

Not checked
-----------

* The slow and typical corners, mode ``shift`` and setup, with
  ``-context_depth 1`` or with the trunk's sign-off parasitics.
* Whether ``-context_depth 1`` fits other layouts. We compared only this
  database, and per net the flow still reads 3% below to 30% above sign-off
  (5% and 95% points).
* Other nets that run over dense lower wiring. The diagonal model moves them
  too. With the trunk alone replaced, ``spare_r08_c2_flop_0/SI`` reads
  -0.60 ps against +2.17 ps in sign-off.
* Which extractor is physically right. No field solver was run. The
  comparison with the solid plane rests on the rules file alone.
* Endpoints above 10 ps of hold slack were not listed in any run.
