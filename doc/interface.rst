============================
Olenek-RF interface
============================

Olenek-RF takes the hit bitmaps of ten strip planes, one frame of 32 words per
bunch crossing, and answers every closed event with one 64-bit trigger word
exactly 64 cycles later. It is configured and read over APB on its own clock.

Ports
=====

Pin edges, port budgets and the electrical environment of the ports are given
in the Olenek-RF integration notes.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 18 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 160 MHz (6.25 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``hit_data``
     - in
     - 160
     - ``clk``
     - lane p is bits 16p+15 to 16p
   * - ``hit_valid``
     - in
     - 10
     - ``clk``
     - lane p carries data
   * - ``hit_bx``
     - in
     - 12
     - ``clk``
     - bunch-crossing stamp, sampled with ``hit_eoe``
   * - ``hit_eoe``
     - in
     - 1
     - ``clk``
     - end of event
   * - ``trig_word``
     - out
     - 64
     - ``clk``
     - trigger word, meaningful only while ``trig_valid`` is 1
   * - ``trig_valid``
     - out
     - 1
     - ``clk``
     - one cycle per event
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - ``pclk``
     - transfer done, transfer failed
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - scan shift enable, test mode (reset synchronizers bypassed)
   * - ``scan_in``
     - in
     - 9
     - ``clk``, chain 8 ``pclk``
     - scan chain inputs, connected in layout
   * - ``scan_out``
     - out
     - 9
     - ``clk``, chain 8 ``pclk``
     - scan chain outputs, low in the RTL
   * - ``bist_en``
     - in
     - 1
     - static
     - memory BIST mode
   * - ``bist_start``
     - in
     - 1
     - async
     - starts a BIST run, synchronized to ``clk``
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - ``clk``
     - BIST result

The modes are set by the static pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``bist_en``
   * - func
     - 0
     - 0
     - 0
   * - bist
     - 0
     - 0
     - 1
   * - shift
     - 1
     - 1
     - 0

Cycle numbering and latency
===========================

Cycle n is the clock cycle that ends with rising edge n. A register holds V in
cycle n when it was loaded at edge n-1. Cycle 0 of an event is the cycle in which
the input register holds the ``hit_eoe`` word, so the input register loaded it
at the edge that starts cycle 0.

Seen from the pins, if ``hit_eoe`` = 1 is sampled at rising edge e, then
``trig_valid`` = 1 and that event's ``trig_word`` are sampled at rising edge
e+65, for one cycle. The latency is

    latency = (edge at which ``trig_valid`` is sampled high) - (edge at which ``hit_eoe`` is sampled high) - 1 = 64

and it is the same for every event, 400 ns at 160 MHz. The testbench reports it
in its ``latency_min_cycles`` and ``latency_max_cycles`` lines with exactly this
definition. Every ``hit_eoe`` that is not ignored gets exactly one trigger word,
whatever else happens, so two ``hit_eoe`` in consecutive cycles give trigger
words in consecutive cycles.

Hit frames
==========

Lanes 0 to 4 carry the u planes 0 to 4 and lanes 5 to 9 the v planes 0 to 4. In
word k of a frame, bit i of lane p is strip 16k+i of plane p, and a lane whose
``hit_valid`` bit is 0 gives an all-zero word. A lane with data holds
``hit_valid`` high for the whole frame. There is no backpressure.

The rules below apply to the words as sampled, and only while the block is
ready (``STATUS`` bit 0, see Readiness).

* A frame starts at the first word with any ``hit_valid`` bit set while no frame
  is open. That word is word 0, and every following cycle is the next word
  whether or not any lane is valid.
* ``hit_eoe`` in word 31 closes the frame and the event is accepted.
* ``hit_eoe`` in words 0 to 30 closes a short frame, which is rejected.
* A frame that reaches word 32 is a long frame. It is rejected in that cycle,
  whether or not ``hit_eoe`` is set there. If ``hit_eoe`` is set in that cycle,
  it also closes the frame, and that ``hit_eoe`` gets one error word. Otherwise
  the frame stays open and ignores its data until a ``hit_eoe`` closes it.
* ``hit_eoe`` with no frame open is an empty event.

Every closing ``hit_eoe`` and every empty event gets a trigger word. The word
carries ``hit_bx`` as sampled with that ``hit_eoe``.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Input
     - Event
     - Trigger word
   * - 32 valid words, ``hit_eoe`` in the last
     - accepted
     - full result
   * - 20 valid words, ``hit_eoe`` in the last
     - rejected (short)
     - bx and error
   * - 40 valid words, ``hit_eoe`` in the last
     - rejected (long) at word 32
     - bx and error, 64 cycles after the ``hit_eoe``
   * - 33 valid words, ``hit_eoe`` in the last
     - rejected (long) and closed at word 32
     - bx and error
   * - ``hit_eoe`` held for 16 more cycles after an accepted frame, lanes idle
     - 16 empty events
     - 16 words with bx only, in consecutive cycles
   * - the same with lanes valid
     - 16 one-word frames, rejected (short)
     - 16 error words, in consecutive cycles
   * - no lane valid, then ``hit_eoe``
     - empty
     - bx only

A frame can start in the cycle after the previous ``hit_eoe``, so accepted
events are always 32 or more cycles apart and back-to-back frames are accepted
at full rate, one event every 200 ns at 160 MHz.

Readiness
---------

While the block is not ready it ignores hit input. No frame starts, and a
``hit_eoe`` gets no trigger word. Each ignored cycle with any ``hit_valid`` bit
or ``hit_eoe`` set adds one to the ``IGNORED`` counter, except while the core is
held in reset. The block is not ready during a core reset and the bank
initialization after it, until the configuration from APB has arrived, while
``bist_en`` is 1, and during the initialization after ``bist_en`` falls. The
Olenek-RF specification (Readiness and initialization) gives the exact
conditions. A testbench waits for ``STATUS`` bit 0 set and bit 1 clear before it
sends hits.

Event result
============

Clusters
--------

A cluster is a maximal run of hit strips of one plane, across word boundaries.
Its position is the floor of the mean of its first and last strip. In an
accepted frame a run that reaches strip 511 ends there. A plane keeps the first
eight clusters of an event in ascending position, and any further cluster sets
the truncation flag.

The position plus the plane's signed offset (``OFFSET_p``) gives the cluster's
bin. A bin outside 0 to 511 is discarded and counted in ``RANGE``, and sets no
flag.

Each kept bin sets the plane's bit in that bin's plane mask. An update that finds
its cluster queue or bank queue full, or misses its deadline, is dropped and sets
the dropped flag. The drops follow the bank schedule of the Olenek-RF
specification (Bank schedule) cycle by cycle, and the reference model reproduces
them exactly. With the sustained workload no update is dropped.

Roads
-----

For each view and each bin b, the window mask is the OR of the plane masks of
bins b-1, b and b+1 (bins outside 0 to 511 have empty masks). Bin b is a road
bin when the window mask has at least 3 planes set, or 4 when the view's
``THRESH`` bit is 1. A maximal run of adjacent road bins from a to z gives one
road at floor((a+z)/2). Roads are listed in ascending order, the first
``ROAD_DEPTH`` (6 as built, legal from 6 to 12) are kept, and any further road
sets the overflow flag. The road count is the number kept.

A single straight track through all five planes of a view at bin 100, for
example, sets bins 99 to 101 as road bins with 5 planes and gives one road at
100.

Pairs
-----

Every kept u road u\ :sub:`i` and v road v\ :sub:`j` form a crossing with
sum = u+v (10-bit unsigned) and diff = u-v (signed). The crossing is inside when
``sum_min`` <= sum <= ``sum_max`` and ``diff_min`` <= diff <= ``diff_max``, all
bounds included. M is the set of inside crossings.

Pruning applies exactly when both road counts are 2 or more. A crossing is
unique when its u road or its v road has exactly one crossing in M. A crossing of
M that is not unique is removed when its u road has a unique crossing and its v
road has a unique crossing. So a crossing goes only if each of its two roads has
another crossing that is some road's only one. Without pruning nothing is
removed.

The pair count is the number of crossings left, saturating at 15. Pair 0 and
pair 1 are the first two crossings left in ascending order of u, then v, and a
missing pair is all zero.

.. list-table:: Examples
   :header-rows: 1
   :widths: 22 22 18 38

   * - Roads
     - Cuts
     - Inside
     - Result
   * - u 200, 300 and v 200, 300
     - reset values
     - all four
     - nothing is unique, so nothing is removed. Count 4, pairs (200, 200) and
       (200, 300)
   * - u 100, 200 and v 100, 200, 300
     - sum 0 to 400, diff -150 to 50
     - (100, 100), (100, 200), (200, 200)
     - (100, 100) and (200, 200) are unique, so (100, 200) is removed. Count 2,
       pairs (100, 100) and (200, 200)

Trigger word
============

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Set when
   * - 63:52
     - bx
     - ``hit_bx`` sampled with the ``hit_eoe``
   * - 51
     - error
     - the frame was rejected, or ``bist_en`` rose before the word left
   * - 50
     - road overflow
     - either view had more than ``ROAD_DEPTH`` roads
   * - 49
     - dropped update
     - an update was dropped at a full queue or at the deadline
   * - 48
     - truncation
     - a plane had more than eight clusters
   * - 47:44
     - u road count
     -
   * - 43:40
     - v road count
     -
   * - 39:36
     - pair count
     -
   * - 35:27
     - pair 0, u bin
     -
   * - 26:18
     - pair 0, v bin
     -
   * - 17:9
     - pair 1, u bin
     -
   * - 8:0
     - pair 1, v bin
     -

An error word has the bx and bit 51 set and every other bit 0. An empty event's
word has the bx and every other bit 0. Pruning has no flag, because it applies
exactly when both road counts are above one.

APB registers
=============

The APB slave follows APB3 with ``pready`` and ``pslverr``. Every transfer
completes in its first access cycle unless a wait is stated below. The address
is decoded from ``paddr[11:2]``. Unused register bits read 0, and a write to a
read-write register keeps only the bits of its fields.

A transfer completes with ``pslverr`` for an unmapped address, a write to a
read-only register, and a core-state access (a read of ``BIST_FAIL`` or a
``COUNT`` register, or a write to ``SNAP``) while the core is in reset or
initializing. ``pready`` is 0 while the APB logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4F4C5246
     -
   * - 0x010 + 4p
     - ``OFFSET_p``, p = 0 to 9
     - RW
     - 0
     - [9:0] signed offset of lane p, -512 to 511
   * - 0x040
     - ``THRESH``
     - RW
     - 0
     - bit 0 u view, bit 1 v view. 0 is 3 of 5, 1 is 4 of 5
   * - 0x044
     - ``CUT_SUM``
     - RW
     - 0x03FF0000
     - [9:0] ``sum_min``, [25:16] ``sum_max``, unsigned
   * - 0x048
     - ``CUT_DIFF``
     - RW
     - 0x01FF0200
     - [9:0] ``diff_min``, [25:16] ``diff_max``, signed
   * - 0x050
     - ``STATUS``
     - RO
     - 0
     - bit 0 core ready, bit 1 configuration transfer pending after a write or
       a reset of either domain, bit 2 ``bist_done``, bit 3 ``bist_fail``
   * - 0x054
     - ``BIST_FAIL``
     - RO
     - 0
     - [15:0] fail bit per macro, u banks 0 to 7 in bits 0 to 7, v banks 0 to 7
       in bits 8 to 15
   * - 0x060
     - ``SNAP``
     - WO
     -
     - a write takes a counter snapshot and completes when it is taken. A read
       returns 0
   * - 0x080 + 4i
     - ``COUNT_i``, i = 0 to 7
     - RO
     - 0 (core reset)
     - [15:0] counter i at the last snapshot

Every other address is unmapped. The reset cuts pass every crossing (``sum``
0 to 1023, ``diff`` -512 to 511).

Configuration
-------------

``OFFSET_p``, ``THRESH``, ``CUT_SUM`` and ``CUT_DIFF`` form the configuration
set. The core holds its own copy, and every transfer carries the whole set. A
write to a configuration register starts a transfer. If a transfer is already
pending or in flight, the write waits with ``pready`` low until that transfer is
acknowledged, then completes and starts another, so the core always ends up with
what APB reads back. While the core is in reset a write never waits, and its
value is carried by the transfer that follows the reset. A full transfer also
follows every APB reset and every core reset.
``STATUS`` bit 1 is set from a write, or from a reset of either domain, until the
transfer that follows is acknowledged.

Each frame binds the set that the core holds in its start cycle and keeps it for
the whole event, so no event mixes two sets. A frame that starts in the cycle in
which the core loads a new set still uses the old one. The delay from a write to
the core load depends on the clock crossing, so a testbench accepts either set
for an event whose frame starts less than 100 cycles after a configuration write
completes or ``presetn`` is released, and exactly the new set after that.

Counters
--------

The eight counters are 16 bits wide and clear on a core reset. ``TRIGGERS``
(counter 0) wraps, and from release 1.4 the error counters 1 to 7 saturate.
Releases 1.0 to 1.3 wrap all eight. A write to ``SNAP`` copies all eight, in one
core cycle, into the registers that ``COUNT_i`` reads, and the write completes when
the copy is taken. After a core reset the ``COUNT`` registers read 0 until the next
snapshot. Unless stated otherwise a counter adds one in the cycle in which the
trigger word is loaded.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - i
     - Name
     - Adds one for
   * - 0
     - ``TRIGGERS``
     - every trigger word
   * - 1
     - ``FRAME_ERRORS``
     - every word with the error flag
   * - 2
     - ``TRUNCATED``
     - every word with the truncation flag
   * - 3
     - ``DROPPED``
     - every word with the dropped flag
   * - 4
     - ``OVERFLOW``
     - every word with the overflow flag
   * - 5
     - ``PARITY``
     - every cycle in which a bank reads a word with bad parity
   * - 6
     - ``RANGE``
     - every cluster whose bin falls outside 0 to 511, when it is projected
   * - 7
     - ``IGNORED``
     - every cycle with hit input while the block is not ready

An error counter does not add an increment that would carry it past 65,535. Such
an increment is refused whole, not clamped, so counters 1 to 5 and 7, which add one
at a time, stop at exactly 65,535. ``RANGE`` takes the clusters that fall out of
range in one cycle as one increment, up to 10 (one per lane), so it stops anywhere
from 65,526 to 65,535 and still adds a later increment that fits. At 65,530, for
example, an increment of 5 takes it to 65,535, and one of 6 or more is refused.
``TRIGGERS`` passes 65,535 about every 13.1 ms at one event per 32 cycles at
160 MHz (15.0 ms at 140 MHz) and is read modulo 2\ :sup:`16`, so run control must
take snapshots more often than that.

The error counters count from the last core reset, and ``SNAP`` does not clear
them. A reading of 65,535, or of 65,526 and above for ``RANGE``, is saturated and
means "at least this many". Once the later of two snapshots is saturated, their
difference is not used. A core reset re-arms the counters, and run control resets
the core at the start of a run. For example, if ``DROPPED`` reaches 65,535 in one
run and the core is not reset, the next run reads 65,535 in its first and last
snapshot and shows a difference of 0, however many updates it dropped. The
reference model applies the same rule in ``counter_saturated``.

A clear on snapshot is not provided. It would need a gate at each of the 112 D pins
of counters 1 to 7.

BIST
----

While ``bist_en`` is 1, a rising edge of ``bist_start`` starts a run on all
sixteen macros. ``bist_start`` must stay high for at least three ``clk`` cycles,
and it is ignored while ``bist_en`` is 0 or a run is going. ``bist_done`` falls
when a run starts and rises when it ends, and it then stays high until the next
run or a core reset. A run cut short by ``bist_en`` falling leaves it low. With
the core out of reset, ``bist_done`` is sampled high 11,277 cycles after the first
edge that samples ``bist_start`` high. ``bist_fail`` is the OR of the sixteen
fail bits in ``BIST_FAIL``, which clear at the start of each run and at a core
reset. ``STATUS`` bits 2 and 3 show the same two signals through synchronizers.
Bit 2 rises two ``pclk`` cycles after the synchronized ``bist_done``, by which
time bit 3 has settled, so a read with bit 2 set always shows the result of the
run that set it.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two updates of one event to one bank word
     - Both bits are set, in either order. Each update sees the words written
       by the updates issued before it.
   * - Updates, a scan and a refresh at one bank
     - The scan takes port A in its 16 cycles and updates take the remaining
       slots. A refresh takes a port A cycle that neither needs, or, once eight
       refreshes wait at the bank, a port A cycle outside the scan ahead of the
       updates. The scan of an event reads after every update of that event that
       issued by its deadline has been written, and a refresh never changes a
       word of a live event. No bit is lost to the order.
   * - A refresh written on the edge at which the scan reads the same word
     - The scan sees the word as written, with every bit that the event set.
   * - Deadline of one event and rejection of the next frame in the same cycle
     - Both flushes apply. Only the updates removed from the event at its
       deadline set its dropped flag, and the rejected frame gets its error
       word as usual.
   * - Five planes at one bank in one cycle
     - All five are queued in that cycle, one queue per plane. They issue in a
       fixed order, the older frame first and then the lower plane index, and
       that order decides which updates a deadline drops.
   * - Configuration write during traffic
     - The core changes set only between frames. Which frame first uses the new
       set depends on the crossing (see Configuration).
   * - Two configuration writes in a row
     - The second waits for the first transfer's acknowledge. Each write reaches
       the core in its own transfer, in order, so a frame that starts between
       the two loads binds the set with only the first write.
   * - Counter snapshot during an increment
     - The snapshot takes the values before that cycle's increments, and the
       increment shows in the next snapshot. An increment refused at saturation
       never shows.
   * - APB access during a core reset or initialization
     - Core-state accesses complete with ``pslverr``. ``ID``, ``STATUS`` and the
       configuration registers work normally, and configuration written then
       reaches the core with the transfer after initialization. The APB side
       sees the core's state through synchronizers, so within three ``pclk``
       cycles of the core entering reset or leaving initialization, and within
       five of it leaving reset, either response is correct.
   * - ``SNAP`` or configuration write waiting when the core enters reset
     - The write completes. ``SNAP`` completes with ``pslverr``. A configuration
       write completes without error, and its value is carried by the transfer
       after initialization.
   * - APB access during an APB reset
     - No transfer is accepted (``pready`` is 0). A transfer cut off by
       ``presetn`` has no effect, except that a ``SNAP`` write whose request has
       reached the core takes its snapshot, which ``COUNT`` then reads.
   * - BIST against functional traffic
     - From the cycle in which ``bist_en`` rises, hit input is ignored. Every
       taken ``hit_eoe`` whose trigger word has not left by the edge that first
       samples ``bist_en`` high gets an error word at its usual cycle, and its
       event makes no further bank access. A frame open at that point is
       dropped without a trigger word. APB works normally during BIST, and
       ``BIST_FAIL`` may be read during a run, when it shows the fails found so
       far.
   * - ``bist_en`` falls
     - The banks are initialized again (256 cycles) before the block is ready.

Reset of one domain
===================

Each reset is asserted asynchronously and released through a two-flop
synchronizer, so the logic leaves reset two edges of its own clock after the pin
rises. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset (``rst_n``) alone
     - APB reset (``presetn``) alone
   * - During reset
     - ``trig_valid`` is 0. Hit input is ignored and not counted. Events in flight
       are lost and get no trigger word.
     - ``pready`` is 0. The core keeps running on its current set, and trigger
       words go on.
   * - State cleared
     - every core register and counter, the ``COUNT`` snapshot, ``BIST_FAIL``,
       and both sides of the configuration and snapshot handshakes
     - every APB register, back to its reset value
   * - State kept
     - the APB registers
     - the core's configuration set, counters, the ``COUNT`` snapshot, events
       in flight, and a transfer or snapshot that the core has already been
       asked for, which completes
   * - After release
     - The banks are initialized (256 cycles) if ``bist_en`` is 0, or else
       when it falls, and the full configuration is transferred. The block is
       then ready and uses exactly what APB reads back. If the APB side is held
       in reset meanwhile, the core is ready after initialization with the
       reset values.
     - A full transfer of the reset values follows. Frames that start before it
       arrives use the old set, and later frames the reset values. The core never
       loads a mix of the two. If the core has run on its own reset values
       since a core reset, because ``presetn`` was held through it, the block
       is not ready from the release of ``presetn``, which the core sees three
       ``pclk`` edges and two ``clk`` edges after the pin rises, until that
       transfer arrives. A frame whose ``hit_eoe`` is sampled before that
       ``clk`` edge still closes on the core's reset values, and a frame open
       after it is dropped without a trigger word.
   * - First access after release
     - Hit words are ignored and counted in ``IGNORED`` until the block is
       ready. An APB access to core state gets ``pslverr``.
     - An access that starts in the first cycle waits with ``pready`` low until
       the APB logic leaves reset, then completes normally. A configuration
       write also waits for the transfer of the reset values. If the reset cut a
       ``SNAP`` write after the core was asked for the snapshot, a ``COUNT`` read
       or ``SNAP`` write also waits until that snapshot has been taken.
