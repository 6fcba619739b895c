Metal-only ECOs
===============

A metal-only ECO changes the connections or wiring of a few named nets on a
released, routed database and keeps everything else: cells and their places, clock
tree, pins, outline, base layers and the wires of every other net. The released
design's RTL and layout scripts stay as they are, so ``make`` first rebuilds the
released final database in ``build/flow``. Two scripts make such changes.
``eco/metal_eco.tcl`` redraws the wires of named nets, as release 1.2 did, and
``eco/spare_rewire.tcl`` puts spare cells of the base layers into the logic, as
release 1.4 did. Each ECO needs a sign-off configuration of its own with its
``[frozen]`` layers and ``nets_rerouted`` goal.

``make metal-eco`` runs ``eco/metal_eco.tcl`` on ``build/flow/final.odb`` with the
edit list in ``METAL_ECO_LIST`` and writes the ECO's database, DEF, netlist, SPEF
and GDS in ``build/metal_eco`` through the flow's own finish stage. Such an edit
list holds one ``eco_net`` call per net. It gives the net's DEF path statements to
take out, exactly as ``write_def`` prints them without ``NEW``, and the statements
to put in. The script stops when a statement to take out is not in the net's
wiring, and after drawing it writes the net again and compares every path with the
list. An edit list fits only the database that it was written for, and a new one
is run with ``make metal-eco METAL_ECO_LIST=FILE``.

Release 1.3 is a new layout, and its own flow keeps the clock wire rule on every
clock net above the leaf level, so it needed no metal-only ECO.
``eco/release_1_2.tcl`` fits release 1.1's database only, and commit d3dceb6
rebuilds release 1.2 with it. ``make signoff`` does not run ``make metal-eco``.
Release 1.4 was a spare rewire on release 1.3's database. Release 1.5 is a new
layout of the base layers, and ``make signoff`` judges the flow's own layout in
``build/flow`` with ``signoff/olenek_rf.toml``. The edit lists and patches here stay
as the record of the releases that used them, and each of those releases builds
from its own commit.

Release 1.2
-----------

``eco/release_1_2.tcl`` moves one Metal3 jog of the pclk branch net
``clknet_0_pclk_branch_1``. In release 1.1 the net runs east on Metal3 at
y = 668.64 um, steps down at x = 548.64 um to y = 667.80 um and goes on east to its
Metal4 via at x = 555.84 um. The step passes the VSS rail stack under the TopMetal1
strap at x = 550.76 um, whose Metal3 landing covers x = 549.225 to 552.295 um and
y = 668.915 to 669.205 um. At double width (0.4 um) the corner of the step came within
0.385 um of the landing, below the doubled spacing of 0.42 um, so the router drew the
last 0.025 um of the upper wire and 0.09 um of the step at the default 0.2 um width
(``TAPER`` in the DEF). These are the two segments that the clock wire check failed on.

The step now lies at x = 548.52 um. Its wires are 0.505 um from the landing, and
0.495 um from the Metal3 pad of another net's via at (547.68, 667.38) um, which sets
how far west the step can go. Both vias of the net at the step's ends stay where they
were, so only Metal3 changes, and the sign-off configuration freezes every other
routing and cut layer.

Before and after, as the DEF gives the net's Metal3 paths at the step:

::

    release 1.1                                   release 1.2
    Metal3 ( 486720 668640 ) ( 548615 * )         Metal3 ( 486720 668640 ) ( 548520 * )
    Metal3 TAPER ( 548615 668640 ) ( 548640 * )   Metal3 ( 548520 667800 ) ( * 668640 )
    Metal3 TAPER ( 548640 668550 ) ( * 668640 )   Metal3 ( 548520 667800 ) ( 555840 * )
    Metal3 ( 548640 667800 ) ( * 668550 )
    Metal3 ( 548640 667800 ) ( 555840 * )

Spare rewire trial
------------------

A change of function on release 1.3 is made with the spare cells in the base layers
(the specification's section Metal-only changes). ``eco/spare_rewire.tcl`` makes
such a change on the routed database in ``ECO_START``. It frees and connects spare
pins as the edit list in ``ECO_LIST`` says, routes only the nets that the edits
touch with every cell locked, and writes ``11_eco.odb`` in ``ECO_DIR``. The spare
cells and their tie nets are held from every repair, and a held pin cannot be
connected, so the script releases each one for its edit and holds it again
afterwards.

A net that gains a pin keeps its wires, and the router only adds the branch to the
new pin and trims the branch to a pin that left. A net that only loses pins, such
as a tie net, is routed anew.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edit
     - Effect
   * - ``eco_free INST PIN``
     - takes the pin off its net, for example a spare input off its tie
   * - ``eco_connect INST PIN NET``
     - puts a free input pin on the named net
   * - ``eco_connect INST PIN INST/PIN``
     - puts a free input pin on the net of that pin. An output pin on no net (an
       open spare output) gets a new net named after it, so
       ``spare_pairing_0_nand2_1_0/Y`` gives ``spare_pairing_0_nand2_1_0_y``

The edits run in list order, and a pin must be freed earlier in the list than it
is connected. Instance names are written without the escapes that the netlist puts
before brackets, and a name with brackets or ``$`` goes in braces
(``{u_pairing.fields[9]$_DFF_PP0_/Q}``). The script stops without writing
``11_eco.odb`` when:

* the list is empty, or names an instance or pin that does not exist,
* ``eco_free`` names a pin that is on no net,
* ``eco_connect`` names a pin that is still on a net or is not an input, a source
  pin on no net that is not an output, or a new net whose name is taken,
* a touched net ends with other than exactly one driver (a cell output or an
  input port),
* detailed routing leaves a violation, or the antenna check finds one. An antenna
  fault on a new net can be mended by putting the cluster's ``antennanp`` on it
  in the list,
* any cell is added, removed, resized or moved, or a net outside the list gains
  or loses a pin,
* a touched net with more than one pin is left without wires.

A result refused after routing is written to ``11_eco_refused.odb`` so that we can
see what the router did. The router may also move a net outside the list to clear
a short with a new wire. That changes no connection, so the script only names the
net and the box in which its wires changed, and the sign-off counts it against the
ECO's ``nets_rerouted`` goal.

``eco/trial_1_3.tcl`` is a trial list on release 1.3. It wires the first nand2 of
the pairing unit's first cluster between two pairing registers, with its output on
D of the cluster's first spare flop. Its comment gives the edits that would put
the cluster's delay cell in front of D if hold missed. ``eco/spare_timing.tcl``
then times that D pin on the trial's extracted wires. Hold at the fast corner, in
func and bist, must keep the ECO's hold margin (``eco_hold_margin`` in
``flow/route_settings.tcl``), and setup at the slow corner must not fail. The
results of run tr-1 are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Runs
   * - ``make trial-rewire``
     - ``eco/spare_rewire.tcl`` with ``TRIAL_LIST`` (default
       ``eco/trial_1_3.tcl``) on ``build/flow/final.odb``, the finish stage and
       the GDS merge into ``build/trial``, and ``eco/spare_timing.tcl`` on
       ``TRIAL_PIN`` (default ``spare_pairing_0_sdfrbpq_1_0/D``)
   * - ``make trial-signoff``
     - ``make trial-rewire``, then the sign-off command on
       ``signoff/olenek_rf_trial.toml`` with the frozen, routing, antenna, DRC,
       bench, placement and goal checks only, into ``build/signoff_trial``

``signoff/olenek_rf_trial.toml`` freezes ports, clock tree, placement, base layers,
pins, pin order and outline against ``build/flow/final.def``, and holds cells
added, removed, resized and moved at 0 and rerouted nets at 5 or fewer (the two Q
nets, the two tie nets and the nand's output).

The trial is not released. Its netlist has connections that the synthesized
netlist and the RTL lack, so equivalence and the RTL checks would fail by design
and are not run. ``make signoff`` does not run the trial, and ``make clean``
removes ``build/trial``.

Release 1.4
-----------

Release 1.4 makes the error counters 1 to 7 saturate with 21 spare gates of the
counters' three clusters (the specification's section Metal-only changes gives the
gates and nets, and the interface's section Counters the function). In release 1.4,
``rtl/``, the model, the case generator and the frozen flow scripts stayed as
release 1.3 has them, so that ``make`` still rebuilt release 1.3's database, and the
change to each lived in a patch here.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Patch
     - Change
   * - ``saturation_rtl.patch``
     - ``rtl/olenek_counters.sv``: the clock gate of counters 1 to 7 is not
       enabled for an increment that would carry out of bit 15
   * - ``saturation_model.patch``
     - ``model/olenek_model.py``: ``counter_step`` and ``counter_saturated``, and
       the clusters that fall out of range in one cycle counted as one ``RANGE``
       increment
   * - ``saturation_cases.patch``
     - ``model/gen_cases.py``: the case ``range_saturate``, in which ``RANGE``
       stops at 65,530 after 820 events

The RTL patch is the enable of counters 1 to 7 and nothing else:

::

    --- a/rtl/olenek_counters.sv
    +++ b/rtl/olenek_counters.sv
    @@ -45,10 +45,17 @@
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

Release 1.4 builds from its commit e3cf5d5 (``git checkout e3cf5d5``, then ``make
counters-eco`` for the layout or ``make signoff`` for the whole sign-off). There,
``make patched`` copies ``rtl/``, ``model/`` and ``tests/cases`` into
``build/release_1_4``, applies the three patches and regenerates every case, each
committed case coming out unchanged under the patched model, and writes a
``design.json`` that names the patched RTL and model. ``make patched-synth``
synthesizes the patched RTL with the frozen synthesis script, and that netlist is
the equivalence reference of the ECO's sign-off (``files.synth``). The edit list
``release_1_4.tcl`` holds 84 edits, and its header gives the three gate forms.
``make counters-eco`` runs ``eco/spare_rewire.tcl`` with it on
``build/flow/final.odb`` into ``build/eco``, then the finish stage with the patched
netlist and the GDS merge, which gives the released layout of 1.4.

A first version of the rewire took the wires off every touched net and routed it
whole. The long enables then found new tracks across the die, and in its repair the
router moved 3 to 4 other nets, which the ECO's goals do not allow, because
``nets_rerouted`` counts only the touched nets. The rewire now keeps the wires of
nets that gain a pin, so the router redraws only their ends, and no other net
moves. One spare is left out for the same reason. The and2 of cluster
``counters_2`` has its output pin under a Metal2 wire of a scan-enable net, and
wiring it made the router move that net once. ``RANGE`` therefore takes the a21oi
form there and leaves the and2 free.

At that commit the ECO's own configuration, ``signoff/olenek_rf_eco.toml``, judges
the layout in ``build/eco`` with the patched design and its synthesized netlist. Its
``[frozen]`` table keeps ports, clock tree, placement, base layers, pins, pin order
and outline against release 1.3's ``build/flow/final.def``. Its goals hold cells
added, removed, resized and moved at 0, and rerouted nets at 50 or fewer, which are
the nets that the list touches: the D15 and Q15 nets and the old enables (21), the
gates' new outputs (21) and the tie nets that lose pins (8). The case
``range_saturate`` runs there as an extra bench, because the bench already has its
twelve runs.

Release 1.5
-----------

Release 1.5 is a new layout of the base layers, so the three patches are folded into
``rtl/``, ``model/olenek_model.py`` and ``model/gen_cases.py``, and
``tests/cases/range_saturate.stim`` and ``.exp`` are committed with the other cases.
The specification's section Freeze gives the RTL change against the frozen commit.
The edit list ``release_1_4.tcl`` fits only release 1.3's database, so the ECO is
not run on the new base, and the Makefile no longer has ``patched``,
``patched-synth`` or ``counters-eco``. The files here stay as the record of release
1.4, and ``saturation_rtl.patch`` also gives the bad input of the saturation runs:
``make wrapping`` takes it back on a copy of ``rtl/`` in ``build/wrapping/rtl``, in
which counters 1 to 7 wrap again, and ``make wrapping-synth`` synthesizes that copy
with the design's synthesis script into ``build/wrapping/synth``
(``tests/saturation/README.rst``).

Two checks of release 1.4 carry on, on the flow's layout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``make enable-timing``
     - ``eco/spare_timing.tcl`` on the seven enable pins of the counters' clock
       gates, ``RANGE`` and ``PARITY`` first. Hold at the fast corner and setup at
       the slow corner, in func and bist, must keep the margins of the flow's ECO
       stage (``eco_hold_margin`` and ``eco_setup_margin``, 0.04 ns each)
   * - ``make enable-timing-fails``
     - the same with a setup margin of one clock period (7.142 ns), which all 14
       setup checks must miss
   * - ``make spares``
     - the spare report on ``build/flow/final.def`` (``build/checks/spares.txt``).
       The layout uses no spare, so no edit list is given and every spare is held
       to the rules of a free one. A later metal-only change names its lists in
       ``SPARE_EDIT_LISTS``
   * - ``make spares-fails``
     - the report on four spoiled copies of the layout, which it must fail. For a
       spare in use that no list names, it wires one spare input off its tie onto
       the Q net of the nearest register

For the enable timing the script reads the layout in ``FLOW_DIR`` and writes the
scaled SPEF copies that it reads into ``WORK_DIR``, a folder under ``build/checks``,
and removes them afterwards. It can therefore time a layout folder that is only
read, for example with ``make enable-timing LAYOUT_DIR=DIR``.
