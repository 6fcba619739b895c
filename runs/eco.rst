ECO stage on the routed database
================================

``flow/eco.tcl`` is the stage between detailed routing and the finish. It reads
``10_route.odb``, extracts the wires with the platform's ``IHP_rcx_patterns.rules``,
and times the functional, BIST and shift modes at the slow and fast corners. The
hand edits of ``flow/eco_edits.tcl`` are made first. Then the slew, capacitance and
fanout repair, the setup repair and the hold repair each run only where something
misses its margin (``eco_setup_margin`` and ``eco_hold_margin`` in
``flow/route_settings.tcl``, both 0). The new and changed cells are legalized with
every other placed cell locked, the wires of each net whose pins changed or moved are
destroyed, and the incremental global route and the detailed route wire them again.
The stage then checks antennas, fills, connects the supplies and writes
``11_eco.odb``, which ``flow/finish.tcl`` reads.

Each repair runs only on a miss because the repairs also pad ends and nets that
meet their limits. In a first run on the clean baseline, the slew repair buffered 3
reset nets (8 buffers) that switching neighbours might disturb, and the hold repair
padded 3 endpoints that met hold, the worst of them by 87 ps.

eco-1: the baseline
-------------------

Commit 05c4abe with the new stage not yet committed, on the baseline's routed
database. Nothing
missed, so nothing was changed and the database was only filled. The whole stage
took 25 s.

::

    eco before, fast: worst setup 2.391 ns, total negative 0.000 ns, worst hold 0.087 ns
    eco before: 0 slew, 0 capacitance and 0 fanout violations
    eco: setup: worst slack 0.525 ns, not repaired
    eco: hold: worst slack 0.087 ns, not repaired
    eco: nothing to fix, no cell or net changed

The finish stage on ``11_eco.odb`` wrote a netlist equal byte for byte to the one
written from ``10_route.odb`` before, with the same 158,820 fill cells, and read the
same slack (+0.525 ns setup at slow, +0.087 ns hold at fast, +0.087 ns hold in
shift).

eco-2 to eco-4: trials that change the layout
---------------------------------------------

These trials ran with edit lists of their own, in separate build folders, and
are not part of the committed flow.

eco-2 raised the hold margin to 0.10 ns and resized ``rebuffer11479``, on the
worst setup path, from ``sg13g2_buf_2`` to ``sg13g2_buf_8``. The hold repair found 14
endpoints under the margin and added 1,573 delay cells, because it also pads the ends
that meet the margin narrowly. No routed cell moved. 2,742 nets were routed again,
the router started from 594 markers and ended with none, and the stage took 45 s.
eco-3 made only the resize. The cell moved 11.3 um to a legal place, two nets
were routed again, and the stage took 28 s. eco-4 rerouted the clock net
``clknet_3_0__f_net14075``, which carries the double-width rule. It routed clean in
26 s, and the clock wire check found the same 122 faults on the same 64 nets as on
the baseline, none of them on that net.

=========  ==========================  =========  =========  =========  =========  =======
Run        Edits                       Setup      Hold       Cells      Router     Time
                                       (slow)     (fast)     added      markers
=========  ==========================  =========  =========  =========  =========  =======
baseline   none (``10_route.odb``)     +0.525     +0.087     -          0          -
eco-1      none                        +0.525     +0.087     0          -          25 s
eco-2      hold margin 0.10, 1 resize  +0.525     +0.134     1,573      0          45 s
eco-3      1 resize                    +0.525     +0.087     0          0          28 s
eco-4      1 clock net rerouted        +0.525     +0.087     0          0          26 s
=========  ==========================  =========  =========  =========  =========  =======

eco-2 was also run through the sign-off command's placement, routing, antenna,
parasitics, electrical and slack checks. All passed (13 minutes on two threads).
Sign-off read +0.532 ns of setup, as in so-6, and +0.056 ns of hold at the fast
corner in every mode, against +0.028 ns in so-6.

What was not checked
--------------------

The trials were not taken through DRC, LVS or the drop analysis, and the baseline
ECO was not run through sign-off again, since its netlist and slack are those of
so-6. The flow reads 59 ps more hold at the fast corner than sign-off does (0.087
against 0.028 ns), so a hold margin of 0 in the stage does not ensure that sign-off
passes. No ECO has yet met the router stopping on a pin without an access point
(DRT-1231), which the stage does not handle.
