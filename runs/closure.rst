Closure of the layout
=====================

The layout signed off in so-6 (commit 5b9526a) had the tree builder's own clock
tree, global routing 2,478 tracks over its adjusted capacity, 122 tapered segments
on the clock nets above the leaf level and no ECO stage. The changes of this closure
were made side by side and merged: the designed clock structure
(``runs/clock_structure.rst``), the clock rule held to Metal3 and Metal4
(``runs/clock_wires.rst``), the channel mouths held to low density
(``runs/congestion.rst``) and the ECO stage (``runs/eco.rst``). The runs below judge
the merged layout with the sign-off command's timing and electrical checks
(``signoff run ... --only slack,clocks,electrical``, 3 to 8 minutes), then close the
last misses in the ECO stage.

Merged runs
-----------

cl-1, the designed tree with the clock rule on Metal3 and Metal4 and the ECO stage
(nothing to fix). The crossing check could not read the final netlist, because
each trunk buffer carried the name of the net that it drives::

  ERROR crossings    0 of 1 items passed, 14 s
        error run: yosys exited with 1: ... Cannot add cell `\clk_channel_1_0' because a signal with the same name was already created

The trunk buffers are now named ``..._buffer``. Setup and hold then passed, but at
+0.238 and +0.016 ns, where the flow's own extraction read +0.434 and +0.065 ns.

cl-2, cl-1 with the channel mouths. Overflow fell to 1,640 tracks, but three
checks failed::

  fail setup/func/slow_1p08V_125C: -0.25975 ns (at least 0), u_event_ctrl.scan_tag[3]$_DFF_PP0_/Q to u_road_finder[1].input_masks[39]$_DFF_PP0_/D
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank[9].u_sram.u_macro/A_DOUT[24] 64.72 fF (at most 64)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The failing path runs between two clock branches (launch through the channel C
branch and the event controller's gate at 2.61 ns, capture through the road finder's
gate at 2.35 ns) with slews up to 0.85 ns on its weak drivers. The flow read
+0.254 ns on it, so its extraction is about 0.5 ns more optimistic than the sign-off
timing on such paths. On ``rst_n`` the repair after the tree had left the core reset
synchronizer's first flop on the port itself, beside the port buffer's load.

cl-3, the stock tree with the channel mouths, to compare. Overflow fell to 1,050
tracks, but setup failed by -0.295 ns (``u_crossbar[0].update_id[4]`` to a plane
entry's clock gate) and ``rst_n`` again had no buffer.

cl-4, cl-2 with the ECO stage repairing setup to 0.4 ns and hold to 0.05 ns on its
own extraction. It added 261 cells and resized 81 for setup and added 27 for hold,
rerouted 630 nets in 21 s with no marker, and the sign-off timing passed (setup
+0.299 ns, hold +0.066 ns, every clock check). The capacitance and ``rst_n``
misses remained, since the flow's extraction found no capacitance miss.

cl-5, the closing layout: cl-4 with two hand edits in ``flow/eco_edits.tcl``, a
buffer behind ``rst_n`` and one behind ``A_DOUT[24]`` of bank 9's macro. Slack,
electrical, clocks, crossings, structure and rebuilt passed.

Sign-off
--------

so-7 is ``make signoff`` from a clean checkout of commit 69e8cf0. rl-1 is
``signoff run signoff/olenek_rf.toml --release`` on the same build, run beside it
with its own output folder.

Both end in SIGNOFF PASS. ``make signoff`` took 50 min 17 s (the kit's DRC with its
extra rules 42 min of it) and the release run 21 min 20 s::

  PASS  slack        57 of 57 items passed, 254 s
  PASS  clocks       24 of 24 items passed, 506 s
  PASS  drc          3 of 3 items passed, 2505 s
  SIGNOFF PASS olenek_rf: 31 passed; not applicable: frozen, levels, faults
  own check clock-wires: FAIL, see build/checks/clock-wires.log
  sign-off command exit status 0, 1 own checks failed

and the release run::

  PASS  mutants      2 of 2 items passed, 1272 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS olenek_rf: 31 passed; not applicable: frozen, levels, faults

Every other own check passed and failed its bad input. ``make handoff`` on the same
build collected every view (``runs/release.rst``).

==========================================  ====================  ====================
Figure                                      so-6 (5b9526a)        so-7 (69e8cf0)
==========================================  ====================  ====================
Setup, slow corner, func and bist (ns)      +0.532                +0.299
Setup, slow corner, shift (ns)              +1.666                +0.946
Hold, fast corner, every mode (ns)          +0.028                +0.066
Workload power (mW)                         114.8                 125.2
Clock power in the workload (mW)            22.3                  32.2
Static drop, worst rail                     0.37% (4.39 mV)       0.42% (5.07 mV)
Electromigration, worst at 1.25 times       0.40                  0.43
Clock nets above the leaf level             1,422                 2,045
Tapered clock segments, nets, length        122, 64, 95.7 um      11, 6, 32.4 um
Macro clock advance, slow (ns)              0.13 to 0.60          0.85 to 1.38
Register skew, slow (ns)                    0.46                  1.01
Hold cells                                  2,003                 2,421
Global-route overflow (tracks)              2,478                 1,640
Detailed-route markers                      0                     0
Mutants, all and control                    25 of 30, 15 of 20    26 of 30, 16 of 20
Coverage, lines and branches                99.84%, 99.56%        100%, 99.78%
Latency, throughput, BIST, RTL and gates    64, 32, 16            64, 32, 16
BIST fault run, banks found                 -                     0, 5, 10, 15
DRC and LVS                                 drc 3/3, lvs 10/10    drc 3/3, lvs 10/10
Worst EM at a tap (TopMetal1 beside it)     -                     0.102
Utilization, floorplan and placed           53.0%, -              53.0%, 59.2%
Die area (um2)                              5,142,300             5,142,300
Synthesized cells, sign-off's count         55,405                55,405
Intake of the views, slow-corner misses     -                     6 ports
==========================================  ====================  ====================

What is still open
------------------

The clock wire check still fails: 11 segments on 6 of the 2,045 clock nets above
the leaf level stay at the default width, 32.4 um of 297.4 mm (``signoff/pending``).
Global routing ends 1,640 tracks over its adjusted capacity, so detailed routing was
started with overflow, as before; it leaves no marker. The intake of the closing
views fails at the slow corner on six port differences that lie 4 to 14 ps past
their listed ranges (``runs/intake.rst``). The register skew of the designed tree is
twice that of the tree builder's own, and the flow's extraction reads setup about
0.4 ns better than the sign-off's, whose slow corner takes the nominal capacitance
1.12 times; the ECO stage's setup margin covers that gap, and a flow extraction at
the sign-off's scale would be the better fix.
