# INVERTED D (GROUP 0)
# A spare NOR whose second input stays on its tie-low net inverts the old D
# net of read_hold[0] into its pin, so bit 0 of every read is inverted. The
# failing case of the equivalence check turns it into a NAND.
spare_0_nor2_1_0	A	pin	u_axil_regs.read_hold[0]	D
spare_0_nor2_1_0	Y	new	eco_test_bit
u_axil_regs.read_hold[0]	D	new	eco_test_bit
