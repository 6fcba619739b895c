# Release 1.2: the Metal3 jog of the pclk branch net moved 0.12 um west
#
# The net runs east on Metal3 at y = 668.64 um and steps down to y = 667.80 um just
# west of the VSS rail stack at x = 550.76 um, whose Metal3 landing starts at
# x = 549.225 um. At the released x = 548.64 um the jog's corner came within 0.39 um
# of the landing, so the router drew its last 0.1 um at the default width. At
# x = 548.52 um the jog keeps 0.505 um from the landing and 0.495 um from the Metal3
# pad of the via at (547.68, 667.38) um, both above the doubled spacing of 0.42 um.
eco_net clknet_0_pclk_branch_1 {
    Metal3 ( 486720 668640 ) ( 548615 * )
    Metal3 TAPER ( 548615 668640 ) ( 548640 * )
    Metal3 TAPER ( 548640 668550 ) ( * 668640 )
    Metal3 ( 548640 667800 ) ( * 668550 )
    Metal3 ( 548640 667800 ) ( 555840 * )
} {
    Metal3 ( 486720 668640 ) ( 548520 * )
    Metal3 ( 548520 667800 ) ( * 668640 )
    Metal3 ( 548520 667800 ) ( 555840 * )
}
