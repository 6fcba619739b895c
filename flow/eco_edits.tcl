# Hand edits for the ECO stage, made before its timing repairs
#
# One edit a line, applied in order:
#   resize INSTANCE CELL         another cell of the same function
#   buffer NET CELL [LOAD ...]   a buffer after the driver, or before the given load pins
#   reroute NET                  wires destroyed and routed again, such as a clock net
#   avoid LAYER X0 Y0 X1 Y1      no wire in this box (um) while the ECO routes
# Edited cells are kept out of the repairs, so that these do not undo them.
# _000427_: A_DOUT[24] of bank 9's macro reads 64.7 fF at sign-off against its 64 fF.
# clknet_leaf_1_clk_channel_4_east: the router dropped on Metal4 at x = 2141.28 um,
# inside the rail stack column under the TopMetal1 strap at x = 2143.96 um, and drew
# its 0.41 um corner to Metal3 at (2141.28, 209.16) um at the default width, 48 um
# from any pin. The net is drawn again with no Metal4 across that column's width
# there, so that it drops west of the column and crosses it on Metal3.
set eco_edits {
    {buffer _000427_ sg13g2_buf_4}
    {reroute clknet_leaf_1_clk_channel_4_east}
    {avoid Metal4 2132.0 200.0 2156.0 256.0}
}
