Layout runs after placement
===========================

These runs took the placed design through the clock tree, global and detailed
routing, fill and the GDS merge, and then through the sign-off command. Timing is
the flow's own at the slow corner for setup and the fast corner for hold, on
extracted wires after the finish stage unless said otherwise. Overflow is counted
against the adjusted capacity of the global router (0.65 of Metal2, 0.5 of Metal3
and 0.15 of Metal4 and Metal5 held back for pin access). In every run below the
router also reported that every gcell edge over the adjusted capacity still had
free tracks.

rt-1: first pass to GDS
-----------------------

Commit 504d95c with the make rules of the stages after placement, not yet
committed. The clock tree advanced the macro clocks by 1.16 to 1.37 ns, and every
stage ran to the end: detailed routing left no marker and no antenna violation,
and the finish stage read +0.500 ns of setup and +0.051 ns of hold.

Global routing went over its adjusted capacity by 10,632 tracks, a third of the
gcells in channels 2 and 3 and half of those in the 40 um column gap. The tightest
area was the column gap beside channel 3, at 142% of what detailed routing can fill.

A first trial routing had shown recovery misses of -15.3 ns in the shift mode. The
reset bypass makes ``rst_n`` a path into every pclk flip-flop there, and the
crossing bound of one core period applies to it after a 16 ns input budget. Both
resets are held released by case analysis in the shift mode now, as the tester
holds them, and the shift mode's setup is repaired with its hold at the clock tree
and global routing, because a falling-edge chain head keeps only 4 ns after the scan
input's budget.

so-1: sign-off of rt-1, failed
------------------------------

``electrical`` failed on 181 ports that met logic with no buffer, and ``lvs`` on a
GDS that did not belong to the database: a make variable lost while rewriting the
Makefile had stopped the GDS merge, and the sign-off command read the GDS of an
earlier run. Port buffers are inserted at the start of detailed placement now, and
the GDS rule was mended. Every other check passed, drop among them, which then averaged
the power over the whole workload run. The run was stopped in the extra DRC rules.

fp-1 to fp-4: the column gap and the south edge
-----------------------------------------------

Global routing only, at the state of rt-1 with port buffers. The congestion report
was mapped onto the floorplan. Named nets in the gap beside channel 3 were mostly
the APB bus (``prdata``, ``pwdata`` and the control), which ran from its pins east
of the clocks up the column gap to the register block that the placer put in the
west strip, and the BIST and reset trees, whose sources sat in the gap.

=====  =======================================  ========  ========  =========  ========
Run    Change against rt-1                      First     Final     Setup      Tightest
=====  =======================================  ========  ========  =========  ========
rt-1   none                                     11,373    10,632    -1.695     142%
fp-1   column gap 100 um, south strip 60 um     7,596     7,274     +0.180     130%
fp-2   fp-1, APB pins under the west strip      5,389     5,771     +0.511     123%
fp-3   fp-1 with a 140 um gap                   6,795     7,301     +0.368     129%
fp-4   fp-2, routability-driven placement       5,423     5,976     +0.596     126%
=====  =======================================  ========  ========  =========  ========

Setup is at global route, after repair. fp-2 was kept: routability-driven
placement gained nothing, and a wider gap moved the crowding to channel 4 and the
south strip. The APB pins moved to 0.10 to 0.24 of the south edge.

rt-2 and so-2
-------------

Commit 8f9ba53. Global route 5,771 tracks over, detailed routing clean, +0.553 ns
of setup and +0.068 ns of hold. In so-2 every check passed but two: drop, at
1.75% on VDD and 1.82% on VSS against 1.6%, and the mutants (the listed item).
LVS passed, and the run was stopped in the extra DRC rules after 30 minutes.

The drop analysis showed most of the drop at the tap entries. The grid had 4 um
straps every 60 um and 6 x 8 um taps with eight TopVia2 cuts, against the 20 um
straps every 80 um and 30 x 30 um taps of the specification. The project's own
electromigration check, run on the same analysis, put the TopVia1 cuts under the
north taps at 1.08 of the DC limit at 1.25 times the current, against 0.70.

pg-1 to pg-3: the grid as specified
-----------------------------------

pg-1 built the specified grid, with the rail stacks to TopMetal1 kept to eight cut
columns so that a wide strap blocks no more vertical tracks than the old one.
Detailed routing then left 452 markers, all in the grid: TopVia1 cut spacing and
shorts where a macro's Metal5 strap and a rail stack met under one TopMetal1 strap
at a macro's west or east edge, and four TopMetal2 spacings between a tap and the
first strap. pg-2 kept the taps clear of that strap and still left 448 TopVia1
markers, since the macro straps run on to the TopMetal1 strap's far edge whatever
the grid's setting. Its drop was 0.345%. A macro grid halo of 20 um then stopped
the grid builder, because rows lay inside it, so pg-3 also stops the rows 20 um
from each macro's west and east edges.

pg-3 routed clean, with 1,547 tracks over at global route (the cut rows take the
cells out of the tight ends of the channels), +0.497 ns of setup and +0.085 ns of
hold. Its drop was 0.353% (4.23 mV on VSS) at 115.4 mW, and the worst supply
element was a Metal5 macro strap at 0.40 of the DC limit at 1.25 times the current.
Every macro rail stays under 4.4 mV at 1.25 times, against the aim of 10.8 mV.

so-3 and so-4: make signoff from clean checkouts
------------------------------------------------

so-3 is ``make signoff`` in a clean clone at commit b6b3ac3, so-4 at commit
34b47ca; each took 48 min 45 s, of which the kit's DRC with its extra rules took
42 min. In both, every check of the sign-off command passed but two. The mutants
stay open at 25 of 30, and ``record`` failed because ``runs/signoff.csv`` did not
exist yet. so-3 read +0.308 ns of setup and +0.047 ns of hold, and a drop of 0.35%.
The record was then written by a run with ``--record`` on the layout of so-4
(``signoff run signoff/olenek_rf.toml --only size,placement,routing,parasitics,corners,slack,power,ir --record``)
and committed. Figures of so-4::

  slack: setup +0.532 ns (func and bist, slow), +1.666 ns (shift, slow),
         hold +0.028 ns (every mode, fast), recovery +0.981 ns
  power 114.8 mW at the workload (27.4 mW macros, 22.3 mW clock)
  ir 0.37% (4.39 mV, VSS), 0.27% (3.18 mV, VDD)
  drc 3 of 3 items, lvs 10 of 10 items, routing 0 markers, antenna clean
  die 2776.32 x 1852.20 um, 74,990 cells placed, 60.6% of the core with macros

The own checks of so-3 failed three times. The floorplan check did not follow scan
nets through the inverter pairs that timing repair had put in them, and placed the
taps within 10 um of W/4 although the wider straps put them 20 um off it; both were
mended in the check. The four-state check of the final netlist saw ``scan_out[4]``
unknown for ten samples after reset, because the chain ended on a data register
without a reset; chains now end on a flop with a reset. The third was the clock wire
check, below. In so-4 only the clock wire check fails. The electromigration check
puts the worst strap, a Metal5 macro strap, at 0.40 of the DC limit at 1.25 times
the current, the worst via (TopVia1 under a north tap's strap) at 0.12 and the
worst Metal1 rail at 0.19. The taps carry 22.7 to 25.8 mA each.

so-5: the recorded figures
--------------------------

``make signoff`` in a clean clone at commit 06aff23 took 53 min 32 s. Every check
gave what so-4 gave, and every recorded figure matched exactly, but ``record``
failed again: the record of the layout runs lacked the bench's figures and those of
the constraint checks (``bench_cycles_per_event`` and seven more), since it came
from a run that left those checks out. They were recorded with ``--only
bench,exceptions,constrained --record`` on the same layout and committed at
5b9526a.

so-6: make signoff at the final commit
--------------------------------------

``make signoff`` in a clean clone at commit 5b9526a took 54 min 46 s and ended in
SIGNOFF OPEN, with the figures of so-4 unchanged. Of the own checks only the clock
wire check failed, and every failing run of an own check failed as it must. The
sign-off command's summary::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  bench        15 of 15 items passed, 25 s
  PASS  structure    7 of 7 items passed, 41 s
  PASS  placement    3 of 3 items passed, 47 s
  PASS  antenna      1 of 1 items passed, 84 s
  PASS  grid         7 of 7 items passed, 134 s
  PASS  crossings    11 of 11 items passed, 139 s
  PASS  equiv        6 of 6 items passed, 152 s
  PASS  macros       7 of 7 items passed, 163 s
  PASS  coverage     4 of 4 items passed, 210 s
  PASS  parasitics   3 of 3 items passed, 222 s
  PASS  electrical   28 of 28 items passed, 224 s
  PASS  corners      15 of 15 items passed, 226 s
  PASS  slack        57 of 57 items passed, 257 s
  PASS  gatesim      22 of 22 items passed, 347 s
  PASS  constrained  26 of 26 items passed, 421 s
  PASS  clocks       24 of 24 items passed, 421 s
  PASS  exceptions   3 of 3 items passed, 421 s
  PASS  sdc          30 of 30 items passed, 422 s
  PASS  power        4 of 4 items passed, 464 s
  PASS  routing      6 of 6 items passed, 464 s
  PASS  ir           2 of 2 items passed, 581 s
  PASS  rtl          6 of 6 items passed, 730 s
  PASS  lvs          10 of 10 items passed, 782 s
  OPEN  mutants      1 of 2 items passed, 907 s
  PASS  drc          3 of 3 items passed, 2861 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN olenek_rf (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The clock wire check
--------------------

``scripts/check_clock_wires.py`` failed on every layout. In rt-2 it found 27
segments on 16 nets, in pg-3 108 segments on 68 of the about 1,480 nets above the
leaf level. The router writes these segments at the default width, marked as
tapers, where a net lands on a via or leaves a pin's access area; 91 of the 108 are
0.5 um long or less, and the longest is 10.2 um. In so-4 it found 122 segments on
64 of 1,422 nets, 95.7 um in all of 259.2 mm of such wire. A trial with double-cut
vias named in the rule (ck-1, from the clock tree on) left the same picture, 122
segments on 64 nets, so the rule stayed as it was. Holding these nets to Metal3
and Metal4 left 5 segments on 4 nets (``runs/clock_wires.rst``). The item is open
in ``signoff/pending``.

mu-1: a BIST fault run, not kept
--------------------------------

The mutants stay at 25 of 30 against a bar of 26. Two survivors need a faulty
macro. A twelfth testbench run bound a small module into every macro model that
forced bit 0 of both read ports to 1 once the BIST started, and expected every
bank's fail bit. It passed on the RTL and the final netlist (``BIST_FAIL`` read
``ffff``), and the mutants check then caught the BIST fail-bit synchronizer mutant,
26 of 30. The sign-off command's design check failed it, because a bench may not
reach inside the design and the bind does. The run was taken out again, and the
mutants item stays open.

