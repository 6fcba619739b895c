# Hand edits for the ECO stage, made before its timing repairs
#
# One edit a line, applied in order:
#   resize INSTANCE CELL         another cell of the same function
#   buffer NET CELL [LOAD ...]   a buffer after the driver, or before the given load pins
#   reroute NET                  wires destroyed and routed again, such as a clock net
#   avoid LAYER X0 Y0 X1 Y1      no wire in this box (um) while the ECO routes
# Edited cells are kept out of the repairs, so that these do not undo them.
# Clock wires narrowed beside a rail stack column need no edit here, since the stage
# finds and reroutes them itself (flow/clock_wire_rule.tcl).
# _000427_: A_DOUT[24] of bank 9's macro reads 64.7 fF at sign-off against its 64 fF.
set eco_edits {
    {buffer _000427_ sg13g2_buf_4}
}
