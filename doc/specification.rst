==========================
Olenek-RF specification
==========================

Olenek-RF finds straight tracks in the ten strip planes of one Roman pot and
sends one 64-bit trigger word per event, exactly 64 cycles after the event's last
word. It is a flat block in IHP SG13G2 with sixteen two-port
RM_IHPSG13_2P_256x32_c2_bm_bist macros, clocked at 160 MHz (6.25 ns). The top
module is ``olenek_rf``. Its parameter ``ROAD_DEPTH`` sets how many roads each
view keeps (6 to 12, built at 6), and ``QDEPTH`` sets the depth of every bank
plane queue (built at 6). What is seen at the ports and registers is given in
the Olenek-RF interface document, and what the chip top must provide in the
Olenek-RF integration notes.

Event flow
==========

An event arrives as a frame of 32 words on ten lanes, five u planes at +45
degrees and five v planes at -45 degrees, 512 strips each. Each lane has its own
cluster finder, which merges adjacent hit strips into clusters and queues up to
eight of them per event. The projection adds the plane's alignment offset and
turns the cluster position into a bin. For each view a crossbar steers every bin
to one of eight banks, where a read-modify-write sets the plane's bit in the
bin's plane mask. A bank word holds four bins, so bin b lives in bank b[4:2],
word b[8:5], position b[1:0].

When the event's update deadline has passed, each view is scanned. Scan cycle w
reads word w of all eight banks, which is bins 32w to 32w+31, and the road finder
applies the road window, the plane majority and the run merge, and keeps the
first ``ROAD_DEPTH`` roads. The pairing unit crosses the u and v roads, applies
the active-area cut, prunes ghosts and formats the trigger word.

.. list-table::
   :header-rows: 1
   :widths: 22 24 8 46

   * - Unit
     - Module
     - Copies
     - Job
   * - Lane input and cluster finder
     - ``olenek_cluster_finder``
     - 10
     - input register, runs across word edges, 16-entry cluster queue,
       truncation
   * - Projection
     - ``olenek_projection``
     - 10
     - offset add, range check, two offset sets
   * - Crossbar
     - ``olenek_crossbar``
     - 2
     - 5 to 8 steering, every plane can enqueue at its bank in the same cycle
   * - Bank
     - ``olenek_bank``
     - 16
     - plane queues, read-modify-write with forwarding, refresh,
       initialization, scan read, BIST collar
   * - SRAM wrapper
     - ``olenek_sram_2p``
     - 16
     - the macro, ``A_DLY`` and ``B_DLY`` tied to 1, BIST ports
   * - Road finder
     - ``olenek_road_finder``
     - 2
     - window, majority, run merge, compaction
   * - Pairing
     - ``olenek_pairing``
     - 1
     - crossings, active-area cut, ghost pruning
   * - Event control
     - ``olenek_event_ctrl``
     - 1
     - frames, event numbers, slots and tags, bank schedule, configuration
       sets, bx queue, trigger word
   * - Counters
     - ``olenek_counters``
     - 1
     - the eight event counters and their snapshot
   * - APB registers
     - ``olenek_apb_regs``
     - 1
     - ``pclk`` domain, configuration, status, counter and BIST reads
   * - Crossing
     - ``olenek_cdc``
     - 1
     - toggle handshakes for configuration and snapshots
   * - Memory BIST
     - ``olenek_mbist_ctrl``
     - 1
     - march controller at core speed, broadcast to the collars
   * - Cell wrappers
     - ``olenek_clock_gate``, ``olenek_sync``, ``olenek_reset_sync``
     - many
     - sg13g2_slgcp_1, two-flop synchronizer, reset synchronizer with
       ``test_mode`` bypass

A straight track puts the clusters of all five planes of a view into one bin, so
all five planes want the same bank in the same cycle. Every bank therefore has
one queue per plane of its view, so that all five enqueue at once and every
wait happens at the bank (finding R3 of the design review). The bank is the
hardest unit and the pairing unit the next.

Frames and event numbers
========================

Event control tracks frames from the registered ``hit_valid``, ``hit_eoe`` and
``hit_bx``, following the frame rules of the interface document. A frame starts
only while the block is ready, takes word index k = 0 in its first cycle and
counts every cycle after that.

Every frame takes the current 15-bit event number at its start. The event's slot
is number[3:0] and its tag number[14:4]. A frame that is accepted, or rejected
with four or more words (short with k >= 3 at ``hit_eoe``, or long), burns its
number, and the counter advances. A frame rejected with one to three words gives
its number back, and the next frame reuses it. After a core reset the counter is
0.

The burn rule is what keeps a slot and tag for one event only. The first update
of a frame can issue six cycles after its first word (the cycle budget below).
A frame rejected within three words has its entries removed at the start of the
cycle after rejection, at most three cycles after its first word, so it has
never read or written a bank and its number is still clean. Every frame that
might have written a bank keeps its own number, and its leftover masks carry a
tag that no later event shares. Without the rule, a rejected frame that had
already written a bank would leave its masks under the number of the next good
event, which would read them as its own (case C1).

A slot comes round again after 16 burned numbers. A burning frame lasts at least
four cycles, so the fifteen numbers between E and E+16 take at least 60
cycles, and E+16 starts after the scan of E has ended in its cycle 45. A tag
comes round after 32,768 numbers. Every burned number gives each bank one
refresh credit, which the bank spends whatever its load, so every word of every
bank is rewritten at least once in any 271 consecutive burned numbers (see
Refresh), long before its tag can come round.

Each frame also takes a one-bit frame id f, which names its entries in every
queue. At frame start the frame takes f_next and f_next toggles. When a frame
with id x is rejected, its entries are removed and f_next returns to x. The only
frames that can have entries in flight at once are the last accepted event
before its deadline and the frame being received, and they always have
different ids.

Accepted events need no separate 32-cycle spacing check. A frame starts no
earlier than the cycle after the previous ``hit_eoe``, and an accepted frame
closes in its word 31, so two accepted ``hit_eoe`` are always at least 32 cycles
apart. Any ``hit_eoe`` in between either closes a short frame, which is
rejected, or finds no frame open and is an empty event, which takes no number
and touches no bank. The scan of E (cycles 30 to 45) therefore never overlaps
the scan of E+1 (62 to 77 at the earliest), and no slot is reused while its
event is in flight (finding R4).

Cycle budget
============

Cycle 0 is the cycle in which the input register holds the ``hit_eoe`` word, as
in the interface document. Every step has a fixed latency, so the scan of an
event starts at cycle 30 and the trigger word is in its output register in
cycle 64.

.. list-table::
   :header-rows: 1
   :widths: 64 12 24

   * - Step
     - Cycles
     - Ends in cycle
   * - Input register holds the ``hit_eoe`` word
     -
     - 0
   * - Cluster finder closes the runs of the word, orders them and writes the
       cluster queue
     - 2
     - 2
   * - Cluster queue pop and projection
     - 1
     - 3
   * - Crossbar register
     - 1
     - 4
   * - Bank plane queue write
     - 1
     - 5
   * - Issue decision of the first update
     - 1
     - 6
   * - Queueing allowance, last issue decision in cycle 27
     - 21
     - 27
   * - Deadline flush in cycle 28, and cycle 29, so that the event's last
       write lands before the scan reads
     - 2
     - 29
   * - Scan decisions, words 0 to 15
     - 16
     - 45
   * - Last scan word: macro read, scan-data register, masks leave the bank
     - 3
     - 48
   * - Road finder after the last masks: input register, closing step,
       window and majority, ranks, lists and centres
     - 6
     - 54
   * - Pairing: crossings in two halves, ghost pruning, row sums, count and
       pairs
     - 5
     - 59
   * - Result register in event control
     - 1
     - 60
   * - Spare
     - 3
     - 63
   * - Trigger word register
     - 1
     - 64
   * - Total
     - 64
     -

A bank decides an access in cycle t, and the macro captures its address at the
end of t+1. The extra cycle gives the issue logic a whole cycle behind the late
schedule inputs, and since every access moves by the same cycle, the macro sees
the accesses in the order of the schedule. An update of the last word that meets
no queue is decided in cycle 6 and written at the end of cycle 9. The last
update that an event may issue is decided in cycle 27 and written at the end of
cycle 30, one edge before the macro reads scan word 0 (end of cycle 31).

Without the queueing allowance the path is 43 cycles, three of them spare, which
is within the required 44, and the allowance is 21 cycles against the required
20.

The masks of scan word w leave the bank in cycle 33+w, three cycles after the
cycle in which ``scan_valid`` carries that word, so the last word leaves in
cycle 48. The road finder times itself from the masks' valid and word index,
and its done comes 21 cycles after its first masks (cycle 54). The pairing
unit's done follows 5 cycles later (cycle 59), before the cycle 62 by which
event control needs it, and event control loads the trigger word at the end of
cycle 63. The testbench measures a latency of 64 on every trigger word.

Pipeline timing in detail:

* A cluster whose last strip is in the word held in cycle c is pushed into its
  cluster queue at the end of cycle c+2, in ascending order, and can be popped
  from cycle c+3.
* The queue pops its head every cycle. The projection computes the bin in the
  pop cycle t and registers it at the end of t, the crossbar register loads at
  the end of t+1, and the plane queue at the bank is written at the end of t+2.
  The update can issue from t+3.
* An update decided in cycle t reaches the macro at the end of t+1, its word is
  in the read-word register at the end of t+2, and it is written on port B at
  the end of t+3.

Bank schedule
=============

All sixteen banks follow one schedule from event control, and each bank spends
its own refresh credits. For an event E accepted at cycle 0:

* E's updates may issue up to and including cycle 27. In cycle 28 every entry of
  E still anywhere in the pipeline (cluster finder, cluster queue, projection and
  crossbar registers, plane queues) is removed, and if any was, E's dropped flag
  is set.
* The scan reads word w of E's slot on port A, decided in cycle 30+w.
* Event control pulses ``refresh_credit`` to every bank in cycle 45. A frame
  that burns its number without being accepted gives a pulse in the cycle in
  which it is rejected or dropped. When two pulses fall in one cycle, one of
  them follows a cycle later.

.. list-table:: Update issue slots of a bank in cycle t
   :header-rows: 1
   :widths: 50 50

   * - Port A in cycle t
     - Update read
   * - no scan read, fewer than eight refresh credits
     - one, on port A
   * - no scan read, eight refresh credits or more
     - none, a refresh takes port A
   * - scan word w with w[1] = 1 (w = 2, 3, 6, 7, 10, 11, 14, 15)
     - one, on port B
   * - scan word w with w[1] = 0
     - none, port B writes

Among the eligible heads of the five plane queues the bank issues the one whose
frame id equals ``prio_f`` (the oldest frame that still has entries allowed to
issue), and among those the lowest plane index. A read in scan word w is written
on the macro edge of scan word w+2, and the reads decided just before the scan
(cycles 28 and 29) on the edges of words 0 and 1, so port B never reads and
writes on one edge.

Flushes are given per frame id. A deadline flush of one id and a rejection
flush of the other can fall in the same cycle. Both apply, and only the entries
that the deadline flush removes count as drops. A flush removes entries anywhere
in a queue and leaves the rest in order.

Refresh
-------

Each bank keeps its own 4-bit refresh credit counter and its own 8-bit refresh
pointer (slot ptr[7:4], word ptr[3:0]), both 0 after a reset. A credit added in
cycle X can be spent from X+1. In a cycle with no scan read and a credit, the
bank issues one refresh read on port A at its pointer, spends the credit and
steps the pointer, if no update head is eligible or if eight credits or more
wait. In the second case the refresh goes ahead of the update heads, which wait
a cycle. The flag for it is bit 3 of the counter, a register, so no compare
enters the issue select. While ``bank_hold`` is 1 the bank issues no refresh and
its credit is cleared. Event control holds it while ``bist_en`` is 1, during the
initialization and for four cycles after it, so that no refresh read meets the
last initialization writes.

No credit is lost. Event control sends at most five credits in any 16 cycles
(one for each burning frame, which lasts at least four cycles, and one for the
accepted event whose cycle 45 falls among them), and a bank refreshes in none of
the 16 cycles of a scan. Between two scans lie at least 16 cycles, in which a
bank with eight credits or more refreshes in every cycle. So a bank starts every
scan with at most eight credits and ends it with at most 13, which the counter
holds, and an assertion in ``olenek_bank`` checks that no credit arrives at a
full counter. Event control owes a bank at most two more credits at any time,
those of the accepted events that have not yet reached their cycle 45. From the
end of an initialization, which writes every word, the pointer of every bank
therefore trails the burned numbers by at most 15, and every word of every bank
is rewritten at least once in any 256 + 15 = 271 consecutive burned numbers. A
word left with an old tag is cleared by the first of these refreshes after its
slot has taken a newer number, long before the tag comes round.

While the updates leave free port A cycles, the credits are spent there. In the
reference model's queue study (Queue depths) the counter never passed 2 in the
workloads that drop nothing, and never passed 5 in those that put a heavy load
into a random bank in each event, so in all of these no refresh takes an
update's slot. A bank that is never idle, as when a view's 40 clusters go to the
same bank in every event, holds seven or eight credits and gives one port A
cycle per burned number to the refresh, one more dropped update per event in a
bank that drops updates anyway.

A refresh decided in cycle 28 or 29 is written on the edge at which the macro
reads scan word 0 or 1, and it may write the very word being scanned. The macro
gives no defined data for a read of a word being written, so the bank compares
the two addresses and hands the scan the masks being written. The refresh wrote
the live tag of its slot, which is the scanned event's tag, so the scan takes
them as they are. No update can meet a scan in this way, because E's last update
is written one edge before the scan starts and later frames write other slots.

Read slots with back-to-back events
-----------------------------------

With back-to-back events, E+1's frame starts in E's cycle 1 and closes in E's
cycle 32, which is E+1's cycle 0. E's scan then falls in E+1's cycles -2 to 13,
right when E+1's last chunks reach the banks (finding R1). Counted in E+1's
cycles, each bank offers these update slots to E+1 after E's deadline:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - E+1 cycles
     - Port A
     - Update slots for E+1
   * - -4 and -3
     - idle, E is past its deadline
     - 2 on port A
   * - -2 to 13
     - scan of E, words 0 to 15
     - 8 on port B
   * - 14 to 27
     - idle, a refresh when no update waits or eight credits wait
     - 14 on port A
   * - Total
     -
     - 24

Before E's deadline E+1's updates also use any slot that E leaves free, because
the arbitration only prefers E, so from its first possible issue in cycle -25
E+1 has 42 slots. The clusters of word 29 can issue from cycle 4 and find 20
slots (6 on port B, 14 on port A), and the last word's own clusters can issue
from cycle 6 and find 18, against 22 for an isolated event. So the review's
case of 20 last-chunk updates in one bank loses nothing, and with 21 such
updates one per view misses the deadline. In steady state a bank offers 24
update slots in every 32 cycles, while a view's 40 clusters spread over eight
banks need five on average.

Queue depths
============

Cluster queues
--------------

Each cluster queue holds 16 entries, because the clusters of two events can meet
in it (finding R2). It is built as two groups of eight, one for each frame id,
and the queue pops one entry in every cycle in which it holds one. In the worst
case E has eight clusters in its last word and E+1 eight in its first. E's eight
are pushed at the end of cycle 2 and leave in cycles 3 to 10. E+1's word 0 is in
the input register in cycle 1, so its eight are pushed at the end of cycle 3,
when seven of E's are still queued, and the queue peaks at 15. A plane keeps at
most eight clusters of an event, so neither group can overflow, and the
queue-full drop stays only as a guard.

Bank plane queues
-----------------

Each bank has five plane queues of ``QDEPTH`` entries. An entry holds the word
and position of one update (6 bits), and a queue keeps its entries in at most
two groups, one for each frame id, so a flush of either frame moves one pointer.
A plane gives at most eight updates per event and at most two frames have
entries in flight, so 16 entries could never overflow. That bound costs
80 x 16 x 6 = 7,680 flip-flops, so the depth comes from the reference model's
queue study instead. It replays the bank schedule cycle by cycle over
back-to-back events, 400 per workload and seed with three seeds.

.. list-table:: Bank plane queues in the queue study
   :header-rows: 1
   :widths: 46 18 18 18

   * - Workload
     - Deepest queue
     - Smallest depth without a drop
     - Updates lost at depth 6
   * - peak, random clusters
     - 4
     - 4
     - 0
   * - all five planes of a view on the same bins
     - 6
     - 6
     - 0
   * - eight tracks at strips 496 to 510 (finding R3)
     - 2
     - 2
     - 0
   * - eight clusters at both chunk edges (finding R2)
     - 2
     - 2
     - 0
   * - 20 last-chunk updates in one bank (finding R1)
     - 4
     - 4
     - 0
   * - eight clusters of one plane in one bank
     - 11
     - 11
     - 16
   * - a view's 40 clusters in one bank
     - 15
     - none
     - 8,300
   * - a view's 40 clusters in bank 2, every event
     - 16
     - none
     - 40,578

``QDEPTH`` is 6, the smallest depth at which the peak workload and every case
with tracks drop nothing. The case that needs it puts all five planes of a view
on the same bins, so that their clusters meet at the same bank. Eight clusters
of one plane in one bank need 11 entries and lose 16 updates in 1,200 events at
depth 6. A view's 40 clusters in one bank cannot be sustained at any depth,
since a bank offers only 24 update slots in 32 cycles. In the same bank in every
event they leave it no idle cycle, so it also gives one port A cycle per burned
number to its refresh (Refresh). The deepest cluster queue in the study is 15 of
16, in the chunk-edge case. The sustained workload drops nothing at depth 6,
over 1,200 events in the study and 40 in the testbench's workload run. The plane
queues then hold 80 x 6 x 6 = 2,880 flip-flops.

Bank word, merge and refresh
============================

A bank word holds the masks of four bins of one event. The address is the event
slot (bits 7:4) and the word index b[8:5] (bits 3:0). The tag sits in the middle
bits, next to the address pins in the middle of the macro's pin edge, so the
stale compare fans out from the centre.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Note
   * - 4:0
     - position 0 mask
     - bit p is plane p of the view
   * - 9:5
     - position 1 mask
     -
   * - 20:10
     - tag
     - event number bits 14 to 4
   * - 25:21
     - position 2 mask
     -
   * - 30:26
     - position 3 mask
     -
   * - 31
     - parity
     - even, so the XOR of all 32 bits is 0

The all-zero word is a valid empty word. Port A reads and port B writes, and
both ports' read data reach the one read-word register through a mux.

An update (slot s, word w, position q, plane p, tag T) reads word (s, w). If the
tag differs from T or the parity is bad, the masks are taken as zero. The merge
sets bit p of position q and writes the masks, T and the parity back. The macro
has no collision handling, and a read of a word being written returns no defined
data, so the merge forwards the word written by either of the two updates issued
just before it, newest first, when it has the same slot and word. The forwarding
select is decoded from the addresses in the issue register, two cycles ahead of
the merge. The merge path runs from the read-word register through the tag
compare, the bit set, the forwarding mux and the parity to the write pins, all
in one cycle.

The refresh keeps tags from wrapping onto stale words. A refresh is an update
that sets no bit. It reads (s, w), and if the tag differs from the live tag of
slot s or the parity is bad, it writes the masks as zero with the live tag.
Otherwise it writes the word back unchanged. The live tag of slot s is the tag of
the most recently assigned number with that slot, and before the first frame
after a reset the counter counts as if 0x7FFF had been assigned last. A refresh
takes part in forwarding like any update. In both cases it writes the live tag,
so the tag pins are always fed from a register and never from the read word.

The scan of E word w returns the masks of the four bins of each bank, zeroed
when the tag differs from E's or the parity is bad. Bins 32w+4k+q come from bank
k, position q. A word read with bad parity in a merge, refresh or scan adds one
to ``PARITY``, once per cycle whatever the number of banks.

Configuration binding
=====================

The core holds one configuration register, loaded as a whole in the cycle in
which it sees a transfer request. At frame start the frame binds the value that
register holds in that cycle. Its plane offsets go into set[f] of each
projection unit, and its thresholds and cuts into set[f] of event control. The
projection uses set[f] of the entry it projects. At the scan start of E (cycle
30) event control hands the thresholds of E's set to the road finders and the
cuts to the pairing unit, which hold them until the next scan start. Set[f] of E
is not overwritten before that, because the next frame with the same id starts
no earlier than E's cycle 33. So every stage uses the set of the event it is
working on, and no event mixes two sets (finding R5).

Readiness and initialization
============================

The core is ready, and processes hit input, when all of these hold:

* the core reset has been released through its synchronizer,
* the bank initialization has finished,
* ``bist_en`` is 0,
* the configuration is valid, which means a full transfer has arrived since the
  core reset ended, or the APB domain is in reset (``presetn`` as seen through
  its synchronizer), in which case the core runs on its own reset values, equal
  to the APB reset values.

The configuration condition keeps the first event after a core reset from
running on reset values while the transfer is still on its way (case C3).

The initialization writes every word of every macro as zero on port B, 256
cycles, starting when the core reset is released with ``bist_en`` at 0, and
whenever ``bist_en`` falls. The initialization after BIST keeps test patterns
from being read as masks, since a word of 0x55555555 has good parity and reads as
tag 0x555 (case C5). With this controller a complete run ends with every word at
zero, which is the initialization pattern already, so the rule matters for a run
cut short by ``bist_en`` and for any later change of the algorithm.

While the core is not ready, no frame starts and ``hit_eoe`` is ignored. The
``IGNORED`` counter adds one for each such cycle with hit input, except during
the core reset itself, when the counters are held in reset. A frame that is open
when the core stops being ready is dropped without a trigger word, and its
entries are removed. Apart from ``bist_en`` rising (see Memory BIST), this
happens only when ``presetn`` is released while the core still runs on its
reset values and no transfer has arrived yet. Such a frame burns its number if
it had four or more words.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
``olenek_reset_sync``, which ``test_mode`` bypasses. A reset of one domain leaves
the other running.

Each side of the crossing is reset only by its own domain's reset and sees the
other reset through a synchronizer, acting on it at an edge of its own clock.
No register is therefore cleared asynchronously while the other clock samples it.

A core reset alone clears all core state. Events in flight are lost and get no
trigger word, and the counters clear. The APB side catches the core reset with a
reset synchronizer on ``pclk``, so that even a reset shorter than a ``pclk``
period is seen, and takes it through a second synchronizer (``core_live``). Two
or three ``pclk`` edges after the core reset starts, the APB side clears its half
of both handshakes, marks a full configuration transfer pending and clears
``snap_valid``. A configuration write waiting for a transfer then completes, and
no configuration write waits until the core is out of reset again. A core reset
can end before the APB side has seen it, while the requests still stand at their
levels from before the reset. The core therefore acts on no request after its
release until it has seen, through a synchronizer of its own, that the APB side
has cleared both (``handshake_cleared``), and until then holds both acknowledges
at their reset values. The snapshot
registers have no reset, and ``COUNT`` reads 0 while ``snap_valid`` is 0, that
is until the core has taken a snapshot after its reset. The APB side sets
``snap_valid`` at the ``pclk`` edge that sees the snapshot's acknowledge return
(``snap_done``), whatever state the transfer that asked for it is in, so a
snapshot asked for by a ``SNAP`` write that an APB reset then cut counts too. An
access decided at that edge already reads the new snapshot. After the release the
banks are initialized (with ``bist_en`` at 0) and the full configuration transfer
follows. The APB registers keep their values, so the core ends up with exactly
what APB reads back, whatever the history of writes (finding R6).

An APB reset alone returns the APB registers to their reset values and marks a
full transfer pending. The request and acknowledge toggles have no APB reset, so
a transfer or snapshot that the core has already been asked for completes, and
the core side sees nothing of the APB reset but ``apb_up``. The core keeps
running on its current set until the full transfer of the reset values arrives.
The APB side copies the configuration registers into a transfer source register
one ``pclk`` edge before it toggles the request, and the core loads from that
copy. The copy has no reset, and the edge that would toggle the request comes
from a register that the APB reset clears, so a copy that an APB reset may have
cut short is never announced to the core. The ``SNAP`` request toggles in the same
way, one edge after the write is decoded. Since the snapshot handshake runs on
through an APB reset, the first access after the release can find a snapshot still
being taken. A ``COUNT`` read or a ``SNAP`` write that finds one waits until it has
been taken, because the snapshot registers may still change and a second request
must not toggle before the first acknowledge has returned. The snapshot that the
cut write asked for is then the last one, and ``COUNT`` reads it, also when it is
the first since a core reset. A ``SNAP`` write cut before its request toggled has
no effect.

Memory BIST
-----------

The BIST runs on the macros' own BIST ports, so no test mux sits on the
functional path. ``olenek_mbist_ctrl`` broadcasts address, operation and data
background to a collar in each bank, which registers them at the macro and
expands the data. The algorithm is March C- on each port with solid and
checkerboard backgrounds plus one masked-write element, run at core speed. A run
takes 11,277 cycles, counted as in the interface document (BIST). Read data of
either port is compared one cycle after it is registered in the read-word
register, because the clock-to-``DOUT`` time leaves too little of the cycle for a
32-bit compare (finding R7). Each macro keeps a sticky fail bit.

When ``bist_en`` rises the core is no longer ready. Every ``hit_eoe`` already
taken whose trigger word has not left by the edge that first samples ``bist_en``
high gets the error flag, and its word becomes bx and error only, at its usual
cycle. Every entry in flight is removed, the scans of those events and any
waiting refresh are cancelled, and the refresh credit clears, so no functional
access reaches a bank during BIST or the initialization that follows. A frame
open at that moment is dropped without a trigger word and gives its number back.
That is safe, because the initialization rewrites every word before the next
frame can start. ``bist_start`` is ignored while ``bist_en`` is 0. ``bist_en`` is
a static mode pin, and the testbench raises it with events in flight only in one
directed case.

The fail path is tested with a bank model that holds one cell stuck in each bank
that a run names. The model (``tb/sram_2p_fault.sv``) wraps the kit's behavioural
core unchanged and finds its bank number in its own instance path, so the testbench
never reaches into the design. Without ``+stuck_banks`` it passes every read through
as the kit's model does. In bank N the stuck cell is at address ``stuck_addr`` + 16N
(default ``3c``) and bit ``stuck_bit`` + 3N modulo 32 (default 7), and it reads as
N modulo 2, so every faulty bank fails on its own cell and both stuck values are
seen. A plain read shows the stuck bit, while a write with read returns the written
data, as the macro does. The testbench runs these cases for the BIST:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Checks
   * - ``+test=mbist``
     - every macro passes, ``BIST_FAIL`` reads 0, the initialization follows,
       ``bist_en`` rising with events in flight
   * - ``+test=mbist_fault +stuck_banks=8421``
     - banks 0, 5, 10 and 15 hold a stuck cell, ``bist_done`` still rises,
       ``bist_fail`` and ``STATUS`` bit 3 are set, and each ``BIST_FAIL`` bit
       equals the bank's entry in the mask

The same model serves the gate-level runs.

Unit interfaces
===============

These names are shared between units.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - From, to
     - Signals
   * - Event control to the cluster finders and projections
     - ``word_take``, ``word_first`` (k = 0), ``word_last`` (accepted
       ``hit_eoe`` word, close runs at strip 511), ``word_f``, combinational
       from the registered inputs
   * - Event control to every stage and bank
     - ``flush_valid[1:0]`` and ``flush_drop[1:0]`` (one bit per frame id,
       ``flush_drop`` marks a deadline flush whose removals count as drops),
       ``prio_f``, ``number_f0[14:0]``, ``number_f1[14:0]``,
       ``cur_number[14:0]``, ``scan_valid``, ``scan_word[3:0]``,
       ``scan_slot[3:0]``, ``scan_tag[10:0]``, ``refresh_credit``,
       ``bank_hold``, ``init_valid``, ``init_addr[7:0]``, all registered
   * - Cluster finder
     - ``cl_valid``, ``cl_pos[8:0]``, ``cl_f`` to the projection. ``trunc`` and
       ``qdrop`` pulses with ``trunc_f`` and ``qdrop_f`` to event control
   * - Projection
     - ``pr_valid``, ``pr_bin[8:0]``, ``pr_f`` to the crossbar, ``range_drop`` to
       the counters
   * - Crossbar to bank k
     - ``up_valid[4:0]``, ``up_word[4:0][3:0]``, ``up_pos[4:0][1:0]``,
       ``up_f[4:0]``
   * - Bank to road finder
     - ``scan_masks[19:0]`` (position 3 to 0 by plane), ``scan_masks_valid``
       and ``scan_masks_word[3:0]``, three cycles after the cycle in which
       ``scan_valid`` carries the word
   * - Bank to event control
     - ``drop[1:0]`` (one bit per frame id, in the cycle after the discard) and
       ``parity_err``
   * - Road finder to pairing
     - ``roads[ROAD_DEPTH][8:0]``, ``road_count[3:0]``, ``overflow``, ``done``
   * - Pairing to event control
     - ``fields[47:0]`` (trigger word bits 47:0), ``done``
   * - Event control to road finders and pairing
     - ``scan_thresh[1:0]``, ``cut_sum_min[9:0]``, ``cut_sum_max[9:0]``,
       ``cut_diff_min[9:0]``, ``cut_diff_max[9:0]``, loaded at scan start
   * - BIST controller to banks
     - ``mbist_run``, ``mbist_clear``, ``mbist_port``, ``mbist_read``,
       ``mbist_write``, ``mbist_addr[7:0]``, ``mbist_checker``,
       ``mbist_invert``, ``mbist_mask``, launched on the falling edge and
       registered by each collar on the next one
   * - Banks to BIST controller
     - ``mbist_fail`` of each bank, gathered as ``bank_fail[15:0]`` (u banks in
       bits 0 to 7, v banks in bits 8 to 15)

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - bist
     - shift
   * - ``clk``
     - ``clk``
     - 6.25 ns
     - 6.25 ns
     - 40 ns
   * - ``pclk``
     - ``pclk``
     - 20 ns
     - 20 ns
     - 40 ns

Setup uncertainty is 0.215 ns on ``clk``, 0.6 ns on ``pclk`` and 1.2 ns in shift
mode, and hold uncertainty 0.05 ns. The last two setup figures are 3% of their
periods. On ``clk`` 3% would be 0.1875 ns, but the locked limits hold its setup
uncertainty at 0.215 ns or more, so we keep 0.215 ns (3.4%), which is the stricter
figure. The two clocks are asynchronous to each other. In shift mode the tester
drives both at 25 MHz, and each scan chain stays in one clock domain, so no lockup
latch is needed. The mode pins are held by case analysis in each mode's
constraints.

Release 1.6 is the 160 MHz speed grade. Only ``clk`` moves, from 7.142 ns to
6.25 ns in the functional and BIST modes, and no cycle count changes. The trigger
word therefore leaves 400 ns after the end of its event instead of 457 ns, and the
block takes one event every 200 ns. Release 1.5, built from commit f6e9f30, stays
the signed-off 140 MHz part until release 1.6 is signed off, and nothing is claimed
for the release 1.6 layout at 140 MHz.

The hit lanes and the trigger word keep their outside budgets, so the time left
inside shrinks with the period. A hit lane has 6.25 - 2.9 - 0.215 = 3.1 ns from
its pin to its capture register, and the trigger word 6.25 - 3.2 - 0.215 = 2.8 ns
from its register to the pins. The scan and BIST handshake pins on ``clk`` get 40%
of the period outside (2.5 ns, was 2.857 ns) and 60% inside. APB does not change.
``design.json`` gives ``clk`` a period and target of 6.25 ns. The sign-off passes
that period to every testbench run as ``+period_ns`` and times the power run at it,
so the testbench's own plusargs stay as they are. The block's sign-off
configuration sets two goals for the release, ``period_ns`` at most 6.25 and
``power_mw`` at most 129.6. The power goal is release 1.5's 113.4 mW at the same
energy per event (113.4 x 160 / 140).

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Method
   * - ``rst_n`` and ``presetn`` release
     - pin to own domain
     - ``olenek_reset_sync``
   * - core reset
     - ``clk`` to ``pclk``
     - ``olenek_reset_sync`` on ``pclk``, then ``olenek_sync`` (``core_live``),
       which clears the APB side of the handshakes at a ``pclk`` edge. The
       clearing returns to the core through ``olenek_sync``
       (``handshake_cleared``), and the core acts on no request until it has seen
       it
   * - core initialization state
     - ``clk`` to ``pclk``
     - ``olenek_sync``, gives ``pslverr`` for core-state accesses
   * - APB reset state
     - ``pclk`` to ``clk``
     - ``olenek_sync`` (``apb_up``), lets the core run on its own reset values
   * - configuration set
     - ``pclk`` to ``clk``
     - toggle request and acknowledge, each through ``olenek_sync``, data copied
       one edge before the request and held stable
   * - counter snapshot
     - both ways
     - toggle request and acknowledge, snapshot registers stable while read and
       masked by ``snap_valid`` after a core reset
   * - ``STATUS`` bit 0 and ``BIST_FAIL`` bits
     - ``clk`` to ``pclk``
     - ``olenek_sync`` on each bit, with no reset
   * - ``STATUS`` bits 2 and 3
     - ``clk`` to ``pclk``
     - ``olenek_sync`` on each, bit 2 rising two ``pclk`` edges after its
       synchronizer and bit 3 falling two edges after its own
   * - ``bist_start``
     - pin to ``clk``
     - ``olenek_sync``

The crossing paths between ``clk`` and ``pclk`` are bounded to one core period
rather than cut, and so is the assertion of ``rst_n`` and ``presetn`` from the pin
to the reset pins of its synchronizer. The bound is 6.25 ns, the tighter choice.
The 7.142 ns of the 140 MHz grade would also be safe, because the configuration
load acts two core periods after its request reaches the synchronizer.

Clock gates are ``olenek_clock_gate`` cells (sg13g2_slgcp_1 with its test enable
on ``scan_en``) at the bank pipelines, the road finders, the pairing unit, the
configuration sets, the counters and the BIST collars. Every flip-flop is a scan
flip-flop. There are eight chains on ``clk`` and one on ``pclk`` (chain 8),
stitched by location after the first global placement. The scan ports are in the
RTL with ``scan_out`` tied low until stitching.

Clock nets above the leaf level are routed at double width and double spacing,
because the product's reliability rule covers signal electromigration that the
flow does not check. The router may narrow such a wire to the default width only
within 2 um of the net's own pins. Beside a rail stack column it cannot keep the
rule on the wires into a pin, so every cell that drives one of these nets or passes
its clock on is moved to the nearest free site at least 1 um clear of the columns
once the tree is repaired. The port buffers are the exception, since they sit with
their input over the pin.

The upper levels of the clock trees are designed from the floorplan. ``clk`` enters
at the south end of the column gap, and its port buffer sits in the row next to the
pin, so that the wide route from the pin is a short drop. The port buffer drives a
root buffer in the gap at the middle of the array. The root drives a spine buffer in
the gap at each channel, a chain to the south strip and the inverter of the
falling-edge registers. Each spine drives a branch buffer for each half of its
channel, for the strips beside the channel and for the macros of each column. A
chain has as few ``sg13g2_buf_16`` as its distance needs, with no step longer than
1,100 um, so most branch buffers are one buffer from their spine. ``pclk`` has one
branch buffer at the middle of its sinks. While the tree is built, each branch net
stands in for its port clock, so that the tree builder builds and balances the leaf
levels below it, clock gates included. The branch points are found by query and
are, on the current floorplan:

.. list-table:: Branch points of ``clk`` and ``pclk``
   :header-rows: 1
   :widths: 34 22 22 22

   * - Branch
     - Fed from
     - Sinks
     - Buffer at (um)
   * - west half of channel A, B, C, D
     - spine of the channel
     - 276, 274, 271, 306
     - 941, 958, 1057, 1056, at the channel
   * - east half of channel A, B, C, D
     - spine of the channel
     - 183, 208, 129, 159
     - 1722, 1698, 1542, 1585, at the channel
   * - west strip beside channel A, B, C, D
     - spine of the channel
     - 341, 659, 372, 560
     - 388, 285, 217, 293, at the channel
   * - east strip beside channel A, B, C, D
     - spine of the channel
     - 209, 260, 451, 537
     - 2279, 2300, 2392, 2335, at the channel
   * - macros of a channel, west and east column
     - spine of the channel
     - 8 clock pins each
     - 987 and 1789, at the channel
   * - south strip
     - root
     - 57
     - 1598, 42
   * - falling-edge registers (inverter)
     - root
     - 816
     - 1388, 951
   * - ``pclk``
     - port buffer
     - 102
     - 600, 540

A clock gate counts as one sink of its branch. The channels lie at y = 1614, 1172,
730 and 288 um.

The leaf trees do not come out equally deep. Their insertion delay grows with the
size and spread of the region, from 0.8 to 1.5 ns at the slow corner, far more than
a trunk buffer, so the branches are balanced by measured delay and not by stage
count. Once the tree stands, ``sg13g2_buf_2`` cells go ahead of each branch buffer,
and ahead of the inverter of the falling-edge registers, until the median arrival
at the branch's registers is within half a buffer of the latest branch at the slow
corner. The falling-edge registers thus sit at the same arrival as the rising-edge
ones. The macro branches are balanced in the same way to 1.0 ns
(``macro_clock_lead``) ahead of that arrival, which sets the macro clock advance of
the next section. The balance uses placement estimates, which put the strips with
the longest trunk wires up to 0.19 ns later, relative to the channels, than the
extracted layout does. The branch medians of the routed layout therefore still
spread over about 0.2 ns. For example, on run cb-3 the latest branch (falling-edge
registers) has its median at 2.45 ns and the earliest (west strip beside channel A)
at 2.22 ns, and the register arrivals spread over 0.31 ns in all. Above the leaf level the tree builder uses
``sg13g2_buf_8`` (``clock_tree_buffer``), which costs 0.19 ns of insertion delay
and saves clock power.

``clock_structure stock`` in ``flow/route_settings.tcl`` gives the tree builder's
own tree from the ports instead, which spreads the register arrivals by 0.46 ns and
takes less clock power but needs more hold cells (``runs/clock_structure.rst``). Its
macro clocks lead the registers by only 0.13 ns at the slow corner, so the clock
stage stops there at its check of the macro clock advance.

Hold and clock skew at the macros
=================================

The macros need a long input hold at the slow corner, 0.85 ns at the address
pins and 1.04 ns at the data and mask pins, and about 0.35 ns at the fast
corner. The design meets it by construction and not by mass hold repair (finding R8). Every
clock pin of a macro is tapped from the tree at least 0.5 ns (slow corner) ahead of
the bank registers, and every macro input that does not come from the merge is
launched on the falling edge.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Macro inputs
     - Launched by
     - Hold at the slow corner
   * - address, enables, tag bits of ``B_DIN`` (20:10), every BIST collar
       output
     - falling-edge registers at the macro
     - data change 3.125 + 0.5 ns after the macro clock, against 0.85 to
       1.09 ns needed
   * - mask and parity bits of ``B_DIN``, from the merge
     - rising-edge registers through the merge
     - data must hold 1.04 + 0.05 - 0.5 = 0.59 ns after the bank clock, which
       clock-to-output plus the merge logic covers on most bits
   * - ``B_BM``, ``A_DIN``, ``A_BM``, ``A_WEN``, ``A_DLY``, ``B_DLY``
     - tied
     - none

At the fast corner the tree advance shrinks to about 0.25 ns, and the merge-fed
pins need 0.40 + 0.05 - 0.25 = 0.20 ns after the bank clock. Hold cells at macro
inputs are budgeted at 1,000 in all, about three for each of the 336 merge-fed
pins (21 per macro), and the run record of the hold check after the clock tree
gives their count.

The advance costs the merge path 0.5 ns, which the macro's negative write setup
(about -0.9 ns) covers. The falling-edge launch leaves half a period to the
macro, 3.125 - 0.5 - 0.215 ns less the enable setup of about 0.45 ns, which is
about 2.0 ns for clock-to-output and wire. The falling-edge registers copy the
bank's issue register, so only wire sits in the half period ahead of them, and
the issue decision has a whole cycle into the issue register. The read path
gains the advance. ``DOUT`` comes 5.3 ns after the macro clock at the slow
corner, which leaves almost nothing to the read-word register without the advance
and about 0.5 ns with it. The falling-edge flip-flops stand at the head of their
scan chains.

The lead L of a macro's clock over its own bank's registers moves four path
classes at once, one for one at the slow corner. The merge into ``B_DIN`` and the
falling-edge launch into the macro gain what L loses, and the macro read and the
hold at the macro inputs lose it (at the fast corner the lead is about 0.42 of the
slow one). Up to release 1.5 the tree was built to 1.0 ns ahead of the latest
register branch. At 6.25 ns the first layout with that lead (run sg-1) kept, over
the sixteen macros, at least +0.387 ns on the merge, +0.213 ns on the falling-edge
launch (``bist_read`` to ``B_BIST_MEN`` of bank 4) and +0.449 ns on the read, with
0.244 ns of hold at the fast corner. A margin of 0.2 ns on the launch bounds L to
1.0 - (0.213 - 0.2) = 0.99 ns at most, the same margin on the read to
1.0 - (0.449 - 0.2) = 0.75 ns at least, and the hold, which keeps 0.1 ns at the
macro inputs, to about 1.0 - (0.244 - 0.1) / 0.42 = 0.66 ns at least. We take
L = 0.85 ns, near the middle of 0.75 to 0.99 ns, which leaves the launch and the
read about 0.35 ns each. Each of the eight macro clock nets, one for a column of
four macros in a channel, is balanced to 0.85 ns ahead of the median arrival at the
registers of its own four banks (``macro_clock_lead`` in
``flow/route_settings.tcl``), and ``make macro-lead`` gives the lead and the four
slacks of every macro on a final layout.

The lead alone does not set the margins. Between sg-2 and sg-13 the RTL changes R2
and R3 gave a new netlist and placement, and the BIST mode's merge paths from a
bank's position register came into the global route's repair. The merge of bank 8
then kept +0.099 ns and the falling-edge launch of bank 5 (``bist_din_even`` to
``A_BIST_DIN``) +0.165 ns, less than the 0.2 ns that the derivation aimed at. Both
are placement, and no lead helps both at once.

.. list-table:: Lead and the classes it moves, worst over the 16 macros (ns, slow corner, hold at fast)
   :header-rows: 1

   * - Measured over 16 macros
     - Lead, slow
     - Lead, fast
     - Merge
     - Launch
     - Read
     - Hold at inputs
   * - sg-1, L = 1.0 ns
     - 0.93 to 1.06
     - 0.39 to 0.46
     - 0.387
     - 0.213
     - 0.449
     - 0.244
   * - sg-2, L = 0.85 ns
     - 0.81 to 0.92
     - 0.33 to 0.40
     - 0.482
     - 0.258
     - 0.347
     - 0.211
   * - sg-13, L = 0.85 ns, the release flow
     - 0.77 to 0.93
     - 0.34 to 0.39
     - 0.099
     - 0.165
     - 0.406
     - 0.247

Placement timing with ideal clocks, and so without the advance, shows the plan
holding at the slow corner. Every falling-edge launched macro input has at least
2.9 ns of hold slack, and the only misses are 185 of the 512 ``B_DIN`` pins, all
merge-fed, by at most 0.31 ns. The balanced tree places the macro clocks 1.0 ns ahead
of the registers on placement estimates. On the routed layout of run cb-3 this is an
advance of 0.89 to 1.00 ns at the slow corner and 0.38 to 0.43 ns at the fast one
(``make clock-report``). The merge-fed ``B_DIN`` pins keep at least 0.26 ns of hold
at the fast corner, with three hold cells in front of macro inputs in all. The
falling-edge registers start at the bank arrival, so the half period from them into
the macros keeps about 0.48 ns of setup slack at the slow corner (``bist_read`` to
``B_BIST_MEN``). On release 1.0, where they started 0.9 ns early, it kept 1.31 ns.

Floorplan
=========

::

      north     VDD VSS tap at W/4                  VDD VSS tap at 3W/4
   +---------+---------------------------------------------+---------+
   |         |  [ u row 0 R0 ]  :  [ u row 0 R0 ]   pins v |         |
   | hits u  |  ===== channel A, u banks 0 to 3 =========> | u road  |
   | cluster |  [ u row 1 MX ]  :  [ u row 1 MX ]   pins ^ | finder  |
   | finders |  [ u row 2 R0 ]  :  [ u row 2 R0 ]   pins v |         |
   | proj.   |  ===== channel B, u banks 4 to 7 =========> |         |
   | crossbar|  [ u row 3 MX ]  :  [ u row 3 MX ]   pins ^ | pairing | trig_word
   |---------|  [ v row 0 R0 ]  :  [ v row 0 R0 ]   pins v |         | --->
   | hits v  |  ===== channel C, v banks 0 to 3 =========> |         |
   |         |  [ v row 1 MX ]  :  [ v row 1 MX ]   pins ^ | v road  |
   |         |  [ v row 2 R0 ]  :  [ v row 2 R0 ]   pins v | finder  |
   |         |  ===== channel D, v banks 4 to 7 =========> |         |
   |         |  [ v row 3 MX ]  :  [ v row 3 MX ]   pins ^ |         |
   |         +---------- BIST controller, test logic ------+         |
   +---------+---------------------------------------------+---------+
      south  pins: APB  VDD VSS tap    pins: scan, BIST,    VDD VSS tap at 3W/4
                        at W/4         clocks, resets

The macros stand in two columns of eight rows, long side west to east, the u
view in the north half and the v view in the south half. Rows pair up across a
channel with their pin edges facing it (R0 above, MX below), and back-to-back
rows are 10 um apart with no cells between them. Each channel serves four banks,
two in each column, and holds their bank logic along the pin edges. Banks 0 to 3
of a view sit at one channel and banks 4 to 7 at the other, so each channel
carries 16 consecutive bins of every scan word. Updates enter a channel at its
west end and scan words leave at its east end, so both buses run along the
channels on Metal2 to Metal5 and none crosses a macro. A pipeline register stage
sits in the gap between the two columns. The west strip holds the cluster
finders, projection and crossbars, the east strip the road finders and pairing,
and the south strip the BIST controller and the test logic. The APB block goes
where its configuration and counter wires are shortest, which is the west strip
beside the v banks, so its pins sit on the south edge under the west strip.

Sizes
-----

The synthesized netlist replaces the plan's estimate of 0.75 mm2 of standard
cells. The flat build at ``ROAD_DEPTH`` 6 has 55,421 cells in 1.130 mm2, and the
sixteen macros take 16 x 702.83 x 136.97 um = 1.540 mm2. At 53% utilization the
core is then 5.04 mm2. The floorplan script derives the outline from the
synthesized areas on every run, and the outline is fixed at RTL freeze. The
macro rows, the column gap, the north margin and the south strip are set, and
the channels and the west and east strips take any change of area. The figures
below are those of the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Size
     - Derivation
   * - Core
     - 2,756.16 x 1,829.52 um
     - 5.04 mm2 at 1.5 to 1, rounded to whole rows (484) and sites (5,742)
   * - Die
     - 2,776.32 x 1,852.20 um
     - core with 10.08 um and 11.34 um margins, 5,142,300 um2
   * - North margin, south strip
     - 10 um, 60 um
     - set, the south strip holds the BIST controller and the test logic
       along the macro columns
   * - Channel height
     - 158.4 um
     - (1,829.5 - 10 - 60 - 8 x 136.97 - 3 x 10) / 4, which gives 754
       horizontal tracks on Metal3 and Metal5 (2 x 158.4 / 0.42)
   * - Macro block width
     - 1,505.7 um
     - 2 x 702.83 + 100 um column gap for the pipeline stage and the
       north-south wires of reset, BIST and event control
   * - West and east strips
     - 625.2 um each
     - (2,756.2 - 1,505.7) / 2

The through-wires of one channel are the updates of the two far-column banks
(2 x 40), the scan masks of the two near-column banks (2 x 21), and about 110
wires of event-control and BIST broadcast, so about 230 in all, well within the
channel's tracks. The bank logic is far larger than planned (see Size), so the
channels no longer hold all of it, and the placer puts part of it in the strips
beside the macro columns. Through traffic then crowds the east end of every
channel, where it meets the east strip, so global placement holds the last 100 um
of each channel and the first 60 um of the east strip beside it to 25% cell
density (``runs/congestion.rst``). The event controller and the v road finder were
also drawn into channel C and its east mouth, and the u road finder at times into
channels A and B. During global placement the registers of each road finder and of
the event controller are therefore held in a box in the east strip, level with the
pair of macro rows that its channel lies between, and their logic follows them. The
boxes are removed before the clock tree, which needs to place buffers among those
registers.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 15 45 15 25

   * - Edge
     - Ports
     - Pins
     - Pitch
   * - West
     - hit lanes, u lanes north, v lanes south, ``hit_bx`` and ``hit_eoe`` at
       the centre
     - 183
     - 8.7 um
   * - East
     - ``trig_word``, ``trig_valid``, centre
     - 65
     - grouped
   * - South
     - APB 81, scan 20, BIST 4, clocks and resets 4
     - 109
     - grouped
   * - North
     - supply taps only
     - 0
     -

Power grid
==========

Peak power is estimated at 130 mW for the workload, 90 mW of it in the macros.
At 1.25 times that and the nominal 1.2 V, each rail carries 135 mA, about 34 mA
at each of its four taps, and 5.9 mA into each macro. VDD and VSS each enter at
four TopMetal2 taps, at W/4 and 3W/4 on the north and south edges, VDD beside
VSS, and these eight points are the only sources in the drop analysis.

The drop limit is 2% per rail at 1.25 times the workload's power, which is 1.6%
at the workload's power, of the 1.08 V slow-corner supply taken at the taps. That
is the block's share of the chip's drop. The ASIC top and the package take their
own share up to the taps. At the centre of the macro array the two rails' drops
add, so the grid aims at 1% per rail (10.8 mV at 1.25 times) at the macro pins and
report the drop at each macro (finding R10).

Current density in every strap and via must stay at 70% of the DC limit of the
kit's technology LEF or below, at 1.25 times the workload's current. For a cut
layer the LEF's figure is a current per cut, as the kit's process specification
gives it (SG13G2 Process Specification, section 2.15), and the project's check
reads it so. Read per square micron of cut instead, the limits would be 28 times
(Via1 to Via4), 5.7 times (TopVia1) and 1.2 times (TopVia2) tighter, and the rail
stacks of Via1 to Via4 would not hold.

.. list-table:: DC limits
   :header-rows: 1
   :widths: 18 32 22 28

   * - Layer
     - Kit's limit
     - 70% of it
     - Used for
   * - Metal1
     - 1.0 mA/um
     - 0.70 mA/um
     - cell rails, 0.44 um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.28 mA per cut
     - rail stacks, macro pins
   * - Metal5
     - 2.0 mA/um
     - 1.4 mA/um
     - straps over the macros
   * - TopVia1
     - 1.4 mA per cut
     - 0.98 mA per cut
     - Metal5 to TopMetal1
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
     - vertical straps
   * - TopVia2
     - 10 mA per cut
     - 7.0 mA per cut
     - TopMetal1 to TopMetal2
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
     - horizontal straps, taps

Grid
----

Signals stop at Metal5, so TopMetal1 and TopMetal2 carry nothing but the grid and
can be wide. Density stays well inside the 25% to 70% window of both
layers.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Layer
     - Direction
     - Width, pitch
     - Where
   * - Metal1
     - horizontal
     - 0.44 um, row
     - cell rails
   * - Metal5
     - horizontal
     - 5 um
     - over each macro, two VDD straps over the periphery band (``VDD!``), two
       over the array band (``VDDARRAY!``) and four VSS straps, joined to the
       macro's Metal4 pins at every crossing
   * - TopMetal1
     - vertical
     - 20 um, 80 um per net
     - whole core, VDD and VSS alternating every 40 um, a strap of each net
       under its taps
   * - TopMetal2
     - horizontal
     - 20 um, 80 um per net
     - whole core, VDD and VSS alternating every 40 um
   * - TopMetal2 taps
     -
     - 30 x 30 um
     - at the edge, over a TopMetal1 strap of their own net, with the first
       TopMetal2 strap inside them

At every crossing of a TopMetal1 strap with a cell rail of its net, a via stack
in the middle of the strap joins the rail to the strap, with eight cuts on each of
Via1 to Via4 and on TopVia1. The stacks of one strap stand in a column about 3 um
wide. Their Metal2, Metal3 and Metal4 landings all reach 0.005 um past the outer
cuts along the rail and 0.05 um across it (3.07 by 0.29 um), which the grid script
sets for Metal3 because the generated array has it the other way round. A wire
that clears one landing of a stack then clears the others, which the clock wire
rule relies on. Via arrays at the crossings above are as large as the overlap
allows. The straps over the macros are found by querying the macros' supply pins,
so the MX rows get them over the right bands.

Each tap feeds about a quarter of the core, and the drop model below puts at most
20 mA in a TopMetal2 strap and 12 mA in a TopMetal1 strap away from the taps. We
take a whole tap's current, 34 mA, for any strap.

.. list-table:: Electromigration at 1.25 times the workload's current
   :header-rows: 1
   :widths: 40 18 18 12

   * - Element
     - Worst current
     - Limit at 70%
     - Use
   * - Tap, TopMetal2 30 um
     - 34 mA
     - 336 mA
     - 10%
   * - TopVia2 under a tap, about 100 cuts
     - 0.34 mA per cut
     - 7.0 mA
     - 5%
   * - TopMetal1 strap, 20 um
     - 34 mA
     - 210 mA
     - 16%
   * - TopMetal2 strap, 20 um
     - 34 mA
     - 224 mA
     - 15%
   * - TopVia1 over a macro, about 4,800 cuts per net
     - 0.0012 mA per cut
     - 0.98 mA
     - 0.1%
   * - Metal5 strap over a macro, 5 um, a quarter of the macro's current
     - 1.5 mA
     - 7.0 mA
     - 21%
   * - Via4 to the macro pins, about 6,700 cuts in either band
     - 0.001 mA per cut
     - 0.28 mA
     - 0.4%
   * - Rail stack, 8 cuts, dense logic at twice the average activity
     - 0.027 mA
     - 2.2 mA
     - 1%
   * - Metal1 rail, 0.44 um
     - 0.03 mA
     - 0.31 mA
     - 10%

The drop follows from the strap sheets. TopMetal1 at 20 um every 80 um is 0.084
ohm per square in the vertical direction and TopMetal2 0.058 ohm per square in
the horizontal. A resistive model of the two sheets with the eight taps, the
macro current on the macro sites and the cell current spread over the rest gives
the figures below for one rail at 1.25 times. They are estimates from the plan's
power figure, and the drop analysis of the routed grid replaces them.

.. list-table:: Drop estimate per rail at 1.25 times
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Drop
   * - TopMetal1 and TopMetal2 from the taps to the centre of the array
     - 3.3 mV
   * - TopVia1, Metal5 and Via4 to the macro pins
     - below 0.5 mV
   * - Rail stacks and Metal1 rails to the cells
     - below 1 mV
   * - At the macro pins, aim 10.8 mV
     - about 3.8 mV
   * - At the cells, limit 21.6 mV
     - about 4.3 mV

The margin covers an error in the power estimate, current crowding that the
model smooths out, and the uneven current inside each macro.

Metal-only changes
==================

From release 1.3 the base layers carry spare cells, so that a small change of
function found after tape-out can be made in the metal layers alone. The
synthesized netlist does not change. The layout flow places the spares in a stage
of its own after global placement (``flow/spares.tcl``), ahead of scan stitching,
timing repair and the clock tree. The figures below are those of the release
layout (run sp-4, ``make spares``, ``make check-floorplan`` and ``make
scan-shift``).

Spare clusters
--------------

Every cluster holds the same 22 cells in a box of 24.0 x 15.12 um. Leaving out the
buffer, the delay cell and the diode, that is 13 logic gates and 2 flops.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Cell
     - Per cluster
   * - ``inv_2``, ``nand2_1``, ``nor2_1``
     - 2 each
   * - ``a21oi_1``, ``and2_1``, ``antennanp`` (diode), ``buf_4``,
       ``dlygate4sd3_1`` (hold delay), ``mux2_1``, ``o21ai_1``, ``or2_1``,
       ``xnor2_1``, ``xor2_1``
     - 1 each
   * - ``sdfrbpq_1``
     - 2
   * - ``tielo``, at most 8 pins each
     - 4

Every logic input and every flop's D pin is held by a tie cell of its own
cluster, and every output but the flops' Q is open. The spare flops are clocked, reset and
scanned like the registers around them, on ``clk`` with the core reset, or on
``pclk`` with the APB reset in the two APB clusters. Scan stitching puts them into
the chain of their clock by location, so each ``clk`` chain carries 22 to 55 of
them and chain 8 carries 4, and repair buffers and hold-fixes them like any
register. The spare logic and tie cells are marked so that no repair removes,
resizes or uses them.

The 157 clusters hold 3,454 cells and 50,136 um2, which moves utilization at the
floorplan from 53.0% to 54.0% with the macros counted, inside the same outline.
Cells are named ``spare_<region>_<n>_<type>``, and a type that occurs twice in a
cluster has a copy suffix (``spare_pairing_0_nand2_1_0`` and ``_1``). The region
is ``pairing``, ``counters``, ``apb``, ``eventctrl`` or ``bist`` for a unit's
clusters, ``bank0`` to ``bank15`` at the pin edges, and ``west``, ``east``,
``south``, ``gap`` or ``channel1`` to ``channel4`` (channels A to D) for the rest.
``n`` counts the clusters of a region from 0.

The stage places the clusters in this order:

1. as near the median cell of the units where changes are foreseen as a free
   place allows, 3 at the pairing unit, 3 at the counters, 2 at the APB
   registers, 2 at event control and 1 at the BIST controller,
2. one at each macro's pin edge, in the channel level with the middle of the
   bank's read-word registers, the channels' east ends included (22.7 to 25.6 um
   from the macro's outline, 58.0 um at bank 1),
3. along the middle of each channel, west to east, and then over the strips and
   the column gap, until every placement site lies within reach of a cluster
   (40 in the channels, 39 in the west strip, 38 in the east strip, 10 in the
   south strip and 3 in the gap).

The reach is 150 um, measured from a cell's centre to the cluster's centre. The
stage works to 145 um to leave room for the cells that repair and the clock tree
add later, and the farthest of the 75,182 cells of the release layout is 138.8 um
from its cluster. Clusters stay 1 um clear of the rail stack columns, as clock
cells do, and keep out of the density blockages at the channels' east mouths and
of the 20 um along the core edge where the port cells stand.

Making a change
---------------

A change is a list of pin edits on the routed release database
(``eco/README.rst``). Each spare input to be used is freed from its tie and then
connected in metal to the net it needs, and a spare output gets a new net. The
router draws only the changed nets, with every cell locked. The change's sign-off
configuration freezes ports, clock tree, placement, base layers, pins, pin order
and outline against the release layout, and holds cells added, removed, resized
and moved at 0. Where hold into a spare flop misses at the fast corner, the
cluster's delay cell goes in front of D. Where a new net breaks an antenna rule,
the cluster's diode goes on that net.

For example, the trial rewire (run tr-1, ``make trial-rewire``) puts the inputs
of ``spare_pairing_0_nand2_1_0`` on the Q nets ``u_pairing.match_valid`` and
``u_pairing.fields[9]`` and its output on D of ``spare_pairing_0_sdfrbpq_1_0``.
Hold at D keeps more than the ECO's hold margin of 0.04 ns, so the delay cell was
not needed.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Trial rewire
     - Result
   * - Nets routed
     - 5
   * - Longest, ``match_valid`` with its other loads
     - 181.5 um
   * - Cells changed, other nets rerouted
     - 0, 0
   * - Routing and antenna violations
     - 0, 0
   * - Hold at D, fast corner
     - +0.205 ns
   * - Setup at D, slow corner
     - +5.822 ns

Out of reach
------------

These changes cannot be made in metal only:

* a change to the paths that a bank must close in one cycle (the read-word select
  and the merge into the write port) that needs more than the pin-edge cluster
  beside the macro (13 gates, 2 flops), because a net to the next clusters, 100 to
  150 um away, costs more than these paths' slack (finding S5 of the design
  review),
* a change that needs more gates or flops than the clusters within reach of its
  unit (table below),
* any change that needs a new clock gate, a new reset or a new port.

A new ``pclk`` register must use a flop of an APB cluster, because a ``clk`` flop
written from ``pclk`` would be a new crossing. The spare report counts the
clusters whose centre lies within 150 um of each unit's median cell. The foreseen
changes take 2 gates in each copy of the logic they touch, which is each of the
eight counters to saturate them, and each of the 3 bound units or of the 18 window
tests for a change of one compare in the active-area cut.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Unit
     - Clusters
     - Gates, flops
     - Foreseen change, gates needed
   * - pairing
     - 4
     - 52, 8
     - cut change, 6 in the bound units or 36 in the window tests
   * - counters
     - 4
     - 52, 8
     - saturating counters, 16
   * - APB registers
     - 3
     - 39, 6
     -
   * - event control
     - 3
     - 39, 6
     -
   * - BIST controller
     - 1
     - 13, 2
     -

Release 1.4: saturating error counters
--------------------------------------

Release 1.4 makes the error counters 1 to 7 saturate (the interface document,
Counters) by a metal-only change on release 1.3's routed database (commit e765c10).
``TRIGGERS`` still wraps. In the RTL only the enable of each error counter's clock
gate changes, and it becomes

    enable = old enable and not (Q15 and not D15)

where the old enable is increment != 0, and Q15 and D15 are the output and data
pins of the counter's own bit-15 flop. D15 is bit 15 of value + increment. An
increment below 2\ :sup:`15` can clear bit 15 only by carrying out of it, so
Q15 and not D15 is the carry out, and the change needs no net inside the adder,
which synthesis may not have kept. A refused increment leaves the counter unclocked,
so its value holds. The patched RTL, synthesized with the frozen synthesis script, is the
equivalence reference of the change (``eco/README.rst``).

Each counter takes three spare gates of a counters' cluster beside its clock gate,
in one of three forms.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Form
     - Gates
     - Counters
   * - and2
     - D15n = inv(D15), keep = nand2(Q15, D15n), enable = and2(old, keep)
     - ``TRUNCATED``, ``OVERFLOW``
   * - mux2
     - inv and nand2 as above, enable = mux2(S = keep, A1 = old, A0 on its tie)
     - ``DROPPED``, ``PARITY``, ``IGNORED``
   * - a21oi
     - D15n = xnor2(D15, 0), old_n = nor2(old, 0), enable = a21oi(Q15, D15n,
       old_n)
     - ``FRAME_ERRORS``, ``RANGE``

The old enable goes to the mux's data input, the quicker one, because it comes
from far across the die. The a21oi form makes its two inversions from an xnor2 and a
nor2 whose second input stays on its tie (logic 0), since the clusters hold only
``tielo``. It puts one gate more after the old enable, so it goes to the counter
with the most setup slack at its cluster's clock gates. Cluster ``counters_1``
holds one and2 and one mux2 for three counters, and ``FRAME_ERRORS`` takes the
a21oi form there. In cluster ``counters_2`` the and2's output pin lies under a
Metal2 wire of a scan-enable net, which the router moved to reach it, so ``RANGE``
takes the a21oi form and that and2 stays free.

.. list-table:: Spare gates used
   :header-rows: 1
   :widths: 20 30 12 38

   * - Cluster
     - Counters
     - Gates
     - Types
   * - ``counters_0``
     - ``OVERFLOW``, ``PARITY``
     - 6
     - 2 ``inv_2``, 2 ``nand2_1``, ``and2_1``, ``mux2_1``
   * - ``counters_1``
     - ``FRAME_ERRORS``, ``TRUNCATED``, ``DROPPED``
     - 9
     - 2 ``inv_2``, 2 ``nand2_1``, ``and2_1``, ``mux2_1``, ``xnor2_1``,
       ``nor2_1``, ``a21oi_1``
   * - ``counters_2``
     - ``RANGE``, ``IGNORED``
     - 6
     - ``inv_2``, ``nand2_1``, ``mux2_1``, ``xnor2_1``, ``nor2_1``, ``a21oi_1``

The nets are named as in release 1.3's netlist. The old enable of counter i is the
net on the GATE pin of ``u_counters.g_counter[i].u_count_gate.u_cell`` before the
change, and D15 and Q15 are on the pins of the flop
``u_counters.g_counter[i].value[15]$_DFF_PP0_``.

.. list-table:: Nets used
   :header-rows: 1
   :widths: 4 16 11 30 11 10 18

   * - i
     - Counter
     - D15 net
     - Q15 net
     - Old enable
     - Form
     - Cluster
   * - 1
     - ``FRAME_ERRORS``
     - ``_024496_``
     - ``u_counters.g_counter[1].value[15]``
     - ``net18400``
     - a21oi
     - ``counters_1``
   * - 2
     - ``TRUNCATED``
     - ``_024548_``
     - ``u_counters.g_counter[2].value[15]``
     - ``net9423``
     - and2
     - ``counters_1``
   * - 3
     - ``DROPPED``
     - ``_024581_``
     - ``u_counters.g_counter[3].value[15]``
     - ``net21572``
     - mux2
     - ``counters_1``
   * - 4
     - ``OVERFLOW``
     - ``_024614_``
     - ``u_counters.g_counter[4].value[15]``
     - ``net9421``
     - and2
     - ``counters_0``
   * - 5
     - ``PARITY``
     - ``_024649_``
     - ``u_counters.g_counter[5].value[15]``
     - ``net8836``
     - mux2
     - ``counters_0``
   * - 6
     - ``RANGE``
     - ``_024720_``
     - ``u_counters.g_counter[6].value[15]``
     - ``_023366_``
     - a21oi
     - ``counters_2``
   * - 7
     - ``IGNORED``
     - ``_024752_``
     - ``u_counters.g_counter[7].value[15]``
     - ``net18456``
     - mux2
     - ``counters_2``

The change takes 21 gates, three a counter, where release 1.3 foresaw two, because
the carry is built from the flop's pins. The new enables are timed at the clock
gates' GATE pins, ``RANGE`` and ``PARITY`` first (``make enable-timing``). The gate is
clocked ahead of its flops and D15 now feeds its enable, so setup at the slow corner
and hold at the fast corner must each keep the ECO stage's margin of 0.04 ns.

Afterwards the counters region keeps 45 of its 66 spare cells free, 18 of them
logic gates: 4 ``nor2_1``, 3 each of ``xor2_1``, ``or2_1`` and ``o21ai_1``, and one
each of ``inv_2``, ``nand2_1``, ``and2_1``, ``a21oi_1`` and ``xnor2_1``. No
``mux2_1`` is left there. The buffers, delay cells, diodes and the 6 flops are all
free, and every other region is unchanged. Within 150 um of the counters' median
cell 31 free gates remain. Counted over the clusters that still hold a free
``mux2_1``, the reach is 184.6 um, so a later change near the counters that needs
a multiplexer must build it from other gates.

Power recovery
==============

From release 1.5 the block takes less power at the peak workload with the same
function, period, outline and pins. The sign-off's power check on the final netlist
with the workload's activity sets the target: at most 113.4 mW, 10% below release
1.4's 126.0 mW (release 1.5's goal on ``power_mw``). The figures by class, unit
and register group are in ``runs/power_1.5.rst``.

In release 1.4 the registers took 44% of the power, and most of it was the clock pins
of flops that kept their value. Release 1.5 puts an ``olenek_clock_gate`` in front of
each group below, at least 8 flops behind one gate. Each gate opens in every cycle in
which a flop behind it can change, so no output changes in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Gate
     - Flops
     - Enable
   * - ``u_bank[b].g_plane[p].u_state_gate``
     - 12
     - the plane queue holds an entry or an update arrives (``front_busy`` or
       ``up_valid``); an empty queue keeps its pointers, and its front frame id is
       read only once it holds an entry
   * - ``u_bank[b].u_issue_gate``
     - 33
     - a scan word, an initialization write, a busy plane queue or a refresh credit,
       the cycles that can start an access
   * - ``u_bank[b].u_stage_r_gate``
     - 27
     - a read or initialization in the issue register
   * - ``u_bank[b].u_stage_m_gate``
     - 28
     - a write in the read stage
   * - ``u_event_ctrl.g_line_bx[s].u_bx_gate``
     - 12
     - an entry moves into stage ``s`` of the trigger delay line; the trigger word
       reads a stage's bunch crossing only beside a valid kind

The 314 spare flops stay on ungated leaves, clocked like the design's own registers,
because a later metal-only change needs a flop that already runs. The bank's access
logic is unchanged, so every refresh and initialization access stays.

Setup reserve
-------------

A metal-only change cannot resize a cell, and release 1.4's change spent 0.47 ns in
three spare gates and their wires. The units where such changes land and every clock
gate's enable therefore keep 0.5 ns of setup slack at the slow corner in the
functional and BIST modes. That is at least their slack of release 1.4 everywhere but
in the counters, whose ECO left them 0.068 ns. In release 1.5 the ECO stage repaired
the enables to the reserve on the extracted wires. At 6.25 ns that no longer reached
it, so from release 1.6 the global route's repair and the ECO stage both repair the
units' registers and the enables to the reserve (``set_unit_reserve`` and
``set_enable_reserve`` in ``flow/clock_network.tcl``), and ``make unit-reserve``
checks it on the final layout. The enables' reserve is a larger setup uncertainty at
each gate's clock pin; from release 1.7 each gate's output gets its clock's own
uncertainty back, so that the registers behind the gate are not repaired to the
reserve too, and the ECO stage repairs every reserved endpoint 40 ps past the reserve
on both outlines. Release 1.6's column is run sg-13 at 6.25 ns:

.. list-table::
   :header-rows: 1
   :widths: 22 16 15 15 17 15

   * - Unit or pins
     - Registers
     - Release 1.4
     - Release 1.5
     - Release 1.6
     - Reserve
   * - pairing
     - 246
     - 0.964 ns
     - over 1.0 ns
     - 0.561 ns
     - 0.5 ns
   * - counters
     - 265
     - 0.068 ns
     - 0.823 ns
     - 0.598 ns
     - 0.5 ns
   * - APB registers
     - 190
     - over 1.0 ns
     - over 1.0 ns
     - over 1.0 ns
     - 0.5 ns
   * - event control
     - 1,293, 1,356 and 1,376
     - over 1.0 ns
     - 0.720 ns
     - 0.583 ns
     - 0.5 ns
   * - BIST controller
     - 58
     - over 1.0 ns
     - 0.854 ns
     - 0.588 ns
     - 0.5 ns
   * - clock gate enables
     - 800 and 991 gates
     - 0.068 ns
     - 0.604 ns
     - 0.553 ns
     - 0.5 ns

The repairs of the ECO stage and the hold repair keep margins of 0.04 ns for setup
and hold at every endpoint, as in release 1.4. The flow can read an endpoint better
than the sign-off (57 ps on shift endpoints in release 1.4), so ``make
timing-near-margin`` compares the two on every endpoint within 0.1 ns of its margin,
with 0.06 ns for setup in the shift mode, and fails on any endpoint that the sign-off
reads below zero.

Pins
----

The pin stage places every signal pin where release 1.4's abstract has it
(``flow/pin_places.tcl``, written by ``scripts/pin_places.py`` from the abstract of
commit e3cf5d5), so the top sees the same pins and pin order. The pin sides of
section Floorplan still describe them.

Narrow derivative
=================

Release 1.7 adds a second outline of release 1.6's block, for a slot of 1.2 to 1 at
the same die area. It lays out the default build's synthesized netlist, so the
function, cycle counts, clocks, modes, macros, pins and targets are those of the rest
of this specification. Only the layout differs. The pins keep their edge and their
order along it, and the supply taps stay at W/4 and 3W/4 of the north and south edges.
The default outline stays the block that this specification describes, and its layout
stays release 1.6's. Where a section above gives a figure of the outline, the table
below gives the derivative's.

Outline
-------

The die keeps the default outline's area goal of at most 5,142,300 um2. The outline is
fixed by that area and not by the netlist, which alone would give 543 rows of 5,146
sites at 53%. The macro array keeps its two columns of eight rows with the pin edges
facing the four channels, so the extra height goes into the channels and the lost width
comes out of the west and east strips. The long side still runs west to east. The
channels are numbered 1 to 4 from the north (A to D in the Floorplan picture).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Default, 1.5 to 1
     - Narrow, 1.2 to 1
   * - Rows and sites
     - 484 rows of 5,742 sites
     - 541 rows of 5,139 sites
   * - Core
     - 2,756.16 x 1,829.52 um
     - 2,466.72 x 2,044.98 um
   * - Die
     - 2,776.32 x 1,852.20 um, 5,142,300 um2
     - 2,486.88 x 2,067.66 um, 5,142,022 um2
   * - Aspect ratio
     - 1.499 to 1
     - 1.203 to 1
   * - Utilization at the floorplan
     - 53.3%
     - 53.3%
   * - Channel height, nominal
     - 158.4 um
     - 212.3 um
   * - Channel height as placed
     - 157.9 um in every channel
     - 214.6 um in channel 2, 210.8 um in the others
   * - West and east strips
     - 625.2 um each
     - 480.5 um each
   * - South strip, north margin
     - 60 um, 10 um
     - 60 um, 10 um
   * - West and east macro columns, x
     - 635.52 um, 1,438.08 um
     - 490.56 um, 1,293.60 um
   * - TopMetal1 strap pairs
     - 34 at 81.66 um (17 a half width)
     - 30 at 82.90 um (15 a half width)
   * - First TopMetal2 strap above the core's lower edge
     - 40 um
     - 46 um
   * - VDD taps, x (VSS 40 um east of each)
     - 674.08 um, 2,062.30 um
     - 601.72 um, 1,845.22 um
   * - Tap depth, south and north
     - 30 um, 28.86 um
     - 30 um, 30 um

The floorplan script places the rows from the north at the nominal channel height and
10 um between back-to-back rows, and then snaps each row to the 3.78 um cell row grid.
Snapping row by row can close a back-to-back gap, and in the first narrow floorplan it
left rows 3 and 4 only 6.7 um apart. The lower row of a back-to-back pair is therefore
moved down by whole cell rows until the pair is at least 10 um apart. On the narrow
outline this moves row 4 down by one cell row, every back-to-back gap becomes 10.45 um
and channel 3 loses the 3.78 um that channel 2 keeps. The default outline does not
change, since all of its gaps were already 10.45 um.

.. list-table:: Macro rows of the narrow outline, lower edge
   :header-rows: 1

   * - Row
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - y (um)
     - 1,908.90
     - 1,561.14
     - 1,413.72
     - 1,062.18
     - 914.76
     - 567.00
     - 419.58
     - 71.82

Settings derived again
----------------------

Every layout setting that was sized for the 1.5 to 1 strips is derived again for the
narrow strips or found by query from the layout. ``flow/outline_narrow.tcl`` and
``flow/outline_narrow_route.tcl`` hold the settings that differ, and every other
setting is the default outline's. The ECO stage's margin of the reserve, first the
derivative's, is shared by both outlines from release 1.7's final layout on.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Setting
     - Default
     - Narrow
     - Reason
   * - Channel mouth reach into the east strip
     - 60 um
     - 45 um
     - The reach keeps its share of the strip (60 of 625.2 um gives 46 of 480.5 um).
       It is rounded down so that event control's box stays 35 um from the core's
       east edge, where the port cells stand.
   * - Mouth density and length into the channel
     - 25%, 100 um
     - 25%, 100 um
     - The same bank logic leaves each channel, now over a taller mouth.
   * - Event control's box in the east strip
     - 450 x 284 um
     - 400 um wide, 17.7 um taller at each end
     - The box keeps its area in the 435.5 um that the reach leaves. It still spans
       rows 3 and 4, beside the mouths of channels 2 and 3.
   * - Road finders' boxes
     - 200 x 284 um
     - 200 x 284 um
     - They still fit.
   * - Spare clusters
     - reach 145 um
     - reach 145 um
     - The same cluster mix and rules. The places are found by query on each layout
       (152 clusters on the first narrow layout, nr-1).
   * - Scan serpentine
     - 37 bands
     - 41 bands
     - The same 50 um bands from south to north over a taller core.
   * - Clock trunk and spines
     - by query
     - by query
     - Found from the macro array, with the root in the column gap at the middle of
       the array and a spine at each channel. No coordinate is typed in.
   * - Macro clock lead
     - 0.85 ns
     - 0.85 ns
     - Balanced ahead of the median of each macro's own bank registers, as in Hold
       and clock skew at the macros, and measured on each layout with ``make
       macro-lead``. The trunk reaches about 215 um further north and south.
   * - ECO stage's repair of the reserved endpoints
     - to 0.5 ns (to 0.54 ns from commit 5fd4f26)
     - to 0.54 ns
     - On nr-1 the reroute after the ECO repair took up to 23 ps from two reserved
       endpoints, which then stood under the reserve. The repair aims 40 ps past it,
       the flow's setup margin once more.

The pin table is release 1.6's (``flow/pin_places.tcl``) moved onto the narrow floorplan
by ``scripts/pin_places.py --map``, and ``make narrow-pin-table`` writes it again into
``flow/pin_places_narrow.tcl`` from the two floorplans. Each pin keeps its edge and its
place in the order along it. West and east pins move by a piecewise linear map in y,
anchored on the edges of the macro rows, so the hit lanes stay level with their view's
half of the array (u north, v south). The trigger word therefore sits at 967 to 1,021 um
on the east edge, level with macro row 4 between the east mouths of channels 2 and 3,
as in release 1.6. South pins move 144.96 um west with the array and keep release
1.6's order and spacing.

Power grid
----------

The plan kept a whole number of TopMetal1 strap pairs in each half width at the nearest
pitch to 80 um, which on the narrow die is 16 pairs a half at 77.72 um, or 32 in all.
That cannot be built. A pair and its spacing to the next take 2 x (20 + 20) = 80 um,
the least pitch that the grid generator accepts for 20 um straps at 20 um spacing, and
the first narrow run stopped with that error. The grid stage now takes the largest pair
count whose pitch the generator accepts, which is 15 pairs a half width at 82.90 um, 30
in all. On the default outline the same rule gives the 17 pairs a half at 81.66 um of
release 1.6, so its grid does not change.

The wider pitch puts 36 TopMetal1 straps, and so 36 columns of rail stacks, across the
1.5 mm of the macro array, which is the count of the default outline. Every channel
therefore carries the same number of stack columns as in release 1.6, and not one more
as the plan expected.

With the default offset of 40 um the northmost TopMetal2 strap stood 4.3 um from the
die edge, and the north taps had no depth left. The TopMetal2 straps start 46 um above
the core's lower edge instead, so the taps are 30 um deep on both edges. The tap
centres are those that the grid stage prints, and the sign-off's supply sources sit
on them, at y = 15.0 um on the south edge and 2,052.66 um on the north edge
(``signoff/olenek_rf_narrow_supply.toml``). The drop and electromigration figures of
the derivative come from its own layout and are given in its run record.

Building it
-----------

``OUTLINE=narrow`` selects the derivative for every make target, for example ``make
OUTLINE=narrow final`` for the layout. Its stages run in ``build/narrow/flow`` and its
checks in ``build/narrow/checks``, from the netlist of the default build, and its views
are committed under ``views/narrow``. The derivative is signed off with
``signoff/olenek_rf_narrow.toml`` (name ``olenek_rf_narrow``), which takes the block's
locked limits, the part of the design table that both outlines share and its own supply
table. ``make signoff`` judges the two outlines one after the other. The run record is
``runs/narrow_1.7.rst``.

Size
====

The plan's first estimate by unit was 7,000 cells for the cluster finders with
their queues, 1,000 for projection, 6,000 for the crossbars and plane queues,
9,000 for the banks, 3,000 for the road finders, 7,000 for pairing at a depth of
8 and 2,000 for control, APB and BIST, or 35,000 in all, against a planned size
of about 32,000. Synthesis of the complete RTL counts 57,722 cells at
``ROAD_DEPTH`` 6, which is 1.8 times the plan. The banks are the main reason.
After a second pass over their logic they have about 1,900 cells each, or about
30,500 for the sixteen, against 9,000 planned for all of them. Each bank carries
five plane queues, the issue, read and merge registers with the two forwarded
words, the scan path and the BIST collar, and most of that is flip-flops that
the estimate did not count.

The pairing unit evaluates all ``ROAD_DEPTH`` x ``ROAD_DEPTH`` crossings in
parallel, so it grows with the square of the depth, and the road finders'
compaction grows with the depth as well. The depth is set to the legal value
whose design comes nearest 32,000 cells.

.. list-table:: Cells by road-list depth
   :header-rows: 1
   :widths: 30 30

   * - ``ROAD_DEPTH``
     - Cells
   * - 6
     - 57,722
   * - 8
     - 59,764
   * - 10
     - 62,621
   * - 12
     - 65,079

No depth comes near 32,000, and depth 6 comes nearest, so the block is built at
6. The cell-count run record gives the counts by unit. These counts keep every
module for the table, and the flat build that the layout takes is slightly
smaller (55,421 cells at depth 6).

The planned size is therefore corrected to the trial synthesis: about 55,000
cells at ``ROAD_DEPTH`` 6, in place of the first estimate of 32,000. The locked
ceiling of 64,000 cells, twice the first estimate, still holds.

Freeze
------

The RTL is frozen at commit 379226c, and the outline of that netlist is fixed in the
flow (see Sizes). One change of function has gone into the RTL since then, and its
reason is release 1.4, which makes the error counters 1 to 7 saturate instead of
wrapping (the interface document, Counters). Release 1.4 made it in metal only on
release 1.3's layout and kept the RTL change as a patch (``eco/saturation_rtl.patch``).
Release 1.5 is a new layout of the base layers, so the change is now part of
``rtl/``. Against the frozen commit only the enable of the counters' clock gates
differed in release 1.5, as ``git diff 379226c -- rtl/`` showed then (release 1.6
rewrites the ``refuse`` line, below):

::

    diff --git a/rtl/olenek_counters.sv b/rtl/olenek_counters.sv
    index eedc0ce..97cd3e1 100644
    --- a/rtl/olenek_counters.sv
    +++ b/rtl/olenek_counters.sv
    @@ -45,10 +45,17 @@ module olenek_counters (
       for (genvar index = 0; index < 8; index++) begin : g_counter
         logic        count_clock;
         logic [15:0] value;
    +    logic [16:0] total;
    +    logic        refuse;
    +
    +    // Counters 1 to 7 saturate: an increment that would carry past 65,535 is not added.
    +    // TRIGGERS wraps.
    +    assign total = 17'(value) + 17'(increment[index]);
    +    assign refuse = index != 0 && total[16];

         olenek_clock_gate u_count_gate (
           .clk     (clk),
    -      .enable  (increment[index] != '0),
    +      .enable  (increment[index] != '0 && !refuse),
           .scan_en (scan_en),
           .gclk    (count_clock)
         );

Release 1.5 changes the RTL a second time, for power and not for function (section
Power recovery). It puts clock gates in front of registers that hold in most cycles
of the workload, in ``rtl/olenek_bank.sv`` and ``rtl/olenek_event_ctrl.sv``, and no
port, register map or cycle of any output moves. ``git diff 379226c -- rtl/`` then
shows these two files beside the counters' enable above.

Release 1.6 changes the RTL a third time, for timing at 6.25 ns, and again no port,
register map, counter read or cycle of any output moves. Each change names the path
class of the budget report (``runs/speed_budget_1.5.txt``, and ``runs/speed_grade_1.6.rst``
for the runs that measured it) and has a row in the review table.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Change
     - Class, run
     - What it does
   * - falling-edge copy of the core reset (``rtl/olenek_reset_sync.sv``,
       ``rtl/olenek_rf.sv``, ``rtl/olenek_mbist_ctrl.sv``)
     - core reset recovery into the falling-edge registers, +0.189 ns in sg-0
     - A flop beside the core reset synchronizer releases a copy of the reset on the
       falling edge after the synchronizer's own release, and the BIST controller's
       falling-edge broadcast registers take it. Their recovery gets a whole cycle.
       They leave reset one falling edge later, while the BIST is idle.
   * - all-ones refuse in the counters (``rtl/olenek_counters.sv``)
     - clock-gate enables, counter 2's enable at +0.487 ns in sg-4
     - A saturating counter that adds one refuses on an all-ones count instead of on
       the carry of the 17-bit sum. For an increment of 0 or 1 the two are the same
       function, and the late increment no longer runs through the carry.
   * - truncation reports registered on arrival (``rtl/olenek_event_ctrl.sv``)
     - event control, the frame flags at +0.413 ns in sg-4
     - The cluster finders' truncation reports reach the frame flags one cycle
       later. A frame's first report needs nine clusters, its last comes long before
       the flags are copied to its record, and a report of a rejected frame that
       arrives with the clear of its id's next frame loses to the clear, as before.

The outline stays as it was fixed at the freeze.
