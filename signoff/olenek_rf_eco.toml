# The released layout: release 1.1's final database with the metal-only ECO of
# eco/release_1_2.tcl. The name is the design's, so that the run reads the design's
# limits and recorded figures.
include = ["signoff/olenek_rf.limits.toml", "signoff/olenek_rf_design.toml"]
name = "olenek_rf"

[files]
synth = "build/synth/olenek_rf.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Only Metal3 wires may differ from the start: the ECO moves one Metal3 jog and keeps
# every via where it was.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO on release 1.1: the wiring of the nets in eco/release_1_2.tcl is redrawn on Metal3"

# the ECO's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# one net, clknet_0_pclk_branch_1
[[goal]]
figure = "nets_rerouted"
max = 1
