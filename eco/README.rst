Metal-only ECOs
===============

A metal-only ECO changes the wiring of a few named nets on a released, routed
database and keeps everything else: netlist, cells and their places, clock tree,
pins, outline, base layers and every other net's wires. The released design's RTL
and layout scripts stay as they are, so ``make`` first rebuilds the released final
database in ``build/flow``. ``make metal-eco`` then runs ``eco/metal_eco.tcl`` on
``build/flow/final.odb`` with the edit list in ``ECO_LIST`` and writes the ECO's
database, DEF, netlist, SPEF and GDS in ``build/eco`` through the flow's own finish
stage. The hand-off views, the sign-off run (``signoff/olenek_rf_eco.toml``) and the
project's own checks read that layout.

An edit list holds one ``eco_net`` call per net. It gives the net's DEF path
statements to take out, exactly as ``write_def`` prints them without ``NEW``, and the
statements to put in. The script stops when a statement to take out is not in the
net's wiring, and after drawing it writes the net again and compares every path with
the list. A new ECO is a new edit list, for example
``make metal-eco ECO_LIST=eco/release_1_3.tcl``, and its own ``[frozen]`` layers and
``nets_rerouted`` goal in the sign-off configuration.

Release 1.2
-----------

``eco/release_1_2.tcl`` moves one Metal3 jog of the pclk branch net
``clknet_0_pclk_branch_1``. In release 1.1 the net runs east on Metal3 at
y = 668.64 um, steps down at x = 548.64 um to y = 667.80 um and goes on east to its
Metal4 via at x = 555.84 um. The step passes the VSS rail stack under the TopMetal1
strap at x = 550.76 um, whose Metal3 landing covers x = 549.225 to 552.295 um and
y = 668.915 to 669.205 um. At double width (0.4 um) the corner of the step came within
0.385 um of the landing, below the doubled spacing of 0.42 um, so the router drew the
last 0.025 um of the upper wire and 0.09 um of the step at the default 0.2 um width
(``TAPER`` in the DEF). These are the two segments that the clock wire check failed on.

The step now lies at x = 548.52 um. Its wires are 0.505 um from the landing, and
0.495 um from the Metal3 pad of another net's via at (547.68, 667.38) um, which sets
how far west the step can go. Both vias of the net at the step's ends stay where they
were, so only Metal3 changes, and the sign-off configuration freezes every other
routing and cut layer.

Before and after, as the DEF gives the net's Metal3 paths at the step:

::

    release 1.1                                   release 1.2
    Metal3 ( 486720 668640 ) ( 548615 * )         Metal3 ( 486720 668640 ) ( 548520 * )
    Metal3 TAPER ( 548615 668640 ) ( 548640 * )   Metal3 ( 548520 667800 ) ( * 668640 )
    Metal3 TAPER ( 548640 668550 ) ( * 668640 )   Metal3 ( 548520 667800 ) ( 555840 * )
    Metal3 ( 548640 667800 ) ( * 668550 )
    Metal3 ( 548640 667800 ) ( 555840 * )
