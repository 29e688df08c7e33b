Trial ECO of the partition: sub-bank 7 returns its credits (crd_return[15:14]) one cycle late.

--- a/rtl/jfu_bank.sv
+++ b/rtl/jfu_bank.sv
@@ -156,11 +156,19 @@
   end
 
   // CREDIT PORT
+  // Sub-bank 7 returns its credits one cycle late. retired is zero all through a reset, so the
+  // late copy needs no reset of its own.
+  logic [1:0] retired_late;
+
+  always_ff @(posedge clk) begin
+    retired_late <= retired[7];
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_core_n)
       crd_return <= '0;
     else
-      crd_return <= retired;
+      crd_return <= {retired_late, retired[6:0]};
   end
 
   // PORT CONTRACT
