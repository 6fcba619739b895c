Trial rewire of spare cells
===========================

Before a change depends on the spares of release 1.3, one trial shows that a
cluster can be reached in metal only. Run tr-1 (``make trial-signoff``, build
``build/trial``) starts from the flow's final database of commit 21bcee7 plus the
edit list below, whose final DEF (SHA-256 5150a8cf8d1a) equals the one that the
clean checkout of the release commit e765c10 built for so-11. It is not released,
and ``make signoff`` does not run it.

The edit list ``eco/trial_1_3.tcl`` frees both inputs of ``spare_pairing_0_nand2_1_0``
from their tie cell and puts them on the Q nets of two pairing registers beside the
cluster, and puts the nand's output on D of the cluster's first spare flop, freed
from its own tie::

  spare_rewire: spare_pairing_0_nand2_1_0/A on u_pairing.match_valid, 39.5 um from its driver u_pairing.match_valid$_DFF_PP0_/Q
  spare_rewire: spare_pairing_0_nand2_1_0/B on u_pairing.fields\[9\], 6.7 um from its driver u_pairing.fields\[9\]$_DFF_PP0_/Q
  spare_rewire: spare_pairing_0_sdfrbpq_1_0/D on spare_pairing_0_nand2_1_0_y, 7.6 um from its driver spare_pairing_0_nand2_1_0/Y
  spare_rewire: detailed route: 0 violations left
  spare_rewire: 0 antenna violations
  spare_rewire: 0 cells changed, 0 other nets with new pins, 0 other nets rerouted

Five nets were routed: the two Q nets (181.5 and 78.2 um with their other loads),
the two tie nets (12.7 and 30.1 um) and the nand's new output net (7.7 um). On the
trial's extracted wires ``eco/spare_timing.tcl`` times the spare flop's D::

  spare_timing fast, hold: hold slack 0.205 ns at spare_pairing_0_sdfrbpq_1_0/D, from u_pairing.fields[9]$_DFF_PP0_/Q
  spare_timing slow, setup: setup slack 5.822 ns at spare_pairing_0_sdfrbpq_1_0/D, from u_pairing.fields[9]$_DFF_PP0_/Q

Hold keeps more than the ECO stage's 0.04 ns margin, so the cluster's delay cell was
not needed, and no new net broke an antenna rule, so its diode was not needed either.
On the development copy of an earlier spare layout the same edits with the delay cell
in front of D gave +0.450 ns of hold, also clean.

The sign-off command then judged the trial with ``signoff/olenek_rf_trial.toml``,
whose frozen check keeps ports, clock tree, placement, base layers, pins, pin order
and outline against the release layout::

  PASS  frozen       7 of 7 items passed, 228 s
  PASS  routing      6 of 6 items passed, 805 s
  PASS  antenna      1 of 1 items passed, 68 s
  PASS  drc          3 of 3 items passed, 2137 s
  PASS  goals        10 of 10 items passed, 0 s

======================  ======  ========
Trial goal              Limit   Measured
======================  ======  ========
cells added             0       0
cells removed           0       0
cells resized           0       0
cells moved             0       0
nets rerouted           5       5
======================  ======  ========

Every frozen item reads 0 changes, and DRC ran the kit's 862 rules with no marker
(the macros are black boxes there, as in every run). The bench and placement items
ran only for the figures that the locked goals read. Not run on the trial: LVS, the
logic checks and timing of the whole design. Equivalence and the RTL check would fail
by design, since the trial's netlist has connections that the RTL lacks, and the
finish stage's summary of the trial equals the release layout's (worst setup
+0.469 ns, worst hold +0.072 ns on the flow's extraction).
