============================
Olenek-RF integration notes
============================

Olenek-RF is a hard block, ``olenek_rf``, that the ASIC top places as one piece.
It holds its sixteen SRAM macros and its own power grid. Its signals use Metal1
to Metal5 and its grid TopMetal1 and TopMetal2 over the whole outline, so the
top routes nothing across the block. The outline is a 1.5 to 1 rectangle, long
side west to east, derived from the synthesized area and fixed at RTL freeze.
The die is 2,776.32 x 1,852.20 um (5,142,300 um2), and the core, inset by
10.08 um and 11.34 um, is 2,756.16 x 1,829.52 um. The behaviour at the ports is
given in the Olenek-RF interface document.

The figures below come from sign-off run so-11 (commit e765c10) and from the
hand-off views built from its layout, that of release 1.3, with their intake in
run rl-9, unless a figure names another run. Release 1.4 is that layout with a
metal-only change inside the counters, and what it changes for the top is listed
under Release 1.4 below.

Ports
=====

Each interface has its own edge, placed from the data flow. Hits enter on the
west, trigger words leave on the east, and the slow interfaces sit on the south.
The north edge carries supply taps only. Pins on the west and east edges are
0.72 x 0.2 um on Metal3, those on the south edge 0.2 x 0.72 um on Metal2. The
abstract gives every pin, and the spans below are those of the so-11 layout,
measured between pin centres from the south or west end of the edge.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Interface
     - Ports
     - Edge and span
     - Budget in func and bist
   * - Hit lanes
     - ``hit_data[16k+15:16k]``, ``hit_valid[k]`` for lane k
     - west, lane by lane as below
     - input 2.9 ns on ``clk``
   * - Hit control
     - ``hit_bx[11:0]``, ``hit_eoe``
     - west, 833.7 to 946.3 um
     - input 2.9 ns on ``clk``
   * - Trigger
     - ``trig_word[63:0]``, ``trig_valid``
     - east, 861.4 to 915.2 um, in the text order of the port names from
       the south (``trig_word[0]``, ``[10]`` to ``[19]``, ``[1]``, ``[20]``
       and so on to ``[9]``), ``trig_valid`` last
     - output 3.2 ns on ``clk``
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``
     - south, 277.9 to 665.8 um
     - 10 ns both ways on ``pclk``
   * - Scan and BIST
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``,
       ``bist_en``, ``bist_start``, ``bist_done``, ``bist_fail``
     - south, 833.8 to 1,276.3 um
     - 40% of the period of the pin's clock (2.5 ns on ``clk``, 8 ns on
       ``pclk`` for chain 8), none for the static mode pins
   * - Clocks and resets
     - ``pclk``, ``presetn``, ``rst_n``, ``clk``
     - south, 1,333.0 to 1,335.8 um, in that order from the west
     - none, see Clocks and Resets

Each hit lane keeps its 16 data bits together in bit order from the south, with
its valid above them. The u lanes sit in the north half and the v lanes in the
south half. Within each half the pin placer put the lanes near the logic that
they feed, so they are not in index order.

.. list-table::
   :header-rows: 1

   * - Lane
     - Span on the west edge
     - Lane
     - Span on the west edge
   * - 0 (u)
     - 1,093.3 to 1,106.7 um
     - 5 (v)
     - 695.1 to 708.5 um
   * - 1 (u)
     - 1,019.3 to 1,032.8 um
     - 6 (v)
     - 454.9 to 468.3 um
   * - 2 (u)
     - 1,033.6 to 1,047.1 um
     - 7 (v)
     - 368.3 to 381.8 um
   * - 3 (u)
     - 1,250.3 to 1,263.8 um
     - 8 (v)
     - 249.9 to 263.3 um
   * - 4 (u)
     - 1,182.3 to 1,195.7 um
     - 9 (v)
     - 569.1 to 582.5 um

A budget is the delay outside the block, counted from the clock edge as it
arrives, on average, at the block's registers. An input must arrive within its
budget after that edge and hold until the edge itself. An output leaves the
block in time for the receiver to have its budget before the next edge. In
shift mode every port except the clocks gets 40% of the 40 ns period, or 16 ns.

The block's timing assumes that every input is driven by an sg13g2_buf_4 or a
stronger cell and that every output sees 10 fF, except the trigger word, which
sees 20 fF because the link serializer sits across the die. A top that differs
needs the block's timing run again with its figures.

Every input that the logic reads, except ``clk`` and ``pclk``, drives exactly one
sg13g2_buf_4, fixed at placement on the core edge beside its pin, so the top sees
that cell's input (4.9 to 10.3 fF in the timing model) and a port net of a few
microns. The 14 inputs that nothing reads (``paddr[1:0]`` and 12 ``pwdata`` bits)
show 0.1 fF. This matters most for
``hit_bx``, the stamp that all lanes share. In release 1.0 (so-7), before the
buffers were fixed, its port nets ran up to 1.3 mm into the block and carried up
to 0.24 pF, which the model can only show as one capacitance at the pin.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - bist
     - shift
   * - core
     - ``clk``
     - 6.25 ns
     - 6.25 ns
     - 40 ns
   * - APB
     - ``pclk``
     - 20 ns
     - 20 ns
     - 40 ns

These are the periods of release 1.6, the 160 MHz speed grade. A trigger word
leaves 64 cycles, or 400 ns, after its ``hit_eoe``, and the block takes one event
every 32 cycles, or 200 ns. Release 1.5, built from commit f6e9f30, stays the
signed-off 140 MHz (7.142 ns) part until release 1.6 is signed off, and nothing is
claimed for the release 1.6 layout at 140 MHz.

The two clocks are asynchronous, and the block synchronizes every crossing
itself, so the top needs no relation between them. The block is signed off
with the following uncertainty on each clock, which must cover the jitter and
any other uncertainty that the top adds (``signoff/olenek_rf.limits.toml``).
On ``clk`` it stays at the limits' floor of 0.215 ns, which is 3.4% of 6.25 ns.

.. list-table::
   :header-rows: 1

   * - Clocks
     - Modes
     - Setup
     - Hold
   * - ``clk``
     - func, bist
     - 0.215 ns (3.4%)
     - 0.05 ns
   * - ``pclk``
     - func, bist
     - 0.6 ns (3%)
     - 0.05 ns
   * - ``clk``, ``pclk``
     - shift
     - 1.2 ns (3%)
     - 0.05 ns

The block builds its own clock trees from the two pins. The timing model gives
their insertion delay as clock tree path arcs on ``clk`` and ``pclk``, and the
table lists them after a rising edge at the pin with a 0.097 ns input
transition (one of the model's table points). With a 0.33 ns transition they
are 0.04 to 0.09 ns later.

.. list-table:: Clock insertion delay in the timing model, ns
   :header-rows: 1
   :widths: 22 18 18 24 18

   * - Corner
     - ``clk``, earliest (macro clock pins)
     - ``clk``, latest (registers)
     - ``clk``, falling-edge registers, after a falling edge
     - ``pclk``
   * - slow, 1.08 V, 125 C
     - 0.982
     - 2.310
     - 2.140 to 2.299
     - 1.609 to 1.750
   * - typical, 1.2 V, 25 C
     - 0.673
     - 1.529
     - 1.352 to 1.472
     - 1.039 to 1.143
   * - fast, 1.32 V, -40 C
     - 0.487
     - 1.076
     - 0.901 to 0.999
     - 0.725 to 0.791

The spread on ``clk`` is by design. The tree taps every macro clock pin ahead
of the bank registers so that the macros get their long input hold (the
Olenek-RF specification, Hold and clock skew at the macros). In the so-11
layout the macros of each column at a channel have a branch of their own,
balanced to 1.0 ns ahead of the registers, which gives them an advance of 0.92
to 1.05 ns over their bank registers at the slow corner and 0.40 to 0.44 ns at
the fast one (``make clock-report``). The macro clock pins are the earliest
sinks and a bank register is the latest at both corners. A top that balances
its own clock to the block should take the latest figure and must not treat the
1.33 ns (slow) between the two as skew to be repaired.

There is one model for all three modes. Its arcs were written with the func
periods and with ``scan_en``, ``test_mode`` and ``bist_en`` held at 0
(``constraints/views.sdc``), so they are the functional arcs, and the scan
chains' heads and tails keep theirs. The clock trees have no mode multiplexer,
and in shift every clock gate is enabled by ``scan_en``, so the insertion delay
above holds in every mode. The bist mode runs on the func clocks, so the same
arcs serve it, and in shift the top applies its own 40 ns clocks to them.

The upper levels of both trees are designed from the floorplan (the Olenek-RF
specification, Clocks, resets and modes). ``clk`` goes from its port buffer
through a root buffer and a spine buffer at each channel to the branch buffers,
each chain with as few ``sg13g2_buf_16`` as its distance needs, and ``pclk``
has one branch buffer at the middle of its sinks. The tree builder builds the
levels below the branch buffers, with ``sg13g2_buf_8`` above the leaf level.
``sg13g2_buf_2`` cells ahead of each branch buffer then balance the branches by
their measured delay, so the falling-edge registers sit with the rest.

Clock nets above the leaf level are routed at double width and double spacing
on Metal3 and Metal4, because the product's reliability rule covers signal
electromigration that the flow does not check. In so-11 that rule covers 1,871
nets (1,789 on ``clk`` and 82 on ``pclk``) with 267.7 mm of wire. Within 2 um
of a pin the wire narrows to reach the pin, and nowhere else (``make
clock-wires``). The layout that the flow writes keeps the rule by itself, and
release 1.3 needs no metal-only ECO for it. Release 1.2 had needed one to move
a single Metal3 jog of a ``pclk`` branch net.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB side, both active low. Each is
asserted asynchronously and released through the block's own two-flop
synchronizer, so the top may drive them from any source without synchronizing
them. The clocks must run while a reset is released, because each synchronizer
needs two edges of its own clock to let it go. ``pclk`` must also run while
``rst_n`` is low, because the APB side clears its half of the handshakes at
``pclk`` edges. The block is ready for hits when
``STATUS`` bit 0 reads 1, and hits sent before that are ignored and counted.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - ``rst_n`` alone
     - ``presetn`` alone
     - Both together
   * - Cleared
     - every core register and counter, ``BIST_FAIL``, events in flight (no
       trigger word)
     - every APB register, back to its reset value
     - both domains
   * - Running on
     - APB, with its registers kept
     - the core, on its current configuration, with trigger words going on
     - nothing
   * - After release
     - the banks are initialized (256 ``clk`` cycles) if ``bist_en`` is 0, or
       else when it falls, and the configuration crosses from the APB side
       again
     - the APB reset values cross to the core in one full transfer, and frames
       that start before it arrives use the old set
     - the banks are initialized as after ``rst_n`` alone, and the APB reset
       values cross to the core
   * - Ready
     - after both steps, with exactly what APB reads back
     - at once, since the core keeps running
     - after both steps

Both resets are best released together, or ``presetn`` first. If ``presetn``
is still low when the core's initialization ends, the core becomes ready on its
own reset values, and the release of ``presetn`` then takes it out of ready
again until the transfer arrives. A frame open at that moment is dropped
without a trigger word.

Reset timing
------------

The block holds each reset to one bound: from its pin to the reset pins of its
synchronizer within one core period, recovery time included, whatever the clock
latency (``set_max_delay -ignore_clock_latency`` in the block's SDC). The bound
is 6.25 ns, the tighter choice, as for the block's clock crossings. The 7.142 ns
of the 140 MHz grade would also be safe, because the configuration load acts two
core periods after its request reaches the synchronizer.
Release needs no more, since the synchronizer lets the reset go on its own clock.
This is the bound that the top must meet, with its own path from the reset source
added. The removal side is not checked at the pins.

The timing model carries the bound. The model writer turns the reset paths into
setup arcs against ``clk`` and ``pclk`` and subtracts the clock's arrival at the
synchronizer from them, 1.90 to 2.37 ns for ``rst_n`` and 1.48 to 1.94 ns for
``presetn`` at the slow corner over the tables' clock transitions.
``flow/views_corner.tcl`` adds that arrival back, row by row, so a top that times both resets with
the same ``set_max_delay -ignore_clock_latency`` on the model reads the block's
own slack (within 1 ps in the intake). A top that times them against its clock
instead reads them pessimistic by the arrival.

Modes
=====

The mode pins are static and set by the top's test logic.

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

Supply
======

VDD and VSS each enter at four TopMetal2 taps at the die edge, at W/4 and 3W/4
on the north and south edges. At every position VDD lies west of VSS, so the top
can bring a pair of straps to each. Each tap is a pin of its own in the abstract
(``VDD_tap_1`` to ``VDD_tap_4`` and ``VSS_tap_1`` to ``VSS_tap_4``), so the
top's supply connection must join all eight to its VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Edge
     - VDD
     - VSS
   * - south, near W/4
     - ``VDD_tap_1``, x = 674.08 um
     - ``VSS_tap_1``, x = 714.08 um
   * - north, near W/4
     - ``VDD_tap_2``, x = 674.08 um
     - ``VSS_tap_2``, x = 714.08 um
   * - south, near 3W/4
     - ``VDD_tap_3``, x = 2,062.30 um
     - ``VSS_tap_3``, x = 2,102.30 um
   * - north, near 3W/4
     - ``VDD_tap_4``, x = 2,062.30 um
     - ``VSS_tap_4``, x = 2,102.30 um

Each tap is 30 um wide and reaches 30.00 um into the die on the south edge and
28.86 um on the north edge, where it keeps its spacing from the first TopMetal2
strap. It sits over the TopMetal1 strap of its net and joins it through 140
TopVia2 cuts.

The slow corner's 1.08 V is taken at the taps, so the top and the package must
hold every tap at 1.08 V or above at the slow corner, with their own drop
counted up to the taps. The block's own drop adds to that inside it. Its limit
is 2% per rail at 1.25 times the peak workload's power, which is 21.6 mV per
rail, and the grid aims at 1% per rail at the macro pins, so that the SRAMs
still see close to their rated supply. Because the levels' drops add, the
chip's drop budget must leave the block its 2%.

The drop analysis of so-26 (release 1.9, 160 MHz, default outline) gives 126.41 mW
for the peak workload, 31.4 mW of it in the macros, and 105.3 mA per rail at 1.2 V.
Release 1.8 took 127.31 mW and 106.1 mA per rail (so-24), release 1.7 128.98 mW and
107.5 mA per rail (so-22), release 1.6 127.08 mW and
105.9 mA per rail (so-19). Release 1.5 took
110.85 mW and 92.38 mA per rail at 140 MHz, with 31.19 mA at the busiest tap at 1.25
times. It holds all eight taps at one
voltage. The table gives each tap's current and, for the region that the tap
feeds, the worst drop. A tap's region is the set of supply pins of its net that
lie nearer to it than to any other tap of that net. Electromigration is given
at 1.25 times the current, as a share of the technology's DC limit, against the
allowed 0.70. The tap itself is the analysis's source, so its whole current is
taken across its narrower side. The TopVia2 figure takes the tap's current as
spread evenly over the 140 cuts, and the TopMetal1 figure is the worst strap
segment that touches the tap. Under each south tap, rail stacks join the core's cell
rails to the same TopMetal1 strap, and the last column gives their worst via.

.. list-table:: Supply taps at the peak workload, so-26, release 1.9, default outline
   :header-rows: 1
   :widths: 14 13 13 13 10 10 10 17

   * - Tap
     - Current, mA
     - At 1.25 times, mA
     - Region's worst drop at 1.25 times, mV
     - TopMetal2 tap
     - TopVia2
     - TopMetal1 strap
     - Rail stacks under the tap
   * - ``VDD_tap_1``
     - 24.58
     - 30.73
     - 4.26
     - 0.064
     - 0.022
     - 0.096
     - 0.025 (Via4)
   * - ``VDD_tap_2``
     - 28.57
     - 35.72
     - 5.09
     - 0.077
     - 0.026
     - 0.080
     - none
   * - ``VDD_tap_3``
     - 24.27
     - 30.33
     - 4.26
     - 0.063
     - 0.022
     - 0.094
     - 0.028 (Via4)
   * - ``VDD_tap_4``
     - 27.93
     - 34.91
     - 5.09
     - 0.076
     - 0.025
     - 0.078
     - none
   * - ``VSS_tap_1``
     - 25.25
     - 31.56
     - 5.61
     - 0.066
     - 0.023
     - 0.104
     - 0.042 (Via4)
   * - ``VSS_tap_2``
     - 27.99
     - 34.98
     - 6.36
     - 0.076
     - 0.025
     - 0.102
     - none
   * - ``VSS_tap_3``
     - 24.86
     - 31.07
     - 5.53
     - 0.065
     - 0.022
     - 0.102
     - 0.041 (Via4)
   * - ``VSS_tap_4``
     - 27.24
     - 34.06
     - 6.36
     - 0.074
     - 0.024
     - 0.100
     - none

The worst region drop is 6.36 mV per rail at 1.25 times, under a third of the
21.6 mV limit, and the worst share of the DC limit at any tap is 0.104, in the
TopMetal1 strap under a south VSS tap. The north taps carry 27.2 to 28.6 mA each
and the south taps 24.3 to 25.3 mA. The worst element of the whole grid is a 2 um
piece of Metal5 VSS strap beside ``VSS_tap_4``, at 0.43 (``make em``).

The top's connection to each tap must carry the tap's current at 1.25 times,
up to 35.7 mA, within its own electromigration rule. At 70% of the TopMetal2
limit (11.2 mA/um) that needs 3.2 um of width, and a wire of the tap's full
30 um keeps the current spread over the whole via array. Because the analysis
holds every tap at one voltage, a top whose drop differs between taps shifts
current towards the stronger ones, and each rail then still needs 131.7 mA in
all at 1.25 times. ``make tap-table`` prints this table from a run's drop
analysis (``POWER_DIR`` names the run's folder), and ``make drop-report`` the
drop at each macro.

Abstract
========

The abstract (``olenek_rf.lef``) is a block of 2,776.32 x 1,852.20 um with its
origin at the south-west corner. It obstructs Metal1, Metal2, Metal3, Metal4,
Metal5 and TopMetal1 over the whole outline, and TopMetal2 over all of it but the
eight supply taps, so the top keeps every cell and wire off the block on these
layers and reaches it only at the edge and at the taps.
The 357 signal pins are on Metal2 (109, south edge) and Metal3 (248, west and
east edges), and the eight supply taps on TopMetal2. The abstract carries no
halo.

Spare cells
===========

From release 1.3 the block carries spare cells in its base layers, so that a
small change of function can later be made in the metal layers alone (the
Olenek-RF specification, Metal-only changes, and ``runs/spares.rst``). There are
157 clusters of spare gates and flops spread over the core. Their logic inputs
and the flops' D pins are held by tie cells inside the block, and no output but a
flop's Q is connected. They add nothing at the ports and need nothing from the
top. The spare flops are stitched into the scan chains of their clock, and the
chain lengths under Scan include them.

A later metal-only change of the block is signed off with its ports, pins, pin
order and outline frozen against the release layout. Such a change keeps the
abstract's pins, outline and obstructions, and the top's floorplan and routing
to the block stay as they are.

Release 1.4
-----------

Release 1.4 makes the error counters saturate (the Olenek-RF interface, Counters)
by wiring 21 spare gates of the counters' clusters in metal only. No cell is added,
moved or resized, and the ports, pins, clock tree and outline are frozen against
release 1.3's layout, so the abstract is the same file as release 1.3's and the top
needs no change of floorplan or routing. The clock insertion, the scan chains, the
taps and their currents are those given here for so-11. In the timing models only
the internal paths moved: the minimum ``clk`` period that the models state goes
from 6.46 ns to 6.86 ns at the slow corner, because a counter's new enable is now
the block's worst internal path (+0.124 ns at 7.142 ns). Some arcs of the APB pins
(``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pslverr``)
move by up to 14 ps at the slow corner, and the cause was not followed. The intake of release 1.4's views is in ``runs/release.rst``.

Release 1.5
-----------

Release 1.5 is a new layout of the base layers that takes 110.85 mW at the peak
workload instead of 126.0 mW, with the same function (release 1.4's saturating
counters included), period, outline and pins. The abstract's pins, pin order, size
and supply taps equal release 1.4's; only its antenna figures differ, since the wires
behind the pins are new. The top sees new timing models and smaller tap currents
(table above): 92.38 mA per rail, at most 24.95 mA at a tap and 31.19 mA at 1.25 times,
so a TopMetal2 connection of 2.79 um carries any tap at 70% of its DC limit. The clock
insertion at the registers is 2.319 to 2.726 ns at the slow corner and 1.018 to 1.247 ns
at the fast one, and the port budgets of the views' constraints follow it as before.
The scan chains keep their ports and clocks, with 15,160 flops in nine chains. The
intake of release 1.5's views is in ``runs/release.rst``.

Release 1.6
-----------

Release 1.6 is the 160 MHz speed grade. ``clk`` runs at 6.25 ns in the functional and
BIST modes, the trigger word leaves 400 ns after end-of-event and the block takes one
event every 200 ns. Function, cycle counts, outline, pins, pin order and supply taps
are release 1.5's, and the abstract's pins and shapes equal release 1.5's. The top
sees new timing models at 6.25 ns and larger tap currents (table above): 105.9 mA per
rail at 127.08 mW, at most 28.69 mA at a tap and 35.87 mA at 1.25 times, so a TopMetal2
connection of 3.20 um carries any tap at 70% of its DC limit. The clock insertion at
the registers is 2.083 to 2.479 ns at the slow corner and 0.901 to 1.123 ns at the
fast one, and the port budgets of the views' constraints follow it as before. The scan
chains keep their ports and clocks, with 15,191 flops in nine chains. ``TRIGGERS``
wraps every 13.1 ms, so run control must take snapshots more often than that. Release
1.5 stays the 140 MHz grade, buildable from commit f6e9f30. The intake of release
1.6's views is in ``runs/release.rst``.

Timing model
============

The timing model (``olenek_rf_<corner>.lib``) holds the block's interface
timing at the slow, typical and fast corners, with the 5% OCV of sign-off in
its arcs, so the top must not derate the cell again. Its tables take the top's
own input slews and output loads. Some of the block's timing is not in it.

* The crossings between ``clk`` and ``pclk`` are inside the block and have no
  arcs. The sign-off command's clock-domain crossing check covered them.
  ``rst_n``, ``presetn`` and ``bist_start`` still have setup and hold arcs,
  because they reach flip-flops. With ``test_mode`` at 0 in the model the reset
  bypass is off, so ``rst_n`` has arcs to the rising edge of ``clk`` only and
  ``presetn`` to ``pclk`` only. Each of the three is synchronized inside, so in
  func and bist the top treats them as asynchronous and holds the resets to the
  bound under Reset timing, and in shift it holds both resets high.
* The falling-edge chain heads are in the model. ``scan_in[0]`` to
  ``scan_in[7]`` have setup and hold arcs to the falling edge of ``clk`` only.
  The top's clock waveform sets the half period that a falling-edge head sees,
  20 ns in shift, of which the 16 ns budget leaves 4 ns.
* The macro clock advance shows only as the spread of the clock tree path arcs
  above. The macros' input hold and the read path that the advance serves are
  inside the block and were signed off there. The clock tree path arcs are
  nominal, without the OCV. With it, the sign-off timing of so-11 at the slow
  corner puts the registers' clock arrivals at 1.87 to 2.27 ns. The macro
  clock pins arrive at 0.98 to 1.19 ns in the flow's clock report, which has
  no OCV.
* ``scan_en``, ``test_mode`` and ``bist_en`` have no arcs, because the model
  holds them at 0. The paths that they enable in bist and shift run inside the
  block and were signed off there.

What the block expects of the top
=================================

* ``clk`` and ``pclk`` from free-running sources within the uncertainty above,
  and both clocks from the tester at 25 MHz in shift mode.
* Hit lane deserializers beside the west edge that meet the 2.9 ns budget, and
  a link serializer that takes the trigger word with 3.2 ns outside the block.
* An APB master on ``pclk`` that keeps to the 10 ns budgets and waits for
  ``pready``.
* Mode pins held at their mode's values, and ``bist_en`` changed only while no
  hits are sent. Raising it with events in flight turns their trigger words
  into error words.
* Resets released with the clocks running, ``presetn`` no later than ``rst_n``.
* No wires or cells of the top over the block.
* All eight taps connected, with the supply at the taps as above and the top's
  own drop counted to the taps.
* Hits sent only while ``STATUS`` bit 0 reads 1.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Content
     - Built by
   * - GDS
     - the block's layout with the SRAM macros merged
     - ``make handoff``
   * - LEF abstract
     - outline, signal pins, supply taps, obstructions on every layer
     - ``make handoff``
   * - Liberty
     - timing model at the slow, typical and fast corners, each written in a
       session of its own
     - ``make handoff``
   * - Netlist
     - gate-level Verilog with the scan chains stitched
     - ``make handoff``
   * - SPEF
     - parasitics of the routed block
     - ``make handoff``
   * - SDC
     - the block's constraints for func, bist and shift
     - ``make handoff``
   * - Scan chains
     - order of every chain from stitching
     - ``build/flow/scan_chains.txt``
   * - Supply figures
     - drop at each macro, current, drop and electromigration at each tap
     - ``make signoff`` (drop report and electromigration check)

``make handoff`` builds the views from the routed database and collects them
with their checksums. The Liberty models are written from constraints without
the slow library's driving cells, so each corner's model holds the block alone.


Scan
====

There are nine chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
7 run on ``clk`` and chain 8 on ``pclk``, and each stays in its own clock domain,
so the block needs no lockup latch. The chains are stitched by location after
the first global placement, and their lengths follow the netlist. Each ``clk``
chain begins with falling-edge flip-flops at the macros and ends on a
rising-edge flip-flop with a reset.

.. list-table:: Scan chains of the so-11 layout (``build/flow/scan_chains.txt``)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Falling-edge at the head
   * - 0
     - ``clk``
     - 1,847
     - 104
   * - 1
     - ``clk``
     - 1,848
     - 107
   * - 2
     - ``clk``
     - 1,847
     - 73
   * - 3
     - ``clk``
     - 1,848
     - 133
   * - 4
     - ``clk``
     - 1,847
     - 58
   * - 5
     - ``clk``
     - 1,848
     - 141
   * - 6
     - ``clk``
     - 1,847
     - 50
   * - 7
     - ``clk``
     - 1,848
     - 150
   * - 8
     - ``pclk``
     - 376
     - 0

A full load takes 1,848 shift cycles, or 73.9 us at 25 MHz, and chain 8 is
full after the first 376 of them. ``scan_in[0]`` to ``scan_in[7]`` are taken on
a falling edge of ``clk`` and ``scan_in[8]`` on a rising edge of ``pclk``. Every ``scan_out`` comes from a rising-edge flip-flop.
Where the top joins a block chain to a chain on another clock or clock tree, it
adds the lockup latch itself.

A scan test runs in this order:

#. Hold ``bist_en`` low, ``test_mode`` high and both resets high, and drive both
   clocks from the tester at 25 MHz. ``test_mode`` bypasses the reset
   synchronizers, so a reset pulled low now would clear every chain at once.
#. Raise ``scan_en`` and shift 1,848 cycles on both clocks to load.
#. Lower ``scan_en`` for the capture cycles.
#. Raise ``scan_en`` and shift out while the next pattern shifts in.

Every clock gate has ``scan_en`` as its test enable, so all gated clocks run
during shift. The block was signed off in the shift mode only. Capture cycles
were not timed as a mode of their own, so the pattern generator must not
capture across the asynchronous ``clk`` and ``pclk`` boundary. In the RTL the
scan ports are present and ``scan_out`` is tied low, and the netlist of the
hand-off has them connected.

Memory BIST
===========

The BIST runs March C- on both ports of all sixteen macros at once, at core
speed, in about 70.5 us. The top's test logic drives it through four pins.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Use
   * - ``bist_en``
     - high for the whole BIST session, raised while no hits are sent. When it
       falls the banks are initialized again (256 cycles) before the block is
       ready.
   * - ``bist_start``
     - asynchronous, synchronized inside. A rising edge while ``bist_en`` is
       high and no run is going starts a run. It must stay high for at least
       three ``clk`` cycles.
   * - ``bist_done``
     - falls when a run starts and rises when it ends, then stays high until
       the next run or a core reset. A run cut short by ``bist_en`` falling
       leaves it low.
   * - ``bist_fail``
     - the OR of the sixteen fail bits, valid while ``bist_done`` is high

A BIST run takes these steps, with the block out of reset, ``scan_en`` and
``test_mode`` low and both clocks running:

#. Stop sending hits and raise ``bist_en``. The block leaves the ready state.
#. Raise ``bist_start`` for three or more ``clk`` cycles. ``bist_done`` falls
   when the run starts.
#. Wait for ``bist_done`` to rise. It is sampled high 11,277 ``clk`` cycles
   after the first edge that samples ``bist_start`` high.
#. Read ``bist_fail``, or ``BIST_FAIL`` over APB for the macro that failed.
#. Lower ``bist_en``, and send hits again once ``STATUS`` bit 0 reads 1, after
   the 256 cycles of initialization.

Bit i of ``BIST_FAIL`` belongs to the macro of ``u_bank[i]`` (the u banks are 0
to 7 and the v banks 8 to 15). ``STATUS`` bits 2 and 3 mirror ``bist_done`` and
``bist_fail``, and software that polls bit 2 may take bit 3 from the same read,
since bit 2 rises only once bit 3 has settled. The fail bits clear at the start of each run and at a core
reset, and APB works normally during a run.

Views
=====

The abstract, the timing models at the slow, typical and fast corners and the SDC of
each mode are committed in ``views/``. Each starts with a line naming the make
target and script that write it, and ``make views-check`` holds them equal to a
fresh ``make views``. The models hold the functional arcs, written with ``scan_en``,
``test_mode`` and ``bist_en`` at 0, and the top times the bist and shift modes on
the same models with the budgets, exceptions and mode pins of that mode's SDC. In
the intake of these views in rl-9 (``make intake``, ``runs/intake.rst``) each port's
slack in all three modes agrees with the routed block's within 10 ps, once the
clock reconvergence credit of the port's own path is counted, except for a few APB
inputs that read pessimistic on the model, which is safe at the top. The setup of
``paddr[9]`` to ``paddr[11]`` reads 12.4 to 15.1 ps pessimistic at the slow corner,
and the hold of ``pwrite`` 33.4 ps at the slow corner and 16.6 ps at the fast one.
The routed block takes back the pessimism of the clock path that an output's
register shares with the reference register, which lies inside the model, so each
output reads pessimistic on the model by its credit (43 to 145 ps at the slow
corner and 19 to 57 ps at the fast one). The inputs take no credit. Paths that
exist only inside the block in those modes are covered by the block's own
sign-off. Note that a budget counts from the clock's arrival at the block's
registers, which the model holds inside it, so the top adds that arrival to each
budget. In release 1.9 it is 2.29 to 2.68 ns on ``clk`` and 1.31 to 1.39 ns on
``pclk`` at the slow corner on the default outline, and 2.35 to 2.70 ns and 1.42 to
1.51 ns on the narrow one (``make clock-report`` on the builds of so-26 and so-27).

Narrow derivative
=================

The narrow derivative is the same block in a 1.2 to 1 outline for a slot of that
shape (``OUTLINE=narrow``, the specification's section on the derivative). Its views
are committed in ``views/narrow`` and handed off by ``make OUTLINE=narrow handoff``.
The figures below are those of release 1.9's layouts of both outlines (runs so-26 and
so-27 at commit 57ad252, ``runs/release.rst``), both signed off.

===========================  ===============================  ===============================
Figure                       Default outline (so-26)          Narrow derivative (so-27)
===========================  ===============================  ===============================
Die                          2,776.32 x 1,852.20 um           2,486.88 x 2,067.66 um
Hit lanes                    west edge, 250 to 1,264 um       west edge, 264 to 1,426 um
Trigger word                 east edge, 861 to 915 um         east edge, 967 to 1,021 um
South pins                   278 to 1,336 um, in one order    133 to 1,191 um, same order
VDD taps (x)                 674.08 and 2,062.30 um           601.72 and 1,845.22 um
VSS taps (x)                 714.08 and 2,102.30 um           641.72 and 1,885.22 um
Tap depth, south and north   30.00 and 28.86 um               30.00 and 30.00 um
Power at the workload        126.41 mW                        124.96 mW
Worst tap current            28.57 mA (35.72 mA at 1.25x)     29.14 mA (36.43 mA at 1.25x)
Drop, worst rail             0.424%                           0.470%
Supply EM, worst segment     0.43 of the DC limit             0.42 of the DC limit
===========================  ===============================  ===============================

Each pin keeps its edge and its order along it; the hit lanes stay level with their
view's half of the macro array. The intake holds each outline's abstract to these
bands, given as fractions of the edge from its south or west end
(``scripts/intake.py``):

===================  =====  ================  ==================
Interface            Edge   Default outline   Narrow derivative
===================  =====  ================  ==================
Hit lanes, u view    west   0.55 to 0.95      0.54 to 0.95
Hit lanes, v view    west   0.05 to 0.45      0.05 to 0.45
Hit control          west   0.45 to 0.55      0.45 to 0.55
Trigger word         east   0.35 to 0.65      0.35 to 0.65
APB                  south  0.10 to 0.24      0.05 to 0.24
Clocks and resets    south  0.48 to 0.52      0.47 to 0.52
Scan and BIST        south  0.30 to 0.46      0.27 to 0.46
===================  =====  ================  ==================

The taps carry 23.1 to 29.1 mA each, 104.1 mA a rail, and the top's wire to a tap
must carry up to 36.43 mA at 1.25 times the workload, a TopMetal2 width of 3.25 um at
70% of its DC limit (``make OUTLINE=narrow tap-table`` on so-27). The drop at the taps
is at most 5.64 mV (7.05 mV at 1.25 times) and the supply EM at the taps at most 0.121
of the limit.
