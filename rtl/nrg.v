// Negative-half energy of each forward spectrum.
module nrg (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             clear,
  input             neg_valid,
  input      [15:0] neg_re,
  input      [15:0] neg_im,
  output reg [31:0] nrg_data,
  output reg        nrg_valid
);

  // INPUT REGISTER
  reg               tap_valid;
  reg signed [15:0] tap_re;
  reg signed [15:0] tap_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tap_valid <= 1'b0;
    else if (clear)
      tap_valid <= 1'b0;
    else
      tap_valid <= neg_valid;
  end

  // The FFT's result bus moves in every butterfly, so the data inputs are
  // held at zero outside the eight bins.
  wire        tap_clk;
  wire [15:0] tap_re_d = {16{neg_valid}} & neg_re;
  wire [15:0] tap_im_d = {16{neg_valid}} & neg_im;

  cg u_cg_tap (.clk(clk), .en(neg_valid), .te(scan_en), .gclk(tap_clk));

  always @(posedge tap_clk) begin
    tap_re <= tap_re_d;
    tap_im <= tap_im_d;
  end

  // SQUARES
  reg        square_valid;
  reg [2:0]  square_count;
  reg [31:0] square_re;
  reg [31:0] square_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      square_valid <= 1'b0;
    else if (clear)
      square_valid <= 1'b0;
    else
      square_valid <= tap_valid;
  end

  wire count_clk;

  cg u_cg_count (.clk(clk), .en(square_valid || clear), .te(scan_en), .gclk(count_clk));

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      square_count <= 3'd0;
    else if (clear)
      square_count <= 3'd0;
    else
      square_count <= square_count + 3'd1;
  end

  wire square_clk;

  cg u_cg_square (.clk(clk), .en(tap_valid), .te(scan_en), .gclk(square_clk));

  always @(posedge square_clk) begin
    square_re <= tap_re * tap_re;
    square_im <= tap_im * tap_im;
  end

  // SUM OF EIGHT
  reg [34:0] total;
  reg        total_last;
  wire [34:0] total_round = total + 35'd4;
  wire       total_clk;
  wire       result_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_last <= 1'b0;
      nrg_valid <= 1'b0;
    end else if (clear) begin
      total_last <= 1'b0;
      nrg_valid <= 1'b0;
    end else begin
      total_last <= square_valid && square_count == 3'd7;
      nrg_valid <= total_last;
    end
  end

  cg u_cg_total (.clk(clk), .en(square_valid || clear), .te(scan_en), .gclk(total_clk));

  always @(posedge total_clk or negedge rst_n) begin
    if (!rst_n)
      total <= 35'd0;
    else if (clear)
      total <= 35'd0;
    else
      total <= (square_count == 3'd0 ? 35'd0 : total) + {3'd0, square_re} + {3'd0, square_im};
  end

  // RESULT
  cg u_cg_result (.clk(clk), .en(total_last || clear), .te(scan_en), .gclk(result_clk));

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n)
      nrg_data <= 32'd0;
    else if (clear)
      nrg_data <= 32'd0;
    else
      nrg_data <= total_round[34:3];
  end

endmodule
