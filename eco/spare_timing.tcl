# Hold and setup into named pins of a final layout, on its extracted wires
source flow/settings.tcl
source flow/route_settings.tcl

proc fail {message} {
    puts stderr "spare_timing: $message"
    exit 1
}

if {![info exists ::env(FLOW_DIR)] || $::env(FLOW_DIR) eq ""} {
    fail "FLOW_DIR is not set"
}
set layout_dir $::env(FLOW_DIR)
# TIMING_PINS lists the pins, TIMING_PIN gives one.
set pin_names {}
foreach name {TIMING_PINS TIMING_PIN} {
    if {[info exists ::env($name)]} {
        lappend pin_names {*}$::env($name)
    }
}
if {![llength $pin_names]} {
    fail "neither TIMING_PINS nor TIMING_PIN is set"
}
foreach file [list $layout_dir/final.odb $layout_dir/final.spef] {
    if {![file exists $file]} {
        fail "no $file, run the finish stage first"
    }
}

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
source flow/parasitics.tcl

# The scaled copies of the SPEF are written beside it, or into WORK_DIR when that is
# set, so that a layout folder that is only read stays as it is.
if {[info exists ::env(WORK_DIR)] && $::env(WORK_DIR) ne ""} {
    set spef_base $::env(WORK_DIR)/final
    file mkdir $::env(WORK_DIR)
    file delete $spef_base.spef
    file link -symbolic $spef_base.spef [file normalize $layout_dir/final.spef]
} else {
    set spef_base $layout_dir/final
}
read_scaled_parasitics $spef_base
if {[info exists ::env(WORK_DIR)] && $::env(WORK_DIR) ne ""} {
    file delete $spef_base.spef {*}[glob -nocomplain ${spef_base}_*.spef]
}
# Port budgets look up the mean clock arrival when read, so on extracted wires again
set_mode func
read_sdc constraints/func.sdc
read_sdc -mode bist constraints/bist.sdc

# Hold at the fast corner and setup at the slow one must keep the ECO stage's margins,
# by which the flow's extraction can read better than the sign-off does. The check's
# failing run asks for a larger setup margin through SETUP_MARGIN.
if {[info exists ::env(SETUP_MARGIN)]} {
    set eco_setup_margin $::env(SETUP_MARGIN)
}
set failures {}
foreach pin_name $pin_names {
    set pin [get_pins -quiet $pin_name]
    if {$pin in {"" NULL}} {
        lappend failures "no pin $pin_name"
        continue
    }
    foreach {kind scenes margin} [list min {fast bist_fast} $eco_hold_margin max {slow bist_slow} $eco_setup_margin] {
        foreach scene $scenes {
            set path [lindex [find_timing_paths -path_delay $kind -to $pin -scenes $scene] 0]
            if {$path in {"" NULL}} {
                lappend failures "no $kind path to $pin_name in $scene"
                continue
            }
            set slack [get_property $path slack]
            set check [expr {$kind eq "min" ? "hold" : "setup"}]
            puts [format "spare_timing %s, %s: %s slack %.3f ns at %s, from %s" $scene $check $check $slack \
                $pin_name [get_full_name [get_property $path startpoint]]]
            if {$slack < $margin} {
                lappend failures [format "%s slack %.3f ns at %s in %s, below %.3f ns" $check $slack $pin_name $scene $margin]
            }
        }
    }
    report_checks -path_delay min -to $pin -scenes {fast bist_fast} -format full_clock_expanded -digits 3 \
        -fields {slew cap input_pin}
    report_checks -path_delay max -to $pin -scenes slow -format full_clock_expanded -digits 3 \
        -fields {slew cap input_pin}
}

if {[llength $failures]} {
    fail [join $failures "; "]
}
puts "spare_timing: [llength $pin_names] pins meet hold and setup"
