# Scan shift mode of antshrike_bc (times in ps, capacitances in fF)

# Clocks
# The tester drives both clock ports from one 200 MHz clock, so core_clk and
# hclk are timed together here and the chains cross between them through
# lockup latches.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# The tester holds scan_en and test_mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds core_rst_n high during shift, because test_mode hands it
# straight to the core logic as its reset.
set_case_analysis 1 [get_ports core_rst_n]

source constraints/interface.sdc
