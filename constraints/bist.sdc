# Memory BIST mode at core speed

create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
# 3% of 6.25 ns would be 0.1875 ns. We keep the 0.215 ns floor of the 140 MHz grade
# (3.4% here), which is the stricter figure.
set_clock_uncertainty -setup 0.215 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# Scan and the reset bypass are off while the BIST runs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# bist_en is a static mode pin, held high for the whole BIST run.
set_case_analysis 1 [get_ports bist_en]

source constraints/common.sdc
source constraints/core_ports.sdc
