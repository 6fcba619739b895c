# Metal-only ECO: the wiring of the listed nets redrawn on a routed database

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc fail {message} {
    puts stderr "metal_eco: $message"
    exit 1
}

proc null {object} {
    expr {$object eq "" || $object eq "NULL"}
}

set start [setting ECO_START]
set edit_list [setting ECO_LIST]
set eco_dir [setting ECO_DIR]
file mkdir $eco_dir

# Edit list
# Each eco_net call names one net, the DEF path statements to take out of its wiring
# and those to put in, one statement a line, as write_def prints them without NEW.
set edits {}
proc eco_net {net removed added} {
    set take {}
    foreach line [split $removed \n] {
        set line [string trim $line]
        if {$line ne ""} {
            lappend take [regsub -all {\s+} $line " "]
        }
    }
    set put {}
    foreach line [split $added \n] {
        set line [string trim $line]
        if {$line ne ""} {
            lappend put [regsub -all {\s+} $line " "]
        }
    }
    lappend ::edits [list $net $take $put]
}
source $edit_list
if {![llength $edits]} {
    fail "$edit_list names no net"
}

read_db $start
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Routing statements of a net in a DEF that write_def made, without ROUTED or NEW
proc net_paths {def_file net_name} {
    set source [open $def_file]
    set inside 0
    set paths {}
    while {[gets $source line] >= 0} {
        set text [string trim $line]
        if {!$inside} {
            if {[string equal -length [string length "- $net_name "] "- $net_name " $text]} {
                set inside 1
                if {[string index $text end] eq ";"} {
                    break
                }
            }
            continue
        }
        set last [expr {[string index $text end] eq ";"}]
        set text [string trim [string trimright $text ";"]]
        if {[regexp {^(\+ ROUTED|NEW) (.*)$} $text -> kind path]} {
            lappend paths [regsub -all {\s+} [string trim $path] " "]
        } elseif {$text ne ""} {
            close $source
            fail "$net_name: unread routing line '$text'"
        }
        if {$last} {
            break
        }
    }
    close $source
    if {!$inside} {
        fail "$net_name is not in $def_file"
    }
    return $paths
}

# One DEF path statement into the wire encoder
proc encode_path {encoder rule path} {
    set tokens [regexp -all -inline {\S+} $path]
    set layer [$::tech findLayer [lindex $tokens 0]]
    if {[null $layer]} {
        fail "unknown layer in '$path'"
    }
    set tokens [lrange $tokens 1 end]
    if {[lindex $tokens 0] eq "TAPER" || [null $rule]} {
        if {[lindex $tokens 0] eq "TAPER"} {
            set tokens [lrange $tokens 1 end]
        }
        $encoder newPath $layer ROUTED
    } else {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    }
    set x ""
    set y ""
    while {[llength $tokens]} {
        set token [lindex $tokens 0]
        if {$token eq "("} {
            set close [lsearch -exact $tokens ")"]
            set values [lrange $tokens 1 [expr {$close - 1}]]
            if {[llength $values] ni {2 3}} {
                fail "unread point in '$path'"
            }
            if {[lindex $values 0] ne "*"} {
                set x [lindex $values 0]
            }
            if {[lindex $values 1] ne "*"} {
                set y [lindex $values 1]
            }
            if {[llength $values] == 3} {
                $encoder addPoint $x $y [lindex $values 2] 0
            } else {
                $encoder addPoint $x $y
            }
            set tokens [lrange $tokens [expr {$close + 1}] end]
        } elseif {$token eq "RECT"} {
            lassign [lrange $tokens 2 5] x0 y0 x1 y1
            if {[lindex $tokens 1] ne "(" || [lindex $tokens 6] ne ")"} {
                fail "unread rectangle in '$path'"
            }
            $encoder addRect $x0 $y0 $x1 $y1
            set tokens [lrange $tokens 7 end]
        } else {
            set via [$::tech findVia $token]
            if {![null $via]} {
                $encoder addTechVia $via
            } else {
                set via [$::block findVia $token]
                if {[null $via]} {
                    fail "unknown via or keyword $token in '$path'"
                }
                $encoder addVia $via
            }
            set tokens [lrange $tokens 1 end]
        }
    }
}

# Released wiring of the listed nets
set released $eco_dir/released.def
write_def $released
set new_paths [dict create]
foreach edit $edits {
    lassign $edit net_name take put
    set net [$block findNet $net_name]
    if {[null $net]} {
        fail "no net $net_name"
    }
    set paths [net_paths $released $net_name]
    foreach path $take {
        set index [lsearch -exact $paths $path]
        if {$index < 0} {
            fail "$net_name has no path '$path'"
        }
        set paths [lreplace $paths $index $index]
    }
    lappend paths {*}$put
    dict set new_paths $net_name $paths
    puts "metal_eco $net_name: [llength $take] paths taken out, [llength $put] put in"
}

# Wiring drawn again
# Every path of the net is encoded anew from its statement, since a wire cannot lose
# single paths in place. The net keeps its routing rule.
foreach net_name [dict keys $new_paths] {
    set net [$block findNet $net_name]
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path [dict get $new_paths $net_name] {
        encode_path $encoder [$net getNonDefaultRule] $path
    }
    $encoder end
}

# The new wiring read back
set patched $eco_dir/patched.def
write_def $patched
foreach net_name [dict keys $new_paths] {
    set expected [lsort [dict get $new_paths $net_name]]
    set drawn [lsort [net_paths $patched $net_name]]
    if {$expected ne $drawn} {
        fail "$net_name was drawn with other paths than its list gives"
    }
    puts "metal_eco $net_name: [llength $drawn] paths drawn as listed"
}
file delete $released $patched

write_db $eco_dir/11_eco.odb
puts "metal_eco: [dict size $new_paths] nets redrawn, written to $eco_dir/11_eco.odb"
