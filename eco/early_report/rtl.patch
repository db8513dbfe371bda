--- a/rtl/gct.sv
+++ b/rtl/gct.sv
@@ -61,11 +61,24 @@
   logic [47:0] finish_tag_q;
   logic [23:0] finish_slot_q;
 
+  // A report for the entry that is dispatched in this cycle is dropped at the
+  // pin register: it comes a cycle before its group is on the rename port,
+  // and the entry's previous group has left. Reports are then taken from the
+  // port cycle on, the cycle whose end writes the record, so a commit never
+  // uses a read-ahead made in the cycle of its record's write.
+  logic [7:0] finish_early;
+
+  always_comb begin
+    for (int r = 0; r < 8; r++) begin
+      finish_early[r] = dispatch_valid && (finish_tag[6*r +: 6] == dispatch_tag[5:0]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       finish_valid_q <= '0;
     end else begin
-      finish_valid_q <= finish_valid;
+      finish_valid_q <= finish_valid & ~finish_early;
     end
   end
 
