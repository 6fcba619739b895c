RTL line and branch coverage
============================

Run: ``make coverage``, which is ``signoff run signoff/olenek_rf.toml --only coverage``,
on the RTL and testbench of commit 504d95c. The sign-off command builds the testbench
with Verilator's line coverage (``--coverage-line``, no toggle coverage), plays the
eleven runs of ``design.json``, merges their data and counts the RTL alone. The
testbench and the kit's cell and macro models are left out, and the instances of a
module count as one. Every run passed, and the whole check took 22 s, of which the
runs themselves took 6.6 s.

Both bars are 90%, and both are met.

========  ==================  =======
Measure   Covered             Figure
========  ==================  =======
Lines     1247 of 1249        99.84%
Branches  455 of 457          99.56%
========  ==================  =======

Line and branch points
----------------------

Verilator writes two kinds of points. Its line points are statement blocks, case items
and the arms of if chains that have no branch point of their own. Its branch points are
the two arms of each ``if`` and of each ``?:``, so the body of an ``if`` arm is counted
there and not as a line point. The sign-off command counts the same data by source line
and by branch arm, case items included, which is why its totals above differ from the
point counts in the table below. The table gives Verilator's points per module from the
merged data of this run, after the exclusion.

=====================  ============  =============  ==================================
Module                 Line points   Branch points  Not covered
=====================  ============  =============  ==================================
olenek_apb_regs        17 of 17      36 of 36
olenek_bank            42 of 42      69 of 70       lines 699 and 700, BIST fail bit
olenek_cdc             11 of 11      18 of 18
olenek_cluster_finder  40 of 40      40 of 40
olenek_counters        5 of 5        4 of 4
olenek_crossbar        6 of 6        2 of 2
olenek_event_ctrl      55 of 55      92 of 92
olenek_mbist_ctrl      21 of 21      28 of 28
olenek_pairing         33 of 33      46 of 46
olenek_projection      2 of 2        4 of 4
olenek_reset_sync      1 of 1        3 of 4         line 27, the test-mode arm
olenek_rf              1 of 1        2 of 2
olenek_road_finder     32 of 32      42 of 42
olenek_sync            1 of 1        2 of 2
total                  267 of 267    388 of 390
=====================  ============  =============  ==================================

The wrappers ``olenek_sram_2p`` and ``olenek_clock_gate`` have no procedure or branch,
so they have no points.

Exclusions
----------

One exclusion stands in ``signoff/olenek_rf.toml``, and the sign-off command reports
that it matches two points.

=================  ====  ====================================================
Module             Line  Reason
=================  ====  ====================================================
olenek_mbist_ctrl  191   ``default`` arm of the state case. The state register
                         is reset to ``IDLE`` and only ever loaded with one of
                         its five named codes, so no input leads to the three
                         unused codes of its three bits.
=================  ====  ====================================================

The ``default`` arm of the APB state case (``olenek_apb_regs`` line 177) needs no
exclusion. Its two-bit state has four named codes, so the case is full, and the sign-off
command already leaves the arm out as code that constants switch off.

What stays uncovered
--------------------

``olenek_bank`` lines 699 and 700 set a bank's BIST fail bit when a read during a run
differs from the expected pattern. That needs a macro that reads back something other
than what was written. The kit's macro model has no faults and the testbench sees the
design only at its pins, so no bench run can reach it. A test would need a macro model
with a stuck bit in place of the kit's. The surviving mutant on the BIST fail-bit
synchronizer in ``signoff/pending`` has the same cause.

``olenek_reset_sync`` line 27 passes the reset pin straight through while ``test_mode``
is 1, and every bench run holds ``test_mode`` at 0. The scan shift simulation drives this
arm on the stitched netlist (``make scan-shift``), but not on the RTL. A bench run would
hold ``test_mode`` at 1 and ``scan_en`` at 0, assert and release each reset, and check
that the logic leaves reset at the pin's edge and not two edges later. The interface
specification states only that test mode bypasses the synchronizers, so that behaviour
would have to be written there first.

Not run
-------

Toggle coverage was not measured, and coverage is not yet part of ``make ci``.
