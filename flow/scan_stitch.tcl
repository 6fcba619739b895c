# Scan chains stitched by location: eight on clk, one on pclk
source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/5_spares.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_masters [dict values $scan_swap]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock source and edge of a clock pin, through buffers, inverters and clock gates
proc clock_of {net} {
    set inverted 0
    while {1} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $inverted]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none $inverted]
        }
        set cell [[[$driver getInst] getMaster] getName]
        switch -glob $cell {
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set pin A
            }
            sg13g2_buf_* {
                set pin A
            }
            sg13g2_*lgcp_* {
                set pin CLK
            }
            default {
                return [list $cell $inverted]
            }
        }
        set net [[[$driver getInst] findITerm $pin] getNet]
    }
}

# A flop whose data comes straight from another flop, a tie cell or a port (a
# synchronizer's first stage among them) must not end a chain, so that no scan
# output hangs on a synchronizer.
proc may_end_chain {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [[[$driver getInst] getMaster] getName]
        switch -glob $cell {
            sg13g2_buf_* - sg13g2_inv_* {
                set net [[[$driver getInst] findITerm A] getNet]
            }
            sg13g2_tie* - sg13g2_*df* {
                return 0
            }
            default {
                return 1
            }
        }
    }
    return 0
}

# A flop whose reset pin is tied off, through any buffers, keeps unknown data after
# reset. Such a flop does not end a chain, so that every scan output is known once
# the resets have acted, also in functional mode.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [[[$driver getInst] getMaster] getName]
        switch -glob $cell {
            sg13g2_buf_* - sg13g2_inv_* {
                set net [[[$driver getInst] findITerm A] getNet]
            }
            sg13g2_tie* {
                return 0
            }
            default {
                return 1
            }
        }
    }
    return 0
}

# Flops by clock and edge
set flops [dict create clk {} pclk {}]
set falling [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    lassign [clock_of [[$inst findITerm CLK] getNet]] source inverted
    if {$source ni {clk pclk}} {
        error "[$inst getName] is clocked from $source, not from clk or pclk"
    }
    dict lappend flops $source $inst
    dict set falling $inst $inverted
}

# Order along a serpentine of horizontal bands from south to north
set band [expr {50.0 * $dbu}]
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    return [lmap item [lsort -integer -index 0 $sorted] { lindex $item 2 }]
}

proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "the design has no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $term connect $net
    }
    return $net
}

# Removes cells left driving nothing once a scan output is taken off its tie
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        remove_dangling $input
    }
}

set report [open $build_dir/scan_chains.txt w]
set chain_index 0
foreach {clock count} [list clk $clk_chains pclk $pclk_chains] {
    set ordered [serpentine [dict get $flops $clock] $band]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set segment [lrange $ordered $first $last]

        # Falling-edge flops lead, so that each shift moves every bit exactly once.
        set head {}
        set tail {}
        foreach inst $segment {
            if {[dict get $falling $inst]} {
                lappend head $inst
            } else {
                lappend tail $inst
            }
        }
        set chain [concat $head $tail]

        # The rising-edge flop with a reset nearest the end that may end a chain moves
        # to the end.
        set end [expr {[llength $chain] - 1}]
        while {$end >= [llength $head] && !([may_end_chain [lindex $chain $end]] && [has_reset [lindex $chain $end]])} {
            incr end -1
        }
        if {$end < [llength $head]} {
            error "chain $chain_index has no rising-edge flop that may end it"
        }
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

        set previous [port_net "scan_in\[$chain_index\]"]
        foreach inst $chain {
            set iterm [$inst findITerm SCD]
            $iterm disconnect
            $iterm connect $previous
            set previous [q_net $inst]
        }
        set out_term [$block findBTerm "scan_out\[$chain_index\]"]
        set old [$out_term getNet]
        if {$old ne "NULL"} {
            $out_term disconnect
            remove_dangling $old
        }
        $out_term connect $previous

        puts [format "scan: chain %d on %s, %d flops, %d falling-edge at the head" \
            $chain_index $clock [llength $chain] [llength $head]]
        puts $report "chain $chain_index $clock [llength $chain] [llength $head]"
        foreach inst $chain {
            puts $report "  [$inst getName]"
        }
        incr chain_index
    }
}
close $report

write_db $build_dir/6_scan.odb
write_def $build_dir/6_scan.def
write_verilog $build_dir/6_scan.v
