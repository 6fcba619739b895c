# Repair settings of the layout tool for the ECO stage's setup repair, sourced by
# flow/eco.tcl through REPAIR_HOOK
#
# Its setup repair stops where one more step costs more area than it gains slack
# (RSZ-9933, at 2.6% of area for 1% of the period on the first 160 MHz layout) and
# left 66 endpoints under the reserve of the metal-change units. A higher price of
# the period lets it go on.
set_opt_config -area_per_period 20
