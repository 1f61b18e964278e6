// Half-bin rotator, whose complex multiplier also forms the FFT's non-trivial twiddle products.
module hbrot #(
  parameter U_W = 21,              // branch sum width
  parameter W_W = 20,              // FFT working set width
  parameter FWD_SHIFT = 15,
  parameter INV_SHIFT = 16
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,
  input                 clear,
  input                 fwd_next,       // branch sum arrives next cycle
  input      [3:0]      fwd_next_index,
  input      [U_W-1:0]  fwd_re,
  input      [U_W-1:0]  fwd_im,
  input                 inv_next,       // inverse FFT output arrives next cycle
  input      [3:0]      inv_next_index,
  input      [W_W-1:0]  inv_re,
  input      [W_W-1:0]  inv_im,
  input                 fft_next,       // FFT difference arrives next cycle
  input      [2:0]      fft_twiddle,
  input      [U_W-1:0]  fft_re,
  input      [U_W-1:0]  fft_im,
  output                fwd_valid,
  output                inv_valid,
  output     [3:0]      out_index,
  output     [W_W-1:0]  fwd_out_re,
  output     [W_W-1:0]  fwd_out_im,
  output     [15:0]     inv_out_re,
  output     [15:0]     inv_out_im,
  output                inv_sat,
  output reg signed [U_W+16:0] prod_sum,
  output reg signed [U_W+16:0] prod_re,
  output reg signed [U_W+16:0] prod_im
);

  // ROTATION FACTORS
  // Negated factors -exp(+j pi b / 16) in Q1.15, so that -1 is exact.
  function [31:0] factor(input [3:0] index);
    case (index)
      4'd0:    factor = {16'sd0,      -16'sd32768};
      4'd1:    factor = {-16'sd6393,  -16'sd32138};
      4'd2:    factor = {-16'sd12540, -16'sd30274};
      4'd3:    factor = {-16'sd18205, -16'sd27246};
      4'd4:    factor = {-16'sd23170, -16'sd23170};
      4'd5:    factor = {-16'sd27246, -16'sd18205};
      4'd6:    factor = {-16'sd30274, -16'sd12540};
      4'd7:    factor = {-16'sd32138, -16'sd6393};
      4'd8:    factor = {-16'sd32768, 16'sd0};
      4'd9:    factor = {-16'sd32138, 16'sd6393};
      4'd10:   factor = {-16'sd30274, 16'sd12540};
      4'd11:   factor = {-16'sd27246, 16'sd18205};
      4'd12:   factor = {-16'sd23170, 16'sd23170};
      4'd13:   factor = {-16'sd18205, 16'sd27246};
      4'd14:   factor = {-16'sd12540, 16'sd30274};
      default: factor = {-16'sd6393,  16'sd32138};
    endcase
  endfunction

  // FACTOR REGISTERS
  // The product uses three multipliers, so the factor is held as its real
  // part and the two sums that the products need. FFT twiddle p is factor 2p.
  // Without a request the index follows the drain, which moves far less
  // often than the MAC's branch count.
  wire               rotate_fwd = fwd_next && !inv_next;
  wire        [3:0]  rotate_index = rotate_fwd ? fwd_next_index : inv_next_index;
  wire        [3:0]  next_index = fft_next ? {fft_twiddle, 1'b0} : rotate_index;
  wire        [31:0] next_factor = factor(next_index);
  wire signed [15:0] next_re = next_factor[15:0];
  wire signed [15:0] next_im = next_factor[31:16];

  reg signed [15:0] factor_re;
  reg signed [16:0] factor_diff;   // im - re
  reg signed [16:0] factor_sum;    // re + im
  reg               select_fwd;
  reg               select_fft;
  reg               take;
  reg [3:0]         take_index;    // read only with take
  wire              factor_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_fwd <= 1'b0;
      select_fft <= 1'b0;
      take <= 1'b0;
    end else if (clear) begin
      select_fwd <= 1'b0;
      select_fft <= 1'b0;
      take <= 1'b0;
    end else begin
      take <= fwd_next || inv_next;
      select_fwd <= rotate_fwd;
      select_fft <= fft_next;
    end
  end

  cg u_cg_factor (.clk(clk), .en(fwd_next || inv_next || fft_next), .te(scan_en), .gclk(factor_clk));

  always @(posedge factor_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_index <= 4'd0;
      factor_re <= 16'sd0;
      factor_diff <= 17'sd0;
      factor_sum <= 17'sd0;
    end else begin
      take_index <= rotate_index;
      factor_re <= next_re;
      factor_diff <= {next_im[15], next_im} - {next_re[15], next_re};
      factor_sum <= {next_re[15], next_re} + {next_im[15], next_im};
    end
  end

  // PRODUCTS
  // in * R = (k_sum - k_im, k_sum + k_re) with k_sum = re(R) (in_re + in_im),
  // k_re = in_re (im(R) - re(R)) and k_im = in_im (re(R) + im(R)), all exact.
  // The FFT's twiddle products pass through the same registers and are
  // rounded in the FFT engine. A cycle that takes no product selects the
  // inverse output, which moves only with the drain, so the multipliers'
  // inputs do not follow the MAC's accumulator between branch sums.
  wire signed [U_W-1:0] rotate_re = select_fwd ? fwd_re : {{(U_W-W_W){inv_re[W_W-1]}}, inv_re};
  wire signed [U_W-1:0] rotate_im = select_fwd ? fwd_im : {{(U_W-W_W){inv_im[W_W-1]}}, inv_im};
  wire signed [U_W-1:0] in_re = select_fft ? fft_re : rotate_re;
  wire signed [U_W-1:0] in_im = select_fft ? fft_im : rotate_im;
  wire signed [U_W:0]   in_sum = {in_re[U_W-1], in_re} + {in_im[U_W-1], in_im};

  reg                   prod_valid;
  reg                   prod_inv;      // read only with prod_valid
  reg [3:0]             prod_index;    // read only with prod_valid

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prod_valid <= 1'b0;
    else if (clear)
      prod_valid <= 1'b0;
    else
      prod_valid <= take;
  end

  wire product_clk;

  cg u_cg_product (.clk(clk), .en(take || select_fft), .te(scan_en), .gclk(product_clk));

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_inv <= 1'b0;
      prod_index <= 4'd0;
    end else begin
      prod_inv <= take && !select_fwd;
      prod_index <= take_index;
    end
  end

  always @(posedge product_clk) begin
    prod_sum <= in_sum * factor_re;
    prod_re <= in_re * factor_diff;
    prod_im <= in_im * factor_sum;
  end

  // SUMS
  // The input is negated through the sums, ahead of the rounding, as the model does.
  wire signed [U_W+17:0] sum_re = {prod_im[U_W+16], prod_im} - {prod_sum[U_W+16], prod_sum};
  wire signed [U_W+17:0] sum_im = -{prod_sum[U_W+16], prod_sum} - {prod_re[U_W+16], prod_re};
  wire signed [U_W+17:0] fwd_bias = {{(U_W+18-FWD_SHIFT){1'b0}}, 1'b1, {(FWD_SHIFT-1){1'b0}}};
  wire signed [U_W+17:0] inv_bias = {{(U_W+18-INV_SHIFT){1'b0}}, 1'b1, {(INV_SHIFT-1){1'b0}}};
  wire signed [U_W+17:0] fwd_re_full = (sum_re + fwd_bias) >>> FWD_SHIFT;
  wire signed [U_W+17:0] fwd_im_full = (sum_im + fwd_bias) >>> FWD_SHIFT;
  wire signed [U_W+17:0] inv_re_full = (sum_re + inv_bias) >>> INV_SHIFT;
  wire signed [U_W+17:0] inv_im_full = (sum_im + inv_bias) >>> INV_SHIFT;

  // INVERSE SATURATION
  wire inv_re_over = inv_re_full[U_W+17:15] != {(U_W+3){inv_re_full[15]}};
  wire inv_im_over = inv_im_full[U_W+17:15] != {(U_W+3){inv_im_full[15]}};

  assign inv_out_re = inv_re_over ? {inv_re_full[U_W+17], {15{~inv_re_full[U_W+17]}}} : inv_re_full[15:0];
  assign inv_out_im = inv_im_over ? {inv_im_full[U_W+17], {15{~inv_im_full[U_W+17]}}} : inv_im_full[15:0];
  assign inv_sat = inv_valid && (inv_re_over || inv_im_over);

  // OUTPUTS
  assign fwd_valid = prod_valid && !prod_inv;
  assign inv_valid = prod_valid && prod_inv;
  assign out_index = prod_index;
  assign fwd_out_re = fwd_re_full[W_W-1:0];
  assign fwd_out_im = fwd_im_full[W_W-1:0];

endmodule
