// Synthesis polyphase MAC: eight output samples from the last six inverse blocks.
module sfb (
  input             clk,
  input             rst_n,
  input             clear,
  input             run,
  input      [6:0]  phase,
  input      [15:0] coef_syn,
  output reg [2:0]  block,         // synthesis block of this frame, mod 8
  output reg        rd_en,
  output reg [7:0]  rd_addr,
  input      [31:0] rd_data,
  output reg        z_valid,
  output reg [15:0] z_re,
  output reg [15:0] z_im,
  output            z_sat
);

  // COEFFICIENT INPUT REGISTER
  reg signed [15:0] coef_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_q <= 16'sd0;
    else
      coef_q <= coef_syn;
  end

  // BLOCK COUNT
  // Frame 0 after a clear synthesizes block -3.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block <= 3'd5;
    else if (clear || !run)
      block <= 3'd5;
    else if (phase == 7'd95)
      block <= block + 3'd1;
  end

  // HISTORY READS
  // Term i of output j is read in phase 45 + 6j + i from block t - i, element
  // (j + 8i + 1) mod 16.
  reg       reading;
  reg [2:0] read_j;
  reg [2:0] read_i;

  wire read_last = read_j == 3'd7 && read_i == 3'd5;
  wire [2:0] read_block = block - read_i;
  wire [3:0] read_element = {read_i[0], read_j} + 4'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_j <= 3'd0;
      read_i <= 3'd0;
      rd_en <= 1'b0;
      rd_addr <= 8'd0;
    end else if (clear || !run) begin
      reading <= 1'b0;
      read_j <= 3'd0;
      read_i <= 3'd0;
      rd_en <= 1'b0;
      rd_addr <= 8'd0;
    end else begin
      if (phase == 7'd44)
        reading <= 1'b1;
      else if (read_last)
        reading <= 1'b0;
      if (reading) begin
        read_i <= (read_i == 3'd5) ? 3'd0 : read_i + 3'd1;
        if (read_i == 3'd5)
          read_j <= read_j + 3'd1;
      end
      rd_en <= reading;
      rd_addr <= {1'b0, read_block, read_element};
    end
  end

  // SAMPLE LANDING
  reg        data_pending;
  reg        term_valid;
  reg [31:0] sample_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      term_valid <= 1'b0;
    end else if (clear) begin
      data_pending <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      data_pending <= rd_en;
      term_valid <= data_pending;
    end
  end

  always @(posedge clk)
    sample_q <= rd_data;

  // TERM COUNT
  reg [2:0] term_i;
  reg [2:0] term_j;
  wire      term_phase = run && phase >= 7'd48;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_i <= 3'd0;
      term_j <= 3'd0;
    end else if (clear || !term_phase) begin
      term_i <= 3'd0;
      term_j <= 3'd0;
    end else begin
      term_i <= (term_i == 3'd5) ? 3'd0 : term_i + 3'd1;
      if (term_i == 3'd5)
        term_j <= term_j + 3'd1;
    end
  end

  // The coefficient is negated while bit 4 of j + 8i + 1 is clear.
  wire [5:0] term_index = {term_i, 3'b000} + {3'b000, term_j} + 6'd1;

  // PRODUCTS
  wire signed [15:0] sample_re = sample_q[15:0];
  wire signed [15:0] sample_im = sample_q[31:16];
  reg  signed [31:0] product_re;
  reg  signed [31:0] product_im;
  reg                product_valid;
  reg                product_first;
  reg                product_negate;
  reg                product_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= 32'sd0;
      product_im <= 32'sd0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_negate <= 1'b0;
      product_last <= 1'b0;
    end else if (clear) begin
      product_re <= 32'sd0;
      product_im <= 32'sd0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_negate <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= term_phase;
      product_first <= term_i == 3'd0;
      product_negate <= !term_index[4];
      product_last <= term_i == 3'd5;
      if (term_phase && term_valid) begin
        product_re <= sample_re * coef_q;
        product_im <= sample_im * coef_q;
      end else begin
        product_re <= 32'sd0;
        product_im <= 32'sd0;
      end
    end
  end

  // ACCUMULATION
  reg signed [34:0] acc_re;
  reg signed [34:0] acc_im;
  reg               acc_done;
  wire signed [34:0] term_re = product_negate ? -{{3{product_re[31]}}, product_re} : {{3{product_re[31]}}, product_re};
  wire signed [34:0] term_im = product_negate ? -{{3{product_im[31]}}, product_im} : {{3{product_im[31]}}, product_im};
  wire signed [34:0] round_bias = 35'sd8192;

  // The rounding bias enters with the first term, so the sum is rounded by truncation.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= 35'sd0;
      acc_im <= 35'sd0;
      acc_done <= 1'b0;
    end else if (clear) begin
      acc_re <= 35'sd0;
      acc_im <= 35'sd0;
      acc_done <= 1'b0;
    end else begin
      if (product_valid) begin
        acc_re <= (product_first ? round_bias : acc_re) + term_re;
        acc_im <= (product_first ? round_bias : acc_im) + term_im;
      end
      acc_done <= product_valid && product_last;
    end
  end

  // OUTPUT SAMPLE
  wire [20:0] wide_re = acc_re[34:14];
  wire [20:0] wide_im = acc_im[34:14];
  wire        over_re = wide_re[20:15] != {6{wide_re[15]}};
  wire        over_im = wide_im[20:15] != {6{wide_im[15]}};
  reg         z_hit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_re <= 16'd0;
      z_im <= 16'd0;
      z_hit <= 1'b0;
    end else if (clear) begin
      z_valid <= 1'b0;
      z_re <= 16'd0;
      z_im <= 16'd0;
      z_hit <= 1'b0;
    end else begin
      z_valid <= acc_done;
      z_hit <= acc_done && (over_re || over_im);
      if (acc_done) begin
        z_re <= over_re ? {wide_re[20], {15{~wide_re[20]}}} : wide_re[15:0];
        z_im <= over_im ? {wide_im[20], {15{~wide_im[20]}}} : wide_im[15:0];
      end
    end
  end

  assign z_sat = z_hit;

endmodule
