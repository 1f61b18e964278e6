# INVERTED D (GROUP 15)
# Written by eco/test/pick_endpoint.tcl (make eco-test-maps) from the
# release imc_chan routed database: the register of u_nlms.*
# whose D takes a free sg13g2_inv_1 with the least new wire.
spare_15_inv_1_0	A	pin	u_nlms.power[30]	D
spare_15_inv_1_0	Y	new	eco_test_inverted
u_nlms.power[30]	D	new	eco_test_inverted
