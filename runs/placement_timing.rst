Setup timing at placement
=========================

Runs: ``make place`` at commit bf4211a (before) and at commit 0fdaef8 (after), slow
corner (1.08 V, 125 C), scan flops and clock gates in, 5% derates early and late on
cells and nets, setup uncertainty 0.215 ns, ideal clocks. The target at placement is a
worst setup slack of -0.36 ns or better (5% of the period) in func and bist.

Before
------

The first placement of the complete RTL missed by far::

  timing func: worst setup slack -3.239 ns, total negative -58.455 ns, worst hold slack -0.314 ns
  timing func: group clk          worst setup slack -3.239 ns at u_bank[3].i_a_addr[5]$_DFF_P_/D
  timing func: group asynchronous worst setup slack -0.516 ns at u_bank[7].bist_en$_DFF_NP0_/RESET_B

Three causes showed in the paths.

* The flush from event control crossed the die through an inverter tree and then fed
  the bank's issue logic in the same cycle. On that path a sg13g2_xnor2_1 drove 0.267 pF
  with a 3.4 ns slew. Global placement had left its driver in the 10 um gap between two
  back-to-back macro rows, where the net was short when ``repair_design`` ran;
  detailed placement then moved the driver 150 um past the macro and nothing repaired
  the net again.
* The synchronized core reset, released on a rising edge, had to meet recovery at the
  falling-edge launch registers at the macros half a cycle later, across the die.
* A few paths in the road finder were long already at synthesis.

Fixes
-----

* The placement stage now legalizes first, then runs ``repair_design`` with 60% slew
  and 20% load margins, a fanout limit of 8 and a 1,000 um wire limit, and then
  ``repair_timing -setup -skip_pin_swap`` with func and bist loaded together. With
  only func loaded, bist-only paths were left unrepaired.
* Each bank has its own copy of the schedule registers (flush, drop marking, priority,
  scan valid and word, hold), loaded from event control's next-state values one cycle
  earlier, so the bank sees the same values in the same cycles and the long wire now
  ends at a register.
* The falling-edge launch registers copy reset rising-edge registers half a cycle later,
  so they lost their reset. They go low at the first falling edge of a reset, and the
  initialization after the reset rewrites every word anyway.
* The road finder adds the count of road starts before the current scan word once,
  after its prefix tree, instead of running it through the tree.

After
-----

=====================  ==================  ==================  =================  =================
Item                   func before         bist before         func after         bist after
=====================  ==================  ==================  =================  =================
WNS / TNS (ns)         -3.239 / -58.46     -3.293 / -62.57     +0.599 / 0         +0.599 / 0
asynchronous (ns)      -0.516              -0.516              +0.727             +0.727
SRAM read (ns)         +0.160              +0.160              +0.599             +0.599
merge to write pins    +1.693              +1.040              +2.364             +2.150
merge to forwarding    +0.597              -0.056              +1.698             +1.578
BIST compare (R7)      +3.075              +3.075              +3.599             +3.599
hold at B_DIN (R8)     -0.314, 185 pins    -0.314              -0.311, 137 pins   -0.311, 142 pins
=====================  ==================  ==================  =================  =================

The worst path is now the SRAM read (``u_bank[7]`` macro to ``read_word[1]``), which is
mostly the macro's clock-to-output. Next come the pairing unit's window bound (+0.64 ns)
and the road finder (+0.95 ns).

Hold at the macro inputs (R8) was read with ideal clocks. The address, enable, tag and
BIST collar pins, which launch on the falling edge, pass by 2.9 ns or more. Only the
merge-fed data pins (B_DIN masks and parity) miss, by up to 0.31 ns on 137 to 142 of
512 pins; the planned advance of the macro clock in the clock tree is meant to cover
them, and that is not built yet.

The fixes cost 70 cells and 199 registers at synthesis (55,421 cells, 14,842
registers). ``repair_design`` added 2,498 buffers and ``repair_timing`` resized 3,018
cells and added 88 buffers. The whole run from synthesis to the timing reports takes
about 42 s on 8 threads.
