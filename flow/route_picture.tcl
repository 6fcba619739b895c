# Picture of the routed design, the power grid left out so that the signal wires show
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/final.def

set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set picture $build_dir/olenek_rf_routed.png
save_image -area [list $x0 $y0 $x1 $y1] -width 1600 $picture

# Spare clusters
# The picture tool draws no highlight outside its window, so each cluster's box is
# drawn over the picture, at least 10 pixels wide so that it shows at this scale.
set boxes [dict create]
set used {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_} [$inst getName] -> cluster]} {
        continue
    }
    set box [$inst getBBox]

    # A spare gate that an ECO has put to use drives a net with a load. Tie cells and
    # the spare flops, whose Q is on a scan chain, drive loads from the start.
    set master [[$inst getMaster] getName]
    if {![string match *tie* $master] && ![string match *dfr* $master]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                break
            }
        }
    }
    if {[dict exists $boxes $cluster]} {
        lassign [dict get $boxes $cluster] a b c d
        dict set boxes $cluster [list [expr {min($a, [$box xMin])}] [expr {min($b, [$box yMin])}] \
            [expr {max($c, [$box xMax])}] [expr {max($d, [$box yMax])}]]
    } else {
        dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set width [exec identify -format %w $picture]
set height [exec identify -format %h $picture]
set scale_x [expr {$width / ($x1 - $x0) / $dbu}]
set scale_y [expr {$height / ($y1 - $y0) / $dbu}]
set draws {}
dict for {cluster box} $boxes {
    lassign $box a b c d
    set left [expr {($a - [$die xMin]) * $scale_x}]
    set right [expr {max(($c - [$die xMin]) * $scale_x, $left + 10)}]
    set top [expr {$height - ($d - [$die yMin]) * $scale_y}]
    set bottom [expr {max($height - ($b - [$die yMin]) * $scale_y, $top + 10)}]
    lappend draws -draw [format "rectangle %.0f,%.0f %.0f,%.0f" $left $top $right $bottom]
}
exec convert $picture -fill none -stroke white -strokewidth 3 {*}$draws $picture

# Used spares in cyan, each at least 8 pixels
set draws {}
foreach box $used {
    lassign $box a b c d
    set x [expr {(($a + $c) / 2.0 - [$die xMin]) * $scale_x}]
    set y [expr {$height - (($b + $d) / 2.0 - [$die yMin]) * $scale_y}]
    lappend draws -draw [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {$x - 4}] [expr {$y - 4}] [expr {$x + 4}] [expr {$y + 4}]]
}
if {[llength $draws]} {
    exec convert $picture -fill cyan -stroke black -strokewidth 1 {*}$draws $picture
}
puts "route picture: [dict size $boxes] spare clusters marked, [llength $used] used spares in cyan"
