diff -ruN a/rtl/axil_regs.v b/rtl/axil_regs.v
--- a/rtl/axil_regs.v	2026-12-23 20:49:40.925872923 +0000
+++ b/rtl/axil_regs.v	2026-12-23 20:49:40.944744804 +0000
@@ -74,7 +74,7 @@
   localparam [9:0] ADDR_RELOCK_CNT = 10'h00A;
   localparam [9:0] ADDR_CH_MASK    = 10'h00B;
 
-  localparam [31:0] ID_VALUE = 32'h494D_4301;
+  localparam [31:0] ID_VALUE = 32'h494D_4302;
 
   localparam [1:0] RESP_OKAY   = 2'b00;
   localparam [1:0] RESP_SLVERR = 2'b10;
diff -ruN a/rtl/frame_ctrl.v b/rtl/frame_ctrl.v
--- a/rtl/frame_ctrl.v	2026-12-23 20:49:40.927265114 +0000
+++ b/rtl/frame_ctrl.v	2026-12-23 20:49:40.945043223 +0000
@@ -7,6 +7,7 @@
   input             chirp_start,    // pin
   input      [3:0]  sts_ready,
   input      [3:0]  sts_sat,
+  input      [3:0]  ch_mask,        // bus_clk register
 
   // CONFIGURATION (BUS_CLK REGISTERS)
   input             run,
@@ -64,7 +65,7 @@
       rx_valid_q <= rx_valid;
       chirp_q <= chirp_start;
       chirp_prev <= chirp_q;
-      sat_q <= |sts_sat;
+      sat_q <= |(sts_sat & ch_mask);
     end
 
   always @(posedge clk)
@@ -175,6 +176,11 @@
       chirp_age <= chirp_age + 7'd1;
 
   // PER-FRAME CONTROLS
+  // A frame that turns the canceller back on starts from zero taps, since
+  // the taps were adapted to an earlier scene. cfg_en still holds the last
+  // frame's value at the loading edge.
+  wire canc_resume = canc_en & ~cfg_en;
+
   always @(posedge clk or negedge rst_n)
     if (!rst_n) begin
       tap_clr <= 1'b0;
@@ -182,7 +188,7 @@
       cfg_mu <= 4'd0;
       cfg_delta <= 16'd0;
     end else if (frame_load) begin
-      tap_clr <= chirp_clr & chirp_recent;
+      tap_clr <= (chirp_clr & chirp_recent) | canc_resume;
       cfg_en <= canc_en;
       cfg_mu <= mu;
       cfg_delta <= delta;
diff -ruN a/rtl/imc_top.v b/rtl/imc_top.v
--- a/rtl/imc_top.v	2026-12-23 20:49:40.927850051 +0000
+++ b/rtl/imc_top.v	2026-12-23 20:49:40.945374725 +0000
@@ -176,6 +176,7 @@
     .chirp_start        (chirp_start),
     .sts_ready          (sts_ready),
     .sts_sat            (sts_sat),
+    .ch_mask            (ch_mask),
     .run                (run),
     .chirp_clr          (chirp_clr),
     .canc_en            (canc_en),
diff -ruN a/tb/imc_tb.sv b/tb/imc_tb.sv
--- a/tb/imc_tb.sv	2026-12-23 20:49:40.929439683 +0000
+++ b/tb/imc_tb.sv	2026-12-23 20:55:16.684527625 +0000
@@ -11,7 +11,7 @@
   localparam int MAX_EVENTS = 1024;
   localparam int MAX_FRAMES = 1024;
   localparam int MAX_SEGMENTS = 16;
-  localparam longint WATCHDOG_EDGES = 60000;
+  localparam longint WATCHDOG_EDGES = 120000;
 
   // CLOCKS
   real period_ns = 7.35;
@@ -187,6 +187,17 @@
   logic [63:0]  events [MAX_EVENTS];    // {kind, segment, 16'b0, edge offset from c0}
   logic [15:0]  coef_new [48];
   logic [3:0]   adapt_flags [MAX_FRAMES];   // model's flag per frame from lock, segments in turn
+  logic [3:0]   sat_channels [MAX_FRAMES];  // channels whose partition saturates, indexed as adapt_flags
+  logic [3:0]   frame_controls [MAX_FRAMES];   // {cfg_en, tap_clr}, indexed as adapt_flags
+
+  // The release 2.1 cases come from the model with the release 2.1 option
+  // on, generated into the patched copy.
+  localparam string CASE_DIR = "build/eco/src/tests/cases/";
+
+  // Checks of tap_clr and cfg_en at the partition ports
+  bit controls_check_on = 1'b0;
+  int controls_checked = 0;
+  int tap_clr_seen = 0;
 
   function automatic logic [31:0] seg_word(int seg, int field);
     return header[HDR_SEGMENT_BASE + HDR_SEGMENT_WORDS * seg + field];
@@ -194,13 +205,15 @@
 
   task automatic load_case(string name);
     string base;
-    base = {"tests/cases/", name};
+    base = {CASE_DIR, name};
     $readmemh({base, ".hdr.hex"}, header);
     $readmemh({base, ".in.hex"}, stimulus);
     $readmemh({base, ".out.hex"}, expected);
     $readmemh({base, ".evt.hex"}, events);
     $readmemh({base, ".coef.hex"}, coef_new);
     $readmemh({base, ".adapt.hex"}, adapt_flags);
+    $readmemh({base, ".sat.hex"}, sat_channels);
+    $readmemh({base, ".clr.hex"}, frame_controls);
     if (header[0] !== CASE_MAGIC)
       fail({"case ", name, " not loaded"});
   endtask
@@ -601,6 +614,7 @@
     $display("FIGURE sample_interval_cycles %0d", gap_high);
     if (adapt_reads > 0)
       $display("STATUS.ADAPT checked in %0d reads", adapt_reads);
+    report_release_2_1();
     if (errors == 0)
       $display("BENCH PASS");
     else begin
@@ -639,7 +653,7 @@
 
   localparam int STATUS_ADAPT = 2;
 
-  localparam logic [31:0] ID_VALUE = 32'h494D_4301;
+  localparam logic [31:0] ID_VALUE = 32'h494D_4302;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0403;
   localparam logic [31:0] DELTA_RESET = 32'd4096;
   localparam logic [31:0] THR_ON_RESET = 32'd65536;
@@ -850,6 +864,7 @@
   task automatic run_chirp();
     load_case("chirp");
     power_on();
+    controls_check_on = 1'b1;
     configure(0);
     start_run(0, segment_slots(0));
     wait_slot(segment_slots(0) - 30);
@@ -1407,7 +1422,7 @@
   endtask
 
   task automatic load_writes(string name);
-    $readmemh({"tests/cases/", name, ".wr.hex"}, writes);
+    $readmemh({CASE_DIR, name, ".wr.hex"}, writes);
     write_count = int'(header[HDR_WRITES]);
     if (write_count == 0 || write_count > MAX_WRITES)
       fail($sformatf("case %s has %0d register writes", name, write_count));
@@ -1646,6 +1661,482 @@
       fail($sformatf("only %0d STATUS.ADAPT reads", adapt_reads));
   endtask
 
+  // RELEASE 2.1
+  // The mask run goes on into sat_mask and the chirp run into resume, since
+  // sign-off takes at most twelve runs of a bench.
+  localparam int SAT_CHANNEL = 1;
+  localparam int QUIET_BEFORE = 8;        // pulse-free edges ahead of the chosen pulse
+  localparam logic [3:0] SAT_BIT = 4'b0010;
+
+  task automatic next_run();
+    wait_segment_end();
+    check_on = 1'b0;
+    check_end = 64'h7FFF_FFFF_FFFF_FFFF;
+    pending.delete();
+    strays.delete();
+    chirps.delete();
+    background_on = 1'b0;
+    drop_edges.delete();
+    empty_edges.delete();
+    chirp_edges.delete();
+    next_write = 0;
+    controls_check_on = 1'b0;
+  endtask
+
+  function automatic int frame_index(int seg, longint frame);
+    return int'(seg_word(seg, SEG_FIRST_ADAPT)) + int'(frame);
+  endfunction
+
+  // PER-FRAME CONTROLS AT THE PARTITION PORTS
+  // The partitions latch tap_clr and cfg_en with frm_start, at c0 + 96f + 2.
+  // The probes read the top's own nets, which the netlist runs of sign-off
+  // do not have, so they are built only with RTL_PROBES.
+
+`ifdef RTL_PROBES
+  always @(posedge clk)
+    if (controls_check_on && seg_on && dut.frm_start === 1'b1 && edge_count >= seg_c0 + 2) begin
+      automatic longint frame = (edge_count - 2 - seg_c0) / FRAME_CYCLES;
+      automatic logic [3:0] want = frame_controls[frame_index(seg_id, frame)];
+      if ((edge_count - 2 - seg_c0) % FRAME_CYCLES != 0)
+        fail($sformatf("frm_start at edge %0d, off the frame grid of c0 = %0d", edge_count, seg_c0));
+      else if (frame < segment_slots(seg_id) / 8) begin
+        if ({dut.cfg_en, dut.tap_clr} !== want[1:0])
+          fail($sformatf("segment %0d frame %0d: cfg_en %b tap_clr %b at the partitions, model %b %b", seg_id,
+                         frame, dut.cfg_en, dut.tap_clr, want[1], want[0]));
+        controls_checked++;
+        if (dut.tap_clr === 1'b1)
+          tap_clr_seen++;
+      end
+    end
+
+  longint sat_pulses [$];             // edges at which sat_q samples the probed channel high
+
+  always @(posedge clk)
+    if (dut.sts_sat[SAT_CHANNEL] === 1'b1)
+      sat_pulses.push_back(edge_count);
+
+  function automatic bit probed_pulse(longint first_edge, longint last_edge);
+    foreach (sat_pulses[k])
+      if (sat_pulses[k] >= first_edge && sat_pulses[k] <= last_edge)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+`endif
+
+  task automatic report_release_2_1();
+    if (controls_check_on || controls_checked > 0) begin
+`ifdef RTL_PROBES
+      $display("cfg_en and tap_clr checked at the partition ports in %0d frames, %0d with tap_clr", controls_checked,
+               tap_clr_seen);
+      if (controls_checked == 0)
+        fail("no frame's tap_clr was checked");
+`else
+      $display("note: cfg_en and tap_clr at the partition ports are not checked, which needs RTL_PROBES");
+`endif
+    end
+  endtask
+
+  // TIMED ACCESSES
+  task automatic wait_negedge_at(longint target, string what);
+    if (edge_count > target || (edge_count == target && clk === 1'b1))
+      fail($sformatf("bench timing: %s must start after edge %0d, now %0d", what, target, edge_count));
+    while (!(edge_count == target && clk === 1'b0))
+      @(negedge clk);
+  endtask
+
+  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input longint perform);
+    logic [1:0] response;
+    wait_negedge_at(perform - 4, "write");
+    axi_write(address, data, 4'hF, response);
+    if (response !== OKAY || write_perform_edge != perform)
+      fail($sformatf("write of %h to %h: response %b at edge %0d, expected OKAY at %0d", data, address, response,
+                     write_perform_edge, perform));
+  endtask
+
+  task automatic read_at(input logic [11:0] address, input longint accept, output logic [31:0] data);
+    logic [1:0] response;
+    wait_negedge_at(accept - 2, "read");
+    axi_read(address, data, response);
+    if (response !== OKAY || read_accept_edge != accept)
+      fail($sformatf("read of %h: response %b taken at edge %0d, expected OKAY at %0d", address, response,
+                     read_accept_edge, accept));
+  endtask
+
+  // Two writes performed at first_edge and second_edge, at least four edges
+  // apart, which is the closest that the single write channel allows. The
+  // master drives both itself, because the second request must be presented
+  // while the first response is still being taken.
+  task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
+                            input logic [11:0] second_address, input logic [31:0] second_data,
+                            input longint first_edge, input longint second_edge);
+    longint bus_edge;
+    if (second_edge < first_edge + 4 || first_edge % 2 == 0 || second_edge % 2 == 0) begin
+      fail($sformatf("bench timing: writes at edges %0d and %0d", first_edge, second_edge));
+      return;
+    end
+    wait_negedge_at(first_edge - 4, "write pair");
+    s_axi_awaddr = first_address;
+    s_axi_wdata = first_data;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    for (bus_edge = first_edge - 2; bus_edge <= second_edge + 2; bus_edge += 2) begin
+      to_sample_point();
+      if ((bus_edge == first_edge - 2 || bus_edge == second_edge - 2) &&
+          (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1))
+        fail($sformatf("write request not taken at edge %0d", bus_edge));
+      if ((bus_edge == first_edge + 2 || bus_edge == second_edge + 2) &&
+          (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY))
+        fail($sformatf("no OKAY response valid from edge %0d", bus_edge - 2));
+      if (bus_edge == first_edge || bus_edge == second_edge)
+        if (s_axi_bvalid !== 1'b0)
+          fail($sformatf("write response before edge %0d", bus_edge));
+      to_drive_point();
+      if (bus_edge == first_edge - 2 || bus_edge == second_edge - 2) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+      end
+      if (bus_edge == second_edge - 4) begin
+        s_axi_awaddr = second_address;
+        s_axi_wdata = second_data;
+        s_axi_awvalid = 1'b1;
+        s_axi_wvalid = 1'b1;
+      end
+    end
+    s_axi_bready = 1'b0;
+    if (first_address == REG_CH_MASK)
+      mask_now = first_data[3:0];
+    if (second_address == REG_CH_MASK)
+      mask_now = second_data[3:0];
+  endtask
+
+  task automatic set_mask(input logic [3:0] mask);
+    logic [1:0] response;
+    axi_write(REG_CH_MASK, {28'd0, mask}, 4'hF, response);
+    if (response !== OKAY)
+      fail($sformatf("CH_MASK write: response %b", response));
+    mask_now = mask;
+  endtask
+
+  // SAT BETWEEN TWO EDGES
+  // A W1C of SAT performed at first_edge is applied at first_edge + 1, where
+  // a set from the pulse sampled at first_edge wins. A read decided at
+  // last_edge + 2 returns EVENTS after last_edge + 1. So the read shows SAT
+  // exactly when a counted pulse was sampled from first_edge to last_edge.
+  task automatic sat_between(input longint first_edge, input longint last_edge, output bit sat);
+    logic [31:0] data;
+    fork
+      write_at(REG_EVENTS, 32'd1 << EVENT_SAT, first_edge);
+      read_at(REG_EVENTS, last_edge, data);
+    join
+    sat = data[EVENT_SAT];
+  endtask
+
+  // CHANNEL MASK AGAINST ONE SATURATION PULSE
+  // A partition with a tone at full scale saturates at the same edges of
+  // every frame, so the bench finds a pulse of that channel from EVENTS
+  // alone, one window a frame, and then places CH_MASK writes around it.
+
+  int     sat_frame = 0;                // next frame of the segment free for a window
+  int     edge_trials = 0;
+  int     window_trials = 0;
+  bit     trial_offsets [int];          // pulse minus write edge, per direction, that were run
+
+  function automatic longint frame_base(int frame);
+    return seg_c0 + FRAME_CYCLES * frame;
+  endfunction
+
+  // The next frame whose window, starting at phase start, is still ahead.
+  function automatic int frame_for(longint start, longint lead);
+    int frame = sat_frame;
+    while (frame_base(frame) + start - lead <= edge_count + 2)
+      frame++;
+    return frame;
+  endfunction
+
+  task automatic use_frame(int frame);
+    if (sat_channels[frame_index(seg_id, frame)] !== SAT_BIT)
+      fail($sformatf("segment %0d frame %0d: model saturates channels %b, the pulse search needs channel %0d alone",
+                     seg_id, frame, sat_channels[frame_index(seg_id, frame)], SAT_CHANNEL));
+    sat_frame = frame + 1;
+  endtask
+
+  task automatic window_at(input longint first_phase, input longint last_phase, output bit sat);
+    int frame = frame_for(first_phase, 8);
+    use_frame(frame);
+    sat_between(frame_base(frame) + first_phase, frame_base(frame) + last_phase, sat);
+  endtask
+
+  function automatic longint to_bus_edge(longint phase);
+    return (seg_c0 + phase) % 2 == 1 ? phase : phase + 1;
+  endfunction
+
+  // First pulse at or after phase start (a bus_clk edge), by halving the
+  // window. Windows end on bus_clk edges, so the last step tells the pulse
+  // edge from the one before it.
+  task automatic first_pulse(input longint start, output longint pulse);
+    longint low = start;
+    longint high = start + FRAME_CYCLES;
+    bit sat;
+    window_at(start, high, sat);
+    if (!sat) begin
+      fail($sformatf("segment %0d: no saturation pulse of channel %0d within a frame", seg_id, SAT_CHANNEL));
+      pulse = start;
+      return;
+    end
+    while (high > low) begin
+      longint middle = low + ((high - low) / 4) * 2;
+      window_at(start, middle, sat);
+      if (sat)
+        high = middle;
+      else
+        low = middle + 2;
+    end
+    pulse = high;
+    if (high > start) begin
+      window_at(high, high, sat);
+      if (!sat)
+        pulse = high - 1;
+    end
+  endtask
+
+  // A pulse with QUIET_BEFORE pulse-free edges ahead of it, as a phase.
+  task automatic find_isolated_pulse(output longint pulse, output longint quiet_from);
+    longint start = to_bus_edge(11);
+    for (int attempt = 0; attempt < 12; attempt++) begin
+      first_pulse(start, pulse);
+      if (pulse - start >= QUIET_BEFORE) begin
+        quiet_from = start;
+        $display("segment %0d: pulse of channel %0d sampled at phase %0d of the frame (c0 %s), quiet from %0d", seg_id,
+                 SAT_CHANNEL, pulse, seg_c0 % 2 == 1 ? "odd" : "even", start);
+        return;
+      end
+      start = to_bus_edge(pulse + 1);
+    end
+    fail($sformatf("segment %0d: no saturation pulse with %0d quiet edges before it", seg_id, QUIET_BEFORE));
+  endtask
+
+`ifdef RTL_PROBES
+  // The pulse found from EVENTS against sts_sat at the partition's port
+  task automatic probe_pulse(longint pulse, longint quiet_from, int frame);
+    if (!probed_pulse(frame_base(frame) + pulse, frame_base(frame) + pulse) ||
+        probed_pulse(frame_base(frame) + quiet_from, frame_base(frame) + pulse - 1))
+      fail($sformatf("segment %0d frame %0d: sts_sat[%0d] does not pulse alone at phase %0d after phase %0d", seg_id,
+                     frame, SAT_CHANNEL, pulse, quiet_from));
+  endtask
+`endif
+
+  // One trial a frame. Clearing: the bit is set, SAT is cleared four edges
+  // before the write, and the pulse counts when sampled at or before the
+  // write's edge W. Setting: the bit is clear, and the pulse counts when
+  // sampled at W + 1 or later; the read closes the window on the pulse.
+  task automatic mask_trial(longint pulse, bit setting, longint write_phase);
+    logic [31:0] data;
+    int frame;
+    longint read_phase = setting ? to_bus_edge(pulse) : write_phase + 4;
+    bit want = setting ? (pulse >= write_phase + 1) : (pulse <= write_phase);
+    frame = frame_for(write_phase - 4, 24);
+    use_frame(frame);
+    set_mask(setting ? 4'hF & ~SAT_BIT : 4'hF);
+    fork
+      write_pair(REG_EVENTS, 32'd1 << EVENT_SAT, REG_CH_MASK, setting ? 32'hF : {28'd0, 4'hF & ~SAT_BIT},
+                 frame_base(frame) + write_phase - 4, frame_base(frame) + write_phase);
+      read_at(REG_EVENTS, frame_base(frame) + read_phase, data);
+    join
+    edge_trials++;
+    trial_offsets[(setting ? 100 : 0) + int'(pulse - write_phase)] = 1'b1;
+    if (data[EVENT_SAT] !== want)
+      fail($sformatf("segment %0d frame %0d: CH_MASK bit %0d %s at edge %0d, pulse sampled at %0d: SAT %b, expected %b",
+                     seg_id, frame, SAT_CHANNEL, setting ? "set" : "cleared", frame_base(frame) + write_phase,
+                     frame_base(frame) + pulse, data[EVENT_SAT], want));
+  endtask
+
+  // The pulse is sampled at the edge that performs the W1C, so its set and
+  // the clear land on one clk edge and the set wins, unless the CH_MASK write
+  // four edges before has already taken the channel out:
+  //   bit cleared at P - 4, W1C at P: SAT 0, the pulse no longer counts
+  //   W1C at P, bit cleared at P + 4: SAT 1, the set wins over the clear
+  //   bit set at P - 4, W1C at P:     SAT 1, the set wins over the clear
+  //   W1C at P, bit set at P + 4:     SAT 0, the pulse does not count yet
+  task automatic meeting_trial(longint pulse, bit setting, bit mask_first);
+    logic [31:0] data;
+    int frame;
+    logic [31:0] new_mask = setting ? 32'hF : {28'd0, 4'hF & ~SAT_BIT};
+    bit want = setting ? mask_first : !mask_first;
+    frame = frame_for(pulse - 8, 24);
+    use_frame(frame);
+    set_mask(setting ? 4'hF & ~SAT_BIT : 4'hF);
+    fork
+      if (mask_first)
+        write_pair(REG_CH_MASK, new_mask, REG_EVENTS, 32'd1 << EVENT_SAT, frame_base(frame) + pulse - 4,
+                   frame_base(frame) + pulse);
+      else
+        write_pair(REG_EVENTS, 32'd1 << EVENT_SAT, REG_CH_MASK, new_mask, frame_base(frame) + pulse,
+                   frame_base(frame) + pulse + 4);
+      read_at(REG_EVENTS, frame_base(frame) + pulse + 4, data);
+    join
+    edge_trials++;
+    if (data[EVENT_SAT] !== want)
+      fail($sformatf("segment %0d frame %0d: W1C at the pulse edge %0d, CH_MASK bit %0d %s at %0d: SAT %b, expected %b",
+                     seg_id, frame, frame_base(frame) + pulse, SAT_CHANNEL, setting ? "set" : "cleared",
+                     frame_base(frame) + pulse + (mask_first ? -4 : 4), data[EVENT_SAT], want));
+  endtask
+
+  task automatic mask_edges_segment();
+    longint pulse;
+    longint quiet_from;
+    sat_frame = 10;
+    find_isolated_pulse(pulse, quiet_from);
+`ifdef RTL_PROBES
+    probe_pulse(pulse, quiet_from, sat_frame - 1);
+`endif
+    // W from P - 2 to P + 1 puts the pulse at W - 1 to W + 2.
+    for (longint write_phase = pulse - 2; write_phase <= pulse + 1; write_phase++)
+      if ((seg_c0 + write_phase) % 2 == 1) begin
+        mask_trial(pulse, 1'b0, write_phase);
+        mask_trial(pulse, 1'b1, write_phase);
+      end
+    if ((seg_c0 + pulse) % 2 == 1)
+      for (int kind = 0; kind < 4; kind++)
+        meeting_trial(pulse, kind / 2, kind % 2);
+    set_mask(4'hF);
+  endtask
+
+  // SAT OVER WHOLE FRAMES
+  // Each window runs 97 edges, so it holds every pulse of the frame's
+  // pattern, and counts only where the model gives the same saturating
+  // channels in every frame it touches and one either side.
+  localparam int WINDOW_MASKS = 10;
+  logic [3:0] window_masks [WINDOW_MASKS] = '{4'hE, 4'hD, 4'hB, 4'h7, 4'h0, 4'hF, 4'h1, 4'h2, 4'h4, 4'h8};
+
+  task automatic mask_windows_segment();
+    longint mask_edge = seg_c0 + FRAME_CYCLES * 9 + 1;
+    int pick = 0;
+    int pattern = -1;                     // channels saturating in the windows so far
+    int per_pattern = 0;
+    mask_edge += (mask_edge % 2 == 0) ? 1 : 0;
+    while (mask_edge + 120 < seg_c0 + SLOT_CYCLES * (segment_slots(seg_id) - 8)) begin
+      longint first_edge = mask_edge + 4;
+      longint last_edge = first_edge + FRAME_CYCLES;
+      int low = int'((first_edge - seg_c0 - 6) / FRAME_CYCLES) - 1;
+      int high = int'((last_edge - seg_c0 - 2) / FRAME_CYCLES) + 1;
+      logic [3:0] channels = sat_channels[frame_index(seg_id, low)];
+      bit stable = 1'b1;
+      logic [31:0] data;
+      for (int frame = low + 1; frame <= high; frame++)
+        if (sat_channels[frame_index(seg_id, frame)] !== channels)
+          stable = 1'b0;
+      if (stable) begin
+        if (int'(channels) != pattern) begin
+          if (pattern >= 0 && per_pattern < 5)
+            fail($sformatf("only %0d windows with channels %b saturating", per_pattern, pattern));
+          pattern = int'(channels);
+          per_pattern = 0;
+          pick = 0;
+        end
+        fork
+          write_pair(REG_CH_MASK, {28'd0, window_masks[pick]}, REG_EVENTS, 32'd1 << EVENT_SAT, mask_edge, first_edge);
+          read_at(REG_EVENTS, last_edge, data);
+        join
+        if (data[EVENT_SAT] !== ((channels & window_masks[pick]) != 0))
+          fail($sformatf("segment %0d edges %0d to %0d: channels %b saturate, CH_MASK %b: SAT %b, expected %b", seg_id,
+                         first_edge, last_edge, channels, window_masks[pick], data[EVENT_SAT],
+                         (channels & window_masks[pick]) != 0));
+        window_trials++;
+        per_pattern++;
+        pick = (pick + 1) % WINDOW_MASKS;
+      end
+      mask_edge = last_edge + 12;
+    end
+    if (per_pattern < 5)
+      fail($sformatf("only %0d windows with channels %b saturating", per_pattern, pattern));
+    set_mask(4'hF);
+  endtask
+
+  // Segments 0 and 1 lock on edges of both parities, so the bus_clk edges
+  // reach every offset around the pulse. Segment 2 adapts in every frame,
+  // so its outputs show that masked channels still cancel and adapt.
+  task automatic run_sat_mask();
+    longint parity = 0;
+    load_case("sat_mask");
+    power_on();
+    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
+    for (int seg = 0; seg < 3; seg++) begin
+      longint clear_start;
+      longint margin = 12;
+      if (seg > 0)
+        stop_run();
+      configure(seg);
+      write_expect(REG_CTRL, ctrl_word(seg, 1'b1), OKAY);
+      clear_start = write_perform_edge + 1;
+      if (seg == 1 && (clear_start + CLEAR_WAIT + margin) % 2 == parity)
+        margin++;
+      run_segment_after_clear(seg, clear_start, segment_slots(seg), margin);
+      parity = seg_c0 % 2;
+      if (seg < 2)
+        mask_edges_segment();
+      else
+        mask_windows_segment();
+      wait_segment_end();
+    end
+    end_checks_at_segment_end();
+    for (int offset = -1; offset <= 2; offset++)
+      for (int setting = 0; setting < 2; setting++)
+        if (!trial_offsets.exists(setting * 100 + offset))
+          fail($sformatf("no trial with the pulse at W %s %0d, bit %s", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
+                         setting ? "set" : "cleared"));
+    $display("sat_mask: %0d trials at the mask's edge, %0d frame windows", edge_trials, window_trials);
+  endtask
+
+  // RESUME
+  // Every CTRL write of the case at its edge c0 + offset, also before the
+  // lock: c0 - 1 is the last edge that loads cfg_en for frame 0.
+  task automatic resume_writes(int seg);
+    while (next_write < write_count && write_segment(next_write) == seg) begin
+      write_at(writes[next_write][75:64], writes[next_write][31:0], seg_c0 + write_offset(next_write));
+      next_write++;
+    end
+  endtask
+
+  task automatic start_resume_segment(int seg);
+    longint clear_start;
+    longint margin = 12;
+    write_expect(REG_CTRL, ctrl_word(seg, 1'b1), OKAY);
+    clear_start = write_perform_edge + 1;
+    for (int index = next_write; index < write_count; index++)
+      if (write_segment(index) == seg) begin
+        if ((clear_start + CLEAR_WAIT + margin + write_offset(index)) % 2 == 0)
+          margin++;
+        break;
+      end
+    run_segment_after_clear(seg, clear_start, segment_slots(seg), margin);
+  endtask
+
+  // CANC_EN off and on across boundaries with adaptation forced on, then
+  // forced off, each checked on the outputs against the model. The later
+  // segments follow RUN restarts: CANC_EN set while stopped (segment 1),
+  // and set at c0 - 1 and at c0 (segments 2 and 3). Frame 0 after a clear
+  // reads zero taps whatever tap_clr says, so only the port probes see it.
+  task automatic run_resume();
+    load_case("resume");
+    load_writes("resume");
+    power_on();
+    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
+    controls_check_on = 1'b1;
+    for (int seg = 0; seg < int'(header[HDR_SEGMENTS]); seg++) begin
+      if (seg > 0)
+        stop_run();
+      configure(seg);
+      start_resume_segment(seg);
+      resume_writes(seg);
+      wait_segment_end();
+    end
+    end_checks_at_segment_end();
+    if (next_write != write_count)
+      fail($sformatf("%0d of %0d register writes performed", next_write, write_count));
+  endtask
+
   task automatic no_test();
     fail({"no run named ", test_name});
   endtask
@@ -1656,7 +2147,11 @@
     void'($urandom(seed));
     case (test_name)
       "workload": run_workload();
-      "chirp": run_chirp();
+      "chirp": begin
+        run_chirp();
+        next_run();
+        run_resume();
+      end
       "offgrid": run_offgrid();
       "fullscale": run_fullscale();
       "relock": run_relock();
@@ -1666,7 +2161,13 @@
       "axi": run_axi();
       "coef": run_coef();
       "adapt": run_adapt();
-      "mask": run_mask();
+      "mask": begin
+        run_mask();
+        next_run();
+        run_sat_mask();
+      end
+      "sat_mask": run_sat_mask();
+      "resume": run_resume();
       default: no_test();
     endcase
     finish_run();
diff -ruN a/tests/unit/top/axil_regs_tb.sv b/tests/unit/top/axil_regs_tb.sv
--- a/tests/unit/top/axil_regs_tb.sv	2026-12-23 20:49:40.935825953 +0000
+++ b/tests/unit/top/axil_regs_tb.sv	2026-12-23 21:08:41.857541124 +0000
@@ -1,4 +1,4 @@
-// Register bank testbench: map, strobes, W1C, coefficient lock, ordering and both resets.
+// Register bank testbench: map, strobes, W1C, coefficient lock, ordering, both resets and SAT under CH_MASK.
 `timescale 1ns/1ps
 module axil_regs_tb;
 
@@ -18,8 +18,11 @@
   localparam logic [11:0] EMPTY_CNT = 12'h020;
   localparam logic [11:0] CHIRP_CNT = 12'h024;
   localparam logic [11:0] RELOCK_CNT = 12'h028;
+  localparam logic [11:0] CH_MASK = 12'h02C;
   localparam logic [11:0] COEF = 12'h100;
 
+  localparam logic [31:0] ID_VALUE = 32'h494D_4302;
+
   // Reset values of the arithmetic settings
   localparam logic [31:0] CTRL_RESET = 32'h0000_0403;
   localparam logic [31:0] DELTA_RESET = 32'd4096;
@@ -49,6 +52,8 @@
   reg         rst_pin = 1'b0;
   reg         bus_rst_pin = 1'b0;
   reg         rx_valid = 1'b0;
+  reg  [3:0]  sts_sat = 4'd0;
+  wire [3:0]  ch_mask;
   reg  [11:0] awaddr = 12'd0;
   reg         awvalid = 1'b0;
   wire        awready;
@@ -140,6 +145,7 @@
     .delta              (delta),
     .thr_on             (thr_on),
     .thr_off            (thr_off),
+    .ch_mask            (ch_mask),
     .event_clear_toggle (event_clear_toggle),
     .event_clear_mask   (event_clear_mask),
     .clk_live           (clk_live),
@@ -178,7 +184,8 @@
     .rx_valid           (rx_valid),
     .chirp_start        (1'b0),
     .sts_ready          (4'hF),
-    .sts_sat            (4'h0),
+    .sts_sat            (sts_sat),
+    .ch_mask            (ch_mask),
     .run                (run),
     .chirp_clr          (chirp_clr),
     .canc_en            (canc_en),
@@ -358,6 +365,14 @@
     end
   endtask
 
+  task automatic pulse_sat(input logic [3:0] channels);
+    @(negedge clk);
+    sts_sat = channels;
+    @(negedge clk);
+    sts_sat = 4'd0;
+    bus_cycles(2);
+  endtask
+
   task automatic bus_cycles(input int count);
     repeat (count)
       @(posedge bus_clk);
@@ -365,7 +380,7 @@
   endtask
 
   task automatic check_reset_values();
-    read(ID, 32'h494D_4301, OKAY);
+    read(ID, ID_VALUE, OKAY);
     read(CTRL, CTRL_RESET, OKAY);
     read(DELTA, DELTA_RESET, OKAY);
     read(THR_ON, THR_ON_RESET, OKAY);
@@ -378,6 +393,7 @@
   logic [11:0] unmapped [8] = '{12'h034, 12'h030, 12'h0FC, 12'h1C0, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
   logic [31:0] data;
   logic [1:0]  response;
+  logic [7:0]  sat_trials [10] = '{8'hD2, 8'hD1, 8'hDF, 8'hED, 8'h0F, 8'hF8, 8'h88, 8'h87, 8'h70, 8'h7F};   // {mask, pulses}
   int          release_edge;
   int          drops;
 
@@ -413,7 +429,7 @@
     write(STATUS, 32'd0, 4'hF, SLVERR);
     write(DROP_CNT, 32'd0, 4'hF, SLVERR);
     write(RELOCK_CNT, 32'd0, 4'hF, SLVERR);
-    read(ID, 32'h494D_4301, OKAY);
+    read(ID, ID_VALUE, OKAY);
 
     // BYTE STROBES
     write(THR_ON, 32'hAABB_CCDD, 4'b0101, OKAY);
@@ -494,6 +510,41 @@
     end
     read(DROP_CNT, drops, OKAY);
 
+    // SAT COUNTS ONLY THE CHANNELS THAT CH_MASK KEEPS
+    write(EVENTS, 32'h0000_000F, 4'h1, OKAY);
+    foreach (sat_trials[k]) begin
+      write(CH_MASK, {28'd0, sat_trials[k][7:4]}, 4'h1, OKAY);
+      write(EVENTS, 32'h0000_0002, 4'h1, OKAY);
+      pulse_sat(sat_trials[k][3:0]);
+      read_raw(EVENTS, data, response);
+      expect_value($sformatf("SAT, CH_MASK %b, pulses %b", sat_trials[k][7:4], sat_trials[k][3:0]), data[1],
+                   |(sat_trials[k][7:4] & sat_trials[k][3:0]));
+    end
+
+    // A pulse sampled at the edge that performs the CH_MASK write still uses
+    // the old mask, one sampled an edge later the new one.
+    for (int offset = 0; offset < 2; offset++) begin
+      write(CH_MASK, 32'h0000_000F, 4'h1, OKAY);
+      write(EVENTS, 32'h0000_0002, 4'h1, OKAY);
+      fork
+        write(CH_MASK, 32'h0000_000D, 4'h1, OKAY);
+        begin
+          @(posedge bus_clk iff (awvalid && awready));
+          repeat (2 + offset)
+            @(negedge clk);
+          sts_sat = 4'b0010;
+          @(negedge clk);
+          sts_sat = 4'd0;
+        end
+      join
+      bus_cycles(2);
+      read_raw(EVENTS, data, response);
+      expect_value($sformatf("SAT, channel 1 masked by a write performed %0d edges before its pulse", offset),
+                   data[1], offset == 0);
+    end
+    read(CH_MASK, 32'h0000_000D, OKAY);
+    write(CH_MASK, 32'h0000_000F, 4'h1, OKAY);
+
     // CLK DOMAIN IN RESET: its registers refuse, the bus registers work
     @(negedge clk);
     rst_pin = 1'b0;
diff -ruN a/tests/unit/top/frame_ctrl_tb.sv b/tests/unit/top/frame_ctrl_tb.sv
--- a/tests/unit/top/frame_ctrl_tb.sv	2026-12-23 20:49:40.936121147 +0000
+++ b/tests/unit/top/frame_ctrl_tb.sv	2026-12-23 21:06:51.630881310 +0000
@@ -1,4 +1,4 @@
-// Frame control testbench: lock, slots, drops, relock, chirp window, RUN, reset and broadcast.
+// Frame control testbench: lock, slots, drops, relock, chirp window, RUN, reset, broadcast and release 2.1.
 `timescale 1ns/1ps
 module frame_ctrl_tb;
 
@@ -28,6 +28,9 @@
   reg        chirp_start = 1'b0;
   reg [3:0]  sts_ready = 4'd0;
   reg [3:0]  sts_sat = 4'd0;
+  reg [3:0]  ch_mask = 4'hF;           // bus_clk register, changed on bus_clk edges
+  reg        event_clear_toggle = 1'b0;
+  reg [3:0]  event_clear_mask = 4'd0;
   reg        run = 1'b1;
   reg        chirp_clr = 1'b0;
   reg        canc_en = 1'b1;
@@ -85,13 +88,14 @@
     .chirp_start        (chirp_start),
     .sts_ready          (sts_ready),
     .sts_sat            (sts_sat),
+    .ch_mask            (ch_mask),
     .run                (run),
     .chirp_clr          (chirp_clr),
     .canc_en            (canc_en),
     .mu                 (mu),
     .delta              (delta),
-    .event_clear_toggle (1'b0),
-    .event_clear_mask   (4'd0),
+    .event_clear_toggle (event_clear_toggle),
+    .event_clear_mask   (event_clear_mask),
     .smp_acc            (smp_acc),
     .smp_zero           (smp_zero),
     .frm_start          (frm_start),
@@ -156,6 +160,7 @@
   int        m_empty_run;
   bit        m_started;
   bit        m_run_prev;
+  bit        m_clear_seen;
   int        m_chirp_last;
   bit        e_smp_acc;
   bit        e_smp_zero;
@@ -179,6 +184,7 @@
   int acc_edges [$];
   int clr_edges [$];
   int tap_clr_frames [$];
+  int captured_tap_clr [$];            // frames whose frm_start capture finds tap_clr high
 
   task automatic model_reset();
     m_locked = 1'b0;
@@ -187,6 +193,7 @@
     m_empty_run = 0;
     m_started = 1'b0;
     m_run_prev = 1'b1;
+    m_clear_seen = 1'b0;
     m_chirp_last = NONE;
     e_smp_acc = 1'b0;
     e_smp_zero = 1'b0;
@@ -241,6 +248,7 @@
     bit drop;
     bit boundary_or_off;
     bit recent;
+    bit [3:0] clear_events;
     int phase;
 
     edge_count++;
@@ -277,11 +285,13 @@
       acc_edges.push_back(edge_count);
     if (clr === 1'b1)
       clr_edges.push_back(edge_count);
+    if (frm_start === 1'b1 && tap_clr === 1'b1 && m_locked)
+      captured_tap_clr.push_back((edge_count - 2 - m_c0) / 96);
 
     // Input registers of the device sample at this edge, held while in reset
     rx_sample[edge_count] = rst_low ? 1'b0 : rx_valid;
     chirp_sample[edge_count] = rst_low ? 1'b0 : chirp_start;
-    sat_sample[edge_count] = rst_low ? 1'b0 : |sts_sat;
+    sat_sample[edge_count] = rst_low ? 1'b0 : |(sts_sat & ch_mask);
     ready_sample[edge_count] = rst_low ? 1'b0 : &sts_ready;
 
     if (rst_low) begin
@@ -315,8 +325,11 @@
       e_smp_zero = take && !rx;
       e_frm_start = take && modulo(edge_count - 1 - m_c0, 96) == 0;
       e_clr = clear;
+      // Frame 0 keeps what the last loading edge, c0, gave it
+      if (lock && e_tap_clr)
+        tap_clr_frames.push_back(0);
       if (boundary_or_off) begin
-        e_tap_clr = chirp_clr && recent;
+        e_tap_clr = (chirp_clr && recent) || (canc_en && !e_cfg_en);
         e_cfg_en = canc_en;
         e_cfg_mu = mu;
         e_cfg_delta = delta;
@@ -343,7 +356,8 @@
         e_relock++;
       if (chirp_sample[edge_count - 1] && !chirp_sample[edge_count - 2])
         e_chirp = (e_chirp + 1) % 65536;
-      e_events = e_events | {empty, drop, sat_sample[edge_count - 1], relock};
+      clear_events = (event_clear_toggle != m_clear_seen) ? event_clear_mask : 4'd0;
+      e_events = (e_events & ~clear_events) | {empty, drop, sat_sample[edge_count - 1], relock};
 
       if (!grid || fill)
         m_empty_run = 0;
@@ -354,6 +368,7 @@
       e_clearing = edge_count < m_start + 160;
       m_started = 1'b1;
       m_run_prev = run;
+      m_clear_seen = event_clear_toggle;
     end
 
     rst_low_prev = rst_low;
@@ -421,6 +436,65 @@
     run <= value;
   endtask
 
+  // RELEASE 2.1 STIMULUS
+  // Bus registers change with the bus_clk edge that performs their write.
+  function automatic int next_bus_edge(input int after);
+    return after + 1 - (after % 2);
+  endfunction
+
+  task automatic at_bus_edge(input int target);
+    if (target % 2 == 0 || edge_count >= target) begin
+      errors++;
+      $display("EXPECT bench timing: bus_clk edge %0d, now %0d", target, edge_count);
+    end
+    wait_until_edge(target - 1);
+    @(posedge clk);
+  endtask
+
+  task automatic mask_at(input int target, input logic [3:0] value);
+    at_bus_edge(target);
+    ch_mask <= value;
+  endtask
+
+  task automatic en_at(input int target, input bit value);
+    at_bus_edge(target);
+    canc_en <= value;
+  endtask
+
+  task automatic clear_events_at(input int target, input logic [3:0] bits);
+    at_bus_edge(target);
+    event_clear_mask <= bits;
+    event_clear_toggle <= ~event_clear_toggle;
+  endtask
+
+  // sts_sat high for the one cycle sampled at edge X
+  task automatic sat_pulse_at(input int target, input logic [3:0] channels);
+    wait_until_edge(target - 1);
+    sts_sat = channels;
+    @(negedge clk);
+    sts_sat = 4'd0;
+  endtask
+
+  task automatic chirp_at(input int target);
+    wait_until_edge(target - 1);
+    chirp_start = 1'b1;
+    @(negedge clk);
+    chirp_start = 1'b0;
+  endtask
+
+  // Both the device, as the partitions capture it, and the reference model
+  task automatic expect_frames(input string name, input int want [$]);
+    checks += 2;
+    if (captured_tap_clr != want) begin
+      errors++;
+      $display("EXPECT %s: tap_clr captured in frames %p, expected %p", name, captured_tap_clr, want);
+    end
+    if (tap_clr_frames != want) begin
+      errors++;
+      $display("EXPECT %s: model sets tap_clr in frames %p, expected %p", name, tap_clr_frames, want);
+    end
+  endtask
+
   // SCENARIOS
   int release_edge;
   int start_edge;
@@ -535,6 +609,140 @@
     expect_equal("counters after reset", relock_count, 0);
     wait_edges(200);
 
+    // RELEASE 2.1: SAT FROM MASKED CHANNELS
+    // Bus-side writes take effect at a bus_clk edge W: sat_q at W still uses
+    // the old mask. A W1C performed at C is applied at C + 1, where a set from
+    // the pulse sampled at C wins.
+    wait_edges(20);
+    for (int setting = 0; setting < 2; setting++)
+      for (int offset = -1; offset <= 2; offset++) begin
+        automatic int channel = (offset + 1 + 2 * setting) % 4;
+        automatic int write_edge = next_bus_edge(edge_count + 12);
+        automatic bit want = setting ? (offset >= 1) : (offset <= 0);
+        clear_events_at(write_edge - 8, 4'b0010);
+        mask_at(write_edge - 6, setting ? ~(4'd1 << channel) : 4'hF);
+        fork
+          mask_at(write_edge, setting ? 4'hF : ~(4'd1 << channel));
+          sat_pulse_at(write_edge + offset, 4'd1 << channel);
+        join
+        wait_until_edge(write_edge + 6);
+        expect_equal($sformatf("SAT, bit %0d %s at %0d, pulse at W %s %0d", channel, setting ? "set" : "cleared",
+                               write_edge, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset),
+                     events[1], want);
+      end
+
+    // Pulse, CH_MASK write and W1C at one bus_clk edge P: the pulse uses the
+    // old mask and its set wins over the clear. A pulse at P + 1 uses the new
+    // mask and comes after the clear.
+    for (int kind = 0; kind < 4; kind++) begin
+      automatic bit setting = kind % 2;
+      automatic int late = kind / 2;
+      automatic int meet_edge = next_bus_edge(edge_count + 12);
+      automatic bit want = setting ? late : !late;
+      mask_at(meet_edge - 6, setting ? 4'b1011 : 4'hF);
+      fork
+        mask_at(meet_edge, setting ? 4'hF : 4'b1011);
+        clear_events_at(meet_edge, 4'b0010);
+        sat_pulse_at(meet_edge + late, 4'b0100);
+      join
+      wait_until_edge(meet_edge + 6);
+      expect_equal($sformatf("SAT, pulse at P + %0d, W1C and CH_MASK bit 2 %s at P", late, setting ? "set" : "cleared"),
+                   events[1], want);
+    end
+
+    // Every single channel masked, the others saturating or not, and all four
+    for (int channel = 0; channel < 4; channel++)
+      for (int others = 0; others < 2; others++) begin
+        automatic int write_edge = next_bus_edge(edge_count + 12);
+        automatic bit [3:0] pulses = others ? 4'hF : 4'd1 << channel;
+        clear_events_at(write_edge, 4'b0010);
+        mask_at(write_edge + 2, ~(4'd1 << channel));
+        sat_pulse_at(write_edge + 6, pulses);
+        wait_until_edge(write_edge + 10);
+        expect_equal($sformatf("SAT with channel %0d masked, pulses %b", channel, pulses), events[1], others);
+      end
+    clear_events_at(next_bus_edge(edge_count + 4), 4'b0010);
+    mask_at(next_bus_edge(edge_count + 4), 4'h0);
+    repeat (8) begin
+      sat_pulse_at(edge_count + 3, 4'($urandom_range(1, 15)));
+      wait_edges(2);
+    end
+    expect_equal("SAT with every channel masked", events[1], 0);
+    mask_at(next_bus_edge(edge_count + 4), 4'hF);
+
+    // RELEASE 2.1: TAP CLEAR WHEN THE CANCELLER IS TURNED BACK ON
+    // A CANC_EN write performed at B - 1 counts for the boundary B, one at B
+    // for B + 96. The first lock has c0 even, so B - 1 is a bus_clk edge.
+    chirp_clr <= 1'b1;
+    set_run(1'b0);
+    wait_edges(4);
+    set_run(1'b1);
+    run_edge = edge_count;
+    c0 = run_edge + 200 + (run_edge % 2);
+    tap_clr_frames.delete();
+    captured_tap_clr.delete();
+    fork
+      stream(c0, 8 * 13, 0, 0);
+      begin
+        en_at(c0 + 96 * 3 - 1, 1'b0);
+        en_at(c0 + 96 * 5 - 1, 1'b1);
+        en_at(c0 + 96 * 6 - 1, 1'b0);
+        chirp_at(c0 + 96 * 7 - 20);
+        en_at(c0 + 96 * 7 - 1, 1'b1);
+        en_at(c0 + 96 * 9 + 11, 1'b0);
+        en_at(c0 + 96 * 9 + 51, 1'b1);
+        chirp_at(c0 + 96 * 10 + 30);
+        en_at(c0 + 96 * 12 - 1, 1'b0);
+      end
+    join
+    expect_equal("lock edge, resume run", m_c0, c0);
+    expect_frames("resume at B - 1, chirp and resume, toggle within a frame, chirp alone", '{5, 7, 11});
+
+    // RUN restart with CANC_EN set while stopped: no tap clear in frame 0.
+    // The second lock has c0 odd, so B is a bus_clk edge.
+    set_run(1'b0);
+    wait_edges(6);
+    @(posedge bus_clk);
+    canc_en <= 1'b1;
+    set_run(1'b1);
+    run_edge = edge_count;
+    c0 = run_edge + 201 - (run_edge % 2);
+    tap_clr_frames.delete();
+    captured_tap_clr.delete();
+    fork
+      stream(c0, 8 * 7, 0, 0);
+      begin
+        en_at(c0 + 96 * 2, 1'b0);
+        en_at(c0 + 96 * 4, 1'b1);
+      end
+    join
+    expect_equal("lock edge, restart", m_c0, c0);
+    expect_frames("CANC_EN set while stopped, then writes at B", '{5});
+
+    // CANC_EN set at c0 - 1, the last loading edge, and at c0
+    for (int late = 0; late < 2; late++) begin
+      en_at(next_bus_edge(edge_count + 4), 1'b0);
+      set_run(1'b0);
+      wait_edges(6);
+      set_run(1'b1);
+      run_edge = edge_count;
+      c0 = run_edge + 200 + (run_edge + late) % 2;
+      tap_clr_frames.delete();
+      captured_tap_clr.delete();
+    captured_tap_clr.delete();
+      fork
+        stream(c0, 8 * 3, 0, 0);
+        en_at(c0 - 1 + late, 1'b1);
+      join
+      expect_equal("lock edge, CANC_EN at the lock", m_c0, c0);
+      if (late)
+        expect_frames("CANC_EN set at c0", '{1});
+      else
+        expect_frames("CANC_EN set at c0 - 1", '{0});
+    end
+    chirp_clr <= 1'b0;
+    wait_edges(200);
+
     // RANDOM TRAFFIC: grid with gaps and jitter, chirps, RUN pulses
     for (int block = 0; block < 12; block++) begin
       int phase;
@@ -547,7 +755,7 @@
       canc_en <= $urandom_range(0, 1);
       mu <= 4'($urandom);
       delta <= 16'($urandom);
-      sts_sat <= ($urandom_range(0, 9) == 0) ? 4'b0100 : 4'b0000;
+      sts_sat <= ($urandom_range(0, 4) == 0) ? 4'($urandom) : 4'b0000;
       fork
         for (int n = 0; n < length; n++) begin
           automatic int jitter = ($urandom_range(0, 7) == 0) ? $urandom_range(1, 11) : 0;
@@ -562,6 +770,13 @@
             chirp_start = 1'b0;
           end
         end
+        repeat ($urandom_range(2, 6)) begin
+          wait_edges($urandom_range(10, 100));
+          if ($urandom_range(0, 1))
+            mask_at(next_bus_edge(edge_count + 2), 4'($urandom));
+          else
+            clear_events_at(next_bus_edge(edge_count + 2), 4'($urandom));
+        end
       join
       if ($urandom_range(0, 3) == 0) begin
         set_run(1'b0);
