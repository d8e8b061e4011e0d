// Scan shift simulation

`timescale 1ns / 10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 128;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Functional ports
  wire req_ready;
  wire rsp_valid;
  wire [7:0] rsp_taken;
  wire [15:0] rsp_conf;
  wire [287:0] rsp_token;
  wire upd_ready;
  wire reg_ack;
  wire [31:0] reg_rdata;

  wadena_bpu dut (
    .clk(clk),
    .rst_n(1'b1),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_addr(48'd0),
    .rsp_valid(rsp_valid),
    .rsp_taken(rsp_taken),
    .rsp_conf(rsp_conf),
    .rsp_token(rsp_token),
    .upd_valid(1'b0),
    .upd_ready(upd_ready),
    .upd_addr(48'd0),
    .upd_branch(8'd0),
    .upd_taken(8'd0),
    .upd_mispredict(8'd0),
    .upd_token(288'd0),
    .rdr_valid(1'b0),
    .rdr_id(6'd0),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Find the longest chain
  function automatic int longest();
    int length = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length = CHAIN_LENGTH[i] > length ? CHAIN_LENGTH[i] : length;
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + EXTRA_CYCLES;

  // Shift clocks, both at the shift period
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  // Shift a random pattern into every chain and compare what leaves it
  // The bit taken at edge k leaves the chain after edge k + length - 1, inverted once for
  // each scan flop and inverter on the way.
  bit pattern [CHAINS][CYCLES + 1];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int unsigned seed = 1;

  initial begin
    int failures;
    failures = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan-shift: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      for (int i = 0; i < CHAINS; i++) begin
        pattern[i][edge_count] = 1'($urandom());
        scan_in[i] = pattern[i][edge_count];
      end
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        int taken;
        logic expected;
        taken = edge_count - CHAIN_LENGTH[i] + 1;
        if (taken < 1) begin
          continue;
        end
        expected = pattern[i][taken] ^ CHAIN_INVERTING[i];
        checked[i]++;
        if ($isunknown(scan_out[i])) begin
          unknown[i]++;
        end else if (scan_out[i] !== expected) begin
          wrong[i]++;
        end
      end
      if (edge_count % 100 == 0) begin
        $display("scan-shift: %0d cycles shifted", edge_count);
      end
    end

    // Report each chain
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan-shift: chain %0d on %s, %0d flops, %s, %0d bits checked, %0d wrong, %0d unknown", i,
               CHAIN_ON_PORT_CLOCK[i] ? "reg_clk" : "clk", CHAIN_LENGTH[i],
               CHAIN_INVERTING[i] ? "inverting" : "not inverting", checked[i], wrong[i], unknown[i]);
      if (checked[i] == 0 || wrong[i] != 0 || unknown[i] != 0) begin
        failures++;
        $error("scan-shift: chain %0d does not shift as traced", i);
      end
    end
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
