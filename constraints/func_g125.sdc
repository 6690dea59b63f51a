# Functional mode of the 1.25 GHz grade antshrike_bc_g125 (times in ps,
# capacitances in fF). The layout flow reads this file from synthesis to the
# ECO, and the 1.1 GHz configuration is timed on the same database with
# func.sdc.

# Clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# The system ties scan_en and test_mode low outside test, which also keeps
# the reset synchronizer in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/interface.sdc

# Core reset
# core_rst_n has no clock. Both of its edges must reach the synchronizer's
# first stage within one core period, so that the stage never sees the edge
# in two successive cycles.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold on the same asynchronous input has no meaning, see the bound above.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and hclk
# A request word is launched with its request and captured two core_clk
# edges after the request reaches the synchronizer's first stage, so a word
# that arrives within two core periods of its launch is always settled.
set_max_delay 1600 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# A response word is read two hclk edges after its acknowledge, so it has at
# least one hclk period (2000 ps) over the acknowledge. The done flag and the
# response word that the slave reads on the synchronized core reset have more
# than one hclk period over their last change, one core edge after the reset
# is asserted. One core period keeps the synchronizers' inputs short and
# stays well inside that.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold between asynchronous clocks is not defined, the bounds above stay.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Same reason as above, in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
