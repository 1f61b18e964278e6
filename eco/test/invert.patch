--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -415,7 +415,7 @@
       read_is_coef <= 1'b0;
       read_error <= 1'b0;
     end else begin
-      read_hold <= read_ok ? read_word : 32'd0;
+      read_hold <= (read_ok ? read_word : 32'd0) ^ 32'h100;
       read_is_coef <= read_coef_range;
       read_error <= ~read_ok;
     end
--- a/rtl/nlms.v
+++ b/rtl/nlms.v
@@ -1141,10 +1141,8 @@
   always @(posedge power_clk or negedge rst_n) begin
     if (!rst_n)
       power <= {P_W{1'b0}};
-    else if (clr)
-      power <= {P_W{1'b0}};
     else
-      power <= (sq_first ? {P_W{1'b0}} : power) + square_sum;
+      power <= (clr ? {P_W{1'b0}} : (sq_first ? {P_W{1'b0}} : power) + square_sum) ^ (35'd1 << 30);
   end
 
   always @(posedge clk or negedge rst_n) begin
