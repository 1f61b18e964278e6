// Interference detector: four-channel energy sum against two thresholds.
module ifd (
  input              clk,
  input              rst_n,         // synchronized
  input              scan_en,

  input              grid_on,
  input              frame_load,
  input      [2:0]   slot,
  input      [3:0]   slot_phase,

  input      [3:0]   nrg_valid,
  input      [127:0] nrg_data,      // channel N in bits 32N + 31 to 32N

  input      [31:0]  thr_on,        // bus_clk registers
  input      [31:0]  thr_off,
  input      [3:0]   ch_mask,
  input      [1:0]   adapt_mode,

  output reg         adapt
);

  // CAPTURE
  // Each energy is clocked only when its partition delivers one and while
  // the grid is off, when it is cleared.
  wire [31:0] energy [0:3];

  genvar channel;

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_capture
      wire       gclk;
      reg [31:0] value;

      cg u_cg_energy (
        .clk  (clk),
        .en   (~grid_on | nrg_valid[channel]),
        .te   (scan_en),
        .gclk (gclk)
      );

      always @(posedge gclk or negedge rst_n)
        if (!rst_n)
          value <= 32'd0;
        else
          value <= {32{grid_on}} & nrg_data[32*channel +: 32];

      assign energy[channel] = value;
    end
  endgenerate

  // SUM
  // A channel left out of the mask counts as zero energy.
  wire [31:0] counted [0:3];

  genvar mask_index;

  generate
    for (mask_index = 0; mask_index < 4; mask_index = mask_index + 1) begin : g_mask
      assign counted[mask_index] = ch_mask[mask_index] ? energy[mask_index] : 32'd0;
    end
  endgenerate

  // The comparisons are read only at a frame boundary, so the sums are
  // clocked only at the third and second edge before it, as the window of
  // CH_MASK and the energies requires, and at every edge while the grid is
  // off, when they are cleared.
  wire sum_load = ~grid_on | ((slot == 3'd7) & (slot_phase == 4'd8));
  wire total_load = ~grid_on | ((slot == 3'd7) & (slot_phase == 4'd9));
  wire sum_clk;
  wire total_clk;

  cg u_cg_sum (
    .clk  (clk),
    .en   (sum_load),
    .te   (scan_en),
    .gclk (sum_clk)
  );

  cg u_cg_total (
    .clk  (clk),
    .en   (total_load),
    .te   (scan_en),
    .gclk (total_clk)
  );

  reg [32:0] pair_sum [0:1];
  reg [33:0] total;

  always @(posedge sum_clk or negedge rst_n)
    if (!rst_n) begin
      pair_sum[0] <= 33'd0;
      pair_sum[1] <= 33'd0;
    end else begin
      pair_sum[0] <= {33{grid_on}} & (counted[0] + counted[1]);
      pair_sum[1] <= {33{grid_on}} & (counted[2] + counted[3]);
    end

  always @(posedge total_clk or negedge rst_n)
    if (!rst_n)
      total <= 34'd0;
    else
      total <= {34{grid_on}} & (pair_sum[0] + pair_sum[1]);

  // COMPARE
  // Each compare is split into a high and a low half, so synthesis builds two
  // short carry chains side by side. The thresholds come from bus_clk
  // registers, and one chain of 34 bits missed the crossing's setup.
  wire [33:0] limit_on = {2'd0, thr_on};
  wire [33:0] limit_off = {2'd0, thr_off};
  wire        on_high_above = total[33:17] > limit_on[33:17];
  wire        on_high_equal = total[33:17] == limit_on[33:17];
  wire        on_low_reach = total[16:0] >= limit_on[16:0];
  wire        off_high_above = total[33:17] > limit_off[33:17];
  wire        off_high_equal = total[33:17] == limit_off[33:17];
  wire        off_low_reach = total[16:0] >= limit_off[16:0];

  reg reach_on;
  reg reach_off;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reach_on <= 1'b0;
      reach_off <= 1'b0;
    end else begin
      reach_on <= on_high_above | (on_high_equal & on_low_reach);
      reach_off <= off_high_above | (off_high_equal & off_low_reach);
    end

  // DECISION
  // While the grid is off the state counts as cleared, and the decision on
  // an all-zero block is loaded at every edge, so frame 0 starts from it.
  reg hit;

  wire hit_next = (hit & grid_on) ? reach_off : reach_on;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      hit <= 1'b0;
    else if (frame_load)
      hit <= hit_next;

  always @(posedge clk)
    if (!rst_n)
      adapt <= 1'b0;
    else if (frame_load)
      adapt <= (adapt_mode == 2'd1) | ((adapt_mode == 2'd0) & hit_next);

endmodule
