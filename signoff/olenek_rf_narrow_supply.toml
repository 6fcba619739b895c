# Olenek-RF narrow derivative at 1.2:1: supply sources and rebuilt views

# hand-off views, committed in views/narrow/ by make OUTLINE=narrow views-commit
[[rebuilt]]
committed = "views/narrow/olenek_rf.lef"
built = "build/narrow/views/olenek_rf.lef"

[[rebuilt]]
committed = "views/narrow/olenek_rf_*.lib"
built = "build/narrow/views/olenek_rf_*.lib"

[[rebuilt]]
committed = "views/narrow/olenek_rf_*.sdc"
built = "build/narrow/views/olenek_rf_*.sdc"

# power and drop at the peak workload, fed only at the eight TopMetal2 taps
[power]
workload = "test=workload"
# the back-to-back events alone, from the first trigger word to the last hit word,
# so the configuration at the start and the idle end don't dilute the peak.
# The testbench prints both ends as figures.
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
# The sources are the tap centres that the grid stage prints in build/narrow/flow/3_grid.log.
# Each sits at its tap's x, half the tap's depth in from the south or north edge (30.00
# um deep at both edges on a die 2067.66 um high).
sources.VDD = [["TopMetal2", 601.72, 15.0], ["TopMetal2", 601.72, 2052.66], ["TopMetal2", 1845.22, 15.0], ["TopMetal2", 1845.22, 2052.66]]
sources.VSS = [["TopMetal2", 641.72, 15.0], ["TopMetal2", 641.72, 2052.66], ["TopMetal2", 1885.22, 15.0], ["TopMetal2", 1885.22, 2052.66]]
