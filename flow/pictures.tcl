# Picture of the placed design, the power grid left out so that the cells show
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/7_place.def

foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -width 1600 $build_dir/olenek_rf_placed.png
