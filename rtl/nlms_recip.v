// Table reciprocal of the regularized reference power, as mantissa r and exponent m.
module nlms_recip #(
  parameter P_W = 35
) (
  input                clk,
  input                rst_n,
  input                scan_en,
  input                clr,
  input                start,
  input      [P_W-1:0] power,
  input      [15:0]    delta,
  output reg [7:0]     r,
  output reg [5:0]     m
);

  localparam Q_W = P_W + 1;

  // TABLE
  // Entry i is round(2^14 / (64 + i)), limited to 8 bits.
  function [7:0] entry(input integer index);
    integer mantissa;
    integer value;
    begin
      mantissa = 64 + index;
      value = (32768 + mantissa) / (2 * mantissa);
      entry = (value > 255) ? 8'd255 : value[7:0];
    end
  endfunction

  wire [8*64-1:0] table_bits;

  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : g_table
      assign table_bits[8*index +: 8] = entry(index);
    end
  endgenerate

  // REGULARIZED POWER
  // Each stage is clocked only in the cycle that loads it, once a slot.
  wire [Q_W-1:0] q_next = {1'b0, power} + {{(Q_W-26){1'b0}}, delta, 10'd0};
  wire           q_clk;
  reg  [Q_W-1:0] q;
  reg            q_valid;

  cg u_cg_q (.clk(clk), .en(start || clr), .te(scan_en), .gclk(q_clk));

  always @(posedge q_clk or negedge rst_n) begin
    if (!rst_n)
      q <= {Q_W{1'b0}};
    else if (clr)
      q <= {Q_W{1'b0}};
    else
      q <= q_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      q_valid <= 1'b0;
    else if (clr)
      q_valid <= 1'b0;
    else
      q_valid <= start;
  end

  // NORMALIZATION
  // A zero power is taken as one, so m is 0 and the mantissa 64.
  integer   bit_index;
  reg [5:0] lead;

  always @* begin
    lead = 6'd0;
    for (bit_index = 0; bit_index < Q_W; bit_index = bit_index + 1) begin
      if (q[bit_index])
        lead = bit_index[5:0];
    end
  end

  wire [Q_W-1:0] q_norm = q << (Q_W - 1 - lead);

  reg [5:0] index_q;
  reg [5:0] lead_q;
  reg       norm_valid;
  wire      norm_clk;

  cg u_cg_norm (.clk(clk), .en(q_valid || clr), .te(scan_en), .gclk(norm_clk));

  always @(posedge norm_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= 6'd0;
      lead_q <= 6'd0;
    end else if (clr) begin
      index_q <= 6'd0;
      lead_q <= 6'd0;
    end else begin
      index_q <= q_norm[Q_W-2:Q_W-7];
      lead_q <= lead;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      norm_valid <= 1'b0;
    else if (clr)
      norm_valid <= 1'b0;
    else
      norm_valid <= q_valid;
  end

  // LOOKUP
  wire lookup_clk;

  cg u_cg_lookup (.clk(clk), .en(norm_valid || clr), .te(scan_en), .gclk(lookup_clk));

  always @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      r <= 8'd0;
      m <= 6'd0;
    end else if (clr) begin
      r <= 8'd0;
      m <= 6'd0;
    end else begin
      r <= table_bits[8*index_q +: 8];
      m <= lead_q;
    end
  end

endmodule
