// Receive latency bench

`timescale 1ns/1ps

module rx_latency_tb;

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] DWELL = 8'h03;
  localparam logic [7:0] SWEEPS = 8'h04;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam logic [31:0] STICKY = 32'h0000_7F00;

  localparam int BUSY = 0;
  localparam int LINK_LOCKED = 2;
  localparam int SLIP = 11;
  localparam int ABORTED = 14;

  localparam real PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int HISTORY = 65536;
  localparam int ACQUISITIONS = 3;

  real    phase = 0.0;
  real    jitter_ps = 0.0;
  int     seed = 1;
  int     measure_cycles = 20000;
  int     errors = 0;

  // Pins
  logic        clk_core = 0;
  logic        reg_clk = 0;
  logic        core_rst_n = 0;
  logic        rx_rst_n = 0;
  logic        rx_clk = 0;
  logic [11:0] rx_data = 0;
  logic        rx_frame = 0;
  logic        rx_clk_pin;
  logic [11:0] rx_data_pin;
  logic        rx_frame_pin;
  logic        tx_clk;
  logic [5:0]  tx_data;
  logic [9:0]  scan_out;
  logic        tap_ready;
  logic        tap_rvalid;
  logic [38:0] tap_rdata;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  lugano_cal dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (10'h0),
    .scan_out   (scan_out),
    .rx_clk     (rx_clk_pin),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data_pin),
    .rx_frame   (rx_frame_pin),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tap_valid  (1'b0),
    .tap_ready  (tap_ready),
    .tap_addr   (11'h0),
    .tap_rvalid (tap_rvalid),
    .tap_rdata  (tap_rdata),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Leave the port's protocol checks to the top-level bench. Icarus reports $isunknown of a concatenation as 1
  // even when every bit is known, so the host's checks would fail here.
  register_host u_register (
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .core_period_ns (PERIOD_NS),
    .watch          (1'b0)
  );

  // Delay the pins by one rx_clk cycle under EXTRA_STAGE, a known bad input for the check
`ifdef EXTRA_STAGE
  always @(rx_clk or rx_data or rx_frame) begin
    rx_clk_pin <= #(PERIOD_NS) rx_clk;
    rx_data_pin <= #(PERIOD_NS) rx_data;
    rx_frame_pin <= #(PERIOD_NS) rx_frame;
  end
`else
  assign rx_clk_pin = rx_clk;
  assign rx_data_pin = rx_data;
  assign rx_frame_pin = rx_frame;
`endif

  task automatic note(string message);
    $display("[%10.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 50) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Core clock, rising at whole nanoseconds
  initial begin
    #(PERIOD_NS);
    forever begin
      clk_core = 1;
      #(PERIOD_NS / 2.0);
      clk_core = 0;
      #(PERIOD_NS / 2.0);
    end
  end

  // Register clock, rising a quarter core period after a core edge
  initial begin
    #(PERIOD_NS / 4.0);
    forever begin
      reg_clk = 1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Receive pins: word n rises nominally at (n + phase) periods, moved by a random jitter of at most jitter_ps.
  // I and A are valid a quarter period either side of the rising edge, Q and B around the falling edge. Each word
  // carries its own number, I the low 11 bits and Q the next 11, so the channelizer input tells which word it is.
  realtime nominal_rise [HISTORY];
  longint  words_sent = 0;
  int      lose_words = 0;

  function automatic real jitter_ns();
    return (jitter_ps == 0.0) ? 0.0 : jitter_ps / 1000.0 * (real'($urandom_range(2000)) / 1000.0 - 1.0);
  endfunction

  task automatic wait_until(realtime target);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  initial begin
    realtime nominal;
    realtime rise;
    realtime fall;
    longint  number;
    bit      lost;
    #(PERIOD_NS / 8.0);
    number = 0;
    forever begin
      nominal = (real'(number) + 2.0 + phase) * PERIOD_NS;
      rise = nominal + jitter_ns();
      lost = (lose_words > 0);
      if (lost) begin
        lose_words--;
      end

      // Present I and A, then the rising edge
      wait_until(rise - PERIOD_NS / 4.0);
      rx_data = {1'b0, number[10:0]};
      rx_frame = (number % 128) == 0;
      wait_until(rise);
      nominal_rise[number % HISTORY] = nominal;
      if (!lost) begin
        rx_clk = 1;
      end

      // Present Q and B, then the falling edge
      fall = nominal + PERIOD_NS / 2.0 + jitter_ns();
      wait_until(fall - PERIOD_NS / 4.0);
      rx_data = {1'b0, number[21:11]};
      rx_frame = (number % 4) == 0;
      wait_until(fall);
      rx_clk = 0;

      number++;
      words_sent = number;
    end
  end

  // Measure every word at the channelizer input. The word sampled in the middle of a core cycle is the one that the
  // channelizer takes at the next rising edge, so that edge is the arrival.
  bit      measuring = 0;
  longint  measured = 0;
  longint  expected_number = -1;
  longint  breaks = 0;
  real     latency_ns = 0.0;
  real     first_latency_ns = 0.0;
  real     lowest_ns = 0.0;
  real     highest_ns = 0.0;
  int      run_cycles = 0;

  always @(negedge clk_core) begin
    logic [25:0] word;
    longint      number;
    longint      newest;
    if (measuring) begin
      run_cycles++;
      if (dut.u_channelizer.in_valid === 1'b1) begin
        word = dut.u_channelizer.in_word;
        newest = words_sent;
        number = (newest & ~longint'(22'h3F_FFFF)) | longint'({word[10:0], word[22:12]});
        if (number > newest) begin
          number -= longint'(1) << 22;
        end
        if (word[24] !== ((number % 4) == 0) || word[25] !== ((number % 128) == 0)) begin
          fail($sformatf("word %0d carries markers %b", number, word[25:24]));
        end
        if (expected_number >= 0 && number != expected_number) begin
          breaks++;
        end
        expected_number = number + 1;
        latency_ns = $realtime + PERIOD_NS / 2.0 - nominal_rise[number % HISTORY];
        if (measured == 0) begin
          first_latency_ns = latency_ns;
          lowest_ns = latency_ns;
          highest_ns = latency_ns;
        end
        lowest_ns = (latency_ns < lowest_ns) ? latency_ns : lowest_ns;
        highest_ns = (latency_ns > highest_ns) ? latency_ns : highest_ns;
        measured++;
      end else if (expected_number >= 0) begin
        breaks++;
        expected_number = -1;
      end
    end
  end

  // Register access
  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          acked;
    u_register.access(1, addr, data, rdata, acked);
    if (!acked) begin
      fail($sformatf("write of %08x to %02x not acknowledged", data, addr));
    end
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    bit acked;
    u_register.access(0, addr, 32'h0, data, acked);
    if (!acked) begin
      fail($sformatf("read of %02x not acknowledged", addr));
    end
  endtask

  task automatic wait_status_bit(int bit_index, logic value, real limit_ns);
    logic [31:0] status;
    realtime     deadline;
    deadline = $realtime + limit_ns;
    forever begin
      reg_read(STATUS, status);
      if (status[bit_index] === value) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("STATUS bit %0d did not become %0d within %0.0f ns", bit_index, value, limit_ns));
        break;
      end
      #(100.0);
    end
  endtask

  // One run: START, measure the words of the measurement at several points, then ABORT
  real acquired_ns [ACQUISITIONS];

  task automatic measure_run(int acquisition, string label);
    logic [31:0] status;
    int          checkpoints [4];
    checkpoints = '{measure_cycles / 8, measure_cycles / 4, measure_cycles / 2, measure_cycles};
    reg_write(STATUS, STICKY);
    reg_write(CONTROL, START);

    // Skip the words that waited in the gated storage since the last run
    repeat (40) @(posedge clk_core);
    measured = 0;
    breaks = 0;
    expected_number = -1;
    run_cycles = 0;
    measuring = 1;
    for (int point = 0; point < 4; point++) begin
      wait (run_cycles >= checkpoints[point]);
      note($sformatf("%s: cycle %0d, word latency %0.3f ns", label, run_cycles, latency_ns));
    end
    measuring = 0;
    reg_read(STATUS, status);
    if (!status[BUSY] || (status & STICKY) != 0) begin
      fail($sformatf("%s: STATUS %08x during the measurement", label, status));
    end
    reg_write(CONTROL, ABORT);
    wait_status_bit(BUSY, 0, 2000.0);
    acquired_ns[acquisition] = first_latency_ns;
    if (measured == 0) begin
      fail($sformatf("%s: no word measured", label));
    end
    if (breaks != 0) begin
      fail($sformatf("%s: %0d breaks in the word sequence", label, breaks));
    end
    if (highest_ns - lowest_ns > 0.0005) begin
      fail($sformatf("%s: latency moved between %0.3f and %0.3f ns within the run", label, lowest_ns, highest_ns));
    end
    $display("LATENCY acquisition=%0d words=%0d min_ns=%0.3f max_ns=%0.3f first_ns=%0.3f label=%s", acquisition,
             measured, lowest_ns, highest_ns, first_latency_ns, label);
  endtask

  initial begin
    real watchdog_us;
    void'($value$plusargs("phase=%f", phase));
    void'($value$plusargs("jitter_ps=%f", jitter_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", measure_cycles));
    void'($urandom(seed));
    watchdog_us = 3.0 * real'(measure_cycles) / 1000.0 * ACQUISITIONS + 50.0;
    note($sformatf("rx_clk %0.4f ns after clk_core, jitter %0.0f ps, %0d cycles a run", phase * PERIOD_NS, jitter_ps,
                   measure_cycles));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog");
        $display("RESULT FAIL");
        $finish;
      end
    join_none

    // Power up, receive side first
    u_register.assert_reset();
    #(100.0);
    @(negedge rx_clk);
    rx_rst_n = 1;
    @(negedge clk_core);
    #(PERIOD_NS / 4.0);
    core_rst_n = 1;
    @(negedge reg_clk);
    u_register.release_reset();
    wait_status_bit(LINK_LOCKED, 1, 2000.0);
    reg_write(DWELL, 1);
    reg_write(SWEEPS, 0);

    // Acquire after power-up
    measure_run(0, "after power-up");

    // Lose one rx_clk cycle between runs: the next START acquires again at the same phase
    lose_words = 1;
    #(200.0);
    wait_status_bit(LINK_LOCKED, 1, 2000.0);
    measure_run(1, "after a lost rx_clk cycle");

    // Receive reset alone between runs
    @(negedge rx_clk);
    #(PERIOD_NS / 4.0);
    rx_rst_n = 0;
    #(17.0 * PERIOD_NS);
    rx_rst_n = 1;
    wait_status_bit(LINK_LOCKED, 1, 2000.0);
    measure_run(2, "after a receive reset");

    // Without jitter the phase alone fixes the latency, so every acquisition must give the same
    if (jitter_ps == 0.0) begin
      for (int i = 1; i < ACQUISITIONS; i++) begin
        if ($rtoi(acquired_ns[i] * 1000.0 + 0.5) != $rtoi(acquired_ns[0] * 1000.0 + 0.5)) begin
          fail($sformatf("acquisition %0d gives %0.3f ns, acquisition 0 gave %0.3f ns", i, acquired_ns[i],
                         acquired_ns[0]));
        end
      end
    end
    $display("RESULT %s errors=%0d", (errors == 0) ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
