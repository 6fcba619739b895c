# Hand-off views common to every corner: abstract, netlist and the constraints of each mode
source flow/settings.tcl
source flow/route_settings.tcl

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

define_corners {*}[dict keys $corners]
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $typical_libs {
    read_liberty -corner typ $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build_dir/final.odb

# Abstract
# Signals are routed on Metal1 to Metal5 all over the die and the grid covers it on
# TopMetal1 and TopMetal2, so every used layer is blocked whole. The top reaches the
# block only at its edge pins and its TopMetal2 taps.
write_abstract_lef -bloat_occupied_layers $views_dir/olenek_rf.lef

# Netlist
write_verilog -remove_cells $fill_cells $views_dir/olenek_rf.v

# Constraints of each mode
# The port budgets count from the mean clock arrival at the registers. With the three
# corners' parasitics loaded, the reference register is the one nearest that mean at
# every corner, so one file serves each mode.
dict for {corner name} $corners {
    read_spef -corner $corner $views_dir/olenek_rf_$name.spef
}
set ::clock_tree_built 1
foreach mode {func bist shift} {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    set sdc $views_dir/olenek_rf_$mode.sdc
    write_sdc -no_timestamp $sdc

    # The writer names the first library read, the slow one, in every driving cell.
    # The name is taken out, so that each corner finds its own buffer.
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set drivers [regsub -all {(set_driving_cell) -library \S+} $text {\1} text]
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
    if {[regexp -- {-library} $text]} {
        error "$sdc still names a library"
    }
    puts "views $mode: $sdc, $drivers driving cells without a library"
}
