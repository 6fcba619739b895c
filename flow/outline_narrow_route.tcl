# Route settings of the narrow derivative, sourced by flow/route_settings.tcl

# ECO repair of the setup reserve
# On the first narrow layout the ECO stage's repair left a bank 0 clock-gate enable at
# 0.477 ns and an event control input register at 0.493 ns on the final wires, under
# the 0.5 ns reserve: the reroute after the repair took up to 23 ps from them. The
# reserved endpoints are repaired 40 ps further, the flow's setup margin once more.
set reserve_eco_margin 0.04
