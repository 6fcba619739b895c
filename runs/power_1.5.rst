Release 1.5 power recovery
==========================

Release 1.5 lays out the base layers again to take power out of the peak workload,
with release 1.4's function, period, outline and pins. Every power figure below is the
sign-off's power check (``make power``) on a run's final database: the bench's
workload case on the final netlist with extracted wires, at the typical corner, in
the window from ``burst_start_ns`` to ``burst_end_ns`` (4,160 to 12,609 ns, 1,183
core cycles). ``make power-breakdown`` sums that run's ``power/instances.tsv`` by
class, unit, register group and macro (``scripts/power_breakdown.py``). Release 1.4
took 126.0 mW in so-12, and the target is 113.4 mW.

Breakdown of release 1.4 (pb-1)
-------------------------------

pb-1 is the power check on release 1.4's layout, built from commit 3c38340 (release
1.3's flow and the ECO of ``eco/release_1_4.tcl``), which gives so-12's 126.04 mW.

=================================  ======  =======  ==========
Class                               Cells       mW  % of total
=================================  ======  =======  ==========
clock tree buffers and inverters     4299   29.075        23.1
clock gates                           800    1.914         1.5
registers                           14842   55.686        44.2
combinational logic                 38039    4.847         3.8
hold cells                           1312    0.076         0.1
cells added by repair               14304    5.009         4.0
spare cells and ties                 5040    1.886         1.5
macros                                 16   27.543        21.9
total                              224011  126.037       100.0
=================================  ======  =======  ==========

Leakage is 0.023 mW in all, so it is left out of the tables. The tree's power is
14.58 mW in its buffers and 14.50 mW in the clock wires and pins that they drive, and
the 3,229 leaf buffers take 12.99 mW of it. By unit, the banks take 78.4 mW (27.5 in
the macros, 32.4 in registers, 10.8 in their leaf trees), the cluster finders 14.0,
the trunk 11.5 and event control 9.2.

The registers are the largest class, and most of their power is the clock pin's own.
A flop whose clock runs every cycle takes about 6.0 uW with its data at rest, and a
gated one about 2 uW. The activity of a register group is the share of cycles in
which D differed from Q, which is the rate at which Q changes:

============================================  =====  =====  ==========  ========
Register group                                Flops     mW  Clock duty  Activity
============================================  =====  =====  ==========  ========
``u_bank[].g_plane[].g_entry[].value[]``       2880  6.967       0.005     0.003
``u_event_ctrl.line_bx[][]``                    756  4.717       1.000     0.026
``u_cluster[].g_group[].g_entry[].stored[]``   1440  2.755       0.016     0.007
``u_cluster[].word_pos[]``                      320  2.361       1.000     0.160
``u_bank[].g_plane[].read_ptr[]``               240  1.152       1.000     0.010
``u_bank[].g_plane[].write_ptr[]``              240  1.139       1.000     0.010
``u_bank[].g_plane[].split_ptr[]``              240  1.133       1.000     0.010
``u_bank[].b_tag[]``                            176  1.032       1.000     0.001
``u_bank[].m_tag[]``                            176  1.022       1.000     0.001
``u_bank[].r_tag[]``                            176  1.021       1.000     0.001
``u_bank[].i_tag[]``                            176  1.017       1.000     0.001
``u_bank[].g_plane[].front_f``                   80  0.995       1.000     0.808
``u_bank[].i_a_addr[]``                         128  0.855       1.000     0.170
``u_bank[].i_addr[]``                           128  0.828       1.000     0.109
``u_bank[].m_addr[]``                           128  0.801       1.000     0.109
``u_bank[].r_addr[]``                           128  0.780       1.000     0.109
``u_bank[].bist_addr[]``                        128  0.776       1.000     0.000
============================================  =====  =====  ==========  ========

Of the 14,842 flops, 6,252 ran at full rate and took 39.6 mW, and 6,070 of these held
their value in most cycles (37.4 mW). The bank pipeline fields (issue, read and merge
stages), the plane queues' pointers and flags, and the trigger delay line's bunch
crossings were the largest such groups with a plain condition for a change.

The macros take 0.875 accesses a cycle on average over the 16 banks, 0.83 to 0.92 by
bank. A bank reads 16 words of its slot on port A for the scan of every event (0.50 a
cycle), and each update is one read (on port A outside the scan, on port B inside it)
and one write on port B; the write rate of 0.188 a cycle is five updates and one
refresh an event. The initialization writes fall outside the window. The accesses are
those that the function needs, with one exception: a read whose word is then taken from
the two written-word registers (forwarding) has its data thrown away. Such reads were
not removed (below, Macros).

The 1,312 hold cells take 0.08 mW, because 1,240 of them are ``sg13g2_buf_1`` on
paths that toggle little. The 314 spare flops and the tie cells take 1.89 mW, all of
it the spare flops' clock pins.

Ideas and runs
--------------

Each idea had a run of its own, with timing, hold cells and overflow read from the
flow and its power from the power check on the run's final database. pr-1 to pr-11
were built on the development build from release 1.5's RTL with the flow of the
commit given; a plus sign marks a run made with the listed commit's files and the
change that the note names.

======  ========  ==================================  ======  =====  =========  =====  ======  =====  ========  ==============
Run     Commit    Idea                                Total   Clock  Registers  Logic  Macros  Hold   Overflow  Flow setup,
                                                      (mW)                                     cells  (tracks)  hold (ns)
======  ========  ==================================  ======  =====  =========  =====  ======  =====  ========  ==============
pb-1    3c38340   release 1.4 (so-12's layout)        126.04  30.99  55.69      9.86   27.54   1,309  489       +0.068, +0.072
pr-0    c1a788a   release 1.5's RTL, 1.4's flow       127.21  32.49  55.72      9.41   27.54   1,363  542       +0.521, +0.075
pr-1    b060be1   clock gates from the activity       111.27  31.20  41.34      9.28   27.50   1,403  1,564     +0.290, +0.057
pr-2    686cf13   tree cells sized by load            111.32  30.82  41.44      9.58   27.50   1,484  3,140     +0.081, +0.064
pr-4    29da7db+  downsizing, enable reserve at       111.54  31.28  41.37      9.42   27.50   1,553  5,471     +0.059, +0.056
                  every stage
pr-5    a5c780c   enable reserve at every stage, ECO  -       -      -          -      -       1,366  5,465     +0.350, +0.057
                  stage in the functional mode only
pr-6    b169a4a   enable reserve at every stage       111.81  31.27  41.34      9.74   27.50   1,366  5,465     +0.304, +0.057
pr-7    403ad4b+  scan chains grouped by clock gate   -       -      -          -      -       970    3,167     +0.532, +0.053
pr-8    546177e   as pr-9, hit lanes' own branches    -       -      -          -      -       1,013  6,342     +0.416, +0.067
pr-9    0faed28   scan chains grouped by clock gate   111.84  31.42  41.44      9.51   27.50   1,074  3,664     +0.366, +0.054
pr-10   9a3fd2f   enable reserve at the ECO stage     111.27  31.20  41.34      9.28   27.50   1,403  1,564     +0.446, +0.057
pr-11   ac64e36   no hold margin at the global route  -       -      -          -      -       1,392  1,568     +0.454, +0.069
======  ========  ==================================  ======  =====  =========  =====  ======  =====  ========  ==============

Clock is the tree with the clock gates, and logic is the synthesized logic with the
cells that the repairs add; hold cells are the flow's count at the finish stage. pr-4
ran 29da7db's flow before that commit's reserve at the ECO stage, and pr-5 is pr-4's
clock stage with the global route and the ECO stage of a5c780c. pr-7 ran the scan
grouping of 0faed28 on 403ad4b's flow. A dash marks a figure that was not measured.
pr-0 is the starting point, release 1.4's function in the RTL on release 1.4's flow:
127.21 mW, 1.2 mW over 1.4, most of it in the clock tree of the new placement.

Clock gates (pr-1)
~~~~~~~~~~~~~~~~~~

From the activity table, four groups in each bank and one in event control get an
``olenek_clock_gate`` (commit b060be1), 191 gates in front of 3,124 flops:

* A plane queue's pointers and flags (12 flops) stop while the queue is empty and
  nothing arrives. Their next value then equals the present one, except the front
  frame id, which is read only once the queue holds an entry.
* The issue register's fields (33 flops) load only in a cycle that can start an access:
  a scan word, an initialization write, a busy queue or a refresh credit.
* The read and merge stages' fields (27 and 28 flops) load only behind a write, that
  is behind an issued update, a refresh or an initialization.
* Each of the 63 stages of the trigger delay line loads its 12-bit bunch crossing only
  when an entry moves into it, since the trigger word reads it only beside a valid kind.

The registers drop from 55.7 to 41.3 mW and the total from 127.2 to 111.3 mW, below
the target. The clock tree does not shrink with them, because the tree builder gives
each gate a root buffer and a leaf tree of its own. The clock duty of the new gates'
flops on the release run so-14's final netlist, against the activity that the same
flops had in pb-1
(``make gate-duty`` with ``GATE_DUTY_REFERENCE`` at pb-1's run):

======================================  =====  =====  ==========  ========  =======  =====  ======
Gate                                    Gates  Flops  Clock duty  Activity  pb-1 mW     mW  Saving
                                                                   in pb-1
======================================  =====  =====  ==========  ========  =======  =====  ======
``u_bank[].g_plane[].u_state_gate``        80    960       0.099     0.080    5.454  1.005   4.450
``u_bank[].u_issue_gate``                  16    528       0.622     0.089    3.333  2.275   1.058
``u_bank[].u_stage_r_gate``                16    432       0.188     0.060    2.635  0.662   1.973
``u_bank[].u_stage_m_gate``                16    448       0.187     0.058    2.809  0.661   2.148
``u_event_ctrl.g_line_bx[].u_bx_gate``     63    756       0.031     0.026    4.717  0.207   4.511
total                                     191   3124       0.196     0.063   18.948  4.809  14.139
======================================  =====  =====  ==========  ========  =======  =====  ======

Each gate opens at least as often as its flops changed in pb-1, and at the duty that
its enable gives: the state gates in about one cycle of ten, the read and merge stages
at the write rate (0.188), the delay line at one cycle in 32, and the issue register at
0.62, since a scan word alone opens it. Every enable takes both values in the workload
(the enable changes of 0.06 to 0.24 a cycle). The check fails a row whose duty is
under the activity, and ``make gate-duty-fails`` shows it on a reference with four times
the delay line's activity and on a layout without the gates. 333 flops run below their
own activity in pb-1, by design: ``front_f`` followed the arriving frame id in every
empty cycle, and ``r_set``, ``m_set`` and the delay line's crossings no longer copy
values that nothing reads.

The sign-off's coverage counts lines and branches. The enables are port connections
and continuous assignments, which carry no coverage point, so the coverage report says
nothing about them. The clocked blocks behind the gates are reached (for example the
issue register's block, 8,016 times in the workload run).

Clock tree sized by load (pr-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A leaf cluster holds at most 8 clock pins of 2.7 fF within 100 um, about 45 fF with
its wire, which an ``sg13g2_buf_4`` drives within the slew limit, and most gates drive
one or two clusters. pr-2 made ``sg13g2_buf_4`` the leaf driver and ``sg13g2_buf_8``
the root behind each gate. The tree builder then needed 6,265 clock cells against
5,726, and the tree's 0.4 mW saving went into more repair cells: 111.32 mW against
111.27. The settings are not kept.

Sizing (pr-3, pr-4)
~~~~~~~~~~~~~~~~~~~

After the global route's repairs, cells with slack beyond a setup margin of 0.06 ns
(the shift margin, the larger of the two) were downsized by the repair's power
recovery, with the input cones of the units where metal-only changes land and of every
clock gate's enable held at their sizes. pr-3 stopped at that step, because the held
set took in the top instance at the ports. In pr-4 the cell area fell by 0.7%, but the
extracted layout read -0.463 ns before the ECO stage, which resized 14 cells back,
and the total came to 111.54 mW against 111.27. The combinational logic takes 4.4 mW
and the repair cells 5.0 mW, so the most that sizing can give is small. The downsizing
was taken out again (commit a5c780c).

Setup reserve of the clock gates' enables (pr-5, pr-6, pr-10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The units where metal-only changes land and every clock gate's enable must keep 0.5 ns
of setup slack (``make unit-reserve``). pr-1 left two enables short: the issue gate of
bank 5 (+0.306 ns) and one queue entry gate of bank 7 (+0.460 ns). The reserve is held
by a setup uncertainty 0.5 ns larger than the clock's at each gate's clock pin while a
stage repairs. Held at the clock stage and the global route (pr-4 to pr-6), it made the
clock stage resize 9,269 cells against 3,443 and raised the overflow to 5,465 tracks.
pr-5 held it at the ECO stage in the functional mode only and left one entry gate of
bank 12 at +0.484 ns in the BIST mode. pr-10 holds it at the ECO stage alone, in both
modes: the worst enable keeps +0.572 ns, the overflow stays at pr-1's 1,564 tracks, and
the power is pr-1's to 0.01 mW. This is the release's flow.

Hold cells (pr-7, pr-8, pr-9, pr-11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

pr-10 ends with 1,403 hold cells. By the pin that each one's chain ends on:

===================================================  =====
Hold cells end on                                    Count
===================================================  =====
a scan input (SCD), on a link between clock trees     888
a hit lane's capture register (D)                      387
an output port (trigger word)                          102
other pins                                              26
===================================================  =====

Of the scan links, 634 go from one clock gate's flops to another's, and 193 from the
ungated tree into a gated one. pr-7 and pr-9 grouped the flops behind one gate in their
chain (6,220 links between gated trees became 704), which cut the scan hold cells to
about 180. But the grouped chains are longer, the clock stage's repair inserted 1,761
buffers against 65, and the overflow more than doubled (3,664 tracks in pr-9 against
1,564), while the hit lanes' hold cells rose to 710 on the new placement. pr-8 gave the
hit lanes' capture registers branches of their own, 0.15 ns ahead of the latest branch;
their trunk chains across the channels raised the overflow after the clock stage from
3,408 to 6,457 tracks, and the lanes still needed 640 hold cells. The hold timing of
one lane register (``u_cluster[6].hits[8]``) on pr-10's extracted wires reads +0.113 ns
with its one hold buffer (0.039 ns), so +0.074 ns without it: the global route, where
1,254 of the hold buffers go in, reads these paths worse than the extracted layout.
pr-11 repaired hold there to a margin of 0 ns instead of 0.03 ns and still inserted
1,243, so the gap lies in the global route's estimate of the clock arrivals, not in the
margin. Neither change is kept, and the aim of 652 hold cells is not met (README,
signoff/pending).

Wires and macros
~~~~~~~~~~~~~~~~

No placement change for the data flow was tried, so the wires item of the plan stays
open. The worst functional setup path of the release layout is bank 4's merge, from
``m_use_w1`` into ``B_DIN[31]`` of its macro (+0.523 ns at sign-off). ``make
path-wires`` takes it apart (``runs/path_wires_1.5.txt``): 18 stages and 1,868 um of
wire, 5.50 ns from the first driver to the macro pin on the extracted wires and 3.33 ns
less on pin loads alone, with single-drive cells on 222 to 365 um nets. The merge logic
is spread over the bank's region, as in release 1.3, and its nets toggle with every
update.

No macro access was removed. The only accesses that the workload does not need are the
forwarded reads, and removing them changes the bank's access logic, which the plan
allows only with a run of the project's own preloaded near a tag repeat. The bank's
access logic is unchanged from release 1.4, so the refresh and initialization accesses
are as they were.

Pins and the clock wire rule (pr-12 to pr-14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin placer of the earlier runs moved 334 of the 357 signal pins for the new
netlist, while the top must see release 1.4's pins. pr-12 places every pin from a table
written from release 1.4's abstract (``flow/pin_places.tcl``): all 357 pins equal the
abstract of commit e3cf5d5 in layer and rectangle, and the power comes to 110.85 mW.
The overflow rises to 3,087 tracks, since the hit lanes' pins no longer sit where the
placer would put them for this netlist.

In pr-12 the clock wire check found one net, ``clknet_leaf_1_clk_channel_4_east``, with
a 0.41 um corner at the default width at (2141.28, 209.16) um, where the net drops on
Metal4 inside the rail stack column under the TopMetal1 strap at x = 2143.96 um. pr-13
rerouted the net and got the same corner. A box blocked on Metal3 and Metal4 while the
ECO stage routed every changed net moved the fault next to the box, and a wider box on
Metal4 alone made another clock net narrow beside it. pr-14 draws the listed net again
alone, after the other nets, with Metal4 blocked across the column's width from y = 200
to 256 um (the hand edit ``avoid``); it drops west of the column and crosses it on
Metal3, and the check passes with no narrow segment. Timing and power are pr-12's.

Release
~~~~~~~

The release runs so-13 and so-14 build pr-14's layout again from a clean checkout
(the final DEF is the same file, SHA-256 eb23a9a244d6), and the power check of so-14
gives the same 110.85 mW (``runs/release.rst``).

Spare flops
~~~~~~~~~~~

The 314 spare flops stay on ungated leaves of ``clk`` and ``pclk``, clocked like the
design's own registers, as the spare plan of release 1.3 has them: a later metal-only
change needs a flop that is already clocked, reset and on a chain, and a gate in front
of a cluster's flops would need an enable that the change must also rewire. They cost
1.89 mW, 1.7% of the release's power.
