Release 1.7 narrow derivative
=============================

Release 1.7 lays out release 1.6's netlist a second time, in an outline of 1.2 to 1 at
the same die area (``OUTLINE=narrow``, the specification's section Narrow derivative).
The first two layouts, nr-1 and nr-2, were built from commit 9e455ff. Setup figures are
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
keeps its repair to 0.5 ns.

Not yet checked
---------------

nr-1 and nr-2 predate the floorplan fix and the ECO margin. Only the slack and electrical
items of the sign-off ran on nr-1, so the drop, EM, power, DRC, LVS, views and the
other items are left to the release layout. The third placement draw is not in this
revision.

Release layout
--------------

Run nr-3 is the narrow layout at commit c41191f, with the 10 um back-to-back gaps and
the ECO's reserve margin, placement seed 1; nr-4 and nr-5 are the same flow at seeds 2
and 3. The flow's figures of the three draws:

=====  ====  =========================  ===========  ===========  ============  ============
Run    Seed  Overflow first, repaired,  Setup slow   Hold fast    Shift setup   Hold cells
             final (tracks)             (ns)         (ns)         (ns)          (at macros)
=====  ====  =========================  ===========  ===========  ============  ============
nr-3   1     717, 735, 700              +0.236       +0.085       +0.595        2,475 (225)
nr-4   2     -, -, 1,631                +0.030       +0.060       +0.572        2,786 (272)
nr-5   3     -, -, 2,252                -0.013       +0.046       +0.691        2,423 (237)
=====  ====  =========================  ===========  ===========  ============  ============

The mean final overflow is 1,528 tracks against 2,440 for release 1.6's three draws,
and the mean hold cell count 2,561 against 2,743 for release 1.6's one. nr-5 ends its
flow 13 ps short of setup at the slow corner, so the margins of the narrow outline
still depend on the draw, as those of release 1.6 did.

nr-3 by region after the repair: channel 1 1 track, channel 2 10, channel 3 110,
channel 4 52, column gap 508, east strip 23, south strip 22, over the macros 9. The
channels now hold 173 of its 735 tracks, so the cause that the congestion record gives
for release 1.6 (bank logic that does not fit its channel) holds: with 34% taller
channels the overflow left them. Most of what remains lies in the 100 um column gap
beside macro rows 3 to 5, where the clock root and spines stand, and beside row 7, where
the trunk runs to the south strip. The ECO stage counts 60 rail stack columns crossed by
clock wires against 68 on release 1.6, and the clock stage moved cells out of 64 stack
columns against 70. The congestion picture of nr-3 is
``doc/images/olenek_rf_narrow_congestion.png``.

A sign-off run of nr-3 with ``--only slack,electrical,power,ir`` (nso-3) passed every
item of the four groups::

    figures: power_mw=126.46 period_ns=6.25 setup_slack_ns=0.3009 hold_slack_ns=0.083227
    setup/func/slow_1p08V_125C 0.3009 ns, u_bank[13].read_word[27] to u_bank[13].u_sram.u_macro/B_DIN[0]
    setup/shift/slow_1p08V_125C 0.59318 ns, scan_in[5] to bank 7

On that run the drop is 0.413% on VSS (4.96 mV) and 0.386% on VDD, the supply EM 0.42
of the DC limit (Metal5 strap at the north VDD tap), both below release 1.6's 0.449% and
0.44 and below the plan's estimate of 0.53% and 0.50, which assumed 32 strap pairs.
``make unit-reserve`` on nr-3 passes: event control +0.848 ns, counters +0.747, BIST
+0.640, the worst clock-gate enable +0.606. The floorplan and scan check passes on nr-3
and fails on both bad inputs. The routed picture is
``doc/images/olenek_rf_narrow_routed.png``.

The views of nr-3 (final DEF a4048154a65c) were built by ``make OUTLINE=narrow views``
and committed in ``views/narrow``. Their intake (run nin-1, ``make OUTLINE=narrow
intake``) passes the obstructions, the taps read from the abstract (8 of 8), the
straps, the routing round the block and the timing of every port in all three modes at
both corners (worst -21.2 ps, ``rst_n`` setup at the fast corner, pessimistic), but
fails its pin check::

    intake pins: 357 signal pins, west 183, east 65, south 109, north 0; bist_done at south 0.277,
    scan and BIST belong at south 0.30 to 0.46; ... clk at south 0.479, clocks and resets belong
    at south 0.48 to 0.52; hit_data[16] at west 0.544, hit lanes u belong at west 0.55 to 0.95; 32 more: FAIL

The pin check holds each group to bands given as fractions of its edge, set from
release 1.6's pins. The derivative's pins keep their edge and order but not those
fractions (the south pins move with the macro array, the west pins with the macro
rows), so 37 pins fall outside the bands. The bands have to be read from each
outline's own pin table, as the taps now are; that was not done, and the intake of the
derivative stays open.

Not run on the derivative: ``make signoff`` (DRC, LVS, antennas, equivalence, crossings,
the bench on the final netlist and every other group), ``--release``, ``make handoff``
and ``make intake-fails``, and the near-margin
correlation. ``make OUTLINE=narrow macro-lead`` on nr-3 measures a lead of 0.798 to
0.942 ns at the slow corner and 0.342 to 0.399 ns at the fast one, within the
specification's bounds, with the worst merge +0.172 ns, launch +0.441, read +0.617 and
hold at the macro inputs +0.235 (flow extraction). ``make
spares`` (147 clusters, 3,234 spare cells, PASS) and ``make clock-wires`` (2,261 clock
nets above the leaf level, PASS) ran on nr-3. With the sign-off and release runs
missing, the derivative is not signed off.
