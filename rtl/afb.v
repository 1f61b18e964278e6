// Analysis polyphase MAC: 16 branch sums of three taps from the sample history.
module afb #(
  parameter SUM_SHIFT = 12,        // product bits dropped from each branch sum
  parameter SUM_W = 21             // branch sum width, never exceeded
) (
  input                   clk,
  input                   rst_n,
  input                   clear,
  input                   run,
  input      [6:0]        phase,
  input      [7:0]        write_ptr,
  input      [15:0]       coef_ana,
  output reg              rd_en,
  output reg [7:0]        rd_addr,
  input      [31:0]       rd_data,
  output                  sum_next,       // branch sum completes next cycle
  output     [3:0]        sum_next_index,
  output     [SUM_W-1:0]  sum_re,
  output     [SUM_W-1:0]  sum_im
);

  localparam ACC_W = SUM_SHIFT + SUM_W;

  // COEFFICIENT INPUT REGISTER
  reg signed [15:0] coef_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_q <= 16'sd0;
    else
      coef_q <= coef_ana;
  end

  // HISTORY READS
  // Term p is addressed in cycle p - 3, so the first three reads of a frame are
  // issued in phases 93 to 95 of the frame before.
  reg [7:0] newest;                // address of the newest sample of the block
  reg       reading;
  reg [3:0] read_branch;
  reg [1:0] read_tap;

  wire read_start = run && phase == 7'd92;
  wire read_last = read_branch == 4'd15 && read_tap == 2'd2;
  wire [7:0] tap_offset = {2'b00, read_tap, 4'b0000};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= 8'hff;
      reading <= 1'b0;
      read_branch <= 4'd0;
      read_tap <= 2'd0;
      rd_en <= 1'b0;
      rd_addr <= 8'd0;
    end else if (clear) begin
      newest <= 8'hff;
      reading <= 1'b0;
      read_branch <= 4'd0;
      read_tap <= 2'd0;
      rd_en <= 1'b0;
      rd_addr <= 8'd0;
    end else begin
      if (run && phase == 7'd92)
        newest <= write_ptr - 8'd1;
      if (read_start)
        reading <= 1'b1;
      else if (read_last)
        reading <= 1'b0;
      if (reading) begin
        read_tap <= (read_tap == 2'd2) ? 2'd0 : read_tap + 2'd1;
        if (read_tap == 2'd2)
          read_branch <= read_branch + 4'd1;
      end
      rd_en <= reading;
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

  always @(posedge clk)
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

  // PRODUCTS
  wire signed [15:0] sample_i = sample_q[15:0];
  wire signed [15:0] sample_q_part = sample_q[31:16];
  reg  signed [31:0] product_i;
  reg  signed [31:0] product_q;
  reg                product_valid;
  reg                product_first;
  reg                product_negate;
  reg                product_last;
  reg  [3:0]         product_branch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= 32'sd0;
      product_q <= 32'sd0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_negate <= 1'b0;
      product_last <= 1'b0;
      product_branch <= 4'd0;
    end else if (clear) begin
      product_i <= 32'sd0;
      product_q <= 32'sd0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_negate <= 1'b0;
      product_last <= 1'b0;
      product_branch <= 4'd0;
    end else begin
      product_valid <= term_phase;
      product_first <= term_tap == 2'd0;
      product_negate <= term_tap == 2'd1;
      product_last <= term_tap == 2'd2;
      product_branch <= term_branch;
      if (term_phase && term_valid) begin
        product_i <= sample_i * coef_q;
        product_q <= sample_q_part * coef_q;
      end else begin
        product_i <= 32'sd0;
        product_q <= 32'sd0;
      end
    end
  end

  // BRANCH ACCUMULATION
  reg signed [ACC_W-1:0] acc_i;
  reg signed [ACC_W-1:0] acc_q;
  wire signed [ACC_W-1:0] term_i = product_negate ? -{{(ACC_W-32){product_i[31]}}, product_i} : {{(ACC_W-32){product_i[31]}}, product_i};
  wire signed [ACC_W-1:0] term_q = product_negate ? -{{(ACC_W-32){product_q[31]}}, product_q} : {{(ACC_W-32){product_q[31]}}, product_q};
  wire signed [ACC_W-1:0] round_bias = {{(ACC_W-SUM_SHIFT){1'b0}}, 1'b1, {(SUM_SHIFT-1){1'b0}}};

  // The rounding bias enters with the first tap, so the sum is rounded by truncation.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= {ACC_W{1'b0}};
      acc_q <= {ACC_W{1'b0}};
    end else if (clear) begin
      acc_i <= {ACC_W{1'b0}};
      acc_q <= {ACC_W{1'b0}};
    end else begin
      if (product_valid) begin
        acc_i <= (product_first ? round_bias : acc_i) + term_i;
        acc_q <= (product_first ? round_bias : acc_q) + term_q;
      end
    end
  end

  // ROUNDED SUM
  // Three products of 16 x 16 bits stay within ACC_W, so no saturation is needed.
  assign sum_re = acc_i[ACC_W-1:SUM_SHIFT];
  assign sum_im = acc_q[ACC_W-1:SUM_SHIFT];
  assign sum_next = product_valid && product_last;
  assign sum_next_index = product_branch;

endmodule
