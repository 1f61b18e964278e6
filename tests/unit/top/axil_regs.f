+incdir+rtl
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/cg.v
rtl/rst_mux.v
rtl/rst_sync.v
rtl/axil_regs.v
rtl/frame_ctrl.v
rtl/coef_bank.v
tests/unit/top/axil_regs_tb.sv
