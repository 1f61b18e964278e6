diff -ruN a/rtl/axil_regs.v b/rtl/axil_regs.v
--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -32,6 +32,7 @@
   output     [15:0] delta,
   output     [31:0] thr_on,
   output     [31:0] thr_off,
+  output reg [3:0]  ch_mask,
   output reg        event_clear_toggle,
   output reg [3:0]  event_clear_mask,
 
@@ -58,6 +59,7 @@
   localparam [15:0] DELTA_RESET   = 16'd4096;
   localparam [31:0] THR_ON_RESET  = 32'd65536;
   localparam [31:0] THR_OFF_RESET = 32'd16384;
+  localparam [3:0]  CH_MASK_RESET = 4'hF;
 
   localparam [9:0] ADDR_ID         = 10'h000;
   localparam [9:0] ADDR_CTRL       = 10'h001;
@@ -70,6 +72,7 @@
   localparam [9:0] ADDR_EMPTY_CNT  = 10'h008;
   localparam [9:0] ADDR_CHIRP_CNT  = 10'h009;
   localparam [9:0] ADDR_RELOCK_CNT = 10'h00A;
+  localparam [9:0] ADDR_CH_MASK    = 10'h00B;
 
   localparam [31:0] ID_VALUE = 32'h494D_4301;
 
@@ -138,6 +141,7 @@
   wire write_delta = write_fire & (write_addr == ADDR_DELTA);
   wire write_thr_on = write_fire & (write_addr == ADDR_THR_ON);
   wire write_thr_off = write_fire & (write_addr == ADDR_THR_OFF);
+  wire write_ch_mask = write_fire & (write_addr == ADDR_CH_MASK);
   wire write_events = write_fire & (write_addr == ADDR_EVENTS) & clk_live;
 
   wire ctrl_run;
@@ -146,7 +150,7 @@
   assign coef_write_strobe = write_strobe[1:0];
   assign coef_write_data = write_data[15:0];
 
-  wire write_ok = write_ctrl | write_delta | write_thr_on | write_thr_off | write_events | coef_write;
+  wire write_ok = write_ctrl | write_delta | write_thr_on | write_thr_off | write_ch_mask | write_events | coef_write;
 
   // WRITE RESPONSE
   always @(posedge bus_clk or negedge bus_rst_n)
@@ -185,6 +189,13 @@
     else if (write_ctrl && write_strobe[1])
       mu <= write_data[11:8];
 
+  // CHANNEL MASK
+  always @(posedge bus_clk)
+    if (!bus_rst_n)
+      ch_mask <= CH_MASK_RESET;
+    else if (write_ch_mask && write_strobe[0])
+      ch_mask <= write_data[3:0];
+
   // DELTA AND THRESHOLDS
   // One clock gate per byte. The gates stay open during reset so that the
   // synchronous reset reaches the registers.
@@ -308,6 +319,8 @@
         read_word = thr_on;
       ADDR_THR_OFF:
         read_word = thr_off;
+      ADDR_CH_MASK:
+        read_word = {28'd0, ch_mask};
       ADDR_STATUS: begin
         read_word = {28'd0, status};
         read_clk_domain = 1'b1;
diff -ruN a/rtl/ifd.v b/rtl/ifd.v
--- a/rtl/ifd.v
+++ b/rtl/ifd.v
@@ -11,6 +11,7 @@
 
   input      [31:0]  thr_on,        // bus_clk registers
   input      [31:0]  thr_off,
+  input      [3:0]   ch_mask,
   input      [1:0]   adapt_mode,
 
   output reg         adapt
@@ -33,6 +34,17 @@
           energy[channel] <= nrg_data[32*channel +: 32];
 
   // SUM
+  // A channel left out of the mask counts as zero energy.
+  wire [31:0] counted [0:3];
+
+  genvar mask_index;
+
+  generate
+    for (mask_index = 0; mask_index < 4; mask_index = mask_index + 1) begin : g_mask
+      assign counted[mask_index] = ch_mask[mask_index] ? energy[mask_index] : 32'd0;
+    end
+  endgenerate
+
   reg [32:0] pair_sum [0:1];
   reg [33:0] total;
 
@@ -46,8 +58,8 @@
       pair_sum[1] <= 33'd0;
       total <= 34'd0;
     end else begin
-      pair_sum[0] <= energy[0] + energy[1];
-      pair_sum[1] <= energy[2] + energy[3];
+      pair_sum[0] <= counted[0] + counted[1];
+      pair_sum[1] <= counted[2] + counted[3];
       total <= pair_sum[0] + pair_sum[1];
     end
 
diff -ruN a/rtl/imc_top.v b/rtl/imc_top.v
--- a/rtl/imc_top.v
+++ b/rtl/imc_top.v
@@ -86,6 +86,7 @@
   wire [15:0] delta;
   wire [31:0] thr_on;
   wire [31:0] thr_off;
+  wire [3:0]  ch_mask;
   wire        event_clear_toggle;
   wire [3:0]  event_clear_mask;
   wire        clk_live;
@@ -134,6 +135,7 @@
     .delta              (delta),
     .thr_on             (thr_on),
     .thr_off            (thr_off),
+    .ch_mask            (ch_mask),
     .event_clear_toggle (event_clear_toggle),
     .event_clear_mask   (event_clear_mask),
     .clk_live           (clk_live),
@@ -240,6 +242,7 @@
     .nrg_data   (nrg_data),
     .thr_on     (thr_on),
     .thr_off    (thr_off),
+    .ch_mask    (ch_mask),
     .adapt_mode (adapt_mode),
     .adapt      (adapt)
   );
diff -ruN a/tb/imc_tb.sv b/tb/imc_tb.sv
--- a/tb/imc_tb.sv
+++ b/tb/imc_tb.sv
@@ -622,6 +622,7 @@
   localparam logic [11:0] REG_EMPTY_CNT = 12'h020;
   localparam logic [11:0] REG_CHIRP_CNT = 12'h024;
   localparam logic [11:0] REG_RELOCK_CNT = 12'h028;
+  localparam logic [11:0] REG_CH_MASK = 12'h02C;
   localparam logic [11:0] REG_COEF = 12'h100;
   localparam logic [11:0] REG_UNMAPPED = 12'hFFC;
 
@@ -643,6 +644,7 @@
   localparam logic [31:0] DELTA_RESET = 32'd4096;
   localparam logic [31:0] THR_ON_RESET = 32'd65536;
   localparam logic [31:0] THR_OFF_RESET = 32'd16384;
+  localparam logic [31:0] CH_MASK_RESET = 32'h0000_000F;
 
   localparam int RESET_BUS_CYCLES = 2;            // 29.4 ns, the specification's minimum
 
@@ -1019,12 +1021,14 @@
         write_expect(REG_DELTA, seg_word(seg, SEG_DELTA), OKAY);
         pulse_clk_reset(assert_edge, RESET_BUS_CYCLES, clear_start);
         probe_clk_register(assert_edge, assert_edge + 2 * RESET_BUS_CYCLES + 2, assert_edge + 24);
+        mask_write_after_clk_reset(seg, perform, assert_edge + 2 * RESET_BUS_CYCLES + 2);
       join
       if (write_perform_edge != perform)
         fail($sformatf("DELTA write performed at edge %0d, expected %0d", write_perform_edge, perform));
       count_from = clear_start;
       read_expect(REG_DELTA, seg_word(seg, SEG_DELTA), 32'hFFFF, OKAY);
       read_expect(REG_CTRL, ctrl_word(0, 1'b1), 32'hFFF, OKAY);
+      check_mask();
       check_counter(REG_EMPTY_CNT, "EMPTY_CNT", empty_edges);
       read_expect(REG_RELOCK_CNT, 0, 32'hFF, OKAY);
       if (seg == 1) begin
@@ -1061,6 +1065,7 @@
     read_expect(REG_DELTA, DELTA_RESET, 32'hFFFF_FFFF, OKAY);
     read_expect(REG_THR_ON, THR_ON_RESET, 32'hFFFF_FFFF, OKAY);
     read_expect(REG_THR_OFF, THR_OFF_RESET, 32'hFFFF_FFFF, OKAY);
+    read_expect(REG_CH_MASK, CH_MASK_RESET, 32'hFFFF_FFFF, OKAY);
   endtask
 
   // A read presented during the bus reset is taken exactly at the second
@@ -1115,6 +1120,7 @@
     for (int seg = 1; seg <= last; seg++) begin
       longint release_bus_edge;
       longint perform;
+      mask_clear_before_bus_reset();
       read_expect(REG_UNMAPPED, 32'd0, 32'hFFFF_FFFF, SLVERR);
       wait_slot(110);
       align_drive_point();
@@ -1122,6 +1128,7 @@
       fork
         write_expect(REG_THR_ON, seg_word(0, SEG_THR_ON) + seg, OKAY);
         pulse_bus_reset(perform + seg, RESET_BUS_CYCLES, with_clk, release_bus_edge);
+        mask_write_through_bus_reset(perform + seg, RESET_BUS_CYCLES);
       join
       if (with_clk)
         count_from = release_bus_edge + 2;
@@ -1376,6 +1383,269 @@
     read_expect(REG_DROP_CNT, 0, 32'hFFFF, OKAY);
   endtask
 
+  // CHANNEL MASK
+  localparam int HDR_WRITES = 4;
+  localparam int MAX_WRITES = 64;
+  localparam int MASK_CLK_RESET_CYCLES = 16;      // room for CH_MASK accesses inside rst_n
+
+  logic [95:0] writes [MAX_WRITES];   // {segment, strobe, address, edge offset from c0, data}
+  int          write_count = 0;
+  int          next_write = 0;
+  logic [3:0]  mask_now = 4'hF;       // CH_MASK as the bench has left it
+
+  function automatic int write_segment(int index);
+    return int'(writes[index][95:88]);
+  endfunction
+
+  // A negative offset marks a write performed before the segment locks.
+  function automatic longint write_offset(int index);
+    return longint'($signed(writes[index][63:32]));
+  endfunction
+
+  task automatic check_mask();
+    read_expect(REG_CH_MASK, {28'd0, mask_now}, 32'hFFFF_FFFF, OKAY);
+  endtask
+
+  task automatic load_writes(string name);
+    $readmemh({"tests/cases/", name, ".wr.hex"}, writes);
+    write_count = int'(header[HDR_WRITES]);
+    if (write_count == 0 || write_count > MAX_WRITES)
+      fail($sformatf("case %s has %0d register writes", name, write_count));
+  endtask
+
+  // Every CH_MASK write meets a read of CH_MASK at the same edge, which must
+  // return the mask from before the write.
+  task automatic write_mask(input logic [31:0] data, input logic [3:0] strobe);
+    logic [31:0] old_mask;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    fork
+      axi_write(REG_CH_MASK, data, strobe, response);
+      axi_read(REG_CH_MASK, old_mask, read_response);
+    join
+    if (write_address_edge != read_accept_edge || write_data_edge != read_accept_edge)
+      fail($sformatf("CH_MASK read taken at edge %0d, write address at %0d and data at %0d, expected one edge",
+                     read_accept_edge, write_address_edge, write_data_edge));
+    if (response !== OKAY || read_response !== OKAY)
+      fail($sformatf("CH_MASK write response %b, read response %b, expected OKAY", response, read_response));
+    else if (old_mask !== {28'd0, mask_now})
+      fail($sformatf("read meeting a CH_MASK write returned %h, expected the old mask %h", old_mask, mask_now));
+    if (strobe[0])
+      mask_now = data[3:0];
+  endtask
+
+  task automatic perform_write(int index);
+    logic [11:0] address = writes[index][75:64];
+    logic [3:0] strobe = writes[index][83:80];
+    logic [31:0] data = writes[index][31:0];
+    longint perform = seg_c0 + write_offset(index);
+    logic [1:0] response;
+    if (write_offset(index) >= 0) begin
+      if (perform % 2 == 0 || edge_count + 4 > perform) begin
+        fail($sformatf("bench timing: write %0d cannot be performed at edge %0d", index, perform));
+        return;
+      end
+      while (!(edge_count == perform - 4 && clk === 1'b0))
+        @(negedge clk);
+    end
+    if (address == REG_CH_MASK) begin
+      write_mask(data, strobe);
+    end else begin
+      axi_write(address, data, strobe, response);
+      if (response !== OKAY)
+        fail($sformatf("write of %h to %h: response %b", data, address, response));
+    end
+    if (write_offset(index) >= 0 && write_perform_edge != perform)
+      fail($sformatf("write of %h to %h performed at edge %0d, expected %0d", data, address, write_perform_edge,
+                     perform));
+  endtask
+
+  task automatic prelock_writes(int seg);
+    while (next_write < write_count && write_segment(next_write) == seg && write_offset(next_write) < 0) begin
+      perform_write(next_write);
+      next_write++;
+    end
+  endtask
+
+  task automatic adapt_reads_until(int seg, longint stop_edge);
+    while (edge_count + 64 < stop_edge) begin
+      wait_edge(edge_count + 48);
+      check_adapt(seg);
+    end
+  endtask
+
+  // Each write of the segment at its own edge, with STATUS.ADAPT read about
+  // twice a frame and once just after every write.
+  task automatic run_mask_segment(int seg, int last_slot);
+    while (next_write < write_count && write_segment(next_write) == seg) begin
+      adapt_reads_until(seg, seg_c0 + write_offset(next_write) - 4);
+      perform_write(next_write);
+      next_write++;
+      check_adapt(seg);
+      check_mask();
+    end
+    adapt_reads_until(seg, seg_c0 + SLOT_CYCLES * last_slot);
+  endtask
+
+  // Lock on the edge parity that puts the segment's timed writes on bus_clk
+  // edges, since the offsets of one segment are all even or all odd.
+  task automatic start_mask_segment(int seg, longint clear_start);
+    longint margin = 12;
+    for (int index = next_write; index < write_count; index++)
+      if (write_segment(index) == seg && write_offset(index) >= 0) begin
+        if ((clear_start + CLEAR_WAIT + margin + write_offset(index)) % 2 == 0)
+          margin++;
+        break;
+      end
+    run_segment_after_clear(seg, clear_start, segment_slots(seg), margin);
+  endtask
+
+  // Map, strobes and unused bits, before the first lock
+  task automatic mask_register_checks();
+    logic [11:0] aliases [6] = '{12'h03C, 12'h06C, 12'h0AC, 12'h22C, 12'h42C, 12'h82C};
+    logic [31:0] data;
+    logic [1:0] response;
+    read_expect(REG_CH_MASK, CH_MASK_RESET, 32'hFFFF_FFFF, OKAY);
+    read_expect(REG_CH_MASK + 12'h3, CH_MASK_RESET, 32'hFFFF_FFFF, OKAY);
+    write_mask(32'hFFFF_FFF0, 4'hF);
+    read_expect(REG_CH_MASK, 32'h0, 32'hFFFF_FFFF, OKAY);
+    write_mask(32'hFFFF_FFFF, 4'b1110);
+    read_expect(REG_CH_MASK, 32'h0, 32'hFFFF_FFFF, OKAY);
+    write_mask(32'h0000_000A, 4'b0001);
+    write_mask(32'hFFFF_FFF5, 4'b0000);
+    read_expect(REG_CH_MASK, 32'hA, 32'hFFFF_FFFF, OKAY);
+
+    // neighbours that differ from 0x02C in one address bit and are not listed
+    foreach (aliases[k]) begin
+      axi_read(aliases[k], data, response);
+      if (response !== SLVERR || data !== 32'd0)
+        fail($sformatf("read of unlisted %h: %h response %b, expected SLVERR and 0", aliases[k], data, response));
+      write_expect(aliases[k], 32'h0000_0005, SLVERR);
+    end
+    read_expect(REG_CH_MASK, 32'hA, 32'hFFFF_FFFF, OKAY);
+
+    axi_write(REG_CH_MASK + 12'h2, 32'h0000_0003, 4'h1, response);
+    if (response !== OKAY)
+      fail($sformatf("CH_MASK write at %h: response %b", REG_CH_MASK + 12'h2, response));
+    mask_now = 4'h3;
+    read_expect(REG_CH_MASK, 32'h3, 32'hFFFF_FFFF, OKAY);
+    write_mask(CH_MASK_RESET, 4'hF);
+  endtask
+
+  // CH_MASK write performed at the first bus_clk edge at or after s, the
+  // edge at which the clk domain leaves rst_n. Odd rounds write a new mask,
+  // even rounds leave byte 0 unstrobed, so the read after the reset shows
+  // the mask kept through it.
+  task automatic mask_write_after_clk_reset(int round, longint delta_perform, longint clear_start);
+    longint perform = clear_start + (clear_start % 2 == 0 ? 1 : 0);
+    logic [3:0] strobe = round % 2 == 1 ? 4'hF : 4'hE;
+    logic [31:0] data = {28'hFFF_FFFF, 4'(3 * round + 2)};
+    logic [1:0] response;
+
+    // The DELTA write drops bready at the edge from which this one may start.
+    wait (write_perform_edge == delta_perform && s_axi_bready === 1'b0);
+    if (edge_count > perform - 4) begin
+      fail($sformatf("bench timing: CH_MASK write cannot be performed at edge %0d", perform));
+      return;
+    end
+    while (!(edge_count == perform - 4 && clk === 1'b0))
+      @(negedge clk);
+    axi_write(REG_CH_MASK, data, strobe, response);
+    if (response !== OKAY || write_perform_edge != perform)
+      fail($sformatf("CH_MASK write after rst_n: response %b performed at edge %0d, expected OKAY at %0d", response,
+                     write_perform_edge, perform));
+    if (strobe[0])
+      mask_now = data[3:0];
+
+    // The run checks the DELTA write's edge after the reset.
+    write_perform_edge = delta_perform;
+  endtask
+
+  // The mask is cleared where it reaches only outputs that the bus reset
+  // discards, so the segment after the reset shows whether it returned to 0xF.
+  task automatic mask_clear_before_bus_reset();
+    wait_slot(100);
+    write_mask(32'h0, 4'hF);
+  endtask
+
+  // A CH_MASK write held through the bus reset is taken at the first edge
+  // that takes a transfer, together with the read of pulse_bus_reset. Byte 0
+  // is not strobed, so the mask keeps its reset value.
+  task automatic mask_write_through_bus_reset(longint assert_edge, int bus_cycles);
+    longint release_edge = assert_edge + 2 * bus_cycles;
+    longint release_bus_edge = release_edge + (release_edge % 2 == 0 ? 1 : 0);
+    logic [1:0] response;
+    wait (bus_reset_window);
+    axi_write(REG_CH_MASK, 32'hFFFF_FFF0, 4'b1110, response);
+    mask_now = CH_MASK_RESET[3:0];
+    if (write_address_edge != release_bus_edge + 6 || write_data_edge != release_bus_edge + 6)
+      fail($sformatf("CH_MASK write held through the bus reset taken at edges %0d and %0d, expected %0d",
+                     write_address_edge, write_data_edge, release_bus_edge + 6));
+    if (response !== OKAY)
+      fail($sformatf("CH_MASK write after the bus reset: response %b", response));
+  endtask
+
+  // A loud channel, masked and unmasked at the edges around boundary
+  // decisions, a reset of each domain alone, and every ADAPT_MODE with the
+  // mask cleared.
+  task automatic run_mask();
+    longint assert_edge;
+    longint clear_start;
+    longint release_bus_edge;
+    load_case("mask");
+    load_writes("mask");
+    power_on();
+    mask_register_checks();
+
+    configure(0);
+    write_expect(REG_CTRL, ctrl_word(0, 1'b1), OKAY);
+    start_mask_segment(0, write_perform_edge + 1);
+    run_mask_segment(0, segment_slots(0) - 24);
+    stop_run_at_phase(53);
+
+    configure(1);
+    write_expect(REG_CTRL, ctrl_word(1, 1'b1), OKAY);
+    start_mask_segment(1, write_perform_edge + 1);
+    run_mask_segment(1, segment_slots(1) - 24);
+
+    // rst_n alone: the mask is read, written and read again while the clk
+    // domain is held, and the next segment's decisions use the new value.
+    align_drive_point();
+    assert_edge = edge_count + 5;
+    clear_start = assert_edge + 2 * MASK_CLK_RESET_CYCLES + 2;
+    fork
+      pulse_clk_reset(assert_edge, MASK_CLK_RESET_CYCLES, clear_start);
+      begin
+        wait_edge(assert_edge + 3);
+        check_mask();
+        prelock_writes(2);
+        check_mask();
+        if (read_accept_edge + 2 > clear_start)
+          fail($sformatf("bench timing: CH_MASK read decided at edge %0d, after rst_n ends at %0d",
+                         read_accept_edge + 2, clear_start));
+      end
+    join
+    start_mask_segment(2, clear_start);
+    run_mask_segment(2, segment_slots(2) - 24);
+
+    // bus_rst_n alone: the mask returns to 0xF with the rest of the
+    // configuration, and the grid locks again with the reset settings.
+    align_drive_point();
+    assert_edge = edge_count + 5;
+    fork
+      pulse_bus_reset(assert_edge, RESET_BUS_CYCLES, 1'b0, release_bus_edge);
+      mask_write_through_bus_reset(assert_edge, RESET_BUS_CYCLES);
+    join
+    check_bus_reset_values();
+    start_mask_segment(3, release_bus_edge + 8);
+    run_mask_segment(3, segment_slots(3) - 24);
+    end_checks_at_segment_end();
+    if (next_write != write_count)
+      fail($sformatf("%0d of %0d register writes performed", next_write, write_count));
+    if (adapt_reads < 100)
+      fail($sformatf("only %0d STATUS.ADAPT reads", adapt_reads));
+  endtask
+
   task automatic no_test();
     fail({"no run named ", test_name});
   endtask
@@ -1396,6 +1666,7 @@
       "axi": run_axi();
       "coef": run_coef();
       "adapt": run_adapt();
+      "mask": run_mask();
       default: no_test();
     endcase
     finish_run();
diff -ruN a/tests/unit/top/axil_regs_tb.sv b/tests/unit/top/axil_regs_tb.sv
--- a/tests/unit/top/axil_regs_tb.sv
+++ b/tests/unit/top/axil_regs_tb.sv
@@ -375,7 +375,7 @@
   endtask
 
   // SCENARIOS
-  logic [11:0] unmapped [8] = '{12'h02C, 12'h030, 12'h0FC, 12'h1C0, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
+  logic [11:0] unmapped [8] = '{12'h034, 12'h030, 12'h0FC, 12'h1C0, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
   logic [31:0] data;
   logic [1:0]  response;
   int          release_edge;
