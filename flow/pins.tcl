# Pin placement by interface
source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/1_floorplan.odb
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_w [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_h [expr {[[$block getDieArea] dy] / double($dbu)}]
proc span {edge from to length} {
    format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]
}

# Hit lanes on the west edge, each lane's bits together and in order: the u lanes
# (0 to 4) beside the u banks in the north half, the v lanes (5 to 9) in the south half.
for {set lane 0} {$lane < 10} {incr lane} {
    set lane_pins {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend lane_pins "hit_data\[[expr {16 * $lane + $bit}]\]"
    }
    lappend lane_pins "hit_valid\[$lane\]"
    if {$lane < 5} {
        set region [span left 0.55 0.95 $die_h]
    } else {
        set region [span left 0.05 0.45 $die_h]
    }
    set_io_pin_constraint -pin_names $lane_pins -region $region -group -order
}
set_io_pin_constraint -pin_names {hit_bx[*] hit_eoe} -region [span left 0.45 0.55 $die_h]

# Trigger word at the centre of the east edge
set_io_pin_constraint -pin_names {trig_word[*] trig_valid} -region [span right 0.35 0.65 $die_h] -group -order

# South edge: APB in the west quarter, scan and BIST west of the clocks and resets
# The APB pins sit under the west strip, where the placer puts the register block
# beside the configuration crossing and the counters. Pins east of the clocks sent
# the whole APB bus up the column gap, its most crowded region at global route.
set_io_pin_constraint -pin_names {paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr} \
    -region [span bottom 0.10 0.24 $die_w]
set_io_pin_constraint -pin_names {scan_en test_mode scan_in[*] scan_out[*] bist_en bist_start bist_done bist_fail} \
    -region [span bottom 0.30 0.46 $die_w]
set_io_pin_constraint -pin_names {clk rst_n pclk presetn} -region [span bottom 0.48 0.52 $die_w]

# From release 1.5 the pins stay where release 1.4's abstract has them, so that the top
# sees the same pins and pin order. The constraints above placed them first and still
# say which edge and span each interface takes.
if {$pin_places eq "placed"} {
    place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 20
} else {
    source $pin_places
    set unplaced {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {![llength [$term getBPins]] || [[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} {
            lappend unplaced [$term getName]
        }
    }
    if {[llength $unplaced]} {
        error "[llength $unplaced] pins have no place in $pin_places: [lrange $unplaced 0 9]"
    }
    puts "pins: [llength [$block getBTerms]] ports, every signal pin placed from $pin_places"
}

write_db $build_dir/2_pins.odb
