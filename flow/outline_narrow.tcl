# The narrow derivative: release 1.6's block in a 1.2 to 1 outline of the same die area.
# Sourced by flow/settings.tcl when OUTLINE=narrow; every setting not named here is the
# default outline's. The reasons are in the specification's section on the derivative.
set outline narrow

# Floorplan
# 541 rows of 5139 sites: a core of 2466.72 x 2044.98 um (53.3% of the frozen
# synthesis) and a die of 2486.88 x 2067.66 um, 5,142,022 um2, 1.203 to 1. The macro
# array keeps its two columns of eight rows, so the extra height goes into the four
# channels (212.3 um) and the lost width comes out of the west and east strips (480.5 um).
set aspect_ratio 1.2
set frozen_rows 541
set frozen_sites 5139

# Pins: 1.6's table moved edge by edge onto this outline by scripts/pin_places.py
set pin_places flow/pin_places_narrow.tcl

# Channel mouths
# The same bank logic leaves each channel, over a mouth 34% taller, so the density
# and the length into the channel stay. The reach into the east strip keeps its share
# of the strip (60 um of 625.3, here 46 of 480.5), rounded down so that event
# control's box keeps 35 um from the core's edge, where the port cells stand.
set mouth_reach 45.0

# Units in the east strip
# Event control's box keeps its 1.6 area (450 x 284 um) in the 435.5 um left after the
# reach: 400 um wide and 17.7 um taller at each end, beside the mouths of channels 2
# and 3. The road finders' boxes (200 x 284 um) still fit and keep their size.
set strip_units {
    u_road_finder_0 {^u_road_finder\[0\]\.} {1 2} 200.0
    u_event_ctrl {^u_event_ctrl\.} {3 4} 400.0
    u_road_finder_1 {^u_road_finder\[1\]\.} {5 6} 200.0
}
set strip_unit_extend {u_event_ctrl 17.7}

# Power grid
# At the default offset the northmost TopMetal2 strap stands 4.3 um from the die edge,
# which leaves the north taps no depth. 46 um puts the last pair's centre 40 um below
# the core's top edge, and the taps keep their 30 um on both edges.
set tm2_strap_offset 46.0
