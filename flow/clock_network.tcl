# Clock network helpers: nets above the leaf level, arrivals, macro clock advance

# A net is traced on through buffers, inverters and clock gates. A leaf net drives
# register or macro clock pins only, and every other net of the network is above
# the leaf level, including a net that drives both cells of the tree and sinks.
proc clock_nets_above_leaf {ports} {
    set block [ord::get_db_block]
    set pending {}
    foreach port $ports {
        set term [$block findBTerm $port]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "clock port $port has no net"
        }
        lappend pending [$term getNet]
    }
    set above {}
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set passes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell] &&
                !([string match sg13g2_*lgcp_* $cell] && $pin eq "CLK")} {
                continue
            }
            incr passes
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$passes} {
            lappend above $net
        }
    }
    return $above
}

# Middle of the early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin scene {clock clk}} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]*\[0-9\]):(-?\[0-9.\]*\[0-9\])" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Clock latency at a register or macro clock pin, from the rising edge at the port or,
# behind the inverter of the falling-edge registers, from the falling edge
proc clock_insertion {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    foreach {edge offset} [list {\^} 0.0 v [expr {[get_property [get_clocks $clock] period] / 2.0}]] {
        if {[regexp "\\($clock $edge\\) r (-?\[0-9.\]*\[0-9\]):(-?\[0-9.\]*\[0-9\])" $text -> early late]} {
            return [expr {($early + $late) / 2.0 - $offset}]
        }
    }
    error "no clock arrival of $clock at [get_full_name $pin]"
}

# How far each macro's B_CLK is ahead of the mean arrival at the registers of its
# own bank, as a dict of macro name and advance in ns
proc macro_clock_advance {macros scene} {
    set advances [dict create]
    foreach macro $macros {
        set name [get_full_name $macro]
        if {![regexp {^(u_bank\[[0-9]+\])} $name -> bank]} {
            error "macro $name is outside a bank"
        }
        set times {}
        foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == 1" $bank.*] -filter "is_clock == 1"] {
            if {![catch { clock_arrival $pin $scene } time]} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            error "no register arrivals found in $bank"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set advances $name [expr {$mean - [clock_arrival [get_pins $name/B_CLK] $scene]}]
    }
    return $advances
}

# Register and macro clock pins of a clock, as a dict of pin name and level, the level
# being the count of buffers, inverters and clock gates between the port and the pin
proc clock_sinks_by_level {port} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "clock port $port has no net"
    }
    set sinks [dict create]
    set pending [list [list [$term getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell] ||
                ([string match sg13g2_*lgcp_* $cell] && $pin eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$level + 1}]]
                    }
                }
            } elseif {[$iterm isClocked] || ([$master isBlock] && [string match *CLK $pin])} {
                dict set sinks [get_full_name [sta::db_to_sta_pin $iterm]] $level
            }
        }
    }
    return $sinks
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc clock_registers_below {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell] ||
                ([string match sg13g2_*lgcp_* $cell] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[$iterm isClocked]} {
                lappend registers [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $registers
}

# Setup reserve at the registers of the units where metal-only changes land, added to
# their own clock's setup uncertainty; a reserve of 0 gives the clock's own back.
proc set_unit_reserve {reserve} {
    set by_clock [dict create]
    foreach unit $::reserved_units {
        set registers [get_cells -quiet -filter "is_sequential == 1" ${unit}.*]
        foreach pin [get_pins -quiet -of_objects $registers -filter "is_clock == 1"] {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] == 1} {
                dict lappend by_clock [get_name $clocks] $pin
            }
        }
    }
    dict for {clock pins} $by_clock {
        set_clock_uncertainty -setup [expr {[dict get $::clock_setup_uncertainty $clock] + $reserve}] $pins
    }
}

# Setup reserve at every clock gate's enable, added to its clock's setup uncertainty
# at the gate's clock pin; a reserve of 0 gives the clock's own uncertainty back. A
# pin's uncertainty holds for the clock network behind it as well, so each gate's
# output gets its clock's own uncertainty: without that, every register behind a gate
# took the reserve too, and the repairs spent their moves on paths that need none.
proc set_enable_reserve {reserve} {
    set pclk_pins {}
    foreach pattern $::pclk_gates {
        lappend pclk_pins {*}[get_pins -quiet ${pattern}u_cell/CLK]
    }
    set clk_pins [lmap pin [get_pins *u_cell/CLK] { expr {$pin in $pclk_pins ? [continue] : $pin} }]
    set pclk_outputs [get_pins -quiet -of_objects [get_cells -of_objects $pclk_pins] -filter "direction == output"]
    set clk_outputs [get_pins -quiet -of_objects [get_cells -of_objects $clk_pins] -filter "direction == output"]
    set_clock_uncertainty -setup [expr {[dict get $::clock_setup_uncertainty clk] + $reserve}] $clk_pins
    set_clock_uncertainty -setup [dict get $::clock_setup_uncertainty clk] $clk_outputs
    if {[llength $pclk_pins]} {
        set_clock_uncertainty -setup [expr {[dict get $::clock_setup_uncertainty pclk] + $reserve}] $pclk_pins
        set_clock_uncertainty -setup [dict get $::clock_setup_uncertainty pclk] $pclk_outputs
    }
}
