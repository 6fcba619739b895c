# The released layout, the flow's final database
include = ["signoff/olenek_rf.limits.toml", "signoff/olenek_rf_design.toml", "signoff/olenek_rf_supply.toml"]
design = "design.json"

[files]
synth = "build/synth/olenek_rf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The 160 MHz speed grade
[[goal]]
figure = "period_ns"
max = 6.25

# Release 1.5's 113.4 mW at the same energy per event, 113.4 x 160 / 140
[[goal]]
figure = "power_mw"
max = 129.6
