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

Branches balanced by delay
==========================

Runs cb-1 to cb-3: ``make FLOW_DIR=build/cbN THREADS=4 final`` at commit d837df0
with uncommitted changes, each from a copy of the release 1.0 build (the layout of
69e8cf0, so the tree and everything after it are rebuilt), then ``make clock-report``
on the final database with its SPEF and ``signoff run --only slack`` on its DEF. The
baseline is release 1.0 (so-7). Workload power comes from ``signoff run --only
power``. Hold cells are counted by cause with the clock report: each cell is traced
forward to the nearest register, macro or port that it delays and back to the one
that launches the path, and a register stands for its branch.

Cause
-----

On 1.0 every branch buffer was five buffers from the port, but the leaf trees below
them took 0.80 ns (west strip beside channel A) to 1.49 ns (channel C) at the slow
corner, so the branch medians lay from 1.79 to 2.39 ns and the falling-edge registers
at 1.50 ns. Their spread, and not the spread inside a branch (0.06 to 0.17 ns),
made the 1.01 ns of register skew. The channel trees were the deepest because a
channel branch spans the whole array from its buffer in the gap::

  clock report final clk slow: insertion at the registers 1.420 to 2.432 ns, skew 1.012 ns, at the macros 0.939 to 0.949 ns, skew 0.010 ns
  clock report final: hold cells scan chain, between branches                   1022
  clock report final: hold cells between two branches                            966

The earlier record left open why ``flow/cts.tcl`` printed a macro clock advance of
1.66 to 2.20 ns for a tree that has 0.85 to 1.38 ns once routed. The cause is the
``set_clock_latency`` of -0.5 ns on the macro clock pins, which the script sets as
the tree's target. It stays in the session after the tree is built, and the timer
then reads the built macro clocks 1.3 ns early. The advance check, the balance of
cs-5 and the repairs after the tree all saw those early macro clocks. The latency
is now removed as soon as the tree stands.

Fixes
-----

1. cb-1: the trunk chains have as many buffers as their distance needs (31
   ``sg13g2_buf_16`` against 71), and once the tree stands every branch, including
   the falling-edge tree, gets ``sg13g2_buf_2`` cells ahead of its branch buffer or
   inverter until its median arrival at the slow corner is within half a buffer of
   the latest. The macro branches are balanced to 1.0 ns ahead of that arrival
   (``macro_clock_lead``). The pin latency goes after the tree. The port buffers of
   ``clk`` and ``pclk`` are placed in the row at their pins.
2. cb-2: as cb-1, with each channel cut at the column gap into a west and an east
   branch, each with its buffer at the middle of its sinks.
3. cb-3: as cb-2, with ``sg13g2_buf_8`` above the leaf level (``-tree_buf``), where
   the tree builder had put 897 ``sg13g2_buf_16``. A balance buffer that overshoots
   the target by more than half a buffer comes out again. The first cb-3 run left the
   two port buffers overlapping, since their pins lie 2.9 um apart, so the
   legalizer moved them and the ``clk`` route kept a jog along the die edge. The
   second buffer now goes one row further in, both are fixed there, and cb-3 was
   run again. The table gives that run. The first one differed little (1,983 hold
   cells, 0.30 ns of skew, 31.78 mW of clock at the workload, setup 0.239 ns).

Results
-------

Clock power at full rate is at the typical corner with every gate open (``make
clock-report``), at the workload from sign-off. Named paths are on the flow's own
extraction, the other slacks from sign-off. Setup is at the slow corner, hold at the
fast one.

==============================================  ===============  ===============  ===============  ===============  ===============
Item                                            1.0 (so-7)       cs-5             cb-1             cb-2             cb-3
==============================================  ===============  ===============  ===============  ===============  ===============
Trunk ``sg13g2_buf_16``, balance buffers        71, 0            71, 33           31, 87           35, 83           35, 120
Levels, clk registers                           9 to 16          10 to 16         11 to 17         11 to 15         12 to 17
Insertion at registers, slow (ns)               1.420 - 2.432    1.482 - 2.449    2.134 - 2.476    1.984 - 2.304    2.183 - 2.493
Skew at registers, slow / fast (ns)             1.012 / 0.446    0.968 / 0.415    0.342 / 0.128    0.319 / 0.119    0.310 / 0.121
Branch medians, rising, slow (ns)               1.79 - 2.39      -                2.18 - 2.38      2.05 - 2.21      2.22 - 2.39
Falling-edge registers, median slow (ns)        1.50             -                2.34             2.22             2.45
Macro clock advance, slow (ns)                  0.847 - 1.378    1.308 - 1.402    0.832 - 1.037    0.897 - 1.005    0.892 - 1.002
Macro clock advance, fast (ns)                  0.365 - 0.604    -                0.378 - 0.439    0.387 - 0.432    0.383 - 0.427
Clock power at full rate (mW)                   36.44 of 227.14  36.3 of 217.5    35.40 of 224.47  36.16 of 224.93  34.66 of 223.13
Clock power at the workload (mW)                32.22 of 125.17  -                -                32.38 of 125.03  31.87 of 124.54
Hold cells                                      2,421            1,968            2,398            1,672            1,976
Hold cells, scan, across branches               1,022            -                1,192            955              1,209
Hold cells, scan, in one branch                 76               -                80               49               54
Hold cells, across branches                     966              -                579              383              526
Hold cells, in one branch                       98               -                86               140              16
Hold cells, input port to reg.                  243              -                393              69               148
Hold cells, register to output                  13               -                24               75               20
Hold cells, into the macros                     2                -                44               1                3
Hold cells, falling-edge tree                   1                -                0                0                0
Global-route overflow, first / final            1,775 / 1,640    1,992            809 / 859        707 / 780        667 / 721
Setup func, slow / typical                      0.299 / 1.425    0.592 (flow)     0.569 / 1.595    0.435 / 1.546    0.098 / 1.555
Setup bist, slow                                0.299            -                0.569            0.120            0.098
Setup shift, slow                               0.946            -                0.459            0.456            0.755
Hold, fast (every mode)                         0.066            0.079 (flow)     0.063            0.060            0.089
Hold, slow (every mode)                         0.341            -                0.286            0.315            0.302
Falling-edge registers to macros, setup         1.313            -                0.646            0.477            0.477
Merge to ``B_DIN``, hold                        0.265            -                0.256            0.252            0.259
SRAM read to read word, setup                   0.787            -                0.837            0.909            0.911
Into the BIST falling-edge registers, setup     0.503            -                0.911            0.429            1.011
Shift chain heads from ``scan_in``, setup       0.771            -                0.726            0.581            0.980
Input ports, hold                               0.242            -                0.091            0.121            0.097
Output ports, setup / hold                      1.487 / 0.223    -                1.180 / 0.181    1.357 / 0.136    1.128 / 0.164
Clock wire check, nets / faults / narrow um     6 / 11 / 32.4    -                -                -                2 / 3 / 1.2
==============================================  ===============  ===============  ===============  ===============  ===============

The falling-edge tree now gets its own chain of balance buffers from the root
(five on cb-3), so its registers sit with the rest. The cb-3 report lines::

  clock report final clk slow: insertion at the registers 2.183 to 2.493 ns, skew 0.310 ns, at the macros 1.288 to 1.370 ns, skew 0.082 ns
  clock report final slow: macro clock advance 0.892 to 1.002 ns
  clock report final typical: clock network 34.66 mW of 223.13 mW, clocks at full rate
  clock report final: 1976 hold cells
  figures: period_ns=7.142 setup_slack_ns=0.098442 hold_slack_ns=0.08935
  figures: power_mw=124.54

The register skew at the slow corner is 0.31 ns, against the aim of 0.5 ns, and
the clock takes 31.87 mW of the workload power, against 32.22 mW on 1.0. The
macro clock advance stays at 0.89 ns or more at the slow corner, above the 0.5 ns
that the read-modify-write needs, and ``flow/cts.tcl`` holds it at the tree. The
channel halves (cb-2) take the most hold cells away: the leaf trees get shallower,
so the latest branch and with it the whole tree comes 0.17 ns earlier, and the 5%
derate on the unshared part of the clock paths costs less hold. ``sg13g2_buf_8``
above the leaf level (cb-3) saves 1.5 mW of clock power at full rate but adds 0.19
ns of insertion, and with it 304 hold cells against cb-2. Both stay under the 2,421
of 1.0, but only cb-3 brings the clock under 1.0's at the workload (31.87 mW, where
cb-2 takes 32.38 mW), so the settings of cb-3 are kept. Without
``clock_tree_buffer`` the tree would keep 300 fewer hold cells for 0.5 mW more.

Moving the falling-edge registers to the bank arrival costs the half period from
them into the macros about 0.8 ns (``bist_read`` to ``B_BIST_MEN``, 0.48 ns left)
and gains the paths into them from rising-edge registers. The BIST broadcast inside
``u_mbist`` reads 0.12 ns at the slow corner on cb-2 in sign-off
(``u_start_sync.q`` to ``mbist_clear``, a weak ``nor2b_1`` driving 108 fF), and
1.01 ns on cb-3 in the flow's extraction. The shift chain heads keep 0.46 to 0.76 ns in sign-off. The input
ports lose hold margin, since the registers behind them no longer sit earlier than
the mean arrival that the port budgets count from. The hold cells at the inputs
rise on cb-1 and fall below 1.0's count once the tree is shallower.

The worst setup of cb-3 in sign-off is 0.098 ns, against 0.299 ns on 1.0, on the
read-port select of bank 7 (``r_from_b`` to ``read_word``), where the repair strung
eleven ``inv_1`` rebuffers on the select's fanout. Its launch and capture clocks are
0.05 ns apart, so the clock is not the cause. The flow's own extraction reads 0.46 ns
there (2.04 ns on 1.0), so the repair at the ECO stage left it alone.

What is missed
--------------

* Clock power at the workload is 31.87 mW on cb-3, only 0.35 mW under the 32.22 mW
  of 1.0, though the aim is met. At full rate with every gate open cb-3 takes
  34.66 mW against 36.44 mW. The leaf levels and the tree builder's upper levels
  take 32 of the 36 mW, the trunk 1.3 mW and the balance buffers 0.4 mW (cb-2, by
  instance), so the designed levels cannot save much more. The rest is in the leaf
  trees, whose fanout the kit's limit of 8 sets.
* The balance uses placement estimates. They read every branch 0.15 to 0.35 ns
  later than the routed layout, and the strips with long trunk wires by up to 0.19
  ns more than the channels (east strip beside channel C: 2.52 ns estimated, 2.18 ns
  routed on cb-1), so the routed branch medians still spread by about 0.2 ns. A flow
  estimate of the clock wires on their real layers and width would close most of
  it.
* Most hold cells are now on scan paths that cross from one branch into another
  (1,209 on cb-3). Those pairs share only the trunk, and at the fast corner the
  derates on about 0.9 ns of unshared clock path alone take about 0.09 ns of hold.
  Fewer cells would need fewer crossings in the chain order, or a shallower tree.
  Of the functional ones, 229 sit on paths from the west strip beside channel C
  into the one beside channel D, so the cut between those two strip branches
  probably runs through connected logic. This was not looked into further::

    clock report final: hold cell pair clk_west_3_1 register -> clk_west_4 register         229

* ``clock_structure stock`` now stops in ``flow/cts.tcl`` at the check of the macro
  clock advance (0.134 to 0.566 ns, against at least 0.35 ns). The stock tree
  builder ignores the pin latency, and its advance is what the routed so-6 layout
  had (0.130 ns). The check passed before only because it read the macro clocks
  1.3 ns early.

Not checked
-----------

* Only the slack and power checks of sign-off were run. The full ``make signoff``,
  the clock wire check of cb-1 and cb-2 and the workload power of cb-1 were not.
* The stock structure was run only up to its stop in the clock stage.
* The named paths come from the flow's extraction. Sign-off reads the worst setup
  up to 0.37 ns lower on some paths (``r_from_b`` above, the BIST broadcast on
  cb-2).

Release 1.1 layout
------------------

The release 1.1 layout (commit 38d48a9) takes the settings of cb-3 together with the
flow's timing at the sign-off's scale (``runs/correlation.rst``), the fixed cells at
the input pins (``runs/intake.rst``), the clock cells kept off the rail stacks
(``runs/clock_wires.rst``) and the unit boxes of global placement
(``runs/congestion.rst``). On that placement the tree is shallower again, and with
repairs that no longer chase the flow's old optimism the hold cells fall to 652::

  clock report final clk: 14470 registers at 10 to 14 levels, 64 macro clock pins at 5 to 6 levels, 1965 nets above the leaf level
  clock report final clk slow: insertion at the registers 1.991 to 2.372 ns, skew 0.381 ns, at the macros 1.132 to 1.235 ns, skew 0.103 ns
  clock report final slow: macro clock advance 0.911 to 1.064 ns
  clock report final typical: clock network 35.64 mW of 247.61 mW, clocks at full rate
  clock report final: 652 hold cells

==============================================  ===============  ===============
Item                                            1.0 (so-7)       1.1 (38d48a9)
==============================================  ===============  ===============
Skew at registers, slow / fast (ns)             1.012 / 0.446    0.381 / 0.165
Macro clock advance, slow / fast (ns)           0.85-1.38 /      0.91-1.06 /
                                                0.37-0.60        0.39-0.46
Clock power at full rate (mW)                   36.44            35.64
Clock power at the workload (mW)                32.22            30.98
Hold cells                                      2,421            652
Hold cells, scan, across / in one branch        1,022 / 76       390 / 2
Hold cells, across / in one branch              966 / 98         105 / 2
Hold cells, input port / output port            243 / 13         4 / 148
Hold cells, into the macros                     2                1
Setup func and bist / shift, slow (ns)          0.299 / 0.946    0.178 / 0.662
Hold, fast (ns)                                 0.066            0.034
==============================================  ===============  ===============

All three aims are met on the release layout: 0.38 ns of register skew at the slow
corner, 30.98 mW of clock at the workload and 652 hold cells. The register to
output port count rises from 13 to 148, since the output registers no longer sit
early against the mean arrival that the output budgets count from. The setup and
hold figures are those that the sign-off recorded for this layout.
