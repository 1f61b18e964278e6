// Frame grid, sample accept, clear and per-frame controls on clk.
module frame_ctrl (
  input             clk,
  input             rst_n,          // synchronized
  input             scan_en,

  input             rx_valid,       // pin
  input             chirp_start,    // pin
  input      [3:0]  sts_ready,
  input      [3:0]  sts_sat,
  input      [3:0]  ch_mask,        // bus_clk register

  // CONFIGURATION (BUS_CLK REGISTERS)
  input             run,
  input             chirp_clr,
  input             canc_en,
  input      [3:0]  mu,
  input      [15:0] delta,
  input             event_clear_toggle,
  input      [3:0]  event_clear_mask,

  // TO THE PARTITIONS
  output reg        smp_acc,
  output reg        smp_zero,
  output reg        frm_start,
  output reg        clr,
  output reg        tap_clr,
  output reg        cfg_en,
  output reg [3:0]  cfg_mu,
  output reg [15:0] cfg_delta,

  // FRAME POSITION
  output            grid_on,        // grid runs after this edge
  output            frame_load,     // this edge is a frame boundary, or the grid is off
  output reg [2:0]  slot,
  output reg [3:0]  slot_phase,

  // STATUS (READ FROM BUS_CLK)
  output reg        clk_live,
  output reg        locked,
  output reg        ready,
  output reg        clearing,
  output reg [3:0]  events,
  output reg [15:0] drop_count,
  output reg [15:0] empty_count,
  output reg [15:0] chirp_count,
  output reg [7:0]  relock_count
);

  localparam [7:0] CLEAR_WAIT = 8'd160;
  localparam [6:0] CHIRP_NONE = 7'd127;

  // INPUT REGISTERS
  reg rx_valid_q;
  reg chirp_q;
  reg chirp_prev;
  reg sat_q;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      chirp_q <= 1'b0;
      chirp_prev <= 1'b0;
      sat_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
      chirp_q <= chirp_start;
      chirp_prev <= chirp_q;
      sat_q <= |(sts_sat & ch_mask);
    end

  always @(posedge clk)
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= &sts_ready;

  // CLEAR AND LOCK DECISIONS
  reg       started;
  reg       run_prev;
  reg [7:0] wait_count;
  reg [2:0] empty_run;

  wire slot_edge = (slot_phase == 4'd0);
  wire relock_now = locked & slot_edge & ~rx_valid_q & (empty_run == 3'd7);
  wire run_rise = run & ~run_prev;
  wire clear_now = ~run | run_rise | relock_now;
  wire wait_done = (wait_count == 8'd0);
  wire lock_now = ~locked & ~clear_now & wait_done & ready & rx_valid_q;

  assign grid_on = (locked & ~clear_now) | lock_now;
  assign frame_load = ~grid_on | (locked & (slot == 3'd7) & (slot_phase == 4'd11));

  wire take_now = grid_on & slot_edge;
  wire fill_now = take_now & rx_valid_q;
  wire empty_now = locked & slot_edge & ~rx_valid_q;
  wire drop_now = rx_valid_q & ~fill_now;

  // The release of rst_n starts a clear of its own in the partitions, so it
  // restarts the wait without a pulse on clr.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      started <= 1'b0;
      run_prev <= 1'b1;
    end else begin
      started <= 1'b1;
      run_prev <= run;
    end

  // The wait counter is clocked only while it restarts or counts down.
  wire wait_restart = clear_now | ~started;
  wire wait_clk;

  cg u_cg_wait (
    .clk  (clk),
    .en   (wait_restart | ~wait_done),
    .te   (scan_en),
    .gclk (wait_clk)
  );

  always @(posedge wait_clk or negedge rst_n)
    if (!rst_n)
      wait_count <= CLEAR_WAIT;
    else if (wait_restart)
      wait_count <= CLEAR_WAIT;
    else
      wait_count <= wait_count - 8'd1;

  always @(posedge clk)
    if (!rst_n)
      clearing <= 1'b0;
    else
      clearing <= clear_now | ~started | (wait_count > 8'd1);

  // GRID
  always @(posedge clk)
    if (!rst_n)
      locked <= 1'b0;
    else
      locked <= grid_on;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot <= 3'd0;
      slot_phase <= 4'd0;
    end else if (!grid_on) begin
      slot <= 3'd0;
      slot_phase <= 4'd0;
    end else if (slot_phase == 4'd11) begin
      slot <= slot + 3'd1;
      slot_phase <= 4'd0;
    end else begin
      slot_phase <= slot_phase + 4'd1;
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      empty_run <= 3'd0;
    else if (!grid_on || fill_now)
      empty_run <= 3'd0;
    else if (empty_now)
      empty_run <= empty_run + 3'd1;

  // TO THE PARTITIONS
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      smp_acc <= 1'b0;
      smp_zero <= 1'b0;
      frm_start <= 1'b0;
      clr <= 1'b0;
    end else begin
      smp_acc <= take_now;
      smp_zero <= take_now & ~rx_valid_q;
      frm_start <= take_now & (slot == 3'd0);
      clr <= clear_now;
    end

  // CHIRP
  // Edges since chirp_start was last sampled high, so that tap_clr can look
  // back over the 96 edges before any boundary, the first one included.
  reg [6:0] chirp_age;

  wire chirp_recent = chirp_q | (chirp_age <= 7'd95);

  wire chirp_age_clk;

  cg u_cg_chirp_age (
    .clk  (clk),
    .en   (chirp_q | (chirp_age != CHIRP_NONE)),
    .te   (scan_en),
    .gclk (chirp_age_clk)
  );

  always @(posedge chirp_age_clk or negedge rst_n)
    if (!rst_n)
      chirp_age <= CHIRP_NONE;
    else if (chirp_q)
      chirp_age <= 7'd1;
    else
      chirp_age <= chirp_age + 7'd1;

  // PER-FRAME CONTROLS
  // A frame that turns the canceller back on starts from zero taps, since
  // the taps were adapted to an earlier scene. cfg_en still holds the last
  // frame's value at the loading edge.
  wire canc_resume = canc_en & ~cfg_en;

  wire frame_clk;

  cg u_cg_frame (
    .clk  (clk),
    .en   (frame_load),
    .te   (scan_en),
    .gclk (frame_clk)
  );

  always @(posedge frame_clk or negedge rst_n)
    if (!rst_n) begin
      tap_clr <= 1'b0;
      cfg_en <= 1'b0;
      cfg_mu <= 4'd0;
      cfg_delta <= 16'd0;
    end else begin
      tap_clr <= (chirp_clr & chirp_recent) | canc_resume;
      cfg_en <= canc_en;
      cfg_mu <= mu;
      cfg_delta <= delta;
    end

  // EVENTS
  reg clear_seen;

  wire [3:0] event_set = {empty_now, drop_now, sat_q, relock_now};
  wire [3:0] event_clear = (event_clear_toggle != clear_seen) ? event_clear_mask : 4'd0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      clear_seen <= 1'b0;
    else
      clear_seen <= event_clear_toggle;

  always @(posedge clk)
    if (!rst_n)
      events <= 4'd0;
    else
      events <= (events & ~event_clear) | event_set;

  // COUNTERS
  // Each counter is clocked only when it counts and during reset, which
  // reaches it through D. A saturated counter is not clocked.
  wire count_drop = drop_now & (drop_count != 16'hFFFF);
  wire count_empty = empty_now & (empty_count != 16'hFFFF);
  wire count_chirp = chirp_q & ~chirp_prev;
  wire count_relock = relock_now & (relock_count != 8'hFF);
  wire drop_clk;
  wire empty_clk;
  wire chirp_clk;
  wire relock_clk;

  cg u_cg_drop (
    .clk  (clk),
    .en   (~rst_n | count_drop),
    .te   (scan_en),
    .gclk (drop_clk)
  );

  cg u_cg_empty (
    .clk  (clk),
    .en   (~rst_n | count_empty),
    .te   (scan_en),
    .gclk (empty_clk)
  );

  cg u_cg_chirp (
    .clk  (clk),
    .en   (~rst_n | count_chirp),
    .te   (scan_en),
    .gclk (chirp_clk)
  );

  cg u_cg_relock (
    .clk  (clk),
    .en   (~rst_n | count_relock),
    .te   (scan_en),
    .gclk (relock_clk)
  );

  always @(posedge clk)
    if (!rst_n)
      clk_live <= 1'b0;
    else
      clk_live <= 1'b1;

  always @(posedge drop_clk)
    if (!rst_n)
      drop_count <= 16'd0;
    else
      drop_count <= drop_count + 16'd1;

  always @(posedge empty_clk)
    if (!rst_n)
      empty_count <= 16'd0;
    else
      empty_count <= empty_count + 16'd1;

  always @(posedge chirp_clk)
    if (!rst_n)
      chirp_count <= 16'd0;
    else
      chirp_count <= chirp_count + 16'd1;

  always @(posedge relock_clk)
    if (!rst_n)
      relock_count <= 8'd0;
    else
      relock_count <= relock_count + 8'd1;

endmodule
