Release 1.7 narrow derivative
=============================

Release 1.7 lays out the block a second time, in an outline of 1.2 to 1 at the same
die area (``OUTLINE=narrow``, the specification's section Narrow derivative). The
first layouts, nr-1 to nr-5, placed release 1.6's netlist; nr-6 and the release
layout, nr-7, place release 1.7's netlist, with the mends of ``runs/crossing_1.7.rst``
and ``runs/refresh_1.7.rst``; nr-7 also has the flow's enable reserve held at the
enables alone (``runs/release.rst``). The first two layouts, nr-1 and nr-2, were built from commit
9e455ff. Setup figures are
at the slow corner with OCV and the 0.215 ns uncertainty, hold figures at the fast
corner, and the reserve is the 0.5 ns setup reserve of the metal-change units and the
clock-gate enables.

Outline
-------

541 rows of 5,139 sites give a core of 2,466.72 x 2,044.98 um and a die of 2,486.88 x
2,067.66 um (5,142,022 um2, 1.203 to 1) at 53.3% utilization. The macro array keeps its
two columns of eight rows, now at x = 490.56 and 1,293.60 um, so the channels grow from
158.4 to 212.3 um nominal and the west and east strips shrink from 625.2 to 480.5 um.

Back-to-back gap
^^^^^^^^^^^^^^^^

The floorplan of 9e455ff snapped each macro row to the 3.78 um cell row grid on its own.
On the narrow outline row 4 rounded up and row 3 down, and ``make check-floorplan``
stopped on it::

  back-to-back rows 3 and 4 are 6.7 um apart, not about 10 um

Row 4 stood at y = 918.54 um, which left channel 3 at 214.6 um. Commit c41191f moves
the lower row of a back-to-back pair down by whole cell rows until the pair is 10 um
apart. Row 4 now stands one cell row lower, at 914.76 um, every gap is 10.45 um, and
channel 3 is 210.8 um like channels 1 and 4 (channel 2 keeps 214.6 um). The default
floorplan comes out as before, since its gaps were all 10.45 um. nr-1 and nr-2 were laid
out on the old floorplan, so their figures below carry the 6.7 um gap.

Grid
^^^^

The plan's 32 strap pairs at 77.72 um are under the 80 um that the grid generator takes
for 20 um straps at 20 um spacing, and the first narrow run stopped at the grid stage
with that error. The grid stage now takes the largest pair count whose pitch is
accepted, 15 pairs in each half width at 82.90 um, 30 in all (release 1.6: 34 at
81.66 um, unchanged). The plan expected one more rail stack column in every channel. The
Via1 stacks of the final DEFs give 36 strap columns across the macro array in every
channel on both outlines. The TopMetal2 straps start at 46 um, so the taps are 30 um
deep on both edges::

  grid: TopMetal1 pitch 82.90 um, offset 11.34 um
  grid: taps 30.00 um deep on the south edge, 30.00 um on the north edge
  grid: VDD tap 1 on the south edge at x = 601.72 um
  grid: VSS tap 1 on the south edge at x = 641.72 um

Runs
----

=====================  ========  ====  =====================  ======  ===========  ==========  =========
Run                    Commit    Seed  Overflow (tracks)      Routed  Hold cells   Setup (ns)  Hold (ns)
                                       first, repair, final   DRC     (at macros)
=====================  ========  ====  =====================  ======  ===========  ==========  =========
nr-1                   9e455ff   1     717, 919, 889          0       3,098 (280)  +0.121      +0.077
nr-2                   9e455ff   3     1,343, 1,347, 1,233    -       1,714 (242)  -           -
release 1.6 (so-19)    8e49a56   1     1,700, 1,969, 1,949    0       2,743 (226)  +0.217      +0.085
=====================  ========  ====  =====================  ======  ===========  ==========  =========

The setup and hold of nr-1 are the sign-off's slack item (run with ``--only
slack,electrical``, both items PASS). Its worst setup path is the merge into bank 11's
``B_DIN[0]`` from ``read_word[2]``, and its worst hold is an APB register from
``pwdata[25]``. The clock wire rule found 0 faults. A dash marks a figure that was not
taken.

After the global route's repair nr-1 keeps most of its overflow in the column gap, beside
rows 3 and 4 and row 7, and in the vertical tracks at the east end of channel 4. The
channels themselves carry far less than on release 1.6:

================  ===========  =====
Region            Release 1.6  nr-1
================  ===========  =====
channel 1         42           11
channel 2         476          7
channel 3         92           49
channel 4         931          216
column gap        280          581
east strip        77           25
south strip       57           17
west strip        7            1
over macros       7            12
all               1,969        919
================  ===========  =====

Macro lead
^^^^^^^^^^

``make macro-lead`` on nr-1 measured the lead at 0.79 to 0.94 ns at the slow corner and
0.33 to 0.39 ns at the fast one. Over the sixteen macros the merge kept +0.060 ns (bank
11), the falling-edge launch +0.249 ns (bank 15), the read +0.426 ns (bank 11) and the
hold at the macro inputs 0.25 ns. The lead, the launch, the read and the hold stay within
the bounds of the specification's section on hold and clock skew at the macros.

Budget against release 1.6
--------------------------

``make speed-budget BUDGET_AGAINST=build/flow`` timed nr-1 (layout A) and release 1.6's
layout (layout B) at the same constraints. No endpoint is below zero, and two are under
the reserve. The classes that the longer reach from the south strip touches::

  class                       below 0 below reserve    worst layout B  worst endpoint
  event control to the banks        0             0    0.177    1.256  u_bank[0].drop[1]$_DFF_PP0_/D from u_event_ctrl.flush_valid[1]$_DFF_PP0_/Q (bist_slow)
  BIST broadcast                    0             0    1.279    1.012  u_bank[3].bist_clear$_DFF_N_/D from u_mbist.mbist_clear$_DFF_NP0_/Q (slow)
  BIST fail gather                  0             0 over 1.5
  scan heads                        0             0    1.320        -  u_bank[7].b_tag[10]$_DFF_N_/SCD from scan_in[5] (shift_slow)

By bank (worst slack, A against B)::

           event control      BIST broadcast    BIST fail gather          scan heads
  bank         A       B           A       B           A       B           A       B
  0        0.177   0.695       1.375       -           -       -           -       -
  3        0.929   0.944       1.279   1.012           -       -       1.486   0.952
  7        0.908   1.292       1.397       -           -       -       1.320   0.660

Event control to the banks lost most, at bank 0 in the north row (+0.177 against
+0.695 ns). The BIST broadcast keeps over 1.2 ns and the fail gather over 1.5 ns. The
scan heads gained on this draw, with bank 7 at +1.320 against +0.660 ns.

Reserve
-------

``make unit-reserve`` on nr-1 failed on two endpoints, the same two that the budget
report lists under the reserve::

  unit_reserve u_event_ctrl    1376 registers, worst setup 0.493 ns, reserve 0.500 ns: FAIL
  unit_reserve gate u_bank[0].g_plane[3].g_entry[0].u_gate.u_cell/GATE: setup 0.477 ns, FAIL

The enable is driven from ``u_event_ctrl.flush_valid[1]`` in the BIST mode, and the event
control register is ``in_valid[2]`` from ``hit_valid[2]``. The ECO stage had repaired
both to the reserve, and the reroute after the repair took up to 23 ps from them. From
c41191f the ECO stage repairs the reserved endpoints to 0.54 ns on the narrow layout
(``flow/outline_narrow_route.tcl``), 40 ps past the reserve, and the default outline
kept its repair to 0.5 ns. From commit 5fd4f26 both outlines repair to 0.54 ns
(``flow/route_settings.tcl``), and the reserve is held at the enables alone, not at the
registers behind them (review finding L1).

Earlier layouts
---------------

nr-1 and nr-2 predate the floorplan fix and the ECO margin. Only the slack and electrical
items of the sign-off ran on nr-1; nr-3 had the slack, electrical, power and ir groups
(nso-3) and an intake whose pin check failed on release 1.6's bands (nin-1). The whole
sign-off, the release run and the intake ran on nr-6 (below).

Release layout
--------------

Runs nr-3 to nr-5 are the narrow layout at commit c41191f, with the 10 um back-to-back
gaps and the ECO's reserve margin, placement seeds 1 to 3, on release 1.6's netlist.
The flow's figures of the three draws:

=====  ====  =========================  ===========  ===========  ============  ============
Run    Seed  Overflow first, repaired,  Setup slow   Hold fast    Shift setup   Hold cells
             final (tracks)             (ns)         (ns)         (ns)          (at macros)
=====  ====  =========================  ===========  ===========  ============  ============
nr-3   1     717, 735, 700              +0.236       +0.085       +0.595        2,475 (225)
nr-4   2     -, -, 1,631                +0.030       +0.060       +0.572        2,786 (272)
nr-5   3     -, -, 2,252                -0.013       +0.046       +0.691        2,423 (237)
nr-6   1     400, 378, 378              +0.256       +0.056       +0.718        1,692 (265)
nr-7   1     400, 433, 422              +0.200       +0.059       +0.634        1,086 (276)
=====  ====  =========================  ===========  ===========  ============  ============

The mean final overflow of nr-3 to nr-5 is 1,528 tracks against 2,440 for release
1.6's three draws. nr-5 ends its flow 13 ps short of setup at the slow corner, so the
margins of the narrow outline depend on the draw, as those of release 1.6 did.

nr-3 by region after the repair: channel 1 1 track, channel 2 10, channel 3 110,
channel 4 52, column gap 508, east strip 23, south strip 22, over the macros 9. The
channels hold 173 of its 735 tracks, so the cause that the congestion record gives
for release 1.6 (bank logic that does not fit its channel) holds: with 34% taller
channels the overflow left them. Most of what remains lies in the 100 um column gap
beside macro rows 3 to 5, where the clock root and spines stand, and beside row 7,
where the trunk runs to the south strip.

nr-6 was the first layout of release 1.7's netlist (the crossing, APB and refresh
changes of ``runs/crossing_1.7.rst`` and ``runs/refresh_1.7.rst``), laid out at commit
148e142, seed 1, final DEF 4ef27084bc84, and signed in so-21 at commit 5de7f23. Its
global route ended 378 tracks over the adjusted capacity: channel 1 1, channel 2 15,
channel 3 13, channel 4 59, column gap 253, east strip 20, over the macros 17.

nr-7 is the release layout: the same netlist at commit 5fd4f26, whose repairs hold the
clock-gate enables' setup reserve at the enables alone (``runs/release.rst``, review
finding L1), seed 1, final DEF da24dcafb001. It was built in a trial folder from nr-6's
placement and again from nothing in the clean clone of the release commit ae9c026
(so-23), with the same DEF. Its global route ends 422 tracks over the adjusted
capacity: channel 1 1, channel 2 5, channel 3 7, channel 4 68, column gap 323, east
strip 16, over the macros 2. Against nr-6 it has 606 fewer hold cells; its overflow is
44 tracks higher, all of it in the column gap. The ECO stage counts 60 rail stack
columns crossed by clock wires (68 on the default outline), and the clock stage moved
cells out of 64 stack columns (70). Its congestion picture is
``doc/images/olenek_rf_narrow_congestion.png`` and its routed picture
``doc/images/olenek_rf_narrow_routed.png``.

Sign-off figures of nr-7 (so-23, ``runs/release.rst``), against the default outline
of the same commit (so-22) and nr-6 (so-21):

============================  ==================  ==================  ==================
Figure                        Narrow, nr-7        Default, ly-4       Narrow, nr-6
============================  ==================  ==================  ==================
Setup, func and bist, slow    +0.276 ns           +0.146 ns           +0.354 ns
Setup, shift, slow            +0.598 ns           +0.710 ns           +0.691 ns
Hold, fast                    +0.050 ns           +0.051 ns           +0.059 ns
Power at the workload         125.39 mW           128.98 mW           125.58 mW
Clock power                   33.98 mW            36.58 mW            33.98 mW
Drop, worst rail              0.447% (5.36 mV)    0.440% (5.28 mV)    0.447% (5.37 mV)
Cell area, placed             1,632,396 um2       1,660,020 um2       1,648,098 um2
Wire length                   5.976 m             6.272 m             5.996 m
Hold cells                    1,086               1,931               1,692
Overflow, final               422 tracks          2,469 tracks        378 tracks
============================  ==================  ==================  ==================

``make OUTLINE=narrow speed-budget BUDGET_AGAINST=build/flow`` on so-23's build times
nr-7 against the default outline's layout of the same commit by class
(``runs/speed_budget_narrow_1.7.txt``): no class has an endpoint below zero or below
its reserve. Event control to the banks is worst at +0.438 ns (bank 2), the BIST
broadcast at +0.800 ns, the scan heads at +0.634 ns, and the merge into ``B_DIN`` at
+0.287 ns in the BIST mode (bank 10), at flow extraction, against +0.323 ns on the
default outline; on nr-6 that merge kept +0.038 ns (bank 6). ``make OUTLINE=narrow
macro-lead`` measures a lead of 0.796 to 0.903 ns at the slow corner and 0.338 to
0.393 ns at the fast one, with the worst merge +0.287 ns, launch +0.343, read +0.437
and hold at the macro inputs +0.241, and ``make OUTLINE=narrow clock-report`` a
register skew of 0.519 ns at the slow corner and 0.303 ns at the fast one (0.408 and
0.171 ns on the default outline).

so-23 (``make OUTLINE=narrow signoff-outline`` in a clean clone of ae9c026) rebuilt
nr-7 with the same final DEF and ended in SIGNOFF PASS (31 passed; not applicable:
frozen, levels, faults), DRC 3 of 3 and LVS 10 of 10 among them, and every own check
passed. The unit reserve passes: event control keeps +0.611 ns, the counters +0.771,
BIST +0.679, and the worst clock-gate enable +0.643 ns. The release run rl-24
(``signoff run signoff/olenek_rf_narrow.toml --release``) ends in SIGNOFF PASS, 31 passed. The intake of
``views/narrow`` (rl-26) passes every item, its pins in the derivative's own bands,
the eight taps read from the abstract, and every port's slack on the timing models
within 10 ps of the flat block (the worst -4.0 ps, ``trig_word[42]`` setup at the slow
corner); ``make OUTLINE=narrow intake-fails`` fails as it must. The derivative is
signed off with release 1.7.

so-21 (``make OUTLINE=narrow signoff-outline`` in a clean clone of 5de7f23) had rebuilt
nr-6 and ended in SIGNOFF PASS, with every own check passing (``make gate-sim-fails``
after a run of its own, so-21b), the worst enable +0.581 ns, and rl-20 and rl-22 passed
on it; it waited for the default outline of that commit, whose enable reserve was
short.
