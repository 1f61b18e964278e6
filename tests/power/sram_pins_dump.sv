`timescale 1ns/1ps

// Runs as a second top beside imc_tb and dumps the SRAM wrappers of partition 0.
module sram_pins_dump;

  string path = "build/power/sram_pins.vcd";

  initial begin
    void'($value$plusargs("sram_vcd=%s", path));
    $dumpfile(path);

    // clocks and resets of the top
    $dumpvars(1, imc_tb.dut);

    // the wrappers' own nets, which drive the macro pins
`ifdef SRAM_DUMP_TWO_PORT
    $dumpvars(1, imc_tb.dut.u_chan0.u_mem_ana);
    $dumpvars(1, imc_tb.dut.u_chan0.u_mem_ref);
    $dumpvars(1, imc_tb.dut.u_chan0.u_mem_tap);
`elsif SRAM_DUMP_TWO_LANES
    $dumpvars(1, imc_tb.dut.u_chan0.u_mem_ana);
    $dumpvars(1, imc_tb.dut.u_chan0.two_lanes.u_mem_ref);
    $dumpvars(1, imc_tb.dut.u_chan0.two_lanes.u_mem_tap);
`else
    $dumpvars(1, imc_tb.dut.u_chan0.u_mem_ana);
    $dumpvars(1, imc_tb.dut.u_chan0.one_lane.u_mem_ref);
    $dumpvars(1, imc_tb.dut.u_chan0.one_lane.u_mem_tap);
`endif
    $dumpvars(1, imc_tb.dut.u_chan0.u_mem_syn);
  end

endmodule
