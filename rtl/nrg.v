// Negative-half energy of each forward spectrum.
module nrg (
  input             clk,
  input             rst_n,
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

  always @(posedge clk) begin
    tap_re <= neg_re;
    tap_im <= neg_im;
  end

  // SQUARES
  reg        square_valid;
  reg [2:0]  square_count;
  reg [31:0] square_re;
  reg [31:0] square_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_count <= 3'd0;
    end else if (clear) begin
      square_valid <= 1'b0;
      square_count <= 3'd0;
    end else begin
      square_valid <= tap_valid;
      if (square_valid)
        square_count <= square_count + 3'd1;
    end
  end

  always @(posedge clk) begin
    square_re <= tap_re * tap_re;
    square_im <= tap_im * tap_im;
  end

  // SUM OF EIGHT
  reg [34:0] total;
  reg        total_last;
  wire [34:0] total_round = total + 35'd4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= 35'd0;
      total_last <= 1'b0;
      nrg_data <= 32'd0;
      nrg_valid <= 1'b0;
    end else if (clear) begin
      total <= 35'd0;
      total_last <= 1'b0;
      nrg_data <= 32'd0;
      nrg_valid <= 1'b0;
    end else begin
      if (square_valid)
        total <= (square_count == 3'd0 ? 35'd0 : total) + {3'd0, square_re} + {3'd0, square_im};
      total_last <= square_valid && square_count == 3'd7;
      nrg_valid <= total_last;
      if (total_last)
        nrg_data <= total_round[34:3];
    end
  end

endmodule
