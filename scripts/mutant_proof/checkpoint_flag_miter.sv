// Checkpoint flag miter

module checkpoint_flag_miter
  import bpu_pkg::*;
#(
  parameter bit FAULT = 1'b0,
  parameter bit WATCHED_MODELS = 1'b0,
  parameter int TAGGED_TABLES = 11,
  localparam int STATE_BITS = history_state_bits(TAGGED_TABLES)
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

  // Checkpoint write flag of the mutant
  // This is mutant 95 of the draw: append stuck at 1 in the next value of the flag dirty.
  // FAULT holds the flag low instead, so that no checkpoint is written, which must fail the proof.
  logic mutant_dirty;

  always_ff @(posedge clk) begin
    if (dut.core_reset) begin
      mutant_dirty <= 1'b0;
    end else begin
      mutant_dirty <= !FAULT;
    end
  end

  // Checkpoint store of the mutant
  logic mutant_checkpoint_write;
  logic [CHECKPOINT_BITS-1:0] mutant_read_data;

  assign mutant_checkpoint_write = mutant_dirty && !dut.redirect_valid;

  bpu_ckpt_ram u_mutant_ram (
    .clk(clk),
    .enable(dut.u_history.clear_write || dut.redirect_valid || mutant_checkpoint_write),
    .write_enable(dut.u_history.clear_write || mutant_checkpoint_write),
    .address(dut.u_history.checkpoint_address),
    .write_data(dut.u_history.state_word),
    .read_data(mutant_read_data)
  );

  // Watched entry, any value, held
  logic [ID_BITS-1:0] entry;

  always_ff @(posedge clk) begin
    entry <= entry;
  end

  // Watched entry and read data in both designs
  logic [CHECKPOINT_BITS-1:0] original_entry;
  logic [CHECKPOINT_BITS-1:0] mutant_entry;
  logic [CHECKPOINT_BITS-1:0] original_read_data;

  // WATCHED_MODELS selects the one-entry macro models, which keep the bit-level engines small.
  if (WATCHED_MODELS) begin : g_watched
    // Tie the checkpoint stores' one-entry models to the watched entry
    always_comb begin
      assume (dut.u_history.u_ckpt_ram.u_macro_high.watched_entry == entry);
      assume (dut.u_history.u_ckpt_ram.u_macro_low.watched_entry == entry);
      assume (u_mutant_ram.u_macro_high.watched_entry == entry);
      assume (u_mutant_ram.u_macro_low.watched_entry == entry);
    end

    assign original_entry = {dut.u_history.u_ckpt_ram.u_macro_high.watched,
                             dut.u_history.u_ckpt_ram.u_macro_low.watched};
    assign mutant_entry = {u_mutant_ram.u_macro_high.watched, u_mutant_ram.u_macro_low.watched};
  end else begin : g_full
    assign original_entry = {dut.u_history.u_ckpt_ram.u_macro_high.memory[entry],
                             dut.u_history.u_ckpt_ram.u_macro_low.memory[entry]};
    assign mutant_entry = {u_mutant_ram.u_macro_high.memory[entry], u_mutant_ram.u_macro_low.memory[entry]};
  end
  assign original_read_data = dut.u_history.restore_word;

  // Start both designs in one state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (mutant_dirty == dut.u_history.dirty);
      assume (mutant_entry == original_entry);
      assume (mutant_read_data == original_read_data);
    end
  end

  // Stay in functional mode
  // With scan_en high the clock gates pass every edge, and the history advances without an append.
  always_comb begin
    assume (!scan_en);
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

  // Hold the clear's entries at the reset history state, which is all zeros
  always_comb begin
    assert (reset_seen || !cleared);
    if (reset_seen && dut.clear_busy) begin
      assert (dut.u_history.state_word == '0);
      assert (!dut.u_history.dirty);
      assert (!dut.redirect_valid);
      assert (!dut.request_valid);
      if (INDEX_BITS'(entry) < dut.clear_row) begin
        assert (original_entry == '0);
        assert (mutant_entry == '0);
      end
    end
  end

  // Keep the entry equal in both designs once cleared
  always_comb begin
    if (cleared) begin
      assert (mutant_entry == original_entry);
      assert (original_entry[CHECKPOINT_BITS-1:STATE_BITS] == '0);
    end
  end

  // Hold the entry of the current ID at the history state while no write is owed
  always_comb begin
    if (cleared && !dut.clear_busy && !dut.u_history.dirty && dut.u_history.state_id == entry) begin
      assert (original_entry == dut.u_history.state_word);
    end
  end

  // Hold the read data at the entry that a restore will load
  always_comb begin
    if (cleared && dut.u_history.restore_pending && !dut.redirect_valid && dut.redirect_id == entry) begin
      assert (original_read_data == original_entry);
      assert (mutant_read_data == original_read_data);
    end
  end

  // Give both designs the same read data at every restore after that clear
  always_comb begin
    if (cleared && dut.u_history.restore_load && !dut.core_reset && dut.redirect_id == entry) begin
      assert (mutant_read_data == original_read_data);
    end
  end

endmodule
