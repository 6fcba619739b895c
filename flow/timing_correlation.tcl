# Slack of every endpoint and the clock arrivals of the routed design, as the flow times it
source flow/settings.tcl
source flow/route_settings.tcl
source flow/clock_network.tcl

set out_dir $::env(CORRELATION_DIR)
file mkdir $out_dir

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/final.odb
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
read_extracted_parasitics $out_dir/flow
# Port budgets look up the mean clock arrival when read, so on extracted wires again
set_mode func
read_sdc constraints/func.sdc
read_sdc -mode bist constraints/bist.sdc
read_sdc -mode shift constraints/shift.sdc

set channel [open $out_dir/flow.tsv w]

# Endpoints
# One line for each path end, setup at the slow corner and hold at the fast one, as
# the sign-off lists them. An endpoint of several path groups appears once for each.
foreach {mode prefix} {func "" bist bist_ shift shift_} {
    foreach {side scene} [list max ${prefix}slow min ${prefix}fast] {
        set count 0
        foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
            puts $channel [join [list slack $mode $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
                [get_full_name [$end pin]]] \t]
            incr count
        }
        if {!$count} {
            error "no $side path ends in $scene"
        }
        puts [format "timing correlation flow %s %s: %d path ends, worst %.3f ns" $mode $side $count \
            [worst_slack -$side -scene $scene]]
    }
}

# Clock branches: median arrival at the registers below each branch net at the slow
# corner, as the clock stage prints it. A branch net of the trunk drives no other
# trunk buffer.
set branches 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![regexp {^clk_(channel_[0-9]+_(east|west)|(east|west)_[0-9]+(_[0-9]+)?|south|falling)$} $name]} {
        continue
    }
    set trunk_loads [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [string match clk_*_buffer [[$iterm getInst] getName]] ? 1 : [continue]}
    }]
    if {[llength $trunk_loads]} {
        continue
    }
    set times [lsort -real [lmap pin [clock_registers_below $net] { clock_insertion $pin slow clk }]]
    if {![llength $times]} {
        continue
    }
    puts $channel [join [list branch $name [format %.6f [lindex $times [expr {[llength $times] / 2}]]] [llength $times]] \t]
    incr branches
}

# The falling-edge tree hangs on the trunk inverters at the root, which the clock stage
# reports as one branch
set times {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_trunk_inverter} {
        lappend times {*}[lmap pin [clock_registers_below [[$inst findITerm Y] getNet]] { clock_insertion $pin slow clk }]
    }
}
if {[llength $times]} {
    set times [lsort -real $times]
    puts $channel [join [list branch clk_falling [format %.6f [lindex $times [expr {[llength $times] / 2}]]] [llength $times]] \t]
    incr branches
}
if {!$branches} {
    error "no clock branch nets found"
}

# Macro clock advance over the registers of its bank, at both corners
set macros [get_cells -filter "ref_name == $sram_master" *]
foreach corner {slow fast} {
    dict for {name advance} [macro_clock_advance $macros $corner] {
        puts $channel [join [list advance $corner $name [format %.6f $advance]] \t]
    }
}
close $channel
puts "timing correlation flow: $branches branches, [llength $macros] macros, $out_dir/flow.tsv"
