# Timing models of the routed block

create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]

# No driving cell or load is set here. A driving cell on clk would be counted into
# every arc of the model, and the tables take the top's own slews and loads.

# Mode pins as in functional mode
# The model holds the functional arcs only. With the mode pins free, the scan and
# reset bypass paths would join the arcs of ports that the functional mode times
# without them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_en]

# On-chip variation as signed off. The arcs carry it already, so the top must not
# derate this cell again.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
