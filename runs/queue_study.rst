Queue study: bank queue depth and the R1 slot count
===================================================

Run: ``python3 model/queue_study.py --jobs 4`` at commit bf4211a (model with per-bank
refresh), 400 back-to-back events per workload and seed, seeds 1 to 3, 35 s.

The study decided two things: the bank plane queue depth ``QDEPTH`` and the way the
banks refresh.

Depth
-----

=======================================  =============  ==========  ===============  ================
Workload                                 Cluster queue  Bank queue  Least zero-drop  Drops at depth 6
=======================================  =============  ==========  ===============  ================
peak, random clusters                    4              4           4                0
all five planes on the same bins         4              6           6                0
eight clusters of a plane in one bank    1              11          11               16
a view's 40 clusters in one bank         1              15          none             8,300
eight tracks at strips 496 to 510        8              2           2                0
eight clusters at both chunk edges (R2)  15             2           2                0
20 last-chunk updates in one bank (R1)   2              4           4                0
=======================================  =============  ==========  ===============  ================

Straight tracks put all five planes of a view into the same bins, so that case sets
the depth at 6. The first RTL had 8 entries per plane queue. Going to 6 saved about
70 flops per bank and changed no trigger word of any test case (every case gives the
same words for any depth of 5 or more). Eight clusters of one plane in one bank
still lose updates at depth 6, and a view's 40 clusters in one bank cannot be held at
any depth, since a bank has 23 update slots in 32 cycles. Both cases set the dropped
flag, as the specification requires.

Refresh and R1
--------------

With the first schedule the banks refreshed together, one word per event in the
cycle after the scan, and that port A cycle was taken from the next event's updates.
The model then gave event E+1 19 slots in one bank from cycle 4 to its deadline, and
the review's case of 20 last-chunk updates in one bank lost one update per view.

Each bank now keeps its own refresh credit and pointer and refreshes only in port A
cycles that no update wants. The same case now reads::

  from chunk 29 clusters eligible        4: 20 slots (A 14, B  6), scan only  4, refresh 1
  N=19:0+0 N=20:0+0 N=21:2+0 N=22:4+0

so 20 updates land and 21 lose one per view at the deadline. The testbench's review
run holds both the 20-update and a 24-update case.

The testbench's workload case (40 events) drops nothing at depth 6.

Refresh ahead of the updates (qs-2)
-----------------------------------

Run: ``python3 model/queue_study.py --jobs 4`` at commit d476433, where a bank with
eight refresh credits refreshes ahead of its updates, 55 s. The study now also
prints the most credits waiting in a bank and the refreshes taken ahead of an
update, and has a workload with a view's 40 clusters in bank 2 in every event::

  workload                                  cluster     bank   smallest   drops at     most  refresh
                                              queue    queue     QDEPTH   QDEPTH=6  credits    ahead
  peak, random clusters                           4        4          4          0        2        0
  all five planes on the same bins                4        6          6          0        2        0
  eight clusters of a plane in one bank           1       11         11         16        3        0
  a view's 40 clusters in one bank                1       15       none       8300        5        0
  a view's 40 clusters in bank 2 always           1       16       none      40578        8     2352
  eight tracks at strips 496 to 510               8        2          2          0        1        0
  eight clusters at both chunk edges             15        2          2          0        1        0
  20 last-chunk updates in one bank               2        4          4          0        1        0

Every figure of the earlier workloads, the R1 slot counts and the testbench
workload case (0 dropped updates in 40 events) are as in the table above. The new
workload loses 40,578 updates at depth 6, against 38,232 with refreshes only in
idle cycles, one more for each of the 2,352 refreshes ahead of an update. The
record of the change is ``runs/refresh_1.7.rst``.
