// Shared 16-point radix-2 FFT engine with one complex multiplier and two working sets.
module fft16 #(
  parameter W = 20                 // working set width
) (
  input                clk,
  input                rst_n,
  input                clear,
  input                run,
  input      [6:0]     phase,
  // rotated branch sums
  input                load_valid,
  input      [3:0]     load_index,
  input      [W-1:0]   load_re,
  input      [W-1:0]   load_im,
  // errors from the canceller
  input                e_valid,
  input      [2:0]     e_k,
  input      [15:0]    e_i,
  input      [15:0]    e_q,
  // inverse outputs to the rotator
  output reg           drain_next,
  output reg [3:0]     drain_index,
  output reg [W-1:0]   drain_re,
  output reg [W-1:0]   drain_im,
  // spectrum to the canceller and the energy unit
  output reg           fft_valid,
  output reg [2:0]     fft_k,
  output     [15:0]    fft_d_i,
  output     [15:0]    fft_d_q,
  output     [15:0]    fft_r_i,
  output     [15:0]    fft_r_q,
  output               neg_valid,
  output     [15:0]    neg_re,
  output     [15:0]    neg_im,
  output               sat
);

  // SCHEDULE
  // Inverse: 32 butterflies in phases 94 to 29. Forward: stage 0 follows the
  // rotated sums (phases 30 to 51, every third cycle), stages 1 to 3 run in
  // phases 52 to 75. Spectrum pairs are read in phases 79 to 86.
  reg [1:0] third;                 // phase mod 3
  reg [2:0] first_count;

  wire inv_window = phase >= 7'd94 || phase <= 7'd29;
  wire first_window = phase >= 7'd30 && phase <= 7'd51;
  wire late_window = phase >= 7'd52 && phase <= 7'd75;
  wire out_window = phase >= 7'd79 && phase <= 7'd86;
  wire drain_window = phase >= 7'd34 && phase <= 7'd79;
  wire inv_load = !run || phase == 7'd93;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      third <= 2'd0;
      first_count <= 3'd0;
    end else if (clear || !run || phase == 7'd95) begin
      third <= 2'd0;
      first_count <= 3'd0;
    end else begin
      third <= (third == 2'd2) ? 2'd0 : third + 2'd1;
      if (first_window && third == 2'd0)
        first_count <= first_count + 3'd1;
    end
  end

  wire [6:0] inv_step_wide = (phase >= 7'd94) ? phase - 7'd94 : phase + 7'd2;
  wire [6:0] late_step_wide = phase - 7'd44;
  wire       issue_inv = run && inv_window;
  wire       issue_fwd = run && ((first_window && third == 2'd0) || late_window);
  wire [4:0] step = issue_inv ? inv_step_wide[4:0] : (late_window ? late_step_wide[4:0] : {2'b00, first_count});
  wire [1:0] stage = step[4:3];
  wire [2:0] index = step[2:0];

  // Lower index of the pair: {0, index} rotated right by the stage.
  reg [3:0] top;
  reg [3:0] span;

  always @(*) begin
    case (stage)
      2'd0:    top = {1'b0, index};
      2'd1:    top = {index[0], 1'b0, index[2:1]};
      2'd2:    top = {index[1:0], 1'b0, index[2]};
      default: top = {index, 1'b0};
    endcase
    span = 4'd8 >> stage;
  end

  wire [3:0] bottom = top | span;
  wire [3:0] twiddle_wide = (top & (span - 4'd1)) << stage;
  wire [2:0] twiddle = twiddle_wide[2:0];

  // Spectrum pair k reads X_k and X_(15-k), stored at bit-reversed positions.
  wire [2:0] out_k = phase[2:0] - 3'd7;
  wire [3:0] out_top = {out_k[0], out_k[1], out_k[2], 1'b0};
  wire [3:0] out_bottom = ~out_top;

  // Inverse output m is read in phase 34 + 3m, two cycles ahead of its rotation.
  reg  [3:0] drain_m;
  wire       drain_read = run && drain_window && third == 2'd1;
  wire [3:0] drain_position = {drain_m[0], drain_m[1], drain_m[2], drain_m[3]};

  // WORKING SETS
  reg [W-1:0] fwd_re [0:15];
  reg [W-1:0] fwd_im [0:15];
  reg [W-1:0] inv_re [0:15];
  reg [W-1:0] inv_im [0:15];
  reg [15:0]  err_i [0:7];
  reg [15:0]  err_q [0:7];

  // OPERAND READ
  reg [W-1:0] op_a_re;
  reg [W-1:0] op_a_im;
  reg [W-1:0] op_b_re;
  reg [W-1:0] op_b_im;
  reg [2:0]   tw_index;
  reg         s1_valid;
  reg         s1_inv;
  reg [1:0]   s1_stage;
  reg [3:0]   s1_top;
  reg [3:0]   s1_bottom;

  wire [3:0] read_a = out_window ? out_top : top;
  wire [3:0] read_b = out_window ? out_bottom : bottom;

  // Twiddles T[p] = -exp(+j 2 pi p / 16) in Q1.15, conjugate-free in both directions.
  function [31:0] twiddle_factor(input [2:0] p);
    case (p)
      3'd0:    twiddle_factor = {16'sd0,      -16'sd32768};
      3'd1:    twiddle_factor = {-16'sd12540, -16'sd30274};
      3'd2:    twiddle_factor = {-16'sd23170, -16'sd23170};
      3'd3:    twiddle_factor = {-16'sd30274, -16'sd12540};
      3'd4:    twiddle_factor = {-16'sd32768, 16'sd0};
      3'd5:    twiddle_factor = {-16'sd30274, 16'sd12540};
      3'd6:    twiddle_factor = {-16'sd23170, 16'sd23170};
      default: twiddle_factor = {-16'sd12540, 16'sd30274};
    endcase
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_inv <= 1'b0;
      s1_stage <= 2'd0;
      s1_top <= 4'd0;
      s1_bottom <= 4'd0;
      fft_valid <= 1'b0;
      fft_k <= 3'd0;
    end else if (clear) begin
      s1_valid <= 1'b0;
      s1_inv <= 1'b0;
      s1_stage <= 2'd0;
      s1_top <= 4'd0;
      s1_bottom <= 4'd0;
      fft_valid <= 1'b0;
      fft_k <= 3'd0;
    end else begin
      s1_valid <= issue_inv || issue_fwd;
      s1_inv <= issue_inv;
      s1_stage <= stage;
      s1_top <= top;
      s1_bottom <= bottom;
      fft_valid <= run && out_window;
      fft_k <= out_k;
    end
  end

  always @(posedge clk) begin
    op_a_re <= issue_inv ? inv_re[read_a] : fwd_re[read_a];
    op_a_im <= issue_inv ? inv_im[read_a] : fwd_im[read_a];
    op_b_re <= issue_inv ? inv_re[read_b] : fwd_re[read_b];
    op_b_im <= issue_inv ? inv_im[read_b] : fwd_im[read_b];
    tw_index <= twiddle;
  end

  assign fft_d_i = op_a_re[15:0];
  assign fft_d_q = op_a_im[15:0];
  assign fft_r_i = op_b_re[15:0];
  assign fft_r_q = op_b_im[15:0];

  // SUM AND DIFFERENCE
  // The twiddle product uses three multipliers, so the difference also
  // leaves as the sum of its parts, and the twiddle as its real part and
  // the two sums that the products need.
  wire        [31:0] tw_factor = twiddle_factor(tw_index);
  wire signed [15:0] tw_re = tw_factor[15:0];
  wire signed [15:0] tw_im = tw_factor[31:16];
  wire signed [W+1:0] op_a_sum = $signed({{2{op_a_re[W-1]}}, op_a_re}) + $signed({{2{op_a_im[W-1]}}, op_a_im});
  wire signed [W+1:0] op_b_sum = $signed({{2{op_b_re[W-1]}}, op_b_re}) + $signed({{2{op_b_im[W-1]}}, op_b_im});

  reg signed [W:0]   sum_re;
  reg signed [W:0]   sum_im;
  reg signed [W:0]   diff_re;
  reg signed [W:0]   diff_im;
  reg signed [W+1:0] diff_sum;     // diff_re + diff_im
  reg signed [15:0]  tw2_re;
  reg signed [16:0]  tw2_diff;     // im - re
  reg signed [16:0]  tw2_sum;      // re + im
  reg         s2_valid;
  reg         s2_inv;
  reg [1:0]   s2_stage;
  reg [3:0]   s2_top;
  reg [3:0]   s2_bottom;

  always @(posedge clk) begin
    sum_re <= $signed({op_a_re[W-1], op_a_re}) + $signed({op_b_re[W-1], op_b_re});
    sum_im <= $signed({op_a_im[W-1], op_a_im}) + $signed({op_b_im[W-1], op_b_im});
    diff_re <= $signed({op_b_re[W-1], op_b_re}) - $signed({op_a_re[W-1], op_a_re});
    diff_im <= $signed({op_b_im[W-1], op_b_im}) - $signed({op_a_im[W-1], op_a_im});
    diff_sum <= op_b_sum - op_a_sum;
    tw2_re <= tw_re;
    tw2_diff <= {tw_im[15], tw_im} - {tw_re[15], tw_re};
    tw2_sum <= {tw_re[15], tw_re} + {tw_im[15], tw_im};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_inv <= 1'b0;
      s2_stage <= 2'd0;
      s2_top <= 4'd0;
      s2_bottom <= 4'd0;
    end else if (clear) begin
      s2_valid <= 1'b0;
      s2_inv <= 1'b0;
      s2_stage <= 2'd0;
      s2_top <= 4'd0;
      s2_bottom <= 4'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_inv <= s1_inv;
      s2_stage <= s1_stage;
      s2_top <= s1_top;
      s2_bottom <= s1_bottom;
    end
  end

  // PRODUCTS
  reg signed [W+17:0] prod_sum;
  reg signed [W+17:0] prod_re;
  reg signed [W+17:0] prod_im;
  reg signed [W:0]    sum2_re;
  reg signed [W:0]    sum2_im;
  reg         s3_valid;
  reg         s3_inv;
  reg [1:0]   s3_stage;
  reg [3:0]   s3_top;
  reg [3:0]   s3_bottom;

  always @(posedge clk) begin
    prod_sum <= diff_sum * tw2_re;
    prod_re <= diff_re * tw2_diff;
    prod_im <= diff_im * tw2_sum;
    sum2_re <= sum_re;
    sum2_im <= sum_im;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_inv <= 1'b0;
      s3_stage <= 2'd0;
      s3_top <= 4'd0;
      s3_bottom <= 4'd0;
    end else if (clear) begin
      s3_valid <= 1'b0;
      s3_inv <= 1'b0;
      s3_stage <= 2'd0;
      s3_top <= 4'd0;
      s3_bottom <= 4'd0;
    end else begin
      s3_valid <= s2_valid;
      s3_inv <= s2_inv;
      s3_stage <= s2_stage;
      s3_top <= s2_top;
      s3_bottom <= s2_bottom;
    end
  end

  // ROUNDING
  // Forward stages shift by 1, 1, 1 and 4 and the last one saturates to 16 bits.
  // The inverse does not scale.
  wire       last_fwd = !s3_inv && s3_stage == 2'd3;
  wire [2:0] shift = s3_inv ? 3'd0 : (last_fwd ? 3'd4 : 3'd1);
  // The twiddle product stays below 2^36 in magnitude, so these sums are exact.
  wire signed [W+17:0] low_re_full = prod_sum - prod_im;
  wire signed [W+17:0] low_im_full = prod_sum + prod_re;
  wire signed [W+17:0] low_bias = 1 <<< (14 + shift);
  wire signed [W+17:0] low_re_round = (low_re_full + low_bias) >>> (15 + shift);
  wire signed [W+17:0] low_im_round = (low_im_full + low_bias) >>> (15 + shift);
  wire signed [W:0]    up_bias = (shift == 3'd0) ? 0 : (1 <<< (shift - 3'd1));
  wire signed [W:0]    up_re_round = (sum2_re + up_bias) >>> shift;
  wire signed [W:0]    up_im_round = (sum2_im + up_bias) >>> shift;

  function [W+1:0] limit16(input signed [W+17:0] value);
    if (value > 32767)
      limit16 = {1'b1, {(W-15){1'b0}}, 16'h7fff};
    else if (value < -32768)
      limit16 = {1'b1, {(W-15){1'b1}}, 16'h8000};
    else
      limit16 = {1'b0, value[W:0]};
  endfunction

  wire [W+1:0] up_re_limited = limit16({{17{up_re_round[W]}}, up_re_round});
  wire [W+1:0] up_im_limited = limit16({{17{up_im_round[W]}}, up_im_round});
  wire [W+1:0] low_re_limited = limit16(low_re_round);
  wire [W+1:0] low_im_limited = limit16(low_im_round);

  wire [W-1:0] up_re = last_fwd ? up_re_limited[W-1:0] : up_re_round[W-1:0];
  wire [W-1:0] up_im = last_fwd ? up_im_limited[W-1:0] : up_im_round[W-1:0];
  wire [W-1:0] low_re = last_fwd ? low_re_limited[W-1:0] : low_re_round[W-1:0];
  wire [W-1:0] low_im = last_fwd ? low_im_limited[W-1:0] : low_im_round[W-1:0];

  assign sat = s3_valid && last_fwd && (up_re_limited[W+1] || up_im_limited[W+1] || low_re_limited[W+1] || low_im_limited[W+1]);
  assign neg_valid = s3_valid && last_fwd;
  assign neg_re = low_re[15:0];
  assign neg_im = low_im[15:0];

  // WRITE BACK
  integer entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 16; entry = entry + 1) begin
      if (load_valid && load_index == entry[3:0]) begin
        fwd_re[entry] <= load_re;
        fwd_im[entry] <= load_im;
      end else if (s3_valid && !s3_inv && s3_top == entry[3:0]) begin
        fwd_re[entry] <= up_re;
        fwd_im[entry] <= up_im;
      end else if (s3_valid && !s3_inv && s3_bottom == entry[3:0]) begin
        fwd_re[entry] <= low_re;
        fwd_im[entry] <= low_im;
      end
      if (inv_load) begin
        inv_re[entry] <= (entry < 8) ? {{(W-16){err_i[entry % 8][15]}}, err_i[entry % 8]} : {W{1'b0}};
        inv_im[entry] <= (entry < 8) ? {{(W-16){err_q[entry % 8][15]}}, err_q[entry % 8]} : {W{1'b0}};
      end else if (s3_valid && s3_inv && s3_top == entry[3:0]) begin
        inv_re[entry] <= up_re;
        inv_im[entry] <= up_im;
      end else if (s3_valid && s3_inv && s3_bottom == entry[3:0]) begin
        inv_re[entry] <= low_re;
        inv_im[entry] <= low_im;
      end
    end
  end

  // ERROR BUFFER
  // Held at zero until lock, so the first inverse passes after a clear see zero errors.
  integer slot;

  always @(posedge clk) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (!run) begin
        err_i[slot] <= 16'd0;
        err_q[slot] <= 16'd0;
      end else if (e_valid && e_k == slot[2:0]) begin
        err_i[slot] <= e_i;
        err_q[slot] <= e_q;
      end
    end
  end

  // INVERSE DRAIN
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_m <= 4'd0;
      drain_next <= 1'b0;
      drain_index <= 4'd0;
    end else if (clear || !run) begin
      drain_m <= 4'd0;
      drain_next <= 1'b0;
      drain_index <= 4'd0;
    end else begin
      drain_next <= drain_read;
      drain_index <= drain_m;
      if (drain_read)
        drain_m <= drain_m + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (drain_read) begin
      drain_re <= inv_re[drain_position];
      drain_im <= inv_im[drain_position];
    end
  end

endmodule
