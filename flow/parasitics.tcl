# Wire parasitics at the sign-off corners, for estimates and for extraction

# Capacitance scale by corner
# The extraction rules give nominal wires. The sign-off takes their capacitance 12%
# high at the slow corner and 12% low at the fast one and keeps the resistance, so
# every estimate and extraction of the flow does the same.
set capacitance_scales {slow 1.12 typical 1.0 fast 0.88}
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

# Scenes are named by their corner, alone or behind the mode (slow, bist_slow).
proc corner_of {scene} {
    set corner [lindex [split $scene _] end]
    if {![dict exists $::capacitance_scales $corner]} {
        error "scene $scene names no corner with a capacitance scale"
    }
    return $corner
}

proc capacitance_scale {scene} {
    dict get $::capacitance_scales [corner_of $scene]
}

proc session_scenes {} {
    lmap scene [sta::corners] { $scene name }
}

# Layer values of the platform, for estimates
# The platform script sets one value a layer for all corners. We read its numbers and
# set them again for each corner with that corner's capacitance scale.
set layer_rc {}
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
        dict set layer_rc $layer [list $ohms $farads]
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> ohms farads]} {
        set signal_rc [list $ohms $farads]
    }
}
close $channel
if {[dict size $layer_rc] < 5 || ![info exists signal_rc]} {
    error "$platform_dir/setRC.tcl gave [dict size $layer_rc] layers and no signal wire values"
}

# Estimates, for every corner of the session
# Clock nets are estimated on the values of their layers. Those of the ruled nets were
# measured apart on a routed layout (2.15 ohm and 0.143 fF per um at nominal, against
# 1.09 and 0.175 for Metal3 and Metal4), but the estimates ignore set_wire_rc -clock
# and take no value for one net. The clock stage therefore still reads the branches
# 0.15 to 0.20 ns later than the routed tree at the slow corner.
proc set_estimate_rc {} {
    foreach corner [session_scenes] {
        set scale [capacitance_scale $corner]
        dict for {layer values} $::layer_rc {
            lassign $values ohms farads
            set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
        }
        lassign $::signal_rc ohms farads
        set_wire_rc -corner $corner -signal -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
}

# Via resistance
# The platform script leaves its own via values in the database, ten times below the
# technology LEF's for Via1 to Via4. The extraction reads vias from the database, so
# the LEF's values per cut are put back first, as the sign-off does.
proc restore_cut_resistances {} {
    set tech [ord::get_db_tech]
    set channel [open $::tech_lef]
    set layer_name ""
    set restored 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer_name $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer_name ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer_name] setResistance $ohms
            incr restored
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
            set layer_name ""
        }
    }
    close $channel
    if {$restored < 7} {
        error "the technology LEF gave $restored cut resistances, not Cont, Via1 to Via4, TopVia1 and TopVia2"
    }
}

# Extraction, one SPEF a corner
# The routed wires are extracted once at nominal into FILE.spef, and each scene reads
# a copy (FILE_slow.spef and so on) whose capacitance unit carries its corner's scale.
proc read_scaled_parasitics {file} {
    foreach scene [session_scenes] {
        set corner [corner_of $scene]
        set scaled ${file}_$corner.spef
        if {![info exists written($corner)]} {
            set source [open $file.spef]
            set target [open $scaled w]
            set found 0
            while {[gets $source line] >= 0} {
                if {[regexp {^\*C_UNIT 1 PF$} $line]} {
                    puts $target "*C_UNIT [capacitance_scale $corner] PF"
                    set found 1
                    break
                }
                puts $target $line
            }
            fcopy $source $target
            close $source
            close $target
            if {!$found} {
                error "$file.spef has no capacitance unit line of 1 PF"
            }
            set written($corner) 1
        }
        read_spef -corner $scene $scaled
    }
    # An output on no net, such as a spare cell's, has no wire to annotate.
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found ([0-9]+) unannotated drivers\.\s*(.*?)\s*Found 0 partially unannotated drivers} $annotation -> count pins]} {
        puts $annotation
        error "$file.spef leaves drivers partly annotated, or the annotation report could not be read"
    }
    set on_nets [lmap pin $pins { expr {[get_nets -quiet -of_objects [get_pins $pin]] in {"" NULL} ? [continue] : $pin} }]
    if {[llength $pins] != $count || [llength $on_nets]} {
        puts $annotation
        error "$file.spef leaves [llength $on_nets] drivers on nets unannotated"
    }
}

proc read_extracted_parasitics {file} {
    restore_cut_resistances
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $file.spef
    read_scaled_parasitics $file
}

set_estimate_rc
