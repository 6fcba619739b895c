# Trial rewire of spare cells on the released layout, not released: eco/spare_rewire.tcl with
# the edits of eco/trial_1_3.tcl on the flow's final database. The trial's netlist has
# the new connections, which the synthesized netlist and the RTL lack, so equiv and rtl
# would fail by design and are not run. make trial-signoff runs it with --only frozen,
# routing, antenna, drc, and bench and placement for the locked goals' figures; make
# trial-rewire times the spare flop's D pin with eco/spare_timing.tcl.
include = ["signoff/olenek_rf.limits.toml", "signoff/olenek_rf_design.toml", "signoff/olenek_rf_supply.toml"]
design = "design.json"
name = "olenek_rf"

[files]
synth = "build/synth/olenek_rf.v"
def = "build/trial/final.def"
gds = "build/trial/final.gds"

# Connections and their wires change, the base layers do not.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only trial on the released layout: a spare nand2 of the pairing unit's first cluster is wired between two bound registers and a spare flop of the same cluster"

# the trial's own targets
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

# the two Q nets, the two tie nets and the nand's output
[[goal]]
figure = "nets_rerouted"
max = 5
