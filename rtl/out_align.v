// Four-stage output delay from the partitions to the east pins.
module out_align (
  input              clk,
  input              rst_n,       // synchronized
  input              grid_on,     // low from the edge that starts a clear

  input      [3:0]   in_valid,
  input      [63:0]  in_i,        // channel N in bits 16N + 15 to 16N
  input      [63:0]  in_q,

  output     [3:0]   out_valid,
  output     [63:0]  out_i,
  output     [63:0]  out_q
);

  localparam STAGES = 4;

  reg [3:0]  valid_stage [0:STAGES-1];
  reg [63:0] i_stage [0:STAGES-1];
  reg [63:0] q_stage [0:STAGES-1];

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

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (stage = 0; stage < STAGES; stage = stage + 1) begin
        i_stage[stage] <= 64'd0;
        q_stage[stage] <= 64'd0;
      end
    end else begin
      i_stage[0] <= in_i;
      q_stage[0] <= in_q;
      for (stage = 1; stage < STAGES; stage = stage + 1) begin
        i_stage[stage] <= i_stage[stage-1];
        q_stage[stage] <= q_stage[stage-1];
      end
    end

  assign out_valid = valid_stage[STAGES-1];
  assign out_i = i_stage[STAGES-1];
  assign out_q = q_stage[STAGES-1];

endmodule
