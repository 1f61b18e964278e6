// Prototype coefficient store and its broadcast to the partitions.
module coef_bank (
  input             bus_clk,
  input             bus_rst_n,       // synchronized
  input             clk,
  input             rst_n,           // synchronized
  input             scan_en,

  // AXI SIDE (BUS_CLK)
  input             write_enable,
  input      [5:0]  write_index,
  input      [1:0]  write_strobe,
  input      [15:0] write_data,
  input      [5:0]  read_index,
  input             read_enable,     // read pipeline step 1
  output reg [15:0] read_data,

  // FRAME POSITION (CLK)
  input             grid_on,         // grid runs after this edge
  input      [2:0]  slot,
  input      [3:0]  slot_phase,

  output reg [15:0] coef_ana,
  output reg [15:0] coef_syn
);

  `include "coef_proto.vh"

  // STORE
  // One clock gate per byte. The gates stay open during reset so that the
  // synchronous reset loads the prototype.
  wire [15:0] store [0:47];

  genvar index;
  genvar byte_index;

  generate
    for (index = 0; index < 48; index = index + 1) begin : g_coef
      for (byte_index = 0; byte_index < 2; byte_index = byte_index + 1) begin : g_byte
        wire [15:0] proto = coef_proto(index);
        wire        gclk;
        reg  [7:0]  value;

        cg u_cg_coef (
          .clk  (bus_clk),
          .en   (~bus_rst_n | (write_enable & (write_index == index) & write_strobe[byte_index])),
          .te   (scan_en),
          .gclk (gclk)
        );

        always @(posedge gclk)
          if (!bus_rst_n)
            value <= proto[8*byte_index +: 8];
          else
            value <= write_data[8*byte_index +: 8];

        assign store[index][8*byte_index +: 8] = value;
      end
    end
  endgenerate

  // AXI READ
  // The register bank takes read_data only in the cycle after step 1, so it
  // is clocked only in step 1.
  wire read_clk;

  cg u_cg_read (
    .clk  (bus_clk),
    .en   (read_enable),
    .te   (scan_en),
    .gclk (read_clk)
  );

  always @(posedge read_clk or negedge bus_rst_n)
    if (!bus_rst_n)
      read_data <= 16'd0;
    else if (read_index < 6'd48)
      read_data <= store[read_index];
    else
      read_data <= 16'd0;

  // BROADCAST PREFETCH
  // The store is static while the grid runs. Each prefetch register holds one
  // of the coefficients that the next three (analysis) or six (synthesis)
  // phases need, and is chosen by the block index of the following phase.
  wire       last_phase = (slot_phase == 4'd11);
  wire [2:0] next_slot = last_phase ? slot + 3'd1 : slot;
  wire [3:0] next_phase = last_phase ? 4'd0 : slot_phase + 4'd1;

  reg [1:0] next_third;

  always @(*)
    case (next_phase)
      4'd0, 4'd1, 4'd2:
        next_third = 2'd0;
      4'd3, 4'd4, 4'd5:
        next_third = 2'd1;
      4'd6, 4'd7, 4'd8:
        next_third = 2'd2;
      default:
        next_third = 2'd3;
    endcase

  wire [3:0] ana_block = {next_slot[1:0], next_third};
  wire [2:0] syn_block = {next_slot[1:0], next_phase >= 4'd6};

  // A prefetch register is clocked when its block index moves on (analysis
  // at phases 2, 5, 8 and 11, synthesis at 5 and 11) and at every edge while
  // the grid is off. The store can change only while the grid is off.
  wire ana_load = ~grid_on | (slot_phase == 4'd2) | (slot_phase == 4'd5) | (slot_phase == 4'd8) | (slot_phase == 4'd11);
  wire syn_load = ~grid_on | (slot_phase == 4'd5) | (slot_phase == 4'd11);
  wire ana_prefetch_clk;
  wire syn_prefetch_clk;

  cg u_cg_ana_prefetch (
    .clk  (clk),
    .en   (ana_load),
    .te   (scan_en),
    .gclk (ana_prefetch_clk)
  );

  cg u_cg_syn_prefetch (
    .clk  (clk),
    .en   (syn_load),
    .te   (scan_en),
    .gclk (syn_prefetch_clk)
  );

  reg [15:0] ana_prefetch [0:2];
  reg [15:0] syn_prefetch [0:5];

  integer lane;

  always @(posedge ana_prefetch_clk or negedge rst_n)
    if (!rst_n)
      for (lane = 0; lane < 3; lane = lane + 1)
        ana_prefetch[lane] <= 16'd0;
    else
      for (lane = 0; lane < 3; lane = lane + 1)
        ana_prefetch[lane] <= store[{lane[1:0], ana_block}];

  always @(posedge syn_prefetch_clk or negedge rst_n)
    if (!rst_n)
      for (lane = 0; lane < 6; lane = lane + 1)
        syn_prefetch[lane] <= 16'd0;
    else
      for (lane = 0; lane < 6; lane = lane + 1)
        syn_prefetch[lane] <= store[{lane[2:0], syn_block}];

  // BROADCAST
  reg [1:0] ana_lane;
  reg [2:0] syn_lane;

  always @(*)
    case (slot_phase)
      4'd0, 4'd3, 4'd6, 4'd9:
        ana_lane = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10:
        ana_lane = 2'd1;
      default:
        ana_lane = 2'd2;
    endcase

  always @(*)
    if (slot_phase >= 4'd6)
      syn_lane = slot_phase[2:0] - 3'd6;
    else
      syn_lane = slot_phase[2:0];

  // Each output is 0 through the other half of the frame, so it is clocked
  // in its own half, at the first edge of the other half and while the grid
  // is off.
  wire half_start = (slot_phase == 4'd0) & (slot[1:0] == 2'd0);
  wire ana_clk;
  wire syn_clk;

  cg u_cg_ana (
    .clk  (clk),
    .en   (~grid_on | ~slot[2] | half_start),
    .te   (scan_en),
    .gclk (ana_clk)
  );

  cg u_cg_syn (
    .clk  (clk),
    .en   (~grid_on | slot[2] | half_start),
    .te   (scan_en),
    .gclk (syn_clk)
  );

  always @(posedge ana_clk or negedge rst_n)
    if (!rst_n)
      coef_ana <= 16'd0;
    else if (grid_on && !slot[2])
      coef_ana <= ana_prefetch[ana_lane];
    else
      coef_ana <= 16'd0;

  always @(posedge syn_clk or negedge rst_n)
    if (!rst_n)
      coef_syn <= 16'd0;
    else if (grid_on && slot[2])
      coef_syn <= syn_prefetch[syn_lane];
    else
      coef_syn <= 16'd0;

endmodule
