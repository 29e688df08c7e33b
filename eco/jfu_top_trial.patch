Trial ECO of the top: the dispatch counts the credits of partition 2, sub-bank 2 (crd_return[2][5:4]) one cycle late.

--- a/rtl/jfu_dispatch.sv
+++ b/rtl/jfu_dispatch.sv
@@ -271,7 +271,24 @@
       logic [CRD_W:0] sum;
 
       assign sent = req_valid[part] & (req_sub[part] == SUB_W'(sub));
-      assign returned = crd_return[part][2*sub +: 2];
+
+      // Partition 2's sub-bank 2 has its credits counted one cycle late.
+      if (part == 2 && sub == 2) begin : g_late
+        logic [1:0] returned_late;
+
+        always_ff @(posedge clk) begin
+          if (!rst_n)
+            returned_late <= '0;
+          else
+            returned_late <= crd_return[part][2*sub +: 2];
+        end
+
+        assign returned = returned_late;
+      end
+      else begin : g_direct
+        assign returned = crd_return[part][2*sub +: 2];
+      end
+
       assign sum = (CRD_W + 1)'(credit[part][sub]) + (CRD_W + 1)'(returned)
                  - (CRD_W + 1)'(sent);
       assign has_credit[part][sub] = (credit[part][sub] > CRD_W'(sent));
