Releases
========

A release is named by the commit whose layout it hands off, and no tag marks it. Its
runs are made in one clean checkout of that commit, on one build.

=======  ===========  ===================  ==========  ==========================================
Release  Commit       Runs                 Signed off  Open items
=======  ===========  ===================  ==========  ==========================================
1.0      69e8cf0      so-7, rl-1, rl-2     no          clock wires (11 segments on 6 nets), global
                                                       routing over capacity (1,640 tracks),
                                                       intake at the slow corner (6 ports)
1.1      38d48a9      so-8, rl-3, rl-4     no          clock wires (2 segments on 1 net,
                                                       0.52 um), global routing over capacity
                                                       (438 tracks)
1.2      d3dceb6      so-10, rl-6, rl-7    yes         global routing over capacity (438 tracks),
                                                       a flow goal and not a target of the
                                                       specification
1.3      e765c10      so-11, rl-8, rl-9    yes         global routing over capacity (489 tracks),
                                                       a flow goal and not a target of the
                                                       specification
1.4      e3cf5d5      so-12, rl-10, rl-11  yes         as 1.3, the base layers being 1.3's
=======  ===========  ===================  ==========  ==========================================

A release is signed off only where one run of ``make signoff`` from a clean checkout
of its commit gives SIGNOFF PASS and every one of the project's own checks passes.

Release 1.4
-----------

Release 1.4 is the layout of commit e3cf5d5: release 1.3's final database with a
metal-only ECO in which the error counters 1 to 7 saturate (``runs/eco_1_4.rst``).
``make signoff`` builds release 1.3's layout from the unchanged RTL, flow and
settings (its final DEF, SHA-256 5150a8cf8d1a, equals so-11's), applies the patches
of ``eco/`` to a copy of the RTL, model and cases and synthesizes it, applies the edit
list ``eco/release_1_4.tcl`` with ``eco/spare_rewire.tcl`` and the finish stage, and
judges the ECO's layout (final DEF 7a05a5f7899c) with ``signoff/olenek_rf_eco.toml``
and every own check. Release 1.3 still builds from commit e765c10.

The runs were made in one clean checkout of e3cf5d5 with the locked copies beside
it, on one build. so-12 (``make signoff``) took 66 min 11 s, with rl-10 (``signoff run
signoff/olenek_rf_eco.toml --release``) running beside it on the same build once the
views stood, and then rl-11 (``make handoff``, ``make intake``, ``make
intake-fails``). A first checkout of df5c140 was stopped during its DRC item, because
its record item would have read the 1.3 figures; its own checks all passed. The
summary lines of so-12::

  SIGNOFF PASS olenek_rf: 32 passed; not applicable: levels, faults
  sign-off command exit status 0, 0 own checks failed

and of rl-10::

  SIGNOFF PASS olenek_rf: 32 passed; not applicable: levels, faults

The frozen item (7 of 7) finds ports, clock tree, placement, base layers, pins, pin
order and outline equal to release 1.3's DEF, and the goals hold: no cell added,
removed, resized or moved, and 50 nets rerouted, those that the edit list touches.
equiv (6 of 6) proves the ECO's netlist equal to the patched RTL synthesized anew,
and rtl (6 of 6) equal to the patched RTL. The bench runs the twelve runs of the
design and the range_saturate case as a bench of its own (RANGE reads 65,530 after
820 events, where release 1.3 reads 64). Mutants catch 27 of 30 and 16 of 20 in
control logic in both runs; at release the extra bench does not count, and the
count stays at 27. Release 1.3's RTL gave 26 of 30 and 16 of 20 in a run on the same
day, and coverage is 100% of lines and 99.78% of branches in both. No survivor lies
in the counters. The figures recorded in ``runs/signoff.csv`` were renewed for slack
and size by run rc-2 (``signoff run signoff/olenek_rf_eco.toml --only slack,size
--record``) on the development build of the same layout, and the record item passes
(21 of 21).

The 25 own checks of ``make signoff`` pass, among them the saturation runs on the
patched RTL and the ECO's netlist (23 checks each) with their failing runs on release
1.3's RTL and netlist, the timing of the seven enables, and the spare report with the
edit list and its failing run on an unlisted use.

Run oc-1, at commit 62bfbb3 on the development build (final DEF 7a05a5f7899c, equal to
so-12's), ran the own checks added after so-12: ``make eco-timing-fails`` fails as it
must (four enables under a setup margin of 0.5 ns), ``make range-saturate-gate``
passes (RANGE reads 65,530 on the ECO's netlist), and ``make
range-saturate-gate-fails`` fails as it must (release 1.3's netlist reads 64).

Timing against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack per clock from the sign-off's timing tables of so-12, against so-11's. An
endpoint counts under the clock of its register's clock pin, and the clock gates'
enable pins count under Other:

=====  =======================  ====================  ====================  ====================
Mode   Check, corner            clk, 1.3 / 1.4        pclk, 1.3 / 1.4       Other, 1.3 / 1.4
=====  =======================  ====================  ====================  ====================
func   setup, slow_1p08V_125C   +0.524 / +0.524 ns    +5.016 / +5.016 ns    +0.522 / +0.124 ns
func   hold, fast_1p32V_m40C    +0.087 / +0.087 ns    +0.062 / +0.062 ns    +0.200 / +0.200 ns
func   setup, fast_1p32V_m40C   +2.454 / +2.454 ns    +6.344 / +6.344 ns    +2.310 / +2.310 ns
func   hold, slow_1p08V_125C    +0.300 / +0.300 ns    +0.279 / +0.279 ns    +0.605 / +0.605 ns
bist   setup, slow_1p08V_125C   +0.524 / +0.524 ns    +5.016 / +5.016 ns    +0.522 / +0.124 ns
bist   hold, fast_1p32V_m40C    +0.087 / +0.087 ns    +0.062 / +0.062 ns    +0.200 / +0.200 ns
bist   setup, fast_1p32V_m40C   +2.439 / +2.439 ns    +6.344 / +6.344 ns    +2.310 / +2.310 ns
bist   hold, slow_1p08V_125C    +0.300 / +0.300 ns    +0.279 / +0.279 ns    +0.605 / +0.605 ns
shift  setup, slow_1p08V_125C   +0.633 / +0.633 ns    +5.017 / +5.017 ns    +16.225 / +16.225 ns
shift  hold, fast_1p32V_m40C    +0.087 / +0.087 ns    +0.062 / +0.062 ns    +0.200 / +0.200 ns
shift  setup, fast_1p32V_m40C   +1.939 / +1.939 ns    +6.344 / +6.344 ns    +17.754 / +17.754 ns
shift  hold, slow_1p08V_125C    +0.300 / +0.300 ns    +0.279 / +0.279 ns    +0.605 / +0.605 ns
=====  =======================  ====================  ====================  ====================

Only the setup of the clock gates' enables moved. The worst setup path is now
IGNORED's enable, from the crossing's synchronizer ``u_cdc.u_apb_up_sync.q`` over the
ignored-hit logic, 2.5 mm of wire and the counter's carry chain to D15, through three
spare gates into the clock gate (+0.124 ns, taken apart in ``runs/eco_1_4.rst``). The
enable of a clock gate is checked against the gate's own clock, which arrives ahead
of the counter's flops, and release 1.3 had no path from D15 to it. Hold is unchanged.
The three worst paths of each mode with every pin are in ``runs/timing_1.4.txt``
(``make timing-excerpts`` on rl-10). The clock report is release 1.3's, since the tree
is frozen: skew 0.418 ns slow and 0.211 ns fast, 1,309 hold cells, 35.02 mW of clock
power at full rate.

Power, drop and electromigration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

so-12 gives 126.04 mW at the workload, 30.99 mW of it in the clocks, and a drop of
0.386% on VSS (4.63 mV), as release 1.3. ``make drop-report`` puts the worst macro pin
at 4.74 mV at 1.25 times, ``make em`` the worst supply segment at 0.44 of the DC
limit, and ``make tap-table`` the taps at 35.40 mA at most at 1.25 times and 0.103 of
the limit, all equal to release 1.3's.

Scan, equivalence and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift through every chain passes on the ECO's final netlist (15,156 flops in 9
chains), the four-state checks pass on the patched RTL and the ECO's netlist, and the
crossings check passes (11 of 11). The gate-level workload, BIST and fault runs pass
on the ECO's netlist (64 cycles, 32 per event, 16 macros). The clock wire check reads
1,871 nets above the leaf level with no narrow segment, and the floorplan and scan
check 53.0% at the floorplan and 60.2% as placed (59.3% without the spares), as
release 1.3.

Hand-off
~~~~~~~~

The hand-off folder of rl-11 holds these files, with their SHA-256 sums::

  e1c39090ffec748806a5d19ab13532994513b8d98d2c4c7beb3f1d7e99afc17f  olenek_rf.gds
  11bcbaf0683653968132606f97c63befe8bca8816ebced061253d24c662386c8  olenek_rf.lef
  0dc51b9acbc633bbd5ff01ab49c3daa0f607ff66efb2af6336092baae16ce8e8  olenek_rf.v
  5e0564c8eb29202fe97a1e317a8b4f0f5b043dcf4b4095a23dc65fc01f9ec469  olenek_rf_bist.sdc
  60fed3efee4f2d3d2779a2aa352f01c362402983f69e4fc0e47325b593ac9447  olenek_rf_fast_1p32V_m40C.lib
  6daa6ae48fd1d9731f7dc804939d02dd414cf5ee77000f14e0c214fc9525578e  olenek_rf_fast_1p32V_m40C.spef
  0ec5036daa0ad6808f00affd6e8e7e6d2c2f66c84aaac4c66661f1c01b3904b5  olenek_rf_func.sdc
  e1ca42bf7e7414e3891176d3ae209149fe4e576f9b903b9bca7e931008918641  olenek_rf_shift.sdc
  310ce65623d4f1cae7ab684dab59da14293330cee269de12793913658c7def15  olenek_rf_slow_1p08V_125C.lib
  182831f91b4dc2702a536f460717967e5c9d68012dc48989f50e03f9931e090c  olenek_rf_slow_1p08V_125C.spef
  b472d9c0b24f7c7dff9292000c4f1525fe0b587c3865ea03c5a2fd1dfcecf7d0  olenek_rf_typ_1p20V_25C.lib
  bd49b3cbb71e69f31ab96dc7ba111a79802776d37f0d98bfb6635291474b003b  olenek_rf_typ_1p20V_25C.spef

The abstract is the same file as release 1.3's, and so are the three SDC files. The
intake of rl-11 passes, and ``make intake-fails`` fails on the damaged abstract and
timing models as it must::

  intake pins: 357 signal pins, west 183, east 65, south 109, north 0: pass
  intake routing: 357 block pins to ports on their die edges and 4 nets across, 361 nets, 0 unrouted, 0 markers: pass
  intake timing func slow_1p08V_125C: 355 ports, worst model minus flat plus credit -34.9 ps (pwrite hold), 220 checks with a credit over 10 ps, 0 over 10 ps, 4 pessimistic past 10 ps (worst -34.9 ps, pwrite hold), 0 ports on one side only: pass
  intake timing func fast_1p32V_m40C: 355 ports, worst model minus flat plus credit -17.1 ps (pwrite hold), 220 checks with a credit over 10 ps, 0 over 10 ps, 1 pessimistic past 10 ps (worst -17.1 ps, pwrite hold), 0 ports on one side only: pass
  intake: PASS

``pwrite`` hold reads 34.9 ps pessimistic on the model (33.4 ps in release 1.3). The
timing models state a minimum ``clk`` period of 6.86 ns (6.46 ns in 1.3), and some
arcs of the APB pins moved by up to 14 ps; that cause was not followed.

Open at release 1.4
~~~~~~~~~~~~~~~~~~~

* Global routing of the base layers ends 489 tracks over its adjusted capacity, as
  in release 1.3 (``signoff/pending``). The ECO routes no new global net.
* IGNORED's enable leaves +0.124 ns of setup at the sign-off, the least of the
  block. The flow read it at +0.068 ns, above the ECO stage's 0.04 ns margin.
* The timing correlation on the 1.4 layout shows the flow up to 57 ps optimistic on
  shift setup endpoints with 0.63 ns of slack or more, over the 0.04 ns setup margin
  (``runs/eco_1_4.rst``).
* In the counters' region no mux2 is left, and with only clusters that still hold a
  free mux2 the reach is 184.6 um, over 150 um. Each other type is still within
  140.7 um of every cell.

Release 1.3
-----------

Release 1.3 is the layout of commit e765c10. It is a new layout of the whole block
with spare cells in the base layers (``runs/spares.rst``): the stage
``flow/spares.tcl`` places 157 clusters, 3,454 cells, after global placement. The RTL
(379226c), the synthesized netlist and the testbench are unchanged, and so is the
outline. The flow's own layout keeps every clock net above the leaf level at the clock
rule, so release 1.3 needs no metal-only ECO. ``make signoff`` judges the flow's
layout with ``signoff/olenek_rf.toml``, and the ECO's configuration of release 1.2
is retired. Release 1.2 still builds from commit d3dceb6.

The runs were made in one clean checkout of e765c10 with the locked copies beside
it, on one build. so-11 (``make signoff``) took 50 min 34 s, 42 min of it in the
sign-off's DRC item, and rl-8 (``signoff run signoff/olenek_rf.toml --release``) ran
on the same build with its own output folder once so-11's views stood. Their summary
lines::

  SIGNOFF PASS olenek_rf: 31 passed; not applicable: frozen, levels, faults
  sign-off command exit status 0, 0 own checks failed

and of rl-8::

  SIGNOFF PASS olenek_rf: 31 passed; not applicable: frozen, levels, faults

Both runs give the same figures, and the same slack for each clock, mode and corner.
The frozen item has nothing to judge, since the layout is not an ECO. The committed
views equal the built ones (rebuilt, 7 of 7 items), and the figures recorded in
``runs/signoff.csv`` equal the runs' (record, 21 of 21). They were written by run
rc-1 (``signoff run signoff/olenek_rf.toml --record`` with the groups design, size,
bench, placement, parasitics, electrical, slack, corners, exceptions, constrained,
power and routing) on the development build of the same layout, whose final DEF
(SHA-256 5150a8cf8d1a) equals so-11's. The 20 own checks of ``make signoff`` pass,
the new spare report and its bad-input run among them.

The commits after e765c10 change documents, run records, the pictures and the
routed picture's script, which now draws a box round each spare cluster. No stage
and no part of ``make signoff`` reads them. The picture in the README is so-11's
final DEF drawn with that script.

Timing against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack per clock from the sign-off's timing tables of so-11, against release
1.2's (so-10). An endpoint counts under the clock of its register's clock pin:

=====  =======================  ====================  ====================  ====================
Mode   Check, corner            clk, 1.2 / 1.3        pclk, 1.2 / 1.3       Other, 1.2 / 1.3
=====  =======================  ====================  ====================  ====================
func   setup, slow_1p08V_125C   +0.178 / +0.524 ns    +5.192 / +5.016 ns    +0.385 / +0.522 ns
func   hold, fast_1p32V_m40C    +0.034 / +0.087 ns    +0.071 / +0.062 ns    +0.242 / +0.200 ns
func   setup, fast_1p32V_m40C   +2.435 / +2.454 ns    +6.401 / +6.344 ns    +2.326 / +2.310 ns
func   hold, slow_1p08V_125C    +0.189 / +0.300 ns    +0.282 / +0.279 ns    +0.630 / +0.605 ns
bist   setup, slow_1p08V_125C   +0.178 / +0.524 ns    +5.192 / +5.016 ns    +0.385 / +0.522 ns
bist   hold, fast_1p32V_m40C    +0.034 / +0.087 ns    +0.071 / +0.062 ns    +0.242 / +0.200 ns
bist   setup, fast_1p32V_m40C   +2.334 / +2.439 ns    +6.401 / +6.344 ns    +2.326 / +2.310 ns
bist   hold, slow_1p08V_125C    +0.189 / +0.300 ns    +0.282 / +0.279 ns    +0.630 / +0.605 ns
shift  setup, slow_1p08V_125C   +0.662 / +0.633 ns    +5.193 / +5.017 ns    +16.253 / +16.225 ns
shift  hold, fast_1p32V_m40C    +0.034 / +0.087 ns    +0.071 / +0.062 ns    +0.242 / +0.200 ns
shift  setup, fast_1p32V_m40C   +1.942 / +1.939 ns    +6.401 / +6.344 ns    +17.770 / +17.754 ns
shift  hold, slow_1p08V_125C    +0.189 / +0.300 ns    +0.282 / +0.279 ns    +0.630 / +0.605 ns
=====  =======================  ====================  ====================  ====================

The worst setup path is now the merge into a macro's write port, bank 5's tag
register ``m_tag[3]`` to ``B_DIN[9]`` (+0.522 ns), followed within 11 ps by the event
controller's ``init_valid`` to bank 0's address registers. Release 1.2's worst path,
the select of bank 1's read word through a chain of repair inverters (+0.178 ns), is
no longer among the three worst: its endpoint ``u_bank[1].read_word[29]`` keeps
1.493 ns, its worst path now coming from the macro's read data. The new path was
not taken apart with ``make path-wires``. The worst hold is now an APB input, ``pwdata[6]`` into an offset register
(+0.062 ns), where release 1.2's was a ``clk`` register at +0.034 ns. The spares
themselves add no timed path but the scan links through the spare flops, which
shift setup and hold cover. The three worst paths of each mode with every pin, and
the clock report, are in ``runs/timing_1.3.txt`` (``make timing-excerpts`` on rl-8).

The clock report against 1.1 and 1.2 (``runs/spares.rst``): register skew 0.418 ns
at the slow corner and 0.211 ns at the fast one (0.381 and 0.165 before), 30.99 mW
of clock power at the workload (30.98) and 34.98 mW at full rate (35.64), 15,156
clock sinks (14,842) and 1,309 hold cells (652).

Drop and electromigration against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 126.0 mW (124.2 mW in 1.2) the sign-off's drop is 0.386% on VSS (4.63 mV, 4.53 mV
in 1.2). ``make drop-report`` puts the worst macro pin at 4.74 mV at 1.25 times (4.67
mV), ``make em`` the worst supply segment at 0.44 of the DC limit (0.43), and ``make
tap-table`` the taps at 24.1 to 28.3 mA, 35.40 mA at most at 1.25 times (34.9), with
the worst tap electromigration 0.103 of the limit (0.101)::

  VDD_tap_1  south  W/4     674.08  24.10  30.12  57965  3.27  4.09 0.063 0.022 0.094 0.024 Via4       2.69
  VDD_tap_2  north  W/4     674.08  28.30  35.37  55969  4.16  5.21 0.077 0.025 0.079 0.000 -          3.16
  VDD_tap_3  south  3W/4   2062.30  24.32  30.39  56874  3.48  4.36 0.063 0.022 0.095 0.022 Via4       2.71
  VDD_tap_4  north  3W/4   2062.30  28.32  35.40  53219  4.16  5.21 0.077 0.025 0.079 0.000 -          3.16
  VSS_tap_1  south  W/4     714.08  24.82  31.03  60734  4.38  5.48 0.065 0.022 0.102 0.041 Via4       2.77
  VSS_tap_2  north  W/4     714.08  27.72  34.65  58318  4.63  5.79 0.075 0.025 0.101 0.000 -          3.09
  VSS_tap_3  south  3W/4   2102.30  24.91  31.14  54330  4.44  5.55 0.065 0.022 0.103 0.038 Via4       2.78
  VSS_tap_4  north  3W/4   2102.30  27.57  34.46  50629  4.63  5.79 0.075 0.025 0.102 0.000 -          3.08
  tap table: PASS, worst electromigration 0.103 of the DC limit, worst drop 5.79 mV at 1.25 times, 0 misses

Scan, equivalence and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift through every chain passes on the final netlist with the spare flops in
(15,156 flops in 9 chains, chains of 1,848 flops on ``clk`` and 376 on ``pclk``, 4
spare flops in chain 8), and the floorplan and scan check counts the spare flops of
each chain. The sign-off's equivalence of the final netlist with the synthesized one
(equiv, 6 of 6) and with the RTL (rtl, 6 of 6), and its crossings check (11 of 11),
pass with the spares and need no entry for them. The project's own equivalence job
(``make equivalence``, on the stitched netlist) passes too, and lets the 157 diodes
off as cells that only load a net.

Hand-off
~~~~~~~~

The hand-off folder ``build/handoff`` holds these files, with their SHA-256 sums::

  19c5a0fc27f514b54169307c53b1f09a4a778aba5b86ce2f885da3b3a227a532  olenek_rf.gds
  11bcbaf0683653968132606f97c63befe8bca8816ebced061253d24c662386c8  olenek_rf.lef
  e4678f928dc7736ea1cb3cbc9c17a4ca3c9d4b95d03cf18be77ddb2487dca354  olenek_rf.v
  5e0564c8eb29202fe97a1e317a8b4f0f5b043dcf4b4095a23dc65fc01f9ec469  olenek_rf_bist.sdc
  ec5088336032c0ce0556f6cb728c9acd7ef90572409c041cb46576d436306dcb  olenek_rf_fast_1p32V_m40C.lib
  b0c2b498d52d435742b5a31e06e3b9b9d7c68268a1e55765afa14536d6b2450d  olenek_rf_fast_1p32V_m40C.spef
  0ec5036daa0ad6808f00affd6e8e7e6d2c2f66c84aaac4c66661f1c01b3904b5  olenek_rf_func.sdc
  e1ca42bf7e7414e3891176d3ae209149fe4e576f9b903b9bca7e931008918641  olenek_rf_shift.sdc
  66439690ee759975ef6bd7e4e6405d6f34cf2bae7ed806e3782e5e2111bb5f1b  olenek_rf_slow_1p08V_125C.lib
  c0d177137bd665995c53ffb3f95a9d3ec614f1d95addb71e1851f650a075b4e8  olenek_rf_slow_1p08V_125C.spef
  97173b59731efd38197d21fae0190c15f2b0b8867e3a0b4ab8e04cad3dd3ae24  olenek_rf_typ_1p20V_25C.lib
  6c3402d0e478071ed09bf5d7c8db78e2a936eaf16e9466ed5639c1945fdfae94  olenek_rf_typ_1p20V_25C.spef

rl-9's intake, on the views of this build, passes, and ``make intake-fails`` fails on
the damaged abstract and timing models as it must::

  intake pins: 357 signal pins, west 183, east 65, south 109, north 0: pass
  intake routing: 357 block pins to ports on their die edges and 4 nets across, 361 nets, 0 unrouted, 0 markers: pass
  intake timing func slow_1p08V_125C: 355 ports, worst model minus flat plus credit -33.4 ps (pwrite hold), 220 checks with a credit over 10 ps, 0 over 10 ps, 4 pessimistic past 10 ps (worst -33.4 ps, pwrite hold), 0 ports on one side only: pass
  intake timing func fast_1p32V_m40C: 355 ports, worst model minus flat plus credit -16.6 ps (pwrite hold), 220 checks with a credit over 10 ps, 0 over 10 ps, 1 pessimistic past 10 ps (worst -16.6 ps, pwrite hold), 0 ports on one side only: pass
  intake: PASS

The model is pessimistic for ``pwrite`` hold by up to 33.4 ps at the slow corner,
where release 1.2's largest was ``paddr[9]`` setup at 11.7 ps. The cause was not
followed.

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

* Global routing ends 489 tracks over its adjusted capacity before detailed routing,
  268 of them in channel 3 (``runs/spares.rst``, ``signoff/pending``); detailed
  routing leaves no marker. Over three placement draws the mean is 709 tracks, against
  708 for the same draws without spares.
* The spares took 157 clusters against the plan's estimate of about 80, and
  utilization at the floorplan moved to 54.0% against the estimated 53.5%
  (``runs/spares.rst``).
* The hold cells doubled to 1,309, most of them on scan links across branches and on
  the hit inputs into the ``clk_west_2`` branch; the input port figure was not
  followed to its cause.

Release 1.2
-----------

Release 1.2 is the layout of commit d3dceb6: release 1.1's final database, which
the unchanged layout scripts rebuild, with the metal-only ECO of
``eco/release_1_2.tcl`` (``eco/README.rst``, ``runs/clock_wires.rst``, ck-7). The
ECO moves one Metal3 jog of the ``pclk`` branch net ``clknet_0_pclk_branch_1``
0.12 um west, clear of a VSS rail stack, and changes nothing else. The runs below
were made in one clean checkout of that commit with the locked copies beside it, as
CI's checkout has them, on one build. The final DEF of the flow in that build is
release 1.1's (SHA-256 684e2b452e34).

The sign-off command's verdict is SIGNOFF PASS in so-10 and in rl-6, and every one
of the project's own checks passes, so release 1.2 is signed off. Global routing
still ends 438 tracks over its adjusted capacity, which no metal-only change can
move.

Runs
~~~~

============  =============================================  ===========================
Run           Command                                        Result
============  =============================================  ===========================
so-10         ``make signoff``                               SIGNOFF PASS, 32 checks;
                                                             18 of 18 own checks pass
rl-6          ``signoff run signoff/olenek_rf_eco.toml       SIGNOFF PASS, 32 checks
              --release --out build/signoff_release``
rl-7          ``make handoff``, ``make intake``,             every view built; intake
              ``make intake-fails``                          PASS, and it fails on a
                                                             moved pin and a removed arc
============  =============================================  ===========================

so-10 took 53 min from the clean checkout: 4 min to the final database, the ECO and
the views, and 45 min of the sign-off in its DRC item. rl-6 went beside it on the same
build with its own output folder, started once the views were built, and took 22 min.
The summary lines of so-10::

  SIGNOFF PASS olenek_rf: 32 passed; not applicable: levels, faults
  sign-off command exit status 0, 0 own checks failed

and of rl-6::

  SIGNOFF PASS olenek_rf: 32 passed; not applicable: levels, faults

Both runs give the same figures, and the same worst slack for each clock, mode and
corner (below). The committed views in ``views/`` equal the built ones (rebuilt, 7 of 7
items), and the recorded figures in ``runs/signoff.csv`` equal the runs' (record, 21
of 21). The ECO's final DEF has SHA-256 da54f9f42274.

The commits after d3dceb6 change documents, run records and pictures, and two report
scripts with their make targets (the timing excerpts and a new path wire report), which
no stage and no part of ``make signoff`` reads. At d3dceb6 ``make
timing-excerpts`` stopped on rl-6, because a run of the ECO's configuration reads two
final DEF files, the ECO's layout and its frozen start. Commit 10932e0 takes the copy
of the layout that the run judged, and the excerpts of rl-6 were written with the
script of that commit on this build. ``make path-wires`` (commit f49814b) takes the
worst setup path apart on the same build (Worst paths of release 1.1, below).

A first clean checkout at commit fc0d393 gave the same verdict and figures in
``make signoff`` (so-9: SIGNOFF PASS, 32 checks, 18 of 18 own checks). Its release
run rl-5 was stopped by the kernel for want of memory, while CI and a record run went
on beside it, and was not repeated at that commit. ``make ci`` failed at fc0d393,
because its ``gds`` target named the ECO's folder before the Makefile set it.
Commit d3dceb6 sets the folders with the flow's, and CI passed on it.

The lock item now judges the project's copies, since the locked files stand beside
the checkout. The frozen check compares the ECO's DEF with release 1.1's final DEF
and keeps ports, netlist, logic, clock tree, placement, base layers, pins, pin order,
outline and every routing and cut layer but Metal3. Its figures meet the ECO's own
goals::

  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1

The committed views were rebuilt from the ECO's layout. The abstract and the
constraints are unchanged, and the timing models differ from 1.1's by at most
0.02 ps. The recorded figures in ``runs/signoff.csv`` were written again from this
build by ``signoff run signoff/olenek_rf_eco.toml --record`` with the groups that
give them (``--only`` design, size, bench, placement, parasitics, electrical, slack,
corners, exceptions, constrained, power and frozen, 6 min, SIGNOFF PARTIAL by
design), and the file did not change. The wire length, which the routing group
gives, was not written again; so-10's record item holds it equal.

Timing, drop and electromigration against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The net clocks the APB side, so the worst slack of each check was read for each
clock's registers from the sign-off's timing tables. For release 1.1 the slack group
ran on the flow's final DEF of the same build, which is release 1.1's (run sl-1,
``signoff run signoff/olenek_rf.toml --only slack``, 5 min, SIGNOFF PARTIAL by
design), and for release 1.2 the tables of so-10 and rl-6 agree to the last digit.
Over all 467,042 slacks of the two corners in the three modes, the largest change of
an endpoint's slack is 0.008 ps (a recovery check of an APB register at the slow
corner), and so-9 gave the largest change of a register's clock arrival against so-8
as 0.010 ps (``u_cdc.u_core_up_sync.meta``, slow corner). Every figure of the table is
the same in 1.1 and 1.2:

=====  =======================  ==========  ==========  ==========================
Mode   Check, corner            clk         pclk        Other endpoints (ports,
                                                        macros)
=====  =======================  ==========  ==========  ==========================
func   setup, slow_1p08V_125C   +0.178 ns   +5.192 ns   +0.385 ns
func   hold, fast_1p32V_m40C    +0.034 ns   +0.071 ns   +0.242 ns
func   setup, fast_1p32V_m40C   +2.435 ns   +6.401 ns   +2.326 ns
func   hold, slow_1p08V_125C    +0.189 ns   +0.282 ns   +0.630 ns
bist   setup, slow_1p08V_125C   +0.178 ns   +5.192 ns   +0.385 ns
bist   hold, fast_1p32V_m40C    +0.034 ns   +0.071 ns   +0.242 ns
bist   setup, fast_1p32V_m40C   +2.334 ns   +6.401 ns   +2.326 ns
bist   hold, slow_1p08V_125C    +0.189 ns   +0.282 ns   +0.630 ns
shift  setup, slow_1p08V_125C   +0.662 ns   +5.193 ns   +16.253 ns
shift  hold, fast_1p32V_m40C    +0.034 ns   +0.071 ns   +0.242 ns
shift  setup, fast_1p32V_m40C   +1.942 ns   +6.401 ns   +17.770 ns
shift  hold, slow_1p08V_125C    +0.189 ns   +0.282 ns   +0.630 ns
=====  =======================  ==========  ==========  ==========================

An endpoint counts under the clock of its register's clock pin. The ECO touches no
supply shape, which the frozen layers show. The drop report, the electromigration
check and the tap table of so-9 were equal to those of so-8 byte for byte, and so-10
gives the same figures: drop 0.38% (4.53 mV on VSS) at 124.2 mW, worst supply
segment 0.43 of the DC limit, worst tap 0.101 of it.

Hand-off
~~~~~~~~

The hand-off folder ``build/handoff`` holds these files, with their SHA-256 sums::

  c339537b159da31e31f9e047cf58a3e545f9b17d3a6566353a185ab7c6473829  olenek_rf.gds
  60efc6a4a65214e18dd2288977fc9e3dabb2f8e160fadafbca8ea79c60111f07  olenek_rf.lef
  7e64e6529396b50c6520a0f29a901372e3172191e75de1e45e092ba399b40838  olenek_rf.v
  f344d1d2b7b783ba1f75f1241ddd776a7116c3947c9c64b20b7364fc90d8c6b6  olenek_rf_bist.sdc
  be3dca09469b49a4ae972ba5c4f67b2fb44a5a931b81459bba84db9ac784d7e9  olenek_rf_fast_1p32V_m40C.lib
  6c14e4d80a4c26436b7ef5e20d2b9e183f8a4f0621a6ed1d86f5db938970a05f  olenek_rf_fast_1p32V_m40C.spef
  9cc01607209f45a21bb726bb7c54b04759b47240eb53f8e5d6734a59e229044a  olenek_rf_func.sdc
  a2626606de1225c3a86f34c655e7d2c52a9b88152cc6db98d58a9e557c9d9eff  olenek_rf_shift.sdc
  64da35258cdca534de8aeecd653d25ad31f6b238a80a9bd909d621b110b1597c  olenek_rf_slow_1p08V_125C.lib
  ef27fcd339339fb0c5ca93e991c7b1d62e35ed4142312863779e75aec2c938d5  olenek_rf_slow_1p08V_125C.spef
  f77fc7136953fbbc03248c47abcb4520dfea8c643aca6dd0025de5a0be0d03bf  olenek_rf_typ_1p20V_25C.lib
  9e3a139bef8b1d66a72c3908347331fc7df549d2b020119dad3d251e5bb3c4aa  olenek_rf_typ_1p20V_25C.spef

The abstract, the netlist and the three SDC files have release 1.1's sums. The GDS, the
timing models and the SPEF files differ from 1.1's by the redrawn net.

rl-7's intake, on the views of this build::

  intake pins: 357 signal pins, west 183, east 65, south 109, north 0: pass
  intake routing: 357 block pins to ports on their die edges and 4 nets across, 361 nets, 0 unrouted, 0 markers: pass
  intake timing func slow_1p08V_125C: 355 ports, worst model minus flat plus credit -11.7 ps (paddr[9] setup), 220 checks with a credit over 10 ps, 0 over 10 ps, 1 pessimistic past 10 ps (worst -11.7 ps, paddr[9] setup), 0 ports on one side only: pass
  intake timing func fast_1p32V_m40C: 355 ports, worst model minus flat plus credit -7.4 ps (pwrite hold), 220 checks with a credit over 10 ps, 0 over 10 ps, 0 pessimistic past 10 ps, 0 ports on one side only: pass
  intake: PASS

The three worst paths per mode of rl-6 with every pin, and the clock report of the
same layout, are kept in ``runs/timing_1.2.txt`` (``make timing-excerpts``). They are
release 1.1's paths, which the release 1.1 section below takes apart. The layout and
congestion pictures in ``doc/images`` come from this build.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

* Global routing ends 438 tracks over its adjusted capacity before detailed
  routing (``runs/congestion.rst``, ``signoff/pending``); detailed routing leaves no
  marker. The ECO cannot move cells, so the figure is release 1.1's.

Release 1.1
-----------

Release 1.1 is the layout of commit 38d48a9. The runs below were made in one clean
checkout of that commit (``git clone`` of the repository, ``build`` a link to an
empty folder), on one build. The commits after it change only documents, run
records, pictures, and two report scripts (the correlation's flow side and the timing
excerpts, which now read the balanced tree's falling-edge branch and the clock
report's hold-cell lines), none of which any stage or ``make signoff`` reads.

The sign-off command's verdict is SIGNOFF PASS in so-8 and in rl-3. Of the project's
own checks only the clock wire check fails, on 2 segments of 1 net, so release 1.1 is
not signed off either. Global routing ends 438 tracks over its adjusted capacity.

Runs
~~~~

============  =============================================  ===========================
Run           Command                                        Result
============  =============================================  ===========================
so-8          ``make signoff``                               SIGNOFF PASS, 30 checks;
                                                             17 of 18 own checks pass,
                                                             the clock wire check fails
rl-3          ``signoff run signoff/olenek_rf.toml           SIGNOFF PASS, 30 checks
              --release --out build/signoff_release``
rl-4          ``make handoff``, ``make intake``,             every view built; intake
              ``make intake-fails``                          PASS, and it fails on a
                                                             moved pin and a removed arc
============  =============================================  ===========================

so-8 took 48 min from the clean checkout, its DRC 41 min of it, and rl-3 went beside
it on the same build with its own output folder and took 21 min. Their summary
lines::

  SIGNOFF PASS olenek_rf: 30 passed; not applicable: lock, frozen, levels, faults
  sign-off command exit status 0, 1 own checks failed

The lock item is not applicable in a checkout without the locked copies beside it;
``signoff lock`` in the repository passes. The committed views in ``views/`` equal
the built ones (rebuilt, 7 of 7 items), and the recorded figures in
``runs/signoff.csv`` equal the run's (record, 21 of 21). The hand-off folder
``build/handoff`` holds these files, with their SHA-256 sums::

  be14e1510433f145cdb1a59148934cf39f175758a15146dc554fc4d62bf2041c  olenek_rf.gds
  60efc6a4a65214e18dd2288977fc9e3dabb2f8e160fadafbca8ea79c60111f07  olenek_rf.lef
  7e64e6529396b50c6520a0f29a901372e3172191e75de1e45e092ba399b40838  olenek_rf.v
  f344d1d2b7b783ba1f75f1241ddd776a7116c3947c9c64b20b7364fc90d8c6b6  olenek_rf_bist.sdc
  c6efd2043742d53a7650341bc5180a9e18a7f502c3a49a966325a8f91d89c41c  olenek_rf_fast_1p32V_m40C.lib
  789696890bd27326b6028db59761d162a77389428a093f7c9c09afe1679690c2  olenek_rf_fast_1p32V_m40C.spef
  9cc01607209f45a21bb726bb7c54b04759b47240eb53f8e5d6734a59e229044a  olenek_rf_func.sdc
  a2626606de1225c3a86f34c655e7d2c52a9b88152cc6db98d58a9e557c9d9eff  olenek_rf_shift.sdc
  0242776be8242737a7bf5bca16b2465fbaec4917b6da383bcfc2d09f2024ccce  olenek_rf_slow_1p08V_125C.lib
  cd41b0f18aa95c6a9fdfdd3e537ddb92c056c8bae166716ad9a8bc6d9b1c17f5  olenek_rf_slow_1p08V_125C.spef
  edf77cea350fc1f05114bc3eb4a636cb98d3499b8911142422dd077ac11e13cd  olenek_rf_typ_1p20V_25C.lib
  1945892c6e9a31a84e321562753c8d3ee883aa4533b6d21921de6527505ad86d  olenek_rf_typ_1p20V_25C.spef

The final DEF, netlist and GDS of this build equal those of the integration build
(int-3 with the port cells renamed) and of a CI run at commit 2ffe895, GDS included,
since the merge now writes no dates.

rl-4's intake, on the views of this build::

  intake pins: 357 signal pins, west 183, east 65, south 109, north 0: pass
  intake routing: 357 block pins to ports on their die edges and 4 nets across, 361 nets, 0 unrouted, 0 markers: pass
  intake timing func slow_1p08V_125C: 355 ports, worst model minus flat plus credit -11.7 ps (paddr[9] setup), 220 checks with a credit over 10 ps, 0 over 10 ps, 1 pessimistic past 10 ps (worst -11.7 ps, paddr[9] setup), 0 ports on one side only: pass
  intake timing func fast_1p32V_m40C: 355 ports, worst model minus flat plus credit -7.4 ps (pwrite hold), 220 checks with a credit over 10 ps, 0 over 10 ps, 0 pessimistic past 10 ps, 0 ports on one side only: pass
  intake: PASS

The three worst paths per mode of rl-3, at the slow corner for setup and the fast
corner for hold, with every pin of each path, and the clock report of the same
layout are kept in ``runs/timing_1.1.txt`` (``make timing-excerpts``). The layout
and congestion pictures of release 1.1 came from this build.

Worst paths of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path of rl-3 is the port select of the read-word register in bank 1.
That register loads the output of either port of the bank's macro
(``read_word <= read_from_b ? b_dout : a_dout`` in ``rtl/olenek_bank.sv``), and the
select ``read_from_b`` is the OR of two registered bits. ``r_from_b`` is set when the
read of a read-modify-write comes from port B, and ``bist1_from_b`` does the same for a
BIST read of port B. In func mode at slow_1p08V_125C the path from
``u_bank[1].bist1_from_b`` to ``u_bank[1].read_word[29]`` has 0.178 ns of slack, and
5.954 ns pass between the launch register's Q and the capture D. The functional bit
``u_bank[1].r_from_b`` reaches the same D through the same cells with 0.182 ns. The
path does not run through the macro. B_DOUT[29] joins the mux of bit 29 at
``_079734_/B_N`` with 1.54 ns of slack, and the macro's own B_CLK to B_DOUT arc
(5.62 ns) lies on that path only.

Most of the time goes into the buffering of the select net. The OR gate drives 64 mux
pins of the 32 bits, and the repair inside timing-driven global placement turned that
net into a chain of 20 inverters and buffers (``rebuffer`` cells, which the synthesized
netlist does not have and the netlist of stage 6 does). The bits hang off
the chain one after another instead of from a tree, and bit 29 sits 12 stages deep, on
11 inverters (inv_1, one inv_2) and one buf_1 that each drive four to eight loads. The
mux cells are spread over 520 um along the macro's pin edge and past its east end
(x 1688 to 2208 um, with the macro at x 1438 to 2141 um). The first six stages stay
between 20 and 125 um west of the launch register. Stages 6, 8 and 9 drive nets of 378
to 519 um routed length that reach mux cells at both ends of the row, and bit 29 is
placed at the east end, just beyond the macro. The path's nets carry 2,405 um of routed
wire from Q to D, 2,302 um of it on the 12 chain nets.

``make path-wires`` separates the wire from the cells. It times the path on the final
database with the func constraints at the slow corner, once on the sign-off run's SPEF
and once on the pin loads alone (no wires), and prints each stage with its net's load
and routed length. On so-10's build of release 1.2, where the path is the same, it
gives 0.177 ns of slack on the SPEF (the sign-off's 0.178 ns) and 2.109 ns from Q to D
on pin loads instead of 5.954 ns. So 3.85 ns (65%) of the path is wire. Very little of
that is delay along the wires themselves (0.076 ns over all the nets of the path). The
rest is wire capacitance on weak drivers, because the 12 chain nets carry 526 fF of
wire against 196 fF of pins. Their slews reach 0.2 to 0.63 ns, and each chain stage
takes 0.28 to 0.75 ns where the same cell takes 0.10 to 0.21 ns on its pin load. The
chain takes 5.41 ns (91% of Q to D), of which 1.69 ns would remain without the wires.
The OR gate and the two mux cells take 0.55 ns.

============================================  ===========  =======  ========  ==============
Stage                                         Routed wire  Load     Delay     Pin loads only
============================================  ===========  =======  ========  ==============
Launch register, clock to Q (sdfrbpq_1)       26 um        9.8 fF   0.395 ns  0.348 ns
Select OR ``_079664_`` (or2_1)                48 um        15.2 fF  0.245 ns  0.175 ns
Chain, 6 stages ``rebuffer7033`` to ``7040``  1,109 um     342 fF   2.544 ns  0.782 ns
Chain, 3 stages ``rebuffer7042`` to ``7046``  1,051 um     288 fF   1.813 ns  0.370 ns
Chain, 3 stages ``rebuffer7049`` to ``7054``  143 um       92 fF    1.052 ns  0.534 ns
Mux of bit 29 (nor2b_1, a21o_1) and D pin     29 um        9.7 fF   0.302 ns  0.249 ns
Q to D                                        2,405 um     757 fF   5.954 ns  2.109 ns
============================================  ===========  =======  ========  ==============

Routed wire and load are those of the nets that the stage drives, the wire's length as
the database gives it. A delay includes the wire delay to the next pin, as the
sign-off report counts it. The stage lines are kept in ``runs/path_wires_1.2.txt``.

The clock side costs 0.053 ns net. The capture register is clocked through the bank's
read clock gate (``u_bank[1].u_read_gate``), so its clock arrives 0.121 ns before the
launch clock (2.099 against 2.220 ns), and 0.068 ns of that returns as common-path
pessimism. With 0.215 ns of uncertainty and 0.348 ns of setup time, 6.527 ns of the
7.142 ns period are left for clock to Q and data, and the path uses 6.349 ns. The 32
read_word endpoints of bank 1 have 0.178 to 1.693 ns of slack. The slack is positive,
so release 1.1 keeps this chain. A tree on the select would be the first change to
make if the path ever limits.

In bist mode the worst setup path is the same path with the same 0.178 ns, because
BIST runs at core speed. In shift mode the worst is ``scan_in[7]`` to the scan input of
``u_bank[3].b_addr[2]``, a falling-edge register, with 0.662 ns. The port has 16.0 ns
of input delay in the 40 ns shift period, counted from a core register's clock pin at
2.254 ns. It must arrive by the falling edge (20 ns plus 2.025 ns of insertion) less
1.2 ns of uncertainty and 0.535 ns of setup. Of its 1.374 ns inside the block,
0.993 ns is one buf_1 slew repair buffer (``load_slew16312``) driving 135 fF behind the
input buffer.

The worst hold path is ``hit_data[148]`` to ``u_cluster[9].hits[4]`` (the plane's
registered hit word, ``hit_data & hit_valid``) with 0.034 ns at fast_1p32V_m40C, the
same in all three modes. Its input delay of 0 ns counts from a core register's clock
pin at 0.930 ns. The data takes 0.090 ns through the input buffer (buf_4) and an and2_1,
while the capture clock arrives 0.096 ns after the reference pin, and the 0.050 ns hold
uncertainty with the register's hold time of -0.090 ns leaves 0.034 ns.

Open at the release
~~~~~~~~~~~~~~~~~~~

* The clock wire check: 2 tapered segments on 1 of 2,040 clock nets above the leaf
  level, 0.52 um of 261.3 mm (``runs/clock_wires.rst``, ``signoff/pending``).
* Global routing ends 438 tracks over its adjusted capacity before detailed
  routing (``runs/congestion.rst``, ``signoff/pending``); detailed routing leaves no
  marker.

Release 1.0
-----------

Release 1.0 is the layout of commit 69e8cf0. The three runs below were made in one
clean checkout of that commit, on one build. The commits after it up to d837df0
change only documents, run records, pictures and the open-items list, none of which
any stage reads.

The sign-off command's verdict on it is SIGNOFF PASS, but the project's clock wire
check fails, and the design is not signed off while any of the project's own checks
fails. Release 1.0 is therefore not signed off.

Runs
~~~~

============  =============================================  ===========================
Run           Command                                        Result
============  =============================================  ===========================
so-7          ``make signoff``                               SIGNOFF PASS, 31 checks;
                                                             17 of 18 own checks pass,
                                                             the clock wire check fails
rl-1          ``signoff run signoff/olenek_rf.toml           SIGNOFF PASS, 31 checks
              --release --out build/signoff_release``
rl-2          ``make handoff``                               every view built
============  =============================================  ===========================

The release run went beside so-7 on the same build, with its own output folder.
Its summary line::

  SIGNOFF PASS olenek_rf: 31 passed; not applicable: frozen, levels, faults

The committed views in ``views/`` equal the built ones (rebuilt, 7 of 7 items). The
hand-off folder ``build/handoff`` holds these files, with their SHA-256 sums::

  6fbf022089b358582d97516fc909e16fb2584772fff468ecc1ba01b5eb48c6a2  olenek_rf.gds
  f7613e6db1598ca0a2deb559042791379172311ef046c786277b4731833c9c9e  olenek_rf.lef
  28e598c8628dadec3eb8f9e622264df5f0aea8b1486e9ff89d67e38ee67a74ca  olenek_rf.v
  05db5843fc52d8fa176e88d07866e40b5786b6db4e18f21729d01b58f3957141  olenek_rf_bist.sdc
  2f083bd6522ba35beb907497c3416dbf665aca368f6979b3255aa6ef1b93b7c8  olenek_rf_fast_1p32V_m40C.lib
  bc8e848dc5fb1fa81b614505d17777de8acd895c8896b87b3da209fc96b03f15  olenek_rf_fast_1p32V_m40C.spef
  c25f3124f07ec2c7304b5ad22bf8d7c01cfc935e364a4e4f11bf0a957a9d97b8  olenek_rf_func.sdc
  2031cfbf6942db274f2a4c19428d362b3b01de09be60104d71a1eec27dc3e26d  olenek_rf_shift.sdc
  dad7cb7f6871e456a4eb028e4a6f3cc6597f38e4d62b379aaa7ca653ea888046  olenek_rf_slow_1p08V_125C.lib
  9372bf7781420d15f9836e20413276c45e960d0f2ac99d92fe9d5a9a3afda7d7  olenek_rf_slow_1p08V_125C.spef
  f6d4096647801a6e4d8bf7ef15eda3bcb25cdf4736d5ba55abb7aad9f07e52be  olenek_rf_typ_1p20V_25C.lib
  71a8d76834704692413089b8e18faba8956454c25383911da176fd4388a026dc  olenek_rf_typ_1p20V_25C.spef

The GDS, the final netlist and the SPEF files are not committed. ``make handoff``
rebuilds them, and a rebuild from a clean checkout gave the same netlist and DEF
as the build of the ECO and closure runs.

The GDS of 1.0 carries its build date in the library record and in every structure
record, so a rebuild from 69e8cf0 gives a GDS checksum other than the one above
while every other view matches. The GDS merge now writes these dates as zero, so a
rebuild from a release commit gives the recorded checksum from the next release on.
At commit d837df0 with uncommitted changes, the merge of the 1.0 DEF gave the same
file twice, a minute apart, and that file equals the 1.0 GDS with its dates set to
zero::

  93990dcd8775e23e41bf4b735a0f4c875f2b56f109108501c95bf806e40d4c80  olenek_rf.gds (dates zero)

The three worst paths per mode of rl-1, at the slow corner for setup and the fast
corner for hold, with every pin of each path, and the clock report of the same
layout are kept in ``runs/timing_1.0.txt`` (``make timing-excerpts``). The rl-1
reports were read again for the pins, and the clock report lines were taken over
from the earlier version of the file, since that build's clock report file is gone.

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

* The clock wire check: 11 tapered segments on 6 of 2,045 clock nets above the leaf
  level, 32.4 um of 297.4 mm (``runs/clock_wires.rst``, ``signoff/pending``).
* Global routing ends 1,640 tracks over its adjusted capacity before detailed
  routing (``runs/congestion.rst``); detailed routing leaves no marker.
* The intake of the views fails at the slow corner on six port differences
  4 to 14 ps past their listed ranges (``runs/intake.rst``).
