# Functional mode of antshrike_bc (times in ps, capacitances in fF)

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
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
# core_rst_n has no clock and enters the two-stage synchronizer on both
# edges, so its arrival is bounded rather than timed to a clock edge.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold on the same asynchronous input has no meaning, see the bound above.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and hclk
# The two clocks are asynchronous. Every path from hclk ends at the first
# stage of a core synchronizer or at a word that the core reads two core_clk
# edges after the synchronized request, so it is bounded to two core periods.
# That also covers hresetn, which arrives late in the hclk cycle.
set_max_delay 1818 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Paths from core_clk end at hclk synchronizers, at words read two hclk
# edges after their acknowledge, or at the done flag and response word that
# the slave reads on the synchronized core reset, more than one hclk period
# after their last change, so one core period is a safe bound.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold between asynchronous clocks is not defined, the bounds above stay.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Same reason as above, in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
