# Flow settings of the tile bc_lane_pair, laid over the flat block's, by stage

source flow/settings.tcl

# Power grid: supply vias whose M4 pad is an even multiple of M4's 24 nm
# minimum width in height (M4.W.3) lose this much of it at the top. Such a
# pad lies on an SRAM's 96 nm supply pin, whose metal the pad then no longer
# needs: a GDS in which the SRAM's cell is empty reads clean too. Set ahead of
# the frame, which a failing twin's frame overrides.
set supply_via_m4_trim 0.024

# The checks' failing twins read a frame of their own (TILE_FRAME).
if {[info exists ::env(TILE_FRAME)]} {
  source $::env(TILE_FRAME)
} else {
  source derivative/flow/tile_frame.tcl
}

# Floorplan
set design bc_lane_pair
set lanes_per_tile 2
set channel_width 15.0
# West pins on M4 alone: tiles 2 and 3 stand mirrored about the x axis, and
# then M4 and M6 pins cannot both land on the top's tracks. A mirrored pin is
# on track when the tile's y offset matches twice the layer's track offset,
# 24 nm on M4 and 32 nm on M6, and these differ by 8 nm modulo the layers'
# common 16 nm.
set west_pin_layers {M4}
set clock_pin_layer M4

# Power grid
# The tile's grid ends on M7. The M6 collectors carry the supply across the
# band, where the tile has no spine.
set collector_pitch 5.0
set collector_offset 1.25
# Edge risers: the first one's centre from a macro keep-out's edge, and the
# step to the second
set edge_riser_offset 0.25
set edge_riser_step 0.36

# Spare cells
# Four rows of the regular pattern over the tile's 116 um, one module in the
# west strip and three over the rest on each. The west column also takes the
# spare ports.
set spare_grid_rows 4
set spare_port_count 4

# Placement
set legalize_reach {200 40}

# Clock tree
set clock_root BUFx16f_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_skew_limit 30
