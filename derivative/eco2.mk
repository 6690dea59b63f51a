# ECO 2 of the eight-lane derivative: release 2.1's sources with the metal
# revision 0x03 patches applied to a copy, and the first synthesis of each
# patched level. The derivative's own sources are read as they stand.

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
