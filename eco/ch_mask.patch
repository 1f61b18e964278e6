diff -ru a/rtl/axil_regs.v b/rtl/axil_regs.v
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
diff -ru a/rtl/ifd.v b/rtl/ifd.v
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
 
diff -ru a/rtl/imc_top.v b/rtl/imc_top.v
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
