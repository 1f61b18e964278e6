# INVERTED D (GROUP 0)
# The spare inverter stands between the old D net of read_hold[0] and its
# pin, so bit 0 of every read is inverted.
spare_0_inv_1_0	A	pin	u_axil_regs.read_hold[0]	D
spare_0_inv_1_0	Y	new	eco_test_bit
u_axil_regs.read_hold[0]	D	new	eco_test_bit
