// Unit testbench of the canceller against the reference model's slot results.
`timescale 1ns/1ps
module nlms_tb;

  parameter NLMS_LANES = 1;

  localparam TAPS = 4 * NLMS_LANES;
  localparam RECORD = 26 + 16 * TAPS;
  localparam MAX_WORDS = 2 + 128 * RECORD;

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst_n = 1'b1;

  initial #1 rst_n = 1'b0;

  always #3.675 clk = ~clk;

  // STIMULUS
  reg         clr = 1'b1;
  reg         run = 1'b0;
  reg  [6:0]  phase = 7'd0;
  reg         frm_adapt = 1'b0;
  reg         frm_tap_clr = 1'b0;
  reg         frm_en = 1'b0;
  reg  [3:0]  frm_mu = 4'd0;
  reg  [15:0] frm_delta = 16'd0;
  reg         fft_valid = 1'b0;
  reg  [2:0]  fft_k = 3'd0;
  reg  [15:0] fft_d_i = 16'd0;
  reg  [15:0] fft_d_q = 16'd0;
  reg  [15:0] fft_r_i = 16'd0;
  reg  [15:0] fft_r_q = 16'd0;
  reg         clearing = 1'b0;
  reg  [6:0]  clear_addr = 7'd0;

  wire        e_valid;
  wire [2:0]  e_k;
  wire [15:0] e_i;
  wire [15:0] e_q;
  wire        sat;
  wire        ref_a_men;
  wire        ref_a_wen;
  wire        ref_a_ren;
  wire [7:0]  ref_a_addr;
  wire [31:0] ref_a_din;
  wire [31:0] ref_a_dout;
  wire        ref_b_men;
  wire        ref_b_wen;
  wire        ref_b_ren;
  wire [7:0]  ref_b_addr;
  wire [31:0] ref_b_din;
  wire [31:0] ref_b_dout;
  wire        tap_a_men;
  wire        tap_a_wen;
  wire        tap_a_ren;
  wire [7:0]  tap_a_addr;
  wire [31:0] tap_a_din;
  wire [31:0] tap_a_dout;
  wire        tap_b_men;
  wire        tap_b_wen;
  wire        tap_b_ren;
  wire [7:0]  tap_b_addr;
  wire [31:0] tap_b_din;
  wire [31:0] tap_b_dout;

  nlms #(
    .NLMS_LANES (NLMS_LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .clr         (clr),
    .run         (run),
    .phase       (phase),
    .frm_adapt   (frm_adapt),
    .frm_tap_clr (frm_tap_clr),
    .frm_en      (frm_en),
    .frm_mu      (frm_mu),
    .frm_delta   (frm_delta),
    .fft_valid   (fft_valid),
    .fft_k       (fft_k),
    .fft_d_i     (fft_d_i),
    .fft_d_q     (fft_d_q),
    .fft_r_i     (fft_r_i),
    .fft_r_q     (fft_r_q),
    .e_valid     (e_valid),
    .e_k         (e_k),
    .e_i         (e_i),
    .e_q         (e_q),
    .sat         (sat),
    .ref_a_men   (ref_a_men),
    .ref_a_wen   (ref_a_wen),
    .ref_a_ren   (ref_a_ren),
    .ref_a_addr  (ref_a_addr),
    .ref_a_din   (ref_a_din),
    .ref_a_dout  (ref_a_dout),
    .ref_b_men   (ref_b_men),
    .ref_b_wen   (ref_b_wen),
    .ref_b_ren   (ref_b_ren),
    .ref_b_addr  (ref_b_addr),
    .ref_b_din   (ref_b_din),
    .ref_b_dout  (ref_b_dout),
    .tap_a_men   (tap_a_men),
    .tap_a_wen   (tap_a_wen),
    .tap_a_ren   (tap_a_ren),
    .tap_a_addr  (tap_a_addr),
    .tap_a_din   (tap_a_din),
    .tap_a_dout  (tap_a_dout),
    .tap_b_men   (tap_b_men),
    .tap_b_wen   (tap_b_wen),
    .tap_b_ren   (tap_b_ren),
    .tap_b_addr  (tap_b_addr),
    .tap_b_din   (tap_b_din),
    .tap_b_dout  (tap_b_dout)
  );

  // MEMORIES
  // One lane runs on the single-port wrapper, as the partition does, and two
  // lanes on the two-port wrapper. tap_array follows the tap memory's words.
  wire [31:0] tap_array [0:63];
  genvar      word;

  generate
    if (NLMS_LANES == 1) begin : g_one_port
      mem_1p256x32 #(
        .CLEAR_HALF (0)
      ) u_mem_ref (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .clear      (clearing),
        .clear_addr (clear_addr),
        .a_men      (ref_a_men),
        .a_wen      (ref_a_wen),
        .a_ren      (ref_a_ren),
        .a_addr     (ref_a_addr),
        .a_din      (ref_a_din),
        .a_dout     (ref_a_dout),
        .b_men      (ref_b_men),
        .b_wen      (ref_b_wen),
        .b_ren      (ref_b_ren),
        .b_addr     (ref_b_addr),
        .b_din      (ref_b_din),
        .b_dout     (ref_b_dout)
      );

      mem_1p256x32 #(
        .CLEAR_HALF (0)
      ) u_mem_tap (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .clear      (clearing),
        .clear_addr (clear_addr),
        .a_men      (tap_a_men),
        .a_wen      (tap_a_wen),
        .a_ren      (tap_a_ren),
        .a_addr     (tap_a_addr),
        .a_din      (tap_a_din),
        .a_dout     (tap_a_dout),
        .b_men      (tap_b_men),
        .b_wen      (tap_b_wen),
        .b_ren      (tap_b_ren),
        .b_addr     (tap_b_addr),
        .b_din      (tap_b_din),
        .b_dout     (tap_b_dout)
      );

      for (word = 0; word < 64; word = word + 1) begin : g_word
        assign tap_array[word] = u_mem_tap.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
      end
    end else begin : g_two_ports
      mem_2p256x32 u_mem_ref (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .clear      (clearing),
        .clear_addr (clear_addr),
        .a_men      (ref_a_men),
        .a_wen      (ref_a_wen),
        .a_ren      (ref_a_ren),
        .a_addr     (ref_a_addr),
        .a_din      (ref_a_din),
        .a_dout     (ref_a_dout),
        .b_men      (ref_b_men),
        .b_wen      (ref_b_wen),
        .b_ren      (ref_b_ren),
        .b_addr     (ref_b_addr),
        .b_din      (ref_b_din),
        .b_dout     (ref_b_dout)
      );

      mem_2p256x32 u_mem_tap (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .clear      (clearing),
        .clear_addr (clear_addr),
        .a_men      (tap_a_men),
        .a_wen      (tap_a_wen),
        .a_ren      (tap_a_ren),
        .a_addr     (tap_a_addr),
        .a_din      (tap_a_din),
        .a_dout     (tap_a_dout),
        .b_men      (tap_b_men),
        .b_wen      (tap_b_wen),
        .b_ren      (tap_b_ren),
        .b_addr     (tap_b_addr),
        .b_din      (tap_b_din),
        .b_dout     (tap_b_dout)
      );

      for (word = 0; word < 64; word = word + 1) begin : g_word
        assign tap_array[word] = u_mem_tap.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      end
    end
  endgenerate

  // VECTORS
  reg [31:0] vectors [0:MAX_WORDS-1];
  integer frames;
  integer checks = 0;
  integer errors = 0;

  // The vectors are read from the folder of this file, so that a patched
  // copy of the bench reads its own.
  function automatic string bench_folder();
    string path;
    integer last;
    begin
      path = `__FILE__;
      last = -1;
      for (integer index = 0; index < path.len(); index = index + 1)
        if (path[index] == "/")
          last = index;
      return path.substr(0, last);
    end
  endfunction

  initial begin
    $readmemh($sformatf("%svectors_l%0d.hex", bench_folder(), NLMS_LANES), vectors);
    frames = vectors[0];
    if (vectors[1] != RECORD) begin
      $display("nlms_tb: record of %0d words, expected %0d", vectors[1], RECORD);
      $fatal(1, "BENCH FAIL");
    end
  end

  function [31:0] field(input integer frame, input integer offset);
    field = vectors[2 + frame * RECORD + offset];
  endfunction

  task automatic fail(input [8*80-1:0] what, input integer frame, input integer slot, input [31:0] got, input [31:0] want);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("nlms_tb: %0s, frame %0d slot %0d: got %08h, expected %08h", what, frame, slot, got, want);
    end
  endtask

  // TAP MEMORY CHECK
  function [31:0] tap_word(input integer address);
    tap_word = tap_array[address];
  endfunction

  task automatic check_taps(input integer frame);
    integer band;
    integer tap;
    integer offset;
    reg [31:0] got_re;
    reg [31:0] got_im;
    reg [31:0] want_re;
    reg [31:0] want_im;
    begin
      for (band = 0; band < 8; band = band + 1) begin
        for (tap = 0; tap < TAPS; tap = tap + 1) begin
          offset = 26 + 2 * (band * TAPS + tap);
          want_re = field(frame, offset);
          want_im = field(frame, offset + 1);
          got_re = {{16{tap_word(band * 8 + tap)[15]}}, tap_word(band * 8 + tap)[15:0]};
          got_im = {{16{tap_word(band * 8 + tap)[31]}}, tap_word(band * 8 + tap)[31:16]};
          checks = checks + 1;
          if (got_re != want_re || got_im != want_im) begin
            fail("tap re", frame, band, got_re, want_re);
            fail("tap im", frame, band, got_im, want_im);
          end
        end
      end
    end
  endtask

  // RESULT CHECKS
  // Slot 7's tap saturation shows in phases 0 to 2 of the next frame, and
  // with one lane its last tap is written in phase 4. Each result is filed
  // under the frame that owns it and checked in phase 5 of the frame after.
  integer    frame_tag = -1;
  reg        collecting = 1'b0;
  reg [7:0]  e_seen [0:127];
  reg [15:0] sat_seen [0:127];
  integer    slot;
  integer    cycle;
  integer    owner;

  initial begin
    for (owner = 0; owner < 128; owner = owner + 1) begin
      e_seen[owner] = 8'd0;
      sat_seen[owner] = 16'd0;
    end
  end

  always @(posedge clk) begin
    if (run && collecting) begin
      slot = phase / 12;
      cycle = phase % 12;
      if (e_valid) begin
        checks = checks + 1;
        if (frame_tag < 0 || frame_tag >= frames || cycle != 6 || e_k != slot)
          fail("error timing", frame_tag, slot, {e_k, 21'd0, phase}, slot);
        else begin
          if ({e_q, e_i} != field(frame_tag, 17 + slot))
            fail("error", frame_tag, slot, {e_q, e_i}, field(frame_tag, 17 + slot));
          e_seen[frame_tag][e_k] = 1'b1;
        end
      end
      if (sat) begin
        owner = (slot == 0 && cycle <= 2) ? frame_tag - 1 : frame_tag;
        if (owner < 0 || owner >= frames)
          fail("saturation pulse", frame_tag, slot, {25'd0, phase}, 0);
        else if (cycle == 6)
          sat_seen[owner][2 * slot] = 1'b1;
        else if (cycle == 11)
          sat_seen[owner][2 * slot + 1] = 1'b1;
        else if (cycle <= 2)
          sat_seen[owner][(2 * slot + 15) % 16] = 1'b1;
        else
          fail("saturation pulse", frame_tag, slot, {25'd0, phase}, 0);
      end
    end
  end

  // SKIPPED UPDATES
  // A slot of an adapting frame whose error saturated leaves its subband's
  // taps as the frame before left them. The counts must show each case at
  // least once: the skip itself, the next slot adapting again, slot 7 whose
  // writes fall into the next frame, and a tap clear after a frame with a
  // skip.
  integer skipped = 0;
  integer resumed = 0;
  integer skipped_last = 0;
  integer cleared_after = 0;
  reg     skip_before = 1'b0;      // the frame checked before had a skip

  function automatic adapting(input integer frame);
    reg [31:0] header;
    begin
      header = field(frame, 0);
      adapting = header[24] && header[23];
    end
  endfunction

  function automatic error_saturated(input integer frame, input integer band);
    reg [31:0] flags;
    begin
      flags = field(frame, 25);
      error_saturated = flags[2 * band];
    end
  endfunction

  function automatic taps_moved(input integer frame, input integer band);
    integer tap;
    integer offset;
    begin
      taps_moved = 1'b0;
      for (tap = 0; tap < TAPS; tap = tap + 1) begin
        offset = 26 + 2 * (band * TAPS + tap);
        if (field(frame, offset) != field(frame - 1, offset) || field(frame, offset + 1) != field(frame - 1, offset + 1))
          taps_moved = 1'b1;
      end
    end
  endfunction

  task automatic check_skips(input integer frame);
    integer    band;
    integer    tap;
    integer    offset;
    reg        any;
    reg        first;
    reg [31:0] header;
    reg [31:0] got_re;
    reg [31:0] got_im;
    begin
      any = 1'b0;
      header = field(frame, 0);
      first = header[31];
      if (!first && header[22] && skip_before)
        cleared_after = cleared_after + 1;
      for (band = 0; band < 8; band = band + 1) begin
        if (adapting(frame) && error_saturated(frame, band)) begin
          any = 1'b1;
          skipped = skipped + 1;
          if (band == 7)
            skipped_last = skipped_last + 1;
          if (band < 7 && !error_saturated(frame, band + 1) && !first && taps_moved(frame, band + 1))
            resumed = resumed + 1;
          for (tap = 0; tap < TAPS && !first; tap = tap + 1) begin
            offset = 26 + 2 * (band * TAPS + tap);
            got_re = {{16{tap_word(band * 8 + tap)[15]}}, tap_word(band * 8 + tap)[15:0]};
            got_im = {{16{tap_word(band * 8 + tap)[31]}}, tap_word(band * 8 + tap)[31:16]};
            checks = checks + 1;
            if (got_re != field(frame - 1, offset) || got_im != field(frame - 1, offset + 1)) begin
              fail("skipped slot's tap re", frame, band, got_re, field(frame - 1, offset));
              fail("skipped slot's tap im", frame, band, got_im, field(frame - 1, offset + 1));
            end
          end
        end
      end
      skip_before = any;
    end
  endtask

  task automatic check_frame(input integer done);
    begin
      checks = checks + 2;
      if (e_seen[done] != 8'hff)
        fail("missing errors", done, 0, {24'd0, e_seen[done]}, 32'hff);
      if ({16'd0, sat_seen[done]} != field(done, 25))
        fail("saturation", done, 0, {16'd0, sat_seen[done]}, field(done, 25));
      check_taps(done);
      check_skips(done);
    end
  endtask

  // UPDATE SHIFT COVERAGE
  // Each lane must pass an update product that is not zero through its
  // shifter at every step exponent from -6 up, in a slot whose update is
  // kept. shift holds m + mu, which is the exponent plus 6. With one lane P
  // sums four samples, so m stops at 33 and the exponent at 42.
  // +mask_shift=N drops exponent N from the counts, to show that the check
  // fails.
  localparam SHIFT_MAX = (NLMS_LANES == 1) ? 42 : 43;
  integer shift_count [0:NLMS_LANES-1][-6:SHIFT_MAX];
  integer mask_shift = 99;
  integer shift_lane;
  integer exponent;

  initial begin
    void'($value$plusargs("mask_shift=%d", mask_shift));
    for (shift_lane = 0; shift_lane < NLMS_LANES; shift_lane = shift_lane + 1)
      for (exponent = -6; exponent <= SHIFT_MAX; exponent = exponent + 1)
        shift_count[shift_lane][exponent] = 0;
  end

  always @(posedge clk) begin
    if (dut.mul_kind == 2'd3 && dut.mul_upd_en && !dut.upd_skip && $signed({1'b0, dut.shift}) - 6 != mask_shift)
      for (integer lane = 0; lane < NLMS_LANES; lane = lane + 1)
        if (dut.lane_re[40 * lane +: 40] != 0 || dut.lane_im[40 * lane +: 40] != 0)
          shift_count[lane][$signed({1'b0, dut.shift}) - 6] = shift_count[lane][$signed({1'b0, dut.shift}) - 6] + 1;
  end

  task automatic check_shifts;
    string row;
    integer missed;
    begin
      missed = 0;
      $display("nlms_tb: update shift  %s", (NLMS_LANES == 1) ? "lane 0" : "lane 0  lane 1");
      for (integer value = -6; value <= SHIFT_MAX; value = value + 1) begin
        row = $sformatf("nlms_tb: %12d", value);
        for (integer lane = 0; lane < NLMS_LANES; lane = lane + 1) begin
          row = {row, $sformatf("  %6d", shift_count[lane][value])};
          if (shift_count[lane][value] == 0)
            missed = missed + 1;
        end
        $display("%s", row);
      end
      checks = checks + 1;
      if (missed != 0) begin
        errors = errors + 1;
        $display("nlms_tb: %0d update shifts of a lane never taken", missed);
      end
    end
  endtask

  // FRAME SEQUENCE
  // Stimulus changes 1 ns after the edge, clear of the gated registers' clocks.
  // The FFT pair holds from its phase until the next pair, as the FFT's
  // output registers do, because one lane writes X_7 in phase 9.
  integer frame;
  integer step;

  task automatic clear_all;
    begin
      collecting = 1'b0;
      clr <= 1'b1;
      run <= 1'b0;
      phase <= 7'd0;
      for (step = 0; step < 132; step = step + 1) begin
        @(posedge clk) #1;
        clearing <= step < 128;
        clear_addr <= step[6:0];
      end
      @(posedge clk) #1;
      clearing <= 1'b0;
      clear_addr <= 7'd0;
      clr <= 1'b0;
      repeat (6) @(posedge clk);
      #1;
    end
  endtask

  // Called 1 ns after the edge that ends phase 95 or the clear.
  task automatic play(input integer number, input integer check_previous);
    begin
      frame_tag <= (number >= 0) ? number : check_previous + 1;
      collecting = 1'b1;
      run <= 1'b1;
      phase <= 7'd0;
      if (number >= 0) begin
        frm_en <= field(number, 0) >> 24;
        frm_adapt <= field(number, 0) >> 23;
        frm_tap_clr <= field(number, 0) >> 22;
        frm_mu <= field(number, 0) >> 16;
        frm_delta <= field(number, 0);
      end
      for (step = 1; step < 96; step = step + 1) begin
        @(posedge clk) #1;
        if (step == 5 && check_previous >= 0)
          check_frame(check_previous);
        if (number < 0 && step == 5) begin
          run <= 1'b0;
          collecting = 1'b0;
          step = 96;
        end else begin
          phase <= step[6:0];
          fft_valid <= step >= 80 && step < 88;
          fft_k <= step[2:0];
          if (step >= 80 && step < 88) begin
            fft_d_i <= field(number, 1 + step - 80);
            fft_d_q <= field(number, 1 + step - 80) >> 16;
            fft_r_i <= field(number, 9 + step - 80);
            fft_r_q <= field(number, 9 + step - 80) >> 16;
          end
        end
      end
      if (number >= 0)
        @(posedge clk) #1;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    for (frame = 0; frame < frames; frame = frame + 1) begin
      if (field(frame, 0) >> 31) begin
        if (frame > 0)
          play(-1, frame - 1);
        clear_all;
        play(frame, -1);
      end else begin
        play(frame, frame - 1);
      end
    end
    play(-1, frames - 1);
    repeat (4) @(posedge clk);
    $display("nlms_tb: skipped updates %0d, next slot adapting %0d, in slot 7 %0d, tap clear after a skip %0d",
             skipped, resumed, skipped_last, cleared_after);
    if (skipped == 0 || resumed == 0 || skipped_last == 0 || cleared_after == 0) begin
      errors = errors + 1;
      $display("nlms_tb: the vectors miss a case of the skipped update");
    end
    check_shifts;
    $display("nlms_tb: lanes %0d, %0d frames, %0d checks, %0d failed", NLMS_LANES, frames, checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("nlms_tb: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
