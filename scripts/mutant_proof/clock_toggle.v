// Clock toggle assumption

module clock_toggle (
  input wire clk
);

  reg previous;
  reg started = 1'b0;

  // Keep the clock toggling at every solver step
  always @($global_clock) begin
    previous <= clk;
    started <= 1'b1;
  end

  always @* begin
    if (started) begin
      assume (clk != previous);
    end
  end

endmodule
