// Lugano-CAL top-level testbench

module lugano_cal_tb;

  // Register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] DWELL = 8'h03;
  localparam logic [7:0] SWEEPS = 8'h04;
  localparam logic [7:0] FLOOR = 8'h05;
  localparam logic [7:0] UPDATE_CYCLES = 8'h06;
  localparam logic [7:0] PROGRESS = 8'h07;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  localparam int BUSY = 0;
  localparam int SOLVING = 1;
  localparam int LINK_LOCKED = 2;
  localparam int DONE = 8;
  localparam int START_IGNORED = 9;
  localparam int OVERFLOW = 10;
  localparam int SLIP = 11;
  localparam int WEAK_PAIR = 12;
  localparam int UNCONNECTED = 13;
  localparam int ABORTED = 14;
  localparam logic [31:0] STICKY = 32'h0000_7F00;

  // Case image layout, one 64-bit word a line
  localparam int CASE_WORDS = 'h2810;
  localparam int RX_BASE = 'h10;
  localparam int TAP_BASE = 'h2010;
  localparam logic [63:0] CASE_MAGIC = 64'h4C43_CA5E;
  localparam int RX_WORDS = 8192;
  localparam int TAPS = 2048;

  localparam real REG_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RX_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  // Bins whose taps a partial run checks exactly
  localparam int CHECKED_BINS = 2;

  real   period_ns = 1.0;
  real   rx_phase = 0.3;
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  real   poll_ns = 1000.0;
  string step_label = "";
  bit    link_must_hold = 1;

  // Clocks and pins
  logic        clk_core = 0;
  logic        reg_clk = 0;
  logic        core_rst_n = 0;
  logic        rx_rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic        rx_clk;
  logic [11:0] rx_data;
  logic        rx_frame;
  logic        tx_clk;
  logic [5:0]  tx_data;
  logic        tap_valid;
  logic        tap_ready;
  logic [10:0] tap_addr;
  logic        tap_rvalid;
  logic [38:0] tap_rdata;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        watch = 0;
  real         reg_stretch_ns = 0.0;

  // Case data
  logic [63:0] case_image [CASE_WORDS];
  logic [23:0] run_words [RX_WORDS];
  logic [38:0] case_taps [TAPS];
  logic [38:0] table_taps [TAPS];
  logic [38:0] tap_new [TAPS];
  logic [38:0] tap_old [TAPS];
  bit          table_known = 0;
  string       case_name = "";
  int          case_dwell = 1;
  int          case_sweeps = 0;
  int          case_floor = 16;
  logic [31:0] case_status = 0;

  // Run bookkeeping
  int          round_trip = 40;
  int          run_dwell = 1;
  int          run_sweeps = 0;
  realtime     start_edge_time = 0;
  real         start_latency_ns = -1.0;
  int          runs_completed = 0;

  lugano_cal dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .rx_frame   (rx_frame),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tap_valid  (tap_valid),
    .tap_ready  (tap_ready),
    .tap_addr   (tap_addr),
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

  front_end_die u_die (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .rx_clk     (rx_clk),
    .rx_data    (rx_data),
    .rx_frame   (rx_frame),
    .words      (run_words),
    .period_ns  (period_ns),
    .rx_phase   (rx_phase),
    .watch      (watch)
  );

  tap_host u_tap (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .tap_ready  (tap_ready),
    .tap_rvalid (tap_rvalid),
    .tap_rdata  (tap_rdata),
    .tap_valid  (tap_valid),
    .tap_addr   (tap_addr),
    .expected   (tap_new),
    .previous   (tap_old),
    .period_ns  (period_ns),
    .test_mode  (test_mode),
    .watch      (watch)
  );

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
    .core_period_ns (period_ns),
    .watch          (watch)
  );

  // Core clock; rising edges at (k + 1/2) periods
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Register clock, a quarter period ahead of the core's rising edges; a stretch lengthens one high phase
  initial begin
    #(period_ns / 4.0);
    forever begin
      reg_clk = 1;
      #(REG_PERIOD_NS / 2.0 + reg_stretch_ns);
      reg_stretch_ns = 0.0;
      reg_clk = 0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Reporting
  function automatic int total_errors();
    return errors + u_die.errors + u_tap.errors + u_register.errors;
  endfunction

  task automatic note(string message);
    $display("[%10.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 100) begin
      $display("ERROR %0t bench: %s", $time, message);
    end
  endtask

  task automatic finish_bench();
    note($sformatf("%0d runs checked, %0d register accesses, %0d tap responses, longest register latency %0d, longest tap refusal %0d",
                   runs_completed, u_register.accesses, u_tap.responses, u_register.longest_latency, u_tap.longest_refusal));
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      note($sformatf("last step: %s", step_label));
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  endtask

  // Stop soon after the first error, so that a broken design costs little time
  initial begin
    if ($test$plusargs("keep_going")) begin
      wait (0);
    end
    forever begin
      #(2000.0);
      if (total_errors() > 0) begin
        #(2000.0);
        finish_bench();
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

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data, output bit acked);
    u_register.access(0, addr, 32'h0, data, acked);
    if (!acked) begin
      fail($sformatf("read of %02x not acknowledged", addr));
    end
  endtask

  // Compare a register with a value; a read that was not acknowledged has been reported already
  task automatic expect_register(logic [7:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    bit          acked;
    reg_read(addr, data, acked);
    if (acked && (data & mask) !== value) begin
      fail($sformatf("%s: register %02x reads %08x, expected %08x under mask %08x", what, addr, data, value, mask));
    end
  endtask

  task automatic clear_status();
    reg_write(STATUS, STICKY);
  endtask

  // Case files
  task automatic load_case(string name);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_image[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_image);
    if (case_image[0] !== CASE_MAGIC) begin
      fail($sformatf("case file tests/cases/%s.hex missing or not a case", name));
      finish_bench();
    end
    case_name = name;
    case_dwell = int'(case_image[1]);
    case_sweeps = int'(case_image[2]);
    case_floor = int'(case_image[3]);
    case_status = case_image[4][31:0];
    for (int i = 0; i < RX_WORDS; i++) begin
      run_words[i] = case_image[RX_BASE + i][23:0];
    end
    for (int i = 0; i < TAPS; i++) begin
      case_taps[i] = case_image[TAP_BASE + i][38:0];
    end
    note($sformatf("case %s: DWELL %0d, SWEEPS %0d, FLOOR %0d, status %04x", name, case_dwell, case_sweeps,
                   case_floor, case_status));
  endtask

  task automatic program_case();
    reg_write(DWELL, case_dwell);
    reg_write(SWEEPS, case_sweeps);
    reg_write(FLOOR, case_floor);
    expect_register(DWELL, 32'hFFFF_FFFF, case_dwell, "DWELL read back");
    expect_register(SWEEPS, 32'hFFFF_FFFF, case_sweeps, "SWEEPS read back");
    expect_register(FLOOR, 32'hFFFF_FFFF, case_floor, "FLOOR read back");
  endtask

  // Tap checker references: the table as known, and what the running solve writes
  task automatic taps_during_run();
    for (int i = 0; i < TAPS; i++) begin
      tap_old[i] = table_taps[i];
      tap_new[i] = case_taps[i];
    end
    u_tap.check_data = table_known;
    u_tap.allow_previous = 1;
  endtask

  task automatic taps_exact(bit from_case);
    for (int i = 0; i < TAPS; i++) begin
      tap_new[i] = from_case ? case_taps[i] : table_taps[i];
      tap_old[i] = tap_new[i];
    end
    u_tap.check_data = from_case || table_known;
    u_tap.allow_previous = 0;
  endtask

  task automatic table_from_case();
    for (int i = 0; i < TAPS; i++) begin
      table_taps[i] = case_taps[i];
    end
    table_known = 1;
  endtask

  task automatic check_table();
    taps_exact(1);
    note($sformatf("reading the tap table of case %s", case_name));
    u_tap.read_table();
    table_from_case();
  endtask

  // Wait for a pilot start, with a limit
  task automatic wait_die_streams(int count, real limit_ns, output bit ok);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (u_die.streams < count && $realtime < deadline) begin
      #(20.0 * period_ns);
    end
    ok = (u_die.streams >= count);
  endtask

  task automatic wait_headers(int headers);
    realtime deadline;
    deadline = $realtime + real'(headers + 2) * real'(run_dwell + 2) * 128.0 * period_ns + 5000.0;
    while (u_die.stream_headers < headers && u_die.streaming && $realtime < deadline) begin
      #(20.0 * period_ns);
    end
    if (u_die.stream_headers < headers) begin
      fail($sformatf("pilot did not reach element %0d", headers - 1));
    end
  endtask

  task automatic wait_status_bit(int bit_index, logic value, real limit_ns);
    logic [31:0] status;
    realtime     deadline;
    bit          acked;
    deadline = $realtime + limit_ns;
    forever begin
      reg_read(STATUS, status, acked);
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

  // Register accesses whose sampling edge lands on a chosen core cycle
  //   index = ceil((edge + offset - reference) / period), and the access is sampled where index mod modulus = target
  task automatic steer_register_edge(realtime reference, real offset_ns, int modulus, int target, realtime earliest);
    realtime edge_time;
    longint  index;
    int      distance;
    forever begin
      @(negedge reg_clk);
      #(1.0);
      edge_time = $realtime - 1.0 + 1.5 * REG_PERIOD_NS;
      if (edge_time < earliest) begin
        continue;
      end
      index = longint'($ceil((edge_time + offset_ns - reference) / period_ns - 0.001));
      distance = int'((((longint'(target) - index) % modulus) + modulus) % modulus);
      if (real'(distance) * period_ns < REG_PERIOD_NS - 0.01) begin
        reg_stretch_ns = real'(distance) * period_ns;
        break;
      end
    end
  endtask

  // Delay from a rising edge of clk_core to the next rising edge of rx_clk
  function automatic real rx_offset_ns();
    real offset;
    offset = u_die.rising_time - period_ns / 2.0;
    return offset - period_ns * $floor(offset / period_ns);
  endfunction

  // Runs
  function automatic real run_limit_ns(int dwell, int sweeps);
    real cycles;
    cycles = 64.0 * real'(dwell + 2) * 128.0 + 32.0 * real'(sweeps + 3) * 64.0 * 16.0 + 20000.0;
    return 1.5 * cycles * period_ns;
  endfunction

  task automatic start_run(int trip);
    int      streams_before;
    int      frames_before;
    realtime deadline;
    bit      ok;
    streams_before = u_die.streams;
    frames_before = u_die.frame0_count;
    round_trip = trip;
    u_die.round_trip = trip;
    u_die.dwell = case_dwell;
    run_dwell = case_dwell;
    run_sweeps = case_sweeps;
    reg_write(CONTROL, START);
    start_edge_time = u_register.command_sample_time;
    wait_die_streams(streams_before + 1, 20000.0, ok);
    if (!ok) begin
      fail("START did not start the pilot");
      finish_bench();
    end
    start_latency_ns = u_die.stream_start - start_edge_time;
    deadline = u_die.stream_start + (real'(trip) + 8.0) * period_ns;
    while (u_die.frame0_count == frames_before && $realtime < deadline) begin
      #(period_ns);
    end
    if (u_die.frame0_count == frames_before) begin
      fail("die did not take the frame phase of the run");
    end
    note($sformatf("run of case %s started, round trip %0d, pilot %0.0f ns after the START edge", case_name, trip,
                   start_latency_ns));
  endtask

  task automatic wait_run_end(output logic [31:0] status);
    logic [31:0] progress;
    int          last_element;
    int          last_bin;
    realtime     deadline;
    bit          solving_seen;
    bit          acked;
    last_element = 0;
    last_bin = 0;
    solving_seen = 0;
    deadline = $realtime + run_limit_ns(run_dwell, run_sweeps);
    forever begin
      reg_read(STATUS, status, acked);
      if (!status[BUSY]) begin
        if (status[SOLVING]) begin
          fail("SOLVING without BUSY");
        end
        break;
      end
      if (link_must_hold && !status[LINK_LOCKED] && !status[SOLVING] && u_die.streaming) begin
        fail("LINK_LOCKED low during the measurement");
      end
      reg_read(PROGRESS, progress, acked);
      if (progress[31:13] != 0 || progress[7:6] != 0) begin
        fail($sformatf("PROGRESS %08x has bits outside its fields", progress));
      end
      if (status[SOLVING]) begin
        solving_seen = 1;
        if (int'(progress[12:8]) < last_bin) begin
          fail($sformatf("PROGRESS bin went back from %0d to %0d", last_bin, progress[12:8]));
        end
        last_bin = int'(progress[12:8]);
      end else if (!solving_seen) begin
        if (int'(progress[5:0]) < last_element) begin
          fail($sformatf("PROGRESS element went back from %0d to %0d", last_element, progress[5:0]));
        end
        last_element = int'(progress[5:0]);
      end
      if ($realtime > deadline) begin
        fail("run did not end in time");
        finish_bench();
      end
      #(poll_ns);
    end
  endtask

  task automatic expect_sticky(logic [31:0] status, logic [31:0] expected, string what);
    if ((status & STICKY) !== expected) begin
      fail($sformatf("%s: STATUS %08x, expected sticky bits %08x", what, status, expected));
    end
  endtask

  // A complete run of the loaded case, with the status and the taps checked
  task automatic complete_run(int trip, bit stream_taps);
    logic [31:0] status;
    if (stream_taps) begin
      taps_during_run();
      u_tap.start_stream();
    end
    start_run(trip);
    wait_run_end(status);
    if (stream_taps) begin
      u_tap.stop_stream();
    end
    expect_sticky(status, (32'h1 << DONE) | case_status, $sformatf("end of case %s", case_name));
    if (!u_die.stream_complete) begin
      fail("pilot did not run its whole schedule");
    end
    note($sformatf("run of case %s ended, STATUS %08x", case_name, status));
    check_table();
    runs_completed++;
  endtask

  // A run measured in full whose solve is aborted after the first bins: those bins must hold the new taps, the
  // others the old or the new word, and what was read becomes the known table
  task automatic partial_run(int trip, int exact_bins, bit align_abort, real phase_step_ns = 0.0);
    logic [31:0] status;
    logic [31:0] progress;
    realtime     deadline;
    bit          acked;
    start_run(trip);
    deadline = $realtime + run_limit_ns(run_dwell, run_sweeps);
    forever begin
      reg_read(STATUS, status, acked);
      if (!status[BUSY]) begin
        fail($sformatf("run of case %s ended before its solve reached bin %0d (STATUS %08x)", case_name,
                       exact_bins + 1, status));
        break;
      end
      if (status[SOLVING]) begin
        reg_read(PROGRESS, progress, acked);
        if (int'(progress[12:8]) > exact_bins) begin
          break;
        end
      end
      if ($realtime > deadline) begin
        fail("solve did not reach its bin in time");
        finish_bench();
      end
      #(status[SOLVING] ? 200.0 : poll_ns);
    end
    if ((status & ((32'h1 << SLIP) | (32'h1 << OVERFLOW) | (32'h1 << ABORTED) | (32'h1 << DONE))) != 0) begin
      fail($sformatf("run of case %s in its solve with STATUS %08x", case_name, status));
    end
    if (!u_die.stream_complete) begin
      fail("pilot did not run its whole schedule");
    end

    // A longer rx_clk cycle in the solve slips the link, which acquires again at the new phase
    if (phase_step_ns > 0.0) begin
      u_die.stretch_ns = phase_step_ns;
      #(10.0 * period_ns);
      wait_status_bit(LINK_LOCKED, 1, 2000.0);
      note($sformatf("rx_clk rises %0.3f ns after clk_core", rx_offset_ns()));
    end
    if (align_abort) begin
      steer_register_edge(u_die.stream_end, 0.0, 8, 0, $realtime);
    end
    reg_write(CONTROL, ABORT);
    wait_run_end(status);
    expect_sticky(status & ~((32'h1 << WEAK_PAIR) | (32'h1 << UNCONNECTED)), (32'h1 << ABORTED),
                  $sformatf("solve of case %s aborted", case_name));
    check_table_partial(exact_bins);
    runs_completed++;
  endtask

  task automatic check_table_partial(int exact_bins);
    taps_during_run();
    u_tap.exact_bins = exact_bins;
    note($sformatf("reading the tap table of case %s, bins 0 to %0d exact", case_name, exact_bins - 1));
    u_tap.read_table();
    u_tap.exact_bins = 0;
    for (int i = 0; i < TAPS; i++) begin
      table_taps[i] = u_tap.last_read[i];
    end
    table_known = 1;
  endtask

  task automatic run_case(string name, int trip);
    load_case(name);
    program_case();
    clear_status();
    complete_run(trip, 0);
  endtask

  task automatic partial_case(string name, int trip);
    load_case(name);
    program_case();
    clear_status();
    partial_run(trip, CHECKED_BINS, 0);
  endtask

  // A run that must end early with the given sticky bits
  task automatic expect_abort(logic [31:0] expected_sticky, string what);
    logic [31:0] status;
    link_must_hold = 0;
    wait_run_end(status);
    link_must_hold = 1;
    expect_sticky(status, expected_sticky, what);
    if (u_die.stream_complete) begin
      fail($sformatf("%s: the pilot ran its whole schedule", what));
    end
  endtask

  // Resets, each pin changing a quarter period before a rising edge of its clock
  task automatic core_reset_pulse(int cycles);
    @(negedge clk_core);
    #(period_ns / 4.0);
    core_rst_n = 0;
    #(real'(cycles) * period_ns);
    core_rst_n = 1;
  endtask

  task automatic rx_reset_pulse(int cycles);
    @(negedge rx_clk);
    #(period_ns / 4.0);
    rx_rst_n = 0;
    #(real'(cycles) * period_ns);
    rx_rst_n = 1;
  endtask

  task automatic power_up();
    core_rst_n = 0;
    rx_rst_n = 0;
    u_register.assert_reset();
    #(200.0);
    @(negedge rx_clk);
    #(period_ns / 4.0);
    rx_rst_n = 1;
    @(negedge clk_core);
    #(period_ns / 4.0);
    core_rst_n = 1;
    @(negedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
    u_register.release_reset();
    repeat (8) @(negedge clk_core);
    watch = 1;
    wait_status_bit(LINK_LOCKED, 1, 2000.0);
    note("out of reset, link locked");
  endtask

  task automatic check_reset_values(string what);
    expect_register(ID, 32'hFFFF_FF00, 32'h4C43_0100, what);
    expect_register(STATUS, 32'hFFFF_FFFB, 32'h0, what);
    expect_register(DWELL, 32'hFFFF_FFFF, 32'd4, what);
    expect_register(SWEEPS, 32'hFFFF_FFFF, 32'd4, what);
    expect_register(FLOOR, 32'hFFFF_FFFF, 32'd16, what);
    expect_register(UPDATE_CYCLES, 32'hFFFF_FFFF, 32'd0, what);
    expect_register(PROGRESS, 32'hFFFF_FFFF, 32'd0, what);
  endtask

  // Tests
  task automatic test_workload();
    logic [31:0] id;
    logic [31:0] cycles;
    logic [31:0] status;
    realtime     started;
    bit          acked;
    power_up();
    reg_read(ID, id, acked);
    if (id[31:8] != 24'h4C43_01 || id[7:0] < 1 || id[7:0] > 3) begin
      fail($sformatf("ID reads %08x", id));
    end
    $display("FIGURE solver_pipes %0d", id[7:0]);
    load_case("workload");
    program_case();
    clear_status();
    started = $realtime;
    $display("FIGURE workload_start_ns %0.0f", started);
    start_run(57);
    wait_run_end(status);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    $display("FIGURE cycles %0d", int'(($realtime - started) / period_ns));
    expect_sticky(status, (32'h1 << DONE) | case_status, "end of the workload run");
    if (!u_die.stream_complete) begin
      fail("pilot did not run its whole schedule");
    end
    reg_read(UPDATE_CYCLES, cycles, acked);
    if (cycles[31:16] != 0 || cycles == 0) begin
      fail($sformatf("UPDATE_CYCLES reads %08x", cycles));
    end
    $display("FIGURE update_cycles %0.3f", real'(cycles) / 63.0);
    check_table();
    runs_completed++;

    // Idle window for the power ratio: clocks running, no access of any kind
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    #(5000.0);
    $display("FIGURE idle_end_ns %0.0f", $realtime);
  endtask

  task automatic register_map_checks();
    note("register map: reset values, clamps, read-only and unmapped addresses");
    check_reset_values("after power-up");
    reg_write(DWELL, 0);
    expect_register(DWELL, 32'hFFFF_FFFF, 1, "DWELL 0 clamps to 1");
    reg_write(DWELL, 200);
    expect_register(DWELL, 32'hFFFF_FFFF, 128, "DWELL 200 clamps to 128");
    reg_write(DWELL, 32'hFFFF_FF81);
    expect_register(DWELL, 32'hFFFF_FFFF, 128, "DWELL 0x81 clamps to 128");
    reg_write(DWELL, 128);
    expect_register(DWELL, 32'hFFFF_FFFF, 128, "DWELL 128");
    reg_write(SWEEPS, 32'hFFFF_FFFF);
    expect_register(SWEEPS, 32'hFFFF_FFFF, 15, "SWEEPS field");
    reg_write(FLOOR, 32'hABCD_1234);
    expect_register(FLOOR, 32'hFFFF_FFFF, 32'h1234, "FLOOR field");
    reg_write(ID, 32'h0);
    expect_register(ID, 32'hFFFF_FF00, 32'h4C43_0100, "ID is read-only");
    reg_write(UPDATE_CYCLES, 32'h1234);
    expect_register(UPDATE_CYCLES, 32'hFFFF_FFFF, 0, "UPDATE_CYCLES is read-only");
    reg_write(PROGRESS, 32'h1F3F);
    expect_register(PROGRESS, 32'hFFFF_FFFF, 0, "PROGRESS is read-only");
    expect_register(CONTROL, 32'hFFFF_FFFF, 0, "CONTROL reads 0");
    reg_write(8'h08, 32'hFFFF_FFFF);
    expect_register(8'h08, 32'hFFFF_FFFF, 0, "address 08 reads 0");
    expect_register(8'hFF, 32'hFFFF_FFFF, 0, "address ff reads 0");
    expect_register(8'h82, 32'hFFFF_FFFF, 0, "address 82 reads 0");
    reg_write(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'hFFFF_FFFB, 0, "STATUS after clearing");
    reg_write(DWELL, 4);
    reg_write(SWEEPS, 4);
    reg_write(FLOOR, 16);
  endtask

  // Raise one access and assert a reset a number of core cycles after the edge that first samples it; the steps are
  // core cycles up to 40 (the crossing and its acknowledge) and 10 cycles beyond
  function automatic int reset_delay(int step);
    return (step < 40) ? step : 40 + 10 * (step - 40);
  endfunction

  task automatic access_with_reset(bit we, logic [7:0] addr, logic [31:0] wdata, int delay, bit core, output bit acked,
                                   output logic [31:0] rdata);
    fork
      begin
        u_register.access(we, addr, wdata, rdata, acked);
      end
      begin
        wait (u_register.state == u_register.WAIT);
        #(REG_PERIOD_NS / 2.0 + period_ns / 2.0 + real'(delay) * period_ns);
        if (core) begin
          core_rst_n = 0;
          #(real'(CORE_RESET_CYCLES) * period_ns);
          core_rst_n = 1;
        end else begin
          u_register.assert_reset();
          #(real'(REG_RESET_CYCLES) * REG_PERIOD_NS);
          u_register.release_reset();
        end
      end
    join
  endtask

  task automatic abort_if_busy();
    logic [31:0] status;
    bit          acked;
    reg_read(STATUS, status, acked);
    if (status[BUSY]) begin
      reg_write(CONTROL, ABORT);
      wait_status_bit(BUSY, 0, 2000.0);
    end
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] dwell_before;
    bit          acked;
    bit          read_acked;
    power_up();
    register_map_checks();
    partial_case("quick_a", 33);

    // Core reset alone in the measurement, with tap reads, a waiting write and a read right after it
    note("core reset alone during the measurement");
    load_case("quick_b");
    program_case();
    clear_status();
    taps_exact(0);
    u_tap.expect_ready = 1;
    u_tap.start_stream();
    start_run(33);
    wait_headers(6);
    @(negedge reg_clk);
    #(1.0);
    fork
      begin
        core_rst_n = 0;
        #(real'(CORE_RESET_CYCLES) * period_ns);
        core_rst_n = 1;
      end
      reg_write(FLOOR, 32'h55);
    join
    reg_read(ID, data, read_acked);
    if (read_acked && data[31:8] != 24'h4C43_01) begin
      fail($sformatf("ID right after a core reset reads %08x", data));
    end
    expect_register(FLOOR, 32'hFFFF_FFFF, 32'h55, "write waiting through a core reset");
    expect_register(STATUS, 32'hFFFF_FFFB, 0, "STATUS after a core reset");
    expect_register(DWELL, 32'hFFFF_FFFF, 4, "DWELL after a core reset");
    expect_register(SWEEPS, 32'hFFFF_FFFF, 4, "SWEEPS after a core reset");
    expect_register(UPDATE_CYCLES, 32'hFFFF_FFFF, 0, "UPDATE_CYCLES after a core reset");
    expect_register(PROGRESS, 32'hFFFF_FFFF, 0, "PROGRESS after a core reset");
    #(200.0);
    if (u_die.streaming || u_die.stream_complete) begin
      fail("pilot still running after a core reset");
    end
    u_tap.stop_stream();
    u_tap.expect_ready = 0;
    wait_status_bit(LINK_LOCKED, 1, 2000.0);

    // Receive reset alone in the measurement
    note("receive reset alone during the measurement");
    program_case();
    clear_status();
    start_run(33);
    wait_headers(4);
    rx_reset_pulse(RX_RESET_CYCLES);
    expect_abort((32'h1 << SLIP) | (32'h1 << ABORTED), "receive reset in the measurement");
    wait_status_bit(LINK_LOCKED, 1, 2000.0);

    // Receive reset between runs, with the START waiting for lock; then resets during the solve
    note("receive reset between runs, START during it");
    clear_status();
    taps_during_run();
    u_tap.start_stream();
    fork
      begin
        @(negedge rx_clk);
        #(period_ns / 4.0);
        rx_rst_n = 0;
        #(40.0 * period_ns);
        rx_rst_n = 1;
      end
      begin
        #(15.0);
        start_run(33);
      end
    join
    wait_status_bit(SOLVING, 1, run_limit_ns(case_dwell, 0));
    note("receive reset alone during the solve");
    rx_reset_pulse(RX_RESET_CYCLES);
    note("register port reset in each core cycle of a write, during the solve");
    for (int step = 0; step < 52; step++) begin
      step_label = $sformatf("register port reset %0d cycles into a DWELL write", reset_delay(step));
      reg_read(DWELL, dwell_before, read_acked);
      access_with_reset(1, DWELL, 32'd20 + step, reset_delay(step), 0, acked, data);
      reg_read(DWELL, data, read_acked);
      if (read_acked && data != dwell_before && data != 32'd20 + step) begin
        fail($sformatf("DWELL reads %0d after a reset %0d cycles into its write", data, reset_delay(step)));
      end
      if (read_acked && acked && data != 32'd20 + step) begin
        fail($sformatf("acknowledged DWELL write lost (reset %0d cycles into it)", reset_delay(step)));
      end
    end
    wait_run_end(status);
    u_tap.stop_stream();
    if (status[SLIP] || status[ABORTED] || !status[DONE]) begin
      fail($sformatf("run with resets in its solve ended with STATUS %08x", status));
    end
    check_table();
    runs_completed++;

    // START met by a register port reset: performed at most once, never acknowledged twice
    note("register port reset in every other core cycle of a START");
    reg_write(DWELL, case_dwell);
    u_die.dwell = case_dwell;
    for (int step = 0; step < 20; step++) begin
      step_label = $sformatf("register port reset %0d cycles into a START", 2 * step);
      clear_status();
      access_with_reset(1, CONTROL, START, 2 * step, 0, acked, data);
      reg_read(STATUS, status, read_acked);
      if (read_acked && acked && !status[BUSY]) begin
        fail($sformatf("acknowledged START (reset %0d cycles into it) did not start a run", 2 * step));
      end
      if (read_acked && status[START_IGNORED]) begin
        fail($sformatf("START met by a register port reset %0d cycles into it was performed twice", 2 * step));
      end
      abort_if_busy();
    end
    clear_status();

    // Core reset in each cycle of a register transfer, idle, with tap reads
    note("core reset in each core cycle of a FLOOR write");
    taps_exact(1);
    u_tap.expect_ready = 1;
    u_tap.start_stream();
    for (int step = 0; step < 52; step++) begin
      step_label = $sformatf("core reset %0d cycles into a FLOOR write", reset_delay(step));
      access_with_reset(1, FLOOR, 32'h100 + step, reset_delay(step), 1, acked, data);
      if (!acked) begin
        fail($sformatf("write met by a core reset %0d cycles into it not acknowledged", reset_delay(step)));
      end
      reg_read(FLOOR, data, read_acked);
      if (read_acked && data != 32'd16 && data != 32'h100 + step) begin
        fail($sformatf("FLOOR reads %08x after a core reset %0d cycles into its write", data, reset_delay(step)));
      end
    end
    note("core reset in every other core cycle of a START");
    reg_write(DWELL, 4);
    u_die.dwell = 4;
    for (int step = 0; step < 20; step++) begin
      step_label = $sformatf("core reset %0d cycles into a START", 2 * step);
      access_with_reset(1, CONTROL, START, 2 * step, 1, acked, data);
      reg_read(STATUS, status, read_acked);
      if (read_acked && status[START_IGNORED]) begin
        fail($sformatf("START met by a core reset %0d cycles into it was performed twice", 2 * step));
      end
      abort_if_busy();
      clear_status();
    end
    u_tap.stop_stream();
    u_tap.expect_ready = 0;
    wait_status_bit(LINK_LOCKED, 1, 2000.0);

    // A run after the core resets alone
    note("run after core resets between runs");
    partial_case("quick_a", 34);

    // All resets together in the measurement
    note("all resets together during the measurement");
    load_case("quick_a");
    program_case();
    clear_status();
    start_run(33);
    wait_headers(5);
    @(negedge clk_core);
    #(period_ns / 4.0);
    core_rst_n = 0;
    rx_rst_n = 0;
    u_register.assert_reset();
    fork
      begin
        #(real'(CORE_RESET_CYCLES) * period_ns);
        core_rst_n = 1;
      end
      begin
        #(real'(RX_RESET_CYCLES) * period_ns);
        rx_rst_n = 1;
      end
      begin
        #(real'(REG_RESET_CYCLES) * REG_PERIOD_NS);
        u_register.release_reset();
      end
    join
    check_reset_values("after all resets");
    wait_status_bit(LINK_LOCKED, 1, 2000.0);

    // Core reset in test mode, where the pin acts without the synchronizer
    note("core reset in test mode, with tap reads");
    taps_exact(0);
    u_tap.expect_ready = 1;
    u_tap.start_stream();
    test_mode = 1;
    core_reset_pulse(CORE_RESET_CYCLES);
    repeat (8) @(negedge clk_core);
    test_mode = 0;
    u_tap.stop_stream();
    u_tap.expect_ready = 0;
    check_reset_values("after a core reset in test mode");
    wait_status_bit(LINK_LOCKED, 1, 2000.0);
    program_case();
    partial_run(33, CHECKED_BINS, 0);

    // Resets at random moments, then a clean run
    note("resets at random moments");
    for (int i = 0; i < 6; i++) begin
      int which;
      int wait_cycles;
      which = 1 + $urandom_range(6);
      load_case((i % 2) ? "quick_a" : "quick_b");
      program_case();
      clear_status();
      start_run(8 + $urandom_range(88));
      wait_cycles = $urandom_range(int'(run_limit_ns(case_dwell, case_sweeps) / period_ns / 3.0));
      #(real'(wait_cycles) * period_ns + real'($urandom_range(999)) / 1000.0);
      note($sformatf("random reset set %0d after %0d cycles", which, wait_cycles));
      step_label = $sformatf("random reset %0d", i);
      fork
        if (which[0]) begin
          #(0.0);
          core_rst_n = 0;
          #(real'(CORE_RESET_CYCLES + $urandom_range(8)) * period_ns);
          core_rst_n = 1;
        end
        if (which[1]) begin
          #(real'($urandom_range(5)));
          rx_rst_n = 0;
          #(real'(RX_RESET_CYCLES + $urandom_range(8)) * period_ns);
          rx_rst_n = 1;
        end
        if (which[2]) begin
          fork
            begin
              logic [31:0] ignored;
              bit          ignored_ack;
              u_register.access(0, STATUS, 32'h0, ignored, ignored_ack);
            end
          join_none
          #(real'($urandom_range(20)));
          u_register.assert_reset();
          #(real'(REG_RESET_CYCLES + $urandom_range(3)) * REG_PERIOD_NS);
          u_register.release_reset();
        end
      join
      wait (u_register.state == u_register.IDLE && !u_register.command_valid);
      if (which[0]) begin
        check_reset_values("after a random core reset");
      end else begin
        abort_if_busy();
      end
      wait_status_bit(LINK_LOCKED, 1, 2000.0);
    end
    table_known = 0;
    partial_case("quick_b", 61);
  endtask

  task automatic test_gaps();
    bit      covered [8];
    int      gap;
    realtime end_previous;
    power_up();
    load_case("quick_a");
    program_case();
    clear_status();
    partial_run(20, CHECKED_BINS, 1, 3.125 * period_ns);
    for (int i = 0; i < 8; i++) begin
      covered[i] = 0;
    end

    // Each run ends with an ABORT on a known cycle, so the gap to the next START is known modulo 8, and each run
    // acquires the link at a phase an eighth of a cycle from the last
    for (int i = 0; i < 8; i++) begin
      load_case((i % 2) ? "quick_a" : "quick_b");
      program_case();
      clear_status();
      end_previous = u_die.stream_end;
      steer_register_edge(end_previous, start_latency_ns, 8, i, $realtime + 50.0);
      partial_run(20 + 3 * i, CHECKED_BINS, 1, (i < 7) ? 3.125 * period_ns : 0.0);
      gap = int'($floor((u_die.stream_start - end_previous) / period_ns + 0.5));
      note($sformatf("pilot %0d cycles after the previous one, %0d mod 8", gap, gap % 8));
      covered[gap % 8] = 1;
    end
    for (int i = 0; i < 8; i++) begin
      if (!covered[i]) begin
        fail($sformatf("no idle gap of %0d mod 8 was run", i));
      end
    end

    note("receive reset alone between runs");
    rx_reset_pulse(RX_RESET_CYCLES);
    wait_status_bit(LINK_LOCKED, 1, 2000.0);
    partial_case("quick_a", 47);
    note("core reset alone between runs");
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_status_bit(LINK_LOCKED, 1, 2000.0);
    partial_case("quick_b", 48);
  endtask

  task automatic test_frame();
    int      shifts [3] = '{1, 2, 3};
    int      trips [3] = '{96, 5, 61};
    realtime old_frame;
    real     before_pilot;
    power_up();
    partial_case("quick_a", 5);

    // Move the new frame phase one to three words from the die's running phase
    for (int i = 0; i < 3; i++) begin
      load_case((i % 2) ? "quick_a" : "quick_b");
      program_case();
      clear_status();
      old_frame = u_die.frame0_time;
      steer_register_edge(old_frame, start_latency_ns + real'(trips[i]) * period_ns, 128, shifts[i], $realtime + 50.0);
      partial_run(trips[i], CHECKED_BINS, 0);
      note($sformatf("frame marker moved by %0d words from the previous run",
                     int'($floor((u_die.frame0_time - old_frame) / period_ns + 0.5)) % 128));
    end

    // Aborts in consecutive cycles around a marker leave it in the gated FIFO at the next START
    note("aborts around a frame marker, each followed by a START");
    load_case("quick_b");
    program_case();
    for (int phase = 0; phase < 16; phase++) begin
      clear_status();
      start_run(30);
      steer_register_edge(u_die.frame0_time, 0.0, 128, 120 + phase, u_die.frame0_time + 130.0 * period_ns);
      reg_write(CONTROL, ABORT);
      expect_abort((32'h1 << ABORTED), $sformatf("abort %0d cycles around a marker", phase));
    end

    // The old framing's marker just before the pilot starts must fall in the blanking
    note("old marker in the last cycle before the pilot");
    load_case("quick_a");
    program_case();
    clear_status();
    old_frame = u_die.frame0_time;
    steer_register_edge(old_frame, start_latency_ns, 128, 1, $realtime + 50.0);
    partial_run(5, CHECKED_BINS, 0);
    before_pilot = u_die.stream_start - u_die.marker_before_pilot;
    note($sformatf("old marker %0.2f ns before the pilot", before_pilot));
    if (before_pilot <= 0.0 || before_pilot > period_ns) begin
      fail("the old marker was not in the last cycle before the pilot");
    end
  endtask

  task automatic test_weak();
    power_up();
    run_case("weak", 70);
  endtask

  // The whole run at DWELL 128 takes about 1.1 ms; by default only its first elements are measured, then aborted
  task automatic test_overflow();
    int elements;
    power_up();
    load_case("fullscale");
    program_case();
    clear_status();
    elements = 3;
    void'($value$plusargs("elements=%d", elements));
    if (elements >= 64) begin
      complete_run(30, 0);
    end else begin
      start_run(30);
      wait_headers(elements + 1);
      #(real'(round_trip + 300) * period_ns);
      note($sformatf("%0d elements measured at DWELL 128 with full-scale bins", elements));
      expect_register(STATUS, 32'h0000_7D01, 32'h0000_0001, "full-scale bins at DWELL 128");
      reg_write(CONTROL, ABORT);
      expect_abort((32'h1 << ABORTED), "ABORT after the full-scale elements");
    end
  endtask

  task automatic test_shadow();
    logic [31:0] status;
    int          next_dwell;
    int          next_sweeps;
    int          next_floor;
    power_up();

    // Settings of the next run, written during this one
    load_case("shadow");
    next_dwell = case_dwell;
    next_sweeps = case_sweeps;
    next_floor = case_floor;
    load_case("quick_a");
    program_case();
    clear_status();
    start_run(70);
    wait_headers(3);
    note("writes of DWELL, SWEEPS and FLOOR and a START during the measurement");
    reg_write(DWELL, next_dwell);
    reg_write(SWEEPS, next_sweeps);
    reg_write(FLOOR, next_floor);
    expect_register(DWELL, 32'hFFFF_FFFF, next_dwell, "DWELL written in a run");
    expect_register(SWEEPS, 32'hFFFF_FFFF, next_sweeps, "SWEEPS written in a run");
    expect_register(FLOOR, 32'hFFFF_FFFF, next_floor, "FLOOR written in a run");
    reg_write(CONTROL, START);
    expect_register(STATUS, 32'h0000_0201, 32'h0000_0201, "START while busy");
    reg_write(STATUS, 32'h1 << START_IGNORED);
    expect_register(STATUS, 32'h0000_0201, 32'h0000_0001, "START_IGNORED cleared in a run");
    wait_status_bit(SOLVING, 1, run_limit_ns(case_dwell, 0));
    note("writes and a START during the solve");
    reg_write(SWEEPS, 15);
    reg_write(FLOOR, 32'hFFFF);
    reg_write(CONTROL, START);
    reg_write(SWEEPS, next_sweeps);
    reg_write(FLOOR, next_floor);
    wait_run_end(status);
    expect_sticky(status, (32'h1 << DONE) | (32'h1 << START_IGNORED) | case_status, "run with writes in it");
    check_table();
    runs_completed++;

    // The next START takes the values written during the last run
    load_case("shadow");
    clear_status();
    partial_run(12, CHECKED_BINS, 0);
  endtask

  task automatic test_taps();
    power_up();
    note("run that fills the table");
    partial_case("quick_a", 44);
    note("tap reads in every cycle of the run");
    load_case("quick_b");
    program_case();
    clear_status();
    complete_run(44, 1);
    note($sformatf("longest tap refusal %0d cycles", u_tap.longest_refusal));
    if (u_tap.longest_refusal == 0) begin
      fail("no tap read was refused while the solver wrote the table");
    end
  endtask

  task automatic test_slip();
    logic [31:0] status;
    power_up();
    load_case("quick_a");
    program_case();

    note("one-word slip, a lost rx_clk cycle, during the measurement");
    clear_status();
    start_run(88);
    wait_headers(3);
    u_die.lose_cycles = 1;
    expect_abort((32'h1 << SLIP) | (32'h1 << ABORTED), "lost rx_clk cycle");
    wait_status_bit(LINK_LOCKED, 1, 2000.0);

    note("one-word slip, an extra rx_clk cycle, during the measurement");
    clear_status();
    start_run(88);
    wait_headers(5);
    u_die.extra_cycles = 1;
    expect_abort((32'h1 << SLIP) | (32'h1 << ABORTED), "extra rx_clk cycle");
    wait_status_bit(LINK_LOCKED, 1, 2000.0);

    note("pointer slip, three lost rx_clk cycles, during the measurement");
    clear_status();
    start_run(88);
    wait_headers(2);
    u_die.lose_cycles = 3;
    expect_abort((32'h1 << SLIP) | (32'h1 << ABORTED), "three lost rx_clk cycles");
    wait_status_bit(LINK_LOCKED, 1, 2000.0);

    note("slips outside a run");
    clear_status();
    u_die.lose_cycles = 3;
    #(500.0);
    u_die.lose_cycles = 1;
    #(500.0);
    u_die.extra_cycles = 1;
    #(500.0);
    wait_status_bit(LINK_LOCKED, 1, 2000.0);
    expect_register(STATUS, 32'hFFFF_FFFB, 0, "slips outside a run");

    note("pointer slip during the solve");
    clear_status();
    start_run(88);
    wait_status_bit(SOLVING, 1, run_limit_ns(case_dwell, 0));
    u_die.lose_cycles = 3;
    wait_run_end(status);
    expect_sticky(status, (32'h1 << DONE) | case_status, "pointer slip during the solve");
    check_table();
    runs_completed++;

    // Jitter on rx_clk edges that sit on the synchronizer's sampling edge moves the pointer distance by one entry
    // either way, which the link must ride through. Each run acquires on steady edges 10 ps after clk_core and the
    // jitter starts with the pilot. A lost rx_clk cycle between the two runs shifts the write pointer by one entry
    // against the core's count, so the two acquisitions start from write pointer values of either parity.
    note("rx_clk jitter of 20 ps at the synchronizer's sampling edge");
    u_die.stretch_ns = 0.010 - rx_offset_ns() + ((rx_offset_ns() >= 0.010) ? period_ns : 0.0);
    #(10.0 * period_ns);
    wait_status_bit(LINK_LOCKED, 1, 2000.0);
    note($sformatf("rx_clk rises %0.3f ns after clk_core", rx_offset_ns()));
    for (int i = 0; i < 2; i++) begin
      if (i == 1) begin
        u_die.lose_cycles = 1;
        #(50.0);
      end
      load_case(i ? "quick_b" : "quick_a");
      program_case();
      clear_status();
      fork
        begin
          wait (u_die.streaming);
          u_die.jitter_ps = 20;
        end
      join_none
      partial_run(40 + 7 * i, CHECKED_BINS, 0);
      u_die.jitter_ps = 0;
    end
  endtask

  task automatic test_abort();
    int          streams_before;
    bit          ok;
    int          phases;
    power_up();

    note("ABORT and START with ABORT while idle");
    clear_status();
    streams_before = u_die.streams;
    reg_write(CONTROL, ABORT);
    reg_write(CONTROL, START | ABORT);
    wait_die_streams(streams_before + 1, 2000.0, ok);
    if (ok) begin
      fail("START with ABORT started a run");
    end
    expect_register(STATUS, 32'hFFFF_FFFB, 0, "ABORT while idle");

    // ABORT at every phase of a frame, each followed by a new START
    load_case("quick_a");
    program_case();
    phases = 128;
    void'($value$plusargs("phases=%d", phases));
    note($sformatf("ABORT at %0d frame phases", phases));
    for (int i = 0; i < phases; i++) begin
      int frame;
      if (i % 32 == 31) begin
        note($sformatf("%0d aborts done", i + 1));
      end
      step_label = $sformatf("ABORT at phase %0d", (i * 128) / phases);
      clear_status();
      start_run(5 + (i * 37) % 92);
      frame = i % 3;
      steer_register_edge(u_die.frame0_time, 0.0, 128, (i * 128) / phases,
                          u_die.frame0_time + (128.0 * real'(frame) + 8.0) * period_ns);
      reg_write(CONTROL, ABORT);
      expect_abort((32'h1 << ABORTED), $sformatf("ABORT at phase %0d", (i * 128) / phases));
    end

    note("START with ABORT during the measurement");
    clear_status();
    start_run(64);
    wait_headers(2);
    reg_write(CONTROL, START | ABORT);
    expect_abort((32'h1 << ABORTED), "START with ABORT in a run");

    partial_case("quick_a", 64);

    note("ABORT during the solve");
    partial_case("quick_b", 64);
    note("run after an ABORT in the solve");
    partial_case("quick_a", 64);
  endtask

  // Test selection
  initial begin
    real     watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    case (test_name)
      "workload": rx_phase = 0.30;
      "resets":   rx_phase = 0.15;
      "gaps":     rx_phase = 0.45;
      "frame":    rx_phase = 0.80;
      "weak":     rx_phase = 0.90;
      "overflow": rx_phase = 0.70;
      "shadow":   rx_phase = 0.20;
      "taps":     rx_phase = 0.40;
      "slip":     rx_phase = 0.55;
      "abort":    rx_phase = 0.10;
      default:    rx_phase = 0.30;
    endcase
    void'($value$plusargs("rx_phase=%f", rx_phase));
    watchdog_us = (test_name == "overflow") ? 4000.0 : 3000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, rx_clk phase %0.2f", test_name, seed, period_ns, rx_phase));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "resets":   test_resets();
      "gaps":     test_gaps();
      "frame":    test_frame();
      "weak":     test_weak();
      "overflow": test_overflow();
      "shadow":   test_shadow();
      "taps":     test_taps();
      "slip":     test_slip();
      "abort":    test_abort();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    note($sformatf("test %s finished", test_name));
    finish_bench();
  end

endmodule
