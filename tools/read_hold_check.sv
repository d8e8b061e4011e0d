// Read-data hold check

module read_hold_check;

  realtime bound_ns = 0.8;
  realtime last_load = -1.0e6;
  realtime closest = 1.0e6;
  int loads = 0;
  int captures = 0;
  int violations = 0;

  initial begin
    void'($value$plusargs("read_hold_bound_ns=%f", bound_ns));
  end

  // Note each load of the holding register, and any other change of it
  always @(posedge wadena_bpu_tb.clk) begin
    if (wadena_bpu_tb.dut.u_regs.execute === 1'b1) begin
      last_load = $realtime;
      loads = loads + 1;
    end
  end

  always @(wadena_bpu_tb.dut.u_regs.read_data_hold) begin
    last_load = $realtime;
  end

  // Judge each capture into reg_rdata against the last load
  always @(posedge wadena_bpu_tb.reg_clk) begin
    if (wadena_bpu_tb.dut.u_regport.finish === 1'b1) begin
      captures = captures + 1;
      if ($realtime - last_load < closest) begin
        closest = $realtime - last_load;
      end
      if ($realtime - last_load < bound_ns) begin
        violations = violations + 1;
        if (violations <= 10) begin
          $error("read-hold: the port captures at %0.3f ns a word loaded %0.3f ns before, within %0.3f ns",
                 $realtime, $realtime - last_load, bound_ns);
        end
      end
    end
  end

  // Fail also when nothing was captured, since then nothing was checked
  final begin
    $display("read-hold: %0d loads, %0d captures, %0d within %0.3f ns of a load, closest %0.3f ns", loads,
             captures, violations, bound_ns, closest);
    if (captures == 0) begin
      $error("read-hold: the port captured no word");
    end
    if (violations == 0 && captures > 0) begin
      $display("READ-HOLD PASS");
    end else begin
      $display("READ-HOLD FAIL");
    end
  end

endmodule
