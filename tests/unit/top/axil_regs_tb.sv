// Register bank testbench: map, strobes, W1C, coefficient lock, ordering, both resets and SAT under CH_MASK.
`timescale 1ns/1ps
module axil_regs_tb;

  `include "coef_proto.vh"

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] DELTA = 12'h008;
  localparam logic [11:0] THR_ON = 12'h00C;
  localparam logic [11:0] THR_OFF = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] EVENTS = 12'h018;
  localparam logic [11:0] DROP_CNT = 12'h01C;
  localparam logic [11:0] EMPTY_CNT = 12'h020;
  localparam logic [11:0] CHIRP_CNT = 12'h024;
  localparam logic [11:0] RELOCK_CNT = 12'h028;
  localparam logic [11:0] CH_MASK = 12'h02C;
  localparam logic [11:0] COEF = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h494D_4304;

  // Reset values of the arithmetic settings
  localparam logic [31:0] CTRL_RESET = 32'h0000_0403;
  localparam logic [31:0] DELTA_RESET = 32'd4096;
  localparam logic [31:0] THR_ON_RESET = 32'd65536;
  localparam logic [31:0] THR_OFF_RESET = 32'd16384;

  // CLOCKS
  reg clk = 1'b0;
  reg bus_clk = 1'b0;

  always #3.675 clk = ~clk;

  initial begin
    #3.675;
    forever begin
      bus_clk = ~bus_clk;
      #7.35;
    end
  end

  int clk_edges = 0;

  always @(posedge clk)
    clk_edges++;

  // DEVICE
  reg         rst_pin = 1'b0;
  reg         bus_rst_pin = 1'b0;
  reg         rx_valid = 1'b0;
  reg  [3:0]  sts_sat = 4'd0;
  wire [3:0]  ch_mask;
  reg  [11:0] awaddr = 12'd0;
  reg         awvalid = 1'b0;
  wire        awready;
  reg  [31:0] wdata = 32'd0;
  reg  [3:0]  wstrb = 4'd0;
  reg         wvalid = 1'b0;
  wire        wready;
  wire [1:0]  bresp;
  wire        bvalid;
  reg         bready = 1'b0;
  reg  [11:0] araddr = 12'd0;
  reg         arvalid = 1'b0;
  wire        arready;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        rvalid;
  reg         rready = 1'b0;

  wire        rst_n;
  wire        bus_rst_n;
  wire        run;
  wire        canc_en;
  wire [1:0]  adapt_mode;
  wire        chirp_clr;
  wire [3:0]  mu;
  wire [15:0] delta;
  wire [31:0] thr_on;
  wire [31:0] thr_off;
  wire        event_clear_toggle;
  wire [3:0]  event_clear_mask;
  wire        clk_live;
  wire        locked;
  wire        ready;
  wire        clearing;
  wire [3:0]  events;
  wire [15:0] drop_count;
  wire [15:0] empty_count;
  wire [15:0] chirp_count;
  wire [7:0]  relock_count;
  wire        coef_write;
  wire [5:0]  coef_write_index;
  wire [1:0]  coef_write_strobe;
  wire [15:0] coef_write_data;
  wire [5:0]  coef_read_index;
  wire        coef_read;
  wire [15:0] coef_read_data;

  rst_sync u_rst_sync_clk (
    .clk        (clk),
    .rst_in_n   (rst_pin),
    .test_mode  (1'b0),
    .test_rst_n (rst_pin),
    .rst_out_n  (rst_n)
  );

  rst_sync u_rst_sync_bus (
    .clk        (bus_clk),
    .rst_in_n   (bus_rst_pin),
    .test_mode  (1'b0),
    .test_rst_n (rst_pin),
    .rst_out_n  (bus_rst_n)
  );

  axil_regs dut (
    .bus_clk            (bus_clk),
    .bus_rst_n          (bus_rst_n),
    .scan_en            (1'b0),
    .s_axi_awaddr       (awaddr),
    .s_axi_awvalid      (awvalid),
    .s_axi_awready      (awready),
    .s_axi_wdata        (wdata),
    .s_axi_wstrb        (wstrb),
    .s_axi_wvalid       (wvalid),
    .s_axi_wready       (wready),
    .s_axi_bresp        (bresp),
    .s_axi_bvalid       (bvalid),
    .s_axi_bready       (bready),
    .s_axi_araddr       (araddr),
    .s_axi_arvalid      (arvalid),
    .s_axi_arready      (arready),
    .s_axi_rdata        (rdata),
    .s_axi_rresp        (rresp),
    .s_axi_rvalid       (rvalid),
    .s_axi_rready       (rready),
    .run                (run),
    .canc_en            (canc_en),
    .adapt_mode         (adapt_mode),
    .chirp_clr          (chirp_clr),
    .mu                 (mu),
    .delta              (delta),
    .thr_on             (thr_on),
    .thr_off            (thr_off),
    .ch_mask            (ch_mask),
    .event_clear_toggle (event_clear_toggle),
    .event_clear_mask   (event_clear_mask),
    .clk_live           (clk_live),
    .status             ({clearing, 1'b0, ready, locked}),
    .events             (events),
    .drop_count         (drop_count),
    .empty_count        (empty_count),
    .chirp_count        (chirp_count),
    .relock_count       (relock_count),
    .coef_write         (coef_write),
    .coef_write_index   (coef_write_index),
    .coef_write_strobe  (coef_write_strobe),
    .coef_write_data    (coef_write_data),
    .coef_read_index    (coef_read_index),
    .coef_read          (coef_read),
    .coef_read_data     (coef_read_data)
  );

  wire        smp_acc;
  wire        smp_zero;
  wire        frm_start;
  wire        clr;
  wire        tap_clr;
  wire        cfg_en;
  wire [3:0]  cfg_mu;
  wire [15:0] cfg_delta;
  wire        grid_on;
  wire        frame_load;
  wire [2:0]  slot;
  wire [3:0]  slot_phase;
  wire [15:0] coef_ana;
  wire [15:0] coef_syn;

  frame_ctrl u_frame_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .rx_valid           (rx_valid),
    .chirp_start        (1'b0),
    .sts_ready          (4'hF),
    .sts_sat            (sts_sat),
    .ch_mask            (ch_mask),
    .run                (run),
    .chirp_clr          (chirp_clr),
    .canc_en            (canc_en),
    .mu                 (mu),
    .delta              (delta),
    .event_clear_toggle (event_clear_toggle),
    .event_clear_mask   (event_clear_mask),
    .smp_acc            (smp_acc),
    .smp_zero           (smp_zero),
    .frm_start          (frm_start),
    .clr                (clr),
    .tap_clr            (tap_clr),
    .cfg_en             (cfg_en),
    .cfg_mu             (cfg_mu),
    .cfg_delta          (cfg_delta),
    .grid_on            (grid_on),
    .frame_load         (frame_load),
    .slot               (slot),
    .slot_phase         (slot_phase),
    .clk_live           (clk_live),
    .locked             (locked),
    .ready              (ready),
    .clearing           (clearing),
    .events             (events),
    .drop_count         (drop_count),
    .empty_count        (empty_count),
    .chirp_count        (chirp_count),
    .relock_count       (relock_count)
  );

  coef_bank u_coef_bank (
    .bus_clk      (bus_clk),
    .bus_rst_n    (bus_rst_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .write_enable (coef_write),
    .write_index  (coef_write_index),
    .write_strobe (coef_write_strobe),
    .write_data   (coef_write_data),
    .read_index   (coef_read_index),
    .read_enable  (coef_read),
    .read_data    (coef_read_data),
    .grid_on      (grid_on),
    .slot         (slot),
    .slot_phase   (slot_phase),
    .coef_ana     (coef_ana),
    .coef_syn     (coef_syn)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic expect_value(input string name, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("EXPECT %s: got %h, expected %h (clk edge %0d)", name, got, want, clk_edges);
    end
  endtask

  // Readies, responses and the coefficient store's strobes must be low in
  // every bus cycle in which the domain is in reset
  always @(posedge bus_clk)
    if (!bus_rst_n) begin
      checks++;
      if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0) begin
        errors++;
        $display("EXPECT ready low in bus reset (clk edge %0d)", clk_edges);
      end
      checks++;
      if (bvalid !== 1'b0 || rvalid !== 1'b0 || coef_write !== 1'b0 || coef_read !== 1'b0) begin
        errors++;
        $display("EXPECT bvalid %b, rvalid %b, coef_write %b, coef_read %b low in bus reset (clk edge %0d)",
                 bvalid, rvalid, coef_write, coef_read, clk_edges);
      end
    end

  // AXI MASTER
  // Signals change just after a bus_clk edge; a handshake completes at the
  // next edge that sees valid and ready high.
  localparam int TIMEOUT = 64;

  int write_accept_edge;
  int read_accept_edge;

  task automatic write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int address_delay, input int data_delay, output logic [1:0] response);
    int cycle = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    bit address_taken;
    bready = 1'b1;
    response = 2'bxx;
    while (!response_done && cycle < TIMEOUT && bus_rst_pin) begin
      if (!address_done && cycle >= address_delay) begin
        awaddr = address;
        awvalid = 1'b1;
      end
      if (!data_done && cycle >= data_delay) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
      @(posedge bus_clk);
      address_taken = awvalid && awready;
      if (wvalid && wready)
        data_done = 1'b1;
      if (bvalid) begin
        response = bresp;
        response_done = 1'b1;
      end
      #0.5;
      if (address_taken) begin
        address_done = 1'b1;
        write_accept_edge = clk_edges;
      end
      if (address_done)
        awvalid = 1'b0;
      if (data_done)
        wvalid = 1'b0;
      cycle++;
    end
    // The master drops its transfer when its own reset is asserted
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input logic [1:0] want);
    logic [1:0] response;
    write_split(address, data, strobe, 0, 0, response);
    expect_value($sformatf("write response %h", address), response, want);
  endtask

  // A read is dropped when the synchronized bus reset falls, as by a master
  // in the same reset domain.
  task automatic read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycle = 0;
    bit done = 1'b0;
    bit taken;
    data = 32'hxxxxxxxx;
    response = 2'bxx;
    if (!bus_rst_n)
      return;
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    while (!done && cycle < TIMEOUT && bus_rst_n) begin
      @(posedge bus_clk);
      taken = arvalid && arready;
      if (rvalid) begin
        data = rdata;
        response = rresp;
        done = 1'b1;
      end
      #0.5;
      if (taken) begin
        read_accept_edge = clk_edges;
        arvalid = 1'b0;
      end
      cycle++;
    end
    arvalid = 1'b0;
    rready = 1'b0;
    if (!done && bus_rst_n) begin
      errors++;
      $display("EXPECT read of %h answered within %0d bus cycles", address, TIMEOUT);
    end
  endtask

  task automatic read(input logic [11:0] address, input logic [31:0] want, input logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0]  response;
    read_raw(address, data, response);
    expect_value($sformatf("read response %h", address), response, want_response);
    expect_value($sformatf("read data %h", address), data, want);
  endtask

  task automatic pulse_rx(input int count);
    repeat (count) begin
      @(negedge clk);
      rx_valid = 1'b1;
      @(negedge clk);
      rx_valid = 1'b0;
    end
  endtask

  task automatic pulse_sat(input logic [3:0] channels);
    @(negedge clk);
    sts_sat = channels;
    @(negedge clk);
    sts_sat = 4'd0;
    bus_cycles(2);
  endtask

  task automatic bus_cycles(input int count);
    repeat (count)
      @(posedge bus_clk);
    #0.5;
  endtask

  task automatic check_reset_values();
    read(ID, ID_VALUE, OKAY);
    read(CTRL, CTRL_RESET, OKAY);
    read(DELTA, DELTA_RESET, OKAY);
    read(THR_ON, THR_ON_RESET, OKAY);
    read(THR_OFF, THR_OFF_RESET, OKAY);
    for (int index = 0; index < 48; index++)
      read(COEF + 12'(4 * index), {16'd0, coef_proto(6'(index))}, OKAY);
  endtask

  // SCENARIOS
  logic [11:0] unmapped [8] = '{12'h034, 12'h030, 12'h0FC, 12'h1C0, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
  logic [31:0] data;
  logic [1:0]  response;
  logic [7:0]  sat_trials [10] = '{8'hD2, 8'hD1, 8'hDF, 8'hED, 8'h0F, 8'hF8, 8'h88, 8'h87, 8'h70, 8'h7F};   // {mask, pulses}
  int          release_edge;
  int          drops;

  initial begin : main
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Power-up: both resets, released together
    bus_cycles(4);
    @(negedge bus_clk);
    rst_pin = 1'b1;
    bus_rst_pin = 1'b1;
    bus_cycles(3);

    // RESET VALUES AND MAP
    read(STATUS, 32'h0000_000A, OKAY);
    check_reset_values();
    read(EVENTS, 32'd0, OKAY);
    read(DROP_CNT, 32'd0, OKAY);
    read(EMPTY_CNT, 32'd0, OKAY);
    read(CHIRP_CNT, 32'd0, OKAY);
    read(RELOCK_CNT, 32'd0, OKAY);
    foreach (unmapped[k]) begin
      read(unmapped[k], 32'd0, SLVERR);
      write(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end

    // READ-ONLY REGISTERS REFUSE WRITES
    write(ID, 32'd0, 4'hF, SLVERR);
    write(STATUS, 32'd0, 4'hF, SLVERR);
    write(DROP_CNT, 32'd0, 4'hF, SLVERR);
    write(RELOCK_CNT, 32'd0, 4'hF, SLVERR);
    read(ID, ID_VALUE, OKAY);

    // BYTE STROBES
    write(THR_ON, 32'hAABB_CCDD, 4'b0101, OKAY);
    read(THR_ON, 32'h00BB_00DD, OKAY);
    write(THR_ON, 32'h1234_5678, 4'hF, OKAY);
    read(THR_ON, 32'h1234_5678, OKAY);
    write(DELTA, 32'hFFFF_ABCD, 4'b0010, OKAY);
    read(DELTA, 32'h0000_AB00, OKAY);
    write(CTRL, 32'hFFFF_FFFF, 4'b0001, OKAY);
    read(CTRL, 32'h0000_041F, OKAY);
    write(CTRL, 32'hFFFF_F5E3, 4'b0010, OKAY);
    read(CTRL, 32'h0000_051F, OKAY);
    write(CTRL, 32'h0000_0303, 4'hF, OKAY);
    read(CTRL, 32'h0000_0303, OKAY);

    // COEFFICIENTS ONLY WHILE STOPPED
    write(COEF + 12'd20, 32'h0000_1234, 4'hF, SLVERR);
    read(COEF + 12'd20, {16'd0, coef_proto(6'd5)}, OKAY);
    write(CTRL, 32'h0000_0302, 4'h1, OKAY);
    write(COEF + 12'd20, 32'hFFFF_1234, 4'hF, OKAY);
    read(COEF + 12'd20, 32'h0000_1234, OKAY);
    write(COEF + 12'd188, 32'h0000_00AB, 4'b0001, OKAY);
    read(COEF + 12'd188, {16'd0, coef_proto(6'd47) & 16'hFF00 | 16'h00AB}, OKAY);
    write(CTRL, 32'h0000_0303, 4'h1, OKAY);
    write(COEF + 12'd188, 32'h0000_0000, 4'hF, SLVERR);
    read(COEF + 12'd188, {16'd0, coef_proto(6'd47) & 16'hFF00 | 16'h00AB}, OKAY);

    // ADDRESS AND DATA IN DIFFERENT CYCLES
    write_split(THR_OFF, 32'h0000_0555, 4'hF, 3, 0, response);
    expect_value("write, data first", response, OKAY);
    read(THR_OFF, 32'h0000_0555, OKAY);
    write_split(THR_OFF, 32'h0000_0666, 4'hF, 0, 4, response);
    expect_value("write, address first", response, OKAY);
    read(THR_OFF, 32'h0000_0666, OKAY);

    // READ AND WRITE OF ONE REGISTER ACCEPTED TOGETHER: THE READ SEES THE OLD VALUE
    fork
      write(THR_OFF, 32'h0000_0777, 4'hF, OKAY);
      read_raw(THR_OFF, data, response);
    join
    expect_value("same-cycle accept", write_accept_edge, read_accept_edge);
    expect_value("read beside a write", data, 32'h0000_0666);
    read(THR_OFF, 32'h0000_0777, OKAY);

    // EVENTS: SET BY A DROP, CLEARED BY W1C, STROBES APPLY
    // Processing is stopped, so every rx_valid is dropped.
    write(CTRL, 32'h0000_0302, 4'h1, OKAY);
    drops = 3;
    pulse_rx(drops);
    read(EVENTS, 32'h0000_0004, OKAY);
    read(DROP_CNT, drops, OKAY);
    write(EVENTS, 32'h0000_0004, 4'h0, OKAY);
    read(EVENTS, 32'h0000_0004, OKAY);
    write(EVENTS, 32'h0000_000B, 4'h1, OKAY);
    read(EVENTS, 32'h0000_0004, OKAY);
    write(EVENTS, 32'h0000_0004, 4'h1, OKAY);
    read(EVENTS, 32'h0000_0000, OKAY);

    // A hardware set in the clearing cycle wins, one cycle earlier it does not.
    // The write is performed at the bus edge after its acceptance and applied
    // at the next clk edge.
    for (int offset = 0; offset < 2; offset++) begin
      fork
        write(EVENTS, 32'h0000_0004, 4'h1, OKAY);
        begin
          @(posedge bus_clk iff (awvalid && awready));
          // rx_valid sampled at the perform edge (offset 0) or the edge before
          if (offset == 0)
            @(negedge clk);
          @(negedge clk);
          rx_valid = 1'b1;
          @(negedge clk);
          rx_valid = 1'b0;
        end
      join
      drops++;
      read(EVENTS, (offset == 0) ? 32'h0000_0004 : 32'h0000_0000, OKAY);
    end
    read(DROP_CNT, drops, OKAY);

    // SAT COUNTS ONLY THE CHANNELS THAT CH_MASK KEEPS
    write(EVENTS, 32'h0000_000F, 4'h1, OKAY);
    foreach (sat_trials[k]) begin
      write(CH_MASK, {28'd0, sat_trials[k][7:4]}, 4'h1, OKAY);
      write(EVENTS, 32'h0000_0002, 4'h1, OKAY);
      pulse_sat(sat_trials[k][3:0]);
      read_raw(EVENTS, data, response);
      expect_value($sformatf("SAT, CH_MASK %b, pulses %b", sat_trials[k][7:4], sat_trials[k][3:0]), data[1],
                   |(sat_trials[k][7:4] & sat_trials[k][3:0]));
    end

    // A pulse sampled at the edge that performs the CH_MASK write still uses
    // the old mask, one sampled an edge later the new one.
    for (int offset = 0; offset < 2; offset++) begin
      write(CH_MASK, 32'h0000_000F, 4'h1, OKAY);
      write(EVENTS, 32'h0000_0002, 4'h1, OKAY);
      fork
        write(CH_MASK, 32'h0000_000D, 4'h1, OKAY);
        begin
          @(posedge bus_clk iff (awvalid && awready));
          repeat (2 + offset)
            @(negedge clk);
          sts_sat = 4'b0010;
          @(negedge clk);
          sts_sat = 4'd0;
        end
      join
      bus_cycles(2);
      read_raw(EVENTS, data, response);
      expect_value($sformatf("SAT, channel 1 masked by a write performed %0d edges before its pulse", offset),
                   data[1], offset == 0);
    end
    read(CH_MASK, 32'h0000_000D, OKAY);
    write(CH_MASK, 32'h0000_000F, 4'h1, OKAY);

    // CLK DOMAIN IN RESET: its registers refuse, the bus registers work
    @(negedge clk);
    rst_pin = 1'b0;
    bus_cycles(3);
    read(STATUS, 32'd0, SLVERR);
    read(DROP_CNT, 32'd0, SLVERR);
    write(EVENTS, 32'h0000_000F, 4'hF, SLVERR);
    read(CTRL, 32'h0000_0302, OKAY);
    read(THR_OFF, 32'h0000_0777, OKAY);

    // First access after the release: a read is answered OKAY exactly when
    // its first step (two clk edges after acceptance) sees clk_live.
    @(negedge clk);
    rst_pin = 1'b1;
    release_edge = clk_edges + 1;
    for (int k = 0; k < 4; k++) begin
      read_raw(DROP_CNT, data, response);
      expect_value("response after clk reset", response,
                   (read_accept_edge + 2 >= release_edge + 3) ? OKAY : SLVERR);
      expect_value("counter after clk reset", data, 32'd0);
    end
    read(THR_OFF, 32'h0000_0777, OKAY);

    // BUS RESET IN EACH CYCLE OF A WRITE, at the minimum length of two bus_clk
    // cycles; the clk-domain counters keep their values
    pulse_rx(2);
    for (int offset = 0; offset < 8; offset++) begin
      fork
        write_split(THR_ON, 32'hDEAD_BEEF, 4'hF, 0, offset % 3, response);
        begin
          repeat (offset)
            @(negedge clk);
          #1;
          bus_rst_pin = 1'b0;
          #29.4;
          bus_rst_pin = 1'b1;
        end
      join_any
      wait fork;
      bus_cycles(3);
      read(THR_ON, THR_ON_RESET, OKAY);
      read(DROP_CNT, 32'd2, OKAY);
      read(STATUS, 32'h0000_000A, OKAY);
    end
    check_reset_values();

    // BUS RESET IN EACH CYCLE OF A COEFFICIENT READ, at the minimum length.
    // The pin falls at half-cycle steps from one bus cycle before the read
    // is issued to after its response, and the first read after the release
    // must return the word.
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          bus_cycles(2);
          read_raw(COEF + 12'(4 * offset), data, response);
        end
        begin
          repeat (offset)
            @(negedge clk);
          #1;
          bus_rst_pin = 1'b0;
          #29.4;
          bus_rst_pin = 1'b1;
        end
      join
      wait (bus_rst_n === 1'b1);
      bus_cycles(1);
      read(COEF + 12'(4 * offset), {16'd0, coef_proto(6'(offset))}, OKAY);
    end

    // BOTH RESETS TOGETHER FROM A RANDOM PHASE, then an access at once
    write(CTRL, 32'h0000_001E, 4'h1, OKAY);
    for (int k = 0; k < 6; k++) begin
      #($urandom_range(0, 1470) / 100.0);
      rst_pin = 1'b0;
      bus_rst_pin = 1'b0;
      #29.4;
      rst_pin = 1'b1;
      bus_rst_pin = 1'b1;
      wait (bus_rst_n === 1'b1);
      bus_cycles(1);
      read(CTRL, CTRL_RESET, OKAY);
    end
    bus_cycles(4);
    read(DROP_CNT, 32'd0, OKAY);
    check_reset_values();

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
