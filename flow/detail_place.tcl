# Electrical repair and detailed placement
source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/6_scan.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slew, load and fanout repair, which also buffers scan_en and the resets
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement

write_db $build_dir/7_place.odb
write_def $build_dir/7_place.def
