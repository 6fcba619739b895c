# Global placement
source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/4_scan_swap.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Channel mouths
# Each channel lies between two macro rows that are further apart than a back-to-back
# gap. Its east end is held to a lower density, so that the wires that leave the channel
# for the east strip do not have to pass the densest logic as well.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / double($dbu)}
        }]
    }
}
set array_east [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 2 }]]
set row_bottoms [lsort -real -decreasing -unique [lmap box $macro_boxes { lindex $box 1 }]]
set row_tops [lsort -real -decreasing -unique [lmap box $macro_boxes { lindex $box 3 }]]
set mouths 0
for {set row 0} {$row < [llength $row_bottoms] - 1} {incr row} {
    set top [expr {[lindex $row_bottoms $row] - $macro_halo}]
    set bottom [expr {[lindex $row_tops [expr {$row + 1}]] + $macro_halo}]
    if {$top - $bottom <= 2.0 * $back_to_back_gap} {
        continue
    }
    create_blockage -region [list [expr {$array_east - $mouth_length}] $bottom [expr {$array_east + $mouth_reach}] $top] \
        -max_density $mouth_density
    incr mouths
}
puts "global place: $mouths channel mouths held to $mouth_density% density"

# Units in the east strip
# The event controller and the v road finder were drawn into channel 3 and its east
# mouth, where their wires add to those of the banks, and the u road finder at times
# into channels 1 and 2. The registers of each unit get a box in the east strip, level
# with the pair of macro rows between two channels, and their logic follows them.
set groups {}
foreach {unit pattern rows width} $strip_units {
    set x_min [expr {$array_east + $mouth_reach}]
    set x_max [expr {$x_min + $width}]
    set extend [expr {[dict exists $strip_unit_extend $unit] ? [dict get $strip_unit_extend $unit] : 0.0}]
    set y_min [expr {[tcl::mathfunc::min {*}[lmap row $rows { lindex $row_bottoms $row }]] - $extend}]
    set y_max [expr {[tcl::mathfunc::max {*}[lmap row $rows { lindex $row_tops $row }]] + $extend}]
    set region [odb::dbRegion_create $block $unit]
    odb::dbBox_create $region [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
        [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
    set group [odb::dbGroup_create $region $unit]
    lappend groups $group $region
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "global place: no register matches $pattern"
    }
    puts [format "global place: %d registers of %s kept to (%.1f, %.1f) (%.1f, %.1f)" $members $unit \
        $x_min $y_min $x_max $y_max]
}

global_placement -timing_driven -density $placement_density {*}$placement_options

# The boxes only shape global placement. They are removed again, because the router
# keeps them closed to the clock tree and repair buffers that their registers need.
foreach {group region} $groups {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

write_db $build_dir/5_gpl.odb
