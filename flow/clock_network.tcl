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
