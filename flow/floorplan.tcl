# Die, rows, tracks and macro placement
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $design

# Die from the synthesized area
# The core holds the cells and macros at the target utilization, the die is the
# core plus its margin, and the die keeps the 1.5 to 1 outline.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $sram_master} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 16} {
    error "expected 16 $sram_master instances, found [llength $macros]"
}
set core_needed [expr {($cell_area + $macro_area) / $utilization}]

# (a*h - 2mx)(h - 2my) = core, solved for the die height h
set mx $core_margin_x
set my $core_margin_y
set a $aspect_ratio
set b [expr {-2.0 * ($a * $my + $mx)}]
set c [expr {4.0 * $mx * $my - $core_needed}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {int(ceil(($die_height - 2.0 * $my) / $row_height))}]
set sites [expr {int(ceil(($a * $die_height - 2.0 * $mx) / $site_width))}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core needed %.0f um2" $cell_area $macro_area $core_needed]
puts [format "floorplan: %d rows of %d sites at %.0f%% utilization" $rows $sites [expr {100.0 * $utilization}]]

# Outline fixed at RTL freeze
# Later netlists keep the frozen outline, so the utilization may drift from 53%.
if {[info exists frozen_rows]} {
    if {$rows != $frozen_rows || $sites != $frozen_sites} {
        puts "floorplan: this netlist would give $rows rows of $sites sites, the frozen outline is kept"
    }
    set rows $frozen_rows
    set sites $frozen_sites
}
puts [format "floorplan: core of %d rows of %d sites" $rows $sites]

set core_right [expr {$mx + $sites * $site_width}]
set core_top [expr {$my + $rows * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {$core_right + $mx}] [expr {$core_top + $my}]] \
    -core_area [list $mx $my $core_right $core_top]

# Tracks on the cell grid for Metal1 to Metal5, the kit's pitches for the top metals
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set die [$block getDieArea]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_w $core_h \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# Macro array
# Two columns and eight rows, the u view in the north half and the v view in the
# south half. Rows pair up across four channels with their pin edges facing the
# channel, so the orientation of a row follows from the edge that carries the pins.
set sram [[lindex $macros 0] getMaster]
set macro_w [expr {[$sram getWidth] / double($dbu)}]
set macro_h [expr {[$sram getHeight] / double($dbu)}]
set pin_y 0.0
set pin_count 0
foreach mterm [$sram getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr pin_count
        }
    }
}
if {$pin_y / $pin_count < $macro_h / 2.0} {
    set above_channel R0
    set below_channel MX
} else {
    set above_channel MX
    set below_channel R0
}
puts "floorplan: SRAM pins on its [expr {$above_channel eq {R0} ? {south} : {north}}] edge, rows above a channel $above_channel, below $below_channel"

set array_w [expr {2.0 * $macro_w + $column_gap}]
set channel [expr {($core_h - $south_strip - $north_margin - 8.0 * $macro_h - 3.0 * $back_to_back_gap) / 4.0}]
if {$channel < 4.0 * $macro_halo} {
    error [format "channels of %.1f um leave no room between the macro rows" $channel]
}
set west_strip [expr {($core_w - $array_w) * $west_share}]
puts [format "floorplan: channels %.1f um, west strip %.1f um, east strip %.1f um, south strip %.1f um" \
    $channel $west_strip [expr {$core_w - $array_w - $west_strip}] $south_strip]

# Rows from the north: an even row sits above its channel, an odd row below it and
# back to back with the next pair.
set y [expr {$core_y + $core_h - $north_margin}]
for {set row 0} {$row < 8} {incr row} {
    set y [expr {$y - $macro_h}]
    set row_y($row) $y
    set y [expr {$y - ($row % 2 == 0 ? $channel : $back_to_back_gap)}]
}

# Rows snap to the cell row grid one by one, which can take a back-to-back gap below
# its width. The lower row of such a pair then moves down by whole cell rows.
proc snap {value grid} { expr {round($value / $grid) * $grid} }
for {set row 0} {$row < 8} {incr row} {
    set row_y($row) [expr {$core_y + [snap [expr {$row_y($row) - $core_y}] $row_height]}]
    if {$row % 2 == 0 && $row > 0} {
        while {$row_y([expr {$row - 1}]) - $row_y($row) - $macro_h < $back_to_back_gap - 1e-6} {
            set row_y($row) [expr {$row_y($row) - $row_height}]
        }
    }
}

# Order by hierarchy name, numbers compared as numbers: the first eight are the u
# banks. Banks 0 to 3 of a view share its first channel and 4 to 7 its second, and
# an even bank stands in the west column.
set names {}
foreach inst $macros {
    dict set names [$inst getName] $inst
}
set ordered [lmap name [lsort -dictionary [dict keys $names]] { dict get $names $name }]

for {set index 0} {$index < 16} {incr index} {
    set view [expr {$index / 8}]
    set bank [expr {$index % 8}]
    set below [expr {($bank / 2) % 2}]
    set row [expr {4 * $view + 2 * ($bank / 4) + $below}]
    set x [expr {$west_strip + ($bank % 2) * ($macro_w + $column_gap)}]
    set x [expr {$core_x + [snap $x $site_width]}]
    set y $row_y($row)
    set orientation [expr {$below ? $below_channel : $above_channel}]
    set inst [lindex $ordered $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s view %s bank %d row %d %s at (%.2f, %.2f)" [$inst getName] \
        [lindex {u v} $view] $bank $row $orientation $x $y]
}

# Keep-outs round the macros, which also cover the back-to-back gaps
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo -row_min_width 10.0

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
