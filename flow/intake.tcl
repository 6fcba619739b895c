# Trial top around the block's abstract: pin access, routing round the block and the supply taps
source flow/settings.tcl
source flow/intake_netlist.tcl

set intake_dir $::env(INTAKE_DIR)
set lef $::env(INTAKE_LEF)

read_lef $tech_lef
read_lef $lef
write_intake_top $intake_dir/intake_top_layout.v
read_verilog $intake_dir/intake_top_layout.v
link_design intake_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [$db findMaster olenek_rf]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set results {}

# Supply taps of the abstract
# Each is a POWER or GROUND pin with a TopMetal2 rectangle on the south or north edge,
# and gives its centre, width and depth from that edge.
set top_metal2 [[$db getTech] findLayer TopMetal2]
set tap_boxes {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set net_name [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $top_metal2} {
                continue
            }
            set left [expr {[$box xMin] / double($dbu)}]
            set right [expr {[$box xMax] / double($dbu)}]
            if {[$box yMin] == 0} {
                lappend tap_boxes $net_name south $left $right [expr {[$box yMax] / double($dbu)}]
            } elseif {[$box yMax] == [$master getHeight]} {
                lappend tap_boxes $net_name north $left $right [expr {$height - [$box yMin] / double($dbu)}]
            }
        }
    }
}
set tap_count [expr {[llength $tap_boxes] / 5}]
if {$tap_count == 0} {
    error "intake: $lef has no supply taps, no POWER or GROUND pin with a TopMetal2 rectangle on the south or north edge"
}
if {$tap_count != 8} {
    error "intake: $lef has $tap_count supply taps on TopMetal2 at the south and north edges, not 8"
}

# Die and block
# The margin is a whole number of Metal1 to Metal5 pitches in both directions, so the
# block's pins stay on the top's tracks.
set margin 60.48
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set instance [$block findInst u_block]
$instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM
set outline [$instance getBBox]

# Top ports facing the block's pins
# Each port lies on the die edge that the pin faces, on the pin's layer and straight
# across the margin from it.
set pins 0
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pin_width [expr {[$box dx] / double($dbu)}]
    set pin_height [expr {[$box dy] / double($dbu)}]
    if {[$box xMin] == [$outline xMin]} {
        set location [list 0 $y]
    } elseif {[$box xMax] == [$outline xMax]} {
        set location [list $die_width $y]
    } elseif {[$box yMin] == [$outline yMin]} {
        set location [list $x 0]
    } else {
        set location [list $x $die_height]
    }
    place_pin -pin_name [$mterm getName] -layer [$layer getName] -location $location \
        -pin_size [list $pin_width $pin_height] -force_to_die_boundary
    incr pins
}

# Nets across the block
# Each joins two ports on opposite die edges, straight across the block. The
# block's obstructions must send them round it.
set crossings {
    west_east_m3 Metal3 {0 0.5} {1 0.5}
    west_east_m5 Metal5 {0 0.3} {1 0.3}
    south_north_m2 Metal2 {0.5 0} {0.5 1}
    south_north_m4 Metal4 {0.3 0} {0.3 1}
}
foreach {name layer from to} $crossings {
    set net [odb::dbNet_create $block cross_$name]
    foreach end {from to} direction {INPUT OUTPUT} {
        set bterm [odb::dbBTerm_create $net cross_${name}_$end]
        $bterm setIoType $direction
        lassign [set $end] fraction_x fraction_y
        set x [expr {round(($margin + $fraction_x * $width) / 0.48) * 0.48}]
        set y [expr {round(($margin + $fraction_y * $height) / 0.42) * 0.42}]
        if {$fraction_x == 0 || $fraction_x == 1} {
            set x [expr {$fraction_x * $die_width}]
            set size {0.72 0.2}
        } else {
            set y [expr {$fraction_y * $die_height}]
            set size {0.2 0.72}
        }
        place_pin -pin_name cross_${name}_$end -layer $layer -location [list $x $y] -pin_size $size \
            -force_to_die_boundary
    }
}

# Supply straps
# A VDD and VSS strap of the top on TopMetal2 over each tap, as wide as the tap, from
# the die edge across the margin and over the tap's depth on the block.
foreach net_name {VDD VSS} use {POWER GROUND} {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $use
    odb::dbSWire_create $net ROUTED
}
foreach iterm [$instance getITerms] {
    set use [[$iterm getMTerm] getSigType]
    if {$use in {POWER GROUND}} {
        $iterm connect [$block findNet [expr {$use eq "POWER" ? "VDD" : "VSS"}]]
    }
}
foreach {net_name edge left right depth} $tap_boxes {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set left [expr {round(($margin + $left) * $dbu)}]
    set right [expr {round(($margin + $right) * $dbu)}]
    if {$edge eq "south"} {
        odb::dbSBox_create $swire $top_metal2 $left 0 $right [expr {round(($margin + $depth) * $dbu)}] STRIPE
    } else {
        odb::dbSBox_create $swire $top_metal2 $left [expr {round(($die_height - $margin - $depth) * $dbu)}] \
            $right [expr {round($die_height * $dbu)}] STRIPE
    }
}

# Each tap on a strap of its own net, and on none of the other
set joined 0
set taps 0
set faults {}
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    incr taps
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        lappend faults "[$mterm getName] on no net"
        continue
    }
    set box [$iterm getBBox]
    set own 0
    foreach net_name {VDD VSS} {
        foreach sbox [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
            if {[$sbox getTechLayer] ne $top_metal2} {
                continue
            }
            set overlap [expr {min([$sbox xMax], [$box xMax]) - max([$sbox xMin], [$box xMin]) > 0 &&
                min([$sbox yMax], [$box yMax]) - max([$sbox yMin], [$box yMin]) > 0}]
            if {!$overlap} {
                continue
            }
            if {$net_name eq [$net getName]} {
                incr own
            } else {
                lappend faults "[$mterm getName] under a $net_name strap"
            }
        }
    }
    if {$own == 1} {
        incr joined
    } else {
        lappend faults "[$mterm getName] on $own straps of [$net getName]"
    }
}
set verdict [expr {$taps == 8 && $joined == 8 && ![llength $faults] ? "pass" : "FAIL"}]
lappend results "straps" $verdict "$joined of $taps taps on a TopMetal2 strap of their own net[join [lmap fault $faults { string cat ", " $fault }] {}]"

# Route
set_routing_layers -signal Metal2-Metal5
global_route
file delete $intake_dir/intake_route_drc.rpt
detailed_route -output_drc $intake_dir/intake_route_drc.rpt -no_timing -verbose 0
set channel [open $intake_dir/intake_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# Every signal net wired
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set nets [expr {[llength [$block getNets]] - 2}]
set verdict [expr {$markers == 0 && ![llength $unrouted] ? "pass" : "FAIL"}]
lappend results "routing" $verdict "$pins block pins to ports on their die edges and [expr {[llength $crossings] / 4}] nets across, $nets nets, [llength $unrouted] unrouted[join [lmap name [lrange $unrouted 0 4] { string cat " " $name }] {}], $markers markers"
write_def $intake_dir/intake_top.def

set channel [open $intake_dir/layout.txt w]
foreach {name verdict text} $results {
    puts $channel "$name|$verdict|$text"
    puts "intake $name: $text: $verdict"
}
close $channel
