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

# Every driver on a net carries parasitics. The spare cells' outputs are on no net.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found ([0-9]+) unannotated drivers\.\s*(.*?)\s*Found 0 partially unannotated drivers} $annotation -> count pins]} {
    puts $annotation
    error "$spef leaves drivers partly annotated, or the annotation report could not be read"
}
set on_nets [lmap pin $pins { expr {[get_nets -quiet -of_objects [get_pins $pin]] in {"" NULL} ? [continue] : $pin} }]
if {[llength $pins] != $count || [llength $on_nets]} {
    puts $annotation
    error "$spef leaves [llength $on_nets] drivers on nets unannotated"
}

# Timing model
read_sdc constraints/views.sdc
set model $views_dir/olenek_rf_$corner.lib
write_timing_model -library_name olenek_rf_$corner -cell_name olenek_rf $model

# Reset bound carried by the model
# The resets are held to a bound that ignores clock latency, but the model's recovery
# arcs (written as setup) take the capture clock's arrival at the synchronizers off
# the data delay. On the model the bound would read too loose by that arrival, 2.4 ns
# for rst_n at the slow corner. Each row of their setup tables is raised by the
# arrival at its clock transition, so that the top meets the block's own bound. A top
# that times the resets against its clock instead reads them pessimistic by as much.
# Only the arcs to the rising edge are raised, which are the ones written. The
# falling-edge copy of the core reset would otherwise lower them by half a period.
set channel [open $model]
set text [read $channel]
close $channel
set reset_raise {}
foreach {reset clock} {rst_n clk presetn pclk} {
    set first [string first "pin(\"$reset\")" $text]
    set last [string first "pin(\"" $text [expr {$first + 1}]]
    set pin_text [string range $text $first [expr {$last < 0 ? "end" : $last}]]
    set pattern "related_pin : \"$clock\";\\s*timing_type : setup_rising;\\s*rise_constraint\\((\\w+)\\)"
    if {$first < 0 || ![regexp $pattern $pin_text -> template]} {
        error "$model has no setup arc of $reset on $clock"
    }
    set pattern [string map [list TEMPLATE $template] \
        {lu_table_template\(TEMPLATE\) \{\s*variable_1 : related_pin_transition;[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> transitions]} {
        error "$model: template $template of $reset does not start with the clock transition"
    }
    set port [get_ports $reset]
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $port
    set endpoints {}
    set clocked {}
    foreach transition [split $transitions ,] {
        set_input_transition $transition [get_ports $clock]
        set paths [find_timing_paths -from $port -rise_to [get_clocks $clock] -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1]
        if {![llength $paths]} {
            error "no recovery path from $reset at $corner"
        }
        lappend endpoints {*}[lmap path $paths { get_property $path endpoint }]
        lappend clocked [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    }
    set_max_delay $period -ignore_clock_latency -from $port
    set raise {}
    foreach transition [split $transitions ,] slack $clocked {
        set_input_transition $transition [get_ports $clock]
        set bounded [lmap path [find_timing_paths -from $port -to [lsort -unique $endpoints] -path_delay max \
            -group_path_count 1000 -endpoint_path_count 1] { get_property $path slack }]
        lappend raise [expr {$slack - [tcl::mathfunc::min {*}$bounded]}]
    }
    set_input_transition 0 [get_ports $clock]
    dict set reset_raise $reset $raise
    puts [format "views %s: %s recovery arcs raised by %.4f to %.4f ns over %d clock transitions" \
        $corner $reset [tcl::mathfunc::min {*}$raise] [tcl::mathfunc::max {*}$raise] [llength $raise]]
}

# Derate of the clock-to-output arcs
# The writer leaves these arcs at nominal delay, while the setup and hold arcs carry
# the derate of constraints/views.sdc. Every cell and wire on such a path is derated
# alike, so the late tables are scaled by 1.05 and the early ones (the groups with an
# sdf_cond) by 0.95. Without this the outputs read about 0.15 ns optimistic at the top.
set channel [open $model]
set lines {}
set scaled 0
set raised {}
set pin ""
set edge_arc 0
set setup_arc 0
set early 0
set factor 1.0
set addend {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set edge_arc 0
        set setup_arc 0
        set early 0
        set factor 1.0
        set addend {}
    } elseif {[regexp {^\s*timing_type : (rising|falling)_edge;} $line]} {
        set edge_arc 1
    } elseif {[regexp {^\s*timing_type : (setup|recovery)_(rising|falling);} $line]} {
        set setup_arc 1
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
        set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} \
            $line -> table]} {
        set factor 1.0
        set addend {}
        if {$edge_arc && $table in {cell_rise cell_fall}} {
            set factor [expr {$early ? 0.95 : 1.05}]
            incr scaled
        } elseif {$setup_arc && [dict exists $reset_raise $pin]} {
            set addend [dict get $reset_raise $pin]
            set row 0
            dict incr raised $pin
        }
    } elseif {[llength $addend] && [regexp {^\s*index_1\(} $line]} {
        error "$model: a setup table of $pin has its own clock transitions"
    } elseif {($factor != 1.0 || [llength $addend]) && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set add 0.0
        if {[llength $addend]} {
            set add [lindex $addend $row]
            incr row
        }
        set numbers [join [lmap value [split $numbers ,] { format %.6g [expr {$value * $factor + $add}] }] ,]
        set line $head$numbers$tail
    }
    lappend lines $line
}
close $channel
if {$scaled == 0} {
    error "$model has no clock-to-output arc to derate"
}
foreach reset [dict keys $reset_raise] {
    if {![dict exists $raised $reset]} {
        error "$model has no setup arc of $reset to raise"
    }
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
