============================
Olenek-RF integration notes
============================

Olenek-RF is a hard block, ``olenek_rf``, that the ASIC top places as one piece.
It holds its sixteen SRAM macros and its own power grid. Its signals use Metal1
to Metal5 and its grid TopMetal1 and TopMetal2 over the whole outline, so the
top routes nothing across the block. The outline is a 1.5 to 1 rectangle, long
side west to east, derived from the synthesized area and fixed at RTL freeze:
the die is 2,776.32 x 1,852.20 um (5,142,300 um2) and the core, inset by 10.08 um
and 11.34 um, is 2,756.16 x 1,829.52 um. The behaviour at the
ports is given in the Olenek-RF interface document.

Ports
=====

Each interface has its own edge, placed from the data flow: hits enter on the
west, trigger words leave on the east, and the slow interfaces sit on the south.
The north edge carries supply taps only. Pins on the west and east edges are on
Metal3, those on the south edge on Metal2. Positions are fractions of the edge,
counted from its south or west end.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Interface
     - Ports
     - Edge and position
     - Budget in func and bist
   * - Hit lanes, u
     - ``hit_data[79:0]``, ``hit_valid[4:0]``
     - west, 0.55 to 0.95, lane by lane, each lane's 16 bits and its valid
       together in bit order
     - input 2.9 ns on ``clk``
   * - Hit lanes, v
     - ``hit_data[159:80]``, ``hit_valid[9:5]``
     - west, 0.05 to 0.45, ordered as the u lanes
     - input 2.9 ns on ``clk``
   * - Hit control
     - ``hit_bx[11:0]``, ``hit_eoe``
     - west, 0.45 to 0.55
     - input 2.9 ns on ``clk``
   * - Trigger
     - ``trig_word[63:0]``, ``trig_valid``
     - east, 0.35 to 0.65, in bit order
     - output 3.2 ns on ``clk``
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``
     - south, 0.10 to 0.24
     - 10 ns both ways on ``pclk``
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south, 0.48 to 0.52
     - none, see Clocks and resets
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south, 0.30 to 0.46
     - 40% of the period of the chain's clock (2.857 ns on ``clk``, 8 ns on
       ``pclk`` for chain 8)
   * - BIST
     - ``bist_en``, ``bist_start``, ``bist_done``, ``bist_fail``
     - south, 0.30 to 0.46
     - 40% of the ``clk`` period, 2.857 ns

A budget is the delay outside the block, counted from the clock edge as it
arrives, on average, at the block's registers. An input must arrive within its
budget after that edge and hold until the edge itself. An output leaves the
block in time for the receiver to have its budget before the next edge. In
shift mode every port except the clocks gets 40% of the 40 ns period, or 16 ns.

The block's timing assumes that every input is driven by an sg13g2_buf_4 or a
stronger cell and that every output sees 10 fF, except the trigger word, which
sees 20 fF because the link serializer sits across the die. A top that differs
needs the block's timing run again with its figures.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - bist
     - shift
   * - core
     - ``clk``
     - 7.142 ns
     - 7.142 ns
     - 40 ns
   * - APB
     - ``pclk``
     - 20 ns
     - 20 ns
     - 40 ns

The two clocks are asynchronous, and the block synchronizes every crossing
itself, so the top needs no relation between them. The block builds its own
clock trees from the two pins, and the timing model gives their insertion
delay. Its timing assumes that jitter and other uncertainty from the top stay
within 3% of each period (0.215 ns on ``clk``, 0.6 ns on ``pclk``, 1.2 ns in
shift mode) for setup and 0.05 ns for hold.

``rst_n`` resets the core and ``presetn`` the APB side, both active low. Each is
asserted asynchronously and released through the block's own two-flop
synchronizer, so the top may drive them from any source without synchronizing
them. Either reset can be used alone. The clocks must run while a reset is released, because the
synchronizers need two edges of their own clock to let it go. After a core
reset the block is ready for hits once the banks are initialized (256 ``clk``
cycles) and the configuration has crossed from the APB side, and ``STATUS``
bit 0 then reads 1. Hits sent before that are ignored and counted.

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

VDD and VSS each enter at four TopMetal2 taps at the die edge, at W/4 and 3W/4 on
the north and south edges. At every position VDD lies west of VSS, so the top
can bring a pair of straps to each. With the current outline the taps are
centred as follows, and the abstract gives their exact shapes.

.. list-table::
   :header-rows: 1

   * - Edge
     - VDD
     - VSS
   * - south and north, near W/4
     - x = 674.08 um
     - x = 714.08 um
   * - south and north, near 3W/4
     - x = 2,062.30 um
     - x = 2,102.30 um

Each tap is 30 um wide on TopMetal2 and reaches 30.00 um into the die on the
south edge and 28.86 um on the north edge, where it keeps its spacing from the
first TopMetal2 strap.

The taps are the only supply connections of the block. The slow corner's
1.08 V is taken at the taps, so the top and the package must hold every tap at
1.08 V or above at the slow corner, with their own drop counted up to the taps.
The block's own drop adds to that inside it. Its limit is 2% per rail at 1.25
times the peak workload's power, which is 21.6 mV per rail, and the grid aims at
1% per rail at the macro pins, so that the SRAMs still see close to their rated
supply. Because the levels' drops add, the chip's drop budget must leave the
block its 2%.

The drop analysis of run so-4 gives 114.8 mW for the peak workload, 27.4 mW of
it in the macros. Each tap carries 23 to 26 mA, 28.5 to 32.4 mA at 1.25 times,
and the block's own drop is at most 4.4 mV (0.37%) per rail. The top's connection
to each tap must carry that current within its own electromigration rule.
``make drop-report`` and ``make em`` give the figures at each tap and macro.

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
* No wires or cells of the top over the block.
* The supply at the taps as above, with the top's own drop counted to the taps.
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
the first global placement, and their lengths follow the netlist. In the
current placement each ``clk`` chain has 1,783 or 1,784 flip-flops and the
``pclk`` chain 372, so a full load takes 1,784 shift cycles, or 71.4 us at
25 MHz.

The falling-edge flip-flops at the macros stand at the head of each ``clk``
chain, so ``scan_in[k]`` is first taken on a falling edge of ``clk``, and
``scan_out[k]`` comes from a rising-edge flip-flop. Where the top joins a block
chain to a chain on another clock or clock tree, it adds the lockup latch
itself. Every clock gate has ``scan_en`` as its test enable, so all gated
clocks run during shift. ``test_mode`` bypasses the reset synchronizers, so
``rst_n`` and ``presetn`` reach the flip-flops directly and must be held high
while patterns are shifted. In the RTL the scan ports are present and
``scan_out`` is tied low, and the netlist of the hand-off has them connected.

Memory BIST
===========

The BIST runs March C- on both ports of all sixteen macros at once, at core
speed, in about 11,300 ``clk`` cycles (81 us). The top's test logic drives it
through four pins.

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
       the next run or a core reset
   * - ``bist_fail``
     - the OR of the sixteen fail bits, valid while ``bist_done`` is high

The fail bit of each macro can be read over APB in ``BIST_FAIL``, where bit i
belongs to the macro of ``u_bank[i]`` (the u banks are 0 to 7 and the v banks 8
to 15). ``STATUS`` bits 2 and 3 mirror ``bist_done`` and ``bist_fail``. The
fail bits clear at the start of each run and at a core reset.

Views
=====

The abstract, the timing models at the slow, typical and fast corners and the SDC of
each mode are committed in ``views/``. Each starts with a line naming the make
target and script that write it, and ``make views-check`` holds them equal to a
fresh ``make views``. The models hold the functional arcs, written with ``scan_en``,
``test_mode`` and ``bist_en`` at 0, and the top times the bist and shift modes on
the same models with the budgets, exceptions and mode pins of that mode's SDC. In
the intake (``runs/intake.rst``) every port's slack in all three modes came within
10 ps of the routed block's, apart from a few listed causes, because the models keep
the scan inputs' arcs and the mode pins change no other path at the ports. Paths
that exist only inside the block in those modes are covered by the block's own
sign-off. Note that a budget counts from the clock's arrival at the block's registers,
which the model holds inside it, so the top adds that arrival to each budget (2.07
to 2.29 ns on ``clk`` and 1.29 to 1.42 ns on ``pclk`` at the slow corner). The same
holds for the reset bound of one core period, which must be tightened by the arrival
when ``rst_n`` and ``presetn`` are timed on the model.
