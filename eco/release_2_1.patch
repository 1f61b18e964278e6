diff -ruN a/rtl/axil_regs.v b/rtl/axil_regs.v
--- a/rtl/axil_regs.v	2026-12-23 20:07:35.290329073 +0000
+++ b/rtl/axil_regs.v	2026-12-23 20:07:35.502961962 +0000
@@ -74,7 +74,7 @@
   localparam [9:0] ADDR_RELOCK_CNT = 10'h00A;
   localparam [9:0] ADDR_CH_MASK    = 10'h00B;
 
-  localparam [31:0] ID_VALUE = 32'h494D_4301;
+  localparam [31:0] ID_VALUE = 32'h494D_4302;
 
   localparam [1:0] RESP_OKAY   = 2'b00;
   localparam [1:0] RESP_SLVERR = 2'b10;
diff -ruN a/rtl/frame_ctrl.v b/rtl/frame_ctrl.v
--- a/rtl/frame_ctrl.v	2026-12-23 20:07:35.291191160 +0000
+++ b/rtl/frame_ctrl.v	2026-12-23 20:07:35.502490638 +0000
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
--- a/rtl/imc_top.v	2026-12-23 20:07:35.291625344 +0000
+++ b/rtl/imc_top.v	2026-12-23 20:07:35.502751036 +0000
@@ -176,6 +176,7 @@
     .chirp_start        (chirp_start),
     .sts_ready          (sts_ready),
     .sts_sat            (sts_sat),
+    .ch_mask            (ch_mask),
     .run                (run),
     .chirp_clr          (chirp_clr),
     .canc_en            (canc_en),
