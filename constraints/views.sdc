# Timing models of the routed block

create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]

# No driving cell, load or mode pin is set here. A driving cell on clk would be counted
# into every arc of the model, the tables take the top's own slews and loads, and with
# the mode pins free the arcs cover the func, bist and shift modes together.

# On-chip variation as signed off. The arcs carry it already, so the top must not
# derate this cell again.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
