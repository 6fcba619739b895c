=========================
Olenek-RF design review
=========================

Each row is a fault shown by working a concrete case through the plan. R1 to R10
came from the first review of the plan, and C1 to C5 from a second reading of
it. Every fix is now part of the Olenek-RF specification, and each row names the
testbench run (``+test=NAME``) or implementation run that covers it. The
testbench checks every trigger word and register read of a run against the
reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back events. The scan of E holds port A in cycles 30 to 45 and
       its refresh in 46, while the last chunks of E+1 reach the banks. With
       updates on port A only, E+1 keeps 13 read slots per bank before its
       deadline instead of 22, and 20 updates at one bank lose 7.
     - serious
     - During a scan, updates read on port B in scan words 2, 3, 6, 7, 10, 11,
       14 and 15 and write in the others, and each bank refreshes in port A
       cycles that no update can use until eight credits wait, which only a
       bank that is busy in every event reaches. From cycle 4 E+1 keeps 20
       slots in a bank (14 on port A, 6 on port B), so 20 last-chunk updates
       lose nothing and 21 lose one per view.
     - ``review`` (20 and then 24 last-chunk updates in one bank, the second
       with a rejection flush in the cycle of the deadline flush),
       ``workload`` (no drop in 40 events, as in the model's 1,200)
   * - R2
     - Eight clusters in E's last word and eight in E+1's first word. With an
       8-entry cluster queue, seven of E+1's kept clusters are lost without a
       flag.
     - serious
     - 16 entries per cluster queue, which peaks at 15. Entries still queued at
       the deadline are dropped and flagged.
     - ``review``, on all five planes of both views
   * - R3
     - Eight straight tracks at strips 496 to 510 in all five planes. Every
       plane's queue holds banks 4, 4, 5, 5, 6, 6, 7, 7 and all heads want bank
       4 at once. With one enqueue per bank per cycle, grants run to cycle 31
       and 8 of 40 updates miss the deadline in an isolated event.
     - serious
     - One queue per plane at each bank, so all five planes enqueue in the same
       cycle and every wait is at the bank. ``QDEPTH`` of 6 from the reference
       model's queue study.
     - ``review`` (the same eight tracks, alone and back to back, no drop),
       ``workload``
   * - R4
     - ``hit_eoe`` at cycles 0 and 10 puts two scans on port A at once. A
       ``hit_eoe`` held for 17 cycles lets event E+16 rewrite E's slot before E
       is scanned, and E loses its roads with no flag.
     - serious
     - Only a 32-word frame is accepted, so accepted events are 32 or more
       cycles apart. Any other frame writes no bank after rejection and gets an
       error word at cycle 64.
     - ``review`` (short frame, long frames of 40 and of 33 words, ``hit_eoe``
       on 17 cycles with and without valid lanes, two frames 10 cycles apart,
       each with its neighbours checked)
   * - R5
     - A configuration written during traffic and taken at E+1's frame start
       projects E's last chunks with the new offset, and E-1's threshold and
       cuts change part-way.
     - serious
     - A set is bound to an event at its frame start, and every stage uses the
       set of the event it works on.
     - ``review`` (offsets, thresholds and cuts written during back-to-back
       events, each event checked against one set), ``random``
   * - R6
     - A core reset alone after two configuration writes leaves request and
       acknowledge equal, so the core runs on defaults while APB reads back the
       programmed values. After three writes the same reset reloads them. An APB
       reset alone gives either outcome, depending on the acknowledge.
     - serious
     - A reset of either domain clears the handshakes on both sides, and a full
       transfer follows each core initialization and each APB reset. The core
       loads from a copy that the APB reset does not clear.
     - ``reset_core``, ``reset_apb`` (each reset alone in mid-traffic, after an
       even and an odd number of writes, and an access in the first cycle after
       the reset ends)
   * - R7
     - BIST compare in the read cycle. Port B ``DOUT`` at 5.59 ns with derate
       at the slow corner leaves 1.44 ns for the XOR, a 32-input OR gathered
       across 660 um and the sticky bit, which need about 1.8 ns. Slack is about
       -0.4 ns.
     - serious
     - Both ports' read data pass the read-word register and are compared one
       cycle later.
     - placed timing of the bist mode at the slow corner (compare path
       +3.1 ns), ``mbist``
   * - R8
     - The 0.5 ns macro clock advance alone misses SRAM hold. A register-driven
       ``B_DIN`` tag bit arrives 0.5 + 0.39 ns after the macro clock against
       1.04 + 0.05 ns of hold at the slow corner (-0.24 ns), and about -0.02 ns
       at the fast corner. About 560 pins are affected.
     - minor
     - Address, enable, tag and BIST collar outputs launch from falling-edge
       registers. The advance stays for the merge-fed data pins only, and hold
       cells at macro inputs are budgeted at 1,000.
     - hold at the slow and fast corners after the clock tree, with the count
       of hold cells at macro inputs. In run so-4 the tree advances the macro
       clocks by 1.28 to 1.49 ns at the slow corner, the macro inputs keep
       +0.17 ns of hold at the fast corner with 474 hold cells in front of them
       (of 2,003 in all), and the block's worst hold is +0.028 ns.
   * - R9
     - Eight tracks give eight pairs after pruning, and 8 in a 3-bit count
       reads 0. At a road depth of 12 the count reaches 12.
     - minor
     - A 4-bit pair count that saturates at 15, and no pruning flag, since both
       road counts above one already say it.
     - ``review`` (eight tracks giving eight pairs, and 64 crossings left,
       where the count reads 15)
   * - R10
     - A 2% drop per rail at 1.08 V. At the centre of the macro array the two
       rails add to 43 mV, so the SRAMs see 1.037 V, below their 1.08 V slow
       corner.
     - minor
     - The slow corner's 1.08 V is taken at the taps, as the integration notes
       state, the drop is reported at each macro's pins, and the grid aims at
       1% per rail there.
     - the drop analysis with ``make drop-report``, per macro and per tap. In
       run so-4 the worst macro pin drops 3.5 mV on VSS at the workload's
       power, 4.4 mV at 1.25 times, against the aim of 10.8 mV.
   * - C1
     - After a core reset in mid-traffic the block becomes ready at word 12 of
       a frame, starts a frame there and sends its clusters to the banks under
       number 0 before the short ``hit_eoe`` arrives. The rejected frame took no
       number, so the next good event is number 0 too and reads the leftover
       masks as its own, giving false roads with no flag.
     - serious
     - A frame rejected with four or more words burns its number. Its entries
       are removed at rejection, and each burned number adds a refresh credit.
     - ``frames`` (a frame joined at word 12 after a core reset, with hits that
       reach the banks before its rejection, and the good events after it)
   * - C2
     - Two tracks at (200, 200) and (300, 300) give the same road lists as
       tracks at (200, 300) and (300, 200). The plan said ghosts are pruned but
       not which, so the RTL and the model could disagree on the count and the
       pairs, and with eight roads per view up to 64 crossings overflow a 4-bit
       count.
     - serious
     - A crossing is removed only if each of its roads has another crossing that
       is some road's only one. Pairs are reported in ascending u, then v, and
       the count saturates at 15.
     - ``frames`` (the two-track case and its mirror, three roads per view with
       and without unique crossings), ``random``
   * - C3
     - Configuration programmed, then ``rst_n`` alone. A frame that starts right
       after the 256-cycle bank initialization binds the core's reset values
       before the configuration transfer arrives, and the whole event runs
       misaligned with no flag.
     - serious
     - The block is ready only after both the initialization and a full
       transfer, or with ``presetn`` asserted, on the reset values.
     - ``frames`` (hits in the first cycle of readiness after a core reset),
       ``reset_core``
   * - C4
     - A bunch crossing with all ten planes empty. No lane is valid, so no
       frame starts, and the ``hit_eoe`` that follows closes a zero-word frame,
       which is rejected with an error and counted as a frame error.
     - serious
     - A ``hit_eoe`` with no frame open is an empty event. It takes no number,
       scan or bank access, and its word has the bx and no error.
     - ``frames`` (empty events alone, after a frame and between frames)
   * - C5
     - BIST between events leaves a checkerboard. A word of 0x55555555 has good
       parity and reads as tag 0x555, so events 21,840 to 21,855 accept masks
       such as 10101, which meet a 3-of-5 majority, and report false roads.
     - serious
     - The 256-word bank initialization runs again whenever ``bist_en`` falls,
       and hit input is ignored until it ends.
     - ``mbist`` and ``frames`` show that the initialization runs after BIST
       and holds off hits, which are ignored and counted. No test can show
       leftover patterns with this controller, because the BIST's last element
       leaves every word at zero, which equals the initialization pattern.

Release 1.1 changes
-------------------

The changes after release 1.0 touch the clock structure, the supply grid under the
clock wires and the flow's timing estimates, so they were reviewed the same way before
their runs. P1 to P5 are the faults found, and P6 and P7 two disagreements in the
hand-off records noted at the same reading.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A clock wire fix aimed at the trunk. In the 1.0 layout 3 of the 11 tapered
       segments lie on the ``clk`` port's route and 8 are Metal3 pieces of gated
       branches 2 to 23 um from their pins, so a drawn trunk of about 73 nets can
       clear 3 at most.
     - serious
     - Start from the layout's segment list (net, layer, distance from the pin,
       nearest fixed shape). Keep clock gates and ruled drivers out of the stack
       columns or cut the stacks' middle landings, and put the port buffer at its
       pin.
     - clock wire check on each attempt (ck-4 to ck-6 in ``runs/clock_wires.rst``),
       with segments, nets, length, overflow, timing, hold cells and clock power
   * - P2
     - Thinner rail stacks under the other reading of the cut limits. The stacks'
       worst EM is 0.044 of the limit read per cut. Read per square micron of cut
       it is about 16 times higher, and fewer stacks raise each cut's current in
       proportion.
     - serious
     - Move or cut landings within the strap rather than remove cuts, give EM stack
       by stack before and after, and cite the section of the kit's process
       specification that gives the per-cut limit.
     - EM per stack on each attempt that touches the grid (``runs/clock_wires.rst``),
       and the supply check's citation
   * - P3
     - Balancing on the clock stage's estimates. The stage printed a macro clock
       advance of 1.28 to 1.47 ns where the routed tree measured 0.13 to 0.60 ns,
       because it estimates ruled nets at default width on other layers.
     - serious
     - Correlate the flow with the sign-off first (extraction scale, ruled nets on
       their layers and width), hold the stage to the advance that the
       read-modify-write needs, and judge on the routed clock report.
     - correlation table of branch arrivals and macro advance, stage against the
       routed clock report (``runs/correlation.rst``)
   * - P4
     - Lifting the early branches to 0.5 ns of skew. The early end is the
       falling-edge registers (from 1.48 ns) and the south strip (median 1.70 ns),
       and moving them later shifts the mean arrival of the port budgets, the BIST
       broadcast's half-cycle paths, the shift chain heads and the falling-edge
       paths into the macros.
     - serious
     - Balance the rising and falling trees together. Record func, bist and shift
       at both corners for each attempt, with those paths named and the hold cells
       by cause, and keep cs-5 in the comparison.
     - clock structure table per attempt, every mode and corner
       (``runs/clock_structure.rst``)
   * - P5
     - A correlation over the flow's worst 100 endpoints misses the paths that the
       flow reads well and the sign-off does not. In cl-2 one path read +0.254 ns in
       the flow and -0.260 ns at sign-off.
     - serious
     - Take the union of each side's worst 100 endpoints, setup at slow and hold at
       fast, in each mode, and set the ECO's setup and hold margins apart, each from
       the worst difference.
     - correlation table (``runs/correlation.rst``) and the ECO margins in
       ``flow/route_settings.tcl``
   * - P6
     - The integration notes say the timing model was written with the mode pins
       free, while ``constraints/views.sdc`` sets them to func.
     - minor
     - Make the notes and the views' constraints agree.
     - ``doc/integration.rst`` and the rebuilt views
   * - P7
     - The reset ports read looser at the top than in the block, by 1.4 to 2.4 ns,
       because the top's bound ignores the clock latency inside the block.
     - minor
     - State the bound the top must meet, and let the model carry it or list the
       port with the exact correction.
     - ``make intake`` on the release views (``runs/intake.rst``)

Release 1.3 changes
-------------------

In release 1.3 the base layers gain spare cells, which let a later change of
function be made in metal only. The plan was reviewed the same way, by working later
metal-only changes, the mode changes and the budgets through it. S1 to S5 are the
faults found, and M1 to M3 smaller points of the same reading. The figures under
Covered by are those of the release layout (run sp-4) and of the trial rewire (run
tr-1).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spares spread by cell area. The banks hold 57% of it, so about 40 of 70
       clusters would land there, about 2 in the pairing unit and 1 in the
       counters. Yet making the eight 16-bit counters saturate needs at least 16
       gates, and a cut change is repeated in 3 bound units or 18 window tests.
     - serious
     - Clusters go first to the units where changes are foreseen, sized for their
       copies (pairing 3, counters 3, APB 2, event control 2, BIST 1), then one to
       each macro's pin edge, and then the channels and strips until every cell
       is within 150 um of one.
     - ``make spares``, its unit table and foreseen changes (52 gates within reach
       of the pairing unit and of the counters against 36 and 16 needed),
       ``runs/spares.rst``
   * - S2
     - Spare flops off the chains, with their reset, scan enable and scan data
       tied. A new flag would need RESET_B on the core reset tree, which is
       buffered to a fanout of 8, SE on ``scan_en`` and a splice into a chain
       across clock branches, where release 1.1 needed 390 hold cells. A
       metal-only change can add neither buffers nor hold cells.
     - serious
     - The spare flops get clock, reset and scan enable like the other registers
       and are stitched by location. Only D is tied, and the flow buffers and
       hold-repairs them as it does every register.
     - scan shift through all nine chains with the 314 spare flops (``make
       scan-shift``, SCAN PASS), chain lengths of 1,847 or 1,848 flops on ``clk``
       and 376 on ``pclk``, and the floorplan-and-scan check (``make
       check-floorplan``)
   * - S3
     - Clusters without a delay cell or an antenna diode. With hold at +0.034 ns
       and 0.165 ns of skew at the fast corner, a single gate driving a spare flop
       that sits on another clock branch can fail hold. An ECO net of 100 to
       300 um can break an antenna rule, and a diode would be a new cell.
     - serious
     - One ``dlygate4sd3_1`` and one ``antennanp`` in every cluster.
     - spare report by type (157 of each), and the hold and antenna figures of
       the trial rewire (+0.205 ns at the fast corner without the delay cell, no
       antenna violation, ``make trial-rewire``, ``runs/trial_rewire.rst``)
   * - S4
     - Every spare flop on ``clk``, while a change of the APB decode is expected.
       A register bit that APB can write must be clocked by ``pclk``. Written
       from ``pclk``, a ``clk`` spare is caught by the crossings check, and moving
       a flop onto a ``pclk`` leaf is a change of the frozen clock tree.
     - serious
     - The two APB clusters have their flops clocked from ``pclk`` leaves and
       reset by the APB reset, and chain 8 takes them.
     - spare report (4 ``pclk`` flops on the APB reset tree), chain 8 in the scan
       shift (376 flops, 4 of them spare), the sign-off's crossings check
   * - S5
     - A reach of 150 um is too long for the bank's one-cycle paths, and no
       spares are planned at the channels' east ends. Two nets of 100 to 150 um
       (23 to 34 fF) driven by _1 cells add about 0.4 ns, while the read-word
       select has 0.178 ns of slack. Banks 9 and 11 have logic at the east end of
       channel C.
     - serious
     - A cluster at the pin edge of every macro, those at the east ends too. The
       specification lists the changes that metal alone cannot make.
     - spare report per macro (16 pin-edge clusters, 22.7 to 58.0 um from their
       macro), the specification's section Metal-only changes
   * - M1
     - Two tie cells per cluster would each hold 16 of the cluster's 32 tied pins,
       past the kit's fanout limit.
     - minor
     - Four tie cells per cluster, each holding at most 8 pins.
     - spare report (628 tie cells, largest load 8 pins)
   * - M2
     - The first estimate put utilization with the spares at 53.9%. Counted with
       the macros, as the floorplan counts it, about 80 clusters give about 53.5%.
     - minor
     - The floorplan check gives utilization with the macros counted, with and
       without the spares.
     - floorplan check (53.0% at the floorplan, 54.0% with the 157 clusters)
   * - M3
     - Overflow from a single placement draw is not a fair measure. Three draws
       with the same settings ran 222, 1,015 and 596 tracks over, and some of it
       lay in the west half of channel C and in the column gap.
     - minor
     - Overflow is judged over three placement draws, with the spares' area
       counted in the channels.
     - global routing of three placement draws of the spare layout
       (``runs/spares.rst``)

Release 1.4 changes
-------------------

Release 1.4 makes the error counters 1 to 7 saturate by a metal-only change on
release 1.3's spares. The plan was reviewed the same way, in ordinary operation, at
the counters' limits and mode changes, and against the spares within reach. C1 to C4
are the faults found and M4 to M6 smaller points of the same reading. These rows
keep the names of that reading, so C1 to C4 here are not the C rows of the first
table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - No test reaches the new function. The locked bench holds at most 16,384
       trigger words and 65,536 stimulus cycles a run, so six of the seven
       counters never get near 65,535. A patch that took the carry into bit 15,
       and so stopped at 32,767, would pass every existing test, equivalence and
       the RTL checks alike.
     - serious
     - Short simulations of our own take every error counter past its limit and
       ``TRIGGERS`` past its wrap, ``RANGE`` from 65,520 with each increment size
       and a snapshot in a refused cycle, against the patched model, at RTL and on
       the ECO's netlist. A generated case saturates ``RANGE`` at the top level.
     - the saturation runs of ``tests/saturation`` (``make saturation`` and
       ``make saturation-gate``, 24 checks), each seen to fail on release 1.3's
       RTL and netlist (``make saturation-fails``, ``make
       saturation-gate-fails``), and the case ``range_saturate`` as the ECO
       configuration's extra bench (820 events with every cluster out of range
       leave ``RANGE`` at 65,530, where a wrapping block reads 64), also on the
       ECO's netlist and failing on release 1.3's (``make range-saturate-gate``,
       ``make range-saturate-gate-fails``)
   * - C2
     - A saturated counter stays saturated until a core reset. ``DROPPED``
       reaches 65,535 in one run, the next run's 10,000 drops read as a
       difference of 0, and every later run reads clean.
     - serious
     - The interface gives the reading rule. The counters count from the last
       core reset, a saturated reading means "at least", a difference is not used
       once the later snapshot is saturated, and a core reset re-arms them. A
       clear on snapshot would need a gate at each of the 112 D pins and is not
       provided.
     - the interface's section Counters and the model's ``counter_saturated``.
       Checks 20 to 23 of the saturation runs read a snapshot after saturation,
       clear the counters with a core reset and count again
   * - C3
     - A carry net built from spares does not fit. The six unit counters map
       alike, so an adder carry net is there in all of them or in none, and
       building it takes about 17 gates a counter, about 100 against 52 within
       reach.
     - serious
     - Take the carry out at each counter's own bit-15 flop as Q15 and not D15,
       which needs no adder net, and name the nets from release 1.3's netlist.
     - the edit list ``eco/release_1_4.tcl`` (21 gates against 31 free within
       reach), the spare report's used and free spares (``make spares``, and
       ``make spares-fails`` with an unlisted use), and the sign-off's equiv and
       rtl checks against the resynthesized patched RTL (``files.synth``) in the
       release 1.4 sign-off run (``make signoff``)
   * - C4
     - ``RANGE`` stops below 65,535 and can read like an exact count. With every
       cluster out of range the increments are 10, at 65,530 every increment of 6
       or more is refused, and a reader who tests for 65,535 takes 65,530 as
       exact.
     - moderate
     - The interface, the model and the cases treat ``RANGE`` at 65,526 or more
       as saturated. Clamping to 65,535 would need 16 D-pin gates.
     - the interface's section Counters, ``counter_saturated``, and checks 8 to
       17 of the saturation runs (``RANGE`` from 65,520 with each increment size
       from 1 to 10)
   * - M4
     - The interface's row on a snapshot during an increment does not say what
       happens to a refused increment.
     - minor
     - The row says that a refused increment never shows.
     - the interface's table Requests that meet, and check 18 of the saturation
       runs (snapshots in an added, a refused and a following cycle)
   * - M5
     - A ``nets_rerouted`` goal set from the number of edits. The sign-off
       counts nets, and the trial made 6 edits on 5 nets.
     - minor
     - The goal is the number of nets that the edit list touches, 50 for the 84
       edits.
     - ``signoff/olenek_rf_eco.toml`` and its goals in the release 1.4 sign-off
       run (``make signoff``)
   * - M6
     - A popcount and an adder come before D15 of ``RANGE``, and 16 bank bits from
       across the die before the enable of ``PARITY``, ahead of a clock gate that
       is clocked before its flops.
     - minor
     - Time the ``RANGE`` and ``PARITY`` enables first. Setup at the slow corner
       and hold at the fast corner at each enable pin must keep the ECO stage's
       margins of 0.04 ns, and a cluster's delay cell goes in front where hold
       asks.
     - ``make eco-timing``, one of the own checks of the release 1.4 sign-off run
       (``make signoff``)

Release 1.5 changes
-------------------

Release 1.5 lays out the base layers again to take power out of the peak workload
(the specification's section Power recovery, ``runs/power_1.5.rst``). The plan was
read the same way, at the peak workload, at limits and mode changes, and against the
power, timing, hold-cell and spare budgets. W1 to W5 are the faults found and M7 to
M10 smaller points of the same reading.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Downsizing pulls every path to the repair margin of 0.04 ns, while a later
       metal-only change cannot resize a cell. Release 1.4's change spent 0.47 ns in
       three spare gates and wire, so a cut compare or a counter bit in pairing or
       the counters would miss setup.
     - serious
     - The units where metal-only changes land (pairing, counters, APB registers,
       event control, BIST controller) and every clock gate's enable keep a setup
       reserve of 0.5 ns, repaired at the ECO stage on the extracted wires. The
       downsizing of pr-4 held their input cones and was not kept.
     - ``make unit-reserve`` on the release layout (an own check of ``make
       signoff``, with its failing run at a reserve of one period), the
       specification's table Setup reserve, and the trial rewire on the new layout
   * - W2
     - The sizing margins come from a correlation that sizing invalidates. tc-6 read
       shift setup 57 ps optimistic on endpoints with 0.63 ns of slack or more, and
       sized to the flow's 0.04 ns these would read below zero at sign-off.
     - serious
     - Fixed margins no lower than release 1.4's (0.04 ns, 0.06 ns for shift setup),
       then flow and sign-off compared over every endpoint within 0.1 ns of its
       margin, and any endpoint that the sign-off reads below zero repaired.
     - ``make timing-near-margin`` on the release run's own timing (an own check,
       with its failing run), ``runs/correlation.rst``
   * - W3
     - Power judged at placement or global route cannot be trusted. There is no tree,
       no hold cell and no wire yet, and the flow's own report runs every clock at
       full rate with every gate open (223 mW where the sign-off read 124.5 mW).
     - serious
     - The power of each idea comes only from the sign-off's power check on that
       run's final database. Placement and global route judge timing, hold cells
       and overflow.
     - the runs table of ``runs/power_1.5.rst``, every figure from ``make power``
       and ``make power-breakdown``
   * - W4
     - A mutant per new clock-gate enable cannot be arranged. The sign-off draws its
       own mutants, an enable stuck open changes no output, and one stuck shut
       breaks the function in any run.
     - serious
     - No mutant per gate. Each new gate is shown by its flops' clock-pin duty in
       the workload on the final netlist, against the activity that the same flops
       had in release 1.4.
     - ``make gate-duty`` with ``GATE_DUTY_REFERENCE`` at release 1.4's power run and
       its failing run (``runs/power_1.5.rst``, Clock gates). The coverage report
       counts lines and branches only and has no point on an enable, which the
       record says
   * - W5
     - Refresh accesses look unneeded, and no test reaches a tag repeat. A refresh
       changes nothing until a tag comes round after 32,768 numbers, so a thinned
       refresh would pass every check and leave ghost masks in the field.
     - serious
     - Refresh and initialization accesses count as needed, and any change to a
       bank's access logic needs a short run of our own preloaded near a tag repeat.
     - ``make tag-repeat``, preloaded near a tag repeat, with stale words in
       every bank and with a bank kept busy until a word's tag comes round, every
       trigger word against the model. ``make tag-repeat-fails`` sees it fail
       without the refresh and without the refresh ahead of the updates
   * - M7
     - The branch balance pads every ``clk`` branch to the latest median, so an
       early branch for the hit lanes must be exempted and kept inside the
       port-register window, and the hold-cell causes are placed but not followed.
     - minor
     - The causes were followed (``runs/power_1.5.rst``, Hold cells): 888 hold cells
       end on scan links between clock trees and 387 on the hit lanes. Chains
       grouped by clock gate and the lanes' own branches were tried and not kept.
     - runs pr-7 to pr-11; the hold-cell count stays open at 1,586 (README)
   * - M8
     - The counters' increment wires hardly toggle in the workload, so moving them
       is a matter of timing, not of power.
     - minor
     - No placement change was made for them.
     - the unit table of ``runs/power_1.5.rst`` (counters 0.12 mW)
   * - M9
     - The SRAM's timing model gives no internal power to an enabled port without a
       read or write, so such an access cannot show in the breakdown.
     - minor
     - The breakdown counts reads and writes from the read and write enables.
     - the macro table of ``make power-breakdown``
   * - M10
     - Mutants and coverage are two random draws, so "no lower than release 1.4"
       cannot be held. Once the patches are folded in, the saturation runs need a
       new bad input, and ``range_saturate`` cannot count as a bench run at a
       release.
     - minor
     - The sign-off's bars hold, and a survivor in changed logic gets a better
       test. The failing runs use the wrapping counters (the saturation patch
       reversed on a copy), and ``range_saturate`` is an own gate-level check.
     - the mutants and coverage items of the release run; ``make
       saturation-fails``, ``make saturation-gate-fails`` and ``make
       range-saturate-gate-fails``

Release 1.6 changes
-------------------

Release 1.6 closes release 1.5's function at 160 MHz (the specification's clock
section, ``runs/speed_grade_1.6.rst``). The plan was read against release 1.5's timing
and power records and the macro's timing models, for every path class that the period
touches, for power, drop and electromigration, and at mode changes. G1 to G3 are the
faults found and M11 to M16 smaller points of the same reading. R1 to R3 are the RTL
changes that the release made after the freeze, which were read the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Register paths outside the macros fail at 6.25 ns, and the macro lead, the
       merge placement and sizing reach none of them. On release 1.5 event control
       keeps +0.720 ns, the counters +0.823 and the BIST controller +0.854, which is
       -0.172, -0.069 and -0.038 ns at the new period before any repair.
     - serious
     - A budget report first, release 1.5's layout timed at 6.25 ns by class, and
       the changes planned from it. A layout repaired for 6.25 ns (sg-0) closed
       every class but one by the flow's own repair. The reserved units then got
       the reserve in the ECO stage's repair (sg-4), and three RTL changes, R1 to
       R3, took the last paths under the reserve away.
     - ``make speed-budget`` (``runs/speed_budget_1.5.txt``), the release run's
       setup in every mode, ``make unit-reserve``
   * - G2
     - The clock-gate enables cannot reach the 0.5 ns reserve by repair, and holding
       the reserve from the clock stage on raised the overflow to 5,465 tracks.
     - serious
     - The enables keep their reserve by the ECO stage's repair alone, as in release
       1.5. At 6.25 ns every enable but counter 2's reached it that way, and R2
       removed the carry from that one. No gate was moved and no enable computed a
       cycle early, so every gate's clock duty is release 1.5's.
     - ``make unit-reserve`` on the release layout; the overflow row of the pending
       list
   * - G3
     - A period given to the testbench by plusargs is read twice, and the power run
       would meet an SDC at another period.
     - moderate
     - design.json's ``clk`` period and target are 6.25 ns, and the plusargs stay as
       they are.
     - the bench and power items of the release run
   * - M11
     - The lead that the merge sees is measured at its gated launch flops, 0.2 to
       0.27 ns later than the median register.
     - minor
     - The lead is set from the median of each macro's own banks' registers and
       measured for each macro with the merge slack beside it.
     - ``make macro-lead``; the specification's section Hold and clock skew at the
       macros
   * - M12
     - The falling-edge bound rests on release 1.1's ``bist_read`` path.
     - minor
     - Read again on release 1.5's layout at 6.25 ns: +0.167 ns (bank 7,
       ``bist_read`` to ``B_BIST_MEN``), and on each run of this release.
     - ``runs/speed_budget_1.5.txt``, ``make macro-lead``
   * - M13
     - ``TRIGGERS`` wraps every 13.1 ms at 160 MHz, not 15.0 ms.
     - minor
     - The interface and integration notes give the new figure.
     - doc/interface.rst, Counters
   * - M14
     - The crossing and reset bounds of one core period must say which period.
     - minor
     - The constraints bound them to 6.25 ns, the tighter figure.
     - ``constraints/common.sdc``, ``constraints/core_ports.sdc``; the release
       run's slack and crossings items
   * - M15
     - The core reset's recovery into the falling-edge registers is a half-cycle path
       and was not recorded in release 1.5.
     - minor
     - Put in the budget report as its own class (+0.113 ns on release 1.5 at
       6.25 ns), then moved to a whole cycle by R1.
     - ``runs/speed_budget_1.5.txt``; the release run's slack item
   * - M16
     - The record check needs its figures at the new period.
     - minor
     - A new ``--record`` run before the release run.
     - the record item of the release run
   * - R1
     - The core reset, released on a rising edge, had half a cycle of recovery into
       the BIST controller's falling-edge registers (+0.189 ns in sg-0 against the
       reserve of 0.5 ns).
     - change
     - A falling-edge copy of the core reset, released beside the synchronizer one
       falling edge later, resets those registers. They leave reset while the BIST
       is idle, and test mode drives them from the pin as before.
     - the bench's ``mbist``, ``mbist_fault`` and ``reset_core`` runs at RTL and on
       the final netlist, the four-state run, crossings, scan shift, equivalence
   * - R2
     - Counter 2's clock-gate enable ran through the carry of the 17-bit saturation
       sum behind the late increment from event control (+0.487 ns in sg-4).
     - change
     - An increment of one is refused on an all-ones count, the same function for
       increments of 0 and 1. RANGE keeps the carry.
     - ``make saturation`` and its failing run, ``make range-saturate`` and the
       gate-level runs, the bench's ``numbers`` run, equivalence
   * - R3
     - Event control's frame flags took the cluster finders' truncation reports
       straight across the die (+0.413 ns in sg-4).
     - change
     - The reports are registered on arrival. A frame's first report needs nine
       clusters, its last one comes long before the flags are copied, and a late
       report of a rejected frame loses to the clear of the id's next frame, so
       no trigger word changes.
     - the bench's ``clusters``, ``frames`` and ``random`` runs at RTL and on the
       final netlist, ``make tag-repeat``, equivalence

Release 1.7 changes
-------------------

Release 1.7 adds the narrow derivative, release 1.6's block at 1.2 to 1 with the same
die area (the specification's section Narrow derivative, ``runs/narrow_1.7.rst``). The
plan was read against the locked limits, the sign-off's configuration rules and release
1.6's flow, records and worst paths, for the outline, pins, taps, grid, clock reach, the
path classes whose wires grow, and CI and sign-off time. N1 to N5 are the faults found.
N6 and N7 were found on the first narrow layout, run nr-1. F1 to F6 are faults of
release 1.6's RTL and checks, mended in release 1.7 for both outlines
(``runs/crossing_1.7.rst``, ``runs/refresh_1.7.rst``). L1 is a fault of the flow found
on the first layout of release 1.7's final RTL, run so-20 (``runs/release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The derivative would have been judged with release 1.6's taps and views. The
       design table that both outlines include put the drop sources at 1.6's tap
       centres (VDD at x = 674.08 and 2,062.30 um, north at y = 1,837.77 um), none of
       which lies on a wire of its net on the narrow die. The rebuilt-views items compared only the default
       views, and the intake had 1.6's tap centres and north depth typed in.
     - serious
     - The design table keeps what both outlines share, and each outline has a supply
       table of its own with its sources at the tap centres that its grid stage prints.
       The derivative's views are committed under ``views/narrow``, which its
       rebuilt-views items name. The intake reads the tap
       centres and depths from the abstract that it takes in.
     - the derivative's ir group in so-21 and so-23 (drop and EM at its own sources)
       and its rebuilt-views items (7 of 7); the intake of both outlines' views (rl-21
       and rl-22, rl-25 and rl-26), the derivative's with its taps read from its abstract and its pins in
       its own bands (``runs/release.rst``)
   * - N2
     - The reach of the south strip's units was understated. Seen from the south strip
       the rows move north by up to 215.5 um (row 0), not 110 um, which lengthens the
       BIST broadcast to the collars, the gather of the fail flags and the scan heads.
       Release 1.6's budget report had no class for them.
     - moderate
     - ``make speed-budget BUDGET_AGAINST=build/flow`` times the derivative's layout
       against release 1.6's by class, with event control to the banks, the BIST
       broadcast, the BIST fail gather and the scan heads as classes of their own and
       their worst slack by bank.
     - the budget report of nr-1 (no endpoint below zero); setup in every mode on the
       release run
   * - N3
     - Sign-off time and memory for two outlines were not planned. Release 1.6's
       sign-off run so-19 took 62 min, 42 of them in DRC, and two or three DRC runs at
       once have run this machine out of memory (so-17).
     - moderate
     - ``make signoff`` judges the outlines one after the other, and a ``--release`` run
       goes beside at most one of them.
     - the run times and memory in the release record
   * - N4
     - The plan's grid could not be built. Its 32 pairs at 77.72 um are below the least
       pitch of 80 um that the grid generator accepts for 20 um straps at 20 um spacing,
       and the first narrow run stopped there.
     - minor
     - The grid stage takes the largest pair count whose pitch is accepted, 30 pairs at
       82.90 um on the narrow die and 34 at 81.66 um, unchanged, on the default one.
       The wider pitch leaves 36 columns of rail stacks across each channel, as in
       release 1.6.
     - the grid log of each outline; the stack columns per channel and the overflow by
       region in the derivative's record
   * - N5
     - CI could pass 20 minutes. It ran serially in 15 min 36 s, and the derivative
       adds 2 to 4 min of floorplan and placement and an early sign-off.
     - minor
     - CI runs the derivative's floorplan, placement, floorplan check and early sign-off
       beside the default outline's stages.
     - CI through ``.ci/run`` in a clean clone, with its time in ``runs/release.rst``
   * - N6
     - Rows snapped to the cell row grid one by one, which left back-to-back rows 3 and
       4 of the first narrow floorplan 6.7 um apart instead of 10 um.
     - moderate
     - The lower row of a back-to-back pair moves down by whole cell rows until the gap
       is at least 10 um. Every gap is now 10.45 um on both outlines, and the default
       floorplan does not change.
     - ``make check-floorplan``, which reported the 6.7 um gap
   * - N7
     - On nr-1 the ECO stage left two reserved endpoints under the 0.5 ns reserve: a
       bank 0 clock-gate enable at 0.477 ns from ``u_event_ctrl.flush_valid[1]`` in the
       BIST mode, and ``u_event_ctrl.in_valid[2]`` from ``hit_valid[2]`` at 0.493 ns.
       The reroute after the repair took up to 23 ps from them.
     - moderate
     - The ECO stage repairs the reserved endpoints 40 ps past the reserve, first on
       the narrow layout and from commit 5fd4f26 on both outlines
       (``flow/route_settings.tcl``).
     - ``make unit-reserve`` on the derivative's release layout
   * - F1
     - A configuration write during a core reset or its initialization waited with
       ``pready`` low until the reset had ended and a transfer had been acknowledged,
       and a write already waiting when the reset came waited too. A CPU that
       programs the block while it holds the core in reset hangs if it must also
       release the reset.
     - serious
     - A write waits only while the core is out of reset and a transfer is pending or
       in flight. The APB side sees the core reset through ``core_live`` and clears
       its half of the handshake at a ``pclk`` edge.
     - ``make apb-reset`` (cases ``write_in_reset``, ``write_in_init``,
       ``write_waiting_at_reset``), failing on release 1.6 (``make apb-reset-fails``)
   * - F2
     - A read of ``SNAP`` during a core reset or initialization completed with
       ``pslverr``.
     - minor
     - Only a write of ``SNAP`` is a core-state access.
     - ``make apb-reset`` (case ``snap_read``), failing on release 1.6
   * - F3
     - A bank that is never idle never refreshed, so a word written 32,768 numbers
       earlier under the same slot and tag was read as current.
     - serious
     - The refresh goes ahead of the updates once eight credits wait, so every word
       is rewritten in any 271 burned numbers (the specification, Refresh).
     - ``make tag-repeat`` (busy bank through the wrap) and ``make refresh-busy``,
       both failing on release 1.6's bank
   * - F4
     - ``STATUS`` bits 2 and 3 crossed on two synchronizers, so one read could show a
       failing BIST run as done and passed.
     - serious
     - Bit 2 rises two ``pclk`` edges after its synchronizer and bit 3 falls two edges
       after its own, masked by bit 2.
     - ``make cdc-status`` (skews of up to two ``pclk`` periods), failing on release 1.6
       (``make cdc-status-fails``)
   * - F5
     - The reset crossing entry had no target list and waived paths into registers
       that ``presetn`` alone resets from state that a core reset cleared
       asynchronously: a ``COUNT`` read, the state decode and ``pslverr``, and the
       configuration clock gate's enable when ``presetn`` fell.
     - serious
     - Each side of the crossing is reset by its own domain alone and sees the other
       reset through a synchronizer. The snapshot has no reset and reads through
       ``snap_valid``, ``snap_take`` is a register, the request toggles one edge after
       the copy, and the entry names the reset capture's flops as its targets.
     - the crossings item of the release run; the saturation runs (24 checks) and the
       benches of F1 and F4
   * - F6
     - CI ran no coverage check.
     - minor
     - ``make function``, which CI runs, takes the sign-off's coverage group.
     - CI through ``.ci/run``
   * - L1
     - The reserve of the clock-gate enables, a setup uncertainty 0.5 ns larger than
       the clock's at each gate's clock pin, held for the gate's output and every
       register behind it as well, since a pin's uncertainty holds for the clock
       network behind it. The repairs at global route and at the ECO stage aimed at
       0.5 ns of reserve on 169 ends where 19 needed it, stalled on bank 1's macro
       read paths, and left two enables of banks 9 and 10 at 0.473 and 0.483 ns on
       so-20. The resizing, overflow and hold cells that the enables' reserve cost
       at the clock stage and global route in releases 1.5 and 1.6 (runs pr-4 to
       pr-6, sg-11) fit the same cause; those runs were not repeated.
     - serious
     - Each gate's output gets its clock's own uncertainty back while the reserve is
       held (``flow/clock_network.tcl``, commit 5fd4f26). On so-20's routed database
       the ECO repair then finds 19 ends and closes them in one step; both outlines
       laid out again keep every enable over 0.59 ns (0.596 and 0.643 ns), with 573
       and 606 fewer hold cells.
     - ``make unit-reserve`` on both outlines' release layouts (so-22, so-23); runs
       ly-3, ly-3a to ly-3d, ly-4 and nr-7

Release 1.8 changes
-------------------

Release 1.8 mends two faults of release 1.7's crossing, one for each domain's reset
(``runs/crossing_1.8.rst``). Both came from the handshakes running on through the
other domain's reset, which release 1.7 introduced for F5.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F7
     - A core reset of a few ``clk`` cycles, with ``presetn`` held, ended before the
       APB side cleared the requests. With an odd number of transfers since the last
       core reset the core loaded the set from before the resets, ran on it through
       the initialization instead of the reset values, and stayed ready when
       ``presetn`` rose. ``snap_toggle`` at 1 gave a snapshot that nobody asked for.
     - serious
     - After its reset the core acts on no request until it has seen the APB side's
       ``handshake_cleared`` through a synchronizer of its own, and holds both
       acknowledges at their reset values until then.
     - ``make reset-handshake`` (case ``short_core_reset``), failing on release 1.7
       (``make reset-handshake-fails``, 27 of 40 rounds)
   * - F8
     - An APB reset that cut a ``SNAP`` write after its request had toggled left the
       snapshot handshake busy, and a ``COUNT`` read in the first cycle after the
       release read 0. A ``SNAP`` write there toggled the request again before the
       first acknowledge had returned.
     - moderate
     - A ``COUNT`` read or ``SNAP`` write that finds the snapshot handshake busy waits
       in ``SNAPSHOT_HOLD`` until the snapshot has been taken.
     - ``make reset-handshake`` (case ``cut_snap``), failing on release 1.7 (47 of 80
       reads and 7 of 40 writes with the late acknowledge); mutant entry 1.8-98

Release 1.9 changes
-------------------

Release 1.9 mends what F8's fix left open (``runs/snapshot_1.9.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F9
     - After a core reset, an APB reset that cut the first ``SNAP`` write after its
       request had toggled let the core take the snapshot, but the APB side recorded
       a taken snapshot only at the end of ``SNAP_WAIT``, which the APB reset left.
       ``snap_valid`` stayed 0, and ``COUNT`` read 0 until a later ``SNAP`` write,
       also in the access that waited for that snapshot.
     - moderate
     - The APB side sets ``snap_valid`` at the ``pclk`` edge that sees the snapshot's
       acknowledge return (``snap_done``), in any transfer state, and an access
       decided at that edge reads the new snapshot.
     - ``make reset-handshake`` (case ``cut_first_snap``), failing on release 1.8
       (``make reset-handshake-1.8-fails``, 24 of 24 rounds)
