# Port slacks of the block's timing model in a trial top, one mode and corner
source flow/settings.tcl
source flow/route_settings.tcl

set intake_dir $::env(INTAKE_DIR)
set lef $::env(INTAKE_LEF)
set lib_dir $::env(INTAKE_LIB_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

switch $corner {
    slow_1p08V_125C { set cell_lib [lindex $slow_libs 0] }
    typ_1p20V_25C { set cell_lib [lindex $typical_libs 0] }
    fast_1p32V_m40C { set cell_lib [lindex $fast_libs 0] }
    default { error "unknown corner $corner" }
}

# Views only: the kit's technology and driver cells, the block's abstract and model
read_lef $tech_lef
read_lef $lef
read_liberty $cell_lib
read_liberty $lib_dir/olenek_rf_$corner.lib
source flow/intake_netlist.tcl
write_intake_top $intake_dir/intake_top_$mode.v
read_verilog $intake_dir/intake_top_$mode.v
link_design intake_top

# Budget offsets
# A budget counts from the reference register's clock arrival, which lies inside the
# model. Input budgets take its late arrival for setup and its early arrival for hold,
# output budgets the other way round, as the routed block's own timing does.
set channel [open $intake_dir/flat_${mode}_$corner.txt]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "reference"} {
        lassign $line - clock early late
        set ::offset($clock,input,max) $late
        set ::offset($clock,input,min) $early
        set ::offset($clock,output,max) [expr {-$early}]
        set ::offset($clock,output,min) [expr {-$late}]
    }
}
close $channel
if {![info exists ::offset(clk,input,max)] || ![info exists ::offset(pclk,input,max)]} {
    error "no reference arrival of clk and pclk in flat_${mode}_$corner.txt"
}
source $intake_dir/top_$mode.sdc

set channel [open $intake_dir/model_${mode}_$corner.txt w]
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} {
        continue
    }
    puts $channel "port $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
    incr ports
}
close $channel
puts "intake model $mode $corner: $ports ports"
