--- a/tb/wadena_bpu_tb.sv
+++ b/tb/wadena_bpu_tb.sv
@@ -252,6 +252,28 @@
     end
   end
 
+  // Count the design's own acknowledges and keep its last word, for checks made at the port
+  int dut_acks = 0;
+  logic [31:0] dut_ack_rdata = '0;
+
+  always @(negedge reg_clk) begin
+    if (port_judge && dut_reg_ack === 1'b1) begin
+      dut_acks = dut_acks + 1;
+      dut_ack_rdata = dut_reg_rdata;
+    end
+  end
+
+  // Note the reg_clk edge at which the port last took a command
+  realtime take_time = 0.0;
+  int takes_seen = 0;
+
+  always @(negedge reg_clk) begin
+    if (model.port_takes != takes_seen) begin
+      takes_seen = model.port_takes;
+      take_time = $realtime - 5.0;
+    end
+  end
+
   // Traffic state
 
   // Random core traffic
@@ -279,6 +301,7 @@
   logic responses_blocked = 1'b0;
   longint reset_assert_edge = 0;
   response_t response_of_seq [int];
+  token_t dut_token_of_seq [int];
 
   // Sequence numbers of the last accepted requests, for redirects
   logic [15:0] recent_seq [64];
@@ -477,6 +500,9 @@
       end
       response_of_seq[int'(token_seq(exp_rsp_token, T))] = response;
     end
+    if (dut_rsp_valid === 1'b1 && core_judge && !responses_blocked) begin
+      dut_token_of_seq[int'(token_seq(dut_rsp_token, T))] = dut_rsp_token;
+    end
   endtask
 
   function automatic logic [ADDRESS_BITS-1:0] pick_address();
@@ -616,6 +642,7 @@
     responses_blocked = 1'b1;
     reset_assert_edge = model.core_edges;
     response_of_seq.delete();
+    dut_token_of_seq.delete();
   endtask
 
   // Hold rst_n low for a number of clk cycles, from the current negedge
@@ -748,6 +775,23 @@
     check(model.redirect_taken_now, "redirect not taken");
   endtask
 
+  // Read a register, and return the word that the design put on reg_rdata
+  task automatic port_read(input logic [7:0] address, output logic [31:0] rdata);
+    logic [31:0] value;
+    int acks;
+    acks = dut_acks;
+    register_read(address, value);
+    check(dut_acks == acks + 1, $sformatf("the design acknowledged one read of %02h %0d times", address,
+                                          dut_acks - acks));
+    rdata = dut_ack_rdata;
+  endtask
+
+  // Token that the design returned for a sequence number
+  task automatic port_token(input logic [15:0] seq, output token_t token);
+    check(dut_token_of_seq.exists(int'(seq)), $sformatf("no response at the port for sequence number %0d", seq));
+    token = dut_token_of_seq[int'(seq)];
+  endtask
+
   // Token of the first request after the clear, from the cleared tables and the reset history state
   function automatic token_t cleared_token(input logic [ADDRESS_BITS-1:0] address);
     token_t token;
@@ -2271,7 +2315,196 @@
     end
   endtask
 
+  // Distance of next_seq past a sequence number, modulo the number space
+  function automatic int seq_distance(input logic [15:0] from);
+    return int'((32'(model.next_seq) - 32'(from)) & ((32'h1 << SEQ_WIDTH) - 1));
+  endfunction
+
+  // Move next_seq a distance past a sequence number without an allocation. Redirects that name the newest request
+  // add 64 each, and requests of a quiet block cover the rest, at least the tail given.
+  task automatic walk_sequence(input block_t block, input logic [15:0] from, input int distance, input int tail);
+    logic [15:0] seq;
+    int walked;
+    int redirects;
+    int requests;
+    longint allocations;
+
+    allocations = model.seen_allocations;
+    redirects = 0;
+    requests = 1;
+    request(address_of(block, 5'd0), seq);
+    walked = seq_distance(from);
+    while (walked + 64 + tail <= distance) begin
+      redirect(seq[5:0]);
+      check(seq_distance(from) == walked + 64, "a redirect to the newest request did not add 64");
+      walked = walked + 64;
+      redirects = redirects + 1;
+    end
+    while (walked < distance) begin
+      request(address_of(block, 5'($urandom_range(31))), seq);
+      check(seq_distance(from) == walked + 1, "a request did not add one");
+      walked = walked + 1;
+      requests = requests + 1;
+    end
+    check(model.seen_allocations == allocations, "an allocation was made during the walk");
+    $display("directed: next_seq %0d past %0d after %0d redirects and %0d requests", walked, from, redirects,
+             requests);
+  endtask
+
+  // Allocation records at the end of the sequence number distance
+  task automatic case_record_retirement();
+    localparam int HALF = 1 << (SEQ_WIDTH - 1);
+    block_t block;
+    block_t walker;
+    block_t blocks [WAYS+1];
+    logic [ADDRESS_BITS-1:0] address;
+    response_t response;
+    response_t stale;
+    response_t stale_first;
+    response_t winner;
+    token_t token;
+    provider_t provider;
+    logic [15:0] visible;
+    logic [31:0] drops_before;
+    logic [31:0] value;
+    longint allocations;
+    longint retired;
+    logic kept;
+    int salt;
+
+    $display("directed: count write %0d sequence numbers after an allocation", HALF + 100);
+    core_reset(4);
+    wait_clear();
+    register_write(REG_CTRL, 32'h0000_1f01);
+    block = quiet_block(block_t'({$urandom, $urandom}));
+    walker = quiet_block(block_t'({$urandom, $urandom}));
+    address = address_of(block, 5'd0);
+
+    // Allocate slot 4 in table 1, way 0, and take its Y
+    predict(address, response);
+    check(provider_of(response.token, 4).table_number == 0 && candidate_of(response.token, 2).table_number == 1 &&
+          candidate_of(response.token, 2).way == 0, "slot 4 has no base provider with table 1, way 0 as candidate");
+    allocations = model.seen_allocations;
+    update(response, 8'h10, 8'h10, 8'h10);
+    check(model.seen_allocations == allocations + 1 && model.last_allocation.table_number == 1 &&
+          model.last_allocation.way == 0 && model.last_allocation_slot == 4, "slot 4 not allocated in table 1, way 0");
+    step();
+    visible = model.next_seq;
+
+    // Walk past half the number space, then update the new way at once
+    retired = model.seen_retired_records;
+    walk_sequence(walker, visible, HALF + 100, 200);
+    check(model.seen_retired_records > retired, "the model retired no allocation record during the walk");
+    port_read(REG_DROPS, drops_before);
+    predict(address, response);
+    port_token(token_seq(response.token, T), token);
+    provider = provider_of(token, 4);
+    check(provider.table_number == 1 && provider.way == 0 && provider.taken == 1 && provider.not_taken == 0,
+          $sformatf("slot 4 provider is table %0d, way %0d, t = %0d, n = %0d, expected table 1, way 0, t = 1, n = 0",
+                    provider.table_number, provider.way, provider.taken, provider.not_taken));
+    update(response, 8'h10, 8'h10, 8'h00);
+    port_read(REG_DROPS, value);
+    predict(address, response);
+    port_token(token_seq(response.token, T), token);
+    provider = provider_of(token, 4);
+    check(provider.table_number == 1 && provider.way == 0 && provider.taken == 2 && provider.not_taken == 0 &&
+          value == drops_before,
+          $sformatf("count write %0d after the allocation: slot 4 has t = %0d, n = %0d and DROPS went %0d to %0d, %s",
+                    HALF + 100, provider.taken, provider.not_taken, drops_before, value,
+                    "expected t = 2, n = 0 and DROPS unchanged"));
+
+    // Stale tokens at the end of the distance, with a redirect at the edge after the allocation, which Y leaves out
+    $display("directed: stale tokens with next_seq %0d and %0d past the allocation's Y", HALF - 1, HALF);
+    core_reset(4);
+    wait_clear();
+    register_write(REG_CTRL, 32'h0000_1f01);
+    blocks[0] = quiet_block(block_t'({$urandom, $urandom}));
+    salt = 1;
+    for (int i = 1; i <= WAYS; i++) begin
+      logic distinct;
+      do begin
+        blocks[i] = same_index_block(blocks[0], salt);
+        salt = salt + 1;
+        distinct = 1'b1;
+        for (int j = 0; j < i; j++) begin
+          if (tag_hash(blocks[i], '0, '0) == tag_hash(blocks[j], '0, '0)) begin
+            distinct = 1'b0;
+          end
+        end
+      end while (!distinct);
+    end
+
+    // Fill the row, weaken way 0, and predict the new block before two tokens of the old one
+    for (int i = 0; i < WAYS; i++) begin
+      predict(address_of(blocks[i], 5'd0), response);
+      check(candidate_of(response.token, 0).way == 3'(i), "fill does not take the next empty way");
+      update(response, 8'b0000_0001, 8'b0000_0001, 8'b0000_0001);
+      cool_down(response, 4);
+    end
+    predict(address_of(blocks[0], 5'd0), response);
+    update(response, 8'b0000_0001, 8'b0000_0000, 8'b0);
+    steps(1);
+    predict(address_of(blocks[WAYS], 5'd0), winner);
+    check(candidate_of(winner.token, 0).table_number == 1 && candidate_of(winner.token, 0).way == 0,
+          "weak way is not the victim");
+    predict(address_of(blocks[0], 5'd0), stale_first);
+    predict(address_of(blocks[0], 5'd0), stale);
+    provider = provider_of(stale.token, 0);
+    check(provider.table_number == 1 && provider.way == 0 && provider.taken == 1 && provider.not_taken == 1,
+          "weak way not provided");
+
+    // Give the way to the new block, with a redirect at the next edge that moves next_seq by 64
+    allocations = model.seen_allocations;
+    update(winner, 8'b0000_0001, 8'b0000_0001, 8'b0000_0001);
+    check(model.seen_allocations == allocations + 1 && model.last_allocation.way == 0,
+          "new block not allocated in way 0");
+    visible = model.next_seq;
+    redirect(6'(token_seq(stale.token, T)));
+    kept = 1'b0;
+    for (int i = 0; i < RECENT_ALLOCATIONS; i++) begin
+      if (model.records[i].valid && model.records[i].table_number == 1 && model.records[i].way == 0 &&
+          model.records[i].visible_seq == visible) begin
+        kept = 1'b1;
+      end
+    end
+    check(kept && seq_distance(visible) == 64, "the model's record does not hold Y from before the redirect");
+
+    // The record still stands while next_seq is less than half the space past Y, and drops the newer token
+    walk_sequence(walker, visible, HALF - 1, 200);
+    port_read(REG_DROPS, drops_before);
+    update(stale, 8'b0000_0001, 8'b0000_0001, 8'b0);
+    port_read(REG_DROPS, value);
+    predict(address_of(blocks[WAYS], 5'd0), response);
+    port_token(token_seq(response.token, T), token);
+    provider = provider_of(token, 0);
+    check(provider.table_number == 1 && provider.way == 0 && provider.taken == 1 && provider.not_taken == 0 &&
+          value == drops_before + 1,
+          $sformatf("stale count write %0d old: slot 0 has t = %0d, n = %0d and DROPS went %0d to %0d, %s", HALF,
+                    provider.taken, provider.not_taken, drops_before, value, "expected t = 1, n = 0 and one drop"));
+
+    // The prediction took next_seq to half the space past Y, so the record is gone and the older token writes
+    check(seq_distance(visible) == HALF, "next_seq is not half the space past Y");
+    drops_before = value;
+    update(stale_first, 8'b0000_0001, 8'b0000_0001, 8'b0);
+    port_read(REG_DROPS, value);
+    predict(address_of(blocks[WAYS], 5'd0), response);
+    port_token(token_seq(response.token, T), token);
+    provider = provider_of(token, 0);
+    check(provider.table_number == 1 && provider.way == 0 && provider.taken == 2 && provider.not_taken == 1 &&
+          value == drops_before,
+          $sformatf("count write after the retirement: slot 0 has t = %0d, n = %0d and DROPS went %0d to %0d, %s",
+                    provider.taken, provider.not_taken, drops_before, value, "expected t = 2, n = 1 and no drop"));
+  endtask
+
+  // The record case alone, for the bench at other table counts
+  task automatic test_record_retirement();
+    case_record_retirement();
+    steps(8);
+    read_all_registers();
+  endtask
+
   task automatic test_directed();
+    case_record_retirement();
     case_fill_tables(block_at_index(block_t'({$urandom, $urandom}), 7'h55), 1'b0);
     $display("directed: neighbouring ranks in neighbouring tables, in the filled row");
     for (int slot = 0; slot < SLOTS; slot++) begin
@@ -2651,6 +2884,184 @@
     expect_seen(model.seen_frozen_edges, "edges with events dropped by the freeze");
   endtask
 
+  // Core reset during a register transfer
+
+  localparam int READ_RESET_EARLY = 4;
+  localparam int READ_RESET_FINE = 16;
+
+  int reset_commands_before = 0;
+  int reset_commands_after = 0;
+
+  // Wait until both sides of the port are idle, so that the port takes the next command at the first reg_clk edge
+  // after the host raises it
+  task automatic wait_port_idle();
+    int waited;
+    waited = 0;
+    while (reg_busy || reg_queue.size() > 0 || model.request_flag || model.reg_ack || model.ack_flag ||
+           model.ack_sync_one || model.ack_sync_two) begin
+      step();
+      waited = waited + 1;
+      if (waited > WAIT_LIMIT) begin
+        finish_fail("watchdog: the register port did not return to idle");
+      end
+    end
+  endtask
+
+  // CTRL word other than the reset value
+  function automatic logic [31:0] ctrl_word();
+    logic [31:0] word;
+    word = {19'b0, 5'($urandom), 6'b0, 1'b0, 1'($urandom)};
+    if (word == 32'h0000_1001) begin
+      word[0] = 1'b0;
+    end
+    return word;
+  endfunction
+
+  // Run one command with a core reset that falls a number of clk cycles after the port takes it, or before the take
+  // when negative. reg_ack must come once, with the word that the core read before the reset when it executed the
+  // command before the reset, and with the word read after it otherwise.
+  task automatic command_under_reset(input reg_command_t command, input int offset, input int length,
+                                     input logic [31:0] reset_word, output logic executed_first);
+    int raised;
+    int takes;
+    int executions;
+    int acks;
+    int lead;
+    int placed;
+    int waited;
+    realtime expected_take;
+    realtime fall_time;
+    logic [31:0] word;
+    logic [31:0] expected;
+
+    wait_port_idle();
+    raised = reg_raised;
+    takes = model.port_takes;
+    executions = model.executions;
+    acks = dut_acks;
+    reg_queue.push_back(command);
+    while (reg_raised == raised) begin
+      step();
+    end
+
+    // Count the cycles to the port's next rising edge, at which it takes the command
+    expected_take = last_reg_clk_edge + 5.0;
+    lead = int'($floor((expected_take - $realtime) / period_ns)) + 1;
+    check(lead + offset >= 0, "the reset cannot fall that early before the take");
+    steps(lead + offset);
+    fall_time = $realtime;
+    core_reset(length);
+    traffic_on = 1'b0;
+    waited = 0;
+    while (reg_busy) begin
+      step();
+      waited = waited + 1;
+      if (waited > WAIT_LIMIT) begin
+        finish_fail("watchdog: no reg_ack after the core reset");
+      end
+    end
+
+    // Check where the reset fell
+    placed = int'($floor((fall_time - take_time) / period_ns));
+    check(model.port_takes == takes + 1 && take_time > expected_take - 0.01 && take_time < expected_take + 0.01,
+          "the port did not take the command at the first reg_clk edge");
+    check(placed == offset, $sformatf("the reset fell %0d cycles from the take, expected %0d", placed, offset));
+
+    // Check one execution and the word at the port
+    check(model.executions == executions + 1, $sformatf("the core executed the command %0d times",
+                                                       model.executions - executions));
+    executed_first = model.execute_edge < model.reset_edge;
+    word = model.hold_rdata;
+    if (!command.write && executed_first) begin
+      check(word != reset_word, $sformatf("%02h read %08h before the reset, its reset value", command.address,
+                                          word));
+    end
+    if (!command.write && !executed_first) begin
+      check(word == reset_word, $sformatf("%02h read %08h after the reset, expected %08h", command.address, word,
+                                          reset_word));
+    end
+    expected = command.write ? 32'h0 : word;
+    check(dut_acks == acks + 1, $sformatf("reg_ack came %0d times for one command", dut_acks - acks));
+    check(dut_ack_rdata == expected, $sformatf("reg_rdata %08h for %02h, expected %08h, the word read %s the reset",
+                                               dut_ack_rdata, command.address, expected,
+                                               executed_first ? "before" : "after"));
+    if (executed_first) begin
+      reset_commands_before = reset_commands_before + 1;
+    end else begin
+      reset_commands_after = reset_commands_after + 1;
+    end
+  endtask
+
+  // Read REQUESTS while requests count, or CTRL after a write of another value than its reset value. Each round
+  // starts after the last one's clear, with both sides of the port idle.
+  task automatic read_reset_round(input logic [7:0] address, input int offset, input int length);
+    reg_command_t command;
+    logic executed_first;
+
+    wait_clear();
+    if (address == REG_CTRL) begin
+      register_write(REG_CTRL, ctrl_word());
+    end else begin
+      request_percent = 100;
+      update_percent = 40;
+      redirect_percent = 2;
+      traffic_on = 1'b1;
+      steps(4);
+    end
+    command.write = 1'b0;
+    command.address = address;
+    command.data = $urandom;
+    command_under_reset(command, offset, length, (address == REG_CTRL) ? 32'h0000_1001 : 32'h0, executed_first);
+  endtask
+
+  // Write CTRL under the reset, which clears the write when the core executed it first
+  task automatic write_reset_round(input int offset, input int length);
+    reg_command_t command;
+    logic executed_first;
+    logic [31:0] value;
+
+    wait_clear();
+    command.write = 1'b1;
+    command.address = REG_CTRL;
+    command.data = ctrl_word();
+    command_under_reset(command, offset, length, 32'h0, executed_first);
+    port_read(REG_CTRL, value);
+    check(value == (executed_first ? 32'h0000_1001 : command.data),
+          $sformatf("CTRL reads %08h after a write of %08h %s the reset", value, command.data,
+                    executed_first ? "before" : "after"));
+  endtask
+
+  // Core reset during a register read, at every clk offset from the port's take up to three reg_clk periods after
+  // it and a few before. The reset lengths run from 4 cycles to three reg_clk periods, in steps of one up to
+  // READ_RESET_FINE cycles and of two above.
+  task automatic test_register_read_reset();
+    int last;
+    int ack_difference;
+
+    last = int'($ceil(30.0 / period_ns));
+    ack_difference = dut_acks - reg_done;
+    for (int length = 4; length <= last; length = (length < READ_RESET_FINE || length + 2 > last) ? length + 1 :
+                                                  length + 2) begin
+      $display("register read reset: %0d-cycle reset, %0d cycles after the take to %0d before", length, last,
+               READ_RESET_EARLY);
+      for (int offset = last; offset >= -READ_RESET_EARLY; offset--) begin
+        read_reset_round(((length + offset) % 2 == 0) ? REG_REQUESTS : REG_CTRL, offset, length);
+        check(dut_acks - reg_done == ack_difference, "reg_ack at the port without a command");
+      end
+    end
+
+    $display("register read reset: CTRL writes");
+    for (int offset = -READ_RESET_EARLY; offset <= last; offset++) begin
+      write_reset_round(offset, 4);
+      write_reset_round(offset, last);
+    end
+    settle();
+    read_all_registers();
+    check(dut_acks - reg_done == ack_difference, "reg_ack at the port without a command");
+    expect_seen(reset_commands_before, "commands executed before the reset");
+    expect_seen(reset_commands_after, "commands executed after the reset");
+  endtask
+
   // Run
 
   initial begin
@@ -2688,6 +3099,8 @@
       "register_core_reset": test_register_core_reset();
       "directed": test_directed();
       "count_freeze": test_count_freeze();
+      "register_read_reset": test_register_read_reset();
+      "record_retirement": test_record_retirement();
       default: finish_fail($sformatf("unknown test %s", test_name));
     endcase
 
