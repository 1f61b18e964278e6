// Shared 16-point radix-2 FFT engine with two working sets, using the rotator's complex multiplier.
module fft16 #(
  parameter W = 20                 // working set width
) (
  input                clk,
  input                rst_n,
  input                scan_en,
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
  output               sat,
  // non-trivial twiddle products on the rotator's multiplier
  output               mul_next,
  output     [2:0]     mul_twiddle,
  output     [W:0]     mul_re,
  output     [W:0]     mul_im,
  input      [W+17:0]  prod_sum,
  input      [W+17:0]  prod_re,
  input      [W+17:0]  prod_im
);

  // SCHEDULE
  // Inverse: 32 butterflies in phases 94 to 29. Forward: stage 0 follows the
  // rotated sums (phases 30 to 51, every third cycle), stages 1 to 3 run in
  // phases 52 to 75. Spectrum pairs are read in phases 79 to 86.
  reg [1:0] third;                 // phase mod 3
  reg [2:0] first_count;

  wire first_window = phase >= 7'd30 && phase <= 7'd51;
  wire drain_window = phase >= 7'd33 && phase <= 7'd78;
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

  // ISSUE
  // A butterfly issued in cycle c is decoded in c, reads the working set
  // straight into the sum and difference registers in c + 1 and is written
  // back at the end of c + 3. The spectrum read is decoded one cycle ahead
  // of the read in phases 79 to 86.
  wire inv_window = phase >= 7'd94 || phase <= 7'd29;
  wire late_window = phase >= 7'd52 && phase <= 7'd75;
  wire read_window = phase >= 7'd78 && phase <= 7'd85;

  wire [6:0] inv_step_wide = (phase >= 7'd94) ? phase - 7'd94 : phase + 7'd2;
  wire [6:0] late_step_wide = phase - 7'd44;
  wire       issue_inv = run && inv_window;
  wire       issue_fwd = run && ((first_window && third == 2'd0) || late_window);
  wire [4:0] step = issue_inv ? inv_step_wide[4:0] : (late_window ? late_step_wide[4:0] : {2'b00, first_count});
  wire [1:0] stage = step[4:3];
  wire [2:0] slot = step[2:0];

  // BUTTERFLY ORDER
  // Stages 0 and 1 of the inverse pass and stage 1 of the forward pass run out
  // of index order. A butterfly with a twiddle other than -1 or -j then never
  // needs the multiplier in a cycle in which the rotator multiplies.
  function [2:0] butterfly(input inverse, input [1:0] stage_number, input [2:0] position);
    case ({inverse, stage_number, position})
      6'b1_00_000: butterfly = 3'd1;
      6'b1_00_001: butterfly = 3'd5;
      6'b1_00_010: butterfly = 3'd3;
      6'b1_00_011: butterfly = 3'd7;
      6'b1_00_100: butterfly = 3'd0;
      6'b1_00_101: butterfly = 3'd2;
      6'b1_00_110: butterfly = 3'd6;
      6'b1_00_111: butterfly = 3'd4;
      6'b1_01_000: butterfly = 3'd2;
      6'b1_01_001: butterfly = 3'd6;
      6'b1_01_010: butterfly = 3'd4;
      6'b1_01_011: butterfly = 3'd0;
      6'b1_01_100: butterfly = 3'd3;
      6'b1_01_101: butterfly = 3'd1;
      6'b1_01_110: butterfly = 3'd5;
      6'b1_01_111: butterfly = 3'd7;
      6'b0_01_000: butterfly = 3'd0;
      6'b0_01_001: butterfly = 3'd2;
      6'b0_01_010: butterfly = 3'd4;
      6'b0_01_011: butterfly = 3'd1;
      6'b0_01_100: butterfly = 3'd3;
      6'b0_01_101: butterfly = 3'd6;
      6'b0_01_110: butterfly = 3'd5;
      6'b0_01_111: butterfly = 3'd7;
      default:     butterfly = position;
    endcase
  endfunction

  wire [2:0] index = butterfly(issue_inv, stage, slot);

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
  wire [2:0] read_k = phase[2:0] - 3'd6;
  wire [3:0] out_top = {read_k[0], read_k[1], read_k[2], 1'b0};
  wire [3:0] out_bottom = ~out_top;

  // Inverse output m is read in phase 34 + 3m, two cycles ahead of its
  // rotation. The read goes through the inverse set's operand multiplexer,
  // which no butterfly needs then, so it is decoded one cycle ahead too.
  reg  [3:0] drain_m;
  reg        drain_read;
  wire       drain_decode = run && drain_window && third == 2'd0;
  wire [3:0] drain_position = {drain_m[0], drain_m[1], drain_m[2], drain_m[3]};

  // WORKING SETS
  wire [W-1:0] fwd_re [0:15];
  wire [W-1:0] fwd_im [0:15];
  wire [W-1:0] inv_re [0:15];
  wire [W-1:0] inv_im [0:15];
  wire [15:0]  err_i [0:3];
  wire [15:0]  err_q [0:3];

  // DECODE REGISTERS
  reg [2:0] tw_index;
  reg       s1_valid;
  reg       s1_inv;
  reg       s1_read;               // spectrum read
  reg [1:0] s1_stage;
  reg [3:0] s1_top;
  reg [3:0] s1_bottom;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_read <= 1'b0;
      fft_valid <= 1'b0;
      fft_k <= 3'd0;
    end else if (clear) begin
      s1_valid <= 1'b0;
      s1_read <= 1'b0;
      fft_valid <= 1'b0;
      fft_k <= 3'd0;
    end else begin
      s1_valid <= issue_inv || issue_fwd;
      s1_read <= run && read_window;
      fft_valid <= s1_read;
      fft_k <= out_k;
    end
  end

  // The operand positions and the twiddle load only for a butterfly or a
  // spectrum read, so the working sets' multiplexers hold in between.
  wire decode_clk;

  cg u_cg_decode (.clk(clk), .en(issue_inv || issue_fwd || (run && read_window) || clear), .te(scan_en), .gclk(decode_clk));

  always @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_index <= 3'd0;
      s1_inv <= 1'b0;
      s1_stage <= 2'd0;
      s1_top <= 4'd0;
      s1_bottom <= 4'd0;
    end else if (clear) begin
      tw_index <= 3'd0;
      s1_inv <= 1'b0;
      s1_stage <= 2'd0;
      s1_top <= 4'd0;
      s1_bottom <= 4'd0;
    end else begin
      tw_index <= twiddle;
      s1_inv <= issue_inv;
      s1_stage <= stage;
      s1_top <= read_window ? out_top : top;
      s1_bottom <= read_window ? out_bottom : bottom;
    end
  end

  // The inverse operand select moves only for an inverse butterfly or a
  // drain read, so the inverse set's multiplexer and the drain register stay
  // still through the forward pass.
  reg  [3:0] inv_select;           // inverse operand or drain position
  wire [3:0] inv_select_d = drain_decode ? drain_position : top;
  wire       select_clk;

  cg u_cg_select (.clk(clk), .en(issue_inv || drain_decode || clear), .te(scan_en), .gclk(select_clk));

  always @(posedge select_clk or negedge rst_n) begin
    if (!rst_n)
      inv_select <= 4'd0;
    else if (clear)
      inv_select <= 4'd0;
    else
      inv_select <= inv_select_d;
  end

  // OPERAND READ
  wire [W-1:0] inv_a_re = inv_re[inv_select];
  wire [W-1:0] inv_a_im = inv_im[inv_select];
  wire [W-1:0] op_a_re = s1_inv ? inv_a_re : fwd_re[s1_top];
  wire [W-1:0] op_a_im = s1_inv ? inv_a_im : fwd_im[s1_top];
  wire [W-1:0] op_b_re = s1_inv ? inv_re[s1_bottom] : fwd_re[s1_bottom];
  wire [W-1:0] op_b_im = s1_inv ? inv_im[s1_bottom] : fwd_im[s1_bottom];

  // The spectrum pair keeps its own registers, which hold it for the
  // canceller. X_k is saturated to 16 bits, so the upper bits are not kept.
  reg [15:0] spectrum_d_i;
  reg [15:0] spectrum_d_q;
  reg [15:0] spectrum_r_i;
  reg [15:0] spectrum_r_q;
  wire       spectrum_clk;

  cg u_cg_spectrum (.clk(clk), .en(s1_read), .te(scan_en), .gclk(spectrum_clk));

  // The operands follow every butterfly, so the data inputs are held at zero
  // outside the read.
  wire [63:0] spectrum_d = {64{s1_read}} & {op_a_re[15:0], op_a_im[15:0], op_b_re[15:0], op_b_im[15:0]};

  always @(posedge spectrum_clk) begin
    spectrum_d_i <= spectrum_d[63:48];
    spectrum_d_q <= spectrum_d[47:32];
    spectrum_r_i <= spectrum_d[31:16];
    spectrum_r_q <= spectrum_d[15:0];
  end

  assign fft_d_i = spectrum_d_i;
  assign fft_d_q = spectrum_d_q;
  assign fft_r_i = spectrum_r_i;
  assign fft_r_q = spectrum_r_q;

  // SUM AND DIFFERENCE
  // Twiddles 0 and 4 are -1 and -j, whose products are the difference negated
  // or turned by a quarter. Every other twiddle goes to the rotator's
  // multiplier in the next cycle.
  wire trivial = tw_index[1:0] == 2'b00;

  assign mul_next = s1_valid && !trivial;
  assign mul_twiddle = tw_index;

  reg signed [W:0] sum_re;
  reg signed [W:0] sum_im;
  reg signed [W:0] diff_re;
  reg signed [W:0] diff_im;
  reg              s2_trivial;
  reg              s2_quarter;     // twiddle 4, -j
  reg              s2_valid;
  reg              s2_inv;
  reg [1:0]        s2_stage;
  reg [3:0]        s2_top;
  reg [3:0]        s2_bottom;

  wire stage2_clk;

  cg u_cg_stage2 (.clk(clk), .en(s1_valid), .te(scan_en), .gclk(stage2_clk));

  always @(posedge stage2_clk) begin
    sum_re <= $signed({op_a_re[W-1], op_a_re}) + $signed({op_b_re[W-1], op_b_re});
    sum_im <= $signed({op_a_im[W-1], op_a_im}) + $signed({op_b_im[W-1], op_b_im});
    diff_re <= $signed({op_b_re[W-1], op_b_re}) - $signed({op_a_re[W-1], op_a_re});
    diff_im <= $signed({op_b_im[W-1], op_b_im}) - $signed({op_a_im[W-1], op_a_im});
    s2_trivial <= trivial;
    s2_quarter <= tw_index[2];
  end

  assign mul_re = diff_re;
  assign mul_im = diff_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (clear)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  // A butterfly's tags move with it, and every use of them is qualified by
  // its valid bit, so they need no clear.
  always @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_inv <= 1'b0;
      s2_stage <= 2'd0;
      s2_top <= 4'd0;
      s2_bottom <= 4'd0;
    end else begin
      s2_inv <= s1_inv;
      s2_stage <= s1_stage;
      s2_top <= s1_top;
      s2_bottom <= s1_bottom;
    end
  end

  // PRODUCTS
  // A trivial product is held as its exact value over 2^15. The negation of
  // -2^20 needs the extra bit.
  wire signed [W+1:0] diff_re_wide = {diff_re[W], diff_re};
  wire signed [W+1:0] diff_im_wide = {diff_im[W], diff_im};

  reg signed [W:0]   sum2_re;
  reg signed [W:0]   sum2_im;
  reg signed [W+1:0] trivial_re;
  reg signed [W+1:0] trivial_im;
  reg                s3_trivial;
  reg                s3_valid;
  reg                s3_inv;
  reg [1:0]          s3_stage;
  reg [3:0]          s3_top;
  reg [3:0]          s3_bottom;

  wire stage3_clk;

  cg u_cg_stage3 (.clk(clk), .en(s2_valid), .te(scan_en), .gclk(stage3_clk));

  always @(posedge stage3_clk) begin
    sum2_re <= sum_re;
    sum2_im <= sum_im;
    s3_trivial <= s2_trivial;
  end

  // Only a butterfly with twiddle 0 or 4 reads the trivial product, so the
  // other 20 of a frame's 63 leave it alone.
  wire trivial_clk;

  cg u_cg_trivial (.clk(clk), .en(s2_valid && s2_trivial), .te(scan_en), .gclk(trivial_clk));

  always @(posedge trivial_clk) begin
    trivial_re <= s2_quarter ? diff_im_wide : -diff_re_wide;
    trivial_im <= s2_quarter ? -diff_re_wide : -diff_im_wide;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else if (clear)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_inv <= 1'b0;
      s3_stage <= 2'd0;
      s3_top <= 4'd0;
      s3_bottom <= 4'd0;
    end else begin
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
  wire signed [W+17:0] product_re = $signed(prod_sum) - $signed(prod_im);
  wire signed [W+17:0] product_im = $signed(prod_sum) + $signed(prod_re);
  wire signed [W+17:0] low_re_full = s3_trivial ? {trivial_re[W+1], trivial_re, 15'd0} : product_re;
  wire signed [W+17:0] low_im_full = s3_trivial ? {trivial_im[W+1], trivial_im, 15'd0} : product_im;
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
  // Every position has its own clock gate, opened only in the cycles that
  // write it, so the working sets stand still for most of the frame.
  wire fwd_write = s3_valid && !s3_inv;
  wire inv_write = s3_valid && s3_inv;

  genvar position;

  generate
    for (position = 0; position < 16; position = position + 1) begin : g_work
      wire         fwd_load = load_valid && load_index == position;
      wire         fwd_top = fwd_write && s3_top == position;
      wire         fwd_bottom = fwd_write && s3_bottom == position;
      wire         inv_top = inv_write && s3_top == position;
      wire         inv_bottom = inv_write && s3_bottom == position;
      wire [W-1:0] fwd_re_d;
      wire [W-1:0] fwd_im_d;
      wire [W-1:0] inv_re_d;
      wire [W-1:0] inv_im_d;
      wire         fwd_clk;
      wire         inv_enable;
      wire         inv_clk;
      reg  [W-1:0] fwd_re_q;
      reg  [W-1:0] fwd_im_q;
      reg  [W-1:0] inv_re_q;
      reg  [W-1:0] inv_im_q;

      cg u_cg_fwd (.clk(clk), .en(fwd_load || fwd_top || fwd_bottom), .te(scan_en), .gclk(fwd_clk));
      cg u_cg_inv (.clk(clk), .en(inv_enable), .te(scan_en), .gclk(inv_clk));

      // The data inputs are AND-OR terms, true only in a cycle that writes the
      // position, so they stay at zero while the shared result bus moves. A
      // rotated sum (phase 3b + 5) never lands on a position in the cycle that
      // a forward result does, so the forward terms need no priority.
      assign fwd_re_d = ({W{fwd_load}} & load_re) | ({W{fwd_top}} & up_re) | ({W{fwd_bottom}} & low_re);
      assign fwd_im_d = ({W{fwd_load}} & load_im) | ({W{fwd_top}} & up_im) | ({W{fwd_bottom}} & low_im);

      always @(posedge fwd_clk) begin
        fwd_re_q <= fwd_re_d;
        fwd_im_q <= fwd_im_d;
      end

      if (position < 4) begin : g_error
        wire inv_take_top = inv_top && !inv_load;
        wire inv_take_bottom = inv_bottom && !inv_load;

        assign inv_enable = inv_load || inv_top || inv_bottom;
        assign inv_re_d = ({W{inv_load}} & {{(W-16){err_i[position][15]}}, err_i[position]}) | ({W{inv_take_top}} & up_re) | ({W{inv_take_bottom}} & low_re);
        assign inv_im_d = ({W{inv_load}} & {{(W-16){err_q[position][15]}}, err_q[position]}) | ({W{inv_take_top}} & up_im) | ({W{inv_take_bottom}} & low_im);
      end else if (position < 8) begin : g_direct
        // The errors of subbands 4 to 7 arrive in phases 54, 66, 78 and 90,
        // after their positions have drained (phases 40, 64, 52 and 76), so
        // they are written straight into the inverse set and kept at the load.
        wire error_write = e_valid && e_k == position;
        wire inv_take_error = run && error_write;
        wire inv_take_top = run && !error_write && inv_top;
        wire inv_take_bottom = run && !error_write && inv_bottom;

        assign inv_enable = !run || error_write || inv_top || inv_bottom;
        assign inv_re_d = ({W{inv_take_error}} & {{(W-16){e_i[15]}}, e_i}) | ({W{inv_take_top}} & up_re) | ({W{inv_take_bottom}} & low_re);
        assign inv_im_d = ({W{inv_take_error}} & {{(W-16){e_q[15]}}, e_q}) | ({W{inv_take_top}} & up_im) | ({W{inv_take_bottom}} & low_im);
      end else begin : g_zero
        wire inv_take_top = inv_top && !inv_load;
        wire inv_take_bottom = inv_bottom && !inv_load;

        assign inv_enable = inv_load || inv_top || inv_bottom;
        assign inv_re_d = ({W{inv_take_top}} & up_re) | ({W{inv_take_bottom}} & low_re);
        assign inv_im_d = ({W{inv_take_top}} & up_im) | ({W{inv_take_bottom}} & low_im);
      end

      always @(posedge inv_clk) begin
        inv_re_q <= inv_re_d;
        inv_im_q <= inv_im_d;
      end

      assign fwd_re[position] = fwd_re_q;
      assign fwd_im[position] = fwd_im_q;
      assign inv_re[position] = inv_re_q;
      assign inv_im[position] = inv_im_q;
    end
  endgenerate

  // ERROR BUFFER
  // Subbands 0 to 3 only. Held at zero until lock, so the first inverse passes
  // after a clear see zero errors.
  generate
    for (position = 0; position < 4; position = position + 1) begin : g_error_buffer
      wire        error_write = e_valid && e_k == position;
      wire        error_clk;
      reg  [15:0] error_i_q;
      reg  [15:0] error_q_q;

      cg u_cg_error (.clk(clk), .en(!run || error_write), .te(scan_en), .gclk(error_clk));

      always @(posedge error_clk) begin
        error_i_q <= run ? e_i : 16'd0;
        error_q_q <= run ? e_q : 16'd0;
      end

      assign err_i[position] = error_i_q;
      assign err_q[position] = error_q_q;
    end
  endgenerate

  // INVERSE DRAIN
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_read <= 1'b0;
      drain_next <= 1'b0;
    end else if (clear || !run) begin
      drain_read <= 1'b0;
      drain_next <= 1'b0;
    end else begin
      drain_read <= drain_decode;
      drain_next <= drain_read;
    end
  end

  // The output count and its index move only with a drain read. drain_index
  // then holds output m until the next read, and it is read with drain_next.
  wire count_clk;

  cg u_cg_count (.clk(clk), .en(drain_read || clear || !run), .te(scan_en), .gclk(count_clk));

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_m <= 4'd0;
      drain_index <= 4'd0;
    end else if (clear || !run) begin
      drain_m <= 4'd0;
      drain_index <= 4'd0;
    end else begin
      drain_m <= drain_m + 4'd1;
      drain_index <= drain_m;
    end
  end

  wire drain_clk;

  cg u_cg_drain (.clk(clk), .en(drain_read), .te(scan_en), .gclk(drain_clk));

  always @(posedge drain_clk) begin
    drain_re <= inv_a_re;
    drain_im <= inv_a_im;
  end

endmodule
