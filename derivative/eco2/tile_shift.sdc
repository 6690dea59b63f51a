# Scan shift mode of the tile bc_lane_pair in release 2.1.1 (times in ps,
# capacitances in fF)

# Clock
# The tester's 200 MHz clock reaches core_clk through the top's tree.
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test control
# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source derivative/eco2/tile_interface.sdc
