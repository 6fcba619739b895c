Global routing congestion
=========================

Detailed routing of the layout of so-4 to so-6 is clean, but global routing ends
2,478 tracks over its adjusted capacity (0.65 of Metal2, 0.5 of Metal3 and 0.15 of
Metal4 and Metal5 held back for pin access). The runs below look for the cause and try
to remove it without growing the frozen outline and without relaxing the adjustments.
Each run changes one setting against the run that it names, and is judged at global
route with ``make FLOW_DIR=... THREADS=4 grt``. Two runs went side by side with two
threads each, about four minutes a run from the floorplan. Overflow is the router's
final count after repair, hold mending and antenna repair, split by the floorplan
regions of ``flow/global_route.tcl``. Setup is at the slow corner and hold at the fast
corner, on global-route parasitics.

Cause
-----

``make congestion-picture`` draws the router's congestion report over the placed cells
and macros (``doc/images/olenek_rf_congestion.png`` holds the map of the kept run).
On the baseline the gcells over capacity sit in a block 200 um long at the east end of
every channel, against the west edge of the east strip, and in the column gap where it
passes the back-to-back rows. Channel 3, the channel of v banks 0 to 3, is by far the
worst::

  global route final: channel 3            586 of  4290 gcells (13.7%) over the adjusted capacity,   1365 tracks over
  global route final: column gap           243 of  3416 gcells ( 7.1%) over the adjusted capacity,    276 tracks over
  global route final: east strip           180 of 22616 gcells ( 0.8%) over the adjusted capacity,    346 tracks over
  [INFO GRT-9011] Tightest area (2116.8, 648.0) (2145.6, 676.8) um: 118% of what detailed routing can fill

Of the 2,478 tracks, 1,933 are horizontal and 545 vertical, and 1,705 of them are on
Metal3, the horizontal layer that keeps half its tracks for pin access. Metal5 is 23%
used. The nets named in the hot gcells of channel 3 are mostly the bank logic of v
banks 1 and 3 (``read_word``, ``scan_data``, ``w1_masks``, ``a_addr`` and ``b_addr``
of ``u_bank[9]`` and ``u_bank[11]``), buffer nets from timing repair, and the v road
finder, part of which the placer put inside the channel while bank logic spilled into
the east strip. Clock nets are about 8% of the names. The scan stitching and the BIST
broadcast hardly appear. Counting the nets whose pins lie on both sides of x = 2100 um
within the band of channel 3 gave 346, and 172 more that cross there on their way
between the channel and other rows. The channel is 158.4 um high, which gives about
22 horizontal tracks per gcell after the adjustments, and 18 to 20 in the columns of
gcells under the TopMetal1 straps, where the rail via stacks stand. The east mouth of
each channel therefore carries about as many wires as its tracks allow before any
local net of the dense bank logic there is routed.

Runs
----

g-0 is the baseline of so-6. g-1 sets 100 rounds for the router, which otherwise stops
once every edge over the adjusted capacity still has free tracks. A mouth blockage
holds the east end of each channel (a length into the channel, and a reach of 60 um
into the east strip unless said otherwise) to a share of the cell area during global
placement.

=====  ========================================  ======  =====  =====  =====  =====  =====  ======  ======  ======  =====
Run    Change                                    First   Final  Ch. 2  Ch. 3  Ch. 4  Gap    East    Setup   Setup   Hold
                                                                                                    before  after
=====  ========================================  ======  =====  =====  =====  =====  =====  ======  ======  ======  =====
g-0    none                                      1,979   2,478  239    1,365  149    276    346     +0.218  +0.545  +0.047
g-1    100 router rounds                         1,598   2,117  176    1,120  99     311    297     +0.028  +0.618  +0.059
g-2    placement density 0.50                    2,428   2,809  632    1,307  301    103    304     +0.202  +0.599  +0.063
g-3    routability-driven placement              1,888   2,007  119    1,215  114    215    226     +0.189  +0.649  +0.076
g-4    one site of padding each side             2,550   2,670  571    695    449    373    211     +0.420  +0.661  +0.080
g-5    mouth 150 um at 25%                       1,571   1,874  34     905    336    301    143     -0.043  +0.512  +0.046
g-6    g-5, routability-driven placement         1,613   1,476  14     418    238    659    80      +0.064  +0.266  +0.049
g-7    g-6, swelling capped at 0.75 density      1,607   1,606  4      454    216    785    108     +0.048  +0.466  +0.018
g-8    g-5, one site of padding each side        2,039   2,293  450    549    116    467    133     -0.058  +0.319  +0.068
g-9    g-5, no rows in the mouth                 2,020   2,031  10     588    670    478    16      +0.009  +0.469  +0.071
g-10   mouth 250 um at 15%                       2,006   1,760  12     610    261    662    148     -0.129  +0.021  +0.072
g-11   mouth 300 um at 40%                       2,844   3,208  107    946    566    989    290     -0.257  -0.660  +0.078
g-12   g-11, reach 120 um                        1,753   1,683  13     469    192    824    140     -0.296  +0.357  +0.001
g-13   mouth 100 um at 25%                       583     538    14     150    59     182    67      +0.219  +0.540  +0.079
g-14   mouth 60 um at 25%                        1,307   1,577  79     793    365    178    109     +0.021  +0.337  +0.060
g-15   mouth 100 um at 10%                       1,609   1,600  30     441    140    787    69      +0.017  +0.063  +0.069
g-16   mouth 120 um at 25%                       1,034   1,055  59     453    122    202    76      +0.083  +0.453  +0.052
g-17   g-13, placement seed 2                    971     1,036  23     557    104    209    98      -0.055  +0.513  +0.005
g-18   g-13, routability-driven placement        634     622    36     221    43     178    54      -0.011  +0.511  +0.076
g-19   g-13, reach 30 um                         1,885   2,440  652    1,117  171    147    209     +0.206  -0.021  +0.068
g-20   g-13, gap side 100 um at 25%              1,366   1,685  236    697    118    231    104     +0.137  +0.314  +0.058
g-21   g-20 at 40%                               1,499   1,492  100    295    102    633    81      -0.097  +0.635  +0.070
=====  ========================================  ======  =====  =====  =====  =====  =====  ======  ======  ======  =====

g-2 to g-4 ran without g-1's rounds, every later run with them. The rounds changed
nothing on g-5 and g-6 (the same figures with and without). g-9 removed the rows, and
with them the rail via stacks, from the last 100 um of each channel and 20 um into the
strip. That gave the mouths their horizontal tracks back but pushed the bank logic
west and overflowed channel 4 and the column gap instead. The same cut on g-7 ended at
2,398 tracks and -0.483 ns.

The mouth blockage is the one change that helped on every draw, but the figures move a
lot from one placement to the next: g-13 with another seed (g-17) ends at 1,036
tracks, and lengths of 60 and 120 um around it end at 1,577 and 1,055. A blockage at
25% keeps the mouth all but empty, since the placer does not fill a blocked area to
its limit. g-20 and g-21 added the same kind of blockage where each channel enters
the column gap from the west, where g-13 still overflows, and only moved the overflow
to other channels and the gap. Routability-driven placement swells cells where routes
crowd and packs the column gap, which then overflows, and it costs setup.

Kept
----

g-13 is kept: a mouth blockage of 100 um at 25% (``mouth_density``, ``mouth_length``
and ``mouth_reach`` in ``flow/settings.tcl``, the blockages in
``flow/global_place.tcl``) and 100 router rounds (``congestion_iterations`` in
``flow/route_settings.tcl``). It takes the overflow from 2,478 to 538 tracks, channel
3 from 1,365 to 150, and the tightest area from 118% to 97% of what detailed routing
can fill. No gcell is over by more than a few tracks, and setup and hold are kept::

  [INFO GRT-9010] 520 gcell edges exceed the adjusted capacity by 538 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (2188.8, 806.4) (2217.6, 835.2) um: 97% of what detailed routing can fill
  global route final: channel 3            142 of  4290 gcells ( 3.3%) over the adjusted capacity,    150 tracks over
  global route final: column gap           159 of  3416 gcells ( 4.7%) over the adjusted capacity,    182 tracks over
  global route before repair, slow: worst setup 0.219 ns, total negative 0.000 ns, worst hold 0.042 ns
  global route after repair, slow: worst setup 0.540 ns, total negative 0.000 ns, worst hold 0.275 ns
  global route after repair, fast: worst setup 2.443 ns, total negative 0.000 ns, worst hold 0.079 ns
  global route after repair, shift: worst setup 1.573 ns, worst hold 0.075 ns

The 538 tracks are 252 horizontal and 286 vertical, spread over 481 gcells, with
242 on Metal2, 204 on Metal3, 44 on Metal4 and 48 on Metal5. They lie at the west edge
of each mouth blockage, where the displaced bank logic gathers, in channel 3 west of
the column gap, and in the column gap where it passes the back-to-back rows.
``make check-floorplan`` passes on the kept placement.

Open
----

No run reached zero overflow, so detailed routing was not run on any of them, and the
layout of so-6 stays the signed-off one. Its DRC count and sign-off timing for the
kept settings are unknown until the overflow is gone. The router still falls back to
off-track Metal4 in its first route of the kept run, as in the baseline (GRT-9013,
Metal4 from 748,770 to 894,360 adjusted resources), so part of the capacity counted
above lies off the Metal4 tracks.

What remains is through traffic at the east mouths and in the column gap, and the
spread between draws (538 to 1,036 tracks for one setting) is larger than what a
further placement setting is likely to gain. The next step is to take traffic off the
mouths rather than cells out of them, for instance by keeping the v road finder out of
channel 3 with a region of its own, and to judge each change over three or more seeds.

Units out of the channels
-------------------------

The runs below start from the closing layout of release 1.0 (commit 69e8cf0, with the
designed clock tree and the ECO stage), at commit d837df0 with uncommitted changes.
Global routing of that layout ends 1,640 tracks over its adjusted capacity, 764 of
them in channel 3 and 437 in the column gap, against 64 to 109 in each of the other
channels. Each change was judged over three placement draws at global route
(``make FLOW_DIR=... THREADS=3 PLACEMENT_SEED=N grt``, two to three minutes a draw
from the floorplan). ``PLACEMENT_SEED`` in ``tools/tools.mk`` selects the draw, and
1, the placer's default, is the draw that the flow builds. The second and third draws
of the closing layout ran from a copy of commit d837df0 with only the seed added.

We first counted the cells of each unit in every channel. The netlist is flat, so each
unnamed logic cell was given the unit of the registers that it connects to. The
channels of the u view hold the logic of their own four banks and little else. Channel
3 also holds the event controller, the v road finder, the BIST controller and the
configuration crossing:

=======  ======  ====================================================================
Channel  Cells   Largest units
=======  ======  ====================================================================
1        6,125   banks 1, 3, 0 and 2 (1,565, 1,552, 1,295, 1,287), u road finder 56
3        6,378   banks 8 and 10 (1,336, 1,111), event controller 1,044, banks 11 and
                 9 (723, 693), v road finder 465, BIST 255, crossing 141
=======  ======  ====================================================================

The register ``input_masks`` of the u road finder lies east of the array, but 139 of
the 160 of the v road finder lay inside channels 3 and 4, with the window and majority
logic behind them. The event controller had its event numbers, bounds and cut
registers in channel 3, since they feed every bank and the pairing unit. Of the 421
nets that cross the east mouth of channel 3, 108 are driven by the event controller
and 40 by the v road finder. The bank logic that these units displaced went east
through the mouth instead, and banks 9 and 11 kept only about 700 of their 2,500
cells in their own channel.

The overflow lies in two kinds of place. At the east mouths it sits in the columns of
gcells under the TopMetal1 straps, where the rail via stacks leave 19 or 20 horizontal
tracks instead of 22 to 24. In the column gap it sits beside a pair of back-to-back
rows, where the logic of one channel's banks has been placed in the neighbouring
channel and its wires go back round the macro row. Both come from the size of the
bank logic. A bank has about 52,000 um2 of cells, so the four banks of a channel need
about 350,000 um2 at the placement density of 0.6, and the channel rows offer 223,000
um2. The channels carry 107,000 to 132,000 um2 of cells, and only 48% of the bank
logic lies in its own channel (49% in cg-25 below).

Runs
----

Each box holds the registers of a unit, found by their hierarchical names, in the
east strip from the mouth reach on, level with the two macro rows between two channels
(``strip_units`` in ``flow/settings.tcl``, the boxes in ``flow/global_place.tcl``).
The router's placer closes a box to every cell outside the group, so a box must leave
room round it for the unit's logic cells, which follow the registers.

=====  =================================================================
Run    Change
=====  =================================================================
cg-22  none, the closing layout of so-7
cg-23  v road finder in a box of 200 um by rows 5 and 6
cg-24  cg-23, u road finder in a box of 200 um by rows 1 and 2, event
       controller in a box of 450 um by rows 3 and 4
cg-25  cg-24 with the boxes removed after global placement
cg-26  cg-25 with the boxes 40 um clear of the mouth reach and of the
       channels, 280 um wide, and the delay line of the event controller
       left free
cg-27  cg-25 at placement density 0.70
cg-28  cg-25, each crossbar in a box of 100 um in the west strip, level
       with the rows between the two channels of its view
=====  =================================================================

cg-25 came from cg-24, where the clock tree and the repairs could not place buffers
inside the boxes and 16 clock pins ended over the 0.18 ns slew limit in two draws.
cg-26 kept the logic round the boxes away from the mouths. cg-27 let the channels
hold more of their bank logic. cg-28 was to keep the update queues of banks 8 and 10,
which follow the v crossbar into channel 4 (316 of their 360 queue entries in cg-27),
in channel 3. Overflow is in tracks, "Other" counts the south strip, the
back-to-back gaps, the west strip and the macros. Setup is at the slow corner and
hold at the fast corner, on global-route parasitics, and "Clock" counts the clock
pins over the slew limit after repair.

=====  ====  =====  =====  =====  =====  =====  =====  =====  =====  ======  ======  =====  ======  =====
Run    Seed  Final  Ch. 1  Ch. 2  Ch. 3  Ch. 4  Gap    East   Other  Setup   Setup   Hold   Shift   Clock
                                                                     before  after          setup
=====  ====  =====  =====  =====  =====  =====  =====  =====  =====  ======  ======  =====  ======  =====
cg-22  1     1,640  109    64     764    69     437    91     106    +0.170  +0.252  0.077  +0.863  0
cg-22  2     1,628  4      17     1,101  64     309    108    25     +0.411  +0.784  0.079  +1.004  2
cg-22  3     1,447  10     37     542    80     686    76     16     +0.687  +0.814  0.076  +1.145  0
cg-23  1     1,522  1      298    279    431    398    90     25     +0.283  +0.599  0.067  -0.339  0
cg-23  2     1,975  53     113    810    95     707    167    30     +0.462  +0.066  0.078  +1.081  3
cg-23  3     1,006  5      7      275    196    432    81     10     +0.223  +0.780  0.089  -0.464  0
cg-24  1     121    1      18     49     2      5      46     0      +0.084  +0.802  0.087  +1.143  16
cg-24  2     952    4      30     55     116    619    97     31     +0.603  +0.835  0.067  +1.055  16
cg-24  3     286    3      0      59     73     68     83     0      +0.121  +0.737  0.078  -0.009  1
cg-25  1     222    4      15     191    1      3      8      0      -0.036  +0.819  0.056  +1.291  0
cg-25  2     1,015  10     94     85     206    579    15     26     +0.507  +0.880  0.064  +1.174  0
cg-25  3     596    10     25     182    289    52     29     9      +0.320  +0.590  0.074  +1.390  1
cg-26  1     779    14     128    112    37     464    19     5      +0.536  +0.556  0.060  +1.822  0
cg-26  2     596    0      103    108    30     334    20     1      +0.354  +0.727  0.082  +1.190  0
cg-26  3     1,048  4      13     23     153    220    24     611    -0.127  +0.454  0.089  -0.025  0
cg-27  1     342    2      142    140    16     22     14     6      +0.434  +0.772  0.071  +1.165  0
cg-27  2     1,297  28     277    722    82     67     99     22     +0.410  +1.006  0.045  +1.082  0
cg-27  3     730    0      142    95     89     362    13     29     +0.443  +0.799  0.053  +1.312  0
cg-28  1     3,190  13     44     370    1,276  1,128  120    239    +0.436  +0.607  0.064  +1.314  0
cg-28  2     928    2      3      95     6      695    4      123    +0.092  +0.093  0.078  +1.176  0
cg-28  3     583    7      19     182    91     266    15     3      +0.635  +0.637  0.082  +1.365  0
=====  ====  =====  =====  =====  =====  =====  =====  =====  =====  ======  ======  =====  ======  =====

Over the three draws the closing layout ends 1,572 tracks over on the mean, and its
channel 3 542 to 1,101. The v road finder alone (cg-23) left the mean at 1,501. The
event controller and the BIST controller stayed in channel 3, the u road finder moved
into channels 1 and 2 (446 and 426 cells in the first draw), and the mouth of channel
4 overflowed with the logic round the new box. With all three units in boxes (cg-24
and cg-25) channel 3 ends at 49 to 191 tracks in every draw, and the mean falls to
453 and 611 tracks. Removing the boxes after placement costs some of that, but no
clock pin is left over its limit. The second draw of cg-24 and cg-25 places most of
the update queues of banks 8 and 10 in channel 4, and the wires back to their macros
overflow the column gap beside rows 5 and 6 (619 and 579 tracks).

None of the later changes did better on the mean: 808 tracks for cg-26, 790 for
cg-27 and 1,567 for cg-28. Boxes further from the mouths (cg-26) moved the logic of
the east banks, and once the south strip, into the space that they left. A density of
0.70 kept more bank logic in the channels (6,238 to 7,601 cells against 5,547 to
6,519), but the channels themselves then overflowed in the second draw. The crossbar
boxes drew the queues of both channels of a view to the west end of the array, and
the first draw ended 3,190 tracks over. We did not give the long channel-to-strip
nets Metal5, because Metal5 at the mouths is already over its capacity in the kept
run (51 of its 222 tracks), so moving nets there from Metal3 cannot remove overflow.

Kept
----

cg-25 is kept. In the flow's own draw it ends 222 tracks over on 210 gcell edges,
191 of them in channel 3, and the router puts its tightest area at 97% of what
detailed routing can fill (118% before the mouth blockages, 99% in cg-22)::

  global place: 558 registers of u_road_finder_0 kept to (2200.9, 1251.2) (2400.9, 1535.6)
  global place: 1293 registers of u_event_ctrl kept to (2200.9, 808.9) (2650.9, 1093.3)
  global place: 558 registers of u_road_finder_1 kept to (2200.9, 366.7) (2400.9, 651.0)
  global route final: 222 tracks over the adjusted capacity
  global route final: channel 3            163 of  4290 gcells ( 3.8%) over the adjusted capacity,    191 tracks over
  global route final: column gap             2 of  3416 gcells ( 0.1%) over the adjusted capacity,      3 tracks over

Of the 222 tracks, 156 are on Metal3, 51 on Metal5, 12 on Metal2 and 3 on Metal4.
They lie at the east mouth of channel 3 and in the west half of that channel
(``doc/images/olenek_rf_congestion.png``). cg-29 is the same flow written in its kept
form, and it gives the same placement and a final DEF and netlist identical to those
of cg-25. The layout was taken through ``make final`` and checked by the sign-off
command (``signoff run ... --only slack``, then ``--only
clocks,electrical,placement,routing,antenna``):

==========================================  ==================  ==================
Figure                                      cg-22 (so-7)        cg-25
==========================================  ==================  ==================
Global-route overflow (tracks)              1,640               222
Detailed-route markers                      0                   0
Setup, sign-off timing (ns)                 +0.299              +0.467
Hold, sign-off timing (ns)                  +0.066              +0.063
Placed cells, without fill and diodes       75,595              73,502
Hold cells                                  2,421               968
Clock wire check, faults                    11 on 6 nets        2 on 2 nets
==========================================  ==================  ==================

The ECO stage found nothing to repair (setup +0.675 ns and hold +0.069 ns on its own
extraction) and only applied its two hand edits. Clocks, placement, routing and
antennas passed. The electrical check failed on one port::

  FAIL  electrical   27 of 28 items passed, 514 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

This is the fault that cl-5 mended on ``rst_n``. The repair after the tree left the
first flop of the APB reset synchronizer on ``presetn`` beside its port buffer. cg-30
is cg-29 with a third hand edit, ``{buffer presetn sg13g2_buf_4}``, given to the ECO
stage as a trial list (``ECO_EDITS=...``). It passed electrical (28 of 28) and slack
(setup +0.467 ns, hold +0.063 ns). The edit belongs in ``flow/eco_edits.tcl``. The two
clock wire faults are 0.28 um of Metal4 at the ``clk`` and ``pclk`` pins.

Open
----

No change reached zero overflow at global route, so the item stays open with 222
tracks as its best figure. What is left is the bank logic that does not fit in its
own channel and leaves it through the nearest mouth or the column gap, and the draws
move that logic from one channel to another. The crossings, structure, DRC, LVS,
power, drop and rebuilt checks were not run on cg-25 or cg-30, and neither were the
equivalence check and the gate-level runs on their netlists.

Release 1.1 layout
------------------

The release 1.1 layout (commit 38d48a9) places with seed 1 and cg-25's boxes, but on
a netlist with fixed cells at the input pins and with the other 1.1 changes after
placement. Its global route ends 462 tracks over the adjusted capacity after the
first pass and 438 after repair, 225 of them in channel 3 and 101 in channel 2::

  global route final: 438 tracks over the adjusted capacity
  global route final: channel 2             88 of  4290 gcells ( 2.1%) over the adjusted capacity,    101 tracks over
  global route final: channel 3            188 of  4290 gcells ( 4.4%) over the adjusted capacity,    225 tracks over
  global route final: column gap            30 of  3416 gcells ( 0.9%) over the adjusted capacity,     45 tracks over

Detailed routing ends with 0 markers. Overflow stays open at 438 tracks on this
layout, against 1,640 in 1.0. Its best figure over the attempts is cg-25's 222 on
the flow's own draw.
