// Four-state reset check

`timescale 1ns / 100fs

module four_state_tb;

  localparam real CORE_PERIOD_NS = 0.851;
  localparam real PORT_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int CLEAR_LIMIT_CYCLES = 140;
  localparam int REQUESTS = 24;
  localparam int ACK_LIMIT_CYCLES = 400;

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

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) clk = ~clk;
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

  always @(negedge clk) begin
    if (core_watched) begin
      core_checks++;
      if ($isunknown({req_ready, upd_ready, rsp_valid})) begin
        unknowns++;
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
        $error("four-state: at %0.3f ns reg_ack %b", $realtime, reg_ack);
      end
    end
  end

  // Core reset for its minimum length, or longer by plusarg
  int core_reset_cycles = CORE_RESET_CYCLES;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    repeat (core_reset_cycles) @(posedge clk);
    #(CORE_PERIOD_NS / 4.0);
    rst_n = 1'b1;
    core_watched = 1'b1;
    $display("four-state: rst_n released at %0.3f ns after %0d cycles", $realtime, core_reset_cycles);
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
    foreach (read_value[i]) begin
      unknown_read_bits += $isunknown(read_value[i]);
    end
    if (reg_ack !== 1'b1) begin
      $error("four-state: no reg_ack for the access to 0x%02h", address);
    end
    reg_req = 1'b0;
    $display("four-state: register %s 0x%02h done after %0d port cycles, data %h",
             write ? "write" : "read", address, waited, read_value);
  endtask

  // Traffic after the clear
  int accepted = 0;
  int responses = 0;
  int unknown_data_bits = 0;
  logic [31:0] read_value;

  always @(negedge clk) begin
    if (rsp_valid === 1'b1) begin
      responses++;
      foreach (rsp_taken[i]) begin
        unknown_data_bits += $isunknown(rsp_taken[i]);
      end
      foreach (rsp_conf[i]) begin
        unknown_data_bits += $isunknown(rsp_conf[i]);
      end
    end
  end

  int core_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      core_cycles++;
    end
  end

  initial begin
    wait (rst_n && reg_rst_n);

    // Wait for the clear
    while (req_ready !== 1'b1 && core_cycles < CLEAR_LIMIT_CYCLES) begin
      @(posedge clk);
    end
    if (req_ready !== 1'b1 || upd_ready !== 1'b1) begin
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
        end
        @(negedge clk);
        req_valid = 1'b0;
        upd_valid = 1'b0;
        rdr_valid = 1'b0;
      end
      begin
        register_access(1'b0, 8'h04, '0, read_value);
        register_access(1'b1, 8'h00, 32'h0000_1001, read_value);
        register_access(1'b0, 8'h08, '0, read_value);
      end
    join
    repeat (16) @(posedge clk);

    // Report
    $display("four-state: %0d core and %0d port edges checked, %0d unknown", core_checks, port_checks, unknowns);
    $display("four-state: %0d requests accepted, %0d responses, %0d unknown direction and confidence bits",
             accepted, responses, unknown_data_bits);
    $display("four-state: %0d unknown bits in the register reads", unknown_read_bits);
    if (accepted == 0 || responses == 0) begin
      $error("four-state: no request went through");
    end
    if (unknowns == 0 && accepted > 0 && responses > 0) begin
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
