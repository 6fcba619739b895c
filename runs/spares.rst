Spare cells
===========

Release 1.3 puts spare cells into the base layers, so that a later change of a flag,
a count bit, a cut compare or an APB decode can be made in metal only. The stage
``flow/spares.tcl`` (``5_spares``) runs after global placement, so that stitching,
repair and the clock tree see the spares. ``make spares`` reports them on the final
layout (``scripts/spare_report.py``), and ``make spares-fails`` sees the report fail
on a tie cell over its pin limit, a connected output and a cluster short of a cell.

A cluster holds the plan's 18 cells (2 ``inv_2``, 2 ``nand2_1``, 2 ``nor2_1``,
``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``, ``a21oi_1``,
``o21ai_1``, ``buf_4``, ``dlygate4sd3_1``, ``antennanp`` and 2 ``sdfrbpq_1``) and 4
``tielo`` cells, 22 cells in four rows of at most 24 um. The 32 held pins (30 logic
inputs and the two D pins) fill the four tie cells to exactly 8 pins each. Clusters
are fixed, and the logic and tie cells are marked so that no repair touches them. The
spare flops are left free for the tree builder, take the reset net of the nearest
register on the same reset tree and the scan enable of their nearest scan flop, and
are stitched with the others by location.

Runs
----

Each run went to the final database at placement seed 1, and to global route at
seeds 2 and 3, from the floorplan. Overflow is in tracks over the adjusted capacity
at the end of global routing. The release 1.1 draws are the flow of commit 07401ab
without spares, on the same seeds.

=======  ========  ========  =====  =====  =====  ======  ======  =====  ==========================
Run      Commit    Clusters  Seed1  Seed2  Seed3  Setup   Hold    Hold   Change
                                                  (ns)    (ns)    cells
=======  ========  ========  =====  =====  =====  ======  ======  =====  ==========================
gd-1     07401ab   none      438    1,026  660    +0.100  +0.040  652    release 1.1, no spares
sp-1     97e0c62+  135       889    1,110  599    +0.069  +0.081  1,111  first stage
sp-2     97e0c62+  135       738    1,290  828    +0.428  +0.072  1,116  channel pass covers a column
sp-3     97e0c62+  138       471    1,193  571    +0.258  +0.062  705    unit clusters at the median,
                                                                         port pins counted
sp-4     51e23c2+  157       489    1,110  529    +0.469  +0.072  1,309  every row bin covered,
                                                                         keep-out fix
=======  ========  ========  =====  =====  =====  ======  ======  =====  ==========================

Setup (slow corner), hold (fast corner) and hold cells are the finish stage's at seed
1, on the flow's extraction. sp-4 is the release layout.

sp-1 to sp-3
------------

The first stage placed every fill cluster by a greedy cover of the cells at global
placement. Its channel clusters bunched near the mouths, where the mouth blockage
leaves no fixed place, and sp-2 walks each channel west to east and puts a cluster on
the middle line as far east as still covers the first open column of bins. Both kept
135 clusters against the plan's estimate of about 80, because the 150 um reach must
cover four channels only 158 um wide and 1,500 um long, and the pin-edge clusters of
each pair of facing macros stand at the same x.

The spare report on sp-2 failed twice. The pairing unit's clusters, placed at the
middle of each third of the unit along its long side, left only 26 gates within
150 um of the unit's median cell, against the 36 that a one-compare cut change in
all eighteen window tests needs. And 131 cells were beyond reach, most of them port
buffers and hold cells at the die edge that the stages after the spares put there.
sp-3 puts every cluster of a unit at the free place nearest the unit's median cell,
and counts each port pin as a cell at the core edge. The report then passed but for
one repair inverter (``rebuffer20226``, 150.1 um from ``spare_bist_0``) in the column
gap beside banks 10 and 11, where global placement had left no cell for the stage to
cover.

sp-4 covers every 10 um bin of row area, empty or not, so that a cell that repair or
the tree puts anywhere lies within reach. That costs 19 clusters. The clock stage
then stopped on two overlapping fixed cells: a clock gate left in a rail stack column
(no free place beside it) and a leaf buffer moved out of another column onto it.
Commit 51e23c2 keeps the place of a cell left in a column taken.

Release layout (sp-4)
---------------------

``make spares`` on the final layout::

  spare report of build/flow/final.def: 157 clusters, 3454 spare cells; a cluster holds 22 cells, 4 of them tielo
  75182 cells, the farthest _068236_ at (228.2, 965.8), 138.8 um from spare_west_32
  saturating counters        counters        16         52   PASS
  cut change, bound units    pairing          6         52   PASS
  cut change, window tests   pairing         36         52   PASS
  spare report: PASS

============================  ========  =====
Region                        Clusters  Cells
============================  ========  =====
pairing                       3         66
counters                      3         66
apb (``pclk`` flops)          2         44
eventctrl                     2         44
bist                          1         22
bank0 to bank15, pin edges    16        352
channel1 to channel4          40        880
west strip                    39        858
east strip                    38        836
south strip                   10        220
column gap                    3         66
total                         157       3,454
============================  ========  =====

The pin-edge clusters stand 22.7 to 25.6 um from their macro's outline, except bank
1's at 58.0 um, because that bank's read-word registers sit at the channel's east end
inside the mouth blockage, which takes no fixed cell. Within 150 um of each unit's
median cell the report counts 52 gates and 8 flops for pairing and for the counters,
39 and 6 for the APB registers (``pclk``) and the event control, and 13 and 2 for the
BIST controller.

The spares take 50,136 um2. Utilization with the macros counted is 53.0% at the
floorplan without them and 54.0% with them (``make check-floorplan``), above the
plan's estimate of 53.5% because of the 157 clusters. The outline did not change. As
placed it is 60.2% with and 59.3% without the spares, and on the final layout 62.1%
and 61.1%.

The 314 spare flops are in the nine chains, 4 of them on ``pclk`` in chain 8, and the
shift through every chain passes on the final netlist (15,156 flops, SCAN PASS). The
chains are 1,848 flops long on ``clk`` and 376 on ``pclk``.

Global routing over three draws
-------------------------------

=========  =====  ======  ======  ======  ======  ======  =====
Draw       Final  Ch. 1   Ch. 2   Ch. 3   Ch. 4   Gap     East
=========  =====  ======  ======  ======  ======  ======  =====
1.1, 1     438    12      101     225     36      45      16
1.1, 2     1,026  38      107     135     227     471     18
1.1, 3     660    110     16      123     219     167     23
1.3, 1     489    38      68      268     55      36      15
1.3, 2     1,110  31      131     152     187     582     8
1.3, 3     529    81      38      75      161     169     1
=========  =====  ======  ======  ======  ======  ======  =====

The mean over the three draws is 708 tracks without the spares and 709 with them, so
the 40 channel clusters and 16 pin-edge clusters (about 18,000 um2 in the channels)
cost no overflow on the mean. The release draw ends at 489 tracks, 51 more than
release 1.2's 438, and the difference lies in channel 3 (268 against 225), where the
east end of the channel, the mouth blockage and the clusters of banks 8 to 11 meet.
The spread between draws is larger than that difference, and no change was made for
it. Detailed routing ends with no marker.

Clock and hold
--------------

``make clock-report`` on the final layout, against release 1.1's figures
(``runs/clock_structure.rst``), which release 1.2 kept:

=====================================  ===============  ===============
Item                                   1.1 and 1.2      1.3 (sp-4)
=====================================  ===============  ===============
Registers on clk / pclk                14,470 / 372     14,780 / 376
Skew at registers, slow / fast (ns)    0.381 / 0.165    0.418 / 0.211
Macro clock advance, slow (ns)         0.91 to 1.06     0.92 to 1.05
Clock power at full rate (mW)          35.64            34.98
Hold cells                             652              1,309
Scan, across / in one branch           390 / 2          596 / 37
Across / in one branch                 105 / 2          232 / 11
Input port / output port               4 / 148          275 / 157
Into the macros                        1                1
=====================================  ===============  ===============

The spare flops add 314 sinks. Most of the new hold cells are on scan links, which
now also pass through spare flops that sit between the branches' regions, and on
input ports, where 145 are on paths from the hit lanes into registers of the
``clk_west_2`` branch. The cause of the input port figure was not followed further.
Hold at the fast corner ends at +0.072 ns in the flow.
