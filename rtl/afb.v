// Analysis polyphase terms: history reads and coefficients for 16 branch sums of three taps.
module afb (
  input                   clk,
  input                   rst_n,
  input                   scan_en,
  input                   clear,
  input                   run,
  input      [6:0]        phase,
  input      [7:0]        write_ptr,
  input      [15:0]       coef_ana,
  output reg              rd_en,
  output reg [7:0]        rd_addr,
  input      [31:0]       rd_data,
  output                  term_en,
  output                  term_data,      // term was read, else it enters as zero
  output                  term_first,
  output                  term_negate,
  output                  term_last,
  output     [3:0]        term_index,
  output     [31:0]       term_sample,
  output     [15:0]       term_coef
);

  // COEFFICIENT INPUT REGISTER
  // Loaded only for the analysis terms of phases 0 to 47. The phase reaches
  // that range from 95, or from 0 at lock, so every term still sees the
  // coefficient of the cycle before it.
  reg signed [15:0] coef_q;
  wire              coef_clk;

  cg u_cg_coef (.clk(clk), .en(phase <= 7'd46 || phase == 7'd95), .te(scan_en), .gclk(coef_clk));

  always @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n)
      coef_q <= 16'sd0;
    else
      coef_q <= coef_ana;
  end

  // HISTORY READS
  // Term p is addressed in cycle p - 3, so the first three reads of a frame are
  // issued in phases 93 to 95 of the frame before.
  reg [7:0] newest;                // address of the newest sample of the block
  wire      newest_clk;
  reg       reading;
  reg [3:0] read_branch;
  reg [1:0] read_tap;

  wire read_start = run && phase == 7'd92;
  wire read_last = read_branch == 4'd15 && read_tap == 2'd2;
  wire [7:0] tap_offset = {2'b00, read_tap, 4'b0000};

  cg u_cg_newest (.clk(clk), .en(clear || read_start), .te(scan_en), .gclk(newest_clk));

  always @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n)
      newest <= 8'hff;
    else if (clear)
      newest <= 8'hff;
    else
      newest <= write_ptr - 8'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      rd_en <= 1'b0;
    end else if (clear) begin
      reading <= 1'b0;
      rd_en <= 1'b0;
    end else begin
      if (read_start)
        reading <= 1'b1;
      else if (read_last)
        reading <= 1'b0;
      rd_en <= reading;
    end
  end

  // The address is loaded only for a read, so it stands still at the
  // memory's pins between the frame's 48 reads.
  wire read_clk;

  cg u_cg_read (.clk(clk), .en(reading || clear), .te(scan_en), .gclk(read_clk));

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_branch <= 4'd0;
      read_tap <= 2'd0;
      rd_addr <= 8'd0;
    end else if (clear) begin
      read_branch <= 4'd0;
      read_tap <= 2'd0;
      rd_addr <= 8'd0;
    end else begin
      read_tap <= (read_tap == 2'd2) ? 2'd0 : read_tap + 2'd1;
      if (read_tap == 2'd2)
        read_branch <= read_branch + 4'd1;
      rd_addr <= newest - tap_offset - {4'd0, read_branch};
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
  // The count follows the phase, so a term that was never read enters as zero.
  reg [1:0] term_tap;
  reg [3:0] term_branch;
  wire      term_phase = run && phase < 7'd48;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_tap <= 2'd0;
      term_branch <= 4'd0;
    end else if (clear || !term_phase) begin
      term_tap <= 2'd0;
      term_branch <= 4'd0;
    end else begin
      term_tap <= (term_tap == 2'd2) ? 2'd0 : term_tap + 2'd1;
      if (term_tap == 2'd2)
        term_branch <= term_branch + 4'd1;
    end
  end

  // TERMS TO THE SHARED MAC
  assign term_en = term_phase;
  assign term_data = term_valid;
  assign term_first = term_tap == 2'd0;
  assign term_negate = term_tap == 2'd1;
  assign term_last = term_tap == 2'd2;
  assign term_index = term_branch;
  assign term_sample = sample_q;
  assign term_coef = coef_q;

endmodule
