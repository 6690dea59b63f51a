# Functional mode of the tile bc_lane_pair in release 2.1.1 (times in ps,
# capacitances in fF)

# Clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test control
# The top ties scan_en low outside test.
set_case_analysis 0 [get_ports scan_en]

source derivative/eco2/tile_interface.sdc
