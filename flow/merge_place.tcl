# Merge cones and falling-edge launch registers at their macro's pin edge
#
# The read-modify-write must reach B_DIN within the cycle, and the falling-edge
# registers have half a cycle into the macro. Global placement spreads both along the
# channel, so each cell of a bank's merge cone, and each falling-edge register that
# drives a macro pin, is moved into a strip in front of its macro's pins before the
# placement is legalized. Sourced by flow/detail_place.tcl after legalization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Driver of a net, or "" for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_register {inst} {
    [$inst getMaster] isSequential
}

# Combinational cells in the fan-in of the given pins, up to registers, ports and
# nets that fan out beyond the cone (shared buffers and mode pins)
proc fanin_cone {iterms} {
    set cone [dict create]
    set pending {}
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            lappend pending [list [$iterm getNet] 0]
        }
    }
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {$depth >= $::merge_cone_levels || [llength [$net getITerms]] > $::merge_cone_fanout + 1} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [dict exists $cone [$driver getName]] || [is_register $driver] ||
            [[$driver getMaster] isBlock] || [$driver isFixed]} {
            continue
        }
        dict set cone [$driver getName] $driver
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                lappend pending [list [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    dict values $cone
}

# Register behind a pin, through buffers and inverters only
proc launch_register {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[is_register $driver]} {
            return $driver
        }
        set cell [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
            return ""
        }
        set net [[lindex [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0] getNet]
    }
    return ""
}

# Strip in front of a set of macro pins: their extent along the edge, and a depth into
# the channel that the pins face
proc pin_strip {macro iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set macro_box [$macro getBBox]
    set pin_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set depth [expr {round($::merge_strip_depth * $::dbu)}]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set y0 [expr {[$macro_box yMin] - $depth}]
        set y1 [$macro_box yMin]
    } else {
        set y0 [$macro_box yMax]
        set y1 [expr {[$macro_box yMax] + $depth}]
    }
    list [tcl::mathfunc::min {*}$xs] $y0 [tcl::mathfunc::max {*}$xs] $y1
}

# Nearest point of a box, less the cell's size
proc move_into {inst box} {
    lassign $box x0 y0 x1 y1
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x1 [expr {$x1 - [$master getWidth]}]
    set y1 [expr {$y1 - [$master getHeight]}]
    set new_x [expr {min(max($x, $x0), $x1)}]
    set new_y [expr {min(max($y, $y0), $y1)}]
    if {$new_x == $x && $new_y == $y} {
        return 0
    }
    $inst setLocation $new_x $new_y
    return [expr {abs($new_x - $x) + abs($new_y - $y)}]
}

set moved_cells 0
set moved_registers 0
set distance 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set data_pins {}
    set launch_pins {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
        }
        set name [[$iterm getMTerm] getName]
        if {[string match *CLK $name]} {
            continue
        }
        if {[string match B_DIN* $name]} {
            lappend data_pins $iterm
        } else {
            lappend launch_pins $iterm
        }
    }
    if {![llength $data_pins]} {
        continue
    }
    set strip [pin_strip $macro [concat $data_pins $launch_pins]]
    set cone [fanin_cone $data_pins]
    foreach inst $cone {
        set step [move_into $inst $strip]
        if {$step} {
            incr moved_cells
            incr distance $step
        }
    }
    foreach iterm $launch_pins {
        set register [launch_register $iterm]
        if {$register ne "" && [string match {*_DFF_N*} [$register getName]] && ![$register isFixed]} {
            if {[move_into $register $strip]} {
                incr moved_registers
            }
        }
    }
    puts [format "merge place: %s, %d cone cells, strip %.0f %.0f %.0f %.0f um" [$macro getName] [llength $cone] \
        {*}[lmap value $strip { expr {$value / double($dbu)} }]]
}
puts [format "merge place: %d cone cells moved %.0f um in all, %d falling-edge registers moved" \
    $moved_cells [expr {$distance / double($dbu)}] $moved_registers]
