Snapshot after an APB reset, release 1.9
========================================

Release 1.8 (commit 128eda8) lets the snapshot handshake run on through an APB reset,
and makes a ``COUNT`` read or ``SNAP`` write that finds a snapshot still being taken
wait in ``SNAPSHOT_HOLD`` until it has been. Where no snapshot had been taken since
the last core reset, the snapshot that a cut ``SNAP`` write asked for was taken but
never shown: ``COUNT`` read 0. This record gives the cause, the change, and the run
that was seen to fail on release 1.8's RTL and passes now.

Cause
-----

``olenek_apb_regs`` set ``snap_valid`` only where ``state == SNAP_WAIT && !snap_busy &&
snap_taken``, that is when the transfer that made the request saw the snapshot end.
An APB reset returns the transfer state to ``IDLE`` while the handshake runs on, so the
end of the snapshot that the cut write asked for was never recorded. ``snap_valid``
kept the 0 of the core reset, and ``read_data`` gave 0 for every ``COUNT`` register,
also on the ``SNAPSHOT_HOLD`` path that waited for that very snapshot. Where a ``SNAP``
write had completed after the core reset before the cut, ``snap_valid`` was already
set, so the same cut made ``COUNT`` read the new snapshot: whether a cut write showed
depended on what came before it.

Change
------

* ``olenek_cdc``: ``snap_open`` (``snap_toggle != snap_ack_apb``) marks a request that
  has toggled and whose acknowledge has not returned. ``snap_open_seen`` holds it from
  the last ``pclk`` edge; it has no APB reset, and ``core_live`` low clears it.
  ``snap_done`` (``snap_open_seen && !snap_open``) marks the edge that first sees the
  acknowledge returned, in any transfer state.
* ``olenek_apb_regs``: ``snap_valid`` is set by ``snap_done && snap_taken`` instead of by
  the end of ``SNAP_WAIT``, and a ``COUNT`` read decided at that edge reads through
  ``snap_valid_now`` (``snap_valid`` or that setting term), so the read that waited in
  ``SNAPSHOT_HOLD`` gives the snapshot it waited for. ``snap_valid`` no longer samples
  the transfer state, which the APB reset clears asynchronously.

``snap_done`` is built from the toggle and the acknowledge, not from ``snap_busy``,
because ``snap_busy`` also falls when an APB reset clears ``snap_request_taken``
before the request toggles; that write has no effect, and counting its end would mark
a snapshot from before the core reset as valid. The clearing of both toggles by a core
reset happens while ``core_live`` is low, which clears ``snap_valid`` and
``snap_open_seen``.

The other place where the APB side could lose the end of a handshake is the
configuration transfer. It does not: ``config_pending`` and ``config_in_flight`` follow
the handshake registers, not the transfer state, and a configuration write that an APB
reset cuts has no effect by design, since the APB reset returns the registers to their
reset values and marks a full transfer pending.

Runs
----

``make reset-handshake`` runs the bench of ``tests/reset_handshake`` on ``rtl/``. Its new
case ``cut_first_snap`` takes 24 rounds at 140 MHz (clk 7.142 ns, pclk 20.03 ns): a
core reset alone of 3 to 10 ``clk`` cycles, a ``COUNT_0`` read that must give 0, 12
events closed by ``hit_eoe`` whose 12 trigger words are counted at the port, and the
first ``SNAP`` write since the core reset, cut by ``presetn`` 0.5 to 4.5 ns after its
request toggled for 2 to 14 ns, with the acknowledge on time or one ``pclk`` edge late.
``COUNT_0`` is read in the first cycle after the release and 10 ``pclk`` cycles later,
and again after a later ``SNAP`` write; each read must give 12.

``make reset-handshake-1.8-fails`` runs the same bench on a copy with release 1.8's
``olenek_cdc.sv``, ``olenek_apb_regs.sv`` and ``olenek_rf.sv``
(``tests/release_1_8_crossing.patch``). It was seen to fail there::

  CASE short_core_reset PASS, 40 rounds
  CASE cut_snap PASS, 160 rounds
  CASE cut_first_snap FAIL, 24 of 24 rounds: round 0, rst_n low 3 clk cycles, presetn falling 0.5 ns after the toggle for 2 ns, acknowledge on time: COUNT_0 read in the first cycle after the APB reset: prdata 00000000, pslverr 0, after 3 access cycles, expected 0000000c (47 more)

=============================================  ===================  ==============
Reads that fail in cut_first_snap              Release 1.8's RTL    Changed RTL
=============================================  ===================  ==============
COUNT_0 before any snapshot (must be 0)        0 of 24              0 of 24
COUNT_0 in the first cycle after the release   24 of 24             0 of 24
COUNT_0 10 pclk cycles later                   24 of 24             0 of 24
COUNT_0 after a later SNAP write               0 of 24              0 of 24
=============================================  ===================  ==============

On the changed RTL the first reads after the release take 2 to 4 access cycles. The
bench's other two cases pass on both.

Existing checks on the changed RTL: the locked bench's twelve runs, ``make
apb-reset``, ``make cdc-status``, ``make reset-handshake``, their ``-fails`` targets
(with the release 1.6 and 1.7 patches written again against the changed files), and
``make mutant-kills`` (13 entries) pass.

The sign-off's function groups on the changed RTL (``signoff run signoff/olenek_rf.toml
--only coverage,mutants``) pass: coverage 5 of 5 items (lines 99.08%, branches 98.13%,
as in release 1.8, since the locked bench reaches neither ``SNAPSHOT_HOLD`` nor a cut
``SNAP`` write), and the mutants 27 of 30 and 16 of 20 in control logic. In the
sign-off runs of release 1.9 (so-26, so-27) the same draw catches 27 of 30 and 15 of
20: the ``~word_kill`` mutant of lane 2's cluster finder, which the trial run caught,
survives there as it did in release 1.8, and ``tests/mutants/kills.txt`` already
gives its reason. Why the trial run counted it as caught was not investigated. The changed RTL gives a new draw. Its one survivor that no earlier entry covers, slot 3's end write
of ``u_road_finder[1]`` stuck at 1 apart from the fourth end (survivor 31), changes
nothing that reaches a port, and ``tests/mutants/kills.txt`` gives the reason (entry
1.9-31); a tag-repeat run of the mutant passes, as the reason predicts. The crossing
check passes 11 of 11 items and equivalence 6 of 6 on the trial layouts of both
outlines (runs ly-6 and nr-9 in ``runs/runs.rst``); ``snap_open_seen`` is a register of
the ``pclk`` domain behind ``u_snap_ack_sync``, so the crossing entries are unchanged.

The change adds one register and 20 cells to the synthesized netlist.

The case reads trigger words and ``COUNT_0`` at the ports. The late acknowledge is
forced in the simulation and models a first synchronizer stage that resolves one
``pclk`` edge late; it is not a timing simulation of the layout. No bench resets the
core during ``SNAPSHOT_HOLD``.
