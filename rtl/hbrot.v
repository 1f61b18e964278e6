// Half-bin rotator: one complex multiplier shared by the branch sums and the inverse FFT outputs.
module hbrot #(
  parameter U_W = 21,              // branch sum width
  parameter W_W = 20,              // FFT working set width
  parameter FWD_SHIFT = 15,
  parameter INV_SHIFT = 16
) (
  input                 clk,
  input                 rst_n,
  input                 clear,
  input                 fwd_next,       // branch sum arrives next cycle
  input      [3:0]      fwd_next_index,
  input      [U_W-1:0]  fwd_re,
  input      [U_W-1:0]  fwd_im,
  input                 inv_next,       // inverse FFT output arrives next cycle
  input      [3:0]      inv_next_index,
  input      [W_W-1:0]  inv_re,
  input      [W_W-1:0]  inv_im,
  output                fwd_valid,
  output                inv_valid,
  output     [3:0]      out_index,
  output     [W_W-1:0]  fwd_out_re,
  output     [W_W-1:0]  fwd_out_im,
  output     [15:0]     inv_out_re,
  output     [15:0]     inv_out_im,
  output                inv_sat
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
  // part and the two sums that the products need.
  wire        [3:0]  next_index = inv_next ? inv_next_index : fwd_next_index;
  wire        [31:0] next_factor = factor(next_index);
  wire signed [15:0] next_re = next_factor[15:0];
  wire signed [15:0] next_im = next_factor[31:16];

  reg signed [15:0] factor_re;
  reg signed [16:0] factor_diff;   // im - re
  reg signed [16:0] factor_sum;    // re + im
  reg               select_inv;
  reg               take;
  reg [3:0]         take_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_re <= 16'sd0;
      factor_diff <= 17'sd0;
      factor_sum <= 17'sd0;
      select_inv <= 1'b0;
      take <= 1'b0;
      take_index <= 4'd0;
    end else if (clear) begin
      factor_re <= 16'sd0;
      factor_diff <= 17'sd0;
      factor_sum <= 17'sd0;
      select_inv <= 1'b0;
      take <= 1'b0;
      take_index <= 4'd0;
    end else begin
      take <= fwd_next || inv_next;
      select_inv <= inv_next;
      take_index <= next_index;
      factor_re <= next_re;
      factor_diff <= {next_im[15], next_im} - {next_re[15], next_re};
      factor_sum <= {next_re[15], next_re} + {next_im[15], next_im};
    end
  end

  // PRODUCTS
  // in * R = (k_sum - k_im, k_sum + k_re) with k_sum = re(R) (in_re + in_im),
  // k_re = in_re (im(R) - re(R)) and k_im = in_im (re(R) + im(R)), all exact.
  wire signed [U_W-1:0] in_re = select_inv ? {{(U_W-W_W){inv_re[W_W-1]}}, inv_re} : fwd_re;
  wire signed [U_W-1:0] in_im = select_inv ? {{(U_W-W_W){inv_im[W_W-1]}}, inv_im} : fwd_im;
  wire signed [U_W:0]   in_sum = {in_re[U_W-1], in_re} + {in_im[U_W-1], in_im};

  reg signed [U_W+16:0] prod_sum;
  reg signed [U_W+16:0] prod_re;
  reg signed [U_W+16:0] prod_im;
  reg                   prod_valid;
  reg                   prod_inv;
  reg [3:0]             prod_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      prod_inv <= 1'b0;
      prod_index <= 4'd0;
    end else if (clear) begin
      prod_valid <= 1'b0;
      prod_inv <= 1'b0;
      prod_index <= 4'd0;
    end else begin
      prod_valid <= take;
      prod_inv <= select_inv;
      prod_index <= take_index;
    end
  end

  always @(posedge clk) begin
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
