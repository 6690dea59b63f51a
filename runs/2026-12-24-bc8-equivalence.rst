Equivalence of the eight-lane derivative with release 1.2.1
===========================================================

Release 2.0 is built from release 1.2.1's lane and station RTL, with each
lane's number turned into the input ``lane_id`` and driven from the tile's
strap ``tile_id``. ``make bc8-equivalence`` proves that the derivative's top
``antshrike_bc8``, flattened, does what release 1.2.1's top ``antshrike_bc``
does with ``LANES = 8``. No simulation is involved.

How the check works
-------------------

The top is synthesized with the tile flattened into it (the level synthesis
with ``TOP=antshrike_bc8`` and no boxes), with the stages kept. The
equivalence checker then runs two proofs, and both must pass:

#. The flat netlist against the derivative's RTL (``antshrike_bc8`` over
   ``build/bc8/src/rtl``).
#. A renamed copy of that netlist against release 1.2.1's patched RTL
   (``antshrike_bc`` over ``build/eco1/src/rtl``, with the top parameter
   ``LANES`` set to 8).

The copy takes release 1.2.1's instance paths. Slot ``s`` of tile ``k`` is
lane ``2k + (s ^ (k >= 2))``, so ``tiles[2].u_tile.lanes[0].u_lane`` becomes
``lanes[5].u_lane``, and likewise for ``u_station``. The renaming is needed
because the checker pairs the macros by instance name. Renaming instances
does not change what the netlist computes, so the two proofs together show
that the derivative's RTL equals release 1.2.1's at eight lanes. Macros are
compared at their pins (40 of them, five in each lane).

``make bc8-tile-equivalence`` proves the tile's own netlist
(``build/bc8/tile/1_synth.v``) against the tile's RTL. Synthesis runs again
with its stages kept and must give the same netlist byte for byte. In this
proof ``tile_id`` is a free input, so the result holds for every strap.

What was run
------------

The RTL and constraints were those of commit b1667a4. The derivative's RTL
and ``derivative/rtl.patch`` are unchanged since fcca8b8, and they are
applied to ECO 1's patched RTL. The tile's netlist was older than the tile
constraints, so make rebuilt it first (25,623 cells). The make include
``derivative/bc8_equivalence.mk`` was read after ``derivative/bc8.mk``.
Every job ran at three threads. Logs are in ``build/bc8/equivalence/logs``,
and each job's folder is in ``build/bc8/equivalence/jobs``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``bc8-equivalence``
     - both proofs pass
     - 86 s (proofs 29 s and 36 s)
   * - ``bc8-equivalence-bad``
     - all three faults refuted
     - 365 s
   * - ``bc8-tile-equivalence``
     - passes
     - 13 s (proof 5 s)
   * - ``bc8-tile-equivalence-bad``
     - refuted
     - 29 s

The flat netlist has 108,665 cells, 40,129 of them registers. Each proof of
the top compared 4,353 points (449 output bits and 3,256 macro pins among
them). The checker counted 40,393 state elements in each reference and
40,345 in the netlist, which are 40,129 registers and 216 clock gates. No
compared point depends on the 48 extra elements of the reference. The tile's
proof compared 1,205 points. The last lines of the second
proof were::

    [info] [eqcheck] size of diff0 outputs: 0
    [info] [eqcheck] size of diff1 outputs: 0
    [info] [eqcheck] No difference was found.
    [info] [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted
      the certificate of mode replace, with registers free (not paired one to
      one), assuming inputs held at constants: scan_en=0, test_mode=0; the
      golden powers up in whatever state serves; control_rule: off (glitches
      on clocks and resets are not looked for); boxes, compared at their pins
      alone: 40

In the second proof, the stages served the checker only in part, because they
follow the derivative's RTL and not release 1.2.1's. The checker reported
10,313 points that the stages did not decide, then proved all of them on its
own.

Bad inputs
----------

Each fault must be refuted with a difference listed. An ending with no
answer makes the bad target fail. The first difference that the checker
shows can change with the thread count. For example, the wrong strap showed
at lane 4's write enable at four threads and at lane 5's at three. For that
reason the targets do not require a particular point.

.. list-table::
   :header-rows: 1

   * - Fault
     - Proof
     - First difference
     - Frames
     - Time
   * - tile 2's two lane credits crossed in the top's RTL
     - netlist against the derivative's RTL
     - ``win_credit[4]``
     - 15
     - 133 s
   * - tile 2 strapped as tile 3, synthesized again
     - against release 1.2.1
     - ``lanes[5].u_lane.u_wbuf0.u_sram.we_in``
     - 10
     - 115 s
   * - lanes 4 and 5 exchanged in the name map
     - against release 1.2.1
     - ``lanes[4].u_lane.u_wbuf0.u_sram.we_in``
     - 10
     - 93 s
   * - slot numbers without the mirror bit in the tile's RTL
     - tile netlist against the tile's RTL
     - ``lanes[1].u_lane.u_unary.u_sram.we_in``
     - 1
     - 27 s

We also ran the second proof once without the renaming, at four threads with
a 600 s budget and outside the make targets. It ended with no answer after
573 s: "INCONCLUSIVE (exit 2): a difference was seen under a guessed pairing
only ... with boxes that no name pairs", with 69,822 registers left without a
partner.

What these proofs do not cover
------------------------------

- ``scan_en`` and ``test_mode`` are held at 0. Scan and test mode are not
  compared. The scan outputs are compared, and they are tied low in both
  tops.
- ``control_rule`` is off, so glitches on clocks and resets and the crossings
  between ``hclk`` and ``core_clk`` are not checked. The golden may power up
  in any state that serves, so no reset sequence is proved.
- The hierarchical netlists are not proved against release 1.2.1. These are
  the top's netlist with the tile as a box (``build/bc8/top/1_synth.v``), and
  any layout netlist. Only the tile's netlist is proved, against its own RTL.
- Every gate-level result comes from the flat synthesis that the check runs
  itself. This netlist is not used to build the layout.
