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

# Hold cells by cause
# Each hold cell is traced forward to the nearest register, macro or output port that
# it delays, and back to the nearest one that launches the path. A register stands for
# its branch: the trunk net above it, or the falling-edge tree.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]}
}

proc branch_of {inst} {
    set iterm [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isClocked] ? $iterm : [continue]} }] 0]
    if {$iterm eq ""} {
        return "unclocked"
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::branch_cache $name]} {
            return [dict get $::branch_cache $name]
        }
        if {[regexp {^(clk_(?:channel|west|east|south|macros)_[0-9a-z_]*?)(?:_[0-9]+)?$} $name -> branch] ||
            [string match pclk_branch* $name]} {
            set branch [expr {[string match pclk* $name] ? "pclk" : $branch}]
            dict set ::branch_cache $name $branch
            return $branch
        }
        set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] ? "port" : "unknown"}]
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $cell]} {
            dict set ::branch_cache $name "falling"
            return "falling"
        }
        set input [lindex [lmap term [[$driver getInst] getITerms] {
            expr {[$term isInputSignal] && ([[$term getMTerm] getName] in {A CLK}) ? $term : [continue]}
        }] 0]
        if {$input eq ""} {
            return "unknown"
        }
        set net [$input getNet]
    }
    return "unknown"
}

proc nearest {start direction} {
    set pending [list $start]
    set seen [dict create]
    while {[llength $pending] && [dict size $seen] < 400} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {($direction eq "forward") == ([$bterm getIoType] eq "OUTPUT")} {
                    return [list port [$bterm getName]]
                }
            }
        }
        foreach iterm [$net getITerms] {
            set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$wanted} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                return [list register $inst [[$iterm getMTerm] getName]]
            }
            foreach other [$inst getITerms] {
                if {($direction eq "forward" && [$other isOutputSignal]) || ($direction ne "forward" && [$other isInputSignal])} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return {none}
}

set ::branch_cache [dict create]
set pairs [dict create]
set causes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    set input [lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    set end [nearest [$output getNet] forward]
    set start [nearest [$input getNet] backward]
    switch [lindex $end 0] {
        port { set capture "output port" }
        register {
            set end_inst [lindex $end 1]
            set pin [lindex $end 2]
            if {[[$end_inst getMaster] isBlock]} {
                set capture "macro"
            } elseif {$pin eq "SCD"} {
                set capture "scan input"
            } elseif {$pin eq "RESET_B"} {
                set capture "reset"
            } elseif {[string match sg13g2_*lgcp* [[$end_inst getMaster] getName]]} {
                set capture "clock gate"
            } else {
                set capture "[branch_of $end_inst] register"
            }
        }
        default { set capture "unknown" }
    }
    switch [lindex $start 0] {
        port { set launch "input port" }
        register {
            set start_inst [lindex $start 1]
            set launch [expr {[[$start_inst getMaster] isBlock] ? "macro" : "[branch_of $start_inst] register"}]
        }
        default { set launch "unknown" }
    }
    # Collapse the pairs into classes
    if {$capture eq "scan input"} {
        set capture_branch [branch_of [lindex $end 1]]
        set class [expr {$launch eq "$capture_branch register" ? "scan chain, within one branch" : "scan chain, between branches"}]
    } elseif {$launch eq "input port"} {
        set class "input port to register"
    } elseif {$capture eq "output port"} {
        set class "register to output port"
    } elseif {$capture eq "macro"} {
        set class "[expr {[string match falling* $launch] ? {falling} : {rising}}] register to macro"
    } elseif {$launch eq $capture} {
        set class "within one branch"
    } elseif {[string match falling* $launch] || [string match falling* $capture]} {
        set class "between the falling-edge tree and a branch"
    } elseif {[string match pclk* $launch] || [string match pclk* $capture]} {
        set class "pclk"
    } else {
        set class "between two branches"
    }
    dict incr causes $class
    dict incr pairs [expr {$capture eq "scan input" ? "$launch -> scan input, $capture_branch" : "$launch -> $capture"}]
}
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $causes] {
    puts [format "clock report %s: hold cells %-45s %5d" $stage $class $count]
}
foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 19] {
    puts [format "clock report %s: hold cell pair %-50s %5d" $stage $pair $count]
}
