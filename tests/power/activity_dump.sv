`timescale 1ns/1ps

// Runs as a second top beside imc_tb, so that the testbench stays as it is.
module activity_dump;

  string path = "build/power/workload.vcd";

  initial begin
    void'($value$plusargs("activity_vcd=%s", path));
    $dumpfile(path);

    // top ports and partition 0
    $dumpvars(1, imc_tb.dut);
    $dumpvars(0, imc_tb.dut.u_chan0);

    // top's own units
    $dumpvars(0, imc_tb.dut.u_rst_sync_clk);
    $dumpvars(0, imc_tb.dut.u_rst_sync_bus);
    $dumpvars(0, imc_tb.dut.u_axil_regs);
    $dumpvars(0, imc_tb.dut.u_frame_ctrl);
    $dumpvars(0, imc_tb.dut.u_coef_bank);
    $dumpvars(0, imc_tb.dut.u_ifd);
    $dumpvars(0, imc_tb.dut.u_out_align);
  end

endmodule
