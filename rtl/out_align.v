// Four-stage output delay from the partitions to the east pins.
module out_align (
  input              clk,
  input              rst_n,       // synchronized
  input              scan_en,
  input              grid_on,     // low from the edge that starts a clear
  input              locked,
  input      [3:0]   slot_phase,

  input      [3:0]   in_valid,
  input      [63:0]  in_i,        // channel N in bits 16N + 15 to 16N
  input      [63:0]  in_q,

  output     [3:0]   out_valid,
  output     [63:0]  out_i,
  output     [63:0]  out_q
);

  localparam STAGES = 4;

  reg [3:0]  valid_stage [0:STAGES-1];

  integer stage;

  // Every stage drops its valid while the grid is off, so that nothing
  // launched before a clear reaches the pins.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (stage = 0; stage < STAGES; stage = stage + 1)
        valid_stage[stage] <= 4'd0;
    end else begin
      valid_stage[0] <= grid_on ? in_valid : 4'd0;
      for (stage = 1; stage < STAGES; stage = stage + 1)
        valid_stage[stage] <= grid_on ? valid_stage[stage-1] : 4'd0;
    end

  // LOAD ENABLES
  // While the grid is locked the partitions change their output registers
  // only at the edge where slot_phase is 11. The first stage is clocked at
  // those edges and at every edge while unlocked, and each later stage one
  // edge after the stage ahead of it, so a stage that is not clocked already
  // holds the value that it would load.
  wire               load_first = ~locked | (slot_phase == 4'd11);
  reg  [STAGES-1:1]  load_late;
  wire [STAGES-1:0]  load = {load_late, load_first};

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      load_late <= {(STAGES-1){1'b1}};
    else
      load_late <= load[STAGES-2:0];

  // DATA STAGES
  // One clock gate per stage and channel.
  genvar stage_index;
  genvar channel;

  generate
    for (stage_index = 0; stage_index < STAGES; stage_index = stage_index + 1) begin : g_stage
      wire [63:0] source_i;
      wire [63:0] source_q;
      wire [63:0] data_i;
      wire [63:0] data_q;

      if (stage_index == 0) begin : g_source
        assign source_i = in_i;
        assign source_q = in_q;
      end else begin : g_source
        assign source_i = g_stage[stage_index-1].data_i;
        assign source_q = g_stage[stage_index-1].data_q;
      end

      for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
        wire       gclk;
        reg [15:0] value_i;
        reg [15:0] value_q;

        cg u_cg_stage (
          .clk  (clk),
          .en   (load[stage_index]),
          .te   (scan_en),
          .gclk (gclk)
        );

        always @(posedge gclk or negedge rst_n)
          if (!rst_n) begin
            value_i <= 16'd0;
            value_q <= 16'd0;
          end else begin
            value_i <= source_i[16*channel +: 16];
            value_q <= source_q[16*channel +: 16];
          end

        assign data_i[16*channel +: 16] = value_i;
        assign data_q[16*channel +: 16] = value_q;
      end
    end
  endgenerate

  assign out_valid = valid_stage[STAGES-1];
  assign out_i = g_stage[STAGES-1].data_i;
  assign out_q = g_stage[STAGES-1].data_q;

endmodule
