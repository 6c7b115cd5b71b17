# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk apb_pclk}]

# TEST CONTROLS
# Functional mode holds scan_en and test_mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
