# Constraints of one mode against a stage's database: every object that they name
# exists, and every endpoint is constrained.
source flow/settings.tcl

set mode $::env(MODE)
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/$::env(STAGE).odb

# A query that finds nothing stops the read, unless it was asked to be quiet.
namespace eval ::stage_check {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::stage_check::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::stage_check::COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}
read_sdc constraints/$mode.sdc

# Inputs without a port delay are the asynchronous ones, bounded by set_max_delay,
# so that class is left to the sign-off's own reading.
with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
}
set findings [string trim $findings]
if {$findings ne ""} {
    puts $findings
    error "check: $mode constraints leave endpoints unconstrained or clocks incomplete"
}
puts "check: $mode constraints name only existing objects and leave no endpoint unconstrained"
