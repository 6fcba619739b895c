Refresh of a bank that is never idle
====================================

Runs on commit d476433 and, for the failing side, on a copy of the RTL of commit
64b3da4 (release 1.6's bank and event control) with the same model, cases and
benches: ``make cases``, ``sh tb/run.sh``, ``make tag-repeat``, ``make
tag-repeat-fails``, ``make mutant-kills``, ``make mutant-kills-fails``, the lint of
the RTL list of ``design.json``, ``python3 model/queue_study.py --jobs 4`` (qs-2)
and one synthesis of each RTL (syn-3). Nothing of the layout was run.

Cause
-----

A bank refreshed only in a port A cycle with no scan read and no eligible update
head, and its credit counter saturated at 7 and dropped further credits. With a
view's 40 clusters in bank 2 in every event, more than the 24 slots the bank
offers an event, the plane queues never emptied from one event to the next, so
the bank never refreshed and its pointer stayed at 0. A word written under one
slot and tag was still there when the tag came round 32,768 numbers later, and
the event with that number read it as its own masks. The specification's claim
that lost credits would do no harm rested on the counter staying low, which no
rule of the design ensured.

Fix
---

The credit counter is 4 bits and no longer saturates. Outside the scan, a bank
with eight credits or more refreshes ahead of its update heads, which wait a
cycle. The flag is bit 3 of the counter, so the grant sees one more register
term and no compare. Event control sends at most five credits in the 16 cycles of
a scan, and between scans a bank with eight credits refreshes in every cycle, so
the count stays at 13 or below, which an assertion in ``olenek_bank`` checks (no
credit arrives at a full counter). With at most two more credits owed by event
control, the pointer trails the burned numbers by at most 15, and every word of
every bank is rewritten in any 271 consecutive burned numbers. A random stress in
the model, with short burning frames packed between the events of a busy bank,
reached 12 credits.

The threshold of 8 leaves every workload of the queue study unchanged: the
counter never passed 2 in those that drop nothing and 5 in any other, so no
refresh goes ahead of an update there. The model now also sends the second of two
credits owed in one cycle a cycle later, as event control does, so the count it
compares with 8 is the RTL's.

Tag-repeat run
--------------

The run gained a busy case: bank 2 of each view takes 40 updates in each of 288
back-to-back events from number 0x7F0F, word 6 of slot 15 starts with the masks
of a track at bin 201 under the tag of the last event (0x002F), and that event
has no hit. A tag repeat needs 32,768 events, so the preload stands for the track
that many numbers earlier, and the stretch is long enough for the pointer to make
a full round. On release 1.6's RTL the stale case passes and the busy case fails::

    last mismatch: word 288: bx=2f0 flags=0000 roads=1/1 pairs=1 (201,201) (0,0), model bx=2f0 flags=0000 roads=0/0 pairs=0 (0,0) (0,0)
    trigger words: 289 received, 289 expected, 280 differ
    refresh pointers at the end, banks 0 to 15: 21 21 09 21 21 21 21 21 21 21 09 21 21 21 21 21
    tag repeat busy: FAIL (log: build/refresh_old/tag_repeat/busy/run.log)
    TAG REPEAT FAIL

The other 279 differences are the busy events' own words, whose dropped updates
change when the refresh takes a slot. Against the model refreshing only in idle
cycles, release 1.6's RTL gives all 289 words, the pair at (201, 201) included,
so the model follows the old RTL too. On commit d476433::

    tag repeat, busy bank: refresh pointers 17 17 when 002f starts, word f6 refreshed in bank 2 at 000e, bank 10 at 000e
    tag repeat, busy bank: refreshing only in idle cycles, pointers 00 00 when 002f starts, 280 different trigger words, the last bx=2f0 flags=0000 roads=1/1 pairs=1 (201,201)
    trigger words: 289 received, 289 expected, 0 differ
    refresh pointers at the end, banks 0 to 15: 21 21 21 21 21 21 21 21 21 21 21 21 21 21 21 21
    tag repeat busy: pass (log: build/mut/tag_repeat/busy/run.log)
    TAG REPEAT PASS

Every pointer ends at 0x21, the 289 burned numbers modulo 256, so no bank lost a
credit. The case script refuses a case whose busy stretch is too short (240
events leave the pointer at 0xE7, short of word 0xF6) or whose bank finds idle
cycles (three clusters a plane). ``make tag-repeat-fails`` sees the run fail
without the refresh, without the refresh ahead of the updates (which also trips
the assertion, since the count then overflows) and with the mutants 23 and 92.

The bench has a new case, ``refresh_busy``, of 12 events that keep bank 2 busy
until it refreshes ahead of its updates. The cases of the locked bench stay as
they are, and the sign-off allows the bench twelve runs, so ``make refresh-busy``
runs it on the RTL as ``make range-saturate`` runs its case. Release 1.6's bank fails
it (``SUMMARY refresh_busy: 12 trigger words, 3 mismatches, 3 errors``), and the
changed RTL passes it.

Queue study
-----------

qs-2 (55 s) against the same study on commit 64b3da4, 400 events per workload and
seed, seeds 1 to 3, plane queues of depth 6. The last workload is new, and its
figure before comes from the same events on commit 64b3da4's model.

=======================================  ===========  ===========  ============  =============
Workload                                 Lost before  Lost after   Most credits  Refresh ahead
=======================================  ===========  ===========  ============  =============
peak, random clusters                    0            0            2             0
all five planes on the same bins         0            0            2             0
eight clusters of a plane in one bank    16           16           3             0
a view's 40 clusters in one bank         8,300        8,300        5             0
eight tracks at strips 496 to 510        0            0            1             0
eight clusters at both chunk edges       0            0            1             0
20 last-chunk updates in one bank        0            0            1             0
a view's 40 clusters in bank 2 always    38,232       40,578       8             2,352
testbench workload case (40 events)      0            0            1             0
=======================================  ===========  ===========  ============  =============

Every other figure of the study (queue depths, drops at depths 1 to 8, the slot
counts of R1 and the late-update probe) is the same as before. In the new
workload each bank gives one port A cycle per event to the refresh after its
first eight events, and each such cycle costs one update in a bank that loses
about 16 of its 40 anyway.

Synthesis and lint
------------------

=====================================  ===============  ===============
Synthesis, slow corner                 64b3da4          d476433
=====================================  ===============  ===============
Cells                                  56,768           56,970
Registers                              14,863           14,879
Standard cells' area                   1,146,062 um2    1,148,425 um2
Estimate of the layout, 6.25 ns        met, 0.002 ns    met, 0.003 ns
Worst slack, wires by fan-out          -1.223 ns        -1.497 ns
=====================================  ===============  ===============

The worst path at synthesis moved to event control's number register, which did
not change, and the bank's worst (a plane queue's split pointer from the flush
copy) went from -1.22 to -1.31 ns. Neither passes through the new logic. In
OpenSTA on the synthesized netlist without wires, the worst path from any bank's
credit bit 3 has 3.29 ns of slack against 0.62 ns for the worst path of the clock.
The lint with the chip rules, no latches and the clock gate as a black box (the
kit's gate cell and macro declared as trusted stubs) passes with the same 21
warnings as on commit 64b3da4.

Mutants
-------

The sign-off's mutant check alone (``signoff run signoff/olenek_rf.toml --only
mutants -j 4``, 8 min 26 s) on commit d476433 passes with 27 of 30 caught (one more
proved equivalent) and 16 of 20 in control logic, against release 1.6's 26 and 15.
The refresh credit's mutant 23 of ``tests/mutants/kills.txt`` is no longer drawn.
The survivors are the reset copy's test-mode arm, the projection set, the BIST
address bit, the refresh pointer bit (92), port A's enable (100), the group write
(102) and the schedule copy (109), each with its entry in ``kills.txt``. None lies
in the new logic.

Not run
-------

The layout, the sign-off and its timing were not run, so the timing above is
synthesis's alone. The sign-off's gate-level runs and coverage were not run either.
