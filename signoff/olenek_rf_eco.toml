# Release 1.4: release 1.3's final database with the metal-only ECO of
# eco/release_1_4.tcl, in which counters 1 to 7 saturate. The design is the patched copy
# that make patched writes, and files.synth is that copy synthesized. The name is the
# design's, so that the run reads the design's limits and recorded figures.
include = ["signoff/olenek_rf.limits.toml", "signoff/olenek_rf_design.toml"]
name = "olenek_rf"
design = "build/release_1_4/design.json"

[files]
synth = "build/release_1_4/synth/olenek_rf.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Connections and their wires change, the base layers do not.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECO on release 1.3: 21 spare gates of the counters' clusters form the saturating enables of counters 1 to 7, and each counter's clock gate takes its enable from them"

# RANGE saturates at the top level in the generated case range_saturate. The bench
# already has its twelve runs, so the case runs as a bench of its own.
[[extra_bench]]
top = "olenek_rf_tb"
files = ["tb/olenek_rf_tb.sv"]
plusargs = ["+test=range_saturate +case_dir=build/release_1_4/tests/cases"]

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

# the nets that the edit list touches: the counters' D15 and Q15 nets and old
# enables (21), the gates' new outputs (21) and the cluster tie nets that lose pins (8)
[[goal]]
figure = "nets_rerouted"
max = 50
