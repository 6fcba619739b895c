# One fixed cell at each input pin
#
# The abstract can only lump a port net's wire at the pin, so a long port net makes
# the top's driver slower on the model than in the block. Every input but clk and pclk
# (left to the clock trunk) gets one cell on the core edge beside its pin.

set port_block [ord::get_db_block]
set port_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_core [$port_block getCoreArea]
set port_cells {}

foreach port [$port_block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $name in {clk pclk} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }

    # Port buffer, or a new one where the port drives anything else
    set cell NULL
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] getName] eq $port_buffer} {
            set cell $inst
        }
    }
    # Bus bits lose their brackets in the new names, which would otherwise be escaped
    # one way in the netlist and another in the parasitics.
    if {$cell eq "NULL"} {
        set plain [string map {[ _ ] {}} $name]
        set cell [odb::dbInst_create $port_block [[ord::get_db] findMaster $port_buffer] port_cell_$plain]
        set inner [odb::dbNet_create $port_block port_net_$plain]
        foreach load $loads {
            $load disconnect
            $load connect $inner
        }
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $inner
    }

    # On the core edge, in line with the pin
    set pin [$port getBBox]
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$port_core xMin]), [$port_core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$port_core yMin]), [$port_core yMax] - $height)}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend port_cells $cell
}
global_connect

# Legalize, then fix
# The repairs size, bypass and remove buffers, and the one after the tree once left
# a reset flop on rst_n itself. dont_touch on the cell and its port net keeps them out.
detailed_placement
set farthest 0
foreach cell $port_cells {
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    set net [[$cell findITerm A] getNet]
    $net setDoNotTouch 1
    set pin [[lindex [$net getBTerms] 0] getBBox]
    set box [$cell getBBox]
    set distance [expr {(abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) \
        + abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax])) / 2.0 / $port_dbu}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "port cells: %d inputs with one fixed cell at the pin, the farthest %.1f um away" \
    [llength $port_cells] $farthest]
