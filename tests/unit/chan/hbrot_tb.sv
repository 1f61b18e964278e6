// Rotator testbench: forward and inverse rotations, FFT twiddle products and the inverse output's priority.
`timescale 1ns/1ps
module hbrot_tb;

  localparam int U_W = 21;
  localparam int W_W = 20;
  localparam int REQUESTS = 4000;

  // CLOCK
  reg clk = 1'b0;

  always #3.3335 clk = ~clk;

  // STIMULUS
  reg                 rst_n = 1'b0;
  reg                 clear = 1'b0;
  reg                 fwd_next = 1'b0;
  reg  [3:0]          fwd_next_index = 4'd0;
  reg  [U_W-1:0]      fwd_re = '0;
  reg  [U_W-1:0]      fwd_im = '0;
  reg                 inv_next = 1'b0;
  reg  [3:0]          inv_next_index = 4'd0;
  reg  [W_W-1:0]      inv_re = '0;
  reg  [W_W-1:0]      inv_im = '0;
  reg                 fft_next = 1'b0;
  reg  [2:0]          fft_twiddle = 3'd0;
  reg  [U_W-1:0]      fft_re = '0;
  reg  [U_W-1:0]      fft_im = '0;

  // DEVICE
  wire                fwd_valid;
  wire                inv_valid;
  wire [3:0]          out_index;
  wire [W_W-1:0]      fwd_out_re;
  wire [W_W-1:0]      fwd_out_im;
  wire [15:0]         inv_out_re;
  wire [15:0]         inv_out_im;
  wire                inv_sat;
  wire [U_W+16:0]     prod_sum;
  wire [U_W+16:0]     prod_re;
  wire [U_W+16:0]     prod_im;

  hbrot #(.U_W(U_W), .W_W(W_W)) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .clear          (clear),
    .fwd_next       (fwd_next),
    .fwd_next_index (fwd_next_index),
    .fwd_re         (fwd_re),
    .fwd_im         (fwd_im),
    .inv_next       (inv_next),
    .inv_next_index (inv_next_index),
    .inv_re         (inv_re),
    .inv_im         (inv_im),
    .fft_next       (fft_next),
    .fft_twiddle    (fft_twiddle),
    .fft_re         (fft_re),
    .fft_im         (fft_im),
    .fwd_valid      (fwd_valid),
    .inv_valid      (inv_valid),
    .out_index      (out_index),
    .fwd_out_re     (fwd_out_re),
    .fwd_out_im     (fwd_out_im),
    .inv_out_re     (inv_out_re),
    .inv_out_im     (inv_out_im),
    .inv_sat        (inv_sat),
    .prod_sum       (prod_sum),
    .prod_re        (prod_re),
    .prod_im        (prod_im)
  );

  // REFERENCE MODEL
  // Factor b is -exp(+j pi b / 16) in Q1.15, cosine and sine rounded.
  function automatic void factor(input int index, output longint re, output longint im);
    int table_cos [0:8] = '{32768, 32138, 30274, 27246, 23170, 18205, 12540, 6393, 0};
    int fold = (index <= 8) ? index : 16 - index;
    re = (index <= 8) ? -table_cos[fold] : table_cos[fold];
    im = -table_cos[8 - fold];
  endfunction

  function automatic void products(input int index, input longint a, input longint b,
                                   output longint k_sum, output longint k_re, output longint k_im);
    longint c;
    longint s;
    factor(index, c, s);
    k_sum = (a + b) * c;
    k_re = a * (s - c);
    k_im = b * (c + s);
  endfunction

  function automatic longint limit16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint signed_of(input longint value, input int width);
    return (value << (64 - width)) >>> (64 - width);
  endfunction

  // CHECKS
  int checks = 0;
  int errors = 0;

  task automatic expect_value(input string what, input longint got, input longint want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %s: got %0d, expected %0d at %0t", what, got, want, $time);
    end
  endtask

  // REQUESTS
  // Kinds: 0 branch sum, 1 inverse output, 2 FFT difference, 3 branch sum and
  // inverse output in one cycle, where the inverse output must win.
  task automatic scramble();
    fwd_re = $urandom;
    fwd_im = $urandom;
    inv_re = $urandom;
    inv_im = $urandom;
    fft_re = $urandom;
    fft_im = $urandom;
    fwd_next_index = $urandom;
    inv_next_index = $urandom;
    fft_twiddle = $urandom;
  endtask

  task automatic request(input int kind);
    int index;
    longint a;
    longint b;
    longint k_sum;
    longint k_re;
    longint k_im;
    longint sum_re;
    longint sum_im;
    bit inverse = (kind == 1 || kind == 3);

    @(negedge clk);
    scramble();
    fwd_next = (kind == 0 || kind == 3);
    inv_next = inverse;
    fft_next = (kind == 2);

    @(negedge clk);
    fwd_next = 1'b0;
    inv_next = 1'b0;
    fft_next = 1'b0;
    fwd_re = $urandom;
    fwd_im = $urandom;
    inv_re = $urandom;
    inv_im = $urandom;
    fft_re = $urandom;
    fft_im = $urandom;
    if (kind == 2) begin
      index = 2 * fft_twiddle;
      a = signed_of(fft_re, U_W);
      b = signed_of(fft_im, U_W);
    end else if (inverse) begin
      index = inv_next_index;
      a = signed_of(inv_re, W_W);
      b = signed_of(inv_im, W_W);
    end else begin
      index = fwd_next_index;
      a = signed_of(fwd_re, U_W);
      b = signed_of(fwd_im, U_W);
    end
    products(index, a, b, k_sum, k_re, k_im);
    sum_re = k_im - k_sum;
    sum_im = -k_sum - k_re;

    @(negedge clk);
    scramble();
    expect_value("prod_sum", signed_of(prod_sum, U_W + 17), k_sum);
    expect_value("prod_re", signed_of(prod_re, U_W + 17), k_re);
    expect_value("prod_im", signed_of(prod_im, U_W + 17), k_im);
    expect_value("fwd_valid", fwd_valid, kind == 0);
    expect_value("inv_valid", inv_valid, inverse);
    if (kind != 2)
      expect_value("out_index", out_index, index);
    if (kind == 0) begin
      expect_value("fwd_out_re", fwd_out_re, ((sum_re + (1 << 14)) >>> 15) & ((1 << W_W) - 1));
      expect_value("fwd_out_im", fwd_out_im, ((sum_im + (1 << 14)) >>> 15) & ((1 << W_W) - 1));
    end
    if (inverse) begin
      longint round_re = (sum_re + (1 << 15)) >>> 16;
      longint round_im = (sum_im + (1 << 15)) >>> 16;
      expect_value("inv_out_re", signed_of(inv_out_re, 16), limit16(round_re));
      expect_value("inv_out_im", signed_of(inv_out_im, 16), limit16(round_im));
      expect_value("inv_sat", inv_sat, limit16(round_re) != round_re || limit16(round_im) != round_im);
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int i = 0; i < REQUESTS; i++) begin
      request($urandom_range(0, 3));
      repeat ($urandom_range(0, 2)) begin
        @(negedge clk);
        scramble();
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
    #2ms;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
