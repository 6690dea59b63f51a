# Equivalence of the eight-lane derivative's base sources with the flat
# block's RTL

BC8_EQUIVALENCE = $(BC8)/equivalence
BC8_FLAT = $(BC8_EQUIVALENCE)/flat
BC8_BAD = $(BC8_EQUIVALENCE)/bad
bc8_equivalence_job = THREADS=$(CHECK_THREADS) BUDGET=1800 PLATFORM_DIR=$(PLATFORM_DIR) $(call pin,$(CHECK_CPUS)) \
  tools/equivalence/bc8_run.sh

# Flat synthesis
# The top is synthesized with the tile flattened into it and its stages
# kept, which guide both proofs. Words: folder, RTL files.
bc8_flat_synthesis = rm -rf $(1)/stages && mkdir -p $(1) && \
  TOP=antshrike_bc8 STAGES=$(1)/stages THREADS=$(CHECK_THREADS) $(call pin,$(CHECK_CPUS)) \
  $(LEVEL_SYNTHESIS) $(1)/1_synth.v $(BC8_SDC) $(2) > $(1)/synth.log 2>&1 && \
  test -f $(1)/stages/ladder.txt

$(BC8_EQUIVALENCE)/synthesis/1_synth.v: $(BC8_BASE)/patched $(BC8_SDC_FILES) tools/synth_level.tcl
	$(call bc8_flat_synthesis,$(BC8_EQUIVALENCE)/synthesis,$(BC8_BASE_TOP_RTL))

# Flat lane names
# Tile k holds lanes 2k and 2k+1, and tiles 2 and 3 are mirrored, so slot s
# of tile k is lane 2k + (s ^ (k >= 2)). Each entry of the map is
# tile.slot:lane. A copy of the netlist and its stages takes the flat block's
# paths (lanes[L].u_lane and lanes[L].u_station), because the checker pairs
# the macros by name. With the tile paths it gave no answer after 9.5
# minutes.
BC8_LANE_MAP = 0.0:0 0.1:1 1.0:2 1.1:3 2.0:5 2.1:4 3.0:7 3.1:6
bc8_lane_field = $(word $(2),$(subst :, ,$(subst ., ,$(1))))
bc8_lane_names = $(foreach entry,$(1), \
  -e 's/tiles\[$(call bc8_lane_field,$(entry),1)\]\.u_tile\.lanes\[$(call bc8_lane_field,$(entry),2)\]\./lanes[$(call bc8_lane_field,$(entry),3)]./g')

# Words: synthesis folder, renamed folder, map. No flat lane name may be in
# use before, and no tile lane path may be left after.
bc8_flat_names = rm -rf $(2) && mkdir -p $(2)/stages && \
  ! grep -q '\\lanes\[' $(1)/1_synth.v && \
  sed $(call bc8_lane_names,$(3)) $(1)/1_synth.v > $(2)/1_synth.v && \
  for file in $(1)/stages/*; do sed $(call bc8_lane_names,$(3)) $$file > $(2)/stages/$$(basename $$file) || exit 1; done && \
  ! grep -q 'u_tile\.lanes\[' $(2)/1_synth.v

$(BC8_FLAT)/1_synth.v: $(BC8_EQUIVALENCE)/synthesis/1_synth.v
	$(call bc8_flat_names,$(BC8_EQUIVALENCE)/synthesis,$(BC8_FLAT),$(BC8_LANE_MAP))

# Proofs
# The flat netlist against the derivative's RTL, then its renamed copy
# against the flat block's top at LANES = 8. Both must pass.
bc8_derivative_proof = $(bc8_equivalence_job) $(1)/1_synth.v $(1)/stages $(2) $(BC8_EQUIVALENCE)/jobs \
  antshrike_bc8 antshrike_bc8 $(3)
bc8_release_proof = PARAMETERS=LANES=8 $(bc8_equivalence_job) $(1)/1_synth.v $(1)/stages $(2) $(BC8_EQUIVALENCE)/jobs \
  antshrike_bc antshrike_bc8 $(RTL)

.PHONY: bc8-equivalence bc8-equivalence-bad bc8-tile-equivalence bc8-tile-equivalence-bad
bc8-equivalence: $(BC8_EQUIVALENCE)/synthesis/1_synth.v $(BC8_FLAT)/1_synth.v
	$(call bc8_derivative_proof,$(BC8_EQUIVALENCE)/synthesis,derivative,$(BC8_BASE_TOP_RTL))
	$(call bc8_release_proof,$(BC8_FLAT),release)

# Three faults, each of which must be refuted with a difference shown; no
# answer counts as a failure. Tile 2's lane credits are crossed in the
# derivative's RTL, against which the good netlist is proved. Tile 2 is
# strapped as tile 3, and that RTL is synthesized, renamed and proved against
# the flat block. The good netlist takes a map with lanes 4 and 5 exchanged.
BC8_CROSSED_CREDITS = s/\.credit *({lane_credit\[Lane1\], lane_credit\[Lane0\]})/.credit ({lane_credit[Lane1 ^ (k == 2 ? 1 : 0)], lane_credit[Lane0 ^ (k == 2 ? 1 : 0)]})/
BC8_WRONG_STRAP = s/\.tile_id *(3'(k))/.tile_id (3'(k == 2 ? 3 : k))/
bc8_bad_rtl = $(patsubst $(3)/rtl/%,$(BC8_BAD)/$(1)/rtl/%,$(2))

bc8-equivalence-bad: $(BC8_FLAT)/1_synth.v
	rm -rf $(BC8_BAD)/credits $(BC8_BAD)/strap $(BC8_BAD)/map
	mkdir -p $(BC8_BAD)/credits $(BC8_BAD)/strap
	cp -r $(BC8_BASE)/rtl $(BC8_BAD)/credits/
	sed -i "$(BC8_CROSSED_CREDITS)" $(BC8_BAD)/credits/rtl/antshrike_bc8.sv
	! cmp -s $(BC8_BASE)/rtl/antshrike_bc8.sv $(BC8_BAD)/credits/rtl/antshrike_bc8.sv
	EXPECT=difference $(call bc8_derivative_proof,$(BC8_EQUIVALENCE)/synthesis,crossed_credits,$(call bc8_bad_rtl,credits,$(BC8_BASE_TOP_RTL),$(BC8_BASE)))
	cp -r $(BC8_BASE)/rtl $(BC8_BAD)/strap/
	sed -i "$(BC8_WRONG_STRAP)" $(BC8_BAD)/strap/rtl/antshrike_bc8.sv
	! cmp -s $(BC8_BASE)/rtl/antshrike_bc8.sv $(BC8_BAD)/strap/rtl/antshrike_bc8.sv
	$(call bc8_flat_synthesis,$(BC8_BAD)/strap/synthesis,$(call bc8_bad_rtl,strap,$(BC8_BASE_TOP_RTL),$(BC8_BASE)))
	$(call bc8_flat_names,$(BC8_BAD)/strap/synthesis,$(BC8_BAD)/strap/flat,$(BC8_LANE_MAP))
	EXPECT=difference $(call bc8_release_proof,$(BC8_BAD)/strap/flat,wrong_strap)
	$(call bc8_flat_names,$(BC8_EQUIVALENCE)/synthesis,$(BC8_BAD)/map,$(subst 2.0:5 2.1:4,2.0:4 2.1:5,$(BC8_LANE_MAP)))
	! cmp -s $(BC8_FLAT)/1_synth.v $(BC8_BAD)/map/1_synth.v
	EXPECT=difference $(call bc8_release_proof,$(BC8_BAD)/map,wrong_map)

# Tile
# The tile's netlist is synthesized again with its stages kept and must
# equal the one of its rule byte for byte. Its lane numbers come from the
# free input tile_id, so the proof holds for every strap.
BC8_TILE_EQUIVALENCE = $(BC8_EQUIVALENCE)/tile
bc8_tile_proof = CLOCKS=core_clk CONSTANTS="scan_en: 0" $(bc8_equivalence_job) $(BC8)/tile/1_synth.v \
  $(BC8_TILE_EQUIVALENCE)/stages $(1) $(BC8_EQUIVALENCE)/jobs bc_lane_pair bc_lane_pair $(2)

$(BC8_TILE_EQUIVALENCE)/1_synth.v: $(BC8)/tile/1_synth.v
	rm -rf $(BC8_TILE_EQUIVALENCE)/stages
	mkdir -p $(BC8_TILE_EQUIVALENCE)
	TOP=bc_lane_pair STAGES=$(BC8_TILE_EQUIVALENCE)/stages THREADS=$(CHECK_THREADS) $(call pin,$(CHECK_CPUS)) \
	  $(LEVEL_SYNTHESIS) $@ $(TILE_SDC) $(BC8_TILE_RTL) > $(BC8_TILE_EQUIVALENCE)/synth.log 2>&1
	test -f $(BC8_TILE_EQUIVALENCE)/stages/ladder.txt
	cmp $@ $(BC8)/tile/1_synth.v

bc8-tile-equivalence: $(BC8_TILE_EQUIVALENCE)/1_synth.v
	$(call bc8_tile_proof,tile,$(BC8_TILE_RTL))

# Lane numbers without the mirror bit, in a copy of the tile's RTL
BC8_TILE_MIRROR = s/assign lane_id = {tile_id, 1'(s) ^ tile_id\[1\]};/assign lane_id = {tile_id, 1'(s)};/

bc8-tile-equivalence-bad: $(BC8_TILE_EQUIVALENCE)/1_synth.v
	rm -rf $(BC8_BAD)/tile && mkdir -p $(BC8_BAD)/tile
	cp -r $(BC8_SRC)/rtl $(BC8_BAD)/tile/
	sed -i "$(BC8_TILE_MIRROR)" $(BC8_BAD)/tile/rtl/bc_lane_pair.sv
	! cmp -s $(BC8_SRC)/rtl/bc_lane_pair.sv $(BC8_BAD)/tile/rtl/bc_lane_pair.sv
	EXPECT=difference $(call bc8_tile_proof,tile_mirror,$(call bc8_bad_rtl,tile,$(BC8_TILE_RTL),$(BC8_SRC)))
