# Clock wire rule, sourced by flow/cts.tcl once the tree is repaired

# Every clock net above the leaf level is routed at twice the width and spacing.
# These nets are also held to $clock_rule_layers. On Metal5 the router tapered them
# where they turned down beside the Metal5 landings of the rail via stacks, or beside
# the macros' Metal4 supply pins along a macro row.
create_ndr -name $clock_rule -width *2 -spacing *2
set ruled [clock_nets_above_leaf {clk pclk}]
foreach net $ruled {
    assign_ndr -ndr $clock_rule -net [$net getName]
    set_net_routing -layers $clock_rule_layers [get_nets [$net getName]]
}
puts "cts: rule $clock_rule on [llength $ruled] clock nets above the leaf level, on $clock_rule_layers"
