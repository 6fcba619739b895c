# Macro placement and supply connections of a stage's database
source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/$::env(STAGE).odb

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set faults {}

# Macros: fixed, inside the core, on the manufacturing grid, not overlapping, R0 or MX
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 32} {
    lappend faults "expected 16 macros, found [expr {[llength $boxes] / 2}]"
}

# Supplies: every supply pin on VDD or VSS, and four taps on each net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend faults "no $net_name net"
        continue
    }
    if {[llength [$net getBTerms]] != 4} {
        lappend faults "$net_name has [llength [$net getBTerms]] taps, not 4"
    }
    # Before legalization the cells sit off their rails, so only the grid itself is traced.
    set grid_only [expr {[info exists ::env(UNLEGALIZED)] ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net_name {*}$grid_only} message]} {
        lappend faults "$net_name grid: $message"
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
        puts "fault: $fault"
    }
    error "check: [llength $faults] layout faults"
}
puts "check: 16 macros legal and fixed, every supply pin connected, four taps a rail"
