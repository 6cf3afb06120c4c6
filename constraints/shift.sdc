# Scan shift clocks, 100 MHz on both domains (ps, fF)

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 33 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Shift mode selects the scan inputs of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Shift mode hands the resets to the raw ports so that the tester controls them.
set_case_analysis 1 [get_ports test_mode]
