# Setup reserve of the units where metal-only changes land, and of every clock gate's
# enable, on a final layout's extracted wires at the slow corner
source flow/settings.tcl
source flow/route_settings.tcl

proc fail {message} {
    puts stderr "unit_reserve: $message"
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

# Worst setup slack of each pin under the reserve plus 0.5 ns, in both modes
proc worst_by_pin {pins} {
    set worst [dict create]
    foreach scene {slow bist_slow} {
        foreach path [find_timing_paths -path_delay max -to $pins -scenes $scene -slack_max [expr {$::reserve + 0.5}] \
            -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
            }
        }
    }
    return $worst
}

# RESERVE gives a larger reserve for the check's failing run.
set reserve [expr {[info exists ::env(RESERVE)] ? $::env(RESERVE) : $setup_reserve}]
set report [open $::env(REPORT) w]
set failures 0

# Units, by their registers' data, scan and reset pins
foreach unit $reserved_units {
    set registers [get_cells -quiet -filter "is_sequential == 1" ${unit}.*]
    if {![llength $registers]} {
        fail "no registers in $unit"
    }
    set pins [get_pins -of_objects $registers -filter "direction == input && is_clock == 0"]
    set worst [worst_by_pin $pins]
    set slack [expr {[dict size $worst] ? [tcl::mathfunc::min {*}[dict values $worst]] : "none"}]
    set verdict [expr {$slack eq "none" || $slack >= $reserve ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        incr failures
    }
    if {$slack eq "none"} {
        set shown "over [expr {$reserve + 0.5}]"
    } else {
        set shown [format %.3f $slack]
    }
    set line [format "unit_reserve %-14s %5d registers, worst setup %s ns, reserve %.3f ns: %s" $unit [llength $registers] \
        $shown $reserve $verdict]
    puts $line
    puts $report $line
}

# Clock gate enables, one line for each that keeps less than 0.5 ns over the reserve
set gates [get_pins *u_cell/GATE]
set worst [worst_by_pin $gates]
set below 0
foreach {pin slack} [lsort -stride 2 -index 1 -real $worst] {
    set verdict [expr {$slack >= $reserve ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        incr failures
        incr below
    }
    puts $report [format "unit_reserve gate %s: setup %.3f ns, %s" $pin $slack $verdict]
}
set slack [expr {[dict size $worst] ? [format %.3f [tcl::mathfunc::min {*}[dict values $worst]]] : "over [expr {$reserve + 0.5}]"}]
set line [format "unit_reserve clock gates     %5d enables, worst setup %s ns, %d below the reserve of %.3f ns: %s" \
    [llength $gates] $slack $below $reserve [expr {$below ? "FAIL" : "pass"}]]
puts $line
puts $report $line
close $report

if {$failures} {
    fail "$failures units or enables keep less than the reserve of $reserve ns"
}
puts "unit_reserve: every reserved unit and clock gate enable keeps $reserve ns"
