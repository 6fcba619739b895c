# ECO: last repairs and hand edits on the routed database, then fill
source flow/settings.tcl
source flow/route_settings.tcl
source flow/clock_network.tcl
set edit_file [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : "flow/eco_edits.tcl"}]
source $edit_file
set start_time [clock seconds]
file delete -force $build_dir/11_eco_drc.rpt $build_dir/11_eco_antenna.rpt

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/10_route.odb
set_mode func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc -mode bist constraints/bist.sdc
define_scene bist_slow -mode bist -liberty $slow_libs
define_scene bist_fast -mode bist -liberty $fast_libs
read_sdc -mode shift constraints/shift.sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/parasitics.tcl

set block [ord::get_db_block]
set scenes {slow fast bist_slow bist_fast shift_slow shift_fast}

proc report_slack {label scenes} {
    foreach scene $scenes {
        puts [format "eco %s, %s: worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    puts [format "eco %s: %d slew, %d capacitance and %d fanout violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Port budgets count from the mean clock arrival at the registers, which the
# constraints look up when they are read. They are read again on extracted wires, or
# the budgets keep the registers picked on the estimates of the stage before.
proc read_constraints {} {
    set_mode func
    read_sdc constraints/func.sdc
    read_sdc -mode bist constraints/bist.sdc
    read_sdc -mode shift constraints/shift.sdc
}

proc worst {kind scenes} {
    tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack $kind -scene $scene }]
}

# Master and place of every cell, by name
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Pins of every signal net, by name
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Cells added, resized, moved and removed between two snapshots
proc cell_changes {before after} {
    set changes [dict create added {} resized {} moved {} removed {}]
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
            dict lappend changes resized $name
        } elseif {[dict get $before $name] ne $state} {
            dict lappend changes moved $name
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

proc report_changes {label changes} {
    puts [format "eco: %s: %d cells added, %d resized, %d moved, %d removed" $label \
        [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
        [llength [dict get $changes removed]]]
}

proc drc_violations {} {
    set channel [open $::build_dir/11_eco_drc.rpt]
    set violations [regexp -all {violation type:} [read $channel]]
    close $channel
    return $violations
}

# The nets are drawn once more, alone, with each box {layer x0 y0 x1 y1} (database
# units) blocked, so that no other net has to give way round the boxes.
proc reroute_avoiding {nets boxes} {
    global_route -start_incremental
    foreach name $nets {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set obstructions [lmap box $boxes { odb::dbObstruction_create $::block {*}$box }]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -output_drc $::build_dir/11_eco_drc.rpt -verbose 1
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    drc_violations
}

# Timing on extracted wires, scaled for each corner
read_extracted_parasitics $build_dir/11_eco_before
read_constraints
report_slack before $scenes

# Every change from here on is recorded for the incremental global route.
set first_cells [cell_states]
set first_pins [net_pins]
global_route -start_incremental

# Hand edits
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set edited {}
set rerouted {}
set avoided {}
set cells [cell_states]
foreach edit $eco_edits {
    lassign $edit kind name cell
    switch $kind {
        resize {
            if {[$block findInst $name] eq "NULL"} {
                error "eco edit '$edit': no instance $name"
            }
            replace_cell $name $cell
            lappend edited $name
        }
        buffer {
            if {[$block findNet $name] eq "NULL"} {
                error "eco edit '$edit': no net $name"
            }
            set loads [lrange $edit 3 end]
            if {[llength $loads]} {
                set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name eco_buffer -net_name eco_net]
            } else {
                set buffer [insert_buffer -buffer_cell $cell -net $name -buffer_name eco_buffer -net_name eco_net]
            }
            lappend edited [get_full_name $buffer]
        }
        reroute {
            if {[$block findNet $name] eq "NULL"} {
                error "eco edit '$edit': no net $name"
            }
            lappend rerouted $name
        }
        avoid {
            lassign $edit kind layer_name x0 y0 x1 y1
            set layer [[ord::get_db_tech] findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "eco edit '$edit': no layer $layer_name"
            }
            lappend avoided [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
        }
        default {
            error "eco edit '$edit': unknown kind $kind"
        }
    }
}
report_changes "hand edits" [cell_changes $cells [cell_states]]
puts "eco: hand edits: [llength $rerouted] nets to reroute"

# Repairs
# The setup and hold repairs run only where something misses, because they also pad
# ends that meet their limits. The edited cells are held, or the repairs would size
# them back.
foreach name $edited {
    [$block findInst $name] setDoNotTouch 1
}

# Slew and load, to the placement's margins
# Routed wires are longer than placement's estimates, and a small driver on a long
# net that the Liberty limits still pass can reach 1.5 ns of slew (a nand4_1 on a
# bank's merge path in run sg-8). The repair keeps the margins of the placement stage,
# so that no net ends above about 1 ns at the slow corner.
set cells [cell_states]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
report_changes "slew and capacitance" [cell_changes $cells [cell_states]]

# The clock gates' enables and the registers of the units where metal-only changes
# land keep their setup reserve on the extracted wires too, in both modes that run the
# core clock at speed.
foreach mode {func bist} {
    set_mode $mode
    set_enable_reserve [expr {$setup_reserve + $reserve_eco_margin}]
    set_unit_reserve [expr {$setup_reserve + $reserve_eco_margin}]
}
if {[worst -max $scenes] < $eco_setup_margin} {
    set cells [cell_states]
    repair_timing -setup -setup_margin $eco_setup_margin
    report_changes setup [cell_changes $cells [cell_states]]
} else {
    puts [format "eco: setup: worst slack %.3f ns, not repaired" [worst -max $scenes]]
}
foreach mode {func bist} {
    set_mode $mode
    set_enable_reserve 0
    set_unit_reserve 0
}
set_mode func

if {[worst -min $scenes] < $eco_hold_margin} {
    set cells [cell_states]
    repair_timing -hold -hold_margin $eco_hold_margin
    report_changes hold [cell_changes $cells [cell_states]]
} else {
    puts [format "eco: hold: worst slack %.3f ns, not repaired" [worst -min $scenes]]
}

foreach name $edited {
    [$block findInst $name] setDoNotTouch 0
}

# A new clock buffer above the leaf level gets the wide rule of the tree.
set ruled 0
foreach net [clock_nets_above_leaf {clk pclk}] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $clock_rule} {
        assign_ndr -ndr $clock_rule -net [$net getName]
        incr ruled
    }
}
puts "eco: rule $clock_rule given to $ruled more clock nets"

set changes [cell_changes $first_cells [cell_states]]
set changed [concat {*}[dict values $changes]]
set pins [net_pins]
set changed_nets [dict keys [dict filter $pins script {name names} {
    expr {![dict exists $first_pins $name] || [dict get $first_pins $name] ne $names}
}]]

lassign [split $signal_layers -] bottom_layer top_layer
if {![llength $changed] && ![llength $changed_nets] && ![llength $rerouted]} {
    global_route -end_incremental
    puts "eco: nothing to fix, no cell or net changed"
} else {
    # Legalize the new and changed cells only
    # Every other placed cell is locked, so that the legalizer moves no routed cell.
    set movable [dict create]
    foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
        dict set movable $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Wires of every net whose pins changed or moved
    set pins [net_pins]
    set touched [dict create]
    foreach name $rerouted {
        dict set touched $name 1
    }
    dict for {name names} $pins {
        if {![dict exists $first_pins $name] || [dict get $first_pins $name] ne $names} {
            dict set touched $name 1
        }
    }
    set cells [cell_states]
    foreach name [dict keys $cells] {
        if {[dict exists $first_cells $name] && [dict get $first_cells $name] eq [dict get $cells $name]} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    set destroyed 0
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: [llength [dict get [cell_changes $first_cells $cells] moved]] routed cells moved,\
        [dict size $touched] nets to route, $destroyed of them still with wires"

    # Route
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build_dir/11_eco_drc.rpt -verbose 1
    puts "eco: detailed route: [drc_violations] violations left"

    # Hand-listed nets round the boxes to avoid
    if {[llength $avoided]} {
        set violations [reroute_avoiding $rerouted $avoided]
        puts "eco: detailed route of [llength $rerouted] nets round [llength $avoided] boxes: $violations violations left"
    }
}

if {$clock_wire_repair} {
    source flow/clock_wire_rule.tcl
}

set antenna_violations [check_antennas -report_file $build_dir/11_eco_antenna.rpt]
puts "eco: $antenna_violations antenna violations"

# Fill
# Only true fill cells: the kit's decap cells next to routed Metal1 break its M1.b rule.
filler_placement $fill_cells
global_connect
check_placement

if {[llength $changed] || [llength $changed_nets] || [llength $rerouted]} {
    read_extracted_parasitics $build_dir/11_eco_after
    read_constraints
    report_slack after $scenes
}
puts "eco: done in [expr {[clock seconds] - $start_time}] s"

write_db $build_dir/11_eco.odb
