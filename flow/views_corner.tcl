# Hand-off views of one corner: extracted parasitics and the timing model
source flow/settings.tcl
source flow/route_settings.tcl

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corner $::env(CORNER)

# Only this corner's libraries are read. With several corners in one session the
# fast model takes the slow corner's clock-to-output, which would hide hold at the top.
# The extraction rules give nominal wires, so the slow corner takes their capacitance
# 12% high and the fast corner 12% low, the RC corners that the block was signed off at.
switch $corner {
    slow_1p08V_125C {
        set libs $slow_libs
        set capacitance_scale 1.12
    }
    typ_1p20V_25C {
        set libs $typical_libs
        set capacitance_scale 1
    }
    fast_1p32V_m40C {
        set libs $fast_libs
        set capacitance_scale 0.88
    }
    default {
        error "unknown corner $corner"
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/final.odb

# Via resistance
# The earlier stages source the platform's wire estimates, which leave their own via
# values in the database. The extraction reads vias from the database, so the
# technology LEF's values per cut are put back first.
set tech [ord::get_db_tech]
set channel [open $tech_lef]
set layer_name ""
set cut_layers {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        lappend cut_layers $layer_name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer_name in $cut_layers} {
        [$tech findLayer $layer_name] setResistance $ohms
        puts [format "views %s: %s %.1f ohm per cut" $corner $layer_name $ohms]
        set layer_name ""
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
        set layer_name ""
    }
}
close $channel
if {[llength $cut_layers] < 7} {
    error "the technology LEF gave [llength $cut_layers] cut layers, not Cont, Via1 to Via4, TopVia1 and TopVia2"
}

# Parasitics
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set spef $views_dir/olenek_rf_$corner.spef
write_spef $spef

set channel [open $spef]
set text [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale PF" text]} {
    error "$spef has no capacitance unit line of 1 PF"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
unset text

read_spef $spef
with_output_to_variable annotation {
    report_parasitic_annotation
}
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    puts $annotation
    error "$spef leaves drivers unannotated"
}

# Timing model
read_sdc constraints/views.sdc
set model $views_dir/olenek_rf_$corner.lib
write_timing_model -library_name olenek_rf_$corner -cell_name olenek_rf $model
puts "views $corner: $spef, $model"
