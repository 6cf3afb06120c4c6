# Functional mode clocks (ps, fF)

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 33 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold test_mode low so that the reset synchronizers, not the raw reset ports,
# drive the design's resets; the raw ports reach the registers only in test.
set_case_analysis 0 [get_ports test_mode]
