# The narrow derivative at 1.2:1, the same netlist on its own layout
include = ["signoff/olenek_rf_narrow.limits.toml", "signoff/olenek_rf_design.toml", "signoff/olenek_rf_narrow_supply.toml"]
name = "olenek_rf_narrow"
design = "design.json"

[files]
synth = "build/synth/olenek_rf.v"
def = "build/narrow/flow/final.def"
gds = "build/narrow/flow/final.gds"

# The 160 MHz speed grade
[[goal]]
figure = "period_ns"
max = 6.25

# Release 1.5's 113.4 mW at the same energy per event, 113.4 x 160 / 140
[[goal]]
figure = "power_mw"
max = 129.6
