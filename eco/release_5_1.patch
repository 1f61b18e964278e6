diff -ru a/rtl/axil_regs.v b/rtl/axil_regs.v
--- a/rtl/axil_regs.v	2026-12-24 20:54:49.923088452 +0000
+++ b/rtl/axil_regs.v	2026-12-24 20:54:50.093341460 +0000
@@ -75,7 +75,7 @@
   localparam [9:0] ADDR_RELOCK_CNT = 10'h00A;
   localparam [9:0] ADDR_CH_MASK    = 10'h00B;
 
-  localparam [31:0] ID_VALUE = 32'h494D_4302;
+  localparam [31:0] ID_VALUE = 32'h494D_4303;
 
   localparam [1:0] RESP_OKAY   = 2'b00;
   localparam [1:0] RESP_SLVERR = 2'b10;
diff -ru a/rtl/nlms.v b/rtl/nlms.v
--- a/rtl/nlms.v	2026-12-24 20:54:49.922902094 +0000
+++ b/rtl/nlms.v	2026-12-24 21:18:42.708797811 +0000
@@ -815,6 +815,7 @@
   reg              sft_set;
   reg  [2:0]       sft_slot;
   reg              sft_upd_en;
+  reg              upd_skip;        // the slot's error saturated
   reg              sft_wzero;
   reg              sft_wr;
   reg  [T_W*LANES-1:0] term_re;
@@ -851,7 +852,7 @@
       sft_tap <= mul_tap;
       sft_set <= mul_set;
       sft_slot <= mul_slot;
-      sft_upd_en <= mul_upd_en;
+      sft_upd_en <= mul_upd_en && !upd_skip;
       sft_wzero <= mul_wzero;
       sft_wr <= mul_wr;
     end
@@ -1160,13 +1161,25 @@
   end
 
   // SATURATION
+  wire sat_next = (acc_done && err_sat) || (sft_valid && sft_upd_en && (new_sat != 0));
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       sat <= 1'b0;
     else if (clr)
       sat <= 1'b0;
     else
-      sat <= (acc_done && err_sat) || (sft_valid && sft_upd_en && (new_sat != 0));
+      sat <= sat_next;
+  end
+
+  // A slot whose error saturates skips its tap update. The flag is loaded
+  // with the error's sat pulse and holds until the next slot's error, so it
+  // covers the update stage of cycles 10 to 13.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      upd_skip <= 1'b0;
+    else if (acc_done && !clr)
+      upd_skip <= sat_next;
   end
 
   // CHECKS
