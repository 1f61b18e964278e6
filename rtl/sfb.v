// Synthesis polyphase terms and output rounding: eight samples from the last six inverse blocks.
module sfb (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             clear,
  input             run,
  input      [6:0]  phase,
  input      [15:0] coef_syn,
  output reg [2:0]  block,         // synthesis block of this frame, mod 8
  output reg        rd_en,
  output reg [7:0]  rd_addr,
  input      [31:0] rd_data,
  output            term_en,
  output            term_data,     // term was read, else it enters as zero
  output            term_first,
  output            term_negate,
  output            term_last,
  output     [31:0] term_sample,
  output     [15:0] term_coef,
  input             acc_done,      // sum of output j complete
  input      [20:0] acc_re,        // sum without its 14 rounded bits
  input      [20:0] acc_im,
  output reg        z_valid,
  output reg [15:0] z_re,
  output reg [15:0] z_im,
  output            z_sat
);

  // COEFFICIENT INPUT REGISTER
  // Loaded only for the synthesis terms of phases 48 to 95. The phase counts
  // up through 47 into that range, so every term still sees the coefficient
  // of the cycle before it.
  reg signed [15:0] coef_q;
  wire              coef_clk;

  cg u_cg_coef (.clk(clk), .en(phase >= 7'd47 && phase != 7'd95), .te(scan_en), .gclk(coef_clk));

  always @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n)
      coef_q <= 16'sd0;
    else
      coef_q <= coef_syn;
  end

  // BLOCK COUNT
  // Frame 0 after a clear synthesizes block -3.
  wire block_clk;

  cg u_cg_block (.clk(clk), .en(clear || !run || phase == 7'd95), .te(scan_en), .gclk(block_clk));

  always @(posedge block_clk or negedge rst_n) begin
    if (!rst_n)
      block <= 3'd5;
    else if (clear || !run)
      block <= 3'd5;
    else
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
      rd_en <= 1'b0;
    end else if (clear || !run) begin
      reading <= 1'b0;
      rd_en <= 1'b0;
    end else begin
      if (phase == 7'd44)
        reading <= 1'b1;
      else if (read_last)
        reading <= 1'b0;
      rd_en <= reading;
    end
  end

  // The address is loaded only for a read, so it stands still at the
  // memory's pins between the frame's 48 reads.
  wire read_clk;

  cg u_cg_read (.clk(clk), .en(reading || clear || !run), .te(scan_en), .gclk(read_clk));

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_j <= 3'd0;
      read_i <= 3'd0;
      rd_addr <= 8'd0;
    end else if (clear || !run) begin
      read_j <= 3'd0;
      read_i <= 3'd0;
      rd_addr <= 8'd0;
    end else begin
      read_i <= (read_i == 3'd5) ? 3'd0 : read_i + 3'd1;
      if (read_i == 3'd5)
        read_j <= read_j + 3'd1;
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

  wire landing_clk;

  cg u_cg_landing (.clk(clk), .en(data_pending), .te(scan_en), .gclk(landing_clk));

  always @(posedge landing_clk)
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

  // TERMS TO THE SHARED MAC
  assign term_en = term_phase;
  assign term_data = term_valid;
  assign term_first = term_i == 3'd0;
  assign term_negate = !term_index[4];
  assign term_last = term_i == 3'd5;
  assign term_sample = sample_q;
  assign term_coef = coef_q;

  // OUTPUT SAMPLE
  wire        over_re = acc_re[20:15] != {6{acc_re[15]}};
  wire        over_im = acc_im[20:15] != {6{acc_im[15]}};
  reg         z_hit;
  wire        z_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_hit <= 1'b0;
    end else if (clear) begin
      z_valid <= 1'b0;
      z_hit <= 1'b0;
    end else begin
      z_valid <= acc_done;
      z_hit <= acc_done && (over_re || over_im);
    end
  end

  // The clear's zero also covers every cycle without a sum, so the data
  // inputs do not follow the accumulator.
  wire        z_take = acc_done && !clear;
  wire [15:0] z_re_d = {16{z_take}} & (over_re ? {acc_re[20], {15{~acc_re[20]}}} : acc_re[15:0]);
  wire [15:0] z_im_d = {16{z_take}} & (over_im ? {acc_im[20], {15{~acc_im[20]}}} : acc_im[15:0]);

  cg u_cg_z (.clk(clk), .en(acc_done || clear), .te(scan_en), .gclk(z_clk));

  always @(posedge z_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_re <= 16'd0;
      z_im <= 16'd0;
    end else begin
      z_re <= z_re_d;
      z_im <= z_im_d;
    end
  end

  assign z_sat = z_hit;

endmodule
