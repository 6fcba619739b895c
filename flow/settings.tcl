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
# Pin places: a table of place_pin commands, or "placed" for the pin placer
set pin_places flow/pin_places.tcl

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# Power grid
set rail_width 0.44
set strap_width 20.0
set strap_spacing 20.0
set strap_pitch 80.0
# Centre of the southmost TopMetal2 VDD strap above the core's lower edge
set tm2_strap_offset 40.0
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
# Height added above and below a unit's box, by unit name; none in this outline
set strip_unit_extend {}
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

# Spare cells
# One cluster: cell type and count. The logic inputs and the flops' D pins are held
# by tie cells of at most spare_tie_pins pins each.
set spare_cluster {
    inv_2 2 nand2_1 2 nor2_1 2 and2_1 1 or2_1 1 xor2_1 1 xnor2_1 1 mux2_1 1
    a21oi_1 1 o21ai_1 1 buf_4 1 dlygate4sd3_1 1 antennanp 1 sdfrbpq_1 2
}
set spare_tie tielo
set spare_tie_pins 8
# Units where the foreseen changes land: a region name, a pattern of instance names,
# the clusters given to the unit and the clock of its spare flops. The pairing unit
# repeats its cut logic in three bound units and eighteen window tests, and the
# counters their increment in eight copies.
set spare_units {
    pairing {^u_pairing\.} 3 clk
    counters {^u_counters\.} 3 clk
    apb {^u_apb_regs\.} 2 pclk
    eventctrl {^u_event_ctrl\.} 2 clk
    bist {^u_mbist\.} 1 clk
}
# A register of a unit in each domain, from which its reset tree is found
set spare_reset_units {clk {^u_counters\.} pclk {^u_apb_regs\.}}
# Pin-edge clusters stand this far into the channel from the macro's pin edge, level
# with the middle of the macro's read-word registers.
set spare_pin_edge_offset 12.0
set spare_read_word {^u_bank\[%d\]\.read_word}
# Every standard cell within this distance of a cluster's centre. It is 5 um short of
# the 150 um asked, for the cells that repair and the clock tree add later.
set spare_reach 145.0
set spare_row_width 24.0
# Farthest that a unit's or a macro's cluster, and a fill cluster, may stand from its
# target
set spare_unit_reach 100.0
set spare_fill_shift 30.0
# Clusters keep clear of the die edge, where the port cells are fixed at their pins.
set spare_edge_clearance 20.0

# Scan
set clk_chains 8
set pclk_chains 1
set scan_swap {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The outline that OUTLINE selects: the derivative's settings replace some of the above.
set outline default
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "default"} {
    if {$::env(OUTLINE) ne "narrow"} {
        error "settings: OUTLINE is default or narrow, not $::env(OUTLINE)"
    }
    source flow/outline_narrow.tcl
}
