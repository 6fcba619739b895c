# Clock figures of a stage, per clock and corner
source flow/settings.tcl
source flow/route_settings.tcl
source flow/clock_network.tcl

set stage $::env(STAGE)
define_corners slow typical fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $typical_libs { read_liberty -corner typical $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/parasitics.tcl

# Extracted wires where the stage has its SPEF, placement estimates before routing,
# each at the corner's capacitance scale
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
    read_scaled_parasitics $build_dir/$stage
    set wires "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set wires "placement estimates"
}
puts "clock report $stage: wires from $wires"

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low $high [expr {$high - $low}]
}

set hold_cells [llength [get_cells -quiet hold*]]
foreach clock {clk pclk} {
    set sinks [clock_sinks_by_level $clock]
    if {![dict size $sinks]} {
        error "no sinks found on $clock"
    }
    set nets [llength [clock_nets_above_leaf $clock]]

    # Levels: cells of the clock network between the port and a sink
    set register_levels {}
    set macro_levels {}
    set register_pins {}
    set macro_pins {}
    dict for {name level} $sinks {
        set pin [get_pins $name]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
            lappend macro_levels $level
            lappend macro_pins $pin
        } else {
            lappend register_levels $level
            lappend register_pins $pin
        }
    }
    lassign [spread $register_levels] low high
    set line [format "clock report %s %s: %d registers at %d to %d levels" $stage $clock [llength $register_pins] $low $high]
    if {[llength $macro_pins]} {
        lassign [spread $macro_levels] macro_low macro_high
        append line [format ", %d macro clock pins at %d to %d levels" [llength $macro_pins] $macro_low $macro_high]
    }
    puts "$line, $nets nets above the leaf level"

    # Insertion and skew at the registers and at the macros
    foreach corner {slow fast} {
        lassign [spread [lmap pin $register_pins { clock_insertion $pin $corner $clock }]] low high skew
        set line [format "clock report %s %s %s: insertion at the registers %.3f to %.3f ns, skew %.3f ns" \
            $stage $clock $corner $low $high $skew]
        if {[llength $macro_pins]} {
            lassign [spread [lmap pin $macro_pins { clock_insertion $pin $corner $clock }]] low high skew
            append line [format ", at the macros %.3f to %.3f ns, skew %.3f ns" $low $high $skew]
        }
        puts $line
    }
}

# Macro clock advance over the registers of its own bank
set macros [get_cells -filter "ref_name == $sram_master" *]
foreach corner {slow fast} {
    set advances [dict values [macro_clock_advance $macros $corner]]
    puts [format "clock report %s %s: macro clock advance %.3f to %.3f ns" $stage $corner \
        [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}

# Largest slew at a clock pin
set clock_pins [get_pins -of_objects [get_cells -filter "is_sequential == 1 || is_macro == 1" *] -filter "is_clock == 1"]
foreach corner {slow typical} {
    set worst 0.0
    foreach pin $clock_pins {
        with_output_to_variable text { report_slews -scenes $corner -digits 4 $pin }
        set values [regexp -all -inline {[0-9]+\.[0-9]+} [lrange $text 1 end]]
        if {![llength $values]} {
            error "no slew reported at [get_full_name $pin]"
        }
        set slew [tcl::mathfunc::max {*}$values]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "clock report %s %s: largest clock pin slew %.3f ns at %s" $stage $corner $worst $worst_pin]
}

# Clock power at the typical corner
# Both clocks run at their full rate with every clock gate open, and data nets keep the
# timer's default activity, so the clock figure is an upper bound for the workload.
with_output_to_variable text { report_power -corner typical -digits 4 }
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage clock_total] ||
    ![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    puts $text
    error "the power report has no Clock or Total row"
}
puts [format "clock report %s typical: clock network %.2f mW of %.2f mW, clocks at full rate" $stage \
    [expr {1000.0 * $clock_total}] [expr {1000.0 * $total}]]
puts "clock report $stage: $hold_cells hold cells"
