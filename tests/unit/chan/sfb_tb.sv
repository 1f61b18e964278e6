// Synthesis bank testbench: history reads by phase from the first frame after a start, terms, coefficients and output rounding.
`timescale 1ns/1ps
module sfb_tb;

  localparam int FRAMES = 400;

  // CLOCK
  reg clk = 1'b0;

  always #3.3335 clk = ~clk;

  // STIMULUS
  reg         rst_n = 1'b0;
  reg         clear = 1'b0;
  reg         run = 1'b0;
  reg  [6:0]  phase = 7'd0;
  reg  [15:0] coef_syn = 16'd0;
  reg  [31:0] rd_data = 32'd0;
  reg         acc_done = 1'b0;
  reg  [20:0] acc_re = 21'd0;
  reg  [20:0] acc_im = 21'd0;

  // DEVICE
  wire [2:0]  block;
  wire        rd_en;
  wire [7:0]  rd_addr;
  wire        term_en;
  wire        term_data;
  wire        term_first;
  wire        term_negate;
  wire        term_last;
  wire [31:0] term_sample;
  wire [15:0] term_coef;
  wire        z_valid;
  wire [15:0] z_re;
  wire [15:0] z_im;
  wire        z_sat;

  sfb u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .clear       (clear),
    .run         (run),
    .phase       (phase),
    .coef_syn    (coef_syn),
    .block       (block),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .term_en     (term_en),
    .term_data   (term_data),
    .term_first  (term_first),
    .term_negate (term_negate),
    .term_last   (term_last),
    .term_sample (term_sample),
    .term_coef   (term_coef),
    .acc_done    (acc_done),
    .acc_re      (acc_re),
    .acc_im      (acc_im),
    .z_valid     (z_valid),
    .z_re        (z_re),
    .z_im        (z_im),
    .z_sat       (z_sat)
  );

  // REFERENCE MODEL
  // Read k = 6j + i of a frame addresses output j's term i in phase 46 + k,
  // block t - i, element (j + 8i + 1) mod 16. The word read comes back one
  // cycle later and enters the MAC two cycles after its access.
  function automatic [7:0] read_address(input int frame, input int k);
    int j = k / 6;
    int i = k % 6;
    read_address = {1'b0, 3'((5 + frame - i) & 7), 4'((j + 8 * i + 1) & 15)};
  endfunction

  function automatic [31:0] word_at(input [7:0] address);
    word_at = {address, ~address, address ^ 8'h5a, address + 8'd1};
  endfunction

  function automatic [15:0] limit16(input [20:0] value);
    if (value[20:15] == {6{value[15]}})
      limit16 = value[15:0];
    else
      limit16 = {value[20], {15{~value[20]}}};
  endfunction

  // CHECKS
  int checks = 0;
  int errors = 0;

  task automatic expect_value(input string what, input longint got, input longint want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %s: got %0h, expected %0h at %0t", what, got, want, $time);
    end
  endtask

  // CYCLE STATE
  // frame counts frames since run rose (-1 while stopped); the previous
  // cycle's inputs are kept for the registered outputs.
  int          frame = -1;
  int          run_cycles = 0;
  reg          last_rd_en = 1'b0;
  reg  [7:0]   last_rd_addr = 8'd0;
  reg  [15:0]  last_coef = 16'd0;
  reg          last_done = 1'b0;
  reg  [20:0]  last_re = 21'd0;
  reg  [20:0]  last_im = 21'd0;
  reg          last_clear = 1'b0;
  reg  [15:0]  z_re_model = 16'd0;
  reg  [15:0]  z_im_model = 16'd0;

  task automatic check_cycle();
    int p = phase;
    if (last_clear) begin
      z_re_model = 16'd0;
      z_im_model = 16'd0;
    end else if (last_done) begin
      z_re_model = limit16(last_re);
      z_im_model = limit16(last_im);
    end
    expect_value("z_valid", z_valid, last_done && !last_clear);
    expect_value("z_re", z_re, z_re_model);
    expect_value("z_im", z_im, z_im_model);
    expect_value("z_sat", z_sat, last_done && !last_clear && (limit16(last_re) != last_re[15:0] || limit16(last_im) != last_im[15:0]));

    if (run && run_cycles > 0) begin
      expect_value("block", block, (5 + frame) & 7);
      expect_value("rd_en", rd_en, p >= 46 && p <= 93);
      if (p >= 46 && p <= 93)
        expect_value("rd_addr", rd_addr, read_address(frame, p - 46));
      expect_value("term_en", term_en, p >= 48);
      if (p >= 48) begin
        int k = p - 48;
        int j = k / 6;
        int i = k % 6;
        expect_value("term_data", term_data, 1'b1);
        expect_value("term_first", term_first, i == 0);
        expect_value("term_last", term_last, i == 5);
        expect_value("term_negate", term_negate, ((j + 8 * i + 1) & 16) == 0);
        expect_value("term_sample", term_sample, word_at(read_address(frame, k)));
        expect_value("term_coef", term_coef, last_coef);
      end
    end else if (!run) begin
      expect_value("term_en", term_en, 1'b0);
    end
  endtask

  // SEQUENCE
  // Runs start in phase 0, as after lock. A clear or stop in mid-frame drops
  // run for a few cycles, and the next run starts again from phase 0.
  initial begin
    int seed;
    static int frames_done = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    while (frames_done < FRAMES) begin
      @(negedge clk);
      check_cycle();
      last_rd_en = rd_en;
      last_rd_addr = rd_addr;

      // inputs of the next cycle
      @(posedge clk);
      #1;
      last_coef = coef_syn;
      last_done = acc_done;
      last_re = acc_re;
      last_im = acc_im;
      last_clear = clear;

      rd_data = last_rd_en ? word_at(last_rd_addr) : $urandom;
      coef_syn = $urandom;
      acc_done = ($urandom_range(0, 5) == 0);
      acc_re = ($urandom_range(0, 1) == 0) ? 21'($signed(16'($urandom))) : 21'($urandom);
      acc_im = ($urandom_range(0, 1) == 0) ? 21'($signed(16'($urandom))) : 21'($urandom);
      clear = 1'b0;

      if (!run) begin
        if ($urandom_range(0, 3) == 0) begin
          run = 1'b1;
          phase = 7'd0;
          frame = 0;
          run_cycles = 0;
        end
      end else begin
        run_cycles++;
        if (phase == 7'd95) begin
          phase = 7'd0;
          frame++;
          frames_done++;
        end else begin
          phase = phase + 7'd1;
        end
        if ($urandom_range(0, 600) == 0) begin
          clear = $urandom_range(0, 1);
          run = 1'b0;
          phase = 7'd0;
          frame = -1;
        end
      end
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
