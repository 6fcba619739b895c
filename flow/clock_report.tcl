# Clock tree figures of a stage: slew at the clock pins, skew, macro clock advance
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
if {[info exists ::env(ROUTED)]} {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $build_dir/${stage}_clock.spef
    read_spef $build_dir/${stage}_clock.spef
} elseif {[info exists ::env(GLOBAL_ROUTED)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Slew at every register and macro clock pin
set clock_pins [get_pins -of_objects [get_cells -filter "is_sequential == 1 || is_macro == 1" *] -filter "is_clock == 1"]
if {![llength $clock_pins]} {
    error "no clock pins found"
}
foreach corner {typical slow} {
    set worst 0.0
    set worst_pin ""
    foreach pin $clock_pins {
        with_output_to_variable text { report_slews -scenes $corner -digits 4 $pin }
        set slew [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} [lrange $text 1 end]]]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "clock %s %s: largest clock pin slew %.0f ps at %s" $stage $corner [expr {1000.0 * $worst}] $worst_pin]
}

# Spread of the arrivals at the registers, clock gates and macros left out. The timer's
# own skew report also counts the clock gates, which the tree feeds early on purpose.
set registers [get_cells -filter "is_sequential == 1 && is_macro == 0" *]
set registers [lmap cell $registers { expr {[string match *lgcp* [get_property $cell ref_name]] ? [continue] : $cell} }]
foreach clock {clk pclk} {
    foreach corner {slow fast} {
        set times {}
        foreach pin [get_pins -of_objects $registers -filter "is_clock == 1"] {
            if {![catch { clock_arrival $pin $corner $clock } time]} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            error "no register arrivals found for $clock"
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "clock %s %s %s: %d registers, arrival %.3f to %.3f ns, spread %.3f ns" $stage $clock $corner \
            [llength $times] $low $high [expr {$high - $low}]]
    }
}

# Macro clock advance over the registers of its own bank
set macros [get_cells -filter "ref_name == $sram_master" *]
foreach corner {slow fast} {
    set advances [macro_clock_advance $macros $corner]
    dict for {name advance} $advances {
        puts [format "clock %s %s: %-26s clock %.3f ns ahead of its bank registers" $stage $corner $name $advance]
    }
    puts [format "clock %s %s: macro clock advance %.3f to %.3f ns" $stage $corner \
        [tcl::mathfunc::min {*}[dict values $advances]] [tcl::mathfunc::max {*}[dict values $advances]]]
}
