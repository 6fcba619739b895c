Intake of the hand-off views
============================

``make intake`` plays the ASIC top's part. It builds a trial top around the block
from the views alone (the kit's technology LEF, the block's abstract and its timing
models), routes it, and times the models with the port budgets of each mode. The
routed block's own timing at the same corner and with the same budgets is the
reference for every port. The run below is on the closing layout, that of sign-off
run so-7 (commit 69e8cf0), with the views built from its ``final.odb``. The two faults
further down were found and mended on the so-6 views.

The trial top
-------------

The die is the block's outline with a margin of 60.48 um on every side, a whole
number of Metal1 to Metal5 pitches, so the block's pins keep to the top's tracks.
Each signal pin gets a top port on the die edge that it faces, on its own layer and
straight across the margin. Four more nets cross the die over the block's centre
(west to east on Metal3 and Metal5, south to north on Metal2 and Metal4), so the
router has every reason to cut across the block if the obstructions let it. A VDD and
a VSS strap on TopMetal2 are drawn at each tap centre that the integration notes
give, from the die edge over the tap's depth. The router then routes Metal2 to
Metal5 and reports its markers.

The pin check reads the abstract itself: each signal pin on the edge and layer of
its interface (Metal3 on the west and east, Metal2 on the south), inside the
fraction of the edge that the integration notes give, and 183, 65, 109 and 0 pins on
the west, east, south and north edges. The obstruction check asks that Metal1 to
Metal5 and TopMetal1 be blocked over the whole outline, and that TopMetal2 be blocked
everywhere except the taps. The wire check reads the routed DEF and fails any net with
wire deeper inside the block than its pins reach (0.72 um).

Timing
------

Each mode is timed at the slow and fast corners, setup and hold, on both sides. At
the top the clocks, uncertainties, budgets, driver and loads come from the
specification's limits, and the exceptions and mode pins from the committed SDC of
the mode wherever they name only ports and clocks. A budget counts from the clock's
arrival at the block's reference register, which lies inside the model, so the top
adds that arrival to each budget. The intake takes it from the routed block's run.

===========  =====================  =====================
Corner       ``clk``, early / late  ``pclk``, early / late
===========  =====================  =====================
slow         2.207 / 2.439 ns       1.494 / 1.652 ns
fast         0.988 / 1.092 ns       0.666 / 0.736 ns
===========  =====================  =====================

A port passes when the model's slack lies within 10 ps of the routed block's, or when
the difference falls in one of the listed causes with its range. An arc missing from
the model leaves that port unconstrained, which never passes.

Two faults found and mended
---------------------------

The first trial top ended with 8 router markers, one short at each tap. The abstract
blocked TopMetal2 over the whole outline, taps included, so every top strap that
reached a tap overlapped the obstruction. ``flow/views.tcl`` now redraws the
TopMetal2 obstruction as nine strips round the eight taps, and the route is clean.

The first timing comparison put the outputs 0.10 to 0.17 ns optimistic for setup and
for hold alike. The model writer leaves the clock-to-output arcs at nominal delay,
while its setup and hold arcs carry the 5% derate. Since every cell and wire on such
a path is derated alike, ``flow/views_corner.tcl`` scales the late tables by 1.05 and
the early ones by 0.95. The outputs now read slightly pessimistic.

=====================  ====================  ====================
Port, func, slow       Model minus flat,     Model minus flat,
                       before (setup/hold)   after (setup/hold)
=====================  ====================  ====================
``trig_word[11]``      +0.102 / +0.105 ns    -0.044 / -0.040 ns
``scan_out[4]``        +0.171 / +0.168 ns    -0.044 / -0.037 ns
TopMetal2 markers      8                     0
=====================  ====================  ====================

Result
------

::

  intake pins: 357 signal pins, west 183, east 65, south 109, north 0: pass
  intake obstructions: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 blocked over the whole outline, TopMetal2 blocked except the taps: pass
  intake taps: 8 of 8 taps where the integration notes put them: pass
  intake straps: 8 of 8 taps on a TopMetal2 strap of their own net: pass
  intake routing: 357 block pins to ports on their die edges and 4 nets across, 361 nets, 0 unrouted, 0 markers: pass
  intake over the block: 361 routed nets, 0 with wire over the block deeper than 0.72 um: pass
  intake timing func slow_1p08V_125C: 355 ports, worst difference within 10 ps -8.8 ps (pwrite hold), 239 listed, 6 unlisted over 10 ps, 0 ports on one side only: FAIL
  intake timing func fast_1p32V_m40C: 355 ports, worst difference within 10 ps +7.5 ps (hit_bx[7] hold), 244 listed, 0 unlisted over 10 ps, 0 ports on one side only: pass
  intake timing bist slow_1p08V_125C: 355 ports, worst difference within 10 ps -8.8 ps (pwrite hold), 239 listed, 6 unlisted over 10 ps, 0 ports on one side only: FAIL
  intake timing bist fast_1p32V_m40C: 355 ports, worst difference within 10 ps +7.5 ps (hit_bx[7] hold), 244 listed, 0 unlisted over 10 ps, 0 ports on one side only: pass
  intake timing shift slow_1p08V_125C: 355 ports, worst difference within 10 ps -8.8 ps (pwrite hold), 178 listed, 6 unlisted over 10 ps, 0 ports on one side only: FAIL
  intake timing shift fast_1p32V_m40C: 355 ports, worst difference within 10 ps -8.9 ps (trig_word[60] setup), 178 listed, 0 unlisted over 10 ps, 0 ports on one side only: pass
  intake: FAIL

The abstract passes every check, and the trial top routes clean. The timing fails at
the slow corner in all three modes on the same six port checks, which lie just
outside the ranges that ``scripts/intake.py`` gives their causes:

::

  func slow_1p08V_125C setup hit_bx[10]: flat 2.487784, model 2.435298, NOT LISTED
  func slow_1p08V_125C hold hit_bx[10]: flat 0.647608, model 0.722044, NOT LISTED
  func slow_1p08V_125C hold hit_bx[11]: flat 1.026724, model 1.095005, NOT LISTED
  func slow_1p08V_125C setup hit_bx[5]: flat 2.249495, model 2.201998, NOT LISTED
  func slow_1p08V_125C hold hit_bx[5]: flat 0.839036, model 0.904198, NOT LISTED
  func slow_1p08V_125C setup scan_out[5]: flat 2.089606, model 1.926060, NOT LISTED

The ``hit_bx`` setup differences reach -52 ps against a listed floor of -40 ps, the
hold differences +74 ps against a ceiling of +60 ps, and ``scan_out[5]`` reads
-164 ps against the outputs' floor of -160 ps. Each has the sign of its cause and
lies within 14 ps of its range. The ranges were set on the so-6 views, and the
designed clock tree moved the clock arrivals under them (the reference register's
late arrival at the slow corner went from 2.288 to 2.439 ns). We have not checked
that this accounts for the extra 4 to 14 ps, and the ranges were not widened, so the
intake of the closing views stands at FAIL until they are reviewed.

Every input except ``hit_bx`` and the two resets agrees within 10 ps in every mode
and corner. The 1,340 differences over 10 ps (1,322 listed, 18 not) fall into the
causes below, all of them setup or hold at the ports named, over the three modes.

==========================  =====  ===================  ===================  ==========================================
Ports                       Count  Slow, model - flat   Fast, model - flat   Cause
==========================  =====  ===================  ===================  ==========================================
outputs on ``clk``          75     -0.164 to -0.013 ns  -0.068 to -0.016 ns  the routed block takes back the clock
                                                                             reconvergence pessimism between the
                                                                             output's register and the reference
                                                                             register, the model cannot
outputs on ``pclk``         35     -0.082 to -0.076 ns  -0.037 to -0.034 ns  as above
``hit_bx``                  12     setup -0.052 to      setup -0.032 to      a 0.18 pF port net, which the model gives
                                   -0.011, hold +0.015  -0.011, hold +0.016  the pin as one capacitance, so the top's
                                   to +0.074 ns         to +0.035 ns         driver is slower than with the routed RC
``rst_n``, ``presetn``      2      +1.457 to +2.421 ns  +0.661 to +1.028 ns  the assertion bound ignores clock latency,
(setup, func and bist)                                                       but the model's recovery arcs hold the
                                                                             capture latency inside
==========================  =====  ===================  ===================  ==========================================

Only the last two read optimistic at the top. The ``hit_bx`` hold slack is at least
0.11 ns at the fast corner and 0.59 ns at the slow one, against differences of 35 and
74 ps, so these are harmless. The reset bound is not. A top that times ``rst_n`` and
``presetn`` on the model must tighten their 7.142 ns bound by the clock arrival at the
synchronizers (2.42 ns and 1.46 ns at the slow corner), or time the resets on the
netlist with its SPEF.

Damaged views
-------------

``make intake-fails`` runs the intake twice on copies of the views. With ``hit_eoe``
moved 400 um north along the west edge, the pin check fails on it
(``hit_eoe at west 0.669, hit control belong at west 0.45 to 0.55: FAIL``) and the
intake ends in FAIL. With the ``setup_rising`` arc of ``hit_eoe`` taken out of the
slow and fast models, its setup slack reads unconstrained (``flat 2.042661, model
INF, NOT LISTED`` at the slow corner), every timing line fails, the fast ones included,
and the intake ends in FAIL. Note that on the so-7 views the slow timing lines fail
on the undamaged copy as well, so in the moved pin's run only the pin line tells the
damage apart, and in the missing arc's run the fast lines and the ``hit_eoe`` rows do.
``make intake-fails`` passed.

Determinism
-----------

On the so-6 layout, three builds of the views from the same ``final.odb``, two with
one thread a session and one with three, gave the same LEF, Liberty, SDC, SPEF and
netlist byte for byte, and ``signoff run --only rebuilt`` passed its 7 items on the
committed copies. Neither was repeated on the so-7 views. The views that this intake
read are equal byte for byte to the committed ones in ``views/``.

Not checked
-----------

The abstract is not compared with the GDS here (the sign-off command's ``lef`` check
does that at the top). The trial top has no cells, so the antenna figures of the
abstract and the top's own antenna repair are not tried. The model's own tables are
not held against circuit simulation, and the typical corner is timed by neither side.
The reference timing uses the views' SPEF, the same extraction as the models, not the
sign-off command's parasitics. Paths inside the block in bist and shift mode stay the
block's own sign-off, since the model holds only the functional arcs.
