Clock structure from the floorplan
==================================

Runs cs-1 to cs-5: ``make FLOW_DIR=build/clockN THREADS=4 final`` at commit 05c4abe
with uncommitted changes, from the baseline placement (``7_place.odb`` of so-6), and
``make clock-report`` on each final database with its extracted SPEF. The baseline is
the so-6 layout. Clock power is at the typical corner with both clocks at their full
rate and every clock gate open, which is an upper bound for the workload. Hold cells
are the cells that the repairs name ``hold*``.

Cause
-----

The tree builder drives every sink from the ports on its own, so the clock has no
structure that follows the floorplan. On the baseline the registers sit 10 to 12
cells below the port, 1,422 nets lie above the leaf level, and the register arrivals
spread by 0.46 ns at the slow corner::

  clock report final clk: 14470 registers at 10 to 12 levels, 64 macro clock pins at 8 to 10 levels, 1386 nets above the leaf level
  clock report final clk slow: insertion at the registers 1.825 to 2.285 ns, skew 0.460 ns, at the macros 1.450 to 1.934 ns, skew 0.484 ns
  clock report final slow: macro clock advance 0.130 to 0.597 ns

Note that the macro clock advance measured here, on the routed design in a session
of its own, is below the 0.35 ns that ``flow/cts.tcl`` holds, while that script
prints 1.283 to 1.469 ns for the same tree. The cause was not looked into.

Design
------

``flow/clock_trunk.tcl`` finds the macro rows, the column gap and the channels by
query, and builds the upper levels of both clocks from ``sg13g2_buf_16``:

* ``clk`` enters at the south end of the column gap. Its port buffer drives a root
  buffer in the gap at the middle of the array, and the root drives a spine buffer in
  the gap at each channel and a chain to the south strip.
* Every sink goes to a region: a channel (with the gap and the north margin next to
  it), the part of the west or east strip beside a channel, or the south strip. Each
  spine drives one chain for each region of its channel, and every chain has the same
  number of buffers, so that each branch buffer is five buffers from the port buffer.
  No step of a chain is longer than 1,100 um (``clock_trunk_span``).
* The macro clock pins of each channel and column hang on a buffer of their own at
  the branch level, with no tree below it. That is where the macro clock advance
  comes from.
* The inverter that clocks the falling-edge registers of all 16 banks moves to the
  root and becomes ``sg13g2_inv_16``.
* ``pclk`` gets one chain from its port buffer to a branch buffer at the middle of
  its sinks in the west strip.

The tree builder then builds the leaf levels below the branch nets. Five variants
were run.

1. Half-array spines, one branch for each half of a strip, and
   ``clock_tree_synthesis -clk_nets`` with the branch nets and every net behind a
   clock gate. Each net got a well balanced tree of its own, but the trees behind the
   786 clock gates were not balanced against their parents, so the gated registers
   came up to 1.5 ns late. Judged after the tree, with placement estimates.
2. As 1, with the gates of each region on a branch net of their own that is fed one
   stage higher. The gated registers were still 0.4 to 1.0 ns late, and hold repair
   at global route took 2,400 cells.
3. As 1, but each branch net is made a clock of its own while the tree is built
   (``create_clock`` on the branch buffer's output), and the port clocks come back
   with the SDC once the tree stands. The tree builder then balances the gated trees
   as it does from a port. The strip halves, with up to 3,270 registers each, came out
   up to 0.5 ns later than the channels.
4. As 3, with a spine at each channel and the strips cut at the channels, so that a
   strip branch holds 555 to 2,028 registers and a channel about 1,050. This is the
   variant kept, and the default (``clock_structure designed`` in
   ``flow/route_settings.tcl``). ``clock_structure stock`` gives the tree builder's
   own tree from the ports.
5. As 4, with the branches balanced after the tree: ``sg13g2_buf_4`` cells go ahead
   of each early branch buffer, one at a time, until its median register arrival
   is within half a buffer of the latest branch (33 cells, up to 5 a branch). The
   medians then lay within 0.15 ns, but the falling-edge registers and the macros
   stayed early, and hold repair took 700 more cells than in attempt 4. Balancing
   is kept behind ``clock_balance_limit``, which is 0.

Results
-------

Figures are from the final database with extracted wires, except attempt 1, which
stopped after the tree (placement estimates). Setup is at the slow corner and hold at
the fast one.

========================================  ==============  ==============  ==============  ==============  ==============  ==============
Item                                      Stock (so-6)    1               2               3               4               5
========================================  ==============  ==============  ==============  ==============  ==============  ==============
Levels, clk registers                     10 to 12        11 to 20        9 to 18         9 to 14         10 to 15        10 to 16
Levels, macro clock pins                  8 to 10         8               6               6               6               6
Insertion at registers, slow (ns)         1.825 - 2.285   1.423 - 3.100   1.272 - 3.033   1.409 - 2.361   1.476 - 2.327   1.482 - 2.449
Skew at registers, slow / fast (ns)       0.460 / 0.253   1.677 / 0.739   1.761 / 0.756   0.952 / 0.418   0.851 / 0.370   0.968 / 0.415
Skew at macros, slow (ns)                 0.484           0.046           0.049           0.049           0.012           0.013
Macro clock advance, slow (ns)            0.130 - 0.597   0.764 - 0.960   0.827 - 1.091   0.912 - 1.349   0.813 - 1.261   1.308 - 1.402
pclk skew, slow (ns)                      0.097           0.994           0.820           0.097           0.080           0.077
Nets above the leaf level, clk + pclk     1,386 + 36      2,108 + 63      2,140 + 63      1,681 + 85      1,842 + 51      1,875 + 51
Hold cells                                2,003           2,064           4,830           1,346           1,254           1,968
Clock power, typical (mW)                 24.9 of 208.5   36.3 of 220.7   39.8 of 224.9   32.3 of 213.6   36.2 of 217.6   36.3 of 217.5
Largest clock pin slew, slow (ns)         0.165           0.140           0.152           0.150           0.135           0.139
Setup after the tree and repair (ns)      -0.651          -1.860          -0.288          -0.300          -0.361          -0.332
Setup at global route, before repair      +0.218          -               +0.531          +0.154          +0.435          +0.185
Hold at global route, before repair       -0.225          -               -0.085          -0.009          -0.008          -0.002
Global-route overflow (tracks)            2,478           -               1,834           1,833           2,372           1,992
Setup, final (ns)                         +0.525          -               +0.370          +0.390          +0.553          +0.592
Hold, final (ns)                          +0.087          -               +0.049          +0.092          +0.057          +0.079
Hold at the macro inputs, final (ns)      +0.170          -               +0.201          +0.272          +0.238          +0.422
========================================  ==============  ==============  ==============  ==============  ==============  ==============

The report lines of attempt 4::

  clock report final clk: 14470 registers at 10 to 15 levels, 64 macro clock pins at 6 to 6 levels, 1842 nets above the leaf level
  clock report final clk slow: insertion at the registers 1.476 to 2.327 ns, skew 0.851 ns, at the macros 0.939 to 0.950 ns, skew 0.012 ns
  clock report final slow: macro clock advance 0.813 to 1.261 ns
  clock report final typical: clock network 36.17 mW of 217.63 mW, clocks at full rate
  finish slow: worst setup 0.553 ns, total negative 0.000 ns, worst hold 0.213 ns, at the macros 0.531 ns
  finish fast: worst setup 2.234 ns, total negative 0.000 ns, worst hold 0.057 ns, at the macros 0.238 ns

Attempt 4 meets what the clock stage is held to: setup stays positive at global
route (+0.435 ns before repair, against +0.218 ns), hold and the macro inputs' hold
pass at the fast corner, and no clock pin exceeds 0.18 ns. It ends with 0.028 ns
more setup slack than the stock tree, 37% fewer hold cells, and every macro clock at
least 0.8 ns ahead of its bank at the slow corner, where the stock tree left some
macros only 0.13 ns ahead.

It costs clock power and skew. The clock network takes 11.3 mW more at full rate,
there are 471 more nets above the leaf level, and the register skew is 0.85 ns
against 0.46 ns. The trunk holds 71 ``sg13g2_buf_16`` besides the two port buffers,
which are sized up to the same cell, and each of the 14 leaf trees
of ``clk`` has top levels of its own, but the power was not broken down by level.
Each leaf tree is balanced in itself (0.06 to 0.17 ns), and nothing balances one
branch against another: the median register arrivals of the branches lie between
1.70 ns (south strip) and 2.24 ns (east strip beside channel C) at the slow corner,
and the falling-edge registers start at 1.48 ns. Padding the early branches
(attempt 5) gained 0.039 ns of final setup for 714 more hold cells, so it is off.

The clock wire check (``make clock-wires``) fails on attempt 4 as it does on so-6:
64 nets with 111 faults and 190.5 um of narrow wire away from pins, against 64 nets
with 122 faults and 95.7 um. On both, the faults are short pieces of single width
on ruled nets.

Not checked
-----------

* None of these attempts went through sign-off. The closing layout (so-7,
  ``runs/closure.rst``) is attempt 4 with the channel mouths and the ECO stage, and
  passed it: at the slow corner its registers see 1.42 to 2.43 ns of insertion
  (skew 1.01 ns), the macros 0.94 to 0.95 ns, the macro clock advance is 0.85 to
  1.38 ns, 2,045 nets lie above the leaf level (clk 1,996, pclk 49), 2,421 hold
  cells were added, and the clock takes 32.2 mW of the 125.2 mW workload power
  (36.4 mW of 227.1 mW with the clocks at full rate).
* Clock power used no workload activity. The so-6 activity is keyed by net names,
  and those of the clock nets change with the tree.
* The settings as they stand (attempt 4, balancing off) were rerun from placement to the
  final database and gave the same figures as attempt 4.
* The stock figures are from the baseline copy of so-6. The stock path of
  ``flow/cts.tcl`` was rerun after the change up to the tree and printed the same
  figures as the baseline.
