# Settings of the stages after placement, read after flow/settings.tcl

# Corners
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set typical_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# Clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
# Above the leaf level the tree builder otherwise takes sg13g2_buf_16 for most of its
# buffers, which costs clock power for little delay.
set clock_tree_buffer sg13g2_buf_8
set sink_cluster_size 8
# A leaf cluster stays within one channel, since a leaf net across a macro row is
# routed round the whole array.
set sink_cluster_diameter 100.0
set clock_max_slew 0.18
set clock_repair_buffer sg13g2_buf_8
set macro_clock_advance 0.5
set clock_rule clock_double
set clock_rule_layers Metal3-Metal4
# designed: root, spines and branch buffers from flow/clock_trunk.tcl, leaf levels from
# the tree builder; stock: the tree builder's own tree from the ports. The stock tree
# advances the macro clocks by only 0.13 to 0.57 ns at the slow corner, so the clock
# stage stops on it at the advance check; it is kept to compare trees up to that point.
set clock_structure designed
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_inverter sg13g2_inv_16
# Longest step between two trunk buffers
set clock_trunk_span 1100.0
# Buffers put ahead of an early branch, at most this many a branch
set clock_balance_buffer sg13g2_buf_2
set clock_balance_limit 16
# Expected delay of one such buffer at the slow corner, until one is measured
set clock_balance_step 0.1
# How far the macro clock pins are balanced ahead of their own banks' registers, on
# placement estimates at the slow corner. The falling-edge launch and the merge gain
# what the lead loses, the macro read and the hold at the macro inputs lose it
# (derived in the specification, section Hold and clock skew at the macros).
set macro_clock_lead 0.85

# Repair after the tree
set hold_margin 0.03
set macro_hold_margin 0.10
set hold_buffer sg13g2_dlygate4sd3_1

# Setup reserve of the units where metal-only changes land and of every clock gate's
# enable, because a change in spare gates cannot resize (flow/unit_reserve.tcl)
set reserved_units {u_pairing u_counters u_apb_regs u_event_ctrl u_mbist}
set setup_reserve 0.5
# Added to the reserve in the ECO stage's repair: the reroute after the repair took up
# to 23 ps from reserved endpoints (a bank 0 clock-gate enable at 0.477 ns and an event
# control input register at 0.493 ns on the first narrow layout), so they are repaired
# 40 ps further, the flow's setup margin once more.
set reserve_eco_margin 0.04
# The ECO stage repairs every clock gate's enable to the same reserve, through a larger setup
# uncertainty at the gate's clock pin than the clock's own (constraints/func.sdc).
set clock_setup_uncertainty {clk 0.215 pclk 0.6}
set pclk_gates {u_apb_regs.* u_cdc.u_source_gate.*}

# Global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Rounds against overflow, given so that the router does not end them early on a
# crowded die
set congestion_iterations 100
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# ECO on the routed database
# Only misses on extracted wires are repaired, so a clean database passes unchanged.
# Each margin is the most that the flow's extraction read better than the sign-off on
# the union of each side's worst 100 endpoints in any mode (make timing-correlation),
# over the closing layout and this flow's own, rounded up to 10 ps: +0.035 ns for
# setup at the slow corner and +0.034 ns for hold at the fast one.
set eco_setup_margin 0.04
set eco_hold_margin 0.04
# Clock nets with a fault beside a rail stack column are drawn again round the column
# (flow/clock_wire_rule.tcl); 0 leaves them as routed.
set clock_wire_repair 1

# Detailed route and finish
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# The derivative's route settings replace some of the above.
if {$outline ne "default"} {
    source flow/outline_${outline}_route.tcl
}
