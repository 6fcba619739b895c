# Settings of the stages after placement, read after flow/settings.tcl

# Corners
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set typical_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# Clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set sink_cluster_size 8
# A leaf cluster stays within one channel, since a leaf net across a macro row is
# routed round the whole array.
set sink_cluster_diameter 100.0
set clock_max_slew 0.18
set clock_repair_buffer sg13g2_buf_8
set macro_clock_advance 0.5
set clock_rule clock_double

# Repair after the tree
set hold_margin 0.03
set macro_hold_margin 0.10
set hold_buffer sg13g2_dlygate4sd3_1

# Global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Rounds against overflow, given so that the router does not end them early on a
# crowded die
set congestion_iterations 100
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Detailed route and finish
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
