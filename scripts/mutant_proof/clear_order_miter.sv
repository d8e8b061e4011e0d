// Clear order miter

module clear_order_miter
  import bpu_pkg::*;
#(
  parameter bit FAULT = 1'b0,
  parameter bit WATCHED_MODELS = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              req_valid,
  input  logic [ADDRESS_BITS-1:0]           req_addr,
  input  logic                              upd_valid,
  input  logic [ADDRESS_BITS-1:0]           upd_addr,
  input  logic [SLOTS-1:0]                  upd_branch,
  input  logic [SLOTS-1:0]                  upd_taken,
  input  logic [SLOTS-1:0]                  upd_mispredict,
  input  logic [TOKEN_BITS-1:0]             upd_token,
  input  logic                              rdr_valid,
  input  logic [ID_BITS-1:0]                rdr_id,
  input  logic                              reg_clk,
  input  logic                              reg_rst_n,
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [REG_ADDRESS_BITS-1:0]       reg_addr,
  input  logic [REG_DATA_BITS-1:0]          reg_wdata,
  input  logic                              scan_en,
  input  logic [15:0]                       scan_in
);

  clock_toggle u_clock_toggle (
    .clk(clk)
  );

  // Original block
  wadena_bpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(),
    .req_addr(req_addr),
    .rsp_valid(),
    .rsp_taken(),
    .rsp_conf(),
    .rsp_token(),
    .upd_valid(upd_valid),
    .upd_ready(),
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
    .reg_ack(),
    .reg_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out()
  );

  // Table 1 write row of the mutant
  // This is mutant 19 of the draw: bit 2 of the clear's row inverted in table 1's row register.
  // FAULT inverts the bit in update writes too, which must fail the proof.
  logic [INDEX_BITS-1:0] mutant_row;

  always_ff @(posedge dut.u_update.g_table_write[0].table_clk) begin
    if (dut.u_update.clearing) begin
      mutant_row <= dut.u_update.clear_write_row ^ INDEX_BITS'(4);
    end else begin
      mutant_row <= dut.u_update.token_index[0] ^ INDEX_BITS'(FAULT ? 4 : 0);
    end
  end

  // Table 1 macros of the mutant
  logic [2*MACRO_BITS-1:0] mutant_read_data;

  bpu_regfile_128x64 u_mutant_low (
    .clk(clk),
    .read_enable(dut.request_valid),
    .read_row(dut.request_index[0]),
    .read_data(mutant_read_data[MACRO_BITS-1:0]),
    .write_enable(dut.table_write_enable[0]),
    .write_row(mutant_row),
    .write_data(dut.g_table[0].u_table.write_data[MACRO_BITS-1:0]),
    .write_mask(dut.g_table[0].u_table.write_mask[MACRO_BITS-1:0])
  );

  bpu_regfile_128x64 u_mutant_high (
    .clk(clk),
    .read_enable(dut.request_valid),
    .read_row(dut.request_index[0]),
    .read_data(mutant_read_data[2*MACRO_BITS-1:MACRO_BITS]),
    .write_enable(dut.table_write_enable[0]),
    .write_row(mutant_row),
    .write_data(dut.g_table[0].u_table.write_data[2*MACRO_BITS-1:MACRO_BITS]),
    .write_mask(dut.g_table[0].u_table.write_mask[2*MACRO_BITS-1:MACRO_BITS])
  );

  // Watched row, any value, held
  logic [INDEX_BITS-1:0] row;

  always_ff @(posedge clk) begin
    row <= row;
  end

  // Watched row in both designs
  logic [MACRO_BITS-1:0] original_low;
  logic [MACRO_BITS-1:0] original_high;
  logic [MACRO_BITS-1:0] mutant_low;
  logic [MACRO_BITS-1:0] mutant_high;

  // WATCHED_MODELS selects the one-row macro models, which keep the bit-level engines small.
  if (WATCHED_MODELS) begin : g_watched
    // Tie table 1's one-row models to the watched row
    always_comb begin
      assume (dut.g_table[0].u_table.u_regfile_low.u_macro.watched_row == row);
      assume (dut.g_table[0].u_table.u_regfile_high.u_macro.watched_row == row);
      assume (u_mutant_low.u_macro.watched_row == row);
      assume (u_mutant_high.u_macro.watched_row == row);
    end

    assign original_low = dut.g_table[0].u_table.u_regfile_low.u_macro.watched;
    assign original_high = dut.g_table[0].u_table.u_regfile_high.u_macro.watched;
    assign mutant_low = u_mutant_low.u_macro.watched;
    assign mutant_high = u_mutant_high.u_macro.watched;
  end else begin : g_full
    assign original_low = dut.g_table[0].u_table.u_regfile_low.u_macro.memory[row];
    assign original_high = dut.g_table[0].u_table.u_regfile_high.u_macro.memory[row];
    assign mutant_low = u_mutant_low.u_macro.memory[row];
    assign mutant_high = u_mutant_high.u_macro.memory[row];
  end

  // Start both designs in one state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (mutant_row == dut.u_update.g_table_write[0].row);
      assume (mutant_low == original_low);
      assume (mutant_high == original_high);
    end
  end

  // Note the first clear that follows a core reset
  logic reset_seen = 1'b0;
  logic cleared = 1'b0;

  always_ff @(posedge clk) begin
    if (dut.core_reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !dut.core_reset && !dut.clear_busy) begin
      cleared <= 1'b1;
    end
  end

  // Mark a pending write of the clear
  logic last_load_clearing;

  always_ff @(posedge dut.u_update.g_table_write[0].table_clk) begin
    last_load_clearing <= dut.u_update.clearing;
  end

  logic clear_write_pending;
  logic original_to_write;
  logic mutant_to_write;

  assign clear_write_pending = dut.u_update.g_table_write[0].write_enable && last_load_clearing;

  // Find whether each design still has to clear the watched row
  assign original_to_write = dut.core_reset
                             || (dut.clear_busy && dut.clear_row != INDEX_BITS'(ROWS - 1) && row > dut.clear_row)
                             || (clear_write_pending && dut.u_update.g_table_write[0].row == row);
  assign mutant_to_write = dut.core_reset
                           || (dut.clear_busy && dut.clear_row != INDEX_BITS'(ROWS - 1)
                               && (row ^ INDEX_BITS'(4)) > dut.clear_row)
                           || (clear_write_pending && mutant_row == row);

  // Allow the rows to differ only where one design has cleared and the other will
  always_comb begin
    assert (reset_seen || !cleared);
    assert (mutant_low[MACRO_BITS-1] == original_low[MACRO_BITS-1]);
    assert (mutant_high[MACRO_BITS-1] == original_high[MACRO_BITS-1]);
    if (reset_seen) begin
      assert (mutant_low == original_low
              || (original_to_write && mutant_to_write)
              || (original_to_write && mutant_low[MACRO_BITS-2:0] == '0)
              || (mutant_to_write && original_low[MACRO_BITS-2:0] == '0));
      assert (mutant_high == original_high
              || (original_to_write && mutant_to_write)
              || (original_to_write && mutant_high[MACRO_BITS-2:0] == '0)
              || (mutant_to_write && original_high[MACRO_BITS-2:0] == '0));
    end
    if (reset_seen && !dut.core_reset && !dut.clear_busy && !clear_write_pending) begin
      assert (mutant_low == original_low);
      assert (mutant_high == original_high);
    end
  end

  // Hold the watched row equal in both designs at every read after that clear
  always_comb begin
    if (cleared && dut.request_valid) begin
      assert (mutant_low == original_low);
      assert (mutant_high == original_high);
    end
  end

endmodule
