--- a/rtl/gct.sv
+++ b/rtl/gct.sv
@@ -74,6 +74,23 @@
     finish_slot_q <= finish_slot;
   end
 
+  // record write registers
+  logic         write_q;
+  logic [5:0]   write_tag_q;
+  logic [255:0] write_record_q;
+
+  // A registered report for the entry whose record is written in this cycle
+  // came in the dispatch cycle, before its group was on the rename port, so it
+  // is dropped. Reports then count from the port cycle on, and a commit never
+  // uses a record read made in the cycle of the record's write.
+  logic [7:0] finish_taken;
+
+  always_comb begin
+    for (int r = 0; r < 8; r++) begin
+      finish_taken[r] = finish_valid_q[r] && !(write_q && (finish_tag_q[6*r +: 6] == write_tag_q));
+    end
+  end
+
   // commit of the oldest group
   logic [5:0] head_entry;
   logic       head_done;
@@ -155,7 +172,7 @@
       logic [4:0] reported;
       reported = '0;
       for (int r = 0; r < 8; r++) begin
-        if (finish_valid_q[r] && (finish_tag_q[6*r +: 6] == 6'(e)) && (finish_slot_q[3*r +: 3] < 3'd5)) begin
+        if (finish_taken[r] && (finish_tag_q[6*r +: 6] == 6'(e)) && (finish_slot_q[3*r +: 3] < 3'd5)) begin
           reported[finish_slot_q[3*r +: 3]] = 1'b1;
         end
       end
@@ -169,10 +186,6 @@
   end
 
   // record write, one cycle after dispatch from registers beside the memories
-  logic         write_q;
-  logic [5:0]   write_tag_q;
-  logic [255:0] write_record_q;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_q <= 1'b0;
