# Release 1.4: counters 1 to 7 saturate, in metal only on release 1.3's spares
#
# Counter i's clock gate takes the enable
#   (old enable) and not (Q15 and not D15)
# where Q15 and D15 are the output and data pins of the counter's bit-15 flop. An
# increment of at most 10 clears bit 15 only by carrying out of it, so Q15 and not D15
# is the carry out, and no net inside the adder is needed. The old enable is the net on
# the clock gate's GATE pin, increment != 0. Every other gate input stays on its tie.
#
# Each counter takes three gates of the counters' cluster beside its clock gate:
#   D15n  = inv(D15)
#   keep  = nand2(Q15, D15n)
#   GATE  = and2(old, keep), or mux2 with A0 on its tie (keep ? old : 0)
# or, one gate more after the old enable, for the counter with the most setup slack
# at its cluster's clock gates
#   D15n  = xnor2(D15, tie low), old_n = nor2(old, tie low),
#   GATE  = a21oi(Q15, D15n, old_n) = not (Q15 and D15n or not old)
# Cluster counters_1 holds only one and2 and one mux2 for three counters. In cluster
# counters_2 the and2's output pin lies under a Metal2 wire of the scan enable, which
# the router moved to reach it, so RANGE takes the a21oi form there. The old enable
# goes to the mux's data input, the quicker one, since it comes from far across the
# die.
#
# The old enable's net is taken from the GATE pin before the pin is freed. Flops and
# clock gates are named by synthesis and stay the same in a new layout run.

# counter 1, FRAME_ERRORS, in cluster counters_1
eco_free spare_counters_1_xnor2_1 A
eco_connect spare_counters_1_xnor2_1 A {u_counters.g_counter[1].value[15]$_DFF_PP0_/D}
eco_free spare_counters_1_nor2_1_0 A
eco_connect spare_counters_1_nor2_1_0 A {u_counters.g_counter[1].u_count_gate.u_cell/GATE}
eco_free spare_counters_1_a21oi_1 A1
eco_free spare_counters_1_a21oi_1 A2
eco_free spare_counters_1_a21oi_1 B1
eco_connect spare_counters_1_a21oi_1 A1 {u_counters.g_counter[1].value[15]$_DFF_PP0_/Q}
eco_connect spare_counters_1_a21oi_1 A2 spare_counters_1_xnor2_1/Y
eco_connect spare_counters_1_a21oi_1 B1 spare_counters_1_nor2_1_0/Y
eco_free {u_counters.g_counter[1].u_count_gate.u_cell} GATE
eco_connect {u_counters.g_counter[1].u_count_gate.u_cell} GATE spare_counters_1_a21oi_1/Y

# counter 2, TRUNCATED, in cluster counters_1
eco_free spare_counters_1_inv_2_0 A
eco_connect spare_counters_1_inv_2_0 A {u_counters.g_counter[2].value[15]$_DFF_PP0_/D}
eco_free spare_counters_1_nand2_1_0 A
eco_free spare_counters_1_nand2_1_0 B
eco_connect spare_counters_1_nand2_1_0 A {u_counters.g_counter[2].value[15]$_DFF_PP0_/Q}
eco_connect spare_counters_1_nand2_1_0 B spare_counters_1_inv_2_0/Y
eco_free spare_counters_1_and2_1 A
eco_free spare_counters_1_and2_1 B
eco_connect spare_counters_1_and2_1 A {u_counters.g_counter[2].u_count_gate.u_cell/GATE}
eco_connect spare_counters_1_and2_1 B spare_counters_1_nand2_1_0/Y
eco_free {u_counters.g_counter[2].u_count_gate.u_cell} GATE
eco_connect {u_counters.g_counter[2].u_count_gate.u_cell} GATE spare_counters_1_and2_1/X

# counter 3, DROPPED, in cluster counters_1
eco_free spare_counters_1_inv_2_1 A
eco_connect spare_counters_1_inv_2_1 A {u_counters.g_counter[3].value[15]$_DFF_PP0_/D}
eco_free spare_counters_1_nand2_1_1 A
eco_free spare_counters_1_nand2_1_1 B
eco_connect spare_counters_1_nand2_1_1 A {u_counters.g_counter[3].value[15]$_DFF_PP0_/Q}
eco_connect spare_counters_1_nand2_1_1 B spare_counters_1_inv_2_1/Y
eco_free spare_counters_1_mux2_1 A1
eco_free spare_counters_1_mux2_1 S
eco_connect spare_counters_1_mux2_1 A1 {u_counters.g_counter[3].u_count_gate.u_cell/GATE}
eco_connect spare_counters_1_mux2_1 S spare_counters_1_nand2_1_1/Y
eco_free {u_counters.g_counter[3].u_count_gate.u_cell} GATE
eco_connect {u_counters.g_counter[3].u_count_gate.u_cell} GATE spare_counters_1_mux2_1/X

# counter 4, OVERFLOW, in cluster counters_0
eco_free spare_counters_0_inv_2_0 A
eco_connect spare_counters_0_inv_2_0 A {u_counters.g_counter[4].value[15]$_DFF_PP0_/D}
eco_free spare_counters_0_nand2_1_0 A
eco_free spare_counters_0_nand2_1_0 B
eco_connect spare_counters_0_nand2_1_0 A {u_counters.g_counter[4].value[15]$_DFF_PP0_/Q}
eco_connect spare_counters_0_nand2_1_0 B spare_counters_0_inv_2_0/Y
eco_free spare_counters_0_and2_1 A
eco_free spare_counters_0_and2_1 B
eco_connect spare_counters_0_and2_1 A {u_counters.g_counter[4].u_count_gate.u_cell/GATE}
eco_connect spare_counters_0_and2_1 B spare_counters_0_nand2_1_0/Y
eco_free {u_counters.g_counter[4].u_count_gate.u_cell} GATE
eco_connect {u_counters.g_counter[4].u_count_gate.u_cell} GATE spare_counters_0_and2_1/X

# counter 5, PARITY, in cluster counters_0
eco_free spare_counters_0_inv_2_1 A
eco_connect spare_counters_0_inv_2_1 A {u_counters.g_counter[5].value[15]$_DFF_PP0_/D}
eco_free spare_counters_0_nand2_1_1 A
eco_free spare_counters_0_nand2_1_1 B
eco_connect spare_counters_0_nand2_1_1 A {u_counters.g_counter[5].value[15]$_DFF_PP0_/Q}
eco_connect spare_counters_0_nand2_1_1 B spare_counters_0_inv_2_1/Y
eco_free spare_counters_0_mux2_1 A1
eco_free spare_counters_0_mux2_1 S
eco_connect spare_counters_0_mux2_1 A1 {u_counters.g_counter[5].u_count_gate.u_cell/GATE}
eco_connect spare_counters_0_mux2_1 S spare_counters_0_nand2_1_1/Y
eco_free {u_counters.g_counter[5].u_count_gate.u_cell} GATE
eco_connect {u_counters.g_counter[5].u_count_gate.u_cell} GATE spare_counters_0_mux2_1/X

# counter 6, RANGE, in cluster counters_2
eco_free spare_counters_2_xnor2_1 A
eco_connect spare_counters_2_xnor2_1 A {u_counters.g_counter[6].value[15]$_DFF_PP0_/D}
eco_free spare_counters_2_nor2_1_0 A
eco_connect spare_counters_2_nor2_1_0 A {u_counters.g_counter[6].u_count_gate.u_cell/GATE}
eco_free spare_counters_2_a21oi_1 A1
eco_free spare_counters_2_a21oi_1 A2
eco_free spare_counters_2_a21oi_1 B1
eco_connect spare_counters_2_a21oi_1 A1 {u_counters.g_counter[6].value[15]$_DFF_PP0_/Q}
eco_connect spare_counters_2_a21oi_1 A2 spare_counters_2_xnor2_1/Y
eco_connect spare_counters_2_a21oi_1 B1 spare_counters_2_nor2_1_0/Y
eco_free {u_counters.g_counter[6].u_count_gate.u_cell} GATE
eco_connect {u_counters.g_counter[6].u_count_gate.u_cell} GATE spare_counters_2_a21oi_1/Y

# counter 7, IGNORED, in cluster counters_2
eco_free spare_counters_2_inv_2_1 A
eco_connect spare_counters_2_inv_2_1 A {u_counters.g_counter[7].value[15]$_DFF_PP0_/D}
eco_free spare_counters_2_nand2_1_1 A
eco_free spare_counters_2_nand2_1_1 B
eco_connect spare_counters_2_nand2_1_1 A {u_counters.g_counter[7].value[15]$_DFF_PP0_/Q}
eco_connect spare_counters_2_nand2_1_1 B spare_counters_2_inv_2_1/Y
eco_free spare_counters_2_mux2_1 A1
eco_free spare_counters_2_mux2_1 S
eco_connect spare_counters_2_mux2_1 A1 {u_counters.g_counter[7].u_count_gate.u_cell/GATE}
eco_connect spare_counters_2_mux2_1 S spare_counters_2_nand2_1_1/Y
eco_free {u_counters.g_counter[7].u_count_gate.u_cell} GATE
eco_connect {u_counters.g_counter[7].u_count_gate.u_cell} GATE spare_counters_2_mux2_1/X
