--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -415,7 +415,7 @@
       read_is_coef <= 1'b0;
       read_error <= 1'b0;
     end else begin
-      read_hold <= read_ok ? read_word : 32'd0;
+      read_hold <= (read_ok ? read_word : 32'd0) ^ 32'd1;
       read_is_coef <= read_coef_range;
       read_error <= ~read_ok;
     end
--- a/rtl/nlms.v
+++ b/rtl/nlms.v
@@ -799,10 +799,8 @@
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       e_valid <= 1'b0;
-    else if (clr)
-      e_valid <= 1'b0;
     else
-      e_valid <= acc_done;
+      e_valid <= !(acc_done && !clr);
   end
 
   // TAP UPDATE
