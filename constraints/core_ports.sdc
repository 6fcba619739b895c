# Port budgets at core speed, shared by the functional and BIST modes

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# Hit lanes
set hit_inputs [get_ports {hit_data[*] hit_valid[*] hit_bx[*] hit_eoe}]
set_input_delay {*}$core_side -max 2.9 $hit_inputs
set_input_delay {*}$core_side -min 0.0 $hit_inputs

# Trigger word
set trigger_outputs [get_ports {trig_word[*] trig_valid}]
set_output_delay {*}$core_side -max 3.2 $trigger_outputs
set_output_delay {*}$core_side -min 0.0 $trigger_outputs

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_side -max 10.0 $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs
set_output_delay {*}$apb_side -max 10.0 $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs

# BIST handshake, 40% of the core period
set_input_delay {*}$core_side -max 2.5 [get_ports bist_start]
set_input_delay {*}$core_side -min 0.0 [get_ports bist_start]
set_output_delay {*}$core_side -max 2.5 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_side -min 0.0 [get_ports {bist_done bist_fail}]

# Scan ports, 40% of the period of the chain's clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 2.5 $core_scan_in
set_input_delay {*}$core_side -min 0.0 $core_scan_in
set_output_delay {*}$core_side -max 2.5 $core_scan_out
set_output_delay {*}$core_side -min 0.0 $core_scan_out
set_input_delay {*}$apb_side -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_side -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {scan_out[8]}]

# scan_en is held low in this mode, so no flop takes its scan input and scan_in
# reaches no register. Only the half-cycle setup into the falling-edge flops at the
# chain heads is cut. The shift mode times it at the tester period, and hold stays.
set_false_path -setup -from $core_scan_in -fall_to [get_clocks clk]

# Resets
# Both resets assert asynchronously and are released through their own synchronizers,
# so they carry no port delay. The bound keeps the assertion within one core period.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Removal is checked at the synchronizer outputs, not at the raw reset pins.
set_false_path -hold -from [get_ports {rst_n presetn}]
