`timescale 1ns/1ps

module reset_xcheck_tb;

  // SETTINGS
  localparam real CLK_PERIOD_NS = 7.35;
  localparam real RESET_NS = 29.4;          // two bus_clk cycles, the specification's minimum
  localparam int  SETTLE_EDGES = 1;         // edges after the release before the first check
  localparam int  RUN_EDGES = 1600;         // past the clear, the lock and the first outputs
  localparam int  SLOT_CYCLES = 12;

  // CLOCKS
  // bus_clk rises with every other rising edge of clk.
  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  int   edge_count = 0;

  initial
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      bus_clk = ~bus_clk;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end

  // DUT
  logic        rst_n = 1'b0;
  logic        bus_rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [15:0] rx_data [8];

  wire  [15:0] out_i [4];
  wire  [15:0] out_q [4];
  wire  [3:0]  out_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [17:0] scan_out;

  initial
    for (int n = 0; n < 8; n++)
      rx_data[n] = 16'd0;

  imc_top dut (
    .clk           (clk),
    .bus_clk       (bus_clk),
    .rst_n         (rst_n),
    .bus_rst_n     (bus_rst_n),
    .rx_valid      (rx_valid),
    .rx0_i         (rx_data[0]),
    .rx0_q         (rx_data[1]),
    .rx1_i         (rx_data[2]),
    .rx1_q         (rx_data[3]),
    .rx2_i         (rx_data[4]),
    .rx2_q         (rx_data[5]),
    .rx3_i         (rx_data[6]),
    .rx3_q         (rx_data[7]),
    .out0_i        (out_i[0]),
    .out0_q        (out_q[0]),
    .out0_valid    (out_valid[0]),
    .out1_i        (out_i[1]),
    .out1_q        (out_q[1]),
    .out1_valid    (out_valid[1]),
    .out2_i        (out_i[2]),
    .out2_q        (out_q[2]),
    .out2_valid    (out_valid[2]),
    .out3_i        (out_i[3]),
    .out3_q        (out_q[3]),
    .out3_valid    (out_valid[3]),
    .chirp_start   (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  int checks = 0;
  int unknowns = 0;
  int ready_seen = 0;
  int valid_seen = 0;

  task automatic check_bit(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("ERROR edge %0d: %s is %b", edge_count, name, value);
    end
  endtask

  // The partitions' control ports are read at their instance pins, which a
  // netlist of the top keeps as well.
  task automatic check_partition(string name, logic out_valid, logic nrg_valid, logic sts_ready,
                                 logic sts_sat, logic [3:0] scan_out);
    check_bit({name, ".out_valid"}, out_valid);
    check_bit({name, ".nrg_valid"}, nrg_valid);
    check_bit({name, ".sts_ready"}, sts_ready);
    check_bit({name, ".sts_sat"}, sts_sat);
    for (int chain = 0; chain < 4; chain++)
      check_bit($sformatf("%s.scan_out[%0d]", name, chain), scan_out[chain]);
  endtask

  task automatic check_outputs();
    checks++;
    for (int chan = 0; chan < 4; chan++)
      check_bit($sformatf("out%0d_valid", chan), out_valid[chan]);
    check_bit("s_axi_awready", s_axi_awready);
    check_bit("s_axi_wready", s_axi_wready);
    check_bit("s_axi_bvalid", s_axi_bvalid);
    check_bit("s_axi_bresp[0]", s_axi_bresp[0]);
    check_bit("s_axi_bresp[1]", s_axi_bresp[1]);
    check_bit("s_axi_arready", s_axi_arready);
    check_bit("s_axi_rvalid", s_axi_rvalid);
    check_bit("s_axi_rresp[0]", s_axi_rresp[0]);
    check_bit("s_axi_rresp[1]", s_axi_rresp[1]);
    for (int chain = 0; chain < 18; chain++)
      check_bit($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    check_partition("u_chan0", dut.u_chan0.out_valid, dut.u_chan0.nrg_valid, dut.u_chan0.sts_ready,
                    dut.u_chan0.sts_sat, dut.u_chan0.scan_out);
    check_partition("u_chan1", dut.u_chan1.out_valid, dut.u_chan1.nrg_valid, dut.u_chan1.sts_ready,
                    dut.u_chan1.sts_sat, dut.u_chan1.scan_out);
    check_partition("u_chan2", dut.u_chan2.out_valid, dut.u_chan2.nrg_valid, dut.u_chan2.sts_ready,
                    dut.u_chan2.sts_sat, dut.u_chan2.scan_out);
    check_partition("u_chan3", dut.u_chan3.out_valid, dut.u_chan3.nrg_valid, dut.u_chan3.sts_ready,
                    dut.u_chan3.sts_sat, dut.u_chan3.scan_out);
    if (dut.u_chan0.sts_ready === 1'b1)
      ready_seen++;
    if (out_valid[0] === 1'b1)
      valid_seen++;
  endtask

  // SAMPLE STREAM
  // One strobe every 12 cycles lets the grid lock, so the outputs start.
  always @(negedge clk) begin
    rx_valid = (edge_count + 1) % SLOT_CYCLES == 0;
    for (int n = 0; n < 8; n++)
      rx_data[n] = 16'($urandom);
  end

  // SEQUENCE
  // Both pins are low from power-up for the minimum length, so the design
  // never runs from its unknown state without a reset. Outputs are sampled
  // on the falling edge of clk, from the one that follows the first rising
  // edge after the release.
  initial begin : main
    int release_edge;
    #(RESET_NS);
    rst_n = 1'b1;
    bus_rst_n = 1'b1;
    release_edge = edge_count + 1;
    while (edge_count < release_edge + SETTLE_EDGES - 1)
      @(negedge clk);
    while (edge_count < release_edge + RUN_EDGES) begin
      check_outputs();
      @(negedge clk);
    end
    $display("reset released before edge %0d, %0d edges checked from edge %0d, %0d unknown values",
             release_edge, checks, release_edge + SETTLE_EDGES - 1, unknowns);
    $display("sts_ready high on %0d edges, out0_valid on %0d", ready_seen, valid_seen);
    if (unknowns == 0 && ready_seen > 0 && valid_seen > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
