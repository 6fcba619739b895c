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

# Derate of the clock-to-output arcs
# The writer leaves these arcs at nominal delay, while the setup and hold arcs carry
# the derate of constraints/views.sdc. Every cell and wire on such a path is derated
# alike, so the late tables are scaled by 1.05 and the early ones (the groups with an
# sdf_cond) by 0.95. Without this the outputs read about 0.15 ns optimistic at the top.
set channel [open $model]
set lines {}
set scaled 0
set edge_arc 0
set early 0
set factor 1.0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set edge_arc 0
        set early 0
        set factor 1.0
    } elseif {[regexp {^\s*timing_type : (rising|falling)_edge;} $line]} {
        set edge_arc 1
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
        set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        set factor 1.0
        if {$edge_arc && $table in {cell_rise cell_fall}} {
            set factor [expr {$early ? 0.95 : 1.05}]
            incr scaled
        }
    } elseif {$factor != 1.0 && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] { format %.6g [expr {$value * $factor}] }] ,]
        set line $head$numbers$tail
    }
    lappend lines $line
}
close $channel
if {$scaled == 0} {
    error "$model has no clock-to-output arc to derate"
}
set channel [open $model w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "views $corner: $scaled clock-to-output tables derated"

# The writer's first line names the tool and its build. It is replaced by the make
# target and script, so that the committed copies change only with the block.
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
if {![string match "*generated-by:*" [lindex $lines 0]]} {
    error "$model does not start with the writer's header line"
}
set channel [open $model w]
puts $channel "/* olenek_rf hand-off view, written by make views (flow/views_corner.tcl, constraints/views.sdc) */"
puts -nonewline $channel [join [lrange $lines 1 end] \n]
close $channel
puts "views $corner: $spef, $model"
