Release 2.1.1: ECO 2 signed off at both levels
==============================================

s25 is ``make signoff-2.1.1 RECORD=1`` from a clean clone of commit
``cc91cf4``, started there and not brought forward. It rebuilt release
2.1's tile and top from the committed files, held both ECO DEFs against
``derivative/eco2/start.sha256`` (the checksums of s22's DEFs, both
``OK``), made ECO 2 at both levels with its proofs, masks, views, flat
timing, patched bench, mutants and hand-off package, and then ran the
whole sign-off of the tile's and the top's ECO configurations with
``--record``::

    SIGNOFF PASS bc_lane_pair_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS antshrike_bc8_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    exit 0 seconds 9233

``frozen`` and the four goals of no cell added, removed, resized or moved
are judged at both levels against release 2.1's DEFs as ``make`` rebuilt
them: 0 cells changed at either level, 20 nets rerouted in the tile and 96
at the top. The top's ``levels`` check read the tile's run of this build.
The record rows of both configurations in ``runs/signoff.csv`` come from
this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile ``bc_lane_pair_eco2``
     - Top ``antshrike_bc8_eco2``
   * - setup, hold (sign-off)
     - +21.0 ps, +6.0 ps
     - +114.7 ps, +7.3 ps
   * - drop ``VDD``, ``VSS`` against the level's share
     - 0.570%, 0.517% of 0.7%
     - 1.194%, 1.277% of 1.3% (``VSS`` worst at ``hold3183``)
   * - power
     - 55.99 mW
     - 233.92 mW with its tiles
   * - bench
     - 2,370 calls per 1000 cycles (eight lanes)
     - 16 items, 2,370 calls per 1000 cycles, 296.25 a lane

The project's own checks in the same build:

* ECO 2's tile timing at the new logic: worst setup +16.7 ps at SS and
  hold +7.8 ps at FF; the tile's abstract is byte for byte release 2.1's.
* Both ECO netlists proved equal to the patched RTL; the failing twins
  were refuted (``swapped_slots``, ``no_reset`` at the tile,
  ``bit16_wrong_flop`` at the top).
* Masks: both levels change V1 to V5 and M2 to M6, and the twin that adds
  M7 to the top's list fails.
* Flat timing of both ECO levels: setup +71.7 ps, hold +7.8 ps at FF in
  both modes; clock 294.0 to 331.5 ps over 40,155 pins, skew 37.5 ps.
* The patched bench's 12 runs pass in the simulator, and the six ECO 2
  mutants are killed (the unmutated twin survives, so its target fails as
  it must).
* The hand-off package of ECO 2 (``make eco2-handoff``) was written with
  its checksums.

Not run in this build: the flat drop of both ECO levels together (ECO 2
changes no cell and no supply wire, and release 2.1's s22 gives 1.25% and
1.51%), and the drop solver comparison.
