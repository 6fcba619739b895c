Crossing and APB registers, release 1.7
=======================================

Release 1.6 (commit 8e49a56) had four faults in the crossing between ``pclk`` and
``clk`` and in the APB registers, and two checks weaker than the requirements ask.
The bank refresh fault of the same release has its own record
(``runs/refresh_1.7.rst``). This record gives the cause of each, the change, and the
run that was seen to fail on release 1.6's RTL and passes now.

Causes
------

Configuration write during a core reset. ``olenek_cdc`` reset its APB side with the
handshake reset, which followed ``rst_n & presetn``, and left ``config_pending`` set.
``olenek_apb_regs`` sent a configuration write to ``CONFIG_WAIT`` while
``config_busy`` (pending or in flight) was set, and only an acknowledged transfer,
which needs both domains out of reset, cleared it. A write during a core reset or its
initialization therefore waited for the whole reset, and a write already waiting when
the reset came waited too.

SNAP read. The decode took ``select_snap`` as core state whatever ``pwrite`` was, so a
read of ``SNAP`` during a core reset or initialization completed with ``pslverr``.

``STATUS`` bits 2 and 3. ``bist_done`` and ``bist_fail`` are set on one ``clk`` edge
and crossed on two synchronizers. A ``pclk`` edge between their arrivals, or a first
flop that resolves late, gave one read with bit 2 set and bit 3 clear for a failing
run, and at the start of the next run bit 3 could clear a ``pclk`` edge before bit 2.

Reset crossing. The ``reset`` entry of the sign-off's crossings had no ``to`` list.
The registers it covered included ``olenek_apb_regs``'s, which ``presetn`` alone
resets and which sampled state that a core reset cleared asynchronously: ``prdata``
from the counter snapshot and the status synchronizers, ``state`` and ``pslverr`` from
``config_pending``, ``config_request`` and ``snap_toggle``. In the other direction the
handshake reset could drop the enable of the configuration clock gate in mid-cycle
when ``presetn`` fell, and the clock gate could then load part of the 142-bit set.

Coverage. ``make function``, which CI runs, took the sign-off's lock, design, bench and
mutants groups, and no target of CI ran coverage.

Changes
-------

Each side of the crossing is now reset by its own domain's reset alone and sees the
other reset through a synchronizer, acting on it at an edge of its own clock (the
specification, Resets). A reset synchronizer on ``pclk`` catches the core reset, even
one shorter than a ``pclk`` period, and ``core_live`` takes it through a second
synchronizer. While it is low the APB side clears its request and snapshot toggles,
marks a full transfer pending and clears ``snap_valid``. The toggles have no APB
reset, and the core side sees the APB reset only through ``apb_up``.

* A configuration write waits only while ``core_live`` is set and a transfer is
  pending or in flight (``config_wait``). ``STATUS`` bit 1 still shows pending or in
  flight.
* The configuration copy and the ``SNAP`` request each toggle one ``pclk`` edge after
  the register that starts them, which the APB reset clears, so a copy that an APB
  reset may have cut is never announced to the core.
* Only a write of ``SNAP`` is a core-state access.
* The snapshot registers have no reset. ``COUNT`` reads them only while
  ``snap_valid`` is set, that is after a ``SNAP`` write that completed without error
  since the last core reset. ``snap_take`` is a register, so a core reset ends it
  cleanly and never pulses the snapshot's clock gate.
* ``STATUS`` bit 2 rises two ``pclk`` edges after its synchronizer and falls with it.
  Bit 3 falls two edges after its own synchronizer and is masked by bit 2.
* The status synchronizers have no reset, so the APB side follows the core through an
  APB reset. An access in the first cycle after an APB reset completes normally.
* The reset entry of ``signoff/olenek_rf_design.toml`` names its targets, the two
  flops of ``u_cdc.u_core_reset_capture``. ``u_cdc.apb_active`` joins the
  synchronizers.
* ``make function`` takes the coverage group too.

Runs
----

``make apb-reset`` and ``make cdc-status`` run the directed benches of
``tests/apb_reset`` and ``tests/cdc_status`` on ``rtl/``. ``make apb-reset-fails`` and
``make cdc-status-fails`` run them on a copy of the RTL with release 1.6's four files
(``tests/release_1_6_crossing.patch``) and pass only if each case fails for its own
reason. On release 1.6's files, at each of three ``pclk`` phases::

  CASE write_in_reset FAIL, pclk phase 3.317 ns: write of OFFSET_0 not ready in its first access cycle, it took 126 access cycles (1 more)
  CASE write_in_init FAIL, pclk phase 3.317 ns: write of OFFSET_0 not ready in its first access cycle, it took 7 access cycles, completing 26 clk cycles after rst_n rose
  CASE write_waiting_at_reset FAIL, pclk phase 3.317 ns: write of OFFSET_2 still waiting 10 pclk cycles after rst_n fell, it completed 71 pclk cycles after the fall, 26 clk cycles after rst_n rose (1 more)
  CASE snap_read FAIL, pclk phase 3.317 ns: SNAP read during the core reset: pslverr 1, prdata 00000000, access cycles 1, expected pslverr 0, prdata 0 (1 more)
  CASE core_state_refused PASS, pclk phase 3.317 ns

and the status sweep (skews of ``bist_fail`` against ``bist_done`` from -39.5 to
+39.5 ns at five phases, one ``pclk`` period of wire skew and one edge for a first
flop that resolves late)::

  violations: 790 pclk edges in 595 of 795 sweeps, 0 missing status changes
  CDC STATUS FAIL

Its first version swept -19.5 to +19.5 ns and already failed release 1.6 in 195 of
395 sweeps (``VIOLATION skew +0.5 ns, phase 19.8 ns, ... status_bist_done 1,
status_bist_fail 0, the run that ended last failed``). On the changed RTL all 15 cases
pass (``cases: 15 passed, 0 failed``) and the sweep reads ``violations: 0 pclk edges
in 0 of 795 sweeps, 0 missing status changes``.

The sign-off's mutant check on the changed RTL catches 26 of 30 and passes. One of its
survivors is new, ``u_cdc.u_bist_fail_sync.q`` stuck at 0 in bit 3's hold, which
leaves a single edge of margin where the design keeps two. The locked bench drives
``bist_done`` and ``bist_fail`` with no skew and cannot see it. The sweep was widened
from one ``pclk`` period of skew to two for it, and now kills it (``make
mutant-kills``, entry 1.7-14 of ``tests/mutants/kills.txt``).

The saturation bench followed the snapshot without reset: its model keeps the
snapshot through a core reset, ``COUNT`` reads are checked against ``snap_valid``, and
a new check takes real ``SNAP`` writes after a core reset (24 checks). It passes on
the RTL and fails on the wrapping copy as before, on checks 2 to 20 and the new 23.

The crossing check with a ``to`` list on release 1.6's netlist (its layout rebuilt from
commit 64b3da4, ``signoff run signoff/olenek_rf.toml --only crossings``) reported one
crossing that no entry took, ``u_cdc.apb_active`` (pclk) to
``u_cdc.u_apb_up_sync.meta`` (clk), a plain synchronizer that is now listed. The check
does not judge reset-domain crossings, so the paths above were found by reading the
RTL, mended there and tested by the benches. On the changed RTL the check passes with
the new entries (11 of 11 items).
