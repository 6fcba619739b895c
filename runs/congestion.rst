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
