# Port drivers, loads and budgets of the tile bc_lane_pair, shared by both
# modes
#
# The budgets come from the top's floorplan (the plan's section on the
# derivative's floorplan): tiles 117 um tall in a column of about 500 um,
# the window trunk's south port register and the control hub's registers in
# the top, the next tile's station across a channel a few rows tall. Each
# input's budget is the part of the 879 ps (909 ps less 30 ps of
# uncertainty) that the top takes before the tile's pin; each output's is
# the part that the top takes after it. The derivation is in the design plan, section "Tile port budgets".

set clock_ports [get_ports core_clk]
set trunk_inputs [get_ports {win_valid win_hdr win_lane* win_data*}]
set hub_inputs [get_ports {cfg_valid* cfg_op* cfg_lane* cfg_index* cfg_data*}]
set hub_outputs [get_ports {credit* rsp_valid* rsp_error* rsp_data* busy* set_ready*}]
set chain_inputs [get_ports {call_in_valid call_in_lane* call_in_hdr call_in_data*}]
set chain_outputs [get_ports {call_out_valid call_out_lane* call_out_hdr call_out_data*}]
set data_inputs [get_ports {win_* cfg_* enable* call_in_valid call_in_lane* call_in_hdr call_in_data* call_out_ready rst tile_id* scan_in* spare_in*}]
set data_outputs [get_ports {credit* rsp_* busy* set_ready* call_in_ready call_out_valid call_out_lane* call_out_hdr call_out_data* scan_out* spare_out*}]

# Drivers and loads
# Every input is taken as driven by a BUFx2 of the top, the clock by a BUFx4
# of the top's tree. The 4 fF output load stands for about 20 um of wire to
# the top's repeater or the next tile's pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 4 $data_outputs

# Derates
# The fakeram macros have a typical view only, so they carry 10% either way.
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Window trunk tap
# The south port register drives about 480 um of wire to tile 0, with
# repeaters only in the channels, so the top keeps 600 ps and the tile has
# the rest for its pin-to-intake-register fanout of two flops.
set_input_delay {*}$core_outside -max 600 $trunk_inputs
set_input_delay {*}$core_outside -min 0 $trunk_inputs

# Configuration bus and lane status, to and from the control hub's registers
# in the hub channel, at most about 250 um from a tile's west edge pins.
set_input_delay {*}$core_outside -max 350 $hub_inputs
set_input_delay {*}$core_outside -min 0 $hub_inputs
set_output_delay {*}$core_outside -max 560 $hub_outputs
set_output_delay {*}$core_outside -min 0 $hub_outputs
# A lane's enable starts its engine through several levels of logic inside
# the tile (about 590 ps at the first synthesis), so the hub's enable
# register keeps only the wire to the tile's pin.
set_input_delay {*}$core_outside -max 200 [get_ports enable*]
set_input_delay {*}$core_outside -min 0 [get_ports enable*]

# Call chain: a beat leaves this tile from its station's register and is
# taken by the next tile's station, so each pair of budgets on one hop adds
# up to more than a period, the rest being the channel's wire. The ready
# runs from call_in_valid through this tile to the far tile's head enables,
# so that path's period is split three ways.
set_output_delay {*}$core_outside -max 700 $chain_outputs
set_output_delay {*}$core_outside -min 0 $chain_outputs
set_input_delay {*}$core_outside -max 450 $chain_inputs
set_input_delay {*}$core_outside -min 0 $chain_inputs
set_output_delay {*}$core_outside -max 300 [get_ports call_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports call_in_ready]
set_input_delay {*}$core_outside -max 650 [get_ports call_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports call_out_ready]

# Reset from the top's synchronizer in the west strip
set_input_delay {*}$core_outside -max 450 [get_ports rst]
set_input_delay {*}$core_outside -min 0 [get_ports rst]
# The tile number is a strap that the top ties to a constant, so it never
# switches; the small budget keeps its paths timed.
set_input_delay {*}$core_outside -max 100 [get_ports tile_id*]
set_input_delay {*}$core_outside -min 0 [get_ports tile_id*]

# Scan ends, which meet the next tile's or the top's scan flops
set_input_delay {*}$core_outside -max 450 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 650 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Spare ports
# spare_out[1:0] carry the lanes' stalls to the control hub's core
# registers, the way that busy takes, so they have busy's budget:
# 560 ps for the top, which leaves the tile 319 ps. The other spare ports are
# tied or open at the top.
set stall_outputs [get_ports {spare_out[0] spare_out[1]}]
set_output_delay {*}$core_outside -max 560 $stall_outputs
set_output_delay {*}$core_outside -min 0 $stall_outputs
set_input_delay {*}$core_outside -max 200 [get_ports spare_in*]
set_input_delay {*}$core_outside -min 0 [get_ports spare_in*]
set_output_delay {*}$core_outside -max 200 [get_ports {spare_out[2] spare_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {spare_out[2] spare_out[3]}]
