# Electrical repair, detailed placement and setup repair
source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/6_scan.odb

# Port buffers
# Every data port meets a buffer beside its pin, so that the block's pin loads and
# drives stay those of one cell whatever logic sits behind. They are inserted before
# the constraints are read, because the buffering skips ports held by case analysis,
# such as scan_en and test_mode.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Setup repair sees the functional and the BIST mode at once.
read_sdc -mode func constraints/func.sdc
read_sdc -mode bist constraints/bist.sdc
define_scene func_slow -mode func -liberty $slow_libs
define_scene bist_slow -mode bist -liberty $slow_libs
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize first. Global placement leaves a few cells in the rowless gaps between
# back-to-back macros, and legalization moves them by up to 160 um, which would
# undo any buffering planned for their nets.
detailed_placement
source flow/port_cells.tcl

# Slew, load, fanout and long wires. The mode pins are constant in both
# modes, so -case_ports is needed to buffer scan_en and bist_en too.
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_wire_length $max_wire_length \
    -case_ports
detailed_placement

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Setup repair on the legal placement, by sizing and buffering alone. Rebuilt
# logic gained nothing here and would make the equivalence checks slower.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement

write_db $build_dir/7_place.odb
write_def $build_dir/7_place.def
