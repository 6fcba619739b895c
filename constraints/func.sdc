# Functional mode

create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.215 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# Scan and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# Memory BIST is a static mode and stays off here.
set_case_analysis 0 [get_ports bist_en]

source constraints/common.sdc
source constraints/core_ports.sdc
