# SKIPPED UPDATE (GROUP 18)
# The flag loads the next sat value whenever e_valid is about to rise and
# holds otherwise: nand(nand(next e_valid, next sat), nand(!next e_valid,
# flag)). The next-state nets are taken because they stay on Metal1 to
# Metal3, where the registers' outputs reach up to Metal5.
spare_18_sdfrbpq_1_0	D	new	eco_skip_next
spare_18_sdfrbpq_1_0	-	register	u_nlms.upd_skip
spare_18_inv_1_0	A	pin	u_nlms.e_valid	D
spare_18_inv_1_0	Y	new	eco_valid_n
spare_18_nand2_1_0	A	pin	u_nlms.e_valid	D
spare_18_nand2_1_0	B	pin	u_nlms.sat	D
spare_18_nand2_1_0	Y	new	eco_take_n
spare_18_nand2_1_1	A	new	eco_valid_n
spare_18_nand2_1_1	B	pin	spare_18_sdfrbpq_1_0	Q
spare_18_nand2_1_1	Y	new	eco_hold_n
spare_18_nand2_1_2	A	new	eco_take_n
spare_18_nand2_1_2	B	new	eco_hold_n
spare_18_nand2_1_2	Y	new	eco_skip_next

# UPDATE ENABLE (GROUP 18)
# The round stage's enable loses its update in a flagged slot:
# nor(!enable, flag). The NAND inverts, because the group's second inverter
# has no pin access left between the held wires.
spare_18_nand2_1_3	A	pin	u_nlms.sft_upd_en	D
spare_18_nand2_1_3	B	pin	u_nlms.sft_upd_en	D
spare_18_nand2_1_3	Y	new	eco_update_n
spare_18_nor2_1_0	A	new	eco_update_n
spare_18_nor2_1_0	B	pin	spare_18_sdfrbpq_1_0	Q
spare_18_nor2_1_0	Y	new	eco_update
u_nlms.sft_upd_en	D	new	eco_update
