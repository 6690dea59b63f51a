# Port drivers, loads and budgets, shared by every mode

set clock_ports [get_ports {core_clk hclk}]
set data_inputs [get_ports {ft_in_* win_valid win_hdr win_lane* win_data* call_ready hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn scan_in*}]
set data_outputs [get_ports {ft_out_* win_credit* call_valid call_lane* call_hdr call_data* hreadyout hresp hrdata* scan_out*}]

# Drivers and loads
# Every input is taken as driven by a neighbour's BUFx2 output stage, the
# clocks by a BUFx4 of the chip's clock spine. The 4 fF output load stands for
# about 20 um of wire to the neighbour plus its input register.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_rst_n]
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
set fabric_outside [at_mean_arrival hclk]

# North edge, feedthrough input
set_input_delay {*}$core_outside -max 360 [get_ports ft_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports ft_in_*]

# South edge, feedthrough output and window stream
set_input_delay {*}$core_outside -max 410 [get_ports {win_valid win_hdr win_lane* win_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {win_valid win_hdr win_lane* win_data*}]
set_output_delay {*}$core_outside -max 410 [get_ports {ft_out_* win_credit*}]
set_output_delay {*}$core_outside -min 0 [get_ports {ft_out_* win_credit*}]

# East edge, call stream to the host DMA
set_input_delay {*}$core_outside -max 500 [get_ports call_ready]
set_input_delay {*}$core_outside -min 0 [get_ports call_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {call_valid call_lane* call_hdr call_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {call_valid call_lane* call_hdr call_data*}]

# West edge, AHB-Lite slave
# hresetn is released in step with hclk by the fabric, so it is timed as an
# AHB input.
set_input_delay {*}$fabric_outside -max 900 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_output_delay {*}$fabric_outside -max 900 [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {hreadyout hresp hrdata*}]

# West edge, scan chain ends
# Every chain begins and ends on a core_clk register, so both ends are timed
# to core_clk.
set_input_delay {*}$core_outside -max 200 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 200 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
