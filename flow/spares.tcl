# Spare cells in clusters, after global placement
source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/5_gpl.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

proc um {value} {
    expr {$value / double($::dbu)}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Floorplan by query
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set array_x_min [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
set array_x_max [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
set array_y_min [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set array_y_max [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMax }]]

# Channels, north to south, as {low high} in y
set row_spans [lsort -integer -index 0 -unique [lmap inst $macros { list [[$inst getBBox] yMin] [[$inst getBBox] yMax] }]]
set channels {}
for {set row [expr {[llength $row_spans] - 1}]} {$row > 0} {incr row -1} {
    set low [lindex $row_spans [expr {$row - 1}] 1]
    set high [lindex $row_spans $row 0]
    if {$high - $low > 2 * $back_to_back_gap * $dbu} {
        lappend channels [list $low $high]
    }
}

# Region of a point: a strip, a channel or the gap between the macro columns
proc region_of {x y} {
    if {$x < $::array_x_min} {
        return west
    }
    if {$x > $::array_x_max} {
        return east
    }
    if {$y < $::array_y_min} {
        return south
    }
    set index 1
    foreach span $::channels {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
            return channel$index
        }
        incr index
    }
    return gap
}

# Rows by their lower edge: {x_min x_max orientation}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Keep-outs: the rail stack columns with the clock cells' clearance, and the
# blockages of the channel mouths, which take no fixed cell. Each is {x_min y_min
# x_max y_max}.
set keepouts {}
set clearance [expr {round($clock_keepout_clearance * $dbu)}]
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
dict for {span height} $columns {
    lappend keepouts [list [expr {[lindex $span 0] - $clearance}] [lindex $height 0] \
        [expr {[lindex $span 1] + $clearance}] [lindex $height 1]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spares: [dict size $columns] rail stack columns and [llength [$block getBlockages]] blockages kept clear"

# Cluster contents
# Each cell's input pins go on the current tie cell while it has room, and a cluster
# is laid out as each tie cell followed by the cells that it holds, so tie nets stay
# short.
set cluster_cells {}
foreach {type count} $spare_cluster {
    for {set copy 0} {$copy < $count} {incr copy} {
        set master [$db findMaster sg13g2_$type]
        if {$master eq "NULL"} {
            error "no cell sg13g2_$type"
        }
        lappend cluster_cells [expr {$count > 1 ? "${type}_$copy" : $type}] $master
    }
}
set tie_master [$db findMaster sg13g2_$spare_tie]
set layout {}
set ties 0
set tie_load $spare_tie_pins
foreach {suffix master} $cluster_cells {
    set held {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" &&
            ([string match *sdf* [$master getName]] ? [$mterm getName] eq "D" : 1)} {
            lappend held [$mterm getName]
        }
    }
    if {$tie_load + [llength $held] > $spare_tie_pins} {
        lappend layout [list ${spare_tie}_$ties $tie_master {}]
        incr ties
        set tie_load 0
    }
    incr tie_load [llength $held]
    lappend layout [list $suffix $master $held]
}
set cluster_width 0
foreach item $layout {
    incr cluster_width [[lindex $item 1] getWidth]
}

# Cell rows of one cluster: lists of layout items, each row at most spare_row_width
# wide, and the widest row
set row_limit [expr {round($spare_row_width * $dbu)}]
set cluster_rows {{}}
set row_used 0
set cluster_row_width 0
foreach item $layout {
    set width [[lindex $item 1] getWidth]
    if {$row_used + $width > $row_limit} {
        lappend cluster_rows {}
        set row_used 0
    }
    lset cluster_rows end [concat [lindex $cluster_rows end] [list $item]]
    incr row_used $width
    set cluster_row_width [expr {max($cluster_row_width, $row_used)}]
}
set cluster_height [expr {[llength $cluster_rows] * $row_step}]
puts [format "spares: a cluster is %d cells in %d rows of at most %.2f um, %d tie cells" \
    [llength $layout] [llength $cluster_rows] [um $cluster_row_width] $ties]

# Free place for a cluster
# A place is the lower-left corner of a box of whole rows on the site grid, clear of
# the keep-outs, the core edge and the clusters placed before. Each row's free x spans
# are intersected over the box's rows, and the span nearest the target wins.
set edge [expr {round($spare_edge_clearance * $dbu)}]
set taken {}
set row_ys [lsort -integer [dict keys $rows]]

# Free spans of one row, as {x_min x_max}, sorted. They are kept until a cluster
# is placed over the row.
set span_cache [dict create]
proc free_spans {y} {
    if {[dict exists $::span_cache $y]} {
        return [dict get $::span_cache $y]
    }
    if {![dict exists $::rows $y]} {
        return {}
    }
    set y_top [expr {$y + $::row_step}]
    set blocked {}
    foreach box [concat $::keepouts $::taken] {
        if {[lindex $box 1] < $y_top && [lindex $box 3] > $y} {
            lappend blocked [list [lindex $box 0] [lindex $box 2]]
        }
    }
    set blocked [lsort -integer -index 0 $blocked]
    set spans {}
    foreach piece [dict get $::rows $y] {
        set start [expr {max([lindex $piece 0], [$::core xMin] + $::edge)}]
        set end [expr {min([lindex $piece 1], [$::core xMax] - $::edge)}]
        foreach span $blocked {
            if {[lindex $span 1] <= $start || [lindex $span 0] >= $end} {
                continue
            }
            if {[lindex $span 0] > $start} {
                lappend spans [list $start [lindex $span 0]]
            }
            set start [expr {max($start, [lindex $span 1])}]
        }
        if {$end > $start} {
            lappend spans [list $start $end]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    dict set ::span_cache $y $spans
    return $spans
}

proc intersect_spans {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} {
                lappend result [list $low $high]
            }
        }
    }
    return $result
}

# Nearest place within reach of a target, as {x y distance}, or nothing
proc find_place {target_x target_y reach} {
    set width $::cluster_row_width
    set count [llength $::cluster_rows]
    set origin [$::core xMin]
    set best {}
    set index 0
    foreach y $::row_ys {
        set centre_y [expr {$y + $::cluster_height / 2}]
        if {abs($centre_y - $target_y) > $reach || $y < [$::core yMin] + $::edge ||
            $y + $::cluster_height > [$::core yMax] - $::edge} {
            incr index
            continue
        }
        set spans [free_spans $y]
        for {set row 1} {$row < $count && [llength $spans]} {incr row} {
            set next [lindex $::row_ys [expr {$index + $row}]]
            if {$next ne [expr {$y + $row * $::row_step}]} {
                set spans {}
                break
            }
            set spans [intersect_spans $spans [free_spans $next]]
        }
        foreach span $spans {
            set low [expr {$origin + $::site * int(ceil(([lindex $span 0] - $origin) / double($::site)))}]
            set high [expr {$origin + $::site * int(floor(([lindex $span 1] - $width - $origin) / double($::site)))}]
            if {$high < $low} {
                continue
            }
            set wanted [expr {$target_x - $width / 2}]
            set x [expr {$origin + $::site * round(($wanted - $origin) / double($::site))}]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {hypot($x + $width / 2 - $target_x, $centre_y - $target_y)}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 2])} {
                set best [list $x $y $distance]
            }
        }
        incr index
    }
    return $best
}

# Reset trees
# A spare flop takes the reset net of the nearest register on the same reset tree, so
# it is reset exactly as its neighbours are, and the scan enable net of its nearest
# scan flop. A tree's root is found back from a register of a unit in the domain,
# through buffers and inverters, and the tree is followed forward from there.
proc through {inst} {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $cell]} {
        return X
    }
    if {[string match sg13g2_inv_* $cell]} {
        return Y
    }
    return {}
}

proc reset_loads {pattern} {
    set reference NULL
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm RESET_B] ne "NULL"} {
            set reference $inst
            break
        }
    }
    if {$reference eq "NULL"} {
        error "no register with a reset matches $pattern"
    }
    set root [[$reference findITerm RESET_B] getNet]
    while {1} {
        set driver [driver_of $root]
        if {$driver eq "NULL" || [through [$driver getInst]] eq ""} {
            break
        }
        set root [[lindex [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }] 0] getNet]
    }
    set pending [list $root]
    set loads {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [through $inst]
            if {$output ne ""} {
                lappend pending [[$inst findITerm $output] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "RESET_B" && [$inst findITerm SCE] ne "NULL"} {
                lassign [$inst getLocation] x y
                lappend loads [list $x $y $net [[$inst findITerm SCE] getNet]]
            }
        }
    }
    puts "spares: [llength $loads] registers on the reset tree of [$root getName], found from [$reference getName]"
    return $loads
}
set reset_trees [dict create]
foreach {clock pattern} $spare_reset_units {
    dict set reset_trees $clock [reset_loads $pattern]
}

proc nearest_register {clock x y} {
    set best {}
    foreach load [dict get $::reset_trees $clock] {
        set distance [expr {hypot([lindex $load 0] - $x, [lindex $load 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance {*}[lrange $load 2 3]]
        }
    }
    return [lrange $best 1 2]
}

set clock_nets [dict create]
foreach clock {clk pclk} {
    set net [[$block findBTerm $clock] getNet]
    if {$net eq "NULL"} {
        error "clock port $clock has no net"
    }
    dict set clock_nets $clock $net
}

# A planned cluster takes its place at once, and its cells are made once every
# cluster is planned. Returns the cluster's centre.
set planned {}
proc plan_cluster {region place target_x target_y clock kind} {
    lassign $place x0 y0
    lappend ::taken [list $x0 $y0 [expr {$x0 + $::cluster_row_width}] [expr {$y0 + $::cluster_height}]]
    for {set row 0} {$row < [llength $::cluster_rows]} {incr row} {
        dict unset ::span_cache [expr {$y0 + $row * $::row_step}]
    }
    set centre [list [expr {$x0 + $::cluster_row_width / 2}] [expr {$y0 + $::cluster_height / 2}]]
    lappend ::planned [list $region $place $target_x $target_y $clock $kind $centre]
    return $centre
}

# One cluster: cells named spare_<region>_<n>_<type>, fixed in place, the logic and
# tie cells kept from every repair
set cluster_count [dict create]
set spare_cells 0
proc add_cluster {region place target_x target_y clock} {
    lassign $place x0 y0
    set index [expr {[dict exists $::cluster_count $region] ? [dict get $::cluster_count $region] : 0}]
    dict set ::cluster_count $region [expr {$index + 1}]
    set prefix spare_${region}_$index
    set centre_x [expr {$x0 + $::cluster_row_width / 2}]
    set centre_y [expr {$y0 + $::cluster_height / 2}]
    lassign [nearest_register $clock $centre_x $centre_y] reset scan_enable

    set tie_net NULL
    set tie_nets {}
    for {set row 0} {$row < [llength $::cluster_rows]} {incr row} {
        set y [expr {$y0 + $row * $::row_step}]
        set orient [lindex [lindex [dict get $::rows $y] 0] 2]
        set x $x0
        foreach item [lindex $::cluster_rows $row] {
            lassign $item suffix master held
            set inst [odb::dbInst_create $::block $master ${prefix}_$suffix]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            incr ::spare_cells
            if {[$master getName] eq [$::tie_master getName]} {
                set tie_net [odb::dbNet_create $::block ${prefix}_tie[string range $suffix [string length $::spare_tie] end]]
                [$inst findITerm L_LO] connect $tie_net
                lappend tie_nets $tie_net
                $inst setDoNotTouch 1
                continue
            }
            foreach pin $held {
                [$inst findITerm $pin] connect $tie_net
            }
            if {[string match *sdf* [$master getName]]} {
                [$inst findITerm CLK] connect [dict get $::clock_nets $clock]
                [$inst findITerm RESET_B] connect $reset
                [$inst findITerm SCE] connect $scan_enable
            } else {
                $inst setDoNotTouch 1
            }
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts [format "spares: %s at (%.1f, %.1f), %.1f um from its target, %s flops" $prefix [um $centre_x] [um $centre_y] \
        [um [expr {hypot($centre_x - $target_x, $centre_y - $target_y)}]] $clock]
    return [list $centre_x $centre_y]
}

# Standard cells of the design, before the spares
set design_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend design_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [string map {\\ {}} [$inst getName]]]
}
# The port cells and buffers that the next stages put at each pin count as cells
# there.
foreach port [$block getBTerms] {
    if {[$port getNet] eq "NULL" || [[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    lappend design_cells [list $x $y [$port getName]]
}
set centres {}

# Unit clusters
# Every cluster of a unit goes as near the unit's median cell as a free place allows,
# so that all of them are within reach of the unit's logic.
foreach {region pattern count clock} $spare_units {
    set points [lmap cell $design_cells { expr {[regexp $pattern [lindex $cell 2]] ? [lrange $cell 0 1] : [continue]} }]
    if {[llength $points] < $count} {
        error "spares: too few cells match $pattern"
    }
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set target_x [lindex $xs [expr {[llength $xs] / 2}]]
    set target_y [lindex $ys [expr {[llength $ys] / 2}]]
    for {set part 0} {$part < $count} {incr part} {
        set place [find_place $target_x $target_y [expr {$spare_unit_reach * $dbu}]]
        if {$place eq ""} {
            error [format "no free place for a cluster of %s near (%.1f, %.1f)" $region [um $target_x] [um $target_y]]
        }
        lappend centres [plan_cluster $region $place $target_x $target_y $clock unit]
    }
}

# Pin-edge clusters
# One at each macro, in the channel beside its pin edge, level with the middle of its
# bank's read-word registers.
foreach macro $macros {
    set name [string map {\\ {}} [$macro getName]]
    if {![regexp {^u_bank\[([0-9]+)\]} $name -> bank]} {
        error "macro $name is not in a bank"
    }
    set box [$macro getBBox]
    set pin_y 0
    set pins 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr pins
    }
    set pin_y [expr {$pin_y / $pins}]
    set offset [expr {round(($spare_pin_edge_offset + $macro_halo) * $dbu) + $cluster_height / 2}]
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
        set target_y [expr {[$box yMin] - $offset}]
    } else {
        set target_y [expr {[$box yMax] + $offset}]
    }
    set pattern [format $spare_read_word $bank]
    set xs [lsort -integer [lmap cell $design_cells { expr {[regexp $pattern [lindex $cell 2]] ? [lindex $cell 0] : [continue]} }]]
    if {![llength $xs]} {
        error "spares: no read-word register matches $pattern"
    }
    set target_x [expr {min(max([lindex $xs [expr {[llength $xs] / 2}]], [$box xMin]), [$box xMax])}]
    set place [find_place $target_x $target_y [expr {$spare_unit_reach * $dbu}]]
    if {$place eq ""} {
        error [format "no free place for the pin-edge cluster of bank %d near (%.1f, %.1f)" $bank [um $target_x] [um $target_y]]
    }
    lappend centres [plan_cluster bank$bank $place $target_x $target_y clk pin_edge]
}

# Fill
# Cells are counted in square bins. Each lattice point is a candidate at its nearest
# free place, and the candidate that covers the most cells of uncovered bins goes in
# next, until every bin with cells lies within reach of a cluster. A candidate whose
# place was taken meanwhile is placed again and its gain counted again before it wins.
set reach [expr {$spare_reach * $dbu}]
set bin [expr {round(10.0 * $dbu)}]
set lattice [expr {round(25.0 * $dbu)}]
set place_reach [expr {$spare_fill_shift * $dbu}]
# Every bin of row area counts, empty or not, since repair and the clock tree put
# cells where global placement left none. A bin's weight is one more than its cells.
set bins [dict create]
dict for {y pieces} $rows {
    set j [expr {($y + $row_step / 2) / $bin}]
    foreach piece $pieces {
        for {set i [expr {[lindex $piece 0] / $bin}]} {$i <= ([lindex $piece 1] - 1) / $bin} {incr i} {
            dict set bins [list $i $j] 1
        }
    }
}
foreach cell $design_cells {
    dict incr bins [list [expr {[lindex $cell 0] / $bin}] [expr {[lindex $cell 1] / $bin}]]
}

# A bin counts as covered when all of it lies within reach of the centre.
proc covers {centre key} {
    set x [expr {([lindex $key 0] + 0.5) * $::bin}]
    set y [expr {([lindex $key 1] + 0.5) * $::bin}]
    expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $::reach - 0.71 * $::bin}
}

# Open bins that a centre covers
proc open_bins_of {centre} {
    set keys {}
    set i0 [expr {int(floor(([lindex $centre 0] - $::reach) / $::bin))}]
    set i1 [expr {int(ceil(([lindex $centre 0] + $::reach) / $::bin))}]
    set j0 [expr {int(floor(([lindex $centre 1] - $::reach) / $::bin))}]
    set j1 [expr {int(ceil(([lindex $centre 1] + $::reach) / $::bin))}]
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
            if {[dict exists $::open [list $i $j]] && [covers $centre [list $i $j]]} {
                lappend keys [list $i $j]
            }
        }
    }
    return $keys
}

proc gain_of {centre} {
    set gain 0
    foreach key [open_bins_of $centre] {
        incr gain [dict get $::open $key]
    }
    return $gain
}

proc place_centre {place} {
    list [expr {[lindex $place 0] + $::cluster_row_width / 2}] [expr {[lindex $place 1] + $::cluster_height / 2}]
}

set open [dict create]
dict for {key count} $bins {
    set done 0
    foreach centre $centres {
        if {[covers $centre $key]} {
            set done 1
            break
        }
    }
    if {!$done} {
        dict set open $key $count
    }
}

set fill 0

# Channels first, west to east: at the first uncovered column of bins the next
# cluster goes on the channel's middle line, as far east as still covers that column.
# Where the mouth leaves no place, the general fill below takes over.
set channel_index 1
foreach channel $channels {
    lassign $channel low high
    set middle [expr {($low + $high) / 2}]
    set half [expr {($high - $low) / 2.0}]
    set chord [expr {sqrt(max(0.0, pow($reach - 0.71 * $bin, 2) - $half * $half))}]
    set i_low [expr {$array_x_min / $bin}]
    set i_high [expr {$array_x_max / $bin}]
    for {set i $i_low} {$i <= $i_high} {incr i} {
        set gap 0
        for {set j [expr {$low / $bin}]} {$j <= $high / $bin} {incr j} {
            if {[dict exists $open [list $i $j]]} {
                set gap 1
                break
            }
        }
        if {!$gap} {
            continue
        }
        # The nearest free place may lie off the target, so the target steps back
        # west until the cluster covers the whole column.
        set column [lmap key [dict keys $open] { expr {[lindex $key 0] == $i && [lindex $key 1] >= $low / $bin &&
            [lindex $key 1] <= $high / $bin ? $key : [continue]} }]
        for {set shift [expr {$chord - 0.71 * $bin}]} {$shift >= 0} {set shift [expr {$shift - $bin}]} {
            set target_x [expr {($i + 0.5) * $bin + $shift}]
            set place [find_place $target_x $middle [expr {$bin + $cluster_height}]]
            if {$place eq ""} {
                continue
            }
            set centre [place_centre $place]
            if {[llength [lmap key $column { expr {[covers $centre $key] ? [continue] : $key} }]] == 0} {
                break
            }
            set place ""
        }
        if {$place eq ""} {
            continue
        }
        set centre [plan_cluster fill $place $target_x $middle clk fill]
        lappend centres $centre
        incr fill
        foreach key [open_bins_of $centre] {
            dict unset open $key
        }
    }
    incr channel_index
}

# Candidates: lattice point, its place and its gain
set candidates [dict create]
set lattice_points [dict create]
dict for {key count} $open {
    set i [expr {int(([lindex $key 0] + 0.5) * $bin / $lattice)}]
    set j [expr {int(([lindex $key 1] + 0.5) * $bin / $lattice)}]
    set span [expr {int(ceil(($reach + $place_reach) / double($lattice)))}]
    for {set di -$span} {$di <= $span} {incr di} {
        for {set dj -$span} {$dj <= $span} {incr dj} {
            dict set lattice_points [list [expr {$i + $di}] [expr {$j + $dj}]] 1
        }
    }
}
dict for {point unused} $lattice_points {
    set place [find_place [expr {[lindex $point 0] * $lattice}] [expr {[lindex $point 1] * $lattice}] $place_reach]
    if {$place eq ""} {
        continue
    }
    set gain [gain_of [place_centre $place]]
    if {$gain > 0} {
        dict set candidates $point [list $place $gain]
    }
}
puts "spares: [dict size $open] bins beyond reach of the unit, pin-edge and channel clusters, [dict size $candidates] fill candidates"

while {[dict size $open] && [dict size $candidates]} {
    set best {}
    dict for {point candidate} $candidates {
        if {$best eq "" || [lindex $candidate 1] > [lindex $best 2]} {
            set best [list $point {*}$candidate]
        }
    }
    lassign $best point place gain
    set target_x [expr {[lindex $point 0] * $lattice}]
    set target_y [expr {[lindex $point 1] * $lattice}]
    set now [find_place $target_x $target_y $place_reach]
    if {$now eq ""} {
        dict unset candidates $point
        continue
    }
    set centre [place_centre $now]
    if {[lrange $now 0 1] ne [lrange $place 0 1]} {
        set gain [gain_of $centre]
        if {$gain > 0} {
            dict set candidates $point [list $now $gain]
        } else {
            dict unset candidates $point
        }
        continue
    }
    lappend centres [plan_cluster fill $now $target_x $target_y clk fill]
    incr fill
    dict unset candidates $point

    # Covered bins leave the gains of every candidate that counted them
    set span [expr {int(ceil(($reach + $place_reach) / double($lattice)))}]
    foreach key [open_bins_of $centre] {
        set count [dict get $open $key]
        dict unset open $key
        set i [expr {int(([lindex $key 0] + 0.5) * $bin / $lattice)}]
        set j [expr {int(([lindex $key 1] + 0.5) * $bin / $lattice)}]
        for {set di -$span} {$di <= $span} {incr di} {
            for {set dj -$span} {$dj <= $span} {incr dj} {
                set near [list [expr {$i + $di}] [expr {$j + $dj}]]
                if {![dict exists $candidates $near]} {
                    continue
                }
                lassign [dict get $candidates $near] near_place near_gain
                if {[covers [place_centre $near_place] $key]} {
                    incr near_gain -$count
                    if {$near_gain > 0} {
                        dict set candidates $near [list $near_place $near_gain]
                    } else {
                        dict unset candidates $near
                    }
                }
            }
        }
    }
}
# Bins left open, where no lattice point found a place near it, get a cluster at the
# free place nearest to the bin with the most cells.
set last_reach [expr {$reach - 0.71 * $bin - $cluster_height}]
while {[dict size $open]} {
    set best {}
    dict for {key count} $open {
        if {$best eq "" || $count > [lindex $best 1]} {
            set best [list $key $count]
        }
    }
    set key [lindex $best 0]
    set target_x [expr {([lindex $key 0] + 0.5) * $bin}]
    set target_y [expr {([lindex $key 1] + 0.5) * $bin}]
    set place [find_place $target_x $target_y $last_reach]
    if {$place eq ""} {
        break
    }
    set centre [plan_cluster fill $place $target_x $target_y clk fill]
    lappend centres $centre
    incr fill
    foreach covered [open_bins_of $centre] {
        dict unset open $covered
    }
}
set beyond 0
dict for {key count} $open {
    incr beyond $count
}
puts "spares: [dict size $open] bins with $beyond cells beyond reach of a cluster"

# Fill clusters whose every bin another cluster also covers are dropped, the last
# placed first.
proc bins_of {centre} {
    set keys {}
    set i0 [expr {int(floor(([lindex $centre 0] - $::reach) / $::bin))}]
    set i1 [expr {int(ceil(([lindex $centre 0] + $::reach) / $::bin))}]
    set j0 [expr {int(floor(([lindex $centre 1] - $::reach) / $::bin))}]
    set j1 [expr {int(ceil(([lindex $centre 1] + $::reach) / $::bin))}]
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
            if {[dict exists $::bins [list $i $j]] && [covers $centre [list $i $j]]} {
                lappend keys [list $i $j]
            }
        }
    }
    return $keys
}
set cover_count [dict create]
foreach cluster $planned {
    foreach key [bins_of [lindex $cluster 6]] {
        dict incr cover_count $key
    }
}
set kept {}
set dropped 0
foreach cluster [lreverse $planned] {
    set keys [bins_of [lindex $cluster 6]]
    set needed 0
    foreach key $keys {
        if {[dict get $cover_count $key] < 2} {
            set needed 1
            break
        }
    }
    if {[lindex $cluster 5] eq "fill" && !$needed} {
        foreach key $keys {
            dict incr cover_count $key -1
        }
        incr dropped
        incr fill -1
        continue
    }
    lappend kept $cluster
}
puts "spares: $dropped fill clusters dropped as covered by others"

foreach cluster [lreverse $kept] {
    lassign $cluster region place target_x target_y clock kind centre
    if {$kind eq "fill"} {
        set region [region_of {*}$centre]
    }
    add_cluster $region $place $target_x $target_y $clock
}

global_connect

set summary [lmap {region count} $cluster_count { string cat "$region $count" }]
puts "spares: [llength $kept] clusters, $spare_cells cells, $fill to fill the strips and channels ([join $summary {, }])"

write_db $build_dir/5_spares.odb
