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
