# SAT GATED BY CH_MASK (GROUP 1)
# The partition flags are taken at the old OR's inputs, behind their buffers.
# Channel 2's flag comes straight from its partition pin, whose driver cannot
# reach group 1 within the slew limit, so the old OR becomes its buffer.
_09685_	A	pin	_09685_	C
_09685_	B	pin	_09685_	C
_09685_	D	pin	_09685_	C
spare_1_a22oi_1_0	A1	pin	_09685_	A
spare_1_a22oi_1_0	A2	pin	u_axil_regs.ch_mask[0]	Q
spare_1_a22oi_1_0	B1	pin	_09685_	B
spare_1_a22oi_1_0	B2	pin	u_axil_regs.ch_mask[1]	Q
spare_1_a22oi_1_0	Y	new	eco_sat_none_01
spare_1_nand2_1_0	A	pin	_09685_	D
spare_1_nand2_1_0	B	pin	u_axil_regs.ch_mask[3]	Q
spare_1_nand2_1_0	Y	new	eco_sat_none_3
spare_1_inv_1_0	A	new	eco_sat_none_3
spare_1_inv_1_0	Y	new	eco_sat_hit_3
spare_1_a21oi_1_0	A1	pin	_09685_	X
spare_1_a21oi_1_0	A2	pin	u_axil_regs.ch_mask[2]	Q
spare_1_a21oi_1_0	B1	new	eco_sat_hit_3
spare_1_a21oi_1_0	Y	new	eco_sat_none_23
spare_1_nand2_1_1	A	new	eco_sat_none_01
spare_1_nand2_1_1	B	new	eco_sat_none_23
spare_1_nand2_1_1	Y	new	eco_sat_any
u_frame_ctrl.sat_q	D	new	eco_sat_any

# ID REVISION 0x02 (GROUP 1)
# The read load of a mapped register is 1 at ID whenever read_hold loads.
spare_1_nand2_1_2	A	pin	_06528_	A2
spare_1_nand2_1_2	B	pin	rebuffer4505	X
spare_1_nand2_1_2	Y	new	eco_id_keep
spare_1_nand2_1_3	A	pin	_06541_	Y
spare_1_nand2_1_3	B	new	eco_id_keep
spare_1_nand2_1_3	Y	new	eco_read_bit_1
u_axil_regs.read_hold[1]	D	new	eco_read_bit_1
spare_1_inv_1_1	A	new	eco_id_keep
spare_1_inv_1_1	Y	new	eco_id_load
spare_1_nor2_1_0	A	pin	_06528_	Y
spare_1_nor2_1_0	B	new	eco_id_load
spare_1_nor2_1_0	Y	new	eco_read_bit_0
u_axil_regs.read_hold[0]	D	new	eco_read_bit_0

# TAP CLEAR ON RESUME (GROUPS 1, 2 AND 4)
# The resume condition is formed beside the register bank, where CANC_EN and
# an inverted copy of cfg_en are at hand, and crosses the column in two
# buffered legs.
spare_1_nand2_1_4	A	pin	u_axil_regs.canc_en	Q
spare_1_nand2_1_4	B	pin	rebuffer1805	Y
spare_1_nand2_1_4	Y	new	eco_resume_low_0
spare_1_buf_2_0	A	new	eco_resume_low_0
spare_1_buf_2_0	X	new	eco_resume_low_1
spare_2_buf_2_0	A	new	eco_resume_low_1
spare_2_buf_2_0	X	new	eco_resume_low_2
spare_4_inv_1_0	A	new	eco_resume_low_2
spare_4_inv_1_0	Y	new	eco_resume
spare_4_nor2_1_0	A	new	eco_resume
spare_4_nor2_1_0	B	pin	_09689_	Y
spare_4_nor2_1_0	Y	new	eco_tap_keep
_09691_	A1	new	eco_tap_keep
