// Four-state reset check

`timescale 1ns / 100fs

module four_state_tb;

  localparam int CORE_PERIOD_PS = 851;
  localparam real PORT_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int CLEAR_LIMIT_CYCLES = 140;
  localparam int REQUESTS = 24;
  localparam int ACK_LIMIT_CYCLES = 400;
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_REQUESTS = 8'h08;
  localparam logic [7:0] REG_UPDATES = 8'h0C;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [47:0] req_addr = '0;
  logic upd_valid = 1'b0;
  logic [47:0] upd_addr = '0;
  logic [7:0] upd_branch = '0;
  logic [7:0] upd_taken = '0;
  logic [7:0] upd_mispredict = '0;
  logic [287:0] upd_token = '0;
  logic rdr_valid = 1'b0;
  logic [5:0] rdr_id = '0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire req_ready;
  wire rsp_valid;
  wire [7:0] rsp_taken;
  wire [15:0] rsp_conf;
  wire [287:0] rsp_token;
  wire upd_ready;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  wadena_bpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .rsp_valid(rsp_valid),
    .rsp_taken(rsp_taken),
    .rsp_conf(rsp_conf),
    .rsp_token(rsp_token),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_addr(upd_addr),
    .upd_branch(upd_branch),
    .upd_taken(upd_taken),
    .upd_mispredict(upd_mispredict),
    .upd_token(upd_token),
    .rdr_valid(rdr_valid),
    .rdr_id(rdr_id),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // The port clock starts at a phase drawn from the seed, because the two clocks are asynchronous.
  int unsigned seed = 1;
  real port_phase_ns;
  int core_period_ps = CORE_PERIOD_PS;
  real core_period_ns = CORE_PERIOD_PS / 1000.0;

  initial begin
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    if (core_period_ps <= 0) begin
      $error("four-state: core period of %0d ps", core_period_ps);
      $display("FOUR-STATE FAIL");
      $finish;
    end
    core_period_ns = core_period_ps / 1000.0;
    forever begin
      #(core_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    port_phase_ns = real'($urandom(seed) % 1000) / 1000.0 * PORT_PERIOD_NS;
    #(port_phase_ns);
    forever begin
      #(PORT_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end
  end

  // Unknown control outputs
  // Each domain is watched from the edge at which its reset is released, so only after the
  // reset has acted for its minimum length. Outputs are sampled at the falling edge, away
  // from the cell outputs that change at the rising one.
  bit core_watched = 1'b0;
  bit port_watched = 1'b0;
  int core_checks = 0;
  int port_checks = 0;
  int unknowns = 0;
  int faults = 0;

  always @(negedge clk) begin
    if (core_watched) begin
      core_checks++;
      if ($isunknown({req_ready, upd_ready, rsp_valid})) begin
        unknowns++;
        faults++;
        $error("four-state: at %0.3f ns req_ready %b upd_ready %b rsp_valid %b", $realtime, req_ready,
               upd_ready, rsp_valid);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (port_watched) begin
      port_checks++;
      if ($isunknown(reg_ack)) begin
        unknowns++;
        faults++;
        $error("four-state: at %0.3f ns reg_ack %b", $realtime, reg_ack);
      end
    end
  end

  // Port reset edges
  // The port clock's phase is drawn, so the bench counts the edges that sample reg_rst_n low
  // rather than a fixed time.
  int port_reset_edges = 0;

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      port_reset_edges++;
    end
  end

  // Core reset in the power-up order
  // Keep rst_n low until the fourth reg_clk edge with reg_rst_n low, because the port's request
  // flag powers up unknown and the core would otherwise execute the unknown command. The plusarg
  // +out_of_order_start releases rst_n after its own cycles alone, as the check's bad input.
  int core_reset_cycles = CORE_RESET_CYCLES;
  bit out_of_order_start = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    out_of_order_start = $test$plusargs("out_of_order_start");
    repeat (core_reset_cycles) @(posedge clk);
    if (!out_of_order_start) begin
      wait (port_reset_edges >= PORT_RESET_CYCLES);
      @(posedge clk);
    end
    #(core_period_ns / 4.0);
    rst_n = 1'b1;
    core_watched = 1'b1;
    $display("four-state: rst_n released at %0.3f ns after %0d reg_clk edges with reg_rst_n low%s", $realtime,
             port_reset_edges, out_of_order_start ? ", out of order" : "");
  end

  // Port reset for its minimum length
  initial begin
    @(posedge reg_clk);
    repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
    #(PORT_PERIOD_NS / 4.0);
    reg_rst_n = 1'b1;
    port_watched = 1'b1;
    $display("four-state: reg_rst_n released at %0.3f ns after %0d cycles", $realtime, PORT_RESET_CYCLES);
  end

  // Register access, held until its acknowledge
  int unknown_read_bits = 0;

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_value);
    int waited;
    int unknown_bits;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #(PORT_PERIOD_NS / 4.0);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT_CYCLES);
    read_value = reg_rdata;
    unknown_bits = 0;
    foreach (read_value[i]) begin
      unknown_bits += $isunknown(read_value[i]);
    end
    unknown_read_bits += unknown_bits;
    reg_req = 1'b0;
    $display("four-state: register %s 0x%02h done after %0d port cycles, data %h",
             write ? "write" : "read", address, waited, read_value);
    if (reg_ack !== 1'b1) begin
      faults++;
      $error("four-state: no reg_ack for the access to 0x%02h", address);
    end else if (unknown_bits > 0) begin
      faults++;
      $error("four-state: %0d unknown bits in the data of the access to 0x%02h", unknown_bits, address);
    end
  endtask

  // Traffic after the clear
  int accepted = 0;
  int accepted_updates = 0;
  int responses = 0;
  int unknown_response_bits = 0;
  logic [31:0] read_value;

  always @(negedge clk) begin
    if (rsp_valid === 1'b1) begin
      int unknown_bits;
      responses++;
      unknown_bits = 0;
      foreach (rsp_taken[i]) begin
        unknown_bits += $isunknown(rsp_taken[i]);
      end
      foreach (rsp_conf[i]) begin
        unknown_bits += $isunknown(rsp_conf[i]);
      end
      foreach (rsp_token[i]) begin
        unknown_bits += $isunknown(rsp_token[i]);
      end
      if (unknown_bits > 0) begin
        faults++;
        $error("four-state: at %0.3f ns %0d unknown bits in response %0d", $realtime, unknown_bits, responses);
      end
      unknown_response_bits += unknown_bits;
    end
  end

  int core_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      core_cycles++;
    end
  end

  // Compare a statistics counter with the events that the bench saw accepted
  task automatic check_counter(input logic [7:0] address, input string name, input int expected);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if (value !== 32'(expected)) begin
      faults++;
      $error("four-state: %s reads 0x%08h, expected %0d (0x%08h)", name, value, expected, 32'(expected));
    end else begin
      $display("four-state: %s reads %0d, as accepted", name, expected);
    end
  endtask

  initial begin
    wait (rst_n && reg_rst_n);

    // Wait for the clear
    while (req_ready !== 1'b1 && core_cycles < CLEAR_LIMIT_CYCLES) begin
      @(posedge clk);
    end
    if (req_ready !== 1'b1 || upd_ready !== 1'b1) begin
      faults++;
      $error("four-state: req_ready %b upd_ready %b %0d cycles after rst_n rose", req_ready, upd_ready,
             core_cycles);
    end
    $display("four-state: ready %0d cycles after rst_n rose", core_cycles);

    // Offer requests, updates and one redirect
    fork
      begin
        for (int i = 0; i < REQUESTS; i++) begin
          @(negedge clk);
          req_valid = 1'b1;
          req_addr = {$urandom(), $urandom()} & 48'hffff_ffff_ffe0;
          upd_valid = i % 3 == 0;
          upd_addr = req_addr;
          upd_branch = 8'h81;
          upd_taken = 8'h01;
          upd_mispredict = 8'h80;
          rdr_valid = i == REQUESTS / 2;
          rdr_id = 6'd3;
          accepted += req_ready === 1'b1;
          accepted_updates += upd_valid && upd_ready === 1'b1;
        end
        @(negedge clk);
        req_valid = 1'b0;
        upd_valid = 1'b0;
        rdr_valid = 1'b0;
      end
      begin
        register_access(1'b0, REG_STATUS, '0, read_value);
        register_access(1'b1, REG_CTRL, 32'h0000_1001, read_value);
      end
    join
    repeat (16) @(posedge clk);

    // Read the counters once every event has counted
    check_counter(REG_REQUESTS, "REQUESTS", accepted);
    check_counter(REG_UPDATES, "UPDATES", accepted_updates);
    repeat (16) @(posedge clk);

    // Report
    $display("four-state: %0d core and %0d port edges checked, %0d unknown", core_checks, port_checks, unknowns);
    $display("four-state: %0d requests and %0d updates accepted, %0d responses, %0d unknown response bits",
             accepted, accepted_updates, responses, unknown_response_bits);
    $display("four-state: %0d unknown bits in the register reads", unknown_read_bits);
    if (accepted == 0 || responses != accepted) begin
      faults++;
      $error("four-state: %0d requests accepted and %0d responses", accepted, responses);
    end
    if (faults == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20000.0);
    $error("four-state: watchdog");
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
