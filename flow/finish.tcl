# Final views, timing on extracted wires
source flow/settings.tcl
source flow/route_settings.tcl

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/11_eco.odb
check_placement

# The views are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Timing on extracted wires, scaled for each corner
set_mode func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene shift_fast -mode shift -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
source flow/parasitics.tcl
read_extracted_parasitics $build_dir/final
# Port budgets look up the mean clock arrival when read, so on extracted wires again
set_mode func
read_sdc constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc

set macros [get_cells -filter "ref_name == $sram_master" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
foreach scene {slow fast} {
    set macro_path [lindex [find_timing_paths -path_delay min -to $macro_inputs -scenes $scene] 0]
    puts [format "finish %s: worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns, at the macros %.3f ns" \
        $scene [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [get_property $macro_path slack]]
}
puts [format "finish shift: worst setup %.3f ns, worst hold %.3f ns" [worst_slack -max -scene shift_slow] \
    [worst_slack -min -scene shift_fast]]

# Hold cells, which the repairs name hold*, in all and in the buffer chains that end
# at a macro input
set hold_cells [get_cells -quiet hold*]
set at_macros [dict create]
set pending $macro_inputs
while {[llength $pending]} {
    set load [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $load]
    if {$net eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set cell_type [get_property $cell ref_name]
        if {![string match sg13g2_dlygate* $cell_type] && ![string match sg13g2_buf_* $cell_type]} {
            continue
        }
        set name [get_full_name $cell]
        if {[string match hold* $name]} {
            dict set at_macros $name 1
        }
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
}
puts "finish: [llength $hold_cells] hold cells, [dict size $at_macros] of them at the macro inputs"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -digits 3 -fields {slew cap fanout}
report_design_area
