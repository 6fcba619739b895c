# Timing of the placed design at the slow corner, ideal clocks, for one mode
source flow/settings.tcl

set mode $::env(MODE)
define_corners slow
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/7_place.odb
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/parasitics.tcl
estimate_parasitics -placement

set macros [get_cells -filter "ref_name == $sram_master" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set rpt $build_dir/timing_$mode.rpt

report_worst_slack -max > $rpt
report_tns >> $rpt
report_worst_slack -min >> $rpt
puts [format "timing %s: worst setup slack %.3f ns, total negative %.3f ns, worst hold slack %.3f ns" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    puts [format "timing %s: group %-12s worst setup slack %.3f ns at %s" $mode [$path path_group] \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]]]
}
proc section {file title} {
    set channel [open $file a]
    puts $channel "\n==== $title"
    close $channel
}

# Worst paths overall, then the paths that the floorplan was drawn for
section $rpt "worst setup paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $rpt
# Endpoints at data pins only, so that the scan inputs of these registers stay out
set read_word [get_cells *.read_word*]
set read_word_data [get_pins -of_objects $read_word -filter "lib_pin_name == D"]
set write_data [get_pins -of_objects $macros -filter "lib_pin_name =~ B_DIN*"]
set forwarded [get_pins -of_objects [get_cells *.w1_*] -filter "lib_pin_name == D"]
set bist_fail [get_pins -of_objects [get_cells *.mbist_fail*] -filter "lib_pin_name == D"]
section $rpt "SRAM read, from the macros to the read-word register"
report_checks -path_delay max -from $macros -to $read_word_data -fields {fanout cap slew} -digits 3 >> $rpt
section $rpt "bank merge, to the macro write data"
report_checks -path_delay max -to $write_data -fields {fanout cap slew} -digits 3 >> $rpt
section $rpt "bank merge, to the newest forwarded word"
report_checks -path_delay max -to $forwarded -fields {fanout cap slew} -digits 3 >> $rpt
section $rpt "BIST compare, from the read-word register to the fail flag"
report_checks -path_delay max -from $read_word -to $bist_fail -fields {fanout cap slew} -digits 3 >> $rpt
section $rpt "into the macros, any source"
report_checks -path_delay max -to $macro_inputs -digits 3 >> $rpt
section $rpt "hold at the macro inputs"
report_checks -path_delay min -to $macro_inputs -group_path_count 5 -digits 3 >> $rpt

foreach {label paths} [list \
        "SRAM read" [list -from $macros -to $read_word_data] \
        "merge to write data" [list -to $write_data] \
        "merge to forwarding" [list -to $forwarded] \
        "BIST compare" [list -from $read_word -to $bist_fail]] {
    set path [lindex [find_timing_paths -path_delay max {*}$paths] 0]
    puts [format "timing %s: %s worst slack %.3f ns, %s to %s" $mode $label [sta::time_sta_ui [$path slack]] \
        [get_full_name [[$path startpoint] instance]] [get_full_name [$path endpoint]]]
}

# Hold at the macro inputs, by pin group, with ideal clocks
set groups [dict create]
foreach pin [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq ""} {
        continue
    }
    regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} group
    dict lappend groups $group $slack
}
foreach group [lsort [dict keys $groups]] {
    set slacks [dict get $groups $group]
    set failing [llength [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]]
    puts [format "timing %s: hold at %-12s worst %6.3f ns, %3d of %3d pins below zero" $mode $group \
        [tcl::mathfunc::min {*}$slacks] $failing [llength $slacks]]
}
