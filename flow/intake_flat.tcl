# Port slacks of the routed block with its extracted parasitics, one mode and corner
source flow/settings.tcl
source flow/route_settings.tcl

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set intake_dir $::env(INTAKE_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

switch $corner {
    slow_1p08V_125C { set libs $slow_libs }
    typ_1p20V_25C { set libs $typical_libs }
    fast_1p32V_m40C { set libs $fast_libs }
    default { error "unknown corner $corner" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $views_dir/olenek_rf_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Drivers and loads of the trial top
# The top takes them from the specification's limits, which give the trigger word its
# 20 fF in func and bist only, while the block's SDC keeps it in shift too. The routed
# block is timed with the top's, so that only the model differs between the sides.
set channel [open $intake_dir/top_$mode.sdc]
set environment 0
foreach line [split [read $channel] \n] {
    if {[regexp {^set_(load|driving_cell) } $line]} {
        eval $line
        incr environment
    }
}
close $channel
if {$environment == 0} {
    error "no driver or load in $intake_dir/top_$mode.sdc"
}

# Reference arrival of each clock
# The budgets count from the register nearest the mean clock arrival. Its early and late
# arrivals are what the top adds to a budget when it times the model.
set channel [open $intake_dir/flat_${mode}_$corner.txt w]
foreach clock {clk pclk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    with_output_to_variable text {
        report_arrival -digits 6 $reference
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        puts $text
        error "no rising arrival of $clock at $reference"
    }
    puts $channel "reference $clock $early $late [get_full_name $reference]"
}

# Worst slack of each signal port, and the clock reconvergence credit of that path
# The budgets count from the reference register, so the routed block takes back the
# pessimism of the clock path that the reference register and the port's own register
# share. The model cannot, and reads worse by exactly this credit.
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} {
        continue
    }
    set direction [get_property $port direction]
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    puts $channel "port $name $direction [join $slacks]"

    # One path is reported for each path group. The credit is taken from the one
    # whose slack is the port's, within 0.1 ps, because the report sums rounded delays.
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set credits {}
    foreach delay {max min} slack $slacks {
        set credit 0
        if {$slack ne "INF"} {
            with_output_to_variable text {
                report_checks $side $port -path_delay $delay -format full -digits 6
            }
            set found 0
            foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
                if {![regexp {\n\s*(-?[0-9.]+)\s+slack \(} $path -> path_slack]} {
                    error "no slack in the $delay path $side $name"
                }
                if {abs($path_slack - $slack) > 1e-4} {
                    continue
                }
                set found 1
                if {[regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $path -> pessimism]} {
                    set credit [expr {abs($pessimism)}]
                }
                break
            }
            if {!$found} {
                error "no $delay path $side $name with the port's slack $slack"
            }
        }
        lappend credits $credit
    }
    puts $channel "credit $name [join $credits]"
}
close $channel
puts "intake flat $mode $corner: [llength [concat [all_inputs] [all_outputs]]] ports"
