# Picture of the routed design, the power grid left out so that the signal wires show
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/final.def

foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -width 1600 $build_dir/olenek_rf_routed.png
