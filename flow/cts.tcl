# Clock tree, timing repair with the tree built, clock wire rule
source flow/settings.tcl
source flow/route_settings.tcl
source flow/clock_network.tcl

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/7_place.odb
set_mode func
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
source flow/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro clock advance
# The macro clock pins are built earlier than the registers around them, so that
# B_DIN, which the merge drives from rising-edge registers, meets the macro's long
# input hold. The latency set on these pins is the tree's target for them.
set macros [get_cells -filter "ref_name == $sram_master" *]
set macro_clocks [get_pins -of_objects $macros -filter "is_clock == 1"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
set_clock_latency -$macro_clock_advance $macro_clocks

# Tree
# The slew limit covers the whole clock path, so that the clock gates' CLK pins, which
# hang on upper levels of the tree, also stay under 150 ps at the typical corner.
# No distance between buffers is given, because a limit of 200 um made the tree 65
# levels deep with 7 ns of latency, against 15 levels and 2.3 ns without. The tree
# builder's own options, among them the one that builds pin latencies as skew, come
# from the tool settings in CTS_OPTIONS.
#
# With the designed structure every branch net stands in for its port clock while the
# tree is built. Given as -clk_nets instead, the branch nets got trees, but the trees
# behind the clock gates were not balanced against them (1.7 ns of skew).
if {$clock_structure eq "designed"} {
    source flow/clock_trunk.tcl
    set periods [dict create]
    foreach clock {clk pclk} {
        dict set periods $clock [get_property [get_clocks $clock] period]
    }
    delete_clock -all
    dict for {name clock} $::clock_tree_roots {
        set driver [lindex [lmap iterm [[[ord::get_db_block] findNet $name] getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }] 0]
        create_clock -name $name -period [dict get $periods $clock] [sta::db_to_sta_pin $driver]
    }
} elseif {$clock_structure ne "stock"} {
    error "clock_structure is $clock_structure, not designed or stock"
}
set_max_transition $clock_max_slew -clock_path [all_clocks]
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
    -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
    -apply_ndr none {*}$tree_options
report_cts -out_file $build_dir/8_cts_tree.rpt
if {$clock_structure eq "designed"} {
    delete_clock -all
}
# The pin latency goes once the tree stands. Left in place, it overrides the built
# macro clock in this session (1.3 ns early at the slow corner), so the balance, the
# advance check and the repairs below would all see a macro clock that is not there.
unset_clock_latency $macro_clocks

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
if {$clock_structure eq "designed"} {
    set register_nets [lmap {name clock} $::clock_tree_roots { expr {$clock eq "clk" ? [[ord::get_db_block] findNet $name] : [continue]} }]
    balance_branches $register_nets $macro_nets
}

# The advance must be in the tree, since a tree builder may also ignore pin latencies.
set advances [macro_clock_advance $macros slow]
set least [tcl::mathfunc::min {*}[dict values $advances]]
puts [format "cts: macro clock advance %.3f to %.3f ns at the slow corner" $least \
    [tcl::mathfunc::max {*}[dict values $advances]]]
if {$least < $macro_clock_advance - 0.15} {
    error [format "the tree advances a macro clock by only %.3f ns of the %.1f ns asked" $least $macro_clock_advance]
}

proc report_slack {label scenes macro_inputs} {
    foreach scene $scenes {
        set macro_path [lindex [find_timing_paths -path_delay min -to $macro_inputs -scenes $scene] 0]
        puts [format "cts %s, %s: worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns, at the macros %.3f ns" \
            $label $scene [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [get_property $macro_path slack]]
    }
}
report_slack "before repair" {slow fast} $macro_inputs

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}

# Repair
# Hold into the macros gets its own margin on top of the clock's hold uncertainty.
set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] $macro_clocks
repair_timing -setup -hold -hold_margin $hold_margin

# Scan shift, once the functional mode is repaired
# Setup is repaired at the slow corner too, because a falling-edge chain head keeps
# only 4 ns of the 40 ns period after the scan input's 16 ns budget.
read_sdc -mode shift constraints/shift.sdc
define_scene shift_fast -mode shift -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
repair_timing -setup -hold -hold_margin $hold_margin

detailed_placement
check_placement
set_clock_uncertainty -hold 0.05 $macro_clocks
estimate_parasitics -placement
report_slack "after repair" {slow fast} $macro_inputs
puts [format "cts after repair, shift: worst setup %.3f ns, worst hold %.3f ns" \
    [worst_slack -max -scene shift_slow] [worst_slack -min -scene shift_fast]]

# Hold cells at the macro inputs: new cells met walking back from a macro input
# through buffers and delay cells
set at_macros [dict create]
set pending $macro_inputs
while {[llength $pending]} {
    set load [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $load]
    if {$net eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set cell_type [get_property $cell ref_name]
        if {[dict exists $before $name] || [dict exists $at_macros $name] ||
            !([string match sg13g2_dlygate* $cell_type] || [string match sg13g2_buf_* $cell_type])} {
            continue
        }
        dict set at_macros $name 1
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
}
puts "cts: [dict size $at_macros] hold cells at the macro inputs"

source flow/clock_keepout.tcl

# Clock wire rule
source flow/clock_rule.tcl

write_db $build_dir/8_cts.odb
