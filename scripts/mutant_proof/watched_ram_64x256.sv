// Single-port RAM model of one watched entry

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  // Watched entry, any value, held
  logic [5:0] watched_entry;

  always_ff @(posedge clk) begin
    watched_entry <= watched_entry;
  end

  // Read data of every other entry
  // The proof script cuts this register to a free value at every step, so a read of another entry returns anything.
  logic [255:0] free_data;

  always_ff @(posedge clk) begin
    free_data <= free_data;
  end

  // Write the watched entry, or read into the output register
  logic [255:0] watched;

  always_ff @(posedge clk) begin
    if (ce_in && we_in && addr_in == watched_entry) begin
      watched <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= (addr_in == watched_entry) ? watched : free_data;
    end
  end

endmodule
