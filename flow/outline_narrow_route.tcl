# Route settings of the narrow derivative, sourced by flow/route_settings.tcl
# None of its own: the ECO stage's reserve margin, first set here, is the shared one
# (flow/route_settings.tcl).
