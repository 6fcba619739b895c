Release 1.6 speed grade
=======================

Release 1.6 closes release 1.5's function, outline and pins at 160 MHz (6.25 ns). A
full-cycle path loses 0.892 ns against release 1.5 and a half-cycle path 0.446 ns.
Setup figures are at the slow corner with OCV and the 0.215 ns uncertainty, hold
figures at the fast corner. The reserve is the 0.5 ns setup reserve of the units where
metal-only changes land (pairing, counters, APB registers, event control, BIST
controller) and of every clock-gate enable, which ``make unit-reserve`` checks.

Budget report
-------------

``make speed-budget BUDGET_LAYOUT=...`` times a final layout's setup endpoints on its
extracted wires twice, under this commit's constraints and under those of release 1.5
(commit f6e9f30), and sorts them by path class. On release 1.5's own layout, rebuilt
from f6e9f30 (final DEF eb23a9a244d6), it gives ``runs/speed_budget_1.5.txt``, which
lists every endpoint below zero at 6.25 ns and every reserved endpoint below 0.5 ns
with its slack at 7.142 ns. It is the reason for each change below.

========================  ========  =============  ==========  =========================================
Class                     Below 0   Under reserve  Worst (ns)  Worst endpoint, slack at 7.142 ns
========================  ========  =============  ==========  =========================================
merge into ``B_DIN``      9         -              -0.734      bank 10 ``B_DIN[31]`` (bist), +0.158
falling-edge launch       0         -              +0.167      bank 7 ``B_BIST_MEN`` from ``bist_read``, +0.613
macro read                2         -              -0.029      bank 1 ``A_DOUT[1]`` to ``scan_data``, +0.864
clock-gate enables        10        101            -0.288      bank 14 entry gate from the crossbar, +0.604
reset recovery            0         8              +0.113      core reset into the falling-edge registers
event control outputs     18        6              -0.242      ``scan_tag`` to a road finder, +0.650
counters                  0         0              +0.853      -
BIST controller           0         2              +0.408      ``start_sync`` to ``mbist_clear``, +0.854
pairing                   0         25             +0.298      a road to ``lower_bound``, +1.190
event control             2         4              -0.172      a bank's drop to ``record_drop``, +0.720
register to register      32        -              -0.347      schedule copy to bank 1 ``i_pos``, +0.545
input and output ports    0         1              +0.193      ``hit_valid[1]``, +1.085
========================  ========  =============  ==========  =========================================

Release 1.5's layout was repaired for 7.142 ns, so these figures show where the period
bites before any repair, not what a layout repaired for 6.25 ns keeps. The first run
at the new period (sg-0) answered that.

Runs
----

=======  ========  =========  =========  =========  ========  ==========  ===================================
Run      Commit    Setup      Setup      Hold       Overflow  Hold cells  Change
                   func (ns)  bist (ns)  fast (ns)  (tracks)
=======  ========  =========  =========  =========  ========  ==========  ===================================
sg-0     aa9ca9f   +0.189     +0.189     +0.059     -         1,694       period alone
sg-1     59f4d14   +0.213     +0.138     +0.044     2,455     1,968       falling-edge reset copy (R1)
sg-2     35019ff   +0.228     +0.228     +0.069     2,389     2,133       macro lead 0.85 ns
sg-3     c96a1ef+  -0.156     -          +0.066     2,422     1,773       merge cones at the pin edge
sg-4     46ee31f   +0.232     +0.232     +0.067     2,389     2,133       units' reserve at the ECO stage
sg-5     4b4f1a4   +0.161     -0.073     +0.069     2,389     2,133       higher price of the period
sg-6     bd6044b   +0.198     -0.047     +0.069     2,334     2,113       units' reserve at global route
sg-7     bd6044b+  +0.232     +0.232     +0.067     2,389     2,133       repair at high effort
sg-8     14d5cb0   -0.092     -0.312     +0.044     2,094     1,348       RTL changes R2 and R3
sg-9     1673f9a   +0.122     -0.231     +0.087     2,094     2,165       ECO slew repair at margins
sg-10    3457740   +0.087     +0.033     +0.041     1,806     1,838       BIST mode at global route
sg-11    8b4b5f4   +0.175     +0.099     +0.085     1,969     2,743       enables' reserve at global route
sg-13    73f50d3   +0.165     +0.099     +0.085     1,969     2,743       clock wire rule, neighbours
=======  ========  =========  =========  =========  ========  ==========  ===================================

Setup and hold are the flow's own figures after extraction. A ``+`` marks a run made
from the commit with a change that was not kept as such. sg-12 is sg-13's first try
of the clock wire rule and is described with it. The overflow is the global router's
tracks over its adjusted capacity after the repair there, with seed 1.

Period alone (sg-0)
^^^^^^^^^^^^^^^^^^^

Commit aa9ca9f changes only the period, in design.json, the SDCs and the bench
runners. The flow repairs every class in the budget report: the sign-off's slack check
on its layout (``--only slack,electrical,clocks``) passed with setup +0.189 ns
and hold +0.068 ns, and every enable kept its reserve (+0.657 ns). The one unit that
missed its reserve was the BIST controller, at +0.189 ns: the core reset is released
from the rising edge at its synchronizer and reaches the controller's falling-edge
broadcast registers across the die in half a cycle. Its global-route figures were
lost, since a later make call rebuilt that folder's stages before they were read.

Falling-edge reset copy (sg-1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Commit 59f4d14 gives the core reset synchronizer a falling-edge copy, released one
falling edge after the synchronizer's own output by a flop beside it, and resets the
BIST controller's falling-edge registers from it. Their recovery then has a whole
cycle (+1.04 ns in sg-1 against +0.189 ns). The controller then missed its reserve on
a half-cycle data path, ``element`` to ``mbist_read`` (+0.374 ns), which the ECO stage
did not repair, since its reserve covered the enables only.

Macro lead (sg-2)
^^^^^^^^^^^^^^^^^

Commit 35019ff balances each macro clock net to 0.85 ns ahead of the median arrival
at its own banks' registers, in place of 1.0 ns ahead of the latest branch. The
derivation is in the specification (Hold and clock skew at the macros). Over the
sixteen macros the merge went from +0.387 to +0.482 ns and the falling-edge launch
from +0.213 to +0.258 ns, the read from +0.449 to +0.347 ns and the hold at the macro
inputs from 0.244 to 0.211 ns. The hold cells at macro inputs rose from 17 to 67.

Merge cones at the pin edge (sg-3, not kept)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``flow/merge_place.tcl`` (commit c96a1ef) found each bank's merge cone from its
``B_DIN`` pins, 242 to 256 cells each, and the falling-edge registers that drive the
other macro pins, and moved them into a 40 um strip in front of the pins before
legalization: 3,071 cells by 312 mm in all and 279 registers. The worst merge path
fell to -0.333 ns (bank 10) from +0.482 ns, and a bank register path to -0.474 ns,
because the cones' launch registers stayed where global placement had put them and the
strip ran the whole width of the macro. It was taken out (6e4a03e).

Unit reserve at the ECO stage and the clock wire rule (sg-4)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Commit 8c08179 gives the registers of the reserved units the reserve in the ECO
stage's repair, as the enables had it (``set_unit_reserve``). The BIST controller's
half-cycle path went from +0.374 to +0.730 ns. The clock wire rule of release 1.6
(``flow/clock_wire_rule.tcl``) found 6 faults on two clock nets after routing. Its
first version blocked the fault's own layer, Metal3, across the column and left 21
faults after one round and 57 after two, with 1,315 router markers. Blocking Metal4,
the layer that runs along the column, instead (46ee31f) left 4 and then 0. The
sign-off's slack and electrical checks on this layout passed, and its power
check read 126.44 mW. Two reserve misses were left: event control's frame flags from
the cluster finders' truncation reports (+0.413 ns) and counter 2's clock gate enable
(+0.487 ns), whose path runs from event control through the carry of the counter's
17-bit saturation sum.

Repair effort (sg-5 to sg-7, not kept)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO stage's setup repair stopped with 66 endpoints under its targets, noting that
a further step cost more area than it gained. A higher price of the period (sg-5)
made it take its buffering step back and left the BIST mode at -0.073 ns. The units'
reserve at global route alone (sg-6) left the BIST mode at -0.047 ns. High effort
(sg-7) gave the same repair as sg-4. None of them reached the two misses, so they
were taken to the RTL. The global route's reserve of sg-6 stayed in the flow, and the
later runs met setup with it.

RTL changes R2 and R3 (sg-8)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

R2 (commit d406c37) refuses a counter's increment of one on an all-ones count instead
of on the carry of the sum, the same function for increments of 0 and 1. R3 (14d5cb0)
registers the truncation reports on arrival at event control. The bench passed 16 of
16 runs at RTL, and ``make saturation``, ``saturation-fails``, ``range-saturate``,
``four-state``, ``tag-repeat`` and ``mutant-kills`` passed with their failing runs.
The new netlist placed differently, and sg-8 ended at -0.092 ns in the functional mode
and -0.312 ns in the BIST mode, with the merge of bank 4 from its position register
the worst. Its path held a nand4_1 on 86 fF of wire with 1.575 ns of slew, which the
Liberty limits pass and which the ECO stage's setup repair did not touch.

ECO slew repair and the BIST mode at global route (sg-9, sg-10)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO stage now repairs slew and load to the placement stage's margins on the
extracted wires (1673f9a), which added 551 buffers and took the functional mode to
+0.122 ns. The BIST mode stayed at -0.231 ns, because the global route's repair timed
the functional mode alone, and the BIST mode's case analysis opens merge paths from a
bank's position register that the functional mode holds shut. With the BIST mode
repaired at global route too (3457740, sg-10) both modes met, at +0.087 and +0.033 ns,
and three queue entry gates behind event control's flush stayed under the reserve
(0.445 to 0.489 ns).

Enables' reserve at global route and the clock wire rule (sg-11 to sg-13)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the enables' reserve at global route as well (8b4b5f4) every unit and enable kept
its reserve, the least being 0.553 ns, for 163 more tracks of overflow than sg-10 and
905 more hold cells, 226 of them at macro inputs. Release 1.5 had kept the enables'
reserve out of the earlier stages because holding it from the clock stage on raised
the overflow to 5,465 tracks; from global route on it costs far less. The clock wire
rule then made things worse on this layout: 6 faults became 31, since the router
redrew neighbouring clock nets at the default width while it cleared the blocked
boxes. The rule now draws such neighbours again alone, and a net that stays narrow at
the same column is kept off the fault's own layer there too (73f50d3). The faults went
6, 31, 2, 7 and 0 over two rounds (sg-12 stopped at 2 before the second change).

Release layout
^^^^^^^^^^^^^^

A clean run of the flow at commit d65105d rebuilt sg-13's layout exactly (final DEF
168c219f4c9c), and so did the release run so-19 at 8e49a56. On it the budget report's
classes read, at the slow corner in both modes (``make speed-budget``):

========================  ==========  ===============================================
Class                     Worst (ns)  Endpoint
========================  ==========  ===============================================
merge into ``B_DIN``      +0.099      bank 8 ``B_DIN[31]`` from ``m_use_w1`` (bist)
falling-edge launch       +0.165      bank 5 ``A_BIST_DIN[30]`` from ``bist_din_even``
macro read                +0.406      bank 11 ``A_DOUT[28]`` to ``scan_data``
clock-gate enables        +0.553      a bank 15 entry gate from its schedule copy
reset recovery            +0.902      a spare flop from the core reset
event control outputs     +0.423      ``flush_valid`` to bank 8's ``drop``
event control             +0.583      ``trunc_arrived`` from cluster finder 8
counters                  +1.155      -
BIST controller           +0.588      ``element`` to ``mbist_read``
pairing                   +0.561      -
register to register      +0.294      schedule copy to bank 5's ``drop``
========================  ==========  ===============================================

These are the flow's figures. The sign-off reads the same layout at +0.217 ns of
setup in the functional and BIST modes (the falling-edge launch of bank 5) and the
merge better than the flow does. The worst path is taken apart in
``runs/path_wires_1.6.txt``.

The power check on the release layout gives 127.08 mW (34.32 mW of clock, 49.61 mW
sequential, 11.73 mW combinational, 31.42 mW in the macros), against 110.85 mW at
140 MHz, which is 126.7 mW at the same energy per cycle, and the goal of 129.6 mW. The
drop is 0.449% on VSS (5.39 mV) and 0.330% on VDD, the worst supply segment 0.44 of
the DC limit and the worst tap 0.104 of it at 1.25 times the current, with at most
28.69 mA a tap at the workload (``doc/integration.rst``). The grid is release 1.5's.

Global routing ends 1,949 tracks over its adjusted capacity after its last pass
(1,969 after the repair), and two more placement draws of the release flow give 4,075
and 1,296 (mean 2,440, against 3,346 for release 1.5's three draws). The congestion
picture is ``doc/images/olenek_rf_congestion.png``. The hold cells number 2,743, 226 of
them at macro inputs, against 1,586 in release 1.5: they rose by 905 when the enables'
reserve came into the global route's repair (sg-10 to sg-11). Both stay open items.

What was not done
^^^^^^^^^^^^^^^^^

No clock-gate enable was computed a cycle early and no gate was moved down the tree,
since the repair with the reserve at global route reached every enable, so every
gate's clock duty is release 1.5's and ``make gate-duty`` was not run again. The merge
cones were not placed by script after sg-3's failure, and the merge path still runs
through cells along the channel. A per-macro lead was not drawn: the lead is set for
each of the eight macro clock nets from the median of its four banks. The repair's
margins at 6.25 ns depend on the placement draw, as sg-8 against sg-4 shows, so a
new netlist may need the same ideas again.
