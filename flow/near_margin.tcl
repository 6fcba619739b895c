# Slack of every endpoint near its margin, on a final layout's extracted wires
source flow/settings.tcl
source flow/route_settings.tcl

proc fail {message} {
    puts stderr "near margin: $message"
    exit 1
}

foreach name {LAYOUT_DIR WORK_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout_dir $::env(LAYOUT_DIR)
set work_dir $::env(WORK_DIR)
foreach file [list $layout_dir/final.odb $layout_dir/final.spef] {
    if {![file exists $file]} {
        fail "no $file, run the finish stage first"
    }
}
file mkdir $work_dir

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $layout_dir/final.odb
set_mode func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc -mode bist constraints/bist.sdc
define_scene bist_slow -mode bist -liberty $slow_libs
define_scene bist_fast -mode bist -liberty $fast_libs
read_sdc -mode shift constraints/shift.sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
source flow/parasitics.tcl

# The scaled copies of the SPEF are written beside a link to it in WORK_DIR, so that
# the layout folder is only read.
set spef_base $work_dir/final
file delete $spef_base.spef
file link -symbolic $spef_base.spef [file normalize $layout_dir/final.spef]
read_scaled_parasitics $spef_base
file delete $spef_base.spef {*}[glob -nocomplain ${spef_base}_*.spef]
# Port budgets look up the mean clock arrival when read, so on extracted wires again
set_mode func
read_sdc constraints/func.sdc
read_sdc -mode bist constraints/bist.sdc
read_sdc -mode shift constraints/shift.sdc

# Margins
# Shift setup is held to 0.06 ns, above the ECO stage's 0.04 ns, because the flow read
# shift endpoints up to 57 ps better than the sign-off on release 1.4 (runs/eco_1_4.rst).
set shift_setup_margin 0.06
set near_range 0.1
# Paths are listed up to this far above the range, so that an endpoint that only the
# sign-off reads near its margin still has a flow slack to compare.
set flow_allowance 0.5
set group_limit 10000000

set channel [open $work_dir/flow.tsv w]
foreach {mode prefix} {func "" bist bist_ shift shift_} {
    foreach {side scene margin} [list max ${prefix}slow $eco_setup_margin min ${prefix}fast $eco_hold_margin] {
        if {$mode eq "shift" && $side eq "max"} {
            set margin $shift_setup_margin
        }
        set limit [expr {$margin + $near_range + $flow_allowance}]
        set worst [worst_slack -$side -scene $scene]
        puts $channel [join [list margin $mode $side [format %.6f $margin] [format %.6f $near_range] [format %.6f $limit]] \t]
        set count 0
        foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max $limit \
            -group_path_count $group_limit -endpoint_path_count 1] {
            puts $channel [join [list slack $mode $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
                [get_full_name [$end pin]]] \t]
            incr count
        }
        # A scene may have no path end in the range, as shift setup does, but it must
        # have constrained paths.
        if {$worst > 1e6 || ($count == 0) != ($worst > $limit) || $count >= $group_limit} {
            fail "$count $side path ends in $scene up to $limit ns, worst slack $worst ns"
        }
        puts $channel [join [list count $mode $side $count] \t]
        puts [format "near margin flow %s %s: %d path ends up to %.3f ns, worst %.3f ns" $mode $side $count $limit $worst]
    }
}
puts $channel end
close $channel
puts "near margin flow: $work_dir/flow.tsv"
