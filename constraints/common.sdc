# Port electrical environment, crossings and on-chip variation for every mode

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The link serializer sits across the die, so the trigger word sees twice the usual load.
set_load 0.020 [get_ports {trig_word[*] trig_valid}]

# Clock crossings
# clk and pclk are asynchronous. Every crossing goes through a two-flop synchronizer
# or a toggle handshake whose data is held until it is acknowledged, so the path is
# bounded to one core period rather than cut. The bound follows the 160 MHz period
# (6.25 ns), the tighter one, although the configuration load acts two core periods
# after its request reaches the synchronizer and 7.142 ns would also be safe.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge to check against. The bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
