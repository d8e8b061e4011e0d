--- a/model/bpu_model.sv
+++ b/model/bpu_model.sv
@@ -87,6 +87,7 @@
   logic append_bit;
   logic [ID_BITS-1:0] append_id;
   logic [15:0] next_seq;
+  logic [15:0] cycle_next_seq;
 
   // Checkpoint store, its deferred writes and the written words for the self-check
   checkpoint_t checkpoint_store [CHECKPOINT_ENTRIES];
@@ -164,6 +165,7 @@
   longint seen_drops = 0;
   longint seen_allocation_overwrites = 0;
   longint seen_frozen_edges = 0;
+  longint seen_retired_records = 0;
   allocation_t last_allocation;
   int last_allocation_slot;
   logic [SLOTS-1:0] last_drop_mask;
@@ -256,6 +258,7 @@
     history_id = 6'd63;
     append_pending = 1'b0;
     next_seq = '0;
+    cycle_next_seq = '0;
     pending_word.delete();
     pending_id.delete();
     restore_read_pending = 1'b0;
@@ -275,7 +278,6 @@
     end
     record_next = 0;
     record_seq_pending = 1'b0;
-    ack_flag = 1'b0;
     core_reset_seen = 1'b1;
     executions_at_reset = executions;
     response_known = 1'b0;
@@ -534,6 +536,21 @@
     history_id = id;
   endtask
 
+  // Retire the records that next_seq, as it stood in the last cycle, has left half the number space behind.
+  // The record written at the last edge still waits for its Y and stays.
+  task automatic retire_records();
+    for (int i = 0; i < RECENT_ALLOCATIONS; i++) begin
+      int unsigned age;
+      if (records[i].valid && !(record_seq_pending && record_pending_slot == i)) begin
+        age = (32'(cycle_next_seq) - 32'(records[i].visible_seq)) & SEQ_MASK;
+        if (age >= (32'h1 << (SEQ_WIDTH - 1))) begin
+          records[i].valid = 1'b0;
+          seen_retired_records = seen_retired_records + 1;
+        end
+      end
+    end
+  endtask
+
   // Update accepted at this edge
   task automatic accept_update(output table_write_t write, output logic mispredicted_any,
                                output logic allocated, output logic dropped);
@@ -721,7 +738,11 @@
     request_sync_two = request_sync_one;
     request_sync_one = request_flag;
 
+    // Lower the acknowledge in reset too, since no reset clears it
     if (reset_applied) begin
+      if (!request_seen) begin
+        ack_flag = 1'b0;
+      end
       reset_core();
       request_accepted_now = 1'b0;
       update_accepted_now = 1'b0;
@@ -742,6 +763,9 @@
     update_accepted_now = update_accepted;
     redirect_taken_now = redirect_taken;
 
+    // Retire old allocation records
+    retire_records();
+
     // Execute a register command
     command_execute = request_seen && !ack_flag;
     read_value = register_value(command_addr);
@@ -806,6 +830,9 @@
       append_id = hash_seq[ID_BITS-1:0];
     end
 
+    // Keep next_seq as the next cycle holds it, since a redirect's jump shows only from the edge after it
+    cycle_next_seq = next_seq;
+
     // Redirect, whose sequence number every request from the next edge on takes
     if (redirect_taken) begin
       logic [15:0] upper;
@@ -817,7 +844,7 @@
 
     // Close the allocation record of the last edge
     if (record_seq_pending) begin
-      records[record_pending_slot].visible_seq = next_seq;
+      records[record_pending_slot].visible_seq = cycle_next_seq;
       record_seq_pending = 1'b0;
     end
 
