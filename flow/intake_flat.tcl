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

# Worst slack of each signal port
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} {
        continue
    }
    puts $channel "port $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
close $channel
puts "intake flat $mode $corner: [llength [concat [all_inputs] [all_outputs]]] ports"
