Release 1.4 ECO: saturating counters on the spares
===================================================

Release 1.4 makes the error counters 1 to 7 saturate, in metal only on release 1.3's
routed database (commit e765c10). Each counter's clock gate takes the enable
``(old enable) and not (Q15 and not D15)``, built from three spare gates of the
counters' clusters, as ``eco/release_1_4.tcl`` lists them. The patched RTL, model and
cases are built by ``make patched`` and ``make patched-synth`` (``eco/README.rst``),
and the ECO by ``make counters-eco``. The runs below were made on the development
build, whose release 1.3 layout has the final DEF of so-11 (SHA-256 5150a8cf8d1a).

Nets
----

The nets were read from release 1.3's final netlist. The carry out is taken at each
counter's bit-15 flop, so none of them lies inside an adder:

=====  =============  =========  ===============
i      Counter        D15        Old enable
=====  =============  =========  ===============
1      FRAME_ERRORS   _024496_   net18400
2      TRUNCATED      _024548_   net9423
3      DROPPED        _024581_   net21572
4      OVERFLOW       _024614_   net9421
5      PARITY         _024649_   net8836
6      RANGE          _024720_   _023366_
7      IGNORED        _024752_   net18456
=====  =============  =========  ===============

Q15 of counter i is the net ``u_counters.g_counter[i].value[15]``, named after its
flop.

The old enables are long. Six of them come from the event controller or the
crossing logic across the die and run 900 to 1,600 um to their clock gate, RANGE's
(``_023366_``) about 200 um.

Runs
----

======  =======================================================  =========  ===========  ===========
Run     Edit list and rewire                                     Touched    Other nets   Flow setup
                                                                 nets       moved        worst
======  =======================================================  =========  ===========  ===========
ec-1    first list, every touched net rerouted whole             51         4            +0.070 ns
ec-2    counters 1 and 2 swapped, mux inputs turned round,        51         3            +0.088 ns
        other nets asked to give way (an option of one router)
ec-3    as ec-2 without that option, wires of nets that gain a    51         1            +0.072 ns
        pin kept
ec-4    as ec-3, RANGE in the a21oi form in cluster counters_2    50         0            +0.068 ns
======  =======================================================  =========  ===========  ===========

ec-1 was refused by the rewire script of that time, and the sign-off's frozen goal read 55
rerouted nets against 51 (``signoff run`` with frozen, routing, antenna and goals).
The four nets that the router moved lay along the new routes of the long enables
(three at x = 850 to 1,350 um) and beside cluster counters_2. Every touched net was
rerouted whole, and the long enables found new tracks across the die, so the router's
repair moved neighbours to clear 8 shorts. ec-1 also left TRUNCATED's enable at +0.070
ns in the flow, since it took the a21oi form with two gates after its 1,420 um enable.
ec-2 gave that form to FRAME_ERRORS, whose enable arrives earliest in its cluster, and
put each old enable on the mux's data input. The router option of ec-2 is not an
OpenROAD command, so it was dropped, and it only took the count to 3 (sign-off 54).

ec-3 keeps the wires of every net that gains a pin: the router draws the branch to the
new pin and trims the one to the pin that left, and only the tie nets, which lose pins
only, are routed anew. The routing check of the sign-off passed on it (no open, no
short), and one net outside the list moved: ``net16301``, a scan enable whose Metal2
wire at x = 459.84 um crosses the output pin of ``spare_counters_2_and2_1``. ec-4 gives
RANGE, with the most setup slack of cluster counters_2, the a21oi form, so that the
and2 stays free. No net outside the list moved, the tie nets that lose pins fell from
9 to 8, and the sign-off's goal is 50.

ec-4 is the ECO of commit ce41eb3::

  spare_rewire: 84 edits, 50 nets to route, 8 of them with wires taken off
  spare_rewire: detailed route: 0 violations left
  spare_rewire: 0 antenna violations
  spare_rewire: 0 cells changed, 0 other nets with new pins, 0 other nets rerouted

No new net broke an antenna rule, so no cluster diode was used.

Timing of the enables
---------------------

``make eco-timing`` times each enable pin on the ECO's extracted wires, RANGE and
PARITY first, against the ECO stage's margins of 0.04 ns. Every pin meets them:

=============  ====================  ==================
Counter        Setup, slow (func)    Hold, fast (func)
=============  ====================  ==================
RANGE          +0.846 ns             +0.424 ns
PARITY         +0.513 ns             +0.461 ns
FRAME_ERRORS   +0.690 ns             +0.430 ns
TRUNCATED      +0.219 ns             +0.474 ns
DROPPED        +0.403 ns             +0.448 ns
OVERFLOW       +0.334 ns             +0.432 ns
IGNORED        +0.068 ns             +0.457 ns
=============  ====================  ==================

Hold is not at risk: the launching flops are clocked behind their clock gate, so no
delay cell was needed. IGNORED's enable is now the worst setup path of the block,
+0.124 ns at the sign-off (``runs/release.rst``). ``make path-wires`` on it, with the
sign-off's SPEF of the slow corner::

  path_wires extracted: slack 0.1231 ns, 27 driving pins
  path_wires extracted: rebuffer9058/Y    sg13g2_inv_2   fanout  1 load   93.0 fF wire   371.8 um delay 0.2513 ns
  path_wires extracted: rebuffer9060/Y    sg13g2_inv_4   fanout  1 load  220.1 fF wire   922.9 um delay 0.2456 ns
  path_wires extracted: load_slew18465/X  sg13g2_buf_2   fanout  3 load  174.7 fF wire   961.7 um delay 0.7360 ns
  path_wires extracted: _064506_/Y        sg13g2_xnor2_1 fanout  2 load   24.8 fF wire   132.8 um delay 0.3470 ns
  path_wires extracted: spare_counters_2_mux2_1/X  sg13g2_mux2_1  fanout 1 load 12.0 fF wire 48.5 um delay 0.2669 ns
  path_wires extracted: first driver to capture pin 5.5599 ns, 0.2232 ns of it along the wires to the input pins
  path_wires pins: slack 2.6824 ns, 27 driving pins

The ignored-hit flag leaves the APB side's synchronizer and crosses about 2.5 mm of
the die to the counters, which costs 2.4 ns of the path's 5.56 ns (3.16 ns on pin
loads alone). It then runs the counter's 14-stage carry chain to D15 (2.7 ns) and the
three spare gates (0.47 ns). The old enable itself keeps more slack: the worst part is
the carry chain behind it, which 1.3 did not time to the clock gate.

Release 1.3's worst path, bank 5's ``m_tag[3]`` to the macro's ``B_DIN[9]`` (+0.522
ns, unchanged in 1.4), was taken apart on the same layout. Its wires cost 3.55 ns of
5.18 ns: the tag register drives 610 um (0.92 ns), the tag compare's ``nand4_1``
drives 290 um (1.34 ns), and an ``a21o_1`` and a ``buf_1`` drive 415 and 389 um
(1.40 ns) to the macro's pin edge. The merge logic of that bank is spread over about
1.7 mm of wire with small drivers. That is a placement matter of the base layers and
out of reach of a metal-only change.

Timing correlation
------------------

``make timing-correlation`` on the ECO's layout (run tc-6), against the slack item of a
sign-off run on the same DEF (worst 100 endpoints of each side)::

  mode   check   ends  flow worst  sign-off  difference, least    most    mean
  func   setup    103      +0.068    +0.124             -0.118  +0.025  -0.069
  func   hold     118      +0.072    +0.062             -0.007  +0.017  +0.004
  bist   setup    118      +0.068    +0.124             -0.573  +0.025  -0.133
  shift  setup    101      +0.677    +0.633             -0.024  +0.057  +0.002
  timing correlation setup: the flow reads at most +0.057 ns against the sign-off over the worst 100 endpoints of each side
  timing correlation hold: the flow reads at most +0.017 ns against the sign-off over the worst 100 endpoints of each side

The flow reads hold at most 17 ps better than the sign-off, inside the 0.04 ns hold
margin. For setup it reads up to 25 ps better in func and bist, also inside, but up to
57 ps better on shift endpoints with 0.63 ns of slack or more. The 0.04 ns setup margin
therefore holds for the functional paths that an ECO touches and not for every shift
path. At IGNORED's enable the flow read +0.068 ns and the sign-off +0.124 ns.
