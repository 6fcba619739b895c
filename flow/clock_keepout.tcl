# Clock cells clear of the rail stack columns, sourced by flow/cts.tcl before the rule

# A cell that drives a clock net above the leaf level, or passes its clock on, is moved
# out of the columns of rail via stacks under the TopMetal1 straps. Beside a stack the
# router cannot keep the clock rule on the wires into the cell's pins, and tapers them
# further from the pin than the rule allows.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clearance [expr {round($clock_keepout_clearance * $dbu)}]

# Stack columns
# Every rail stack has a Via2 array. A column is the x span of these arrays, over the
# height from its lowest to its highest stack.
set columns [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" ||
                ![string match via2_3_* [[$box getBlockVia] getName]]} {
                continue
            }
            set span [list [$box xMin] [$box xMax]]
            if {[dict exists $columns $span]} {
                lassign [dict get $columns $span] low high
                dict set columns $span [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
            } else {
                dict set columns $span [list [$box yMin] [$box yMax]]
            }
        }
    }
}
if {[dict size $columns] == 0} {
    error "no rail via stacks found in the grid"
}

# Clock cells
# The port buffers stay where the trunk puts them, with the input over the pin, and
# are held like the other clock cells.
set port_buffers {}
foreach port {clk pclk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        lappend port_buffers [[$iterm getInst] getName]
    }
}
set clock_cells [dict create]
foreach net [clock_nets_above_leaf {clk pclk}] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] || ([$iterm isInputSignal] &&
            ([string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell] ||
             ([string match sg13g2_*lgcp_* $cell] && [[$iterm getMTerm] getName] eq "CLK")))} {
            dict set clock_cells [$inst getName] $inst
        }
    }
}

# Column that a cell overlaps with the clearance, as {left right}, or nothing
proc column_of {inst columns clearance} {
    set box [$inst getBBox]
    dict for {span height} $columns {
        lassign $span left right
        lassign $height low high
        if {[$box xMax] > $left - $clearance && [$box xMin] < $right + $clearance &&
            [$box yMax] > $low && [$box yMin] < $high} {
            return $span
        }
    }
    return {}
}

# Free places in the rows
# Every clock cell clear of the columns stays where it is, and a cell in a column goes
# to the nearest place beside it, west or east, that no other clock cell takes. All of
# them are held firm while the other cells are legalized round them. Blockages, which
# include the low-density mouths of the macro channels, the macros and the fixed
# cells (port cells and spares) take no clock cell that is moved.
set site [expr {round($site_width * $dbu)}]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
}
set taken [dict create]
set obstacles [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ([$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![dict exists $clock_cells [$inst getName]])} {
        lappend obstacles [$inst getBBox]
    }
}
foreach box $obstacles {
    dict for {y spans} $rows {
        if {$y < [$box yMax] && $y + round($row_height * $dbu) > [$box yMin]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
set inside {}
dict for {name inst} $clock_cells {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        continue
    }
    set box [$inst getBBox]
    if {$name ni $port_buffers && [column_of $inst $columns $clearance] ne ""} {
        lappend inside $inst
    }
    # A cell in a column keeps its place taken too, since it stays there when no
    # free place is found for it.
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Nearest free place from x on, in steps of a site west (step < 0) or east, on the
# site grid of the row piece that it lies in
proc free_place {x width y height step rows taken columns clearance} {
    for {set tries 0} {$tries < 40} {incr tries; incr x $step} {
        set snapped {}
        foreach span [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
            lassign $span origin end site
            set offset [expr {($x - $origin) / double($site)}]
            set candidate [expr {$origin + $site * int($step < 0 ? floor($offset) : ceil($offset))}]
            if {$candidate >= $origin && $candidate + $width <= $end} {
                set snapped $candidate
            }
        }
        if {$snapped eq ""} {
            continue
        }
        set x0 $snapped
        set x1 [expr {$snapped + $width}]
        set free 1
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                set free 0
            }
        }
        dict for {span span_height} $columns {
            if {$x1 > [lindex $span 0] - $clearance && $x0 < [lindex $span 1] + $clearance &&
                $y < [lindex $span_height 1] && $y + $height > [lindex $span_height 0]} {
                set free 0
            }
        }
        if {$free} {
            return $x0
        }
    }
    return {}
}

set moved {}
set stuck 0
foreach inst $inside {
    lassign [column_of $inst $columns $clearance] left right
    set box [$inst getBBox]
    set y [$box yMin]
    set width [$box dx]
    set best {}
    foreach step [list -$site $site] {
        set start [expr {$step < 0 ? $left - $clearance - $width : $right + $clearance}]
        set x [free_place $start $width $y [$box dy] $step $rows $taken $columns $clearance]
        if {$x ne "" && ($best eq "" || abs($x - [$box xMin]) < abs($best - [$box xMin]))} {
            set best $x
        }
    }
    if {$best eq ""} {
        incr stuck
        continue
    }
    lassign [$inst getLocation] x_location y_location
    $inst setLocation [expr {$x_location + $best - [$box xMin]}] $y_location
    dict lappend taken $y [list $best [expr {$best + $width}]]
    lappend moved $inst
}

set held {}
dict for {name inst} $clock_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

set left_inside [llength [lmap inst $inside {
    expr {[column_of $inst $columns $clearance] eq "" ? [continue] : $inst}
}]]
puts "cts: [dict size $clock_cells] clock cells, [llength $moved] moved out of [dict size $columns] stack columns,\
    $stuck without a free place, $left_inside within [format %.2f $clock_keepout_clearance] um of a column"
