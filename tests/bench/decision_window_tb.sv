`timescale 1ns/1ps

module decision_window_tb;

  localparam longint FRAME_CYCLES = 96;
  localparam longint SLOT_CYCLES = 12;
  localparam longint WATCHDOG_EDGES = 8000;
  localparam int CASE_SPACING = 3;           // frames from one case boundary to the next
  localparam int FIRST_CASE_FRAME = 6;

  // Edges before the boundary B at which each register is sampled for the
  // decision at B. A write counts when it is performed before that edge.
`ifndef WINDOW_SHIFT
  `define WINDOW_SHIFT 0
`endif
  localparam longint MASK_SAMPLE = 3 - `WINDOW_SHIFT;
  localparam longint THR_SAMPLE = 1 - `WINDOW_SHIFT;
  localparam longint MODE_SAMPLE = 0 - `WINDOW_SHIFT;

  // CLOCKS
  real period_ns = 7.35;
  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  longint edge_count = 0;

  // bus_clk rises with every odd edge of clk.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      bus_clk = ~bus_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        bus_rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [15:0] rx3_i = '0;
  logic [15:0] rx3_q = '0;
  wire  [15:0] out_i [4];
  wire  [15:0] out_q [4];
  wire  [3:0]  out_valid;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [17:0] scan_out;

  imc_top dut (
    .clk           (clk),
    .bus_clk       (bus_clk),
    .rst_n         (rst_n),
    .bus_rst_n     (bus_rst_n),
    .rx_valid      (rx_valid),
    .rx0_i         (16'd0),
    .rx0_q         (16'd0),
    .rx1_i         (16'd0),
    .rx1_q         (16'd0),
    .rx2_i         (16'd0),
    .rx2_q         (16'd0),
    .rx3_i         (rx3_i),
    .rx3_q         (rx3_q),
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
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  // REPORTING
  int errors = 0;
  int flags_checked = 0;
  int edge_writes = 0;
  string flags_read = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR edge %0d: %s", edge_count, text);
  endfunction

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_THR_ON = 12'h00C;
  localparam logic [11:0] REG_THR_OFF = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_CH_MASK = 12'h02C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [31:0] THR_LOW_ON = 32'd65536;
  localparam logic [31:0] THR_LOW_OFF = 32'd16384;
  localparam logic [31:0] THR_HIGH = 32'hFFFF_FFFF;

  // RUN = 1, CANC_EN = 1, MU = 4, CHIRP_CLR = 0
  function automatic logic [31:0] ctrl_word(int mode);
    return 32'h0000_0403 | (32'(mode) << 2);
  endfunction

  // STIMULUS
  // Channel 3 carries a tone at -fs/4, 8,000 LSB, and the other channels are
  // silent. The reference model gives the tone a block energy of 2,104,394 in
  // the third block after lock and 3.8e6 to 4.0e6 from the fourth on, and a
  // silent channel 0. The counted sum S is therefore 0 or above 2,000,000, and
  // the bench uses only thresholds far from both.
  longint c0 = 0;
  bit     stream_on = 1'b0;

  always @(negedge clk) begin
    automatic longint next_edge = edge_count + 1;
    rx_valid = 1'b0;
    if (stream_on && next_edge >= c0 && (next_edge - c0) % SLOT_CYCLES == 0) begin
      automatic longint slot = (next_edge - c0) / SLOT_CYCLES;
      rx_valid = 1'b1;
      case (slot % 4)
        0: begin rx3_i = 16'sd8000;  rx3_q = 16'sd0;     end
        1: begin rx3_i = 16'sd0;     rx3_q = -16'sd8000; end
        2: begin rx3_i = -16'sd8000; rx3_q = 16'sd0;     end
        default: begin rx3_i = 16'sd0; rx3_q = 16'sd8000; end
      endcase
    end
  end

  // DECISION MODEL
  // Every performed write is kept with the edge that performed it. The
  // decision at B takes each register as it stood before its sample edge.
  typedef struct {
    longint      edge_number;
    logic [11:0] address;
    logic [31:0] data;
  } write_t;

  write_t writes [$];

  function automatic logic [31:0] value_for(logic [11:0] address, logic [31:0] reset_value, longint sample_edge);
    logic [31:0] value = reset_value;
    foreach (writes[k])
      if (writes[k].address == address && writes[k].edge_number < sample_edge)
        value = writes[k].data;
    return value;
  endfunction

  function automatic bit reaches(bit tone_counted, logic [31:0] threshold);
    if (threshold != 0 && threshold != THR_LOW_ON && threshold != THR_LOW_OFF && threshold != THR_HIGH)
      fail($sformatf("bench uses threshold %0d, which the energy bounds do not decide", threshold));
    if (!tone_counted)
      return threshold == 0;
    return threshold <= 32'd2000000;
  endfunction

  // Frames 0 and 1 decide on the zero blocks -2 and -1, frame f >= 2 on
  // block f - 2. The tone's energy is still building up in blocks 0 and 1,
  // so channel 3 must stay masked in frames 2 and 3.
  function automatic bit model_flag(int target_frame);
    bit state = 1'b0;
    bit flag = 1'b0;
    for (int frame = 0; frame <= target_frame; frame++) begin
      automatic longint boundary = c0 + FRAME_CYCLES * frame;
      automatic logic [31:0] mask = value_for(REG_CH_MASK, 32'hF, boundary - MASK_SAMPLE);
      automatic logic [31:0] thr_on = value_for(REG_THR_ON, THR_LOW_ON, boundary - THR_SAMPLE);
      automatic logic [31:0] thr_off = value_for(REG_THR_OFF, THR_LOW_OFF, boundary - THR_SAMPLE);
      automatic logic [31:0] ctrl = value_for(REG_CTRL, ctrl_word(0), boundary - MODE_SAMPLE);
      automatic bit counted = mask[3] && frame >= 4;
      if (mask[3] && frame >= 2 && frame < 4)
        fail($sformatf("bench counts channel 3 in frame %0d, before its energy is settled", frame));
      state = reaches(counted, state ? thr_off : thr_on);
      case (ctrl[3:2])
        2'd0: flag = state;
        2'd1: flag = 1'b1;
        default: flag = 1'b0;
      endcase
    end
    return flag;
  endfunction

  // BUS MASTER
  // A drive point is the falling edge of clk after a rising edge of bus_clk
  // (edge_count odd), a sample point the falling edge before the next one.
  task automatic to_drive_point();
    @(negedge clk);
    while (edge_count % 2 == 0)
      @(negedge clk);
  endtask

  task automatic to_sample_point();
    @(negedge clk);
    while (edge_count % 2 == 1)
      @(negedge clk);
  endtask

  // Present at the current drive point and return at the drive point at
  // which the response is first seen, so that a following write can go
  // out at once, as from the fastest master that waits for the response.
  task automatic write_now(input logic [11:0] address, input logic [31:0] data, output longint perform_edge);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    perform_edge = -1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    while (perform_edge < 0 && waited < 32) begin
      automatic bit address_fire;
      automatic bit data_fire;
      to_sample_point();
      address_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      data_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      to_drive_point();
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (address_done && data_done && s_axi_bvalid === 1'b1) begin
        perform_edge = edge_count;
        if (s_axi_bresp !== OKAY)
          fail($sformatf("write of %h to %h answered %b", data, address, s_axi_bresp));
      end
      waited++;
    end
    if (perform_edge < 0) begin
      fail($sformatf("write to %h not answered", address));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      return;
    end
    writes.push_back('{perform_edge, address, data});
  endtask

  // A write presented at the drive point after bus edge E is taken at
  // E + 2 and performed at E + 4.
  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input longint target);
    longint performed;
    if (target % 2 == 0)
      fail($sformatf("bench timing: edge %0d is not a bus_clk edge", target));
    if (edge_count > target - 4)
      fail($sformatf("bench timing: write for edge %0d presented late", target));
    while (edge_count < target - 4)
      to_drive_point();
    write_now(address, data, performed);
    edge_writes++;
    if (performed != target)
      fail($sformatf("write to %h performed at edge %0d, aimed at %0d", address, performed, target));
  endtask

  // Write the first register at target, and the second as soon as the
  // first one's response is seen.
  task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_data, input longint target,
                            input logic [11:0] second_address, input logic [31:0] second_data,
                            input longint second_target);
    longint performed;
    write_at(first_address, first_data, target);
    write_now(second_address, second_data, performed);
    edge_writes++;
    if (performed - target < 4)
      fail($sformatf("second write performed %0d edges after the first", performed - target));
    if (performed != second_target)
      fail($sformatf("write to %h performed at edge %0d, aimed at %0d", second_address, performed,
                     second_target));
  endtask

  // Only registers that change are written.
  task automatic set_registers(input logic [31:0] mask, input int mode, input logic [31:0] thr_on,
                               input logic [31:0] thr_off);
    longint performed;
    longint now = edge_count + 8;
    if (value_for(REG_CH_MASK, 32'hF, now) != mask)
      write_now(REG_CH_MASK, mask, performed);
    if (value_for(REG_THR_ON, THR_LOW_ON, now) != thr_on)
      write_now(REG_THR_ON, thr_on, performed);
    if (value_for(REG_THR_OFF, THR_LOW_OFF, now) != thr_off)
      write_now(REG_THR_OFF, thr_off, performed);
    if (value_for(REG_CTRL, ctrl_word(0), now) != ctrl_word(mode))
      write_now(REG_CTRL, ctrl_word(mode), performed);
  endtask

  // FLAG CHECK
  // A read decided at edge D returns STATUS as it stood before D, so a read
  // decided 48 or 49 edges after the boundary sees the flag of that frame.
  int last_frame = 0;
  bit checks_done = 1'b0;

  task automatic check_frames();
    for (int frame = 0; frame <= last_frame; frame++) begin
      automatic longint decide = c0 + FRAME_CYCLES * frame + 48 + (c0 % 2 == 0 ? 1 : 0);
      automatic longint accept = -1;
      automatic int waited = 0;
      automatic bit want;
      while (edge_count < decide - 4)
        to_drive_point();
      s_axi_araddr = REG_STATUS;
      s_axi_arvalid = 1'b1;
      while (s_axi_arvalid && waited < 16) begin
        to_sample_point();
        if (s_axi_arready === 1'b1)
          accept = edge_count + 1;
        to_drive_point();
        if (accept >= 0)
          s_axi_arvalid = 1'b0;
        waited++;
      end
      while (s_axi_rvalid !== 1'b1 && waited < 16) begin
        to_drive_point();
        waited++;
      end
      if (accept + 2 != decide || s_axi_rvalid !== 1'b1) begin
        fail($sformatf("STATUS read of frame %0d decided at edge %0d, aimed at %0d", frame, accept + 2, decide));
        s_axi_arvalid = 1'b0;
        continue;
      end
      want = model_flag(frame);
      if (s_axi_rresp !== OKAY || s_axi_rdata[1:0] !== 2'b11)
        fail($sformatf("STATUS reads %h (%b) in frame %0d, expected LOCKED and READY", s_axi_rdata, s_axi_rresp,
                       frame));
      else if (s_axi_rdata[2] !== want)
        fail($sformatf("STATUS.ADAPT reads %b in frame %0d (boundary at edge %0d), expected %b", s_axi_rdata[2],
                       frame, c0 + FRAME_CYCLES * frame, want));
      flags_checked++;
      flags_read = {flags_read, s_axi_rdata[2] ? "1" : "0"};
      to_drive_point();
    end
    checks_done = 1'b1;
  endtask

  initial begin
    wait (stream_on);
    check_frames();
  end

  // CASES
  // Each case sets its registers in the middle of the frame before the one
  // that ends at its boundary B, then writes exactly at a window edge. The
  // flags of B and B + 96 tell whether the write counted for B.
  int case_frame = FIRST_CASE_FRAME;

  function automatic longint case_boundary();
    return c0 + FRAME_CYCLES * case_frame;
  endfunction

  task automatic prepare(input logic [31:0] mask, input int mode, input logic [31:0] thr_on,
                         input logic [31:0] thr_off);
    while (edge_count < case_boundary() - FRAME_CYCLES - 60)
      to_drive_point();
    set_registers(mask, mode, thr_on, thr_off);
  endtask

  // A mask change that counts for B but not for B - 96.
  task automatic arm_mask(input logic [31:0] mask);
    longint performed;
    while (edge_count < case_boundary() - 60)
      to_drive_point();
    write_now(REG_CH_MASK, mask, performed);
  endtask

  task automatic next_case();
    case_frame = case_frame + CASE_SPACING;
  endtask

  // B on a bus_clk edge: writes land on B - 6, B - 4, B - 2, B and B + 2.
  task automatic cases_on_bus_edge();
    longint boundary;

    // CTRL at B - 2 counts: forced off to automatic, tone counted
    prepare(32'hB, 2, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_at(REG_CTRL, ctrl_word(0), boundary - 2);
    next_case();

    // CTRL at B does not count: forced on to automatic, tone masked
    prepare(32'h7, 1, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_at(REG_CTRL, ctrl_word(0), boundary);
    next_case();

    // CTRL at B does not count: automatic to forced off, tone counted
    prepare(32'h9, 0, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_at(REG_CTRL, ctrl_word(3), boundary);
    next_case();

    // THR_ON at B - 2 counts, state clear
    prepare(32'h1, 0, THR_HIGH, THR_LOW_OFF);
    arm_mask(32'h9);
    boundary = case_boundary();
    write_at(REG_THR_ON, THR_LOW_ON, boundary - 2);
    next_case();

    // THR_OFF at B does not count, state set
    prepare(32'h9, 0, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_at(REG_THR_OFF, THR_HIGH, boundary);
    next_case();

    // CH_MASK at B - 4 counts, B - 2 does not
    prepare(32'h7, 0, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_at(REG_CH_MASK, 32'h8, boundary - 4);
    next_case();

    prepare(32'hC, 0, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_at(REG_CH_MASK, 32'h3, boundary - 2);
    next_case();

    // Mask first, CTRL after its response: both count for B
    prepare(32'hF, 2, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_pair(REG_CH_MASK, 32'h7, boundary - 6, REG_CTRL, ctrl_word(0), boundary - 2);
    next_case();

    // Mask first at B - 4, CTRL at B: the mask counts for B, the mode
    // only for B + 96
    prepare(32'hE, 0, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_pair(REG_CH_MASK, 32'h6, boundary - 4, REG_CTRL, ctrl_word(1), boundary);
    next_case();

    // CTRL first at B - 2, mask at B + 2: B decides automatically with
    // channel 3 still counted
    prepare(32'hF, 2, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_pair(REG_CTRL, ctrl_word(0), boundary - 2, REG_CH_MASK, 32'h7, boundary + 2);
    next_case();
  endtask

  // B between bus_clk edges: writes land on B - 5, B - 3, B - 1 and B + 1.
  task automatic cases_between_bus_edges();
    longint boundary;

    // CTRL at B - 1 counts: forced off to automatic, tone counted
    prepare(32'h8, 2, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_at(REG_CTRL, ctrl_word(0), boundary - 1);
    next_case();

    // CTRL at B - 1 counts: forced on to forced off, tone masked
    prepare(32'h7, 1, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_at(REG_CTRL, ctrl_word(3), boundary - 1);
    next_case();

    // CTRL at B + 1 does not count: automatic to forced on, tone masked
    prepare(32'h7, 0, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_at(REG_CTRL, ctrl_word(1), boundary + 1);
    next_case();

    // THR_OFF at B - 3 counts, state set
    prepare(32'hA, 0, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_at(REG_THR_OFF, THR_HIGH, boundary - 3);
    next_case();

    // THR_ON at B - 1 does not count, state clear
    prepare(32'h2, 0, THR_HIGH, THR_LOW_OFF);
    arm_mask(32'hA);
    boundary = case_boundary();
    write_at(REG_THR_ON, THR_LOW_ON, boundary - 1);
    next_case();

    // CH_MASK at B - 5 counts, B - 3 does not
    prepare(32'h9, 0, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_at(REG_CH_MASK, 32'h1, boundary - 5);
    next_case();

    prepare(32'h3, 0, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_at(REG_CH_MASK, 32'hB, boundary - 3);
    next_case();

    // Mask first at B - 5, CTRL after its response at B - 1: both count
    prepare(32'hF, 2, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_pair(REG_CH_MASK, 32'h7, boundary - 5, REG_CTRL, ctrl_word(0), boundary - 1);
    next_case();

    // CTRL first at B - 3, mask at B + 1
    prepare(32'hF, 2, THR_LOW_ON, THR_LOW_OFF);
    boundary = case_boundary();
    write_pair(REG_CTRL, ctrl_word(0), boundary - 3, REG_CH_MASK, 32'h7, boundary + 1);
    next_case();
  endtask

  // SEQUENCE
  string boundary_kind = "bus";

  initial begin
    longint performed;
    void'($value$plusargs("boundary=%s", boundary_kind));
    if (boundary_kind != "bus" && boundary_kind != "between") begin
      $display("ERROR: +boundary=%s, expected bus or between", boundary_kind);
      $display("BENCH FAIL");
      $finish;
    end

    repeat (6)
      @(negedge clk);
    rst_n = 1'b1;
    bus_rst_n = 1'b1;

    // Channel 3 stays out of the sum until the tone's energy has settled.
    repeat (8)
      to_drive_point();
    write_now(REG_CH_MASK, 32'h7, performed);

    // Lock well after every clear, on an odd edge so that the boundaries
    // fall on bus_clk edges, or on an even one to put them between.
    c0 = 601 + (boundary_kind == "between" ? 1 : 0);
    stream_on = 1'b1;
    last_frame = FIRST_CASE_FRAME + CASE_SPACING * 10 + 1;

    if (boundary_kind == "bus")
      cases_on_bus_edge();
    else
      cases_between_bus_edges();
    wait (checks_done);

    $display("boundary %s: %0d writes at window edges, %0d frames checked", boundary_kind, edge_writes,
             flags_checked);
    $display("STATUS.ADAPT from frame 0: %s", flags_read);
    if (flags_checked != last_frame + 1)
      fail($sformatf("%0d frames checked of %0d", flags_checked, last_frame + 1));
    if (case_frame - CASE_SPACING + 1 > last_frame)
      fail("cases run past the last checked frame");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  always @(negedge clk)
    if (edge_count > WATCHDOG_EDGES) begin
      $display("ERROR edge %0d: watchdog", edge_count);
      $display("BENCH FAIL");
      $finish;
    end

endmodule
