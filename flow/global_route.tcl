# Global route, repair on global-route parasitics, antennas
source flow/settings.tcl
source flow/route_settings.tcl
source flow/clock_network.tcl

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/8_cts.odb
set_mode func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
source flow/parasitics.tcl

# Tracks on the cell grid
# The kit's own tracks miss the cells' pins and make detailed routing about three times
# slower, so every signal layer must carry the 0.48 by 0.42 um grid of the floorplan.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$grid eq "NULL"} {
        error "$layer_name has no tracks"
    }
    set x_pitch [lindex [$grid getGridPatternX 0] 2]
    set y_pitch [lindex [$grid getGridPatternY 0] 2]
    if {$x_pitch != round(0.48 * $dbu) || $y_pitch != round(0.42 * $dbu)} {
        error [format "%s tracks have pitches of %.3f by %.3f um, not 0.48 by 0.42" $layer_name \
            [expr {$x_pitch / double($dbu)}] [expr {$y_pitch / double($dbu)}]]
    }
}

# Layers
# Metal2 and Metal3 keep room for pin access and the macro pin edges, the upper
# layers are given nearly whole.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Congestion by floorplan region
# Each gcell over its adjusted capacity in the router's report is counted in the
# region that holds its centre: the strips round the macro array, the four channels,
# the gap between the macro columns, the gaps between back-to-back rows, and the
# macros themselves, where only Metal5 is free.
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
set row_bottoms [lsort -real -decreasing -unique [lmap box $macro_boxes { lindex $box 1 }]]
set west_column_end [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 2 }]]
set east_column_start [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 0 }]]

proc region_of {x y} {
    foreach name {macro_boxes array_x_min array_y_min array_x_max array_y_max row_bottoms west_column_end east_column_start} {
        upvar #0 $name $name
    }
    if {$x < $array_x_min} { return "west strip" }
    if {$x > $array_x_max} { return "east strip" }
    if {$y < $array_y_min} { return "south strip" }
    if {$y > $array_y_max} { return "north margin" }
    foreach box $macro_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} { return "over macros" }
    }
    if {$x > $west_column_end && $x < $east_column_start} { return "column gap" }
    # Rows from the north: channel k lies under row 2k, a back-to-back gap under row 2k+1.
    for {set row 0} {$row < [llength $row_bottoms] - 1} {incr row} {
        if {$y < [lindex $row_bottoms $row] && $y > [lindex $row_bottoms [expr {$row + 1}]]} {
            return [expr {$row % 2 ? "back-to-back gaps" : "channel [expr {$row / 2 + 1}]"}]
        }
    }
    return "array edge"
}

# Routes, copies the router's messages to the log and reports the overflow over the
# adjusted capacity, in all from the router's final table and by region from its
# congestion report, which the router writes only when there is overflow.
# Gcells of each region, for the share that is over capacity
proc count_region_gcells {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set gcell_grid [$block getGCellGrid]
    if {$gcell_grid eq "NULL"} {
        error "the block has no gcell grid"
    }
    set grid_x [concat [$gcell_grid getGridX] [[$block getDieArea] xMax]]
    set grid_y [concat [$gcell_grid getGridY] [[$block getDieArea] yMax]]
    set counts [dict create]
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        set x [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2.0 / $dbu}]
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            set y [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2.0 / $dbu}]
            dict incr counts [region_of $x $y]
        }
    }
    return $counts
}

proc route_and_report {label file args} {
    file delete -force $file
    with_output_to_variable text {
        global_route -verbose -congestion_iterations $::congestion_iterations -congestion_report_file $file {*}$args
    }
    puts $text
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / +\d+ / +(\d+)} $text -> total]} {
        error "global route $label: the router's congestion table was not found"
    }
    puts "global route $label: $total tracks over the adjusted capacity"
    if {$total == 0} {
        return
    }
    if {![file exists $file]} {
        error "global route $label: $total tracks over the adjusted capacity, but no congestion report"
    }
    set channel [open $file]
    set report [read $channel]
    close $channel
    set region_gcells [count_region_gcells]
    set edges [dict create]
    set excess [dict create]
    foreach {match overflow x_min y_min x_max y_max} [regexp -all -inline \
            {congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $report] {
        set region [region_of [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
        dict incr edges $region
        dict incr excess $region $overflow
    }
    if {[tcl::mathop::+ 0 {*}[dict values $excess]] != $total} {
        error "global route $label: the congestion report does not add up to the router's $total tracks"
    }
    foreach region [lsort [dict keys $edges]] {
        set all [dict get $region_gcells $region]
        puts [format "global route %s: %-18s %5d of %5d gcells (%4.1f%%) over the adjusted capacity, %6d tracks over" \
            $label $region [dict get $edges $region] $all [expr {100.0 * [dict get $edges $region] / $all}] \
            [dict get $excess $region]]
    }
}

proc report_slack {label} {
    foreach scene {slow fast} {
        puts [format "global route %s, %s: worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns" $label \
            $scene [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
}

# Register, clock gate and macro clock pins whose slew at the slow corner is over the
# limit, as a dict of driving net and pins
proc slow_clock_pins {limit} {
    set found [dict create]
    set cells [get_cells -filter "is_sequential == 1 || is_macro == 1" *]
    foreach pin [get_pins -of_objects $cells -filter "is_clock == 1"] {
        with_output_to_variable text { report_slews -scenes slow -digits 4 $pin }
        set slews [regexp -all -inline {[0-9]+\.[0-9]+} [lrange $text 1 end]]
        if {![llength $slews]} {
            error "no slew at [get_full_name $pin]"
        }
        if {[tcl::mathfunc::max {*}$slews] > $limit} {
            dict lappend found [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return $found
}

# Route
route_and_report first $build_dir/9_congestion_first.rpt
estimate_parasitics -global_routing
report_slack "before repair"

# Repair on global-route parasitics
# The placement estimate sees no detour round the macro array, so long nets that
# must go round it are buffered only now.
set macros [get_cells -filter "ref_name == $sram_master" *]
set macro_clocks [get_pins -of_objects $macros -filter "is_clock == 1"]
global_route -start_incremental

# Clock pins that the routes leave slow
# A leaf net whose loads end up on both sides of a macro row, after the tree or after
# repair moved them, is routed round the array. Each group of its slow pins within one
# cluster diameter gets a buffer of its own beside it.
set slow_pins [slow_clock_pins $clock_max_slew]
set clock_fixes 0
dict for {net pins} $slow_pins {
    set groups {}
    foreach pin $pins {
        set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] group_x group_y members
            if {abs($x - $group_x) + abs($y - $group_y) <= $sink_cluster_diameter} {
                lappend members [get_full_name $pin]
                lset groups $index [list $group_x $group_y $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list [get_full_name $pin]]]
        }
    }
    foreach group $groups {
        lassign $group x y members
        insert_buffer -buffer_cell $clock_repair_buffer -load_pins $members -location [list $x $y] \
            -buffer_name clock_fix -net_name clock_fix
        incr clock_fixes
    }
}
puts "global route: [tcl::mathop::+ 0 {*}[lmap pins [dict values $slow_pins] { llength $pins }]] clock pins over\
    $clock_max_slew ns on [dict size $slow_pins] nets, $clock_fixes buffers added"

# scan_en is held by case analysis in every mode, which keeps its net out of the slew
# repair, so the case is lifted while the design rules are repaired.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The units where metal-only changes land and the clock gates' enables keep their
# setup reserve from here on, while the repair can still buffer and move cells on
# their long paths.
# The BIST mode is repaired beside the functional one. Its case analysis opens paths
# that the functional mode holds shut, such as a bank's merge from its position
# register (-0.231 ns in run sg-9, where only the ECO stage saw the mode).
read_sdc -mode bist constraints/bist.sdc
define_scene bist_fast -mode bist -liberty $fast_libs
define_scene bist_slow -mode bist -liberty $slow_libs
foreach mode {func bist} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] $macro_clocks
    set_unit_reserve $setup_reserve
    set_enable_reserve $setup_reserve
}
repair_timing -setup -hold -hold_margin $hold_margin
foreach mode {func bist} {
    set_mode $mode
    set_unit_reserve 0
    set_enable_reserve 0
}
set_mode func

# Scan shift, after the functional repair
# Setup is repaired at the slow corner too, because a falling-edge chain head keeps
# only 4 ns of the 40 ns period after the scan input's 16 ns budget.
read_sdc -mode shift constraints/shift.sdc
define_scene shift_fast -mode shift -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
repair_timing -setup -hold -hold_margin $hold_margin

foreach mode {func bist} {
    set_mode $mode
    set_clock_uncertainty -hold 0.05 $macro_clocks
}
set_mode func

# Every clock net above the leaf level, the new ones among them, carries the wide rule.
set missing 0
foreach net [clock_nets_above_leaf {clk pclk}] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $clock_rule} {
        assign_ndr -ndr $clock_rule -net [$net getName]
        incr missing
    }
}
puts "global route: rule $clock_rule given to $missing more clock nets"

detailed_placement
check_placement
route_and_report repaired $build_dir/9_congestion_repaired.rpt -end_incremental

# Hold mending and antennas, on the parasitics of the repaired routes
estimate_parasitics -global_routing
global_route -start_incremental

# Hold endpoints that the repair leaves, such as the reset synchronizers behind the
# port buffer of rst_n in shift mode, get a delay cell in front of the pin.
set mended 0
foreach scene {fast shift_fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_full_name $pin] -buffer_name hold_mend -net_name hold_mend
        incr mended
    }
}
puts "global route: $mended hold endpoints mended by a delay cell"

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
route_and_report final $build_dir/9_congestion.rpt -end_incremental
set antenna_violations [check_antennas -report_file $build_dir/9_antenna.rpt]
puts "global route: $antenna_violations antenna violations left"

# Timing on global-route parasitics
estimate_parasitics -global_routing
report_slack "after repair"
puts [format "global route after repair, shift: worst setup %.3f ns, worst hold %.3f ns" \
    [worst_slack -max -scene shift_slow] [worst_slack -min -scene shift_fast]]
set slow_pins [slow_clock_pins $clock_max_slew]
puts "global route after repair: [tcl::mathop::+ 0 {*}[lmap pins [dict values $slow_pins] { llength $pins }]]\
    clock pins over $clock_max_slew ns at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

write_db $build_dir/9_grt.odb
