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

# Header line
# The writer's own first line names the tool and its build. It is replaced by the make
# target and script, so that the committed copies change only with the block.
proc stamp_view {file text} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    if {![string match "*generated-by:*" [lindex $lines 0]]} {
        error "$file does not start with the writer's header line"
    }
    set channel [open $file w]
    puts $channel "# olenek_rf hand-off view, written by make views ($text)"
    puts -nonewline $channel [join [lrange $lines 1 end] \n]
    close $channel
}

# Abstract
# Signals are routed on Metal1 to Metal5 all over the die and the grid covers it on
# TopMetal1 and TopMetal2, so every used layer is blocked whole. The top reaches the
# block only at its edge pins and its TopMetal2 taps.
write_abstract_lef -bloat_occupied_layers $views_dir/olenek_rf.lef
stamp_view $views_dir/olenek_rf.lef flow/views.tcl

# Supply taps cut out of the TopMetal2 obstruction
# Blocked whole, TopMetal2 covers the taps too, and the top's straps onto them read as
# shorts with the obstruction. The obstruction is redrawn as strips round the taps.
set channel [open $views_dir/olenek_rf.lef]
set text [read $channel]
close $channel
set taps {}
set use ""
set layer ""
foreach line [split $text \n] {
    if {[regexp {^\s*OBS} $line]} {
        break
    } elseif {[regexp {^\s*PIN } $line]} {
        set use ""
    } elseif {[regexp {^\s*USE (\S+) ;} $line -> use]} {
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$use in {POWER GROUND} && $layer eq "TopMetal2" &&
            [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> left bottom right top]} {
        lappend taps [list $left $bottom $right $top]
    }
}
if {[llength $taps] != 8} {
    error "the abstract has [llength $taps] supply taps on TopMetal2, not 8"
}
if {![regexp {\n(\s+)LAYER TopMetal2 ;\n\s+RECT\s+0 0 (\S+) (\S+) ;\n} $text whole indent width height]} {
    error "the abstract has no whole-block obstruction on TopMetal2"
}
set edges [lsort -real -unique [concat 0 $width {*}[lmap tap $taps { list [lindex $tap 0] [lindex $tap 2] }]]]
set strips {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set bottom 0
    foreach tap [lsort -real -index 1 $taps] {
        lassign $tap tap_left tap_bottom tap_right tap_top
        if {$tap_left <= $left && $tap_right >= $right} {
            if {$tap_bottom > $bottom} {
                lappend strips "$indent RECT  $left $bottom $right $tap_bottom ;"
            }
            set bottom $tap_top
        }
    }
    if {$bottom < $height} {
        lappend strips "$indent RECT  $left $bottom $right $height ;"
    }
}
set text [string map [list $whole "\n${indent}LAYER TopMetal2 ;\n[join $strips \n]\n"] $text]
set channel [open $views_dir/olenek_rf.lef w]
puts -nonewline $channel $text
close $channel
puts "views: TopMetal2 obstruction in [llength $strips] strips round [llength $taps] taps"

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
    stamp_view $sdc "flow/views.tcl, constraints/$mode.sdc"
    puts "views $mode: $sdc, $drivers driving cells without a library"
}
