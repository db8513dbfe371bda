diff -ru a/rtl/banting_disp.sv b/rtl/banting_disp.sv
--- a/rtl/banting_disp.sv
+++ b/rtl/banting_disp.sv
@@ -250,6 +250,7 @@
   logic [63:0]             row_b_addr;
 
   logic control_serialize;
+  logic control_single_store;
 
   group_former #(
     .DECODE_LANES (LANES)
@@ -257,6 +258,7 @@
     .clk         (clk_pipe),
     .rst_n       (rst_core_n),
     .serialize   (control_serialize),
+    .single_store (control_single_store),
     .flush       (flush_valid),
     .fill_valid  (fill_valid),
     .fill_row    (fill_row),
@@ -493,6 +495,7 @@
     .ring_out_data      (ring_out_data),
     .ring_busy          (ring_busy),
     .control_serialize  (control_serialize),
+    .control_single_store (control_single_store),
     .clk                (clk_ring_core),
     .clk_free           (clk),
     .rst_n              (rst_core_n),
diff -ru a/rtl/group_former.sv b/rtl/group_former.sv
--- a/rtl/group_former.sv
+++ b/rtl/group_former.sv
@@ -16,6 +16,7 @@
 
   // control register
   input  logic        serialize,
+  input  logic        single_store,
 
   // row fill
   input  logic        fill_valid,
@@ -155,9 +156,12 @@
 
   // run of candidates that obeys the rules; an invalid slot gives no
   // operation and is skipped, so slot j can take any candidate
+  logic [1:0] store_limit;
   logic fits [LANES];
   logic in_run [LANES];
 
+  assign store_limit = single_store ? 2'd1 : 2'd2;
+
   always_comb begin
     logic all_before;
     all_before = 1'b1;
@@ -172,7 +176,7 @@
         fits[c] = !closed_before[c]
                 & (ops_before[c] + {2'b00, ops[c]} <= 4'd5)
                 & (loads_before[c] + {1'b0, load[c]} <= 2'd2)
-                & (stores_before[c] + {1'b0, store[c]} <= 2'd2)
+                & (stores_before[c] + {1'b0, store[c]} <= store_limit)
                 & ({1'b0, fixed_before[c]} + {2'b00, fixed[c]} <= 4'd4);
       end
       all_before = all_before & fits[c];
diff -ru a/rtl/ring_station.sv b/rtl/ring_station.sv
--- a/rtl/ring_station.sv
+++ b/rtl/ring_station.sv
@@ -19,6 +19,7 @@
 
   // control register
   output logic        control_serialize,
+  output logic        control_single_store,
 
   // core side
   input  logic        clk,
@@ -446,17 +447,21 @@
   // Register 1 keeps its value through a ring reset, so only the core reset
   // clears it. The write itself waits for the same state as the response.
   logic serialize_q;
+  logic single_store_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      serialize_q <= 1'b0;
+      serialize_q    <= 1'b0;
+      single_store_q <= 1'b0;
     end else if (!core_side_reset && core_state == CORE_TAKEN && core_cmd_valid
                  && !core_cmd_space && core_cmd_write) begin
-      serialize_q <= core_cmd_wdata[0];
+      serialize_q    <= core_cmd_wdata[0];
+      single_store_q <= core_cmd_wdata[1];
     end
   end
 
-  assign control_serialize = serialize_q;
+  assign control_serialize    = serialize_q;
+  assign control_single_store = single_store_q;
 
   // response data, held until the ring side has taken it
   always_ff @(posedge clk) begin
@@ -464,7 +469,7 @@
       if (core_cmd_space || core_cmd_write) begin
         core_resp_data <= 64'd0;
       end else if (core_cmd_addr[0]) begin
-        core_resp_data <= {63'd0, serialize_q};
+        core_resp_data <= {62'd0, single_store_q, serialize_q};
       end else begin
         core_resp_data <= {48'd0, status};
       end
