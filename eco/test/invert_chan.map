# INVERTED D (GROUP 0)
# The spare inverter stands between the old D net of e_valid and its pin.
spare_0_inv_1_0	A	pin	u_nlms.e_valid	D
spare_0_inv_1_0	Y	new	eco_test_valid
u_nlms.e_valid	D	new	eco_test_valid
