# Metal-only rewire of spare cells on a routed database
source flow/settings.tcl
source flow/route_settings.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc fail {message} {
    puts stderr "spare_rewire: $message"
    exit 1
}

proc null {object} {
    expr {$object eq "" || $object eq "NULL"}
}

set start [setting ECO_START]
set edit_list [setting ECO_LIST]
set eco_dir [setting ECO_DIR]
file mkdir $eco_dir
file delete -force $eco_dir/11_eco.odb $eco_dir/11_eco_refused.odb $eco_dir/11_eco_drc.rpt $eco_dir/11_eco_antenna.rpt

# Edit list
# eco_free INST PIN takes a pin off its net. eco_connect INST PIN SOURCE puts a free
# input pin on a net, given by name or as INST/PIN. A source pin on no net must be an
# output, and gets a new net named after it.
set edits {}
proc eco_free {inst pin} {
    lappend ::edits [list free $inst $pin]
}
proc eco_connect {inst pin source} {
    lappend ::edits [list connect $inst $pin $source]
}
source $edit_list
if {![llength $edits]} {
    fail "$edit_list holds no edit"
}

read_db $start
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Instance names in the list are written without the escapes that the netlist puts
# before brackets.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {[null $inst]} {
        set inst [$::block findInst [regsub -all {([][])} $name {\\\1}]]
    }
    if {[null $inst]} {
        fail "no instance $name"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {[null $iterm]} {
        fail "$inst_name has no pin $pin"
    }
    return $iterm
}

proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

# Snapshots
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
        }
    }
    return $pins
}

# Wires of a net as a sorted list of shapes, so that the order in which the router
# writes them does not count
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc net_shapes {net} {
    set wire [$net getWire]
    if {[null $wire]} {
        return {}
    }
    $::shape_iterator begin $wire
    set shapes {}
    while {[$::shape_iterator next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            set name [expr {[null $via] ? [[$::shape getVia] getName] : [$via getName]}]
        } else {
            set name [[$::shape getTechLayer] getName]
        }
        lappend shapes [list $name [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
    }
    lsort $shapes
}

proc wire_shapes {} {
    set wires [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set wires [$net getName] [net_shapes $net]
        }
    }
    return $wires
}

set first_cells [cell_states]
set first_pins [net_pins]
set first_wires [wire_shapes]

# Every cell locked for the step
set statuses [dict create]
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
        dict set statuses [$inst getName] $status
        $inst setPlacementStatus LOCKED
    }
}

# Routing as in the flow's global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Edits
# Spare cells and their tie nets are held from every repair, and odb refuses to
# connect a held pin, so each edited cell and net is freed for the edit and held again
# after it.
set touched [dict create]
set gained [dict create]
set held_cells [dict create]
set held_nets [dict create]
proc release {object kind} {
    if {[$object isDoNotTouch]} {
        dict set ::held_$kind [$object getName] $object
        $object setDoNotTouch 0
    }
}

foreach edit $edits {
    lassign $edit kind inst_name pin source
    set iterm [find_iterm $inst_name $pin]
    release [$iterm getInst] cells
    set net [$iterm getNet]
    switch $kind {
        free {
            if {[null $net]} {
                fail "eco_free $inst_name $pin: the pin is on no net"
            }
            release $net nets
            $iterm disconnect
            dict set touched [$net getName] 1
            puts "spare_rewire: $inst_name/$pin taken off [$net getName]"
        }
        connect {
            if {![null $net]} {
                fail "eco_connect $inst_name $pin: the pin is still on [$net getName], free it first"
            }
            if {![$iterm isInputSignal]} {
                fail "eco_connect $inst_name $pin: only an input can be put on a net"
            }
            if {[string first / $source] >= 0} {
                set slash [string last / $source]
                set driver [find_iterm [string range $source 0 [expr {$slash - 1}]] [string range $source [expr {$slash + 1}] end]]
                set target [$driver getNet]
                if {[null $target]} {
                    if {![$driver isOutputSignal]} {
                        fail "eco_connect $inst_name $pin: $source is on no net and is no output"
                    }
                    set target_name [string tolower [string map {/ _} [pin_name $driver]]]
                    if {![null [$block findNet $target_name]]} {
                        fail "eco_connect $inst_name $pin: a net $target_name is there already"
                    }
                    release [$driver getInst] cells
                    set target [odb::dbNet_create $block $target_name]
                    $driver connect $target
                }
            } else {
                set target [$block findNet $source]
                if {[null $target]} {
                    fail "eco_connect $inst_name $pin: no net $source"
                }
            }
            release $target nets
            $iterm connect $target
            dict set touched [$target getName] 1
            dict set gained [$target getName] 1
            puts "spare_rewire: $inst_name/$pin put on [$target getName]"
        }
    }
}
dict for {name object} $held_cells {
    $object setDoNotTouch 1
}
dict for {name object} $held_nets {
    $object setDoNotTouch 1
}

# Every touched net keeps one driver, a cell's output or an input port.
dict for {name unused} $touched {
    set net [$block findNet $name]
    set drivers [llength [concat \
        [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] \
        [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]]]
    if {$drivers != 1} {
        fail "$name has $drivers drivers after the edits"
    }
}

# Reach of each new connection, from the driver's place to the load's
foreach edit $edits {
    lassign $edit kind inst_name pin
    if {$kind ne "connect"} {
        continue
    }
    set iterm [find_iterm $inst_name $pin]
    set net [$iterm getNet]
    set driver [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
    if {[null $driver]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    puts [format "spare_rewire: %s/%s on %s, %.1f um from its driver %s" $inst_name $pin [$net getName] \
        [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}] [pin_name $driver]]
}

# Route the touched nets
# A net that gained a pin keeps its wires, and the router adds the branch to the new
# pin and trims the one to a pin that left. Rerouted whole, the long enables found new
# tracks across the die and pushed other nets aside. A net that only lost pins (a tie
# net) is routed anew.
set destroyed 0
dict for {name unused} $touched {
    set wire [[$block findNet $name] getWire]
    if {![null $wire] && ![dict exists $gained $name]} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "spare_rewire: [llength $edits] edits, [dict size $touched] nets to route, $destroyed of them with wires taken off"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $eco_dir/11_eco_drc.rpt -verbose 1
set channel [open $eco_dir/11_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "spare_rewire: detailed route: $violations violations left"
set antenna_violations [check_antennas -report_file $eco_dir/11_eco_antenna.rpt]
puts "spare_rewire: $antenna_violations antenna violations"

# Checks
# No cell may be added, removed, resized or moved, and only the touched nets may
# change pins. A net outside the list whose wires changed was moved by the router.
set cells [cell_states]
set changed_cells {}
dict for {name state} $first_cells {
    if {![dict exists $cells $name] || [dict get $cells $name] ne $state} {
        lappend changed_cells $name
    }
}
dict for {name state} $cells {
    if {![dict exists $first_cells $name]} {
        lappend changed_cells $name
    }
}
foreach name [lrange $changed_cells 0 9] {
    puts "spare_rewire: cell $name changed: [expr {[dict exists $first_cells $name] ? [dict get $first_cells $name] : {none}}] ->\
        [expr {[dict exists $cells $name] ? [dict get $cells $name] : {none}}]"
}

set pins [net_pins]
set stray_nets {}
dict for {name names} $pins {
    if {![dict exists $touched $name] && (![dict exists $first_pins $name] || [dict get $first_pins $name] ne $names)} {
        lappend stray_nets $name
    }
}
dict for {name names} $first_pins {
    if {![dict exists $pins $name]} {
        lappend stray_nets $name
    }
}

set rerouted {}
dict for {name shapes} [wire_shapes] {
    if {![dict exists $touched $name] && [dict exists $first_wires $name] && [dict get $first_wires $name] ne $shapes} {
        lappend rerouted $name
    }
}
# Where each such net changed: the box around the shapes that it lost or gained
foreach name [lrange $rerouted 0 19] {
    set before [dict get $first_wires $name]
    set after [net_shapes [$block findNet $name]]
    set changed [concat [lmap item $before { expr {$item in $after ? [continue] : $item} }] \
        [lmap item $after { expr {$item in $before ? [continue] : $item} }]]
    set layers [lsort -unique [lmap item $changed { lindex $item 0 }]]
    set xs [concat [lmap item $changed { lindex $item 1 }] [lmap item $changed { lindex $item 3 }]]
    set ys [concat [lmap item $changed { lindex $item 2 }] [lmap item $changed { lindex $item 4 }]]
    puts [format "spare_rewire: wires of %s changed, %d shapes on %s within (%.1f %.1f) (%.1f %.1f) um" $name \
        [llength $changed] $layers [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
}

dict for {name unused} $touched {
    set wire [[$block findNet $name] getWire]
    set length [expr {[null $wire] ? 0.0 : [$wire getLength] / double($dbu)}]
    puts [format "spare_rewire: %s routed, %.1f um" $name $length]
}
puts "spare_rewire: [llength $changed_cells] cells changed, [llength $stray_nets] other nets with new pins,\
    [llength $rerouted] other nets rerouted"

set failures {}
if {$violations} {
    lappend failures "$violations routing violations"
}
if {$antenna_violations} {
    lappend failures "$antenna_violations antenna violations (see $eco_dir/11_eco_antenna.rpt), which the cluster's\
        antennanp can mend if the edit list puts it on the net"
}
if {[llength $changed_cells]} {
    lappend failures "[llength $changed_cells] cells added, removed, resized or moved"
}
if {[llength $stray_nets]} {
    lappend failures "pins changed on nets outside the edits: [lrange $stray_nets 0 9]"
}
# The router may move a net outside the list to clear a short with a new wire. That
# changes no connection, so it is reported and counted against the ECO's rerouting
# goal at sign-off, not refused here.
if {[llength $rerouted]} {
    puts "spare_rewire: [llength $rerouted] nets outside the edits rerouted by the router: [lrange $rerouted 0 19]"
}
dict for {name unused} $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1 && [null [$net getWire]]} {
        lappend failures "$name has no wires"
    }
}
# A refused result is kept for a look at what the router did, never as the ECO's.
if {[llength $failures]} {
    write_db $eco_dir/11_eco_refused.odb
    fail [join $failures "; "]
}

dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
write_db $eco_dir/11_eco.odb
puts "spare_rewire: written to $eco_dir/11_eco.odb"
