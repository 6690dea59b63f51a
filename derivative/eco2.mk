# ECO 2 of the eight-lane derivative (release 2.1.1): release 2.1's sources
# with the metal revision 0x03 patches applied to a copy, and the first
# synthesis of each patched level. This file, eco2_function.mk and the
# makefiles in derivative/eco2 run at release 2.1.1's commit, whose Makefile
# includes them; later layouts take the patches into their own sources.

ECO2 ?= build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = derivative/eco2/rtl.patch $(wildcard derivative/eco2/tb.patch)

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/patched

$(ECO2_SRC)/patched: $(BC8_SRC)/patched $(call stamp,$(ECO2_PATCHES))
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(BC8_SRC)/rtl $(BC8_SRC)/tb $(ECO2_SRC)/
	patch -p1 -s -d $(ECO2_SRC) < derivative/eco2/rtl.patch
	$(if $(wildcard derivative/eco2/tb.patch),patch -p1 -s -d $(ECO2_SRC) < derivative/eco2/tb.patch)
	touch $@

# RTL of each level, the same files as the derivative's
ECO2_TILE_RTL = $(patsubst $(BC8_SRC)/%,$(ECO2_SRC)/%,$(BC8_TILE_RTL))
ECO2_TOP_RTL = $(patsubst $(BC8_SRC)/%,$(ECO2_SRC)/%,$(BC8_TOP_RTL))

# First synthesis of each patched level
$(ECO2)/tile/1_synth.v: $(ECO2_SRC)/patched $(TILE_SDC_FILES) tools/synth_level.tcl
	mkdir -p $(ECO2)/tile/logs
	TOP=bc_lane_pair $(LEVEL_SYNTHESIS) $@ $(TILE_SDC) $(ECO2_TILE_RTL) > $(ECO2)/tile/logs/1_synth.log 2>&1

$(ECO2)/top/1_synth.v: $(ECO2_SRC)/patched $(BC8_SDC_FILES) tools/synth_level.tcl
	mkdir -p $(ECO2)/top/logs
	TOP=antshrike_bc8 BOXES=bc_lane_pair $(LEVEL_SYNTHESIS) $@ $(BC8_SDC) $(ECO2_TOP_RTL) > $(ECO2)/top/logs/1_synth.log 2>&1

.PHONY: eco2-synth
eco2-synth: $(ECO2)/tile/1_synth.v $(ECO2)/top/1_synth.v

# Release 2.1.1: ECO 2 in metal on release 2.1's routed databases
#
# Release 2.1's layouts of both levels, whose ECO DEFs must carry the
# checksums of release 2.1's build, then ECO 2 at both levels with its
# proofs and masks, the patched bench and its mutants, the views of both ECO
# levels and flat timing over them. Then the tile's whole sign-off and, once
# it has passed, the top's, whose levels check reads the tile's run. The
# checks run on with -k, so that one build lists every miss. The hand-off
# package is ECO 2's, made from its top's layout and both levels' ECO views.
BC8_ECO2_TILE_SIGNOFF = signoff run signoff/bc_lane_pair_eco2.toml
BC8_ECO2_SIGNOFF = signoff run signoff/antshrike_bc8_eco2.toml
BC8_ECO2_LAYOUT = tile-eco tile-views top-eco top-views
BC8_ECO2_CHECKS = eco2-tile eco2-tile-views eco2-tile-abstract-check eco2-tile-equivalence eco2-tile-equivalence-bad \
  eco2-tile-masks eco2-top eco2-top-equivalence eco2-top-equivalence-bad eco2-top-masks eco2-masks-check eco2-masks-check-bad \
  eco2-bench-sim eco2-mutants eco2-mutants-bad eco2-top-views eco2-flat-timing eco2-handoff

.PHONY: signoff-2.1.1 bc8-eco2-release-checks
bc8-eco2-release-checks:
	$(MAKE) --no-print-directory $(BC8_ECO2_LAYOUT)
	$(MAKE) --no-print-directory eco2-start
	$(MAKE) --no-print-directory -k $(BC8_ECO2_CHECKS)

signoff-2.1.1: bc8-eco2-release-checks
	$(BC8_ECO2_TILE_SIGNOFF) --out $(SIGNOFF_OUT)/bc_lane_pair_eco2 -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
	$(BC8_ECO2_SIGNOFF) --out $(SIGNOFF_OUT)/antshrike_bc8_eco2 -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# Start of the change
# derivative/eco2/start.sha256 holds the checksums of both ECO DEFs from
# release 2.1's own build (s22, commit 3fc8eb0).
ECO2_START_SUMS = derivative/eco2/start.sha256
ECO2_START_DEFS = $(TILE)/eco.def $(TOP)/eco.def

.PHONY: eco2-start
eco2-start: $(TILE)/eco.odb $(TOP)/eco.odb
	@test -f $(ECO2_START_SUMS) || { echo "eco2 start: $(ECO2_START_SUMS) is missing, so the ECO DEFs can't be held against release 2.1's"; exit 1; }
	@for def in $(ECO2_START_DEFS); do \
	  grep -q " $$def$$" $(ECO2_START_SUMS) || { echo "eco2 start: $(ECO2_START_SUMS) has no checksum of $$def"; exit 1; }; \
	done
	sha256sum -c $(ECO2_START_SUMS)

# Views of the top's ECO 2 database
# The top's view rules run on the ECO database, with the ECO tile's models
# renamed in the views' work folder.
ECO2_TOP_VIEWS = $(ECO2)/top/views
eco2_top_views = TOP_VIEWS=$(ECO2_TOP_VIEWS) TOP_VIEW_DB=$(ECO2_TOP)/eco2 TOP_VIEW_TILE_VIEWS=$(ECO2_TILE_VIEWS) \
  TOP_VIEW_TILE_LIBS=$(ECO2_TOP_VIEWS)/work

.PHONY: eco2-top-views eco2-flat-timing
eco2-top-views: eco2-tile-views eco2-top
	$(MAKE) --no-print-directory top-views $(eco2_top_views)

# Flat timing over both ECO levels
# With TILE_VIEWS on ECO 2's, the tile's view rules also claim the ECO views,
# and make warns of the recipes that override them. The views are kept as
# the two targets above left them.
eco2-flat-timing: eco2-tile-views eco2-top-views
	$(MAKE) --no-print-directory flat-timing $(eco2_top_views) TILE_VIEWS=$(ECO2_TILE_VIEWS) FLAT_TIMING=$(ECO2_TOP)/flat_timing \
	  $(addprefix -o ,$(ECO2_TILE_VIEW_FILES) $(patsubst $(TOP_VIEWS)/%,$(ECO2_TOP_VIEWS)/%,$(TOP_VIEW_FILES)))

# Hand-off package of ECO 2: the top's ECO 2 layout, the views of both ECO
# levels and the top's constraints, which ECO 2 leaves as they were
ECO2_HANDOFF = $(ECO2)/handoff

.PHONY: eco2-handoff
eco2-handoff: eco2-tile-views eco2-top-views eco2-top
	$(MAKE) --no-print-directory bc8-handoff BC8_HANDOFF=$(ECO2_HANDOFF) BC8_HANDOFF_GDS=$(ECO2_TOP)/eco2.gds \
	  $(eco2_top_views) TILE_VIEWS=$(ECO2_TILE_VIEWS) \
	  $(addprefix -o ,$(ECO2_TOP)/eco2.gds $(ECO2_TILE_VIEW_FILES) $(patsubst $(TOP_VIEWS)/%,$(ECO2_TOP_VIEWS)/%,$(TOP_VIEW_FILES)))

# Changed masks of both levels
# The top's comparison runs over its whole hierarchy, so its list holds the
# tile's changed layers beside its own. Equal lists mean that the top's own
# wiring changes no mask that the tile's leaves alone, and that the top's
# layout holds the ECO tile. The twin adds M7 to the top's list.
eco2_changed_masks = sed -n 's/^masks: changed //p' $(1)
eco2_same_masks = ( tile=$$($(call eco2_changed_masks,$(1))); top=$$($(call eco2_changed_masks,$(2))); \
  test -n "$$tile" && test -n "$$top" || { echo "eco2 masks: no list of changed layers in $(1) or $(2)"; exit 1; }; \
  test "$$tile" = "$$top" || { echo "eco2 masks: the tile changes $$tile and the top $$top"; exit 1; }; \
  echo "eco2 masks: both levels change $$top" )

.PHONY: eco2-masks-check eco2-masks-check-bad
eco2-masks-check: eco2-tile-masks eco2-top-masks
	$(call eco2_same_masks,$(ECO2_TILE)/logs/eco2_masks.log,$(ECO2_TOP)/logs/eco2_masks.log)

eco2-masks-check-bad: eco2-tile-masks eco2-top-masks
	sed 's/^\(masks: changed .*\)$$/\1 M7/' $(ECO2_TOP)/logs/eco2_masks.log > $(ECO2_TOP)/logs/eco2_masks_bad.log
	! $(call eco2_same_masks,$(ECO2_TILE)/logs/eco2_masks.log,$(ECO2_TOP)/logs/eco2_masks_bad.log) > $(ECO2_TOP)/logs/eco2_masks_check_bad.log
	cat $(ECO2_TOP)/logs/eco2_masks_check_bad.log
	grep -q "^eco2 masks: the tile changes .* and the top .* M7$$" $(ECO2_TOP)/logs/eco2_masks_check_bad.log
