# INVERTED D (GROUP 3)
# Written by eco/test/pick_endpoint.tcl (make eco-test-maps) from the
# release imc_top routed database: the register of u_axil_regs.read_hold*
# whose D takes a free sg13g2_nor2_1 with the least new wire.
# The second input stays on its tie-low net, so the cell inverts. The
# failing case of the equivalence check turns it into the other gate.
spare_3_nor2_1_1	A	pin	u_axil_regs.read_hold[8]	D
spare_3_nor2_1_1	Y	new	eco_test_inverted
u_axil_regs.read_hold[8]	D	new	eco_test_inverted
