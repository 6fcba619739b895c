# Olenek-RF at 1.5:1: supply sources and rebuilt views

# hand-off views, committed in views/ by make views-commit
[[rebuilt]]
committed = "views/olenek_rf.lef"
built = "build/views/olenek_rf.lef"

[[rebuilt]]
committed = "views/olenek_rf_*.lib"
built = "build/views/olenek_rf_*.lib"

[[rebuilt]]
committed = "views/olenek_rf_*.sdc"
built = "build/views/olenek_rf_*.sdc"

# power and drop at the peak workload, fed only at the eight TopMetal2 taps
[power]
workload = "test=workload"
# the back-to-back events alone, from the first trigger word to the last hit word,
# so the configuration at the start and the idle end don't dilute the peak.
# The testbench prints both ends as figures.
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
# The sources are the tap centres that the grid stage prints in build/flow/3_grid.log.
# Each sits at its tap's x, half the tap's depth in from the south or north edge (30.00
# and 28.86 um deep on a die 1852.20 um high).
sources.VDD = [["TopMetal2", 674.08, 15.0], ["TopMetal2", 674.08, 1837.77], ["TopMetal2", 2062.30, 15.0], ["TopMetal2", 2062.30, 1837.77]]
sources.VSS = [["TopMetal2", 714.08, 15.0], ["TopMetal2", 714.08, 1837.77], ["TopMetal2", 2102.30, 15.0], ["TopMetal2", 2102.30, 1837.77]]
