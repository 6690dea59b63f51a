# Flow settings of the derivative's top antshrike_bc8, by stage

# Floorplan
set design antshrike_bc8
set tile_master bc_lane_pair
set site asap7sc7p5t
set utilization 0.62
set aspect_ratio 3.0
set core_margin 2.16
set strip_least 10.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set plain_flop DFFHQNx1_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L

# Channels between the tiles, in rows from north to south; the hub channel
# between tiles 1 and 2 takes the rest of the core's height. The north and
# south channels hold the port registers of the buses, whose 527 bits turn
# there from the edge pins to their M7 tracks; at 22 rows the south channel
# overflowed its horizontal tracks. The feedthrough's north registers and
# input buffers were the top's worst cells for drop in 22 rows (1.37% in a
# trial against the top's 1.3%), so the north channel takes the hub's spare
# row and one of the lower channel's. The router left violations between
# tiles with six of the south's rows or three from each channel between the
# tiles instead. The hub channel keeps the rows that the call stream's 136
# east pins need.
set north_rows 24
set upper_rows 15
set lower_rows 14
set south_rows 40
set hub_least 34
set tile_halo 0.54

set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# Power grid
# The chip's bumps over the top, on a checkerboard of this pitch, which the
# M8 pitch must divide: at 30 um the top alone dropped 1.6% at the tiles.
set bump_pitch 25.0
set tile_via_clearance 0.075
set north_riser_width 0.234

# Placement
set slvt_cells {*_ASAP7_75t_SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60

# Bus repeaters in the hub channel, and the gates that drive the buses from
# their port registers, each for about 250 um of M7
set bus_repeater BUFx12f_ASAP7_75t_L
set bus_channel_repeater BUFx6f_ASAP7_75t_L
set bus_feedthrough_repeater BUFx16f_ASAP7_75t_L
set bus_drivers {INV INVx8_ASAP7_75t_L BUF BUFx8_ASAP7_75t_L}

# Hold round on the routed design, and the delay of one trim buffer at the
# top tree's root (a BUFx4 and its wire, 26 ps at the slow corner extracted)
set eco_hold_margin 8
set clock_trim_step 26.0
set clock_lift_window 55.0
set clock_lift_buffer BUFx2_ASAP7_75t_L

# Spare cells
# Each group's modules share out the span of its registers, as few in the
# range as bring them within spare_aim. The strip takes one module beside
# each tile's spare outputs and up to spare_strip_most more. A register
# farther than spare_limit from every module fails the stage, and so do
# fewer than spare_hub_flops core_clk spare flops beside the hub's core
# registers, which the first metal change needs.
set spare_groups {
  hub_core {6 6}
  hub_fabric {2 2}
  merge {1 2}
  north {1 2}
  upper {0 2}
  lower {0 2}
  south {1 3}
}
set spare_strip_most 8
set spare_tile_slide 15.0
set spare_aim 30.0
set spare_limit 40.0
set spare_hub_flops 8
