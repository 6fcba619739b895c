# The released layout, the flow's final database
include = ["signoff/olenek_rf.limits.toml", "signoff/olenek_rf_design.toml"]
design = "design.json"

[files]
synth = "build/synth/olenek_rf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
