# Clock nets above the leaf level at double width and spacing, on a routed DEF

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        quit "$name is not set"
    }
    return $default
}

proc null {object} {
    expr {$object eq "" || $object eq "NULL"}
}

proc quit {message} {
    puts stderr "check_clock_wires: $message"
    exit 1
}

set def_file [setting DEF_FILE ""]
set lef_files [setting LEF_FILES ""]
set clock_ports [setting CLOCK_PORTS ""]
set gate_pattern [setting GATE_CELLS "sg13g2_*lgcp_*"]
set gate_clock_pin [setting GATE_CLOCK_PIN CLK]
set checked_layers [split [setting CHECK_LAYERS "Metal1,Metal2,Metal3,Metal4,Metal5"] ,]
set taper_reach [expr {double([setting TAPER_REACH 2.0])}]
set report_file [setting REPORT -]
set mutate [setting MUTATE 0]
# Database units a side of the buckets that hold other shapes
set bucket 5000

# Mutated copy
# With MUTATE=1 the net with the longest routing statement among those with a
# non-default rule loses its rule in a copy of the DEF, which the check must fail.
set mutated ""
if {$mutate} {
    set longest ""
    set longest_lines -1
    set current ""
    set source [open $def_file]
    while {[gets $source line] >= 0} {
        if {[string match "- *" [string trimleft $line]] && [string first "+ NONDEFAULTRULE" $line] >= 0} {
            set current [lindex [regexp -all -inline {\S+} $line] 1]
            set lines 0
        } elseif {$current ne ""} {
            incr lines
        }
        if {$current ne "" && [string index [string trimright $line] end] eq ";"} {
            if {$lines > $longest_lines} {
                set longest $current
                set longest_lines $lines
            }
            set current ""
        }
    }
    close $source
    if {$longest eq ""} {
        quit "MUTATE=1 found no net with a non-default rule"
    }
    set source [open $def_file]
    set target [file tempfile copy .def]
    while {[gets $source line] >= 0} {
        if {[string equal -length [string length "- $longest "] "- $longest " [string trimleft $line]]} {
            regsub {\s*\+ NONDEFAULTRULE \S+} $line "" line
        }
        puts $target $line
    }
    close $source
    close $target
    puts "check_clock_wires: mutated copy drops the rule of $longest"
    set mutated $longest
    set def_file $copy
}

foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file
if {$mutated ne ""} {
    file delete $def_file
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set reach [expr {$taper_reach * $dbu}]
foreach name $checked_layers {
    set layer [$tech findLayer $name]
    if {[null $layer]} {
        quit "unknown layer in [join $checked_layers ,]"
    }
    set layer_width($name) [$layer getWidth]
    set layer_spacing($name) [$layer getSpacing]
    set layer_object($name) $layer
}

proc signal_pin_count {master direction} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            incr count
        }
    }
    return $count
}

# Whether the clock goes on through the cell of this input pin
proc passes_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[string match $::gate_pattern [$master getName]]} {
        return [expr {[[$iterm getMTerm] getName] eq $::gate_clock_pin}]
    }
    expr {[signal_pin_count $master INPUT] == 1 && [signal_pin_count $master OUTPUT] == 1}
}

# Layer and box of every wire segment of a routed net, vias left out
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_segments {net} {
    set wire [$net getWire]
    if {[null $wire]} {
        return {}
    }
    set segments {}
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set box [$::path_shape cget -shape]
            if {![$box isVia]} {
                lappend segments [list [[$::path_shape cget -layer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    return $segments
}

proc distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    expr {double($dx * $dx + $dy * $dy) ** 0.5}
}

proc buckets_of {box} {
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
        for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
            lappend keys $bx,$by
        }
    }
    return $keys
}

proc microns {value digits} {
    if {$value == Inf} {
        return inf
    }
    format "%.${digits}f" [expr {$value / double($::dbu)}]
}

# Clock nets above the leaf level
# The clock is traced through single-input cells and the clock pins of clock gates.
# A net that drives anything besides register or macro clock pins lies above the leaf.
set pending {}
foreach name $clock_ports {
    set bterm [$block findBTerm $name]
    if {[null $bterm] || [null [$bterm getNet]]} {
        quit "clock port $name has no net"
    }
    lappend pending [$bterm getNet]
}
set seen [dict create]
set above {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set passing 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![passes_clock $iterm]} {
            continue
        }
        set passing 1
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && ![null [$output getNet]]} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$passing} {
        lappend above $net
    }
}
set clock_nets [dict size $seen]
if {![llength $above]} {
    quit "no clock net above the leaf level found"
}
set ruled [dict create]
foreach net $above {
    dict set ruled [$net getName] 1
}

# Buckets near the ruled nets' wires
# Only the buckets that a spacing query of a ruled segment can read are filled, which
# keeps the list of other shapes to a small part of the design.
set wanted [dict create]
foreach net $above {
    set segments [wire_segments $net]
    set net_segments([$net getName]) $segments
    foreach segment $segments {
        lassign $segment layer_name box
        if {![info exists layer_spacing($layer_name)]} {
            continue
        }
        set margin [expr {2 * $layer_spacing($layer_name)}]
        lassign $box x0 y0 x1 y1
        foreach key [buckets_of [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                [expr {$x1 + $margin}] [expr {$y1 + $margin}]]] {
            dict set wanted $layer_name,$key 1
        }
    }
}

# Other nets' wires and the grid
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $ruled $name]} {
        continue
    }
    foreach segment [wire_segments $net] {
        lassign $segment layer_name box
        if {![info exists layer_spacing($layer_name)]} {
            continue
        }
        foreach key [buckets_of $box] {
            if {[dict exists $wanted $layer_name,$key]} {
                lappend others($layer_name,$key) [list $box $name]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [null [$sbox getTechLayer]]} {
                continue
            }
            set layer_name [[$sbox getTechLayer] getName]
            if {![info exists layer_spacing($layer_name)]} {
                continue
            }
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            foreach key [buckets_of $box] {
                if {[dict exists $wanted $layer_name,$key]} {
                    lappend others($layer_name,$key) [list $box $name]
                }
            }
        }
    }
}

# Rules and segments of each net above the leaf level
set failures {}
set segment_count 0
set taper_count 0
set wire_length 0
set narrow_length 0
foreach net $above {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    if {[null $rule]} {
        lappend failures "$name: no non-default rule"
    } else {
        foreach layer_name $checked_layers {
            set layer_rule [$rule getLayerRule $layer_object($layer_name)]
            if {[null $layer_rule]} {
                lappend failures "$name: rule [$rule getName] has no $layer_name entry"
            } elseif {[$layer_rule getWidth] < 2 * $layer_width($layer_name)
                    || [$layer_rule getSpacing] < 2 * $layer_spacing($layer_name)} {
                lappend failures "$name: rule [$rule getName] on $layer_name is [microns [$layer_rule getWidth] 3] um\
                    wide and [microns [$layer_rule getSpacing] 3] um apart"
            }
        }
    }

    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set segments $net_segments($name)
    if {![llength $segments]} {
        lappend failures "$name: not routed"
    }
    foreach segment $segments {
        lassign $segment layer_name box
        if {![info exists layer_spacing($layer_name)]} {
            lappend failures "$name: wire on $layer_name"
            continue
        }
        incr segment_count
        lassign $box x0 y0 x1 y1
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        incr wire_length $length
        set pin_distance Inf
        foreach pin $pins {
            set pin_distance [expr {min($pin_distance, [distance $box $pin])}]
        }
        # The router may narrow a ruled wire to reach a pin, so within TAPER_REACH um
        # of its own pins a segment is counted as a taper and not measured.
        set near_pin [expr {$pin_distance <= $reach}]
        if {$width < 2 * $layer_width($layer_name)} {
            if {$near_pin} {
                incr taper_count
            } else {
                incr narrow_length $length
                lappend failures "$name: [microns $width 3] um wide for [microns $length 2] um on $layer_name at\
                    ([microns $x0 2], [microns $y0 2]), [microns $pin_distance 2] um from a pin"
            }
            continue
        }
        if {$near_pin} {
            continue
        }
        set margin [expr {2 * $layer_spacing($layer_name)}]
        set closest ""
        set closest_gap 0
        foreach key [buckets_of [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                [expr {$x1 + $margin}] [expr {$y1 + $margin}]]] {
            if {![info exists others($layer_name,$key)]} {
                continue
            }
            foreach other $others($layer_name,$key) {
                lassign $other other_box other_name
                set gap [distance $box $other_box]
                if {$closest eq "" || $gap < $closest_gap} {
                    set closest $other_name
                    set closest_gap $gap
                }
            }
        }
        if {$closest ne "" && $closest_gap < $margin} {
            lappend failures "$name: [microns $closest_gap 3] um from $closest on $layer_name at\
                ([microns $x0 2], [microns $y0 2])"
        }
    }
}

# Report
set failing_nets [dict create]
foreach line $failures {
    dict set failing_nets [lindex [split $line :] 0] 1
}
if {$report_file ne "-"} {
    set report [open $report_file w]
    foreach line $failures {
        puts $report $line
    }
    close $report
}
puts "check_clock_wires: $clock_nets clock nets, [llength $above] above the leaf level,\
    $segment_count wire segments of [format %.1f [expr {$wire_length / double($dbu) / 1000}]] mm,\
    $taper_count tapered within $taper_reach um of a pin,\
    [format %.1f [expr {$narrow_length / double($dbu)}]] um narrow elsewhere"
set shown {}
if {$mutated ne ""} {
    foreach line $failures {
        if {[string equal -length [string length "$mutated:"] "$mutated:" $line] && [llength $shown] < 10} {
            lappend shown $line
        }
    }
}
if {![llength $shown]} {
    set shown [lrange $failures 0 19]
}
foreach line $shown {
    puts "  $line"
}
if {[llength $failures]} {
    puts "check_clock_wires: FAIL, [dict size $failing_nets] nets with [llength $failures] faults"
    exit 1
}
puts "check_clock_wires: PASS"
