# Global placement
source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/4_scan_swap.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $placement_density

write_db $build_dir/5_gpl.odb
