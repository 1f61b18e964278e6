// Frame control testbench: lock, slots, drops, relock, chirp window, RUN, reset, broadcast and release 2.1.
`timescale 1ns/1ps
module frame_ctrl_tb;

  `include "coef_proto.vh"

  localparam int NONE = -100000;

  // CLOCKS
  // bus_clk rises with every other rising edge of clk.
  reg clk = 1'b0;
  reg bus_clk = 1'b0;

  always #3.675 clk = ~clk;

  initial begin
    #3.675;
    forever begin
      bus_clk = ~bus_clk;
      #7.35;
    end
  end

  // STIMULUS
  reg        rst_pin = 1'b0;
  reg        bus_rst_pin = 1'b0;
  reg        rx_valid = 1'b0;
  reg        chirp_start = 1'b0;
  reg [3:0]  sts_ready = 4'd0;
  reg [3:0]  sts_sat = 4'd0;
  reg [3:0]  ch_mask = 4'hF;           // bus_clk register, changed on bus_clk edges
  reg        event_clear_toggle = 1'b0;
  reg [3:0]  event_clear_mask = 4'd0;
  reg        run = 1'b1;
  reg        chirp_clr = 1'b0;
  reg        canc_en = 1'b1;
  reg [3:0]  mu = 4'd4;
  reg [15:0] delta = 16'h0100;

  // DEVICE
  wire        rst_n;
  wire        bus_rst_n;
  wire        smp_acc;
  wire        smp_zero;
  wire        frm_start;
  wire        clr;
  wire        tap_clr;
  wire        cfg_en;
  wire [3:0]  cfg_mu;
  wire [15:0] cfg_delta;
  wire        grid_on;
  wire        frame_load;
  wire [2:0]  slot;
  wire [3:0]  slot_phase;
  wire        clk_live;
  wire        locked;
  wire        ready;
  wire        clearing;
  wire [3:0]  events;
  wire [15:0] drop_count;
  wire [15:0] empty_count;
  wire [15:0] chirp_count;
  wire [7:0]  relock_count;
  wire [15:0] coef_ana;
  wire [15:0] coef_syn;
  wire [15:0] coef_read_data;

  rst_sync u_rst_sync (
    .clk        (clk),
    .rst_in_n   (rst_pin),
    .test_mode  (1'b0),
    .test_rst_n (rst_pin),
    .rst_out_n  (rst_n)
  );

  rst_sync u_rst_sync_bus (
    .clk        (bus_clk),
    .rst_in_n   (bus_rst_pin),
    .test_mode  (1'b0),
    .test_rst_n (rst_pin),
    .rst_out_n  (bus_rst_n)
  );

  frame_ctrl dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .rx_valid           (rx_valid),
    .chirp_start        (chirp_start),
    .sts_ready          (sts_ready),
    .sts_sat            (sts_sat),
    .ch_mask            (ch_mask),
    .run                (run),
    .chirp_clr          (chirp_clr),
    .canc_en            (canc_en),
    .mu                 (mu),
    .delta              (delta),
    .event_clear_toggle (event_clear_toggle),
    .event_clear_mask   (event_clear_mask),
    .smp_acc            (smp_acc),
    .smp_zero           (smp_zero),
    .frm_start          (frm_start),
    .clr                (clr),
    .tap_clr            (tap_clr),
    .cfg_en             (cfg_en),
    .cfg_mu             (cfg_mu),
    .cfg_delta          (cfg_delta),
    .grid_on            (grid_on),
    .frame_load         (frame_load),
    .slot               (slot),
    .slot_phase         (slot_phase),
    .clk_live           (clk_live),
    .locked             (locked),
    .ready              (ready),
    .clearing           (clearing),
    .events             (events),
    .drop_count         (drop_count),
    .empty_count        (empty_count),
    .chirp_count        (chirp_count),
    .relock_count       (relock_count)
  );

  coef_bank u_coef_bank (
    .bus_clk      (bus_clk),
    .bus_rst_n    (bus_rst_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .write_enable (1'b0),
    .write_index  (6'd0),
    .write_strobe (2'd0),
    .write_data   (16'd0),
    .read_index   (6'd0),
    .read_enable  (1'b0),
    .read_data    (coef_read_data),
    .grid_on      (grid_on),
    .slot         (slot),
    .slot_phase   (slot_phase),
    .coef_ana     (coef_ana),
    .coef_syn     (coef_syn)
  );

  // REFERENCE MODEL
  // Written in edge numbers: edge X is the X-th rising edge of clk. At edge X
  // the model first compares the device with its expected values after edge
  // X - 1, then works out the values after edge X.
  int edge_count = 0;
  int errors = 0;
  int checks = 0;

  reg [1:0] sync_stage = 2'b00;        // the two synchronizer stages, as specified
  bit       rst_low_prev = 1'b1;

  bit rx_sample [int];
  bit chirp_sample [int];
  bit sat_sample [int];
  bit ready_sample [int];

  bit        m_locked;
  int        m_c0;
  int        m_start;
  int        m_empty_run;
  bit        m_started;
  bit        m_run_prev;
  bit        m_clear_seen;
  int        m_chirp_last;
  bit        e_smp_acc;
  bit        e_smp_zero;
  bit        e_frm_start;
  bit        e_clr;
  bit        e_tap_clr;
  bit        e_cfg_en;
  bit [3:0]  e_cfg_mu;
  bit [15:0] e_cfg_delta;
  bit [15:0] e_coef_ana;
  bit [15:0] e_coef_syn;
  bit        e_locked;
  bit        e_clearing;
  bit [3:0]  e_events;
  int        e_drop;
  int        e_empty;
  int        e_chirp;
  int        e_relock;

  // Capture edges seen by a partition register, for the directed checks
  int acc_edges [$];
  int clr_edges [$];
  int tap_clr_frames [$];
  int captured_tap_clr [$];            // frames whose frm_start capture finds tap_clr high

  task automatic model_reset();
    m_locked = 1'b0;
    m_c0 = NONE;
    m_start = NONE;
    m_empty_run = 0;
    m_started = 1'b0;
    m_run_prev = 1'b1;
    m_clear_seen = 1'b0;
    m_chirp_last = NONE;
    e_smp_acc = 1'b0;
    e_smp_zero = 1'b0;
    e_frm_start = 1'b0;
    e_clr = 1'b0;
    e_tap_clr = 1'b0;
    e_cfg_en = 1'b0;
    e_cfg_mu = 4'd0;
    e_cfg_delta = 16'd0;
    e_coef_ana = 16'd0;
    e_coef_syn = 16'd0;
    e_locked = 1'b0;
    e_clearing = 1'b0;
    e_events = 4'd0;
    e_drop = 0;
    e_empty = 0;
    e_chirp = 0;
    e_relock = 0;
  endtask

  task automatic check(input string name, input int got, input int want);
    checks++;
    if (got != want) begin
      errors++;
      if (errors <= 20)
        $display("MISMATCH edge %0d %s: got %0d, expected %0d", edge_count, name, got, want);
    end
  endtask

  function automatic int modulo(input int value, input int base);
    int result = value % base;
    if (result < 0)
      result += base;
    return result;
  endfunction

  initial model_reset();

  always @(posedge clk) begin : model
    bit rst_low;
    bit rx;
    bit ready_now;
    bit slot_edge;
    bit relock;
    bit run_rise;
    bit clear;
    bit lock;
    bit grid;
    bit take;
    bit fill;
    bit empty;
    bit drop;
    bit boundary_or_off;
    bit recent;
    bit [3:0] clear_events;
    int phase;

    edge_count++;

    // Synchronized reset during the cycle before this edge
    rst_low = (sync_stage[1] == 1'b0);

    // COMPARE VALUES AFTER THE PREVIOUS EDGE
    // The first cycle of a reset is skipped: asynchronous registers are
    // already reset there, and synchronous ones follow one edge later.
    if (!(rst_low && !rst_low_prev) && edge_count > 3) begin
      check("smp_acc", smp_acc, e_smp_acc);
      check("smp_zero", smp_zero, e_smp_zero);
      check("frm_start", frm_start, e_frm_start);
      check("clr", clr, e_clr);
      check("tap_clr", tap_clr, e_tap_clr);
      check("cfg_en", cfg_en, e_cfg_en);
      check("cfg_mu", cfg_mu, e_cfg_mu);
      check("cfg_delta", cfg_delta, e_cfg_delta);
      check("coef_ana", coef_ana, e_coef_ana);
      check("coef_syn", coef_syn, e_coef_syn);
      check("locked", locked, e_locked);
      check("clearing", clearing, e_clearing);
      check("events", events, e_events);
      check("drop_count", drop_count, e_drop);
      check("empty_count", empty_count, e_empty);
      check("chirp_count", chirp_count, e_chirp);
      check("relock_count", relock_count, e_relock);
      check("clk_live", clk_live, !rst_low_prev);
    end

    // Record what the partition captures at this edge
    if (smp_acc === 1'b1)
      acc_edges.push_back(edge_count);
    if (clr === 1'b1)
      clr_edges.push_back(edge_count);
    if (frm_start === 1'b1 && tap_clr === 1'b1 && m_locked)
      captured_tap_clr.push_back((edge_count - 2 - m_c0) / 96);

    // Input registers of the device sample at this edge, held while in reset
    rx_sample[edge_count] = rst_low ? 1'b0 : rx_valid;
    chirp_sample[edge_count] = rst_low ? 1'b0 : chirp_start;
    sat_sample[edge_count] = rst_low ? 1'b0 : |(sts_sat & ch_mask);
    ready_sample[edge_count] = rst_low ? 1'b0 : &sts_ready;

    if (rst_low) begin
      model_reset();
    end else begin
      // DECISION MADE IN THE CYCLE BEFORE THIS EDGE
      rx = rx_sample[edge_count - 1];
      ready_now = ready_sample[edge_count - 1];
      slot_edge = !m_locked || modulo(edge_count - 1 - m_c0, 12) == 0;
      relock = m_locked && slot_edge && !rx && m_empty_run == 7;
      run_rise = run && !m_run_prev;
      clear = !run || run_rise || relock;
      if (clear || !m_started)
        m_start = edge_count;
      lock = !m_locked && !clear && m_started && (edge_count - 1 >= m_start + 160) && ready_now && rx;
      if (lock)
        m_c0 = edge_count - 1;
      grid = (m_locked && !clear) || lock;
      take = grid && slot_edge;
      fill = take && rx;
      empty = m_locked && slot_edge && !rx;
      drop = rx && !fill;
      boundary_or_off = !grid || (m_locked && modulo(edge_count - m_c0, 96) == 0);

      // Chirp sampled high at one of the 96 edges before this one
      if (chirp_sample[edge_count - 1])
        m_chirp_last = edge_count - 1;
      recent = (edge_count - m_chirp_last) <= 96;

      e_smp_acc = take;
      e_smp_zero = take && !rx;
      e_frm_start = take && modulo(edge_count - 1 - m_c0, 96) == 0;
      e_clr = clear;
      // Frame 0 keeps what the last loading edge, c0, gave it
      if (lock && e_tap_clr)
        tap_clr_frames.push_back(0);
      if (boundary_or_off) begin
        e_tap_clr = (chirp_clr && recent) || (canc_en && !e_cfg_en);
        e_cfg_en = canc_en;
        e_cfg_mu = mu;
        e_cfg_delta = delta;
        if (grid && e_tap_clr)
          tap_clr_frames.push_back((edge_count - m_c0) / 96);
      end

      // Coefficient for partition phase p, captured at edge c0 + 96f + 2 + p
      e_coef_ana = 16'd0;
      e_coef_syn = 16'd0;
      if (grid) begin
        phase = modulo(edge_count - 1 - m_c0, 96);
        if (phase < 48)
          e_coef_ana = coef_proto(6'(phase / 3 + 16 * (phase % 3)));
        else
          e_coef_syn = coef_proto(6'((phase - 48) / 6 + 8 * ((phase - 48) % 6)));
      end

      if (drop && e_drop < 65535)
        e_drop++;
      if (empty && e_empty < 65535)
        e_empty++;
      if (relock && e_relock < 255)
        e_relock++;
      if (chirp_sample[edge_count - 1] && !chirp_sample[edge_count - 2])
        e_chirp = (e_chirp + 1) % 65536;
      clear_events = (event_clear_toggle != m_clear_seen) ? event_clear_mask : 4'd0;
      e_events = (e_events & ~clear_events) | {empty, drop, sat_sample[edge_count - 1], relock};

      if (!grid || fill)
        m_empty_run = 0;
      else if (empty)
        m_empty_run++;
      m_locked = grid;
      e_locked = grid;
      e_clearing = edge_count < m_start + 160;
      m_started = 1'b1;
      m_run_prev = run;
      m_clear_seen = event_clear_toggle;
    end

    rst_low_prev = rst_low;
    sync_stage = {sync_stage[0], rst_pin};
  end

  // STIMULUS TASKS
  // Inputs change at the falling edge, so "sampled at edge X" is unambiguous.
  task automatic wait_edges(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_until_edge(input int target);
    while (edge_count < target)
      @(negedge clk);
  endtask

  // Pulse rx_valid so that it is sampled high at edge X
  task automatic pulse_rx_at(input int target);
    wait_until_edge(target - 1);
    rx_valid = 1'b1;
    @(negedge clk);
    rx_valid = 1'b0;
  endtask

  task automatic stream(input int first, input int count, input int skip_mask_period, input int skip_phase);
    for (int n = 0; n < count; n++) begin
      if (skip_mask_period == 0 || (n % skip_mask_period) != skip_phase)
        pulse_rx_at(first + 12 * n);
    end
  endtask

  task automatic expect_equal(input string name, input int got, input int want);
    checks++;
    if (got != want) begin
      errors++;
      $display("EXPECT %s: got %0d, expected %0d", name, got, want);
    end
  endtask

  function automatic bit has_edge(ref int list [$], input int value);
    foreach (list[k])
      if (list[k] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // The partition raises sts_ready 130 edges after its reset or clear
  int ready_delay = 0;

  always @(negedge clk)
    if (!rst_n || clr) begin
      sts_ready <= 4'd0;
      ready_delay <= 130;
    end else if (ready_delay > 0) begin
      ready_delay <= ready_delay - 1;
    end else begin
      sts_ready <= 4'hF;
    end

  // Bus-side register writes land on a bus_clk edge
  task automatic set_run(input bit value);
    @(posedge bus_clk);
    run <= value;
  endtask

  // RELEASE 2.1 STIMULUS
  // Bus registers change with the bus_clk edge that performs their write.
  function automatic int next_bus_edge(input int after);
    return after + 1 - (after % 2);
  endfunction

  task automatic at_bus_edge(input int target);
    if (target % 2 == 0 || edge_count >= target) begin
      errors++;
      $display("EXPECT bench timing: bus_clk edge %0d, now %0d", target, edge_count);
    end
    wait_until_edge(target - 1);
    @(posedge clk);
  endtask

  task automatic mask_at(input int target, input logic [3:0] value);
    at_bus_edge(target);
    ch_mask <= value;
  endtask

  task automatic en_at(input int target, input bit value);
    at_bus_edge(target);
    canc_en <= value;
  endtask

  task automatic clear_events_at(input int target, input logic [3:0] bits);
    at_bus_edge(target);
    event_clear_mask <= bits;
    event_clear_toggle <= ~event_clear_toggle;
  endtask

  // sts_sat high for the one cycle sampled at edge X
  task automatic sat_pulse_at(input int target, input logic [3:0] channels);
    wait_until_edge(target - 1);
    sts_sat = channels;
    @(negedge clk);
    sts_sat = 4'd0;
  endtask

  task automatic chirp_at(input int target);
    wait_until_edge(target - 1);
    chirp_start = 1'b1;
    @(negedge clk);
    chirp_start = 1'b0;
  endtask

  // Both the device, as the partitions capture it, and the reference model
  task automatic expect_frames(input string name, input int want [$]);
    checks += 2;
    if (captured_tap_clr != want) begin
      errors++;
      $display("EXPECT %s: tap_clr captured in frames %p, expected %p", name, captured_tap_clr, want);
    end
    if (tap_clr_frames != want) begin
      errors++;
      $display("EXPECT %s: model sets tap_clr in frames %p, expected %p", name, tap_clr_frames, want);
    end
  endtask

  // SCENARIOS
  int release_edge;
  int start_edge;
  int c0;
  int next;
  int relock_edge;
  int run_edge;
  int reset_edge;
  int boundary;

  initial begin : main
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Power-up: both resets low, bus domain released first
    repeat (4)
      @(negedge bus_clk);
    bus_rst_pin = 1'b1;
    wait_edges(7);
    rst_pin = 1'b1;
    release_edge = edge_count + 1;        // first edge to sample rst_n high
    start_edge = release_edge + 2;        // first edge with the synchronized reset high

    // LOCK: a grid stream from before the wait ends, the first at or after
    // start + 160 with all ready is slot 0
    stream(start_edge + 7, 16, 0, 0);
    c0 = start_edge + 7 + 12 * ((160 - 7 + 11) / 12);
    expect_equal("lock edge", m_c0, c0);
    expect_equal("first accept", acc_edges[0], c0 + 2);
    expect_equal("drops before lock", drop_count, (c0 - start_edge - 7) / 12);

    // Continue the grid, with empty slots and off-grid strobes
    next = start_edge + 7 + 12 * 16;
    fork
      stream(next, 40, 5, 2);
      begin
        for (int k = 0; k < 6; k++)
          pulse_rx_at(next + 12 * (3 * k + 1) + 5);
      end
    join
    expect_equal("grid kept after off-grid strobes", m_c0, c0);
    expect_equal("empty count", empty_count, 8);
    next = next + 12 * 40;

    // CHIRP WINDOW: a chirp at the last edge of a frame clears the taps of the
    // next frame, one at the boundary edge those of the frame after
    chirp_clr <= 1'b1;
    boundary = c0 + 96 * ((next - c0) / 96 + 2);
    begin
      fork
        stream(next, 48, 0, 0);
        begin
          wait_until_edge(boundary - 2);
          chirp_start = 1'b1;
          @(negedge clk);
          chirp_start = 1'b0;
          wait_until_edge(boundary + 96 - 1);
          chirp_start = 1'b1;
          @(negedge clk);
          chirp_start = 1'b0;
        end
      join
      expect_equal("tap_clr frames", tap_clr_frames.size(), 2);
      if (tap_clr_frames.size() == 2) begin
        expect_equal("tap_clr frame after a late chirp", tap_clr_frames[0], (boundary - c0) / 96);
        expect_equal("tap_clr frame after a boundary chirp", tap_clr_frames[1], (boundary - c0) / 96 + 2);
      end
      expect_equal("chirp count", chirp_count, 2);
    end
    next = next + 12 * 48;
    chirp_clr <= 1'b0;

    // RELOCK: eight empty slots, then the stream returns 5 cycles later
    relock_edge = next + 12 * 7;
    wait_until_edge(relock_edge + 3);
    expect_equal("relock count", relock_count, 1);
    expect_equal("clr captured after relock", has_edge(clr_edges, relock_edge + 2), 1);
    stream(relock_edge + 17, 20, 0, 0);
    c0 = relock_edge + 17 + 12 * ((160 - 16 + 11) / 12);
    expect_equal("relock edge", m_c0, c0);
    next = relock_edge + 17 + 12 * 20;

    // STRAY STROBE: it takes the lock on a wrong phase, the real stream is
    // dropped, and eight empty slots bring a relock onto the stream
    set_run(1'b0);
    run_edge = edge_count;
    wait_edges(40);
    expect_equal("no accept while stopped", smp_acc, 0);
    expect_equal("clr held while stopped", clr, 1);
    set_run(1'b1);
    run_edge = edge_count;
    wait_until_edge(run_edge + 165);
    pulse_rx_at(edge_count + 3);
    stream(edge_count + 9, 40, 0, 0);
    expect_equal("relock after stray lock", relock_count, 2);

    // RESET MID-STREAM at the minimum length, two bus_clk cycles
    fork
      stream(edge_count + 4, 40, 0, 0);
      begin
        wait_edges(100);
        @(negedge bus_clk);
        rst_pin = 1'b0;
        #29.4;
        rst_pin = 1'b1;
        reset_edge = edge_count;
      end
    join
    expect_equal("counters after reset", relock_count, 0);
    wait_edges(200);

    // RELEASE 2.1: SAT FROM MASKED CHANNELS
    // Bus-side writes take effect at a bus_clk edge W: sat_q at W still uses
    // the old mask. A W1C performed at C is applied at C + 1, where a set from
    // the pulse sampled at C wins.
    wait_edges(20);
    for (int setting = 0; setting < 2; setting++)
      for (int offset = -1; offset <= 2; offset++) begin
        automatic int channel = (offset + 1 + 2 * setting) % 4;
        automatic int write_edge = next_bus_edge(edge_count + 12);
        automatic bit want = setting ? (offset >= 1) : (offset <= 0);
        clear_events_at(write_edge - 8, 4'b0010);
        mask_at(write_edge - 6, setting ? ~(4'd1 << channel) : 4'hF);
        fork
          mask_at(write_edge, setting ? 4'hF : ~(4'd1 << channel));
          sat_pulse_at(write_edge + offset, 4'd1 << channel);
        join
        wait_until_edge(write_edge + 6);
        expect_equal($sformatf("SAT, bit %0d %s at %0d, pulse at W %s %0d", channel, setting ? "set" : "cleared",
                               write_edge, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset),
                     events[1], want);
      end

    // Pulse, CH_MASK write and W1C at one bus_clk edge P: the pulse uses the
    // old mask and its set wins over the clear. A pulse at P + 1 uses the new
    // mask and comes after the clear.
    for (int kind = 0; kind < 4; kind++) begin
      automatic bit setting = kind % 2;
      automatic int late = kind / 2;
      automatic int meet_edge = next_bus_edge(edge_count + 12);
      automatic bit want = setting ? late : !late;
      mask_at(meet_edge - 6, setting ? 4'b1011 : 4'hF);
      fork
        mask_at(meet_edge, setting ? 4'hF : 4'b1011);
        clear_events_at(meet_edge, 4'b0010);
        sat_pulse_at(meet_edge + late, 4'b0100);
      join
      wait_until_edge(meet_edge + 6);
      expect_equal($sformatf("SAT, pulse at P + %0d, W1C and CH_MASK bit 2 %s at P", late, setting ? "set" : "cleared"),
                   events[1], want);
    end

    // Every single channel masked, the others saturating or not, and all four
    for (int channel = 0; channel < 4; channel++)
      for (int others = 0; others < 2; others++) begin
        automatic int write_edge = next_bus_edge(edge_count + 12);
        automatic bit [3:0] pulses = others ? 4'hF : 4'd1 << channel;
        clear_events_at(write_edge, 4'b0010);
        mask_at(write_edge + 2, ~(4'd1 << channel));
        sat_pulse_at(write_edge + 6, pulses);
        wait_until_edge(write_edge + 10);
        expect_equal($sformatf("SAT with channel %0d masked, pulses %b", channel, pulses), events[1], others);
      end
    clear_events_at(next_bus_edge(edge_count + 4), 4'b0010);
    mask_at(next_bus_edge(edge_count + 4), 4'h0);
    repeat (8) begin
      sat_pulse_at(edge_count + 3, 4'($urandom_range(1, 15)));
      wait_edges(2);
    end
    expect_equal("SAT with every channel masked", events[1], 0);
    mask_at(next_bus_edge(edge_count + 4), 4'hF);

    // RELEASE 2.1: TAP CLEAR WHEN THE CANCELLER IS TURNED BACK ON
    // A CANC_EN write performed at B - 1 counts for the boundary B, one at B
    // for B + 96. The first lock has c0 even, so B - 1 is a bus_clk edge.
    chirp_clr <= 1'b1;
    set_run(1'b0);
    wait_edges(4);
    set_run(1'b1);
    run_edge = edge_count;
    c0 = run_edge + 200 + (run_edge % 2);
    tap_clr_frames.delete();
    captured_tap_clr.delete();
    fork
      stream(c0, 8 * 13, 0, 0);
      begin
        en_at(c0 + 96 * 3 - 1, 1'b0);
        en_at(c0 + 96 * 5 - 1, 1'b1);
        en_at(c0 + 96 * 6 - 1, 1'b0);
        chirp_at(c0 + 96 * 7 - 20);
        en_at(c0 + 96 * 7 - 1, 1'b1);
        en_at(c0 + 96 * 9 + 11, 1'b0);
        en_at(c0 + 96 * 9 + 51, 1'b1);
        chirp_at(c0 + 96 * 10 + 30);
        en_at(c0 + 96 * 12 - 1, 1'b0);
      end
    join
    expect_equal("lock edge, resume run", m_c0, c0);
    expect_frames("resume at B - 1, chirp and resume, toggle within a frame, chirp alone", '{5, 7, 11});

    // RUN restart with CANC_EN set while stopped: no tap clear in frame 0.
    // The second lock has c0 odd, so B is a bus_clk edge.
    set_run(1'b0);
    wait_edges(6);
    @(posedge bus_clk);
    canc_en <= 1'b1;
    set_run(1'b1);
    run_edge = edge_count;
    c0 = run_edge + 201 - (run_edge % 2);
    tap_clr_frames.delete();
    captured_tap_clr.delete();
    fork
      stream(c0, 8 * 7, 0, 0);
      begin
        en_at(c0 + 96 * 2, 1'b0);
        en_at(c0 + 96 * 4, 1'b1);
      end
    join
    expect_equal("lock edge, restart", m_c0, c0);
    expect_frames("CANC_EN set while stopped, then writes at B", '{5});

    // CANC_EN set at c0 - 1, the last loading edge, and at c0
    for (int late = 0; late < 2; late++) begin
      en_at(next_bus_edge(edge_count + 4), 1'b0);
      set_run(1'b0);
      wait_edges(6);
      set_run(1'b1);
      run_edge = edge_count;
      c0 = run_edge + 200 + (run_edge + late) % 2;
      tap_clr_frames.delete();
      captured_tap_clr.delete();
    captured_tap_clr.delete();
      fork
        stream(c0, 8 * 3, 0, 0);
        en_at(c0 - 1 + late, 1'b1);
      join
      expect_equal("lock edge, CANC_EN at the lock", m_c0, c0);
      if (late)
        expect_frames("CANC_EN set at c0", '{1});
      else
        expect_frames("CANC_EN set at c0 - 1", '{0});
    end
    chirp_clr <= 1'b0;
    wait_edges(200);

    // RANDOM TRAFFIC: grid with gaps and jitter, chirps, RUN pulses
    for (int block = 0; block < 12; block++) begin
      int phase;
      int length;
      int base;
      phase = $urandom_range(0, 11);
      length = $urandom_range(10, 50);
      base = edge_count + 2 + phase;
      chirp_clr <= $urandom_range(0, 1);
      canc_en <= $urandom_range(0, 1);
      mu <= 4'($urandom);
      delta <= 16'($urandom);
      sts_sat <= ($urandom_range(0, 4) == 0) ? 4'($urandom) : 4'b0000;
      fork
        for (int n = 0; n < length; n++) begin
          automatic int jitter = ($urandom_range(0, 7) == 0) ? $urandom_range(1, 11) : 0;
          if ($urandom_range(0, 5) != 0)
            pulse_rx_at(base + 12 * n + jitter);
        end
        begin
          repeat ($urandom_range(0, 3)) begin
            wait_edges($urandom_range(20, 300));
            chirp_start = 1'b1;
            wait_edges($urandom_range(1, 4));
            chirp_start = 1'b0;
          end
        end
        repeat ($urandom_range(2, 6)) begin
          wait_edges($urandom_range(10, 100));
          if ($urandom_range(0, 1))
            mask_at(next_bus_edge(edge_count + 2), 4'($urandom));
          else
            clear_events_at(next_bus_edge(edge_count + 2), 4'($urandom));
        end
      join
      if ($urandom_range(0, 3) == 0) begin
        set_run(1'b0);
        wait_edges($urandom_range(2, 30));
        set_run(1'b1);
      end
      if ($urandom_range(0, 5) == 0) begin
        @(negedge bus_clk);
        rst_pin = 1'b0;
        #29.4;
        rst_pin = 1'b1;
      end
    end
    wait_edges(50);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
