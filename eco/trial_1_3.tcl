# Trial rewire on release 1.3: the first nand2 of the pairing unit's first cluster
# between two pairing registers beside it, captured by the cluster's first spare flop
#
# The registers are named by their flops, whose names come from synthesis, so the
# list holds for a new layout run. Their Q nets keep their other loads.
#
# Where hold into the flop misses at the fast corner, the nand's output goes through
# the cluster's delay cell instead: free spare_pairing_0_dlygate4sd3_1 A from its tie,
# connect it to spare_pairing_0_nand2_1_0/Y, and connect the flop's D to
# spare_pairing_0_dlygate4sd3_1/X.
eco_free spare_pairing_0_nand2_1_0 A
eco_free spare_pairing_0_nand2_1_0 B
eco_connect spare_pairing_0_nand2_1_0 A {u_pairing.match_valid$_DFF_PP0_/Q}
eco_connect spare_pairing_0_nand2_1_0 B {u_pairing.fields[9]$_DFF_PP0_/Q}

eco_free spare_pairing_0_sdfrbpq_1_0 D
eco_connect spare_pairing_0_sdfrbpq_1_0 D spare_pairing_0_nand2_1_0/Y
