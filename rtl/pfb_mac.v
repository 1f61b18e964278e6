// Polyphase MAC shared by the analysis terms (phases 0 to 47) and the synthesis terms (48 to 95).
module pfb_mac (
  input             clk,
  input             rst_n,
  input             clear,
  // analysis terms
  input             ana_en,
  input             ana_data,        // term was read, else it enters as zero
  input             ana_first,
  input             ana_negate,
  input             ana_last,
  input      [3:0]  ana_index,
  input      [31:0] ana_sample,
  input      [15:0] ana_coef,
  // synthesis terms
  input             syn_en,
  input             syn_data,
  input             syn_first,
  input             syn_negate,
  input             syn_last,
  input      [31:0] syn_sample,
  input      [15:0] syn_coef,
  // branch sums to the rotator
  output            sum_next,        // branch sum completes next cycle
  output     [3:0]  sum_next_index,
  output     [20:0] sum_re,
  output     [20:0] sum_im,
  // synthesis sums
  output reg        syn_done,
  output     [20:0] syn_re,
  output     [20:0] syn_im
);

  // OPERAND SELECT
  wire               take = ana_en || syn_en;
  wire               take_data = syn_en ? syn_data : ana_data;
  wire        [31:0] sample = syn_en ? syn_sample : ana_sample;
  wire signed [15:0] coef = syn_en ? syn_coef : ana_coef;
  wire signed [15:0] sample_re = sample[15:0];
  wire signed [15:0] sample_im = sample[31:16];

  // PRODUCTS
  reg signed [31:0] product_re;
  reg signed [31:0] product_im;
  reg               product_valid;
  reg               product_syn;
  reg               product_first;
  reg               product_negate;
  reg               product_last;
  reg [3:0]         product_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= 32'sd0;
      product_im <= 32'sd0;
      product_valid <= 1'b0;
      product_syn <= 1'b0;
      product_first <= 1'b0;
      product_negate <= 1'b0;
      product_last <= 1'b0;
      product_index <= 4'd0;
    end else if (clear) begin
      product_re <= 32'sd0;
      product_im <= 32'sd0;
      product_valid <= 1'b0;
      product_syn <= 1'b0;
      product_first <= 1'b0;
      product_negate <= 1'b0;
      product_last <= 1'b0;
      product_index <= 4'd0;
    end else begin
      product_valid <= take;
      product_syn <= syn_en;
      product_first <= syn_en ? syn_first : ana_first;
      product_negate <= syn_en ? syn_negate : ana_negate;
      product_last <= syn_en ? syn_last : ana_last;
      product_index <= ana_index;
      if (take && take_data) begin
        product_re <= sample_re * coef;
        product_im <= sample_im * coef;
      end else begin
        product_re <= 32'sd0;
        product_im <= 32'sd0;
      end
    end
  end

  // ACCUMULATION
  // Three analysis products fit 33 bits and six synthesis products 35.
  reg  signed [34:0] acc_re;
  reg  signed [34:0] acc_im;
  wire signed [34:0] term_re = product_negate ? -{{3{product_re[31]}}, product_re} : {{3{product_re[31]}}, product_re};
  wire signed [34:0] term_im = product_negate ? -{{3{product_im[31]}}, product_im} : {{3{product_im[31]}}, product_im};
  wire signed [34:0] round_bias = product_syn ? 35'sd8192 : 35'sd2048;

  // The rounding bias enters with the first term, so each sum is rounded by truncation.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= 35'sd0;
      acc_im <= 35'sd0;
      syn_done <= 1'b0;
    end else if (clear) begin
      acc_re <= 35'sd0;
      acc_im <= 35'sd0;
      syn_done <= 1'b0;
    end else begin
      if (product_valid) begin
        acc_re <= (product_first ? round_bias : acc_re) + term_re;
        acc_im <= (product_first ? round_bias : acc_im) + term_im;
      end
      syn_done <= product_valid && product_last && product_syn;
    end
  end

  // SUMS
  // The last analysis sum is taken in phase 49, the cycle before the first
  // synthesis term lands in the accumulator.
  assign sum_next = product_valid && product_last && !product_syn;
  assign sum_next_index = product_index;
  assign sum_re = acc_re[32:12];
  assign sum_im = acc_im[32:12];
  assign syn_re = acc_re[34:14];
  assign syn_im = acc_im[34:14];

endmodule
