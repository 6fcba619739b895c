# Synthesis at the slow corner, driven by the Makefile through the environment

set out $::env(OUT_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries, the macro's last because the first sets the units
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*} \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Design, with top parameters overridden only in the per-unit count builds
set parameters {}
if {[info exists ::env(PARAMETERS)]} {
    foreach word $::env(PARAMETERS) {
        lappend parameters -parameter $word
    }
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)

# Counts by unit keep every module, with logic still optimized across the borders.
set by_module [expr {[info exists ::env(BY_MODULE)] && $::env(BY_MODULE) eq "1"}]
if {$by_module} {
    set_keep_hierarchy -all -across
}

# Registers stay as written, so that sign-off and the equivalence check pair them by name
# and scan sees every flop. Instantiated clock gates are kept as cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}
source $::env(PLATFORM_DIR)/setRC.tcl

read_sdc -read_dir /opt/signoff $::env(SDC)
if {$by_module} {
    synthesize
} else {
    synthesize -stages $out/stages
}

report_results
report_checks -path_count 5 > $out/timing.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
write_netlist $out/$::env(TOP).v
if {!$by_module} {
    write_register_record $out/registers.tsv
}
