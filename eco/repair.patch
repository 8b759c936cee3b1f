diff --git a/constraints/func.sdc b/constraints/func.sdc
index 7c37cc3..fa80782 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -123,15 +123,9 @@ set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cl
 set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]
 
 # Register handshake crossings
-# Request and acknowledge are levels through two flip-flops, and the fields and read data are held until the other side has seen them.
+# Request and acknowledge are levels through two flip-flops. The fields, held in reg_clk registers from the launch
+# of the request, and the read data are held until the other side has seen them.
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk_core]
 set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_core]
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks reg_clk]
 set_false_path -hold -from [get_clocks clk_core] -to [get_clocks reg_clk]
-
-# Register fields into clk_core
-# The host holds reg_we, reg_addr and reg_wdata from before reg_req until reg_ack, and the core samples them only after the
-# request has crossed two flip-flops, so they are bound like asynchronous inputs: 4 ns outside and 1 ns inside.
-set register_fields [get_ports {reg_we reg_addr[*] reg_wdata[*]}]
-set_max_delay 5000 -ignore_clock_latency -from $register_fields -to [get_clocks clk_core]
-set_false_path -hold -from $register_fields -to [get_clocks clk_core]
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index ca9011d..5fc95ee 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -104,15 +104,9 @@ set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cl
 set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]
 
 # Register handshake crossings
-# Request and acknowledge are levels through two flip-flops, and the fields and read data are held until the other side has seen them.
+# Request and acknowledge are levels through two flip-flops. The fields, held in reg_clk registers from the launch
+# of the request, and the read data are held until the other side has seen them.
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk_core]
 set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_core]
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks reg_clk]
 set_false_path -hold -from [get_clocks clk_core] -to [get_clocks reg_clk]
-
-# Register fields into clk_core
-# The host holds reg_we, reg_addr and reg_wdata from before reg_req until reg_ack, and the core samples them only after the
-# request has crossed two flip-flops, so they are bound like asynchronous inputs: 4 ns outside and 1 ns inside.
-set register_fields [get_ports {reg_we reg_addr[*] reg_wdata[*]}]
-set_max_delay 5000 -ignore_clock_latency -from $register_fields -to [get_clocks clk_core]
-set_false_path -hold -from $register_fields -to [get_clocks clk_core]
diff --git a/flow/views_check.py b/flow/views_check.py
index 0019bf0..6cccedd 100644
--- a/flow/views_check.py
+++ b/flow/views_check.py
@@ -27,8 +27,8 @@ PORT_GROUPS = [
 ]
 
 # Arcs that a model must hold: (group, related clock or None for any, timing types, "every" port or "some")
-# The register fields are sampled in clk_core under their maximum delay, the upper 16 write data bits reach
-# no register, and read data bits that every register holds at 0 are tied, so those groups need only some.
+# The register fields are sampled in reg_clk registers when the port launches a request, and read data bits
+# that every register holds at 0 are tied, so that group needs only some.
 REQUIRED = {
     "func": [
         ("tap inputs", "clk_core", {"setup_rising"}, "every"),
@@ -36,7 +36,8 @@ REQUIRED = {
         ("tap outputs", "clk_core", {"rising_edge"}, "every"),
         ("register request", "reg_clk", {"setup_rising"}, "every"),
         ("register request", "reg_clk", {"hold_rising"}, "every"),
-        ("register fields", "clk_core", {"setup_rising"}, "some"),
+        ("register fields", "reg_clk", {"setup_rising"}, "every"),
+        ("register fields", "reg_clk", {"hold_rising"}, "every"),
         ("register acknowledge", "reg_clk", {"rising_edge"}, "every"),
         ("register read data", "reg_clk", {"rising_edge"}, "some"),
         ("receive lanes", "rx_clk", {"setup_rising"}, "every"),
diff --git a/rtl/channelizer.sv b/rtl/channelizer.sv
index 77da20f..59c6614 100644
--- a/rtl/channelizer.sv
+++ b/rtl/channelizer.sv
@@ -71,10 +71,14 @@ module channelizer (
   assign active = (state != IDLE) | busy;
 
   // Check each word against the frame pattern
+  // The word after the measurement is checked too, without starting a frame.
+  // It must be the next frame's N word, so a one-word shift in the last words
+  // shows as a marker error.
   logic marker_a;
   logic marker_b;
   logic aligning;
   logic checking;
+  logic trailing;
   logic expect_a;
   logic expect_b;
   logic mismatch;
@@ -83,12 +87,13 @@ module channelizer (
   assign marker_a    = in_word[25];
   assign marker_b    = in_word[24];
   assign aligning    = (state == HUNT) & in_valid & marker_a;
-  assign checking    = run_active & !run_start & ((state == ALIGNED) | aligning);
+  assign trailing    = !run_active & (state == ALIGNED);
+  assign checking    = (run_active & !run_start & ((state == ALIGNED) | aligning)) | trailing;
   assign expect_a    = aligning | (position == 7'd127);
   assign expect_b    = aligning | (position[1:0] == 2'd3);
   assign mismatch    = !in_valid | (marker_a != expect_a) | (marker_b != expect_b);
   assign frame_error = checking & mismatch;
-  assign frame_start = checking & !mismatch & expect_a;
+  assign frame_start = checking & !mismatch & expect_a & !trailing;
 
   // Ignore markers after run start, then align to the first A word
   always_ff @(posedge gclk) begin
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index 953dd31..bc36933 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -80,6 +80,21 @@ module register_port (
     end
   end
 
+  // Hold the fields from the launch until the next launch
+  // They have no reset, because a request launched just before a register
+  // port reset may still be taken by the core, with the fields it was launched with.
+  logic        held_we;
+  logic [7:0]  held_addr;
+  logic [31:0] held_wdata;
+
+  always_ff @(posedge reg_clk) begin
+    if (launch) begin
+      held_we    <= reg_we;
+      held_addr  <= reg_addr;
+      held_wdata <= reg_wdata;
+    end
+  end
+
   // Acknowledge for one cycle when the core's ack level arrives
   // The synchronizer output stops an ack at the first edge of a reset, one
   // edge before the registered copy could.
@@ -121,11 +136,13 @@ module register_port (
 
   assign take = request_sync && !access_open && !ack_level && !reset_q;
 
+  // An ack level already raised is kept through a core reset until the request
+  // level falls, so the acknowledge crosses whole and the access is not taken again.
   always_ff @(posedge clk_free) begin
     if (reset_q) begin
       core_req    <= 1'b0;
       access_open <= 1'b0;
-      ack_level   <= 1'b0;
+      ack_level   <= ack_level && request_sync;
     end else begin
       core_req <= take;
       if (take) begin
@@ -139,16 +156,16 @@ module register_port (
     end
   end
 
-  // Capture the fields the host holds
+  // Capture the held fields
   always_ff @(posedge clk_free) begin
     if (reset_q) begin
       core_we    <= 1'b0;
       core_addr  <= '0;
       core_wdata <= '0;
     end else if (take) begin
-      core_we    <= reg_we;
-      core_addr  <= reg_addr;
-      core_wdata <= reg_wdata;
+      core_we    <= held_we;
+      core_addr  <= held_addr;
+      core_wdata <= held_wdata;
     end
   end
 
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index ceb1738..043cbda 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -106,12 +106,21 @@ module sequencer #(
   logic       start_ignored;
   logic       slip_seen;
   logic       abort_now;
+  logic [1:0] measure_tail;
+  logic       marker_window;
+  logic       header_late;
+
+  // Check the two cycles after the measurement
+  // The last word's marker error arrives one cycle after the measurement ends,
+  // and the check of the next frame's N word one cycle later.
+  assign marker_window = measuring || ((state == STATE_WAIT_IDLE) && (measure_tail != 2'd0));
 
   assign busy           = state != STATE_IDLE;
   assign measuring      = state == STATE_MEASURE;
   assign start_accepted = start_request && !busy;
   assign start_ignored  = start_request && busy;
-  assign slip_seen      = measuring && (link_slip || marker_error);
+  assign slip_seen      = ((measuring || measure_tail[0]) && link_slip) || (marker_window && marker_error) ||
+                          header_late;
   assign abort_now      = busy && (abort_request || slip_seen || overflow);
 
   // Open the register file clock on an access
@@ -237,10 +246,10 @@ module sequencer #(
   end
 
   // Answer every access one cycle later, with 0 for a write
+  // The read data is loaded only by an access, never by a reset, because an
+  // acknowledge may already be crossing into reg_clk when the reset begins.
   always_ff @(posedge register_clk) begin
-    if (reset_q) begin
-      reg_rdata <= '0;
-    end else if (reg_req) begin
+    if (reg_req) begin
       reg_rdata <= reg_we ? 32'd0 : read_value;
     end
   end
@@ -303,6 +312,31 @@ module sequencer #(
     end
   end
 
+  // Bound the wait for the response to element 0's header
+  // Its A word reaches the channelizer 1 + R + L cycles after element 0's
+  // element_start, at most 104 cycles at R = 96 and L = 7. A later first A, or
+  // none, is a missing marker.
+  localparam logic [6:0] HEADER_WAIT_LIMIT = 7'd104;
+
+  logic       header_pending;
+  logic [6:0] header_wait;
+
+  always_ff @(posedge clk_free) begin
+    if (reset_q || start_accepted) begin
+      header_pending <= 1'b0;
+      header_wait    <= '0;
+    end else if (element_started && (frame_count == 8'd255)) begin
+      header_pending <= 1'b1;
+      header_wait    <= '0;
+    end else if (frame_started || !measuring) begin
+      header_pending <= 1'b0;
+    end else if (header_pending) begin
+      header_wait <= header_wait + 7'd1;
+    end
+  end
+
+  assign header_late = measuring && header_pending && (header_wait == HEADER_WAIT_LIMIT);
+
   // Step the run
   logic       pilot_finished;
   logic [6:0] frame_age;
@@ -362,6 +396,7 @@ module sequencer #(
       measure_active  <= 1'b0;
       link_run_enable <= 1'b0;
       link_reacquire  <= 1'b0;
+      measure_tail    <= '0;
     end else begin
       state           <= state_next;
       run_start       <= (state == STATE_WAIT_LOCK) && (state_next == STATE_MEASURE);
@@ -372,7 +407,9 @@ module sequencer #(
       link_run_enable <= (state_next == STATE_WAIT_LOCK) || (state_next == STATE_MEASURE);
       // Acquire the link again at each START, so that a latency shift left by a
       // lost rx_clk edge outside a run cannot move element 0's first frame.
-      link_reacquire  <= (measuring && marker_error) || ((state == STATE_IDLE) && (state_next == STATE_WAIT_LOCK));
+      link_reacquire  <= (marker_window && marker_error) || header_late ||
+                         ((state == STATE_IDLE) && (state_next == STATE_WAIT_LOCK));
+      measure_tail    <= {measure_tail[0], (state == STATE_MEASURE) && (state_next == STATE_WAIT_IDLE)};
     end
   end
 
diff --git a/rtl/solver.sv b/rtl/solver.sv
index c4b9bd0..3990312 100644
--- a/rtl/solver.sv
+++ b/rtl/solver.sv
@@ -119,9 +119,10 @@ module solver #(
     reset_q <= !rst_n;
   end
 
+  // The gate opens on an abort too, so that an idle solver's bin returns to 0
   clock_gate u_gate (
     .clk         (clk),
-    .enable      (reset_q | start | active | done),
+    .enable      (reset_q | start | active | done | abort),
     .test_enable (scan_en),
     .gclk        (gclk)
   );
diff --git a/tb/front_end_die.sv b/tb/front_end_die.sv
index b8c2cac..fc26f44 100644
--- a/tb/front_end_die.sv
+++ b/tb/front_end_die.sv
@@ -28,6 +28,17 @@ module front_end_die (
   real stretch_ns = 0.0;
   int  jitter_ps = 0;
 
+  // Faults at one word of one run, each at an element, frame and word of that run's framing
+  int fault_run = -1;
+  int mark_at [3] = '{-1, 0, 0};
+  bit mark_a = 0;
+  bit mark_b = 0;
+  int lose_at [3] = '{-1, 0, 0};
+  int extra_at [3] = '{-1, 0, 0};
+  int faults_applied = 0;
+  bit lose_now = 0;
+  bit extra_now = 0;
+
   // Pilot stream state
   int      streams = 0;
   bit      streaming = 0;
@@ -121,6 +132,35 @@ module front_end_die (
     stream_samples++;
   endtask
 
+  // Faults for the run whose frame phase is taken next
+  task automatic clear_faults();
+    fault_run = -1;
+    mark_at = '{-1, 0, 0};
+    lose_at = '{-1, 0, 0};
+    extra_at = '{-1, 0, 0};
+  endtask
+
+  task automatic mark_word(int element, int frame, int word, bit a, bit b);
+    fault_run = frame0_count + 1;
+    mark_at = '{element, frame, word};
+    mark_a = a;
+    mark_b = b;
+  endtask
+
+  task automatic lose_word(int element, int frame, int word);
+    fault_run = frame0_count + 1;
+    lose_at = '{element, frame, word};
+  endtask
+
+  task automatic extra_before_word(int element, int frame, int word);
+    fault_run = frame0_count + 1;
+    extra_at = '{element, frame, word};
+  endtask
+
+  function automatic bit at_word(int at [3], longint offset);
+    return at[0] >= 0 && offset == longint'((at[0] * (content_dwell + 2) + at[1]) * FRAME_WORDS + at[2]);
+  endfunction
+
   task automatic begin_stream();
     streams++;
     streaming = 1;
@@ -235,6 +275,31 @@ module front_end_die (
     position = int'(((offset % FRAME_WORDS) + FRAME_WORDS) % FRAME_WORDS);
     word_a = (position == 0) && !frame_pending;
     word_b = (position % 4 == 0);
+
+    // Apply the faults of this run
+    lose_now = 0;
+    extra_now = 0;
+    if (content_on && frame0_count == fault_run) begin
+      if (at_word(mark_at, offset)) begin
+        word_a = mark_a;
+        word_b = mark_b;
+        faults_applied++;
+        $display("[%10.3f us] die: word %0d of frame %0d of element %0d sent with A=%0d B=%0d", edge_time / 1000.0,
+                 mark_at[2], mark_at[1], mark_at[0], mark_a, mark_b);
+      end
+      if (at_word(lose_at, offset)) begin
+        lose_now = 1;
+        faults_applied++;
+        $display("[%10.3f us] die: rx_clk edge of word %0d of frame %0d of element %0d dropped", edge_time / 1000.0,
+                 lose_at[2], lose_at[1], lose_at[0]);
+      end
+      if (at_word(extra_at, offset + 1)) begin
+        extra_now = 1;
+        faults_applied++;
+        $display("[%10.3f us] die: extra rx_clk edge before word %0d of frame %0d of element %0d", edge_time / 1000.0,
+                 extra_at[2], extra_at[1], extra_at[0]);
+      end
+    end
     if (word_a) begin
       marker_time = edge_time;
     end
@@ -255,6 +320,7 @@ module front_end_die (
     real stretch;
     real shift;
     bit  lost;
+    bit  extra;
     rx_clk = 0;
     rx_data = 0;
     rx_frame = 0;
@@ -268,8 +334,8 @@ module front_end_die (
     #(rx_phase * period_ns);
     forever begin
       // Drop the clock of this word when asked, so the word is lost
-      lost = (lose_cycles > 0);
-      if (lost) begin
+      lost = (lose_cycles > 0) || lose_now;
+      if (lose_cycles > 0) begin
         lose_cycles--;
       end
       if (!lost) begin
@@ -286,8 +352,11 @@ module front_end_die (
       #(quarter + stretch);
 
       // Send this word once more in a half-length cycle, which adds one word
+      extra = (extra_cycles > 0) || extra_now;
       if (extra_cycles > 0) begin
         extra_cycles--;
+      end
+      if (extra) begin
         rx_data = word_i;
         rx_frame = word_a;
         #(quarter / 2.0);
diff --git a/tb/lugano_cal_tb.sv b/tb/lugano_cal_tb.sv
index b827a19..a938c10 100644
--- a/tb/lugano_cal_tb.sv
+++ b/tb/lugano_cal_tb.sv
@@ -55,6 +55,7 @@ module lugano_cal_tb;
   real   poll_ns = 1000.0;
   string step_label = "";
   bit    link_must_hold = 1;
+  bit    measure_bin_zero = 0;
 
   // Clocks and pins
   logic        clk_core = 0;
@@ -554,6 +555,11 @@ module lugano_cal_tb;
         if (int'(progress[12:8]) > exact_bins) begin
           break;
         end
+      end else if (measure_bin_zero) begin
+        reg_read(PROGRESS, progress, acked);
+        if (acked && progress[12:8] != 0) begin
+          fail($sformatf("PROGRESS %08x in the measurement after an abort, expected bin 0", progress));
+        end
       end
       if ($realtime > deadline) begin
         fail("solve did not reach its bin in time");
@@ -644,6 +650,8 @@ module lugano_cal_tb;
   endtask
 
   task automatic power_up();
+    // Stop the port monitors, so that a second power-up in one run is not judged as a reset
+    watch = 0;
     core_rst_n = 0;
     rx_rst_n = 0;
     u_register.assert_reset();
@@ -1504,7 +1512,347 @@ module lugano_cal_tb;
     partial_run(52, CHECKED_BINS, 0);
   endtask
 
+  // Move rx_clk to rise a given time after clk_core; a slip outside a run only makes the link acquire again
+  task automatic set_rx_offset(real offset_ns);
+    u_die.stretch_ns = offset_ns - rx_offset_ns() + ((rx_offset_ns() >= offset_ns) ? period_ns : 0.0);
+    #(10.0 * period_ns);
+    wait_status_bit(LINK_LOCKED, 1, 2000.0);
+    note($sformatf("rx_clk rises %0.3f ns after clk_core", rx_offset_ns()));
+  endtask
+
+  // A run with a fault set in the die, which must end with SLIP and ABORTED before its solve
+  task automatic faulty_run(int trip, string what);
+    logic [31:0] status;
+    int          applied;
+    bit          solving_seen;
+    bit          acked;
+    realtime     deadline;
+    step_label = what;
+    applied = u_die.faults_applied;
+    reg_write(SWEEPS, 0);
+    clear_status();
+    start_run(trip);
+
+    // Poll back to back once the pilot has stopped, so that a solve begun before the abort is seen
+    solving_seen = 0;
+    deadline = $realtime + run_limit_ns(run_dwell, 0);
+    forever begin
+      reg_read(STATUS, status, acked);
+      if (!status[BUSY]) begin
+        break;
+      end
+      solving_seen |= status[SOLVING];
+      if ($realtime > deadline) begin
+        fail($sformatf("%s: run did not end in time", what));
+        finish_bench();
+      end
+      if (u_die.streaming || solving_seen) begin
+        #(poll_ns);
+      end
+    end
+    u_die.clear_faults();
+    if (status[DONE] || solving_seen) begin
+      table_known = 0;
+    end
+
+    // Check the flags and that the block is idle
+    if (u_die.faults_applied == applied) begin
+      fail($sformatf("%s: the die did not apply the fault", what));
+    end
+    expect_sticky(status, (32'h1 << SLIP) | (32'h1 << ABORTED), what);
+    if (solving_seen) begin
+      fail($sformatf("%s: the solve began before the run was aborted", what));
+    end
+    #(100.0);
+    if (u_die.streaming) begin
+      fail($sformatf("%s: pilot still running after the run ended", what));
+    end
+    expect_register(STATUS, (32'h1 << BUSY) | (32'h1 << SOLVING), 32'h0, {what, ", block idle"});
+    note($sformatf("%s: STATUS %08x", what, status));
+    wait_status_bit(LINK_LOCKED, 1, 2000.0);
+    reg_write(SWEEPS, case_sweeps);
+  endtask
+
+  task automatic test_measure_edges();
+    int last_frame;
+    power_up();
+    load_case("shadow");
+    program_case();
+    last_frame = case_dwell + 1;
+
+    // Clean run at the largest round trip, rx_clk just after clk_core
+    note("clean run, round trip 96");
+    set_rx_offset(0.05);
+    clear_status();
+    partial_run(96, CHECKED_BINS, 0);
+
+    // Missing A on element 0's header response
+    note("A missing on the first word of element 0's header response, round trip 96");
+    u_die.mark_word(0, 0, 0, 0, 1);
+    faulty_run(96, "A missing on element 0's header response, round trip 96, rx_clk 0.05 ns after clk_core");
+
+    // Wrong B on the last word
+    note("B set on word 127 of element 63's last frame");
+    u_die.mark_word(63, last_frame, 127, 0, 1);
+    faulty_run(5, "B set on word 127 of element 63's last frame");
+
+    // Lost last word
+    note("word 127 of element 63's last frame lost");
+    u_die.lose_word(63, last_frame, 127);
+    faulty_run(96, "word 127 of element 63's last frame lost");
+
+    note("clean run after the faults, round trip 5");
+    clear_status();
+    partial_run(5, CHECKED_BINS, 0);
+
+    // Extra rx_clk edges in the last words
+    note("extra rx_clk edge before word 127 of element 63's last frame");
+    u_die.extra_before_word(63, last_frame, 127);
+    faulty_run(33, "extra rx_clk edge before word 127 of element 63's last frame");
+    note("extra rx_clk edge before word 126 of element 63's last frame");
+    u_die.extra_before_word(63, last_frame, 126);
+    faulty_run(96, "extra rx_clk edge before word 126 of element 63's last frame");
+
+    // Clean run at the largest round trip, rx_clk just before clk_core
+    note("clean run, round trip 96");
+    set_rx_offset(0.95);
+    clear_status();
+    partial_run(96, CHECKED_BINS, 0);
+
+    // Missing A at the smallest and the largest round trip
+    note("A missing on the first word of element 0's header response, round trips 5 and 96");
+    u_die.mark_word(0, 0, 0, 0, 1);
+    faulty_run(5, "A missing on element 0's header response, round trip 5");
+    u_die.mark_word(0, 0, 0, 0, 1);
+    faulty_run(96, "A missing on element 0's header response, round trip 96, rx_clk 0.95 ns after clk_core");
+
+    note("complete clean run after the faults");
+    load_case("quick_b");
+    program_case();
+    clear_status();
+    complete_run(96, 0);
+  endtask
+
+  task automatic expect_bin_zero(string what);
+    logic [31:0] progress;
+    bit          acked;
+    reg_read(PROGRESS, progress, acked);
+    if (acked && progress[12:8] != 0) begin
+      fail($sformatf("%s: PROGRESS reads %08x, expected bin field 0", what, progress));
+    end else begin
+      note($sformatf("%s: PROGRESS %08x", what, progress));
+    end
+  endtask
+
+  task automatic test_progress_abort();
+    logic [31:0] status;
+    realtime     quiet_after;
+    realtime     target;
+    int          streams_before;
+    bit          acked;
+    power_up();
+    load_case("quick_b");
+    program_case();
+    clear_status();
+
+    // Complete run; back-to-back STATUS reads after the pilot find how long the solve stays off
+    note("complete run");
+    start_run(5);
+    wait (!u_die.streaming);
+    quiet_after = 0.0;
+    forever begin
+      reg_read(STATUS, status, acked);
+      if (status[SOLVING] || !status[BUSY]) begin
+        break;
+      end
+      quiet_after = u_register.command_sample_time - u_die.stream_end;
+    end
+    note($sformatf("SOLVING still 0 at a read sampled %0.0f ns after the pilot stopped", quiet_after));
+    wait_run_end(status);
+    expect_sticky(status, (32'h1 << DONE) | case_status, "complete run");
+    check_table();
+    runs_completed++;
+    expect_register(PROGRESS, 32'hFFFF_FFFF, 32'h0000_1F3F, "PROGRESS after a complete run");
+
+    // Wait for lock, held by a receive reset
+    note("ABORT while the run waits for the link");
+    clear_status();
+    streams_before = u_die.streams;
+    @(negedge rx_clk);
+    #(period_ns / 4.0);
+    rx_rst_n = 0;
+    #(100.0);
+    reg_write(CONTROL, START);
+    #(200.0);
+    expect_register(STATUS, (32'h1 << BUSY) | (32'h1 << LINK_LOCKED), 32'h1 << BUSY, "START during a receive reset");
+    reg_write(CONTROL, ABORT);
+    wait_status_bit(BUSY, 0, 2000.0);
+    if (u_die.streams != streams_before) begin
+      fail("pilot started while the link was not locked");
+    end
+    expect_register(STATUS, STICKY, 32'h1 << ABORTED, "ABORT while waiting for the link");
+    expect_bin_zero("after an ABORT while waiting for the link");
+    rx_rst_n = 1;
+    wait_status_bit(LINK_LOCKED, 1, 2000.0);
+
+    // Measurement
+    note("ABORT during the measurement");
+    clear_status();
+    start_run(40);
+    expect_bin_zero("measurement after an ABORT");
+    wait_headers(3);
+    reg_write(CONTROL, ABORT);
+    expect_abort(32'h1 << ABORTED, "ABORT during the measurement");
+    expect_bin_zero("after an ABORT during the measurement");
+
+    // Between the measurement and the solve
+    note("ABORT between the measurement and the solve");
+    clear_status();
+    start_run(5);
+    expect_bin_zero("measurement after an ABORT");
+    wait (!u_die.streaming);
+
+    // Sample the ABORT 40 to 50 ns after the pilot stops. At a round trip of 5 the last word reaches the channelizer
+    // within 12 cycles of that, and the complete run's solve had not begun by the read found above.
+    target = u_die.stream_end + 50.0;
+    #(target - 15.0 - $realtime);
+    reg_write(CONTROL, ABORT);
+    note($sformatf("ABORT sampled %0.0f ns after the pilot stopped",
+                   u_register.command_sample_time - u_die.stream_end));
+    if (u_register.command_sample_time - u_die.stream_end > quiet_after) begin
+      fail($sformatf("ABORT sampled after the point at which the complete run's solve may have begun (%0.0f ns)",
+                     quiet_after));
+    end
+    wait_run_end(status);
+    expect_sticky(status, 32'h1 << ABORTED, "ABORT between the measurement and the solve");
+    expect_bin_zero("after an ABORT between the measurement and the solve");
+
+    // The next run's measurement, then an abort in its solve
+    note("run after the aborts, ABORT in its solve");
+    clear_status();
+    measure_bin_zero = 1;
+    partial_run(40, CHECKED_BINS, 0);
+    measure_bin_zero = 0;
+    expect_bin_zero("after an ABORT during the solve");
+  endtask
+
+  // A read taken at a reg_clk edge with core_rst_n falling a given time after that edge
+  task automatic read_with_core_reset(logic [7:0] addr, real delay_ns, output bit acked, output logic [31:0] rdata);
+    fork
+      begin
+        u_register.access(0, addr, 32'h0, rdata, acked);
+      end
+      begin
+        wait (u_register.state == u_register.WAIT);
+        #(u_register.command_sample_time + delay_ns - $realtime);
+        core_rst_n = 0;
+        #(real'(CORE_RESET_CYCLES) * period_ns);
+        core_rst_n = 1;
+      end
+    join
+  endtask
+
+  // A write of 5 to DWELL with reg_rst_n falling a given time after the edge that launches the request level, which
+  // is the edge after the one that takes reg_req
+  task automatic write_with_port_reset(real delay_ns, real skew_ns, output bit acked);
+    logic [31:0] rdata;
+    fork
+      begin
+        u_register.access(1, DWELL, 32'd5, rdata, acked);
+      end
+      begin
+        wait (u_register.state == u_register.WAIT);
+        #(u_register.command_sample_time + REG_PERIOD_NS + delay_ns - $realtime);
+        u_register.assert_reset_clearing(skew_ns);
+        #(real'(REG_RESET_CYCLES) * REG_PERIOD_NS - skew_ns);
+        u_register.release_reset();
+      end
+    join
+  endtask
+
+  task automatic test_port_resets();
+    real         delays [$];
+    real         port_delays [3] = '{0.3, 1.3, 2.3};
+    real         skews [2] = '{0.0, 3.0};
+    logic [31:0] data;
+    logic [31:0] status;
+    int          streams_before;
+    int          old_reads;
+    int          new_reads;
+    bit          acked;
+    bit          write_acked;
+    power_up();
+
+    // Core reset 19 to 38 ns after the edge that takes a read, in half nanoseconds, and a few times outside that
+    delays = '{5.0, 10.0, 15.0, 18.0, 39.0, 42.0, 50.0, 70.0};
+    for (int i = 0; i <= 38; i++) begin
+      delays.push_back(19.0 + 0.5 * real'(i));
+    end
+    note($sformatf("reads of ID and DWELL met by a core reset, %0d delays", delays.size()));
+    old_reads = 0;
+    new_reads = 0;
+    foreach (delays[i]) begin
+      step_label = $sformatf("read of ID with a core reset %0.1f ns after its edge", delays[i]);
+      read_with_core_reset(ID, delays[i], acked, data);
+      if (!acked) begin
+        fail($sformatf("read of ID met by a core reset %0.1f ns after its edge not acknowledged", delays[i]));
+      end else if (data[31:8] != ID_VALUE[31:8] || data[7:0] == 0) begin
+        fail($sformatf("read of ID met by a core reset %0.1f ns after its edge returns %08x", delays[i], data));
+      end
+
+      step_label = $sformatf("read of DWELL with a core reset %0.1f ns after its edge", delays[i]);
+      reg_write(DWELL, 77);
+      read_with_core_reset(DWELL, delays[i], acked, data);
+      if (!acked) begin
+        fail($sformatf("read of DWELL met by a core reset %0.1f ns after its edge not acknowledged", delays[i]));
+      end else if (data != 77 && data != 4) begin
+        fail($sformatf("read of DWELL (77, 4 after reset) met by a core reset %0.1f ns after its edge returns %08x",
+                       delays[i], data));
+      end
+      old_reads += (acked && data == 77) ? 1 : 0;
+      new_reads += (acked && data == 4) ? 1 : 0;
+      expect_register(DWELL, 32'hFFFF_FFFF, 32'd4, "DWELL after a core reset");
+    end
+    note($sformatf("DWELL reads: %0d before the reset, %0d after it", old_reads, new_reads));
+
+    // Register port reset just after the launch of a DWELL write, the host's fields going to 0 with it
+    note("DWELL writes met by a register port reset just after their launch");
+    u_die.dwell = 9;
+    foreach (skews[j]) begin
+      foreach (port_delays[i]) begin
+        step_label = $sformatf("register port reset %0.1f ns after the launch of a DWELL write, fields cleared over %0.1f ns",
+                               port_delays[i], skews[j]);
+        clear_status();
+        reg_write(DWELL, 9);
+        streams_before = u_die.streams;
+        write_with_port_reset(port_delays[i], skews[j], write_acked);
+        #(500.0);
+        reg_read(STATUS, status, acked);
+        if (status[BUSY] || u_die.streams != streams_before) begin
+          fail($sformatf("%s: a START was performed (STATUS %08x)", step_label, status));
+        end
+        if ((status & STICKY) != 0) begin
+          fail($sformatf("%s: STATUS %08x", step_label, status));
+        end
+        reg_read(DWELL, data, acked);
+        if (data != 5 && data != 9) begin
+          fail($sformatf("%s: DWELL reads %0d, expected 5 or the old 9", step_label, data));
+        end
+        if (write_acked && data != 5) begin
+          fail($sformatf("%s: acknowledged write lost", step_label));
+        end
+        expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, step_label);
+        note($sformatf("reset %0.1f ns after the launch, fields cleared over %0.1f ns: DWELL %0d", port_delays[i],
+                       skews[j], data));
+        abort_if_busy();
+      end
+    end
+    clear_status();
+    reg_write(DWELL, 4);
+  endtask
+
   // Test selection
+  // The runs resets, slip and abort also run port_resets, measure_edges and progress_abort, which can be run alone.
   initial begin
     real     watchdog_us;
     void'($value$plusargs("test=%s", test_name));
@@ -1525,6 +1873,9 @@ module lugano_cal_tb;
       "abort":    rx_phase = 0.10;
       "mask":     rx_phase = 0.65;
       "mask_shadow": rx_phase = 0.35;
+      "measure_edges": rx_phase = 0.25;
+      "progress_abort": rx_phase = 0.50;
+      "port_resets": rx_phase = 0.85;
       default:    rx_phase = 0.30;
     endcase
     void'($value$plusargs("rx_phase=%f", rx_phase));
@@ -1540,17 +1891,29 @@ module lugano_cal_tb;
     join_none
     case (test_name)
       "workload": test_workload();
-      "resets":   test_resets();
+      "resets": begin
+        test_resets();
+        test_port_resets();
+      end
       "gaps":     test_gaps();
       "frame":    test_frame();
       "weak":     test_weak();
       "overflow": test_overflow();
       "shadow":   test_shadow();
       "taps":     test_taps();
-      "slip":     test_slip();
-      "abort":    test_abort();
+      "slip": begin
+        test_slip();
+        test_measure_edges();
+      end
+      "abort": begin
+        test_abort();
+        test_progress_abort();
+      end
       "mask":     test_mask();
       "mask_shadow": test_mask_shadow();
+      "measure_edges": test_measure_edges();
+      "progress_abort": test_progress_abort();
+      "port_resets": test_port_resets();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
diff --git a/tb/register_host.sv b/tb/register_host.sv
index 52360ca..bba5d6c 100644
--- a/tb/register_host.sv
+++ b/tb/register_host.sv
@@ -84,6 +84,20 @@ module register_host (
     port_fall_time = $realtime;
   endtask
 
+  // Reset the port with the host's own fields returning to 0. With a skew, address bit 1 and the data's upper bits
+  // fall first, so for that time the pins show a write of 1 to CONTROL, as a capture in their setup window can.
+  task automatic assert_reset_clearing(real skew_ns);
+    assert_reset();
+    if (skew_ns > 0.0) begin
+      reg_addr[1] = 1'b0;
+      reg_wdata[31:1] = '0;
+      #(skew_ns);
+    end
+    reg_we = 0;
+    reg_addr = 0;
+    reg_wdata = 0;
+  endtask
+
   task automatic release_reset();
     reg_rst_n = 1;
     port_rise_time = $realtime;
diff --git a/tests/unit/control/register_port_tb.sv b/tests/unit/control/register_port_tb.sv
index 9b1b679..d8cba91 100644
--- a/tests/unit/control/register_port_tb.sv
+++ b/tests/unit/control/register_port_tb.sv
@@ -223,7 +223,7 @@ module register_port_tb;
     reg_cycles(1);
 
     // Plain accesses, back to back
-    read_checked(ADDR_ID, 32'h4C43_0102, "ID");
+    read_checked(ADDR_ID, 32'h4C43_0202, "ID");
     for (int access = 0; access < 40; access++) begin
       value = 32'($urandom_range(128, 1));
       host_access(1'b1, ADDR_DWELL, value, 40, result, acked, latency);
@@ -247,8 +247,9 @@ module register_port_tb;
 
     // Core reset at every point of a write
     // The reset is made longer than its minimum here so that the time with no
-    // ack allowed, from three reg_clk cycles after the reset starts to its end,
-    // is not empty.
+    // ack allowed, from four reg_clk cycles after the reset starts to its end,
+    // is not empty. An ack level raised up to the first core edge of the reset
+    // stays up through it, and crosses into reg_clk within four cycles.
     for (int offset = 0; offset < 80; offset += 3) begin
       value = 32'(offset + 10);
       accesses_before = core_accesses;
@@ -268,7 +269,7 @@ module register_port_tb;
       if (!acked) begin
         fail($sformatf("core reset at %0d ns: access never acknowledged", offset));
       end
-      if (last_ack_time > reset_start + 33000 && last_ack_time < reset_end + 3000) begin
+      if (last_ack_time > reset_start + 43000 && last_ack_time < reset_end + 3000) begin
         fail($sformatf("core reset at %0d ns: ack during core reset", offset));
       end
       // An ack already in the synchronizer when the reset starts may still
@@ -278,7 +279,7 @@ module register_port_tb;
       if (done_in_core < 1 || done_in_core > 2) begin
         fail($sformatf("core reset at %0d ns: %0d core accesses", offset, done_in_core));
       end
-      if (last_ack_time > reset_start + 33000) begin
+      if (last_ack_time > reset_start + 43000) begin
         finished_after++;
         read_checked(ADDR_DWELL, value, "write finished after core reset");
       end else if (last_ack_time < reset_start) begin
diff --git a/tests/unit/control/sequencer_tb.sv b/tests/unit/control/sequencer_tb.sv
index 0a539ab..2e208d5 100644
--- a/tests/unit/control/sequencer_tb.sv
+++ b/tests/unit/control/sequencer_tb.sv
@@ -400,7 +400,8 @@ module sequencer_tb;
     end
     $display("sequencer bench, SOLVER_PIPES %0d, round trip %0d cycles", SOLVER_PIPES, round_trip);
     core_cycles(16);
-    if ((^{reg_ack, reg_rdata, run_start, run_active, measure_active, abort, dwell, link_run_enable,
+    // The read data is loaded only by an access, so it is left out here
+    if ((^{reg_ack, run_start, run_active, measure_active, abort, dwell, link_run_enable,
            link_reacquire, frame_tag, solve_start, sweeps, floor, tx_enable, element_start, element, pilot_done}) === 1'bx) begin
       fail("unknown output at the end of reset");
     end
@@ -408,7 +409,7 @@ module sequencer_tb;
     core_cycles(4);
 
     // Registers after reset
-    expect_register(ADDR_ID, 32'h4C43_0103, "ID");
+    expect_register(ADDR_ID, 32'h4C43_0203, "ID");
     expect_register(ADDR_CONTROL, 32'd0, "CONTROL");
     expect_register(ADDR_STATUS, 32'd0, "STATUS");
     expect_register(ADDR_DWELL, 32'd4, "DWELL");
@@ -446,7 +447,7 @@ module sequencer_tb;
     write_register(ADDR_UPDATE_CYCLES, 32'hFFFF_FFFF);
     write_register(ADDR_PROGRESS, 32'hFFFF_FFFF);
     write_register(8'h10, 32'hFFFF_FFFF);
-    expect_register(ADDR_ID, 32'h4C43_0103, "ID after write");
+    expect_register(ADDR_ID, 32'h4C43_0203, "ID after write");
     expect_register(ADDR_DWELL, 32'd5, "DWELL after stray writes");
     expect_register(ADDR_STATUS, 32'd0, "STATUS after stray writes");
     if (dwell != 8'd4 || sweeps != 4'd4 || floor != 16'd16) begin
