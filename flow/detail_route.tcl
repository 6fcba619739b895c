# Detailed route
source flow/settings.tcl
source flow/route_settings.tcl

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/9_grt.odb
set_mode func
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/10_route_drc.rpt -verbose 1

# The violations that the router leaves, from its own report
set channel [open $build_dir/10_route_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "detailed route: $violations violations left"
set antenna_violations [check_antennas -report_file $build_dir/10_antenna.rpt]
puts "detailed route: $antenna_violations antenna violations"

write_db $build_dir/10_route.odb
