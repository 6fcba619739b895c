Flow timing against the sign-off
================================

The ECO stage decides what to repair from the flow's own timing of the routed
database, so its margins are only as good as the agreement between that timing and
the sign-off's. In the closing layout the flow read the worst setup slack as +0.383 ns
where the sign-off read +0.299 ns, and the stage was set to repair setup up to 0.4 ns
to cover the gap (261 cells added and 81 resized in cl-4). Runs tc-1 to tc-4 measure
the gap endpoint by endpoint, remove its causes, and set the margins from what is left.
They were made at commit d837df0 with uncommitted changes.

``make timing-correlation`` takes the routed design of ``FLOW_DIR`` and a sign-off run
with its slack item in ``CORRELATION_SIGNOFF`` (``signoff run ... --only slack``). The
flow side (``flow/timing_correlation.tcl``) times every path end in one session as the
ECO stage does, setup at the slow corner and hold at the fast one, in the functional,
BIST and shift modes. The sign-off side is its ``timing/MODE/CORNER/sta.tsv``, which
lists every path end with its slack, so no second timing run on its SPEF is needed.
``scripts/timing_correlation.py`` takes each side's worst 100 endpoints by mode and
check, forms their union, and writes the flow slack, the sign-off slack and their
difference for each endpoint. It also sets the clock stage's branch arrivals and macro
clock advance against the routed tree, as measured by ``make clock-report`` and by the
flow side. A missing file, an unparsed line, a sign-off file without its worst-slack
line, or an endpoint timed on one side only fails it. ``make timing-correlation-fails``
cuts one sign-off file short and must see it refused::

  timing correlation: FAIL, build/flow/correlation/fails/timing/func/slow_1p08V_125C/sta.tsv: no worst max slack or no endpoints, the file is incomplete

Causes
------

tc-1 is the closing layout (so-7) timed as the 1.0 flow does it. The flow reads setup
up to 0.350 ns better than the sign-off and hold up to 0.240 ns better. The worst
setup endpoints are clock gate enables in the banks::

  func setup u_bank[12].g_plane[4].g_entry[2].u_gate.u_cell/GATE  flow +1.264  sign-off +0.914  +0.350
  func hold  u_event_ctrl.in_bx[2]$_DFF_PP0_/D                    flow +0.305  sign-off +0.066  +0.240

Three differences in the way the wires and constraints are read account for this.

* The sign-off extracts the routed wires with the platform's rules and then takes the
  capacitance 1.12 times at the slow corner and 0.88 times at the fast one. The flow
  used the nominal values at both corners.
* The sign-off puts back the technology LEF's resistance per cut (20 ohm for Via1 to
  Via4) before extracting. The flow extracted with the values that the platform's
  wire estimates leave in the database, ten times lower. The ruled clock nets came to
  0.41 ohm per um of wire with the database values (so-7) and 2.15 ohm per um with
  the LEF's (tc-3), so the vias carry nine tenths of their resistance.
* The port budgets count from the mean clock arrival at the registers, and the
  constraints pick the register nearest that mean when they are read. The sign-off
  reads them after its SPEF, the flow before extraction, so the flow picked registers
  on the estimates of the stage before. Read again on extracted wires, the budget of
  ``hit_bx[2]`` counts from a register whose clock comes 0.17 ns later, which is most
  of the hold gap above.

The clock stage printed a macro clock advance of 1.66 to 2.20 ns where the routed tree
has 0.85 to 1.38 ns (on the stock tree of ``runs/clock_structure.rst``, 1.28 to
1.47 ns against 0.13 to 0.60 ns). ``flow/cts.tcl`` sets a latency of -0.5 ns on the
macro clock pins as the tree builder's target and left it in place after the tree.
The timer then takes -0.5 ns as the early arrival at those pins and the propagated
1.03 ns as the late one, and the advance is measured on the mean of the two::

  before unset_clock_latency:  (clk ^) r -0.50:1.03
  after:                       (clk ^) r  0.93:1.03

The same early arrival also made every setup check into the macros about 1.4 ns
pessimistic in the repair after the tree.

Fixes
-----

``flow/parasitics.tcl`` holds the corner scales and is sourced by every stage that
times on wires. ``read_extracted_parasitics`` restores the LEF's cut resistances,
extracts once at nominal, writes ``FILE.spef`` and a copy for each corner whose
capacitance unit carries the scale (``FILE_slow.spef`` and ``FILE_fast.spef``), and
reads each copy for the scenes of that corner, as the sign-off does. The ECO stage,
the finish and the correlation use it, and read the constraints again afterwards, so
that the port budgets count from registers picked on extracted wires.
``make clock-report`` reads the scaled copies of the stage's SPEF. For the estimates
of the clock stage, the global route and the placement timing report,
``set_estimate_rc`` sets the platform's layer and signal wire values again for each
corner with its capacitance scale. ``flow/cts.tcl`` now drops the latency on the macro
clock pins once the tree is built.

The ruled clock nets could not be given their own values in the estimates. Measured
on the routed tc-3 design with the sign-off's extraction, the 1,830 ruled nets
(280 mm) have 2.15 ohm and 0.143 fF per um at nominal, against 1.09 ohm and 0.175 fF
per um for the mean of the Metal3 and Metal4 layer values. The clock stage estimates
clock nets from the values of their layers and ignores ``set_wire_rc -clock``: in a
session on ``8_cts.odb``, four times the clock wire values left a register's clock
arrival at 2.2249 ns, while three times the Metal4 values moved it to 3.7001 ns. tc-3
ran with clock wire values worked out from the LEF (half the resistance, and the area
capacitance doubled), tc-4 once with the measured values and once without any, and
all three ended with the same DEF. The lines were left out.

Runs
----

* tc-1: so-7's layout (``build/flow`` of commit 69e8cf0) timed with the 1.0 flow's
  extraction, against so-7's sign-off.
* tc-2: the same layout timed with ``flow/parasitics.tcl`` and the constraints read
  again, against so-7's sign-off.
* tc-3: ``make FLOW_DIR=build/tc3 THREADS=3 final`` from a copy of the 1.0 build, so
  that the clock stage and everything after it ran with the changes and ECO margins of
  0.04 ns, then ``signoff run --only slack`` on it (about 4 min for the flow from the
  clock stage with 3 threads, 266 s for the slack item).
* tc-4: the same with the files as they now stand (and once with the measured clock
  wire values). Its final DEF is equal to tc-3's, and ``make timing-correlation`` on
  it against tc-3's sign-off gave the same table.

Flow slack minus sign-off slack over the union of each side's worst 100 endpoints
(ns). A positive difference means the flow reads the endpoint better than the sign-off.

=====  ======  ======  =========  ==========  ==========  ==========  ==========
Run    Mode    Check   Endpoints  Flow worst  Sign-off    Most        Mean
                                              worst       optimistic
=====  ======  ======  =========  ==========  ==========  ==========  ==========
tc-1   func    setup   126        +0.383      +0.299      +0.350      +0.095
tc-1   bist    setup   131        +0.383      +0.299      +0.297      +0.053
tc-1   shift   setup   100        +0.771      +0.946      +0.281      +0.017
tc-1   func    hold    151        +0.105      +0.066      +0.240      +0.027
tc-1   bist    hold    151        +0.105      +0.066      +0.240      +0.027
tc-1   shift   hold    151        +0.105      +0.066      +0.240      +0.027
tc-2   func    setup   125        +0.288      +0.299      +0.035      -0.040
tc-2   bist    setup   145        +0.288      +0.299      +0.035      -0.118
tc-2   shift   setup   100        +0.903      +0.946      +0.005      -0.010
tc-2   func    hold    117        +0.081      +0.066      +0.034      +0.005
tc-2   bist    hold    117        +0.081      +0.066      +0.034      +0.005
tc-2   shift   hold    117        +0.081      +0.066      +0.034      +0.005
tc-3   func    setup   116        +0.531      +0.600      +0.023      -0.066
tc-3   bist    setup   133        +0.410      +0.416      +0.023      -0.140
tc-3   shift   setup   100        +1.099      +1.119      +0.002      -0.009
tc-3   func    hold    114        +0.071      +0.055      +0.030      +0.010
tc-3   bist    hold    115        +0.071      +0.055      +0.030      +0.009
tc-3   shift   hold    114        +0.071      +0.055      +0.030      +0.010
=====  ======  ======  =========  ==========  ==========  ==========  ==========

The largest optimism left is at the read-word registers behind the macros for setup
and at inputs and event-controller registers for hold::

  tc-2 func setup u_bank[5].read_word[9]$_DFF_P_/D   flow +0.928  sign-off +0.893  +0.035
  tc-2 func hold  u_event_ctrl.in_bx[2]$_DFF_PP0_/D  flow +0.099  sign-off +0.066  +0.034
  tc-3 func setup u_bank[7].read_word[1]$_DFF_P_/D   flow +0.998  sign-off +0.975  +0.023
  tc-3 func hold  u_event_ctrl.burn_due$_DFF_PP0_/D  flow +0.125  sign-off +0.095  +0.030

The hold difference at the inputs remains because the flow times both corners in one
session and picks one reference register for both, while the sign-off picks one for
each corner.

Clock branches
--------------

Median register arrival below each branch net of ``clk`` at the slow corner (ns), as
the clock stage prints it on its estimates and as measured on the routed design with
the extraction of each run. The macro clock advance is over the mean arrival at the
registers of the macro's own bank.

=================  ==========  ==========  ==========  ==========
Branch             tc-1 clock  tc-1        tc-3 clock  tc-3
                   stage       routed      stage       routed
=================  ==========  ==========  ==========  ==========
clk_channel_1_2    2.071       1.840       2.068       1.902
clk_channel_2_2    2.143       1.922       2.070       1.905
clk_channel_3_2    2.565       2.387       2.305       2.150
clk_channel_4_2    2.231       2.001       2.096       1.933
clk_east_1_2       2.224       1.985       2.412       2.260
clk_east_2_2       2.256       2.031       2.275       2.111
clk_east_3_2       2.641       2.356       2.627       2.440
clk_east_4_2       2.475       2.218       2.527       2.343
clk_south_3        2.167       1.934       2.148       2.000
clk_west_1_2       2.055       1.786       2.049       1.845
clk_west_2_2       2.449       2.188       2.135       1.952
clk_west_3_2       2.406       2.193       2.374       2.216
clk_west_4_2       2.577       2.311       2.512       2.331
Macro advance,     1.656 to    0.847 to    0.788 to    0.833 to
slow               2.204       1.378       1.327       1.380
Macro advance,     -           0.365 to    -           0.355 to
fast                           0.604                   0.595
=================  ==========  ==========  ==========  ==========

The routed macro advance is that of ``make clock-report``, which agrees with the flow
side of the correlation to the picosecond. The clock stage's advance now lies within
0.06 ns of the routed one. Its branch arrivals stay 0.15 to 0.20 ns late, because the
layer values put 22% more capacitance on the ruled nets than they have. The branches
move together, so the skew between them is read to within 0.06 ns.

The layout
----------

With the flow timing as the sign-off does, the layout of tc-3 needed no setup or hold
repair in the ECO stage. At the slow corner the flow now sees two capacitance misses,
which the ECO stage repaired (12 cells added, 7 resized). In cl-2 the sign-off had
found such a miss (``A_DOUT[24]`` of bank 9) that the flow's extraction did not see.
Without the pessimistic setup into the macros, the repair after the tree put no hold
cells at the macro inputs (126 before)::

  eco before, bist_slow: worst setup 0.410 ns, total negative 0.000 ns, worst hold 0.286 ns
  eco before: 0 slew, 2 capacitance and 0 fanout violations
  eco: slew and capacitance: 12 cells added, 7 resized, 0 moved, 0 removed
  eco: setup: worst slack 0.410 ns, not repaired
  eco: hold: worst slack 0.071 ns, not repaired
  PASS  slack        57 of 57 items passed, 266 s
  figures: period_ns=7.142 setup_slack_ns=0.41609 hold_slack_ns=0.055241

==========================================  ====================  ====================
Figure                                      so-7 (69e8cf0)        tc-3
==========================================  ====================  ====================
Sign-off setup, slow, func (ns)             +0.299                +0.600
Sign-off setup, slow, bist (ns)             +0.299                +0.416
Sign-off setup, slow, shift (ns)            +0.946                +1.119
Sign-off hold, fast, every mode (ns)        +0.066                +0.055
ECO repairs, cells added and resized        288 and 81            12 and 7
Hold cells                                  2,421                 1,677
Hold cells at macro inputs, clock stage     126                   0
Global-route overflow (tracks)              1,640                 885
Clock nets above the leaf level             2,045                 1,830
Sign-off clock skew, port skew (ns)         1.149, 0.670          0.944, 0.489
Design area, cells (um2)                    3,119,311             3,075,022
==========================================  ====================  ====================

ECO margins
-----------

Each margin in ``flow/route_settings.tcl`` is the most optimistic difference of its
check in tc-2 and tc-3, rounded up to 10 ps: ``eco_setup_margin`` 0.04 ns (from
+0.035 ns) and ``eco_hold_margin`` 0.04 ns (from +0.034 ns). They were 0.4 and
0.05 ns.

Release 1.1 layout (tc-5)
-------------------------

tc-5 is ``make timing-correlation`` on the release 1.1 layout (commit 38d48a9), against
the slack item of the sign-off run that recorded its figures. The flow reads setup at
most +0.040 ns and hold at most +0.017 ns better than the sign-off, so both ECO
margins of 0.04 ns still cover the difference, and they were left as set from tc-2 and
tc-3. The clock stage now reads every register branch 0.08 to 0.18 ns later than the
routed tree, because the estimates cannot take the ruled nets' own wire values, but
the spread between branches agrees within 0.1 ns, and the macro clock advance at the
slow corner within 0.07 ns::

  mode   check   ends  flow worst  sign-off  difference, least    most    mean
  func   setup    105      +0.100    +0.178             -0.120  +0.038  -0.064
  func   hold     111      +0.040    +0.034             -0.006  +0.017  +0.000
  bist   setup    117      +0.077    +0.178             -0.475  +0.038  -0.127
  bist   hold     111      +0.040    +0.034             -0.006  +0.017  +0.000
  shift  setup    101      +0.674    +0.662             -0.026  +0.040  -0.000
  shift  hold     111      +0.040    +0.034             -0.006  +0.017  +0.000
  timing correlation setup: the flow reads at most +0.040 ns against the sign-off over the worst 100 endpoints of each side
  timing correlation hold: the flow reads at most +0.017 ns against the sign-off over the worst 100 endpoints of each side
  branch            clock stage   routed  difference
  clk_channel_1_east        2.346    2.201      +0.145
  clk_channel_1_west        2.353    2.245      +0.108
  clk_channel_2_east        2.315    2.238      +0.077
  clk_channel_2_west        2.350    2.263      +0.087
  clk_channel_3_east        2.296    2.183      +0.113
  clk_channel_3_west        2.290    2.202      +0.088
  clk_channel_4_east        2.349    2.239      +0.110
  clk_channel_4_west        2.305    2.155      +0.150
  clk_east_1              2.313    2.168      +0.145
  clk_east_2              2.340    2.243      +0.097
  clk_east_3              2.315    2.180      +0.135
  clk_east_4              2.315    2.178      +0.137
  clk_falling             2.329    2.177      +0.152
  clk_south               2.277    2.125      +0.152
  clk_west_1              2.285    2.157      +0.128
  clk_west_2              2.305    2.182      +0.123
  clk_west_3_1            2.307    2.165      +0.142
  clk_west_4_1            2.250    2.074      +0.176
  macro clock advance, slow: clock stage 0.844 to 0.991 ns, clock report 0.911 to 1.064 ns, routed here 0.911 to 1.064 ns
  macro clock advance, fast: clock report 0.387 to 0.457 ns
  timing correlation: 656 endpoint rows in build/flow/correlation/table.tsv


Endpoints near their margins
----------------------------

The worst 100 endpoints of each side say little about the many endpoints that sit
just above a margin, and those are the ones the ECO stage leaves alone when the flow
reads them too well. ``make timing-near-margin`` therefore compares every endpoint
that either side reads within 0.1 ns of its margin or below it, setup at the slow
corner and hold at the fast one, in each mode. The margins are the ECO stage's
0.04 ns, except for shift setup, which is held to 0.06 ns because the flow read shift
endpoints up to 57 ps better than the sign-off on release 1.4 (``runs/eco_1_4.rst``).

The flow side (``flow/near_margin.tcl``) reads ``final.odb`` and ``final.spef`` of
``LAYOUT_DIR`` and writes the scaled SPEF copies into ``build/checks/near_margin``, so
a layout folder that is only read stays as it is. It lists every path end up to 0.5 ns
above the range, so that an endpoint which only the sign-off reads near its margin
still has a flow slack. Listed without that limit on the layout it was first run on,
the flow timed exactly the sign-off's endpoints in every mode and check (42,432 setup
and 42,267 hold pins in the functional mode). ``scripts/near_margin.py`` prints, for
each mode and check, the endpoints compared, how many each side reads in the range,
the mean and the largest flow-minus-sign-off difference, and how many the flow reads
better by more than the margin. Each endpoint that the sign-off reads below zero is
named and fails the check (exit 1). A missing or cut file, an endpoint timed on one
side only, or a sign-off endpoint in the range without a flow slack gives exit 2.

``make timing-near-margin-fails`` runs on the flow side of the last run. It sets the
worst functional hold endpoint of a sign-off copy to -0.010 ns, which must fail and be
the only endpoint named, and it must see a sign-off file without its end line and a
flow file cut short refused::

  timing near margin: FAIL, func hold u_cluster[0].hits[15]$_DFF_PP0_/D: sign-off -0.010 ns, flow +0.056 ns
  timing near margin: FAIL, build/checks/near_margin/fails/cut/timing/func/fast_1p32V_m40C/sta.tsv: no end line, the file is cut short
  timing near margin: FAIL, build/checks/near_margin/fails/flow_cut.tsv: no end line, the file is cut short

``make timing-correlation`` now also refuses a sign-off file without its end line.

Not checked
-----------

* Only the slack, clocks and electrical items of the sign-off ran on tc-3 (all
  passed, the last two in 12 min 27 s with ``--only clocks,electrical``). Its routing,
  DRC, LVS, power and drop checks and the views were not run, and the hand-off views
  in ``views/`` are still those of so-7. The clock wire check on the same DEF (tc-4)
  still fails, with 8 faults on 4 nets and 20.0 um of narrow wire, against 11 faults
  on 6 nets and 32.4 um in so-7.
* The placement stage's repairs (``flow/detail_place.tcl``) still estimate at nominal
  capacitance. The clock stage reads the constraints after the tree before it
  estimates the wires, so its port budgets count from registers picked without wires.
* In the BIST mode the flow reads some bank endpoints up to 0.56 ns worse than the
  sign-off does (``u_bank[14].i_pos[1]`` in tc-2, +0.702 against +1.261 ns), while the
  same endpoint agrees in the functional mode. On its path in tc-3 the flow's BIST
  scene takes 0.869 ns through the NAND4 ``_051427_`` where its functional scene takes
  0.538 ns with the same input slew and load, which points at the choice of a
  state-dependent arc under the BIST mode's case analysis. This was not followed further. It errs on
  the safe side and does not move the margins.
* The global route's estimates read the worst setup of tc-3 as +0.191 ns against
  +0.536 ns after routing, and were not part of the table.
