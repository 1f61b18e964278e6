# ID DECODE (GROUP 2)
# read_addr 0 is decoded beside group 2. Its buffer carries it down the
# column to group 1 on Metal2 and Metal3.
spare_2_buf_2_0	A	pin	_05944_	X
spare_2_buf_2_0	X	new	eco_id_read

# ID REVISION 0x03 (GROUP 1)
# Bit 0 of the read data is 1 at ID. The group's first inverter has no
# pin access left between the held wires.
spare_1_nor2_1_0	A	pin	u_axil_regs.read_hold[0]	D
spare_1_nor2_1_0	B	new	eco_id_read
spare_1_nor2_1_0	Y	new	eco_id_bit_n
spare_1_inv_1_1	A	new	eco_id_bit_n
spare_1_inv_1_1	Y	new	eco_id_bit
u_axil_regs.read_hold[0]	D	new	eco_id_bit
