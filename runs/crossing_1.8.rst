Crossing after a reset of one domain, release 1.8
=================================================

Release 1.7 (commit ae9c026) resets each side of the configuration and snapshot
handshakes by its own domain alone, and the handshakes run on through the other
domain's reset. Two faults came with that, one for each direction. This record gives
the cause of each, the change, and the run that was seen to fail on release 1.7's RTL
and passes now.

Causes
------

Short core reset. The core side of both handshakes (``u_config_request_sync`` and
``config_ack``, ``u_snap_request_sync`` and ``snap_ack``) is reset by ``rst_n``. The APB
side clears ``config_request`` and ``snap_toggle`` only at the ``pclk`` edge after
``core_live`` falls, the third ``pclk`` edge after ``rst_n`` falls. A core reset of a few
``clk`` cycles ends before that edge, and the core then samples the request levels from
before the reset. With an odd number of transfers since the last core reset
``config_request`` stands at 1, so ``config_load`` rose against the reset acknowledge
and the core loaded ``config_source``, the last set transferred before the reset, and
set ``config_arrived``. When the APB side cleared the request, the core loaded the same
copy again. With ``presetn`` held no transfer followed, so the core ran on the old set
and stayed ready when ``presetn`` rose. ``snap_toggle`` at 1 gave the core a snapshot
request in the same way.

COUNT read after an APB reset. ``olenek_apb_regs`` returns the snapshot for a ``COUNT``
read only while ``snap_valid`` is set and ``snap_busy`` is clear, and reads 0 otherwise.
Before release 1.7 no access could be decoded with ``snap_busy`` set, because a
``SNAP`` write waits in ``SNAP_WAIT`` until it clears and an APB reset cleared the
handshake. Now the handshake runs on through an APB reset, so the first access after
the release can meet ``snap_busy`` set, and a ``COUNT`` read then read 0. A ``SNAP``
write there has the same cause: it toggled ``snap_toggle`` again before the first
acknowledge had returned.

Changes
-------

* ``olenek_cdc``: ``handshake_cleared`` is set at the ``pclk`` edge at which the core
  reset clears both requests, and stays set while they are held at 0. The core takes
  it through ``u_handshake_cleared_sync``, and ``handshake_open`` follows one ``clk``
  edge later, when the request synchronizers have settled. Until then the core holds
  both acknowledges at their reset values, loads no set and takes no snapshot.
* ``olenek_apb_regs``: a ``COUNT`` read or ``SNAP`` write that finds ``snap_busy`` set
  waits in the new state ``SNAPSHOT_HOLD``. When the snapshot has been taken, the read
  completes with it, and the write makes its request and goes on to ``SNAP_WAIT``. A
  core reset during the wait ends either access with ``pslverr``, as in ``SNAP_WAIT``.
* ``u_cdc.handshake_cleared`` joins the synchroniser entry of the sign-off's crossings.

No other APB-side decision takes the handshakes as idle after an APB reset. A
configuration write after an APB reset waits for the transfer of the reset values,
since ``config_pending`` is set by the reset, and ``config_start`` waits for a transfer
in flight.

Runs
----

``make reset-handshake`` runs the bench of ``tests/reset_handshake`` on ``rtl/``, and
``make reset-handshake-fails`` on a copy with release 1.7's ``olenek_cdc.sv`` and
``olenek_apb_regs.sv`` (``tests/release_1_7_crossing.patch``), where it must fail for
each reason. On release 1.7's files::

  CASE short_core_reset FAIL, 27 of 40 rounds: rst_n low 1 clk cycles, falling 0 clk falling edges after a pclk rising edge: with presetn held the core runs on 100c03000436e50413f9ab96305ecc60475c, the set programmed before the resets, expected the reset values 1ff803ff0000000000000000000000000000 (80 more)
  CASE cut_snap FAIL, 54 of 160 rounds: round 0, presetn falling 1 ns after the toggle for 2 ns, then a COUNT_7 read, acknowledge on time: COUNT_7 read in the first cycle after the APB reset: prdata 00000000, pslverr 0, after 3 access cycles, expected 00000005 (53 more)

=============================================  ===================  ==============
Rounds that fail                               Release 1.7's RTL    Changed RTL
=============================================  ===================  ==============
Core reset of 1 to 8 cycles, presetn held      27 of 40             0 of 40
COUNT_7 read, acknowledge on time              7 of 40              0 of 40
COUNT_7 read, acknowledge one edge late        40 of 40             0 of 40
SNAP write, acknowledge on time                0 of 40              0 of 40
SNAP write, acknowledge one edge late          7 of 40              0 of 40
=============================================  ===================  ==============

Each failing short reset fails three ways: the core runs on the set from before the
resets, it takes two snapshots that nobody asked for, and it stays ready for the 12
``pclk`` cycles after ``presetn`` rises. Resets of 7 and 8 cycles pass on release
1.7's RTL too, because the APB side has cleared the requests by then. At the
requirements' clocks the acknowledge returns in time for a ``SNAP`` write in the first
cycle, so that write fails only with the late acknowledge, which holds the first stage
of ``u_cdc.u_snap_ack_sync`` at its old value through one ``pclk`` edge, as a first
flop that resolves late would. On the changed RTL, the first accesses after the cut
take 2 to 9 access cycles, against 2 to 3 on release 1.7's.

The existing benches pass on the changed RTL: the locked bench's twelve runs, ``make
apb-reset`` (15 cases), ``make cdc-status`` (795 sweeps) and their ``-fails`` targets
on release 1.6's files. The sign-off's function groups (``make function``) pass, with
27 of 30 mutants caught (one more proved equivalent) and 15 of 20 in control logic.
One survivor is new, ``'!snap_busy'`` stuck at 0 in ``hold_done``, since the locked
bench never cuts a ``SNAP`` write after its toggle. The ``cut_snap`` case kills it
(``make mutant-kills``, entry 1.8-98). For the same reason the locked bench never
reaches ``SNAPSHOT_HOLD``, so line coverage falls from 100% to 99.08% and branch
coverage from 99.57% to 98.13%, against the bar of 90%. The state register's fifth
code made its ``default`` item countable, and it has an exclusion with its reason, as
the BIST controller's has. Coverage counts only the runs of the locked bench, so the
``cut_snap`` case does not raise it. On the trial layouts of commit 95e4ba5 the crossing check passes 11 of
11 items with the new entry, and equivalence 6 of 6.

The cases check the core's set, ready state and snapshot pulses by name inside the
design (``u_cdc.core_config``, ``u_cdc.core_ready``, ``u_cdc.snap_take``), and the
handshake rule on the request and acknowledge registers, not through trigger words at
the ports. The late acknowledge is forced in the simulation and models a first
synchronizer stage that resolves one ``pclk`` edge late; it is not a timing
simulation of the layout.
