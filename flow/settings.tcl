# Layout settings shared by every stage and by scripts/check_floorplan.py

# Design and libraries
set design olenek_rf
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/olenek_rf.v"}]

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]

# Floorplan
set utilization 0.53
set aspect_ratio 1.5
set core_margin_x 10.08
set core_margin_y 11.34
set site_width 0.48
set row_height 3.78
set north_margin 10.0
set south_strip 60.0
set back_to_back_gap 10.0
set column_gap 100.0
set west_share 0.5
set macro_halo 5.0
# West and east of a macro the rows stop one TopMetal1 strap width away, so that no
# rail stack sits under a strap that also takes a macro's Metal5 straps.
set macro_halo_x 20.0
# Outline frozen with the RTL: 484 rows of 5742 sites, a core of 2756.16 x 1829.52 um
set frozen_rows 484
set frozen_sites 5742

# Pins
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# Power grid
set rail_width 0.44
set strap_width 20.0
set strap_spacing 20.0
set strap_pitch 80.0
set macro_strap_width 2.0
set macro_strap_pitch 30.0
set tap_width 30.0
set tap_depth 30.0
# Cut columns of a via stack from a cell rail to TopMetal1, about 3 um, so that a wide
# strap blocks no more vertical tracks below it than that
set rail_via_columns 8
# Clear gap between a clock cell of the upper tree levels and a rail stack column
set clock_keepout_clearance 1.0

# Placement
set placement_density 0.60
# Cell density in percent at the channel mouths on the east edge of the macro array,
# over a length into each channel and a reach into the east strip
set mouth_density 25
set mouth_length 100.0
set mouth_reach 60.0
# Units whose registers are kept to a box in the east strip during global placement:
# a name, a pattern of register names, the two macro rows that the box is level with
# (0 is the north row) and the box width from the mouth reach
set strip_units {
    u_road_finder_0 {^u_road_finder\[0\]\.} {1 2} 200.0
    u_event_ctrl {^u_event_ctrl\.} {3 4} 450.0
    u_road_finder_1 {^u_road_finder\[1\]\.} {5 6} 200.0
}
# Options that only the placer of tools/tools.mk takes, such as its seed
set placement_options [expr {[info exists ::env(PLACEMENT_OPTIONS)] ? $::env(PLACEMENT_OPTIONS) : ""}]

# Repair at placement
# The Liberty limits are the edges of the delay tables (2.5 ns, and 0.3 pF for
# the smallest drivers). Repairs keep 60% of the slew limit and 20% of the load
# limit in hand, so that no net reaches 1 ns of slew at the slow corner.
set repair_slew_margin 60
set repair_cap_margin 20
# The repair finds 1472 um to be the wire length of least delay, but a wire that
# long round a macro row still ends above 1 ns of slew behind a strong driver.
set max_wire_length 1000
set setup_margin 0.0
set port_buffer sg13g2_buf_4

# Scan
set clk_chains 8
set pclk_chains 1
set scan_swap {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
