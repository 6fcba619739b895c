# Power grid and the eight supply taps
source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/2_pins.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_w [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_h [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Supply pins of cells and macros. The SRAM's array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# A VDD and VSS pair of TopMetal1 straps is centred on W/4 and 3W/4, where the taps
# land, so the strap pitch divides W/2 and the offset puts a pair on W/4. A pair and
# its spacing to the next take 2 x (width + spacing), the least pitch that the grid
# generator takes, so the count is rounded down where rounding would go below it.
set pair_count [expr {max(1, min(round($die_w / 2.0 / $strap_pitch),
    int(floor($die_w / 2.0 / (2.0 * ($strap_width + $strap_spacing))))))}]
set tm1_pitch [expr {round($die_w / 2.0 / $pair_count / 0.01) * 0.01}]
set tm1_offset [expr {fmod($die_w / 4.0 - $core_x - ($strap_width + $strap_spacing) / 2.0 + 100.0 * $tm1_pitch, $tm1_pitch)}]
puts [format "grid: TopMetal1 pitch %.2f um, offset %.2f um" $tm1_pitch $tm1_offset]

define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $tm1_pitch -offset $tm1_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $tm2_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 straps cross the macro's Metal4 supply pins and reach up to TopMetal1. A
# strap runs on to the far edge of a TopMetal1 strap that crosses the macro's west or
# east edge, so the core grid keeps one strap width clear there, where the rows also
# stop. Otherwise the rail stacks under that TopMetal1 strap would put their TopVia1
# cuts on the macro strap's.
define_pdn_grid -name sram -macro -cells $sram_master -starts_with POWER -halo [list $macro_halo_x $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Metal3 landings of the rail stacks
# The grid generator draws the Metal3 landing 0.05 um past the outer cuts along the
# rail and 0.005 um across it, the other way round from the Metal2 and Metal4 landings.
# We give it their outline. A Metal4 clock wire that keeps its doubled spacing from a
# stack then keeps it from the Metal3 landing too, and its Via3 gets a full pad. The
# taller landing also closes the Metal3 tracks next to the rail across the column, so
# a clock wire is not tapered to squeeze along them.
set rail_height [expr {round($rail_width * $dbu)}]
set landings 0
foreach via [$block getVias] {
    if {![regexp "^via(\[23\])_\[34\]_\[0-9\]+_${rail_height}_1_" [$via getName] -> bottom] || ![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    if {$bottom == 2} {
        $params setXTopEnclosure [expr {round(0.005 * $dbu)}]
        $params setYTopEnclosure [expr {round(0.05 * $dbu)}]
    } else {
        $params setXBottomEnclosure [expr {round(0.005 * $dbu)}]
        $params setYBottomEnclosure [expr {round(0.05 * $dbu)}]
    }
    $via setViaParams $params
    incr landings
}
puts "grid: Metal3 landings of $landings rail stack via arrays reshaped"

# Supply taps
# Each tap is a TopMetal2 pin at the die edge over the TopMetal1 strap of its net,
# joined to it by an array of TopVia2 cuts. VDD lies west of VSS at each tap.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set cut [[ord::get_db_tech] findLayer TopVia2]
proc dbu {value} { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# A tap keeps the layer's spacing from the first TopMetal2 strap inside the die,
# which may belong to the other net.
set tm2_spacing 2.0
set first_strap [dict create south $die_h north 0.0]
foreach net_name {VDD VSS} {
    foreach box [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
        if {[$box getTechLayer] eq $tm2 && [$box isVia] == 0} {
            dict set first_strap south [expr {min([dict get $first_strap south], [$box yMin] / double($dbu))}]
            dict set first_strap north [expr {max([dict get $first_strap north], [$box yMax] / double($dbu))}]
        }
    }
}
set depth [dict create \
    south [expr {min($tap_depth, [dict get $first_strap south] - $tm2_spacing)}] \
    north [expr {min($tap_depth, $die_h - [dict get $first_strap north] - $tm2_spacing)}]]
puts [format "grid: taps %.2f um deep on the south edge, %.2f um on the north edge" \
    [dict get $depth south] [dict get $depth north]]

set params [odb::dbViaParams]
$params setBottomLayer $tm1
$params setCutLayer $cut
$params setTopLayer $tm2
$params setXCutSize [dbu 0.9]
$params setYCutSize [dbu 0.9]
$params setXCutSpacing [dbu 1.06]
$params setYCutSpacing [dbu 1.06]
$params setXBottomEnclosure [dbu 0.5]
$params setYBottomEnclosure [dbu 0.5]
$params setXTopEnclosure [dbu 0.5]
$params setYTopEnclosure [dbu 0.5]
$params setNumCutCols [expr {int(($strap_width - 1.0 + 1.06) / 1.96)}]
set via_depth [expr {min([dict get $depth south], [dict get $depth north])}]
$params setNumCutRows [expr {int(($via_depth - 1.0 + 1.06) / 1.96)}]
set tap_via [odb::dbVia_create $block tap_via]
$tap_via setViaParams $params

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set straps {}
    foreach box [$wire getWires] {
        if {[$box getTechLayer] eq $tm1 && [$box isVia] == 0} {
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set index 0
    foreach fraction {0.25 0.75} {
        set target [expr {$die_w * $fraction}]
        set centre_x [lindex $straps 0]
        foreach strap $straps {
            if {abs($strap - $target) < abs($centre_x - $target)} {
                set centre_x $strap
            }
        }
        foreach edge {south north} {
            set half [expr {$tap_width / 2.0}]
            set edge_depth [dict get $depth $edge]
            set y_low [expr {$edge eq "south" ? 0.0 : $die_h - $edge_depth}]
            set y_high [expr {$y_low + $edge_depth}]
            odb::dbSBox_create $wire $tm2 [dbu [expr {$centre_x - $half}]] [dbu $y_low] \
                [dbu [expr {$centre_x + $half}]] [dbu $y_high] STRIPE
            odb::dbSBox_create $wire $tap_via [dbu $centre_x] [dbu [expr {($y_low + $y_high) / 2.0}]] STRIPE

            set term [odb::dbBTerm_create $net ${net_name}_tap_[incr index]]
            $term setIoType INOUT
            $term setSigType [$net getSigType]
            $term setSpecial
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $tm2 [dbu [expr {$centre_x - $half}]] [dbu $y_low] \
                [dbu [expr {$centre_x + $half}]] [dbu $y_high]
            $pin setPlacementStatus FIRM
            puts [format "grid: %s tap %d on the %s edge at x = %.2f um" $net_name $index $edge $centre_x]
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_grid.odb
