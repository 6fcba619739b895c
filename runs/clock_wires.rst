Clock wires above the leaf level
================================

Every clock net above the leaf level carries the rule ``clock_double``, twice the
width and spacing of each layer, and ``scripts/check_clock_wires.py`` measures each
of its segments on the final DEF (``make clock-wires``). The router may narrow a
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
