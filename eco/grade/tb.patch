--- a/tb/wadena_bpu_tb.sv
+++ b/tb/wadena_bpu_tb.sv
@@ -305,6 +305,7 @@
   int reg_random_percent = 40;
   int reg_ctrl_percent = 15;
   int reg_base_only_percent = 0;
+  logic freeze_window_open = 1'b0;
   longint reg_raise_cycle = 0;
   longint reg_ack_cycle = -10;
   int reg_back_to_back = 0;
@@ -338,7 +339,9 @@
       end
 
       // Freeze the counters in one write in eight, so that they still count most of the time
-      command.data[2] = $urandom_range(7) == 0;
+      // Keep the bit set while the random run's freeze window is open. The draw is made all the same, so that the
+      // window does not shift the draws that follow.
+      command.data[2] = $urandom_range(7) == 0 || freeze_window_open;
     end
     return command;
   endfunction
@@ -914,6 +917,39 @@
     expect_seen(model.seen_same_row_reads, "reads of a row written at the same edge");
   endtask
 
+  // Freeze window of the random runs
+  // Place the window by the phase count, in an open phase between the crowded phases' CTRL writes and core resets,
+  // because a random freeze bit meets traffic only by chance.
+  localparam int FREEZE_PHASE = 3;
+  localparam int FREEZE_START = 300;
+  localparam int FREEZE_LENGTH = 600;
+
+  // Write CTRL with the model's current fields and the freeze bit given, once no command is in flight
+  task automatic write_freeze(input logic freeze);
+    while (reg_busy || reg_queue.size() > 0) begin
+      step();
+    end
+    freeze_window_open = freeze;
+    register_write(REG_CTRL, {19'b0, model.throttle_level, 5'b0, freeze, model.base_only, model.alloc_enable});
+  endtask
+
+  // Set the freeze bit, run traffic, and clear the bit
+  task automatic random_freeze_window();
+    longint frozen_edges;
+
+    steps(FREEZE_START);
+    $display("random: freeze window opens at core cycle %0d", cycle);
+    write_freeze(1'b1);
+    check(model.count_freeze, "the freeze window's write left the freeze bit clear");
+    frozen_edges = model.seen_frozen_edges;
+    steps(FREEZE_LENGTH);
+    check(model.count_freeze, "a CTRL write cleared the freeze bit inside the freeze window");
+    check(model.seen_frozen_edges > frozen_edges, "the freeze window dropped no event");
+    $display("random: freeze window dropped events at %0d edges", model.seen_frozen_edges - frozen_edges);
+    write_freeze(1'b0);
+    check(!model.count_freeze, "the freeze window's last write left the freeze bit set");
+  endtask
+
   // Random traffic with redirects, registers and every kind of update
   task automatic test_random();
     int phases;
@@ -922,6 +958,7 @@
     traffic_on = 1'b1;
     for (int phase = 0; phase < phases; phase++) begin
       logic crowded;
+      longint phase_start;
       crowded = phase % 4 == 1 || phase % 4 == 2;
       request_percent = 40 + $urandom_range(60);
       update_percent = 30 + $urandom_range(70);
@@ -956,7 +993,13 @@
       end
       $display("random: phase %0d, requests %0d%%, updates %0d%%, redirects %0d%%", phase, request_percent,
                update_percent, redirect_percent);
-      steps(1500);
+
+      // Keep the phase's length with the freeze window in it
+      phase_start = cycle;
+      if (phase == FREEZE_PHASE) begin
+        random_freeze_window();
+      end
+      steps(1500 - int'(cycle - phase_start));
     end
     settle();
     read_all_registers();
