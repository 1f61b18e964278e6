`timescale 1ns/1ps

// Runs as a second top beside imc_tb, so that the testbench stays as it is.
module release_trace;

  string path = "trace.txt";
  integer file;

  initial begin
    void'($value$plusargs("trace=%s", path));
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
  end

  // LINE BUILDER
  // The names of a line kind are written once, ahead of its first values.
  string names [$];
  string values;
  bit    header_done [string];

  task automatic put(string name, string value);
    names.push_back(name);
    values = {values, " ", value};
  endtask

  task automatic flush(string kind);
    string header;
    if (!header_done.exists(kind)) begin
      header = {"names ", kind};
      foreach (names[n])
        header = {header, " ", names[n]};
      $fdisplay(file, "%s", header);
      header_done[kind] = 1'b1;
    end
    $fdisplay(file, "%s %0d%s", kind, imc_tb.edge_count, values);
    names.delete();
    values = "";
  endtask

`define TRACE(signal) put(`"signal`", $sformatf("%h", imc_tb.dut.signal));

`define TRACE_CHAN(chan) \
  `TRACE(chan.rst_n) \
  `TRACE(chan.rx_i) \
  `TRACE(chan.rx_q) \
  `TRACE(chan.rx_valid) \
  `TRACE(chan.smp_acc) \
  `TRACE(chan.smp_zero) \
  `TRACE(chan.frm_start) \
  `TRACE(chan.clr) \
  `TRACE(chan.adapt) \
  `TRACE(chan.tap_clr) \
  `TRACE(chan.coef_ana) \
  `TRACE(chan.coef_syn) \
  `TRACE(chan.cfg_en) \
  `TRACE(chan.cfg_mu) \
  `TRACE(chan.cfg_delta) \
  `TRACE(chan.scan_en) \
  `TRACE(chan.test_mode) \
  `TRACE(chan.scan_in) \
  `TRACE(chan.out_i) \
  `TRACE(chan.out_q) \
  `TRACE(chan.out_valid) \
  `TRACE(chan.nrg_data) \
  `TRACE(chan.nrg_valid) \
  `TRACE(chan.sts_ready) \
  `TRACE(chan.sts_sat) \
  `TRACE(chan.scan_out)

  // START
  // Lines begin at the first clk edge with both reset pins released and go
  // on through every later reset.
  wire released = imc_tb.rst_n === 1'b1 && imc_tb.bus_rst_n === 1'b1;
  bit  started = 1'b0;

  always @(posedge imc_tb.clk)
    if (released)
      started <= 1'b1;

  // CLK EDGES
  // Each line is taken a quarter period after its edge, when the edge's
  // updates have settled and before the testbench drives the next inputs at
  // the falling edge.
  always @(posedge imc_tb.clk)
    if (started || released) begin
      #(imc_tb.period_ns / 4.0);

      // output pins
      `TRACE(out0_i)
      `TRACE(out0_q)
      `TRACE(out0_valid)
      `TRACE(out1_i)
      `TRACE(out1_q)
      `TRACE(out1_valid)
      `TRACE(out2_i)
      `TRACE(out2_q)
      `TRACE(out2_valid)
      `TRACE(out3_i)
      `TRACE(out3_q)
      `TRACE(out3_valid)
      `TRACE(scan_out)

      // partition ports
      `TRACE_CHAN(u_chan0)
      `TRACE_CHAN(u_chan1)
      `TRACE_CHAN(u_chan2)
      `TRACE_CHAN(u_chan3)

      // readable registers of the clk domain
      `TRACE(u_axil_regs.clk_live)
      `TRACE(u_axil_regs.status)
      `TRACE(u_axil_regs.events)
      `TRACE(u_axil_regs.drop_count)
      `TRACE(u_axil_regs.empty_count)
      `TRACE(u_axil_regs.chirp_count)
      `TRACE(u_axil_regs.relock_count)

      flush("clk");
    end

  // BUS_CLK EDGES
  // bus_clk rises with clk, so the bus line follows the clk line of its edge.
  always @(posedge imc_tb.bus_clk)
    if (started || released) begin
      #(imc_tb.period_ns / 4.0);
      #0;

      // output pins
      `TRACE(s_axi_awready)
      `TRACE(s_axi_wready)
      `TRACE(s_axi_bresp)
      `TRACE(s_axi_bvalid)
      `TRACE(s_axi_arready)
      `TRACE(s_axi_rdata)
      `TRACE(s_axi_rresp)
      `TRACE(s_axi_rvalid)

      // readable registers of the bus domain
      `TRACE(u_axil_regs.ID_VALUE)
      `TRACE(u_axil_regs.ctrl_run_q)
      `TRACE(u_axil_regs.canc_en)
      `TRACE(u_axil_regs.adapt_mode)
      `TRACE(u_axil_regs.chirp_clr)
      `TRACE(u_axil_regs.mu)
      `TRACE(u_axil_regs.delta)
      `TRACE(u_axil_regs.thr_on)
      `TRACE(u_axil_regs.thr_off)
      `TRACE(u_axil_regs.ch_mask)
      for (int index = 0; index < 48; index++)
        put($sformatf("u_coef_bank.store[%0d]", index), $sformatf("%h", imc_tb.dut.u_coef_bank.store[index]));

      flush("bus");
    end

  // The end line tells a whole trace from a cut one.
  final begin
    $fdisplay(file, "end %0d", imc_tb.edge_count);
    $fclose(file);
  end

endmodule
