# Upper levels of both clock trees, placed by floorplan query. Sets ::clock_tree_roots,
# a dict of branch net and port clock, for the tree builder, which builds only the leaf
# levels below the branch buffers.
# clk: the port buffer at the pin feeds a root buffer in the column gap at the middle
# of the array, which feeds a spine buffer in the gap at each channel, the inverter of
# the falling-edge registers and a chain to the south strip. Each spine feeds a branch
# buffer for each half of its channel, one for each strip beside it and one for the
# macros of each column, each through as few buffers as the distance needs. pclk: one chain from its
# port buffer to a branch buffer at the middle of its sinks.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]

# Floorplan by query
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / double($dbu)}
        }]
    }
}
set array_x_min [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 0 }]]
set array_y_min [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 1 }]]
set array_x_max [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 2 }]]
set array_y_max [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 3 }]]
set gap_x [expr {([tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 2 }]] +
    [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 0 }]]) / 2.0}]
set middle_y [expr {($array_y_min + $array_y_max) / 2.0}]
set core [$block getCoreArea]
set south_y [expr {([$core yMin] / double($dbu) + $array_y_min) / 2.0}]

# A channel is a space between macro rows wider than the back-to-back gap.
set row_spans [lsort -real -index 0 -unique [lmap box $macro_boxes { list [lindex $box 1] [lindex $box 3] }]]
set channels {}
for {set row [expr {[llength $row_spans] - 1}]} {$row > 0} {incr row -1} {
    set low [lindex $row_spans [expr {$row - 1}] 1]
    set high [lindex $row_spans $row 0]
    if {$high - $low > 2 * $back_to_back_gap} {
        lappend channels [expr {($low + $high) / 2.0}]
    }
}
if {![llength $channels]} {
    error "no channels found between the macro rows"
}
puts "clock trunk: column gap at x $gap_x um, channels at y [join [lmap y $channels { format %.1f $y }] {, }] um"

proc nearest_channel {y} {
    set best 0
    for {set index 1} {$index < [llength $::channels]} {incr index} {
        if {abs([lindex $::channels $index] - $y) < abs([lindex $::channels $best] - $y)} {
            set best $index
        }
    }
    return $best
}

proc add_buffer {name x y input_net {master ""}} {
    set dbu $::dbu
    set inst [odb::dbInst_create $::block [expr {$master eq "" ? $::trunk_master : $master}] ${name}_buffer]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# A chain of buffers along a path that runs first in x or in y, each buffer driving the
# next. With from_start, the first buffer stands at the start of the path, else one step
# along it; the last stands at the end. Returns the net of the last buffer.
proc add_chain {name net from to count from_start first_axis} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set stage 0} {$stage < $count} {incr stage} {
        if {$from_start} {
            set share [expr {$count > 1 ? $stage / double($count - 1) : 1.0}]
        } else {
            set share [expr {($stage + 1) / double($count)}]
        }
        set along [expr {$share * $length}]
        if {$first_axis eq "x"} {
            set first [expr {abs($x1 - $x0)}]
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * min($along, $first)}]
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * max(0.0, $along - $first)}]
        } else {
            set first [expr {abs($y1 - $y0)}]
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * min($along, $first)}]
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * max(0.0, $along - $first)}]
        }
        set net [add_buffer [expr {$count > 1 ? "${name}_$stage" : $name}] $x $y $net]
    }
    return $net
}

proc path_length {from to} {
    expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

# Port buffer and the sinks of its net
proc port_sinks {port} {
    set net [[$::block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "clock port $port does not drive one port buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    set root [[$buffer findITerm X] getNet]
    set sinks [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    list $buffer $root $sinks
}

# The port buffer goes into the row next to its pin, with its input above the pin, so
# that the wide route from the pin is a short straight drop. The clk and pclk pins
# stand closer together than a buffer is wide, so a buffer that would overlap one
# placed before is mirrored, or else goes one row further in. The input port cells
# are already fixed at their own pins, and one of them may stand over a clock pin.
set ::port_buffer_boxes {}
foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && [[$inst getMaster] getType] eq "CORE"} {
        set box [$inst getBBox]
        lappend ::port_buffer_boxes [list [$box xMin] [$box xMax] [$box yMin]]
    }
}
proc place_at_pin {buffer port} {
    set pin_box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set rows [lsort -integer -index 0 [lmap row [$::block getRows] {
        list [expr {abs([lindex [$row getOrigin] 1] - $pin_y)}] $row
    }]]
    set master [$buffer getMaster]
    set width [$master getWidth]
    set input_box [[$master findMTerm A] getBBox]
    set offset [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
    # A fixed cell can stand on every place of the nearest rows, so the search then
    # steps sideways, a site at a time and alternating, before it gives up.
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16} {
        foreach entry [lrange $rows 0 2] {
            set row [lindex $entry 1]
            lassign [$row getOrigin] row_x row_y
            set site [[$row getSite] getWidth]
            set orient [$row getOrient]
            set mirrored [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
            foreach {choice input_x} [list $orient $offset $mirrored [expr {$width - $offset}]] {
                set x [expr {$row_x + (round(($pin_x - $input_x - $row_x) / double($site)) + $shift) * $site}]
                set free 1
                foreach box $::port_buffer_boxes {
                    lassign $box low high y
                    if {$y == $row_y && $x < $high && $x + $width > $low} {
                        set free 0
                    }
                }
                if {$free} {
                    $buffer setOrient $choice
                    $buffer setLocation $x $row_y
                    $buffer setPlacementStatus FIRM
                    lappend ::port_buffer_boxes [list $x [expr {$x + $width}] $row_y]
                    return
                }
            }
        }
    }
    error "no free place for the $port port buffer next to its pin"
}

proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [location_of $iterm] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# clk sinks by region
# Macro clock pins go to the buffer of their channel and column, every other sink to
# the branch of the region that holds it: the west or east half of a channel (with
# the gap and the north margin next to it), the part of the west or east strip beside
# a channel, or the south strip. A whole channel spans the array, and its leaf tree
# from the gap was the deepest of all (1.45 ns at the slow corner), so each half has
# a branch of its own.
lassign [port_sinks clk] clock_port_buffer clock_root_net clock_sinks
set regions [dict create]
set inverters {}
foreach iterm $clock_sinks {
    lassign [location_of $iterm] x y
    set channel [expr {[nearest_channel $y] + 1}]
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        lappend inverters $iterm
        continue
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set column [expr {$x < $gap_x ? "west" : "east"}]
        set region "macros_${channel}_$column"
    } elseif {$x < $array_x_min} {
        set region "west_$channel"
    } elseif {$x > $array_x_max} {
        set region "east_$channel"
    } elseif {$y < $array_y_min} {
        set region south
    } else {
        set region "channel_${channel}_[expr {$x < $gap_x ? "west" : "east"}]"
    }
    dict lappend regions $region $iterm
}

# Branch points: at the middle of the sinks along the channel, at the middle of the
# south strip
set targets [dict create]
dict for {region iterms} $regions {
    lassign [centroid $iterms] x y
    switch -glob $region {
        south { set target [list $x $south_y] }
        default { set target [list $x [lindex $channels [expr {[lindex [split $region _] 1] - 1}]]] }
    }
    dict set targets $region $target
}

# Root and spines
set root_location [list $gap_x $middle_y]
$clock_port_buffer swapMaster $trunk_master
place_at_pin $clock_port_buffer clk
lassign [location_of [$clock_port_buffer findITerm A]] port_x port_y
set root_stages [expr {max(1, int(ceil([path_length [list $port_x $port_y] $root_location] / $clock_trunk_span)))}]
set root_net [add_chain clk_root $clock_root_net [list $port_x $port_y] $root_location $root_stages 0 y]

# The falling-edge registers sit in every bank, so their inverter moves to the root and
# is sized up: the tree under it spans the whole array.
foreach iterm $inverters {
    set inst [$iterm getInst]
    $inst swapMaster [[ord::get_db] findMaster $clock_trunk_inverter]
    $inst setLocation {*}[lmap value $root_location { expr {round($value * $dbu)} }]
    move_sinks [list $iterm] $root_net
}

# One spine at each channel
set spines [dict create]
for {set channel 1} {$channel <= [llength $channels]} {incr channel} {
    set location [list $gap_x [lindex $channels [expr {$channel - 1}]]]
    dict set spines $channel [list $location [add_chain clk_spine_$channel $root_net $root_location $location 1 0 y]]
}

# Chains from the spines, each as long as its distance needs. The branches are not
# matched by stage count, because their leaf trees differ far more than a trunk
# buffer, so they are balanced by measured delay once the tree stands.
set feeds [dict create]
dict for {region target} $targets {
    if {$region eq "south"} {
        dict set feeds $region [list $root_location $root_net]
    } else {
        dict set feeds $region [dict get $spines [lindex [split $region _] 1]]
    }
}
set ::clock_tree_roots [dict create]
set macro_nets {}
dict for {region iterms} $regions {
    lassign [dict get $feeds $region] start net
    set target [dict get $targets $region]
    set count [expr {max(1, int(ceil([path_length $start $target] / $clock_trunk_span)))}]
    set branch [add_chain clk_$region $net $start $target $count 0 y]
    move_sinks $iterms $branch
    if {[string match macros_* $region]} {
        lappend macro_nets $branch
    } else {
        dict set ::clock_tree_roots [$branch getName] clk
    }
    puts [format "clock trunk: clk %-15s %5d sinks, branch buffer at %.0f %.0f um, %d buffers from the spine" \
        $region [llength $iterms] {*}$target $count]
}
foreach iterm $inverters {
    dict set ::clock_tree_roots [[[[$iterm getInst] findITerm Y] getNet] getName] clk
}
puts "clock trunk: clk has [dict size $regions] branches"

# pclk: one chain, along the south strip first
lassign [port_sinks pclk] pclk_port_buffer pclk_root_net pclk_sinks
set target [centroid $pclk_sinks]
$pclk_port_buffer swapMaster $trunk_master
place_at_pin $pclk_port_buffer pclk
lassign [location_of [$pclk_port_buffer findITerm A]] port_x port_y
set count [expr {max(1, int(ceil([path_length [list $port_x $port_y] $target] / $clock_trunk_span)))}]
set branch [add_chain pclk_branch $pclk_root_net [list $port_x $port_y] $target $count 0 x]
move_sinks $pclk_sinks $branch
dict set ::clock_tree_roots [$branch getName] pclk
puts [format "clock trunk: pclk %d sinks, branch buffer at %.0f %.0f um, %d buffers from the port buffer" \
    [llength $pclk_sinks] {*}$target $count]
puts "clock trunk: [dict size $::clock_tree_roots] branch nets for the tree builder, [llength $macro_nets] macro nets kept"

detailed_placement

# Branch balance, once the tree stands
# The leaf trees are balanced each in itself only, and their insertion delay grows
# with the size and spread of the region (0.8 to 1.5 ns at the slow corner). Every
# register branch, the falling-edge tree included, gets buffers ahead of its branch
# buffer or inverter until its median arrival at the slow corner is within half a
# buffer of the latest branch. The macros are held the same way to their lead over
# the median arrival at their own banks' registers, so that their clock advance is
# designed and not left to the trunk.
proc median_arrival {net} {
    set times [lsort -real [lmap pin [clock_registers_below $net] { clock_insertion $pin slow clk }]]
    if {![llength $times]} {
        error "no registers below [$net getName]"
    }
    lindex $times [expr {[llength $times] / 2}]
}

proc delay_branch {net label target} {
    set master [[ord::get_db] findMaster $::clock_balance_buffer]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    lassign [$driver getLocation] x y
    set median [median_arrival $net]
    set step $::clock_balance_step
    set added {}
    while {[llength $added] < $::clock_balance_limit && $target - $median > max(0.03, $step / 2.0)} {
        set count [expr {max(1, min(int(round(($target - $median) / $step)), $::clock_balance_limit - [llength $added]))}]
        for {set index 0} {$index < $count} {incr index} {
            set delayed [add_buffer ${label}_delay_[llength $added] [expr {$x / double($::dbu)}] \
                [expr {$y / double($::dbu)}] [$input getNet] $master]
            $input disconnect
            $input connect $delayed
            lappend added [$::block findInst [$delayed getName]_buffer]
        }
        estimate_parasitics -placement
        set later [median_arrival $net]
        set step [expr {($later - $median) / $count}]
        set median $later
        if {$step <= 0.0} {
            break
        }
    }

    # A buffer that overshoots by more than it closes comes out again.
    if {[llength $added] && $step > 0.0 && $median - $target > $step / 2.0} {
        set last [lindex $added end]
        set above [[$last findITerm A] getNet]
        set below [[$last findITerm X] getNet]
        $input disconnect
        odb::dbInst_destroy $last
        odb::dbNet_destroy $below
        $input connect $above
        set added [lrange $added 0 end-1]
        estimate_parasitics -placement
        set median [median_arrival $net]
    }
    puts [format "cts: branch %-18s median arrival %.3f ns at the slow corner, target %.3f ns, %d buffers added" \
        $label $median $target [llength $added]]
}

proc balance_branches {register_nets macro_nets} {
    set medians [dict create]
    foreach net $register_nets {
        dict set medians $net [median_arrival $net]
    }
    set latest [tcl::mathfunc::max {*}[dict values $medians]]
    foreach net $register_nets {
        delay_branch $net [expr {[string match clk_* [$net getName]] ? [$net getName] : "clk_falling"}] $latest
    }
    foreach net $macro_nets {
        delay_branch $net [$net getName] [expr {[bank_median_arrival $net] - $::macro_clock_lead}]
    }
}

# Median arrival at the registers of the banks whose macros a macro net clocks
proc bank_median_arrival {net} {
    set banks {}
    foreach pin [clock_registers_below $net] {
        if {[regexp {^(u_bank\[[0-9]+\])\.} [get_full_name $pin] -> bank] && $bank ni $banks} {
            lappend banks $bank
        }
    }
    if {![llength $banks]} {
        error "no bank macro below [$net getName]"
    }
    set times {}
    foreach bank $banks {
        foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == 1" $bank.*] -filter "is_clock == 1"] {
            if {![string match *u_macro/* [get_full_name $pin]]} {
                lappend times [clock_insertion $pin slow clk]
            }
        }
    }
    set times [lsort -real $times]
    lindex $times [expr {[llength $times] / 2}]
}
