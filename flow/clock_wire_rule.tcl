# Clock wires that miss the wide rule beside a rail stack column, drawn again round it

# Where a clock wire drops from Metal4 beside a rail stack column, for example where
# the column ends at a macro's halo, the router may draw the corner at the default
# width. Each ruled clock net is measured here as make clock-wires measures it, and a
# net with a fault under a column is drawn again with the fault's layer blocked across
# the column, at most twice.

# Taper reach and layers of the check
set taper_reach [expr {round(2.0 * $dbu)}]
set checked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# A box reaches 2 um past the column on each side and 28 um above and below the
# fault. A box only as tall as the fault moves the corner to the box's edge.
set column_margin [expr {round(2.0 * $dbu)}]
# the clock rule's layer that runs along the columns
set clock_column_layers {Metal4}
set column_window [expr {round(28.0 * $dbu)}]
set bucket_size [expr {5 * $dbu}]

proc microns {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

# Layer and box of every wire segment of a net, vias left out
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set segments {}
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {![$shape isVia]} {
                lappend segments [list [[$::path_shape cget -layer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }
    return $segments
}

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    expr {sqrt(double($dx) * $dx + double($dy) * $dy)}
}

proc buckets {box} {
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set column [expr {$x0 / $::bucket_size}]} {$column <= $x1 / $::bucket_size} {incr column} {
        for {set row [expr {$y0 / $::bucket_size}]} {$row <= $y1 / $::bucket_size} {incr row} {
            lappend keys $column,$row
        }
    }
    return $keys
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# Faults of the ruled clock nets, each as {net layer box reason}
# Within the taper reach of its own pins a segment is neither measured nor a fault,
# and other clock nets with the rule are not measured against.
proc clock_wire_faults {} {
    set tech [ord::get_db_tech]
    set ruled [dict create]
    foreach net [$::block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $::clock_rule} {
            dict set ruled [$net getName] $net
        }
    }

    set wanted [dict create]
    set measured {}
    dict for {name net} $ruled {
        set pins {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach segment [wire_segments $net] {
            lassign $segment layer_name box
            if {$layer_name ni $::checked_layers} {
                continue
            }
            if {[tcl::mathfunc::min Inf {*}[lmap pin $pins { gap $box $pin }]] <= $::taper_reach} {
                continue
            }
            set layer [$tech findLayer $layer_name]
            lappend measured [list $name $layer_name $box [$layer getWidth] [$layer getSpacing]]
            foreach key [buckets [grow $box [expr {2 * [$layer getSpacing]}]]] {
                dict set wanted $layer_name,$key 1
            }
        }
    }

    # Other nets and the grid near the measured segments
    array set others {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[dict exists $ruled $name]} {
            continue
        }
        set shapes [wire_segments $net]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] ne "NULL"} {
                    lappend shapes [list [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
                }
            }
        }
        foreach shape $shapes {
            lassign $shape layer_name box
            foreach key [buckets $box] {
                if {[dict exists $wanted $layer_name,$key]} {
                    lappend others($layer_name,$key) [list $box $name]
                }
            }
        }
    }

    set faults {}
    foreach item $measured {
        lassign $item name layer_name box width spacing
        lassign $box x0 y0 x1 y1
        if {min($x1 - $x0, $y1 - $y0) < 2 * $width} {
            lappend faults [list $name $layer_name $box "[microns [expr {min($x1 - $x0, $y1 - $y0)}]] um wide"]
            continue
        }
        set closest ""
        foreach key [buckets [grow $box [expr {2 * $spacing}]]] {
            if {![info exists others($layer_name,$key)]} {
                continue
            }
            foreach other $others($layer_name,$key) {
                lassign $other other_box other_name
                set distance [gap $box $other_box]
                if {$distance < 2 * $spacing && ($closest eq "" || $distance < [lindex $closest 1])} {
                    set closest [list $other_name $distance]
                }
            }
        }
        if {$closest ne ""} {
            lappend faults [list $name $layer_name $box "[microns [lindex $closest 1]] um from [lindex $closest 0]"]
        }
    }
    return $faults
}

# Rail stack columns
# A column is the footprint of a TopMetal1 strap, from the lowest of its via stacks
# down to the rails to the highest.
set columns {}
foreach net_name {VDD VSS} {
    set straps {}
    set stacks {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[[$sbox getTechLayer] getName] eq "TopMetal1"} {
                    lappend straps [list [$sbox xMin] [$sbox xMax]]
                }
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal1"} {
                lappend stacks [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]]
            }
        }
    }
    foreach strap $straps {
        lassign $strap x0 x1
        set low ""
        set high ""
        foreach stack $stacks {
            lassign $stack x y0 y1
            if {$x >= $x0 && $x <= $x1} {
                set low [expr {$low eq "" ? $y0 : min($low, $y0)}]
                set high [expr {$high eq "" ? $y1 : max($high, $y1)}]
            }
        }
        if {$low ne ""} {
            lappend columns [list $x0 $low $x1 $high]
        }
    }
}
puts "eco: clock wires: [llength $columns] rail stack columns"

# Column under a fault, or none
proc column_under {box} {
    lassign $box x0 y0 x1 y1
    foreach column $::columns {
        lassign [grow $column $::column_margin] column_x0 column_y0 column_x1 column_y1
        if {$x1 >= $column_x0 && $x0 <= $column_x1 && $y1 >= $column_y0 && $y0 <= $column_y1} {
            return $column
        }
    }
    return ""
}

proc measure {label} {
    set faults [clock_wire_faults]
    foreach fault $faults {
        lassign $fault name layer_name box reason
        lassign $box x0 y0 x1 y1
        puts "eco: clock wires: $name: $reason for [microns [expr {max($x1 - $x0, $y1 - $y0)}]] um on $layer_name\
            at ([microns $x0], [microns $y0])[expr {[column_under $box] eq "" ? ", under no rail stack column" : ""}]"
    }
    puts "eco: clock wires: [llength $faults] faults $label"
    return $faults
}

# Rounds
# Only the layer that runs along the column is blocked, so that the net can still
# cross the column on the other one. A further round, up to three, follows only if
# the last one lowered the count of faults.
set die [$block getDieArea]
set faults [measure "after routing"]
set clock_boxes {}
set tried [dict create]
foreach round {1 2 3} {
    set places [dict create]
    foreach fault $faults {
        lassign $fault name layer_name box
        lassign $box x0 y0 x1 y1
        set column [column_under $box]
        if {$column eq ""} {
            continue
        }
        set key [list $name $column]
        if {[dict exists $places $key]} {
            lassign [dict get $places $key] layers low high
            dict set places $key [list [lsort -unique [concat $layers $layer_name]] [expr {min($low, $y0)}] [expr {max($high, $y1)}]]
        } else {
            dict set places $key [list [list $layer_name] $y0 $y1]
        }
    }
    if {![dict size $places]} {
        break
    }

    set nets {}
    dict for {key place} $places {
        lassign $key name column
        lassign $place layers low high
        lassign $column column_x0 column_y0 column_x1
        # The layers that run along the column are blocked whatever layer the fault lies
        # on, since a narrow piece on a horizontal layer is the jog of a wire that runs
        # along the column. A net that stays narrow at the same column is then kept off
        # the fault's own layer there too.
        if {[dict exists $tried $key]} {
            set layers [lsort -unique [concat $clock_column_layers $layers]]
        } else {
            set layers $clock_column_layers
        }
        dict set tried $key 1
        set box [list [expr {$column_x0 - $column_margin}] [expr {max([$die yMin], $low - $column_window)}] \
            [expr {$column_x1 + $column_margin}] [expr {min([$die yMax], $high + $column_window)}]]
        foreach layer_name $layers {
            lappend clock_boxes [list [[ord::get_db_tech] findLayer $layer_name] {*}$box]
            puts "eco: clock wires: round $round reroutes $name with $layer_name blocked from\
                ([microns [lindex $box 0]], [microns [lindex $box 1]]) to ([microns [lindex $box 2]], [microns [lindex $box 3]]) um,\
                across the column at x = [microns [expr {($column_x0 + $column_x1) / 2}]] um"
        }
        lappend nets $name
    }
    set nets [lsort -unique $nets]
    set clock_boxes [lsort -unique $clock_boxes]
    set violations [reroute_avoiding $nets $clock_boxes]
    puts "eco: clock wires: round $round rerouted [llength $nets] nets round [llength $clock_boxes] boxes,\
        $violations violations left"
    lappend rerouted {*}$nets
    set before [llength $faults]
    set narrow_before [lsort -unique [lmap fault $faults { lindex $fault 0 }]]
    set faults [measure "after round $round"]

    # Neighbours that the router drew again at the default width while it cleared the
    # boxes are drawn once more alone, with no box.
    set neighbours [lmap name [lsort -unique [lmap fault $faults { lindex $fault 0 }]] {
        expr {$name in $narrow_before ? [continue] : $name}
    }]
    if {[llength $neighbours]} {
        set violations [reroute_avoiding $neighbours {}]
        puts "eco: clock wires: round $round drew [llength $neighbours] neighbours again, $violations violations left"
        lappend rerouted {*}$neighbours
        set faults [measure "after round $round and its neighbours"]
    }
    if {[llength $faults] >= $before} {
        break
    }
}
