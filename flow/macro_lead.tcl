# Clock lead of each macro over its bank's registers, and the slack of the path classes
# that the lead moves, on a final layout's extracted wires
source flow/settings.tcl
source flow/route_settings.tcl
source flow/clock_network.tcl

proc fail {message} {
    puts stderr "macro_lead: $message"
    exit 1
}

foreach name {LAYOUT_DIR REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout_dir $::env(LAYOUT_DIR)
foreach file [list $layout_dir/final.odb $layout_dir/final.spef] {
    if {![file exists $file]} {
        fail "no $file, run the finish stage first"
    }
}

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $layout_dir/final.odb
set_mode func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc -mode bist constraints/bist.sdc
define_scene bist_slow -mode bist -liberty $slow_libs
define_scene bist_fast -mode bist -liberty $fast_libs
source flow/parasitics.tcl
read_scaled_parasitics $layout_dir/final
set_mode func
read_sdc constraints/func.sdc
read_sdc -mode bist constraints/bist.sdc

# Worst slack of paths of one kind, over both modes
proc worst {kind scenes args} {
    set slack ""
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay $kind -scenes $scene {*}$args -group_path_count 1 -endpoint_path_count 1] {
            set value [get_property $path slack]
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
    }
    expr {$slack eq "" ? "none" : [format %.3f $slack]}
}

set macros [get_cells -hierarchical *u_sram.u_macro]
if {[llength $macros] != 16} {
    fail "[llength $macros] macros found, 16 expected"
}
set lead_slow [macro_clock_advance $macros slow]
set lead_fast [macro_clock_advance $macros fast]
set report [open $::env(REPORT) w]
puts $report [format "%-24s %9s %9s %7s %7s %7s %8s" macro lead_slow lead_fast merge launch read hold_in]
foreach macro [lsort -dictionary [lmap cell $macros { get_full_name $cell }]] {
    set inputs [get_pins $macro/* -filter "direction == input && is_clock == 0"]
    set launch_pins [get_pins [lsearch -all -inline -not [lmap pin $inputs { get_full_name $pin }] *B_DIN*]]
    set line [format "%-24s %9.3f %9.3f %7s %7s %7s %8s" $macro \
        [dict get $lead_slow $macro] [dict get $lead_fast $macro] \
        [worst max {slow bist_slow} -to [get_pins $macro/B_DIN*]] \
        [worst max {slow bist_slow} -to $launch_pins] \
        [worst max {slow bist_slow} -from [get_cells $macro]] \
        [worst min {fast bist_fast} -to $inputs]]
    puts $line
    puts $report $line
}
close $report
