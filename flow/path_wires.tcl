# One setup path of the final layout, stage by stage, with the routed wire of each
# stage's net: timed once on the extracted wires and once on pin loads alone, so that
# the share of the wires in the path's delay can be read off.
#   FLOW_DIR   layout folder with final.odb
#   SPEF       extracted wires of the slow corner, or none for pin loads alone
#   LABEL      name of the timing in each printed line
#   PATH_FROM  the launch register's clock pin, PATH_TO  the capture pin
#   MODE       constraints/MODE.sdc (func by default)
source flow/settings.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
foreach name {SPEF PATH_FROM PATH_TO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "path_wires: $name is not set"
    }
}
set spef $::env(SPEF)
if {$spef ne "none" && ![file exists $spef]} {
    error "path_wires: no SPEF at $spef"
}
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : ($spef eq "none" ? "pins" : "extracted")}]
define_corners slow
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set block [ord::get_db_block]

# Routed length of a net's wiring, in um, from the database's wire
proc routed_length {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "path_wires: no net $name in the database"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    expr {[$wire getLength] / double([$::block getDefUnits])}
}

# The stages of the path: one row a driving pin, with its net's load, the delay from
# the previous driver's output to this one, and its arrival. The launch register's
# clock pin starts the data path.
proc path_stages {} {
    set from [get_pins $::env(PATH_FROM)]
    set to [get_pins $::env(PATH_TO)]
    set ends [find_timing_paths -path_delay max -from $from -to $to]
    if {[llength $ends] != 1} {
        error "path_wires: [llength $ends] paths from $::env(PATH_FROM) to $::env(PATH_TO)"
    }
    set end [lindex $ends 0]
    with_output_to_variable text {
        report_checks -path_delay max -from $from -to $to -fields {input_pin cap fanout} -digits 4
    }
    set stages {}
    set in_data 0
    set wire_delay 0.0
    foreach line [split $text \n] {
        # Data path lines end in a pin and its cell. The clock network's lines come
        # first, and the data path starts at PATH_FROM, the launch register's clock pin.
        if {![regexp {^\s*(.*?)\s+([0-9.-]+)\s+([0-9.-]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> head delay time pin cell]} {
            if {[regexp {data arrival time} $line]} {
                break
            }
            continue
        }
        set fields [regexp -all -inline {\S+} $head]
        set cap ""
        set fanout ""
        if {[llength $fields] == 2} {
            lassign $fields fanout cap
        } elseif {[llength $fields] != 0} {
            error "path_wires: unparsed line: $line"
        }
        if {$pin eq $::env(PATH_FROM)} {
            set in_data 1
            set previous [list $pin $time]
            continue
        }
        if {!$in_data} {
            continue
        }
        if {$cap ne ""} {
            set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            lappend stages [list $pin $cell $net $fanout $cap $time [expr {$time - [lindex $previous 1]}] \
                [routed_length $net]]
            set previous [list $pin $time]
        } else {
            # An input pin's delay is the wire's, from its driver
            set wire_delay [expr {$wire_delay + $delay}]
            set last [list $pin $cell $time]
        }
    }
    if {![llength $stages] || ![info exists last]} {
        error "path_wires: no data path found in the report"
    }
    list [sta::time_sta_ui [$end slack]] $stages $last $wire_delay
}

proc report_stages {label} {
    lassign [path_stages] slack stages last wire_delay
    set first [lindex $stages 0]
    puts [format "path_wires %s: slack %.4f ns, %d driving pins" $label $slack [llength $stages]]
    set q_time [lindex $first 5]
    foreach stage $stages {
        lassign $stage pin cell net fanout cap time delay length
        puts [format "path_wires %s: %-44s %-20s fanout %2s load %6.1f fF wire %7.1f um delay %.4f ns arrival %.4f ns" \
            $label $pin $cell $fanout [expr {$cap * 1000.0}] $length $delay $time]
    }
    lassign $last pin cell time
    puts [format "path_wires %s: %-44s %-20s delay %.4f ns arrival %.4f ns" $label $pin $cell \
        [expr {$time - [lindex [lindex $stages end] 5]}] $time]
    puts [format "path_wires %s: first driver to capture pin %.4f ns, %.4f ns of it along the wires to the input pins" \
        $label [expr {$time - $q_time}] $wire_delay]
}

if {$spef ne "none"} {
    read_spef $spef
}
report_stages $label
