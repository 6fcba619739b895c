# Scan shift mode, both clocks driven by the tester at 25 MHz

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# Scan enable and the reset bypass stay on for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The memory BIST is off during scan.
set_case_analysis 0 [get_ports bist_en]
# Both resets stay released for the whole shift, since the bypass would clear every
# chain. Without this the bypass makes rst_n a path into the pclk flops, which the
# crossing bound of one core period can never meet from a 16 ns input budget.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

source constraints/common.sdc

# Port budgets, 40% of the tester period
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

set core_inputs [get_ports {
    hit_data[*] hit_valid[*] hit_bx[*] hit_eoe rst_n bist_start bist_en scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set core_outputs [get_ports {
    trig_word[*] trig_valid bist_done bist_fail
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]
set_input_delay {*}$core_side -max 16.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max 16.0 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] presetn scan_in[8]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[8]}]
set_input_delay {*}$apb_side -max 16.0 $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs
set_output_delay {*}$apb_side -max 16.0 $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs
