// Scan flush bench

`timescale 1ns/10ps

module scan_flush_tb;

  localparam int MAX_CYCLES = 16384;

  logic        clk_core = 1'b0;
  logic        rx_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        rx_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;
  logic [11:0] rx_data = '0;
  logic        rx_frame = 1'b0;
  wire         tx_clk;
  wire  [5:0]  tx_data;
  logic        tap_valid = 1'b0;
  wire         tap_ready;
  logic [10:0] tap_addr = '0;
  wire         tap_rvalid;
  wire  [38:0] tap_rdata;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  logic [9:0] stimulus [0:MAX_CYCLES-1];
  int         cycles;
  int         snapshot_first;
  int         snapshot_count;
  int         results;
  string      stimulus_file;
  string      results_file;

  lugano_cal dut (.*);

  `include "flops.svh"

  initial begin
    // Read the run's settings
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("results=%s", results_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("snapshot_first=%d", snapshot_first)
        || !$value$plusargs("snapshot_count=%d", snapshot_count)) begin
      $display("scan_flush_tb: ERROR missing plusargs");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_flush_tb: ERROR cycle count %0d outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    results = $fopen(results_file, "w");
    if (results == 0) begin
      $display("scan_flush_tb: ERROR cannot open %s", results_file);
      $finish;
    end
    $display("scan_flush_tb: shifting %0d cycles of 10 ns, test_mode 1, scan_en 1, resets held high", cycles);

    // Strobe, drive, then pulse every clock once per 10 ns cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(results, "OUT %0d %b\n", cycle, scan_out);
      if (cycle >= snapshot_first && cycle < snapshot_first + snapshot_count) begin
        dump_flops(cycle);
      end
      #1;
      scan_in = stimulus[cycle];
      #1.5;
      clk_core = 1'b1;
      rx_clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk_core = 1'b0;
      rx_clk = 1'b0;
      reg_clk = 1'b0;
      #2.5;
      if (cycle % 500 == 499) begin
        $display("scan_flush_tb: cycle %0d", cycle + 1);
        $fflush();
      end
    end

    $fwrite(results, "DONE %0d\n", cycles);
    $fclose(results);
    $display("scan_flush_tb: done");
    $finish;
  end

endmodule
