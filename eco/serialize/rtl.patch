diff -ru a/rtl/banting_disp.sv b/rtl/banting_disp.sv
--- a/rtl/banting_disp.sv
+++ b/rtl/banting_disp.sv
@@ -249,11 +249,14 @@
   logic [63:0]             row_a_addr;
   logic [63:0]             row_b_addr;
 
+  logic control_serialize;
+
   group_former #(
     .DECODE_LANES (LANES)
   ) u_former (
     .clk         (clk_pipe),
     .rst_n       (rst_core_n),
+    .serialize   (control_serialize),
     .flush       (flush_valid),
     .fill_valid  (fill_valid),
     .fill_row    (fill_row),
@@ -489,6 +492,7 @@
     .ring_out_valid     (ring_out_valid),
     .ring_out_data      (ring_out_data),
     .ring_busy          (ring_busy),
+    .control_serialize  (control_serialize),
     .clk                (clk_ring_core),
     .clk_free           (clk),
     .rst_n              (rst_core_n),
diff -ru a/rtl/group_former.sv b/rtl/group_former.sv
--- a/rtl/group_former.sv
+++ b/rtl/group_former.sv
@@ -14,6 +14,9 @@
   input  logic        rst_n,
   input  logic        flush,
 
+  // control register
+  input  logic        serialize,
+
   // row fill
   input  logic        fill_valid,
   input  logic [1:0]  fill_row,
@@ -110,7 +113,7 @@
       branch[c]  = valid[c] & !cand_rules[c][5] & (cand_rules[c][3:1] == CLASS_BRANCH);
       cracked[c] = valid[c] & !cand_rules[c][5] & !branch[c] & cand_rules[c][4];
       ending[c]  = valid[c] & !cand_rules[c][5] & cand_rules[c][6];
-      closing[c] = branch[c] | ending[c];
+      closing[c] = branch[c] | ending[c] | (serialize & valid[c] & !cand_rules[c][5]);
       load[c]    = valid[c] & !cand_rules[c][5] & (cand_rules[c][3:1] == CLASS_LOAD);
       store[c]   = valid[c] & !cand_rules[c][5] & (cand_rules[c][3:1] == CLASS_STORE);
       fixed[c]   = {1'b0, valid[c] & !cand_rules[c][5] & (cand_rules[c][3:1] == CLASS_FX)} + {1'b0, cracked[c]};
diff -ru a/rtl/ring_station.sv b/rtl/ring_station.sv
--- a/rtl/ring_station.sv
+++ b/rtl/ring_station.sv
@@ -17,6 +17,9 @@
   output logic [15:0] ring_out_data,
   output logic        ring_busy,
 
+  // control register
+  output logic        control_serialize,
+
   // core side
   input  logic        clk,
   input  logic        clk_free,
@@ -135,7 +138,7 @@
     if (cmd_space) begin
       bad_address = cmd_addr[15:10] != 6'd0;
     end else begin
-      bad_address = cmd_write || cmd_addr != 16'd0;
+      bad_address = cmd_addr[15:1] != 15'd0 || (cmd_write && !cmd_addr[0]);
     end
 
     core_answered = ring_req && ack_synced;
@@ -440,11 +443,28 @@
     end
   end
 
+  // Register 1 keeps its value through a ring reset, so only the core reset
+  // clears it. The write itself waits for the same state as the response.
+  logic serialize_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      serialize_q <= 1'b0;
+    end else if (!core_side_reset && core_state == CORE_TAKEN && core_cmd_valid
+                 && !core_cmd_space && core_cmd_write) begin
+      serialize_q <= core_cmd_wdata[0];
+    end
+  end
+
+  assign control_serialize = serialize_q;
+
   // response data, held until the ring side has taken it
   always_ff @(posedge clk) begin
     if (core_state == CORE_TAKEN) begin
-      if (core_cmd_space) begin
+      if (core_cmd_space || core_cmd_write) begin
         core_resp_data <= 64'd0;
+      end else if (core_cmd_addr[0]) begin
+        core_resp_data <= {63'd0, serialize_q};
       end else begin
         core_resp_data <= {48'd0, status};
       end
