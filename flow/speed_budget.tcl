# Setup endpoints of a final layout at the slow corner, functional, BIST and shift
# modes, on the extracted wires, for the speed grade's budget report (scripts/speed_budget.py)
source flow/settings.tcl
source flow/route_settings.tcl

proc fail {message} {
    puts stderr "speed_budget: $message"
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
read_sdc -mode shift constraints/shift.sdc
define_scene shift_slow -mode shift -liberty $slow_libs
source flow/parasitics.tcl
read_scaled_parasitics $layout_dir/final
set_mode func
read_sdc constraints/func.sdc
read_sdc -mode bist constraints/bist.sdc
read_sdc -mode shift constraints/shift.sdc

# Every endpoint under SLACK_MAX, one line each, with its worst path's startpoint and
# the clock arrivals at both ends
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 1.5}]
set report [open $::env(REPORT) w]
puts $report "# period [get_property [get_clocks clk] period] ns, slack below $slack_max ns"
set count 0
foreach scene {slow bist_slow shift_slow} {
    foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $slack_max \
        -group_path_count 1000000 -endpoint_path_count 1] {
        set points [get_property $path points]
        set launch [get_property [lindex $points 0] arrival]
        set data [get_property [lindex $points end] arrival]
        puts $report [join [list $scene \
            [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]] \
            [format %.4f [get_property $path slack]] \
            [format %.4f $launch] [format %.4f [expr {$data - $launch}]] \
            [get_name [get_property $path endpoint_clock]]] \t]
        incr count
    }
}
close $report
if {!$count} {
    fail "no endpoint below $slack_max ns, nothing to report"
}
puts "speed_budget: $count endpoints below $slack_max ns written to $::env(REPORT)"
