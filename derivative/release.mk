# Release 2.2: the eight-lane derivative from a clean checkout
#
# Both levels to their ECO databases and views, the hand-off package, the
# project's own checks and flat timing, the read-back of both levels' views,
# then the tile's whole sign-off and, once it has passed, the top's, whose
# levels check reads the tile's run. On the two runs' powers the drop solver
# is compared with sign-off on each level alone, and the drop of both levels
# together is measured. The checks run on with -k, so that one build lists
# every miss.

BC8_TILE_SIGNOFF = signoff run signoff/bc_lane_pair.toml
BC8_RELEASE_LAYOUT = tile-eco tile-views top-eco top-views bc8-handoff
BC8_RELEASE_CHECKS = bc8-tile-sources-check bc8-bump-sources-check tile-frame-bad top-spares-bad bc8-checks flat-timing \
  bc8-equivalence bc8-check-views bc8-check-views-bad bc8-bench-sim bc8-stall-mutants bc8-stall-mutants-bad reset-mutants reset-mutants-bad \
  bc8-flow-check bc8-flow-check-bad

.PHONY: signoff-2.2 bc8-release-checks
bc8-release-checks:
	$(MAKE) --no-print-directory $(BC8_RELEASE_LAYOUT)
	$(MAKE) --no-print-directory -k $(BC8_RELEASE_CHECKS)

# The sign-offs run even when one of the project's own checks has failed,
# so that one build gives every verdict; the target fails if any did.
signoff-2.2:
	$(MAKE) --no-print-directory bc8-release-checks; checks=$$?; \
	$(BC8_TILE_SIGNOFF) --out $(SIGNOFF_OUT)/bc_lane_pair -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); tile=$$?; \
	$(BC8_SIGNOFF) --out $(SIGNOFF_OUT)/antshrike_bc8 -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); top=$$?; \
	$(MAKE) --no-print-directory -k bc8-drop-engine bc8-drop-engine-bad bc8-flat-drop bc8-flat-drop-bad; drop=$$?; \
	echo "signoff-2.2: own checks $$checks, tile $$tile, top $$top, drop $$drop"; \
	test $$checks -eq 0 && test $$tile -eq 0 && test $$top -eq 0 && test $$drop -eq 0

# CI of the derivative
# Both levels through detailed routing to their ECO databases and views,
# then the early checks of both levels on their placed designs, the floorplan
# and scan rules and the equivalence of each level's final netlist. The
# sources are made before the layout's own make starts, which would
# otherwise remake them beside CI's benches while these read them.
.PHONY: bc8-ci-layout bc8-early
bc8-early:
	$(call pin,$(EARLY_CPUS)) $(BC8_TILE_SIGNOFF) --early $(TILE)/3_3_place.def --out $(SIGNOFF_OUT)/bc_lane_pair_early -j $(EARLY_JOBS)
	$(call pin,$(EARLY_CPUS)) $(BC8_SIGNOFF) --early $(TOP)/3_3_place.def --out $(SIGNOFF_OUT)/antshrike_bc8_early -j $(EARLY_JOBS)

bc8-ci-layout: $(BC8_SRC)/patched
	$(MAKE) --no-print-directory tile-eco tile-views top-eco top-views
	$(MAKE) --no-print-directory -k bc8-early bc8-check-floorplan bc8-check-scan bc8-final-equivalence bc8-flow-check bc8-flow-check-bad
