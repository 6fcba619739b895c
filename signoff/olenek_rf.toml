# The released layout, the flow's final database
include = ["signoff/olenek_rf.limits.toml", "signoff/olenek_rf_design.toml"]
design = "design.json"

[files]
synth = "build/synth/olenek_rf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Release 1.5's own target: the workload power at most 10% below release 1.4's 126.0 mW
[[goal]]
figure = "power_mw"
max = 113.4
