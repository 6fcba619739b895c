# Trial top netlist: one port for each signal pin of the block's abstract

proc write_intake_top {file} {
    set master [[ord::get_db] findMaster olenek_rf]
    if {$master eq "NULL"} {
        error "no olenek_rf in the LEF read"
    }

    # Buses by name, with their widest range
    set buses [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set name [$mterm getName]
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }

    set declarations {}
    set connections {}
    foreach base [lsort [dict keys $buses]] {
        set indices [dict get $buses $base]
        set range ""
        if {[llength $indices]} {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend declarations "    [dict get $directions $base] $range$base"
        lappend connections "        .$base\($base\)"
    }
    set channel [open $file w]
    puts $channel "module intake_top ("
    puts $channel [join $declarations ",\n"]
    puts $channel ");"
    puts $channel "    olenek_rf u_block ("
    puts $channel [join $connections ",\n"]
    puts $channel "    );"
    puts $channel "endmodule"
    close $channel
    return [dict size $buses]
}
