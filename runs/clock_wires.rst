Clock wires above the leaf level
================================

Every clock net above the leaf level carries the rule ``clock_double``, twice the
width and spacing of each layer, and the clock wire check (``scripts/check_clock_wires.py``
in OpenROAD's Python up to ck-6, ``flow/check_clock_wires.tcl`` in the layout tool
since, with the same report on so-7's DEF) measures each of its segments on the final DEF (``make clock-wires``). The router may narrow a
wire to the default 0.2 um within 2 um of the net's own pins, and it marks such
pieces as tapers. These runs are about the tapers that it wrote further away. Each
run below started from the same placement (commit 05c4abe) and was taken through
``make FLOW_DIR=build/flow THREADS=3 final clock-wires`` from the clock tree on.

Causes
------

On the baseline layout the check found 122 narrow segments on 64 of the 1,422
nets, 95.7 um in all of 259.2 mm of such wire. The router's own log gives the same
picture::

  [WARNING DRT-9919] 71.3 um of wire of 64 nets could not keep their non-default rule away from pins and are written as taper.

None of the 122 lies at a cell pin. The nearest pin of the net is 4.8 to 327.9 um
away (62 um at the median), and the nets are driven by every kind of tree cell
(81 by sg13g2_buf_16, 31 by sg13g2_buf_8, 4 by sg13g2_slgcp_1 and the rest by
smaller buffers and an inverter). Every segment is a piece of Metal4 or Metal5 at
a Via4, where a Metal5 clock route turns down, and the piece is narrow because the
landing stands closer to a fixed shape than the doubled spacing of 0.42 um allows.
Two kinds of fixed shape account for all of them.

==========================  ========  ========  ====  ===========
Cause                       Layer     Segments  Nets  Length (um)
==========================  ========  ========  ====  ===========
Rail via stack landing      Metal5    66        56    30.6
Pin edge of a macro row     Metal4    47        9     31.4
Pin edge of a macro row     Metal5    9         4     33.7
==========================  ========  ========  ====  ===========

A Metal5 track lies on the centre line of every cell rail, and under each
TopMetal1 strap every rail carries a via stack whose Metal5 landing is 6.5 by
0.62 um. A clock trunk that runs along a rail turns down to Metal4 just beyond such
a landing, 0.26 to 0.56 um from it, and the router writes the via and up to
0.27 um of wire at the default rule. One trunk runs past a landing at that distance
and is narrow for 9.7 um.

The other kind lies 0.27 um outside the pin edge of the flipped macros (banks 2, 6,
10 and 14 and their east twins), where nine trunks run along the macro rows on
Metal5. The macros' address and data nets reach their pins there with short
upright pieces of Metal5, so the trunk hops round each of them through Metal4 and
Metal3. Each Metal4 drop lands beside a macro's Metal4 supply
pin or obstruction and is tapered for 0.25 um, which gives the many segments of
0.45 um in the report. Where a trunk squeezes past such a net or along the macro
edge, pieces of up to 6.4 um are narrow.

Router settings
---------------

Before changing the flow we tried the router's own settings on the baseline
global route (scratch runs of ``detailed_route`` on ``9_grt.odb``, which reproduce
the baseline exactly). None of them moved a single segment: automatic tapering
turned off for every clock net (the router says it does not keep to that,
DRT-9932), wires let off the tracks (``-spread_off_track``), the clock nets routed
first, and a via pad rule of 0.42 um next to Metal5 wider than 0.6 um. The earlier
trial ck-1, double-cut vias named in the rule, also left 122. The tapers come from
where the routes run, not from how their ends are drawn.

ck-2: the clock nets above the leaf level held to Metal3 and Metal4
-------------------------------------------------------------------

Both causes need a Metal5 route, so the rule now also gives each ruled net the
layers Metal3 to Metal4 (``set_net_routing -layers $clock_rule_layers`` beside
``assign_ndr``). The rule lines moved into ``flow/clock_rule.tcl``, which
``flow/cts.tcl`` sources after the repair, and ``clock_rule_layers`` is set in
``flow/route_settings.tcl``. Plain ``set_routing_layers -clock`` is not enough on
its own, because it skips nets that also drive register clock pins, and the check
counts those as above the leaf level. The tree itself is built as before.

This left 5 segments on 4 nets, 2.2 um::

  check_clock_wires: 4667 clock nets, 1422 above the leaf level, 24245 wire segments of 259.7 mm, 9293 tapered within 2.0 um of a pin, 2.2 um narrow elsewhere
  clk: 0.200 um wide for 0.28 um on Metal4 at (1293.52, 0.74), 11.84 um from a pin
  clknet_leaf_57_net14075: 0.200 um wide for 0.45 um on Metal4 at (2140.53, 651.32), 280.88 um from a pin
  clknet_leaf_57_net14075: 0.200 um wide for 1.06 um on Metal4 at (2140.53, 651.32), 280.89 um from a pin
  clknet_3_8_0__038319_: 0.200 um wide for 0.21 um on Metal3 at (1166.12, 325.40), 62.89 um from a pin
  clknet_7_0__f_net14075: 0.200 um wide for 0.21 um on Metal3 at (1166.12, 219.56), 152.90 um from a pin

The two Metal3 pieces are the same effect one layer lower, a Via3 beside the
Metal3 landing of a rail stack. ``clknet_leaf_57_net14075`` still runs along the
pin edge of bank 11 on Metal4, and the root net ``clk`` runs from its port along
the south edge of the die on Metal3 and is narrowed where it turns up.

The cost is in hold. The clock's horizontal runs now use Metal3, whose resistance
and capacitance per micron are about twice those of Metal5 in the platform's RC
values, and global routing found 565 hold misses before repair where the baseline
had 295. The flow added 972 more hold cells (2,975 in all), and setup and hold
still close with the usual margins.

ck-3: the clock layers from the tree on (not kept)
--------------------------------------------------

Setting the clock layer range of every stage after placement to Metal3-Metal4 (in
``flow/route_settings.tcl``) also changes the tree, because the tree builder
estimates its wires on those layers. It built 1,743 nets above the leaf level
instead of 1,421, the macro clock advance spread from 1.28 to 1.47 ns into 1.53 to
2.93 ns, and setup fell to +0.162 ns. It left 6 segments on 3 nets (7.3 um), all on
Metal3 beside rail stack landings. Because it redesigns the tree, which another
change is doing in ``flow/cts.tcl``, and gains nothing on ck-2, the range is set
for the ruled nets only.

Results
-------

Setup and hold are the finish stage's on extracted wires, in ns, setup at the
slow corner and hold at the fast one. DRC is the detailed router's markers, and
overflow the global router's tracks over its adjusted capacity.

========  ========  ====  ===========  ===============  ===  ======  ======  ==========  ========
Run       Segments  Nets  Length (um)  Nets above leaf  DRC  Setup   Hold    Hold cells  Overflow
========  ========  ====  ===========  ===============  ===  ======  ======  ==========  ========
baseline  122       64    95.7         1,422            0    +0.525  +0.087  2,003       2,478
ck-2      5         4     2.2          1,422            0    +0.589  +0.085  2,975       2,475
ck-3      6         3     7.3          1,743            0    +0.162  +0.077  2,355       3,470
========  ========  ====  ===========  ===============  ===  ======  ======  ==========  ========

ck-2 is the state of the flow. Its check run with one net's rule dropped still
fails as it must (``make clock-wires-fails``: ``clknet_0__001857_``, 0 faults with
its rule and 55 without).

What is left
------------

The five remaining segments sit beside fixed shapes that no router setting moved:
rail stack landings under the TopMetal1 straps, the pin edge of a flipped macro
row and the die edge. Clearing them needs a change outside the clock rule, such as
a routing keep-out for the clock along those macro edges, fewer rail stacks in the
clock's way, or a different place for the ``clk`` port's route. The item stays open
in ``signoff/pending`` with these figures. Neither ck-2 nor ck-3 went through the
sign-off command. The GDS was merged again from ck-2, but the routed picture and
the hand-off views were not rebuilt.

ck-4 to ck-6: the geometry beside the clock wires
-------------------------------------------------

The release layout (so-7) still had 11 narrow segments on 6 of the 2,045 nets above
the leaf level, 32.4 um in all::

  check_clock_wires: 4966 clock nets, 2045 above the leaf level, 26370 wire segments of 297.4 mm, 9831 tapered within 2.0 um of a pin, 32.4 um narrow elsewhere

Since no router setting had moved them, these runs change the shapes that the
wires meet instead. They are at commit d837df0 with uncommitted changes, each
taken through ``make FLOW_DIR=build/ckN THREADS=3 final`` (ck-4 and ck-5 from the
floorplan on, because the settings changed, ck-6 from the clock tree on) and
``make clock-wires``. We first traced every piece of so-7's list to the fixed
shapes around it.

==========================  =================  ==========  ==================================================
Net                         Pieces             From a pin  What the piece meets
==========================  =================  ==========  ==================================================
``clk``                     3, Metal3 and 4    3.8-11.3    the port's route along the south die edge, 12 um
                                                           to a port buffer that sits west of the pin
``clknet_0__001355_``       2, Metal3          2.3         its driver, an ``sg13g2_buf_16``, stands over a
                                                           stack column (x 304.2 to 307.4 um)
``clknet_0__001861_``       2, Metal3          3.1-3.4     its load, an ``sg13g2_buf_16``, stands over a
                                                           column, and the wire passes the column on the
                                                           Metal3 track next to the rail
``clknet_0__001898_``       2, Metal3          23.3        a jog past a column on the second track from the
                                                           rail, with a signal wire on the third
``clknet_2_0__f__001179_``  1 each, Metal3     156, 191    the Via3 at the foot of a Metal4 trunk that runs
``clknet_5_0__f__038319_``                                 0.40 um from the column at x 630.8 to 634.0 um
==========================  =================  ==========  ==================================================

The stack geometry explains most of them. The generated via arrays of a rail stack
give the Metal2 and Metal4 landings 0.005 um past the outer cuts along the rail and
0.05 um across it (3.07 by 0.29 um), but the Metal3 and Metal5 landings the other
way round (3.16 by 0.20 um). A Metal4 trunk that keeps the doubled spacing of
0.42 um from the Metal4 landing is then only 0.40 um from the Metal3 landing below
it, so its Via3 there gets the default pad. A Metal3 wire on the track next to a
rail keeps the default 0.21 um from the low Metal3 landing but not 0.42 um, so
the router runs it across the column as a taper. Cells of the tree that stand over
a column put their pins and the first microns of their wires into the same corners.

ck-4: keep-out, and the Metal4 landings made like the Metal3 ones (worse)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new ``flow/clock_keepout.tcl``, sourced by ``flow/cts.tcl`` after the repair,
moves every cell that drives a ruled net or passes its clock on (4,963 cells) to
1 um clear of the columns, with a detailed placement after each of two passes. The
grid gave the Metal4 landings the Metal3 outline. This made it worse, 43 pieces on
19 nets (53.1 um). The low Metal4 landing opened the track next to the rail to
Via3 drops over the column, and their Metal3 pads came 0.12 um from the Metal3
landing::

  clknet_1_0__f_pclk_branch_1: 0.200 um wide for 0.81 um on Metal4 at (1002.19, 703.40), 38.77 um from a pin

(the column there spans x 999.14 to 1002.30 um). The keep-out also left 468 of its
cells within a column, because the detailed placement put them back.

ck-5: the Metal3 landings made like the Metal2 and Metal4 ones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid now gives the Metal3 landings the Metal2 and Metal4 outline, so that a
wire that clears one landing of a stack clears all three. The taller landing also
closes the track next to the rail across a column to every net (a default wire
there would be 0.175 um from it), so a clock wire cannot squeeze along it. The
keep-out now puts each cell at the nearest site west or east of its column that no
other clock cell, macro or blockage takes, and holds every clock cell firm while
the other cells are legalized round them::

  cts: 4963 clock cells, 1532 moved out of 70 stack columns, 2 without a free place, 2 within 1.00 um of a column
  check_clock_wires: 4966 clock nets, 2045 above the leaf level, 24315 wire segments of 303.7 mm, 7388 tapered within 2.0 um of a pin, 0.3 um narrow elsewhere
  clk: 0.200 um wide for 0.28 um on Metal4 at (1331.42, 0.74), 4.12 um from a pin

Every column piece is gone. The one left is the port's route, where the keep-out had
moved the port buffer, which stood over a column, to x = 1330.08 um. Its input is
then 4 um west of the pin, and the route runs 4.5 um along the die edge on Metal3
at 0.2 um before it climbs to the buffer.

ck-6: the port buffers at their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port buffers are to be placed with their input over the pin by the trunk script
(``flow/clock_trunk.tcl``), so the keep-out now leaves them where they are. For this
run we put that placement (the procedure that places the port buffers and its two
calls) into our copy of the trunk script, and took it out again afterwards. It left
4 pieces on 3 nets (1.2 um)::

  pclk: 0.200 um wide for 0.28 um on Metal4 at (1328.38, 0.74), 4.28 um from a pin
  clk: 0.200 um wide for 0.28 um on Metal4 at (1339.59, 0.74), 3.65 um from a pin
  clknet_2_1__f__001857_: 0.200 um wide for 0.36 um on Metal3 at (2022.62, 752.54), 209.05 um from a pin
  clknet_2_1__f__001857_: 0.200 um wide for 0.27 um on Metal3 at (2022.62, 752.54), 208.98 um from a pin

The pins of ``clk`` and ``pclk`` are 2.88 um apart, and both buffers are 12 um wide
``sg13g2_buf_16`` cells in the row's own orientation, so they cannot both have the
input over the pin. The detailed placement put them at x = 1329.12 and 1317.12 um,
and both routes narrow along the die edge as in ck-5. The third net turns from the
track next to a rail to a free track just east of a column, and the corner of its
wire comes within 0.42 um of the corner of the Metal3 landing.

Results
~~~~~~~

Segments, nets and length are the check's. Setup and hold are the sign-off
command's figures (``signoff run --only slack``), overflow is the global router's
final count, hold cells and clock power (typical corner, clocks at full rate) come
from ``make clock-report``. The detailed router left no violations in any run.

========  ========  ====  ===========  ========  ======  ======  ==========  ===========
Run       Segments  Nets  Length (um)  Overflow  Setup   Hold    Hold cells  Clock (mW)
========  ========  ====  ===========  ========  ======  ======  ==========  ===========
so-7      11        6     32.4         1,640     +0.299  +0.066  2,421       36.44
ck-4      43        19    53.1         1,807     +0.354  +0.069  2,405       36.45
ck-5      1         1     0.3          1,881     +0.285  +0.014  2,460       36.60
ck-6      4         3     1.2          2,006     +0.371  +0.055  2,448       36.49
========  ========  ====  ===========  ========  ======  ======  ==========  ===========

The overflow rises by 10 to 22%. ck-4 rose by 10% without the taller Metal3
landings, so both the moved cells and the closed tracks add to it. The hold of ck-5
at the fast corner is the input path from ``hit_bx[3]`` to ``u_event_ctrl.in_bx[3]``.

Electromigration of the rail stacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Metal3 landing lies between cuts that are stacked on each other, so its shape
carries no current across it, and every stack keeps its eight cuts on each of Via1
to Via4. The current through each stack, from so-7's drop analysis and from one of
ck-6 (``signoff run --only power,ir``), is given as a share of the DC limit of eight
cuts at 1.25 times the workload's current:

======  ===================  ======  ======
Rail    Stack at (um)        so-7    ck-6
======  ===================  ======  ======
VDD     (1408.47, 952.56)    0.0377  0.0382
VDD     (2062.30, 22.68)     0.0342  0.0340
VDD     (2062.30, 30.24)     0.0313  0.0311
VDD     median of 5,402      0.0057  0.0057
VDD     99th percentile      0.0170  0.0171
VSS     (2102.30, 18.90)     0.0444  0.0445
VSS     (2102.30, 26.46)     0.0441  0.0440
VSS     (714.08, 11.34)      0.0380  0.0419
VSS     (714.08, 18.90)      0.0415  0.0373
VSS     median of 5,436      0.0058  0.0058
VSS     99th percentile      0.0167  0.0165
======  ===================  ======  ======

Both layouts have the same stacks at the same places, and no stack changed by more
than 0.008 of the limit. ``make em`` on
ck-6 passes with the same worst figures as so-7 (Via1 to Via3 at 0.04 of the limit,
worst strap 0.43), and the static drop is 0.33% on VDD and 0.43% on VSS (0.33% and
0.42% in so-7).

What is left
~~~~~~~~~~~~

The item stays pending. The best figure is ck-5's single piece of 0.28 um on the
``clk`` port's route, and with the port buffers at their pins (ck-6) both port
routes narrow for 0.28 um. What limits it is the two port buffers at adjacent pins.
With ``pclk``'s buffer west of its pin in the row's orientation and ``clk``'s
mirrored east of its pin, both inputs would lie over their pins without an overlap
(x = 1322.1 to 1334.1 um and 1334.7 to 1346.7 um). That was not run. Jog corners
beside a column, as on the third net of ck-6, are still the router's choice.

Not checked: the sign-off's DRC and LVS of the reshaped Metal3 landings (they have
the outline of the Metal2 and Metal4 landings of the same arrays, which so-7's DRC
passed), the rest of the sign-off, the views, the pictures and the intake. ck-4 to
ck-6 started from the release 1.0 build and did not include the other changes made beside
them. The flow as left is ck-6's without the trunk script's port buffer placement,
and the keep-out now also holds the port buffers firm while the other cells are
legalized, which was run through the clock tree stage only.

Release 1.1 layout
------------------

On the release 1.1 layout (commit 38d48a9), which carries ck-5's geometry, the port
buffers of both clocks at their pins and the balanced tree, ``make clock-wires``
(now ``flow/check_clock_wires.tcl`` in the layout tool, which gives the same report as
the former script on so-7's DEF) leaves 2 segments on 1 net::

  check_clock_wires: 5192 clock nets, 2040 above the leaf level, 24221 wire segments of 261.3 mm, 8189 tapered within 2.0 um of a pin, 0.5 um narrow elsewhere
  clknet_0_pclk_branch_1: 0.200 um wide for 0.29 um on Metal3 at (548.54, 668.45), 70.20 um from a pin
  clknet_0_pclk_branch_1: 0.200 um wide for 0.23 um on Metal3 at (548.51, 668.54), 70.21 um from a pin

Both lie at one via of the ``pclk`` branch net, 0.6 um west of the VSS rail stack
under the TopMetal1 strap at x = 550.76 um, beside the Metal1 rail at y = 668.84 um.
No route from either clock port narrows any more. A trial reroute of the net in the
ECO stage drew the same via, so the item stays open at 2 segments and 0.52 um on 1
of 2,040 nets, against 11 segments and 32.4 um on 6 nets in 1.0.

ck-7: a metal-only ECO on release 1.1 (release 1.2)
---------------------------------------------------

Reading the net's routing statement in the release 1.1 DEF shows that the two
pieces are not at a via. They are the corner of a Metal3 jog. The net runs east on
Metal3 at y = 668.64 um, steps down at x = 548.64 um to y = 667.80 um and goes on
east to its Metal4 via at x = 555.84 um::

  NEW Metal3 ( 486720 668640 ) ( 548615 * )
  NEW Metal3 TAPER ( 548615 668640 ) ( 548640 * )
  NEW Metal3 TAPER ( 548640 668550 ) ( * 668640 )
  NEW Metal3 ( 548640 667800 ) ( * 668550 )
  NEW Metal3 ( 548640 667800 ) ( 555840 * )

The step passes the VSS rail stack under the TopMetal1 strap at x = 550.76 um. The
stack's Metal3 landing covers x = 549.225 to 552.295 um and y = 668.915 to
669.205 um, over the cell rail. A 0.4 um wire at the upper track reaches
y = 668.84 um, 0.075 um below the landing, so the upper wire must end 0.42 um west
of it, and its corner at x = 548.64 um came within 0.385 um. The router kept the
default spacing by drawing the last 0.025 um of the upper wire and 0.09 um of the
step at 0.2 um (``TAPER``). The step cannot go far west either, because another
net's Via2 and Via3 at (547.68, 667.38) um have a Metal3 pad 0.115 um below the
lower wire. The doubled spacing from both leaves x = 548.43 to 548.61 um for the
step's centre.

The fix is a metal-only ECO on the release 1.1 database (``eco/``, ``make
metal-eco``), run ck-7 at commit 8fb17c7 on a build of release 1.1 whose final DEF
has release 1.1's checksum. ``eco/release_1_2.tcl`` takes the five paths out and puts in three at
double width, with the step at x = 548.52 um, 0.505 um from the landing and 0.495 um
from the pad::

  NEW Metal3 ( 486720 668640 ) ( 548520 * )
  NEW Metal3 ( 548520 667800 ) ( * 668640 )
  NEW Metal3 ( 548520 667800 ) ( 555840 * )

Both vias at the step's ends stay, so the ECO changes Metal3 only. The script
draws every path of the net again with the net's rule and compares the written
wiring with its list. Only this net's statement differs between the two final
DEFs. Before the sign-off, the kit's DRC deck was run on a 60 x 60 um window round
the spot, cut from both GDS files. Both windows gave the same markers, all of them
cut cells at the window's edge.

==================================  ==============================  ============================
Figure                              Release 1.1 (so-8, 38d48a9)     Release 1.2 (ck-7)
==================================  ==============================  ============================
Clock wire check                    2 segments on 1 net, 0.52 um    pass, no segment
Wire segments above the leaf level  24,221 (261.3 mm)               24,219 (261.3 mm)
Frozen check against release 1.1    (the start)                     21 of 21, 1 net rerouted
==================================  ==============================  ============================

The frozen check (``signoff run signoff/olenek_rf_eco.toml --only frozen,lock``)
passed 21 of 21 items with 1 net rerouted. The release 1.2 runs so-9 and so-10 give
the same clock wire report on their own builds, and the sign-off's routing, DRC and
LVS pass on the new wiring (``runs/release.rst``).

Release 1.3
-----------

Release 1.3 is a new layout, and its flow keeps the rule on its own, so no metal-only
ECO is needed. The clock cells of the upper levels are moved out of the rail stack
columns as before, and the spare clusters, which are fixed before the tree, keep
1 um clear of the columns too. Eight clock cells found no free place beside their
column and stay in it; the check shows no narrowed wire at them. Commit 51e23c2 keeps
the place of such a cell taken, so that a cell moved out of another column cannot land
on it. ``make clock-wires`` on so-11's layout::

  check_clock_wires: 5101 clock nets, 1871 above the leaf level, 24122 wire segments of 267.7 mm, 8112 tapered within 2.0 um of a pin, 0.0 um narrow elsewhere
  check_clock_wires: PASS

Release 1.4
-----------

The ECO of release 1.4 touches no clock net: the clock gates' enable pins move, their
clock pins do not, and the frozen check finds the clock tree equal to release 1.3's.
The clock wire check on the ECO's layout (so-12) reads 1,871 nets above the leaf level
with no narrow segment, as release 1.3.
