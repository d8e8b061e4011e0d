// Register file model of one watched row

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  // Watched row, any value, held
  logic [6:0] watched_row;

  always_ff @(posedge rclk) begin
    watched_row <= watched_row;
  end

  // Read data of every other row
  // The proof script cuts this register to a free value at every step, so a read of another row returns anything.
  logic [63:0] free_data;

  always_ff @(posedge rclk) begin
    free_data <= free_data;
  end

  // Read into the output register
  logic [63:0] watched;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (raddr_in == watched_row) ? watched : free_data;
    end
  end

  // Write the masked bits of the watched row
  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == watched_row) begin
      watched <= (watched & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
