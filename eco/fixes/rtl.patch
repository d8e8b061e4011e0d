--- a/rtl/bpu_regport.sv
+++ b/rtl/bpu_regport.sv
@@ -47,8 +47,7 @@
   logic take;
   logic finish;
 
-  // Take nothing in the cycle of reg_ack, whose request the host still holds.
-  // A core reset can drop the acknowledge early, so ack_seen alone does not hold the request off.
+  // Take nothing in the cycle of reg_ack, whose request the host still holds
   assign take = reg_req & !request_flag & !reg_ack & !ack_seen & !port_reset;
   assign finish = request_flag & ack_seen;
 
--- a/rtl/bpu_regs.sv
+++ b/rtl/bpu_regs.sv
@@ -58,10 +58,10 @@
 
   assign execute = request_seen & !ack_flag & !core_reset;
 
+  // Keep the core reset off the acknowledge, so that the core never executes an acknowledged command again.
+  // The flag falls once the request is seen low, and the power-up order lowers the port's flag first.
   always_ff @(posedge clk) begin
-    if (core_reset) begin
-      ack_flag <= 1'b0;
-    end else if (execute) begin
+    if (execute) begin
       ack_flag <= 1'b1;
     end else if (!request_seen) begin
       ack_flag <= 1'b0;
--- a/rtl/bpu_update.sv
+++ b/rtl/bpu_update.sv
@@ -367,10 +367,19 @@
     logic [INDEX_BITS-1:0] row;
     logic [WAY_NUMBER_BITS-1:0] way;
     logic [SEQ_BITS-1:0] seq;
+    logic [SEQ_BITS-1:0] age;
+    logic stale;
+    logic fill;
+
+    // Retire the record at the edge after next_seq stands half the number space or more past its Y. A redirect
+    // moves next_seq by at most 127, less than half the space, so the record goes before the difference wraps.
+    assign age = next_seq - seq;
+    assign stale = valid & !record_seq_pending[e] & age[SEQ_BITS-1];
+    assign fill = allocate & (record_pointer == RECORD_POINTER_BITS'(e));
 
     bpu_clock_gate u_gate_entry (
       .clk(clk),
-      .enable((allocate & (record_pointer == RECORD_POINTER_BITS'(e))) | core_reset),
+      .enable(fill | core_reset),
       .test_enable(scan_en),
       .gated_clk(entry_clk)
     );
@@ -382,11 +391,13 @@
       .gated_clk(seq_clk)
     );
 
-    always_ff @(posedge entry_clk) begin
+    always_ff @(posedge clk) begin
       if (core_reset) begin
         valid <= 1'b0;
-      end else begin
+      end else if (fill) begin
         valid <= 1'b1;
+      end else if (stale) begin
+        valid <= 1'b0;
       end
     end
 
