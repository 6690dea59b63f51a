# Flow settings of antshrike_bc, by stage

# Floorplan
set design antshrike_bc
set site asap7sc7p5t
set utilization 0.62
set aspect_ratio 3.0
set core_margin 2.16
set strip_least 12.0
set channel_least 12.0
set halo_x 1.0
set halo_y 1.89
set macro_gap 0.096
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.072
set riser_width 0.090
set riser_pitch 5.4
set riser_rows 5
set collector_width 0.288
set spine_width 0.544
set spine_pitch 10.8
set mesh_width 1.44
set mesh_pitch 5.0
set top_width 2.0
set top_pitch 6.0
set top_offset 1.0
set bump_pitch 40.0
set bump_pad 16.0
set supply_volts 0.63
set via_pitch 0.08
set macro_stripe_width 0.12
set macro_stripe_pitch 2.5
set macro_stripe_offset 1.0
set macro_rows 6

# Scan
set scan_chains 16
set plain_flop DFFHQNx1_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L
set lockup_latch DLLx1_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L
set scan_fanout 24

# Spare cells
# Modules of twenty cells on two rows, inserted before global placement and
# fixed. The regular pattern has one column in the west strip and three over
# the rest of the core, on twelve rows. The hub modules sit where the core
# registers and the AHB slave's read data were placed in release 1.1: between
# 58% and 79% of the core width, in the upper half of the hub channel.
set spare_rows {
  {SDFHx1 NAND2x1 NAND2x1 NAND2x1 NAND2x1 INVx1 INVx1 BUFx4 AOI22x1 TIELOx1}
  {SDFHx1 NOR2x1 NOR2x1 NOR2x1 NOR2x1 INVx1 INVx1 BUFx4 OAI22x1 XOR2x1 TIEHIx1}
}
set spare_tied_high {NAND2x1 AOI22x1 OAI22x1}
set spare_columns 3
set spare_grid_rows 12
set spare_reach 30.0
set spare_hub_core_x {0.58 0.65 0.72 0.79}
set spare_hub_core_y 0.75
set spare_hub_fabric_x {0.68 0.75}
set spare_hub_fabric_y 0.45

# Placement
# SLVT cells are used only by setup repair, which swaps a cell's threshold
# where a path needs it; buffering, sizing for slew and hold repair keep LVT.
set slvt_cells {*_ASAP7_75t_SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.70

# Clock tree
set trunk_root BUFx24_ASAP7_75t_L
set trunk_tap BUFx16f_ASAP7_75t_L
set trunk_layers M6-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew_limit 40
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_lead 15
set macro_clock_reach 120
set macro_clock_passes 6
set macro_share_cost 10
set macro_buffer_delay 62
set macro_wire_delay 0.3
set hclk_delay_buffer BUFx2_ASAP7_75t_L
set hclk_lag 15
set hold_margin 4
set setup_margin 40

# Routing and fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_top_layer M7
