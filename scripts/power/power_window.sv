// Power window around the testbench

module power_window;

  lugano_cal_tb bench ();

  real from_ns = -1.0;
  real to_ns = -1.0;
  real margin_ns = 0.0;
  string saif_file = "activity.saif";

  // Count toggles from the window's start until the run stops
  // The simulator's SAIF writer counts from $dumpvars to the end of the run and ignores $dumpoff, so
  // the window closes with $finish. A margin lets the testbench finish on its own at the window's end.
  initial begin
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
    void'($value$plusargs("power_margin_ns=%f", margin_ns));
    void'($value$plusargs("power_saif=%s", saif_file));
    if (from_ns < 0.0 || to_ns <= from_ns) begin
      $display("POWER WINDOW INVALID %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
    #(from_ns);
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
    $display("POWER WINDOW OPEN %0.3f", $realtime);
    #(to_ns - from_ns + margin_ns);
    $display("POWER WINDOW CLOSE %0.3f", $realtime);
    $finish;
  end

endmodule
