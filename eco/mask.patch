diff --git a/design.json b/design.json
index e54ebb7..185c8e3 100644
--- a/design.json
+++ b/design.json
@@ -89,7 +89,9 @@
       "+test=shadow",
       "+test=taps",
       "+test=slip",
-      "+test=abort"
+      "+test=abort",
+      "+test=mask",
+      "+test=mask_shadow"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/cases.py b/model/cases.py
index 2da51d0..b86001e 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -48,12 +48,13 @@ def pairs():
 class Case:
     """Received samples of a run and the register settings that go with them."""
 
-    def __init__(self, name, description, dwell, sweeps, floor, seed):
+    def __init__(self, name, description, dwell, sweeps, floor, seed, mask=0):
         self.name = name
         self.description = description
         self.dwell = dwell
         self.sweeps = sweeps
         self.floor = floor
+        self.mask = mask
         self.random = random.Random(seed)
         # samples[e][d] holds 32 (i, q) pairs received in slot d while element e transmits
         self.samples = [[None] * SLOTS for _ in range(grid.ELEMENTS)]
@@ -94,10 +95,11 @@ class Case:
         return words, largest_exponent
 
 
-def coupled_case(case, noise=1.0, level=0.9, cut=(), weak=(), weak_level=0.03):
+def coupled_case(case, noise=1.0, level=0.9, cut=(), weak=(), weak_level=0.03, faulty=()):
     """Received samples y = IDFT(P t(e) M(e, n) r(n)) with random gains and a symmetric coupling per bin.
 
-    Pairs in cut have no coupling at all, and pairs in weak a coupling weak_level times the usual.
+    Pairs in cut have no coupling at all, and pairs in weak a coupling weak_level times the usual. A faulty
+    element sends and receives full-scale junk in place of its couplings.
     """
     spectrum = chirp_spectrum()
     rng = case.random
@@ -139,6 +141,12 @@ def coupled_case(case, noise=1.0, level=0.9, cut=(), weak=(), weak_level=0.03):
     for (e, d), values in received.items():
         case.samples[e][d] = [(quantize(scale * v.real + rng.gauss(0.0, noise)),
                                quantize(scale * v.imag + rng.gauss(0.0, noise))) for v in values]
+
+    # Replace every slot that a faulty element sends or receives with junk
+    for e in faulty:
+        for d, n in grid.neighbors(e):
+            case.samples[e][d] = None
+            case.samples[n][grid.opposite(d)] = None
     case.fill_missing_slots()
     return case
 
@@ -183,17 +191,38 @@ def build(name):
                             noise=1.0, cut=cut, weak=weak, weak_level=0.004)
     if name == "fullscale":
         return full_scale_case(Case(name, "DWELL 128 with a full-scale coherent bin in every slot", 128, 1, 16, 606))
+    if name == "mask_edges":
+        # Excluded corner 7 with zero pairs, edge 32 with weak pairs, interior 27 sending and receiving junk, and
+        # bit 0 written too; unmasked, these would set WEAK_PAIR and UNCONNECTED
+        cut = [(6, 7), (7, 15)]
+        weak = [(24, 32), (32, 40)]
+        mask = (1 << 0) | (1 << 7) | (1 << 27) | (1 << 32)
+        return coupled_case(Case(name, "excluded corner, edge and interior elements with zero, weak and junk pairs",
+                                 1, 1, 16, 707, mask), noise=1.0, cut=cut, weak=weak, weak_level=0.004, faulty=[27])
+    if name == "mask_cut":
+        # Excluding 46, 47, 53 and 61 cuts off the corner block 54, 55 and 62, and 63, the last element of a sweep, is
+        # excluded too, so the sweep still counts its slot in UPDATE_CYCLES; a weak pair stays in use
+        weak = [(9, 10)]
+        mask = (1 << 46) | (1 << 47) | (1 << 53) | (1 << 61) | (1 << 63)
+        return coupled_case(Case(name, "a mask that cuts off a corner block, and a weak pair", 1, 1, 16, 808, mask),
+                            noise=1.0, weak=weak, weak_level=0.004, faulty=[46, 53])
+    if name == "mask_reference":
+        # Both neighbors of element 0 excluded: only element 0 keeps a tap. At SWEEPS 0 the normalization reads the
+        # estimate file that the previous run left, so the excluded elements' old estimates must read as 0
+        mask = (1 << 1) | (1 << 8)
+        return coupled_case(Case(name, "both neighbors of element 0 excluded, at SWEEPS 0", 1, 0, 16, 909, mask),
+                            noise=1.0, faulty=[1, 8])
     raise ValueError(f"unknown case {name}")
 
 
-CASES = ["workload", "quick_a", "quick_b", "shadow", "weak", "fullscale"]
+CASES = ["workload", "quick_a", "quick_b", "shadow", "weak", "fullscale", "mask_edges", "mask_cut", "mask_reference"]
 
 
 def write_case(case, directory):
     started = time.time()
     words = case.received_words()
     banks, largest_exponent = case.banks()
-    result = solver.solve(banks, case.sweeps, case.floor)
+    result = solver.solve(banks, case.sweeps, case.floor, case.mask)
     status = STATUS_DONE
     if result.weak_pair:
         status |= STATUS_WEAK_PAIR
@@ -203,7 +232,8 @@ def write_case(case, directory):
     with open(path, "w") as handle:
         handle.write(f"// Generated by model/cases.py: case {case.name}, {case.description}\n")
         handle.write("@0000\n")
-        for value in (CASE_MAGIC, case.dwell, case.sweeps, case.floor, status):
+        for value in (CASE_MAGIC, case.dwell, case.sweeps, case.floor, status,
+                      case.mask & 0xFFFF_FFFF, case.mask >> 32):
             handle.write(f"{value:x}\n")
         handle.write(f"@{RX_BASE:04x}\n")
         for word in words:
@@ -212,7 +242,8 @@ def write_case(case, directory):
         for tap in result.taps:
             handle.write(f"{tap:010x}\n")
     zero_taps = sum(1 for tap in result.taps if tap == 0)
-    print(f"cases: {case.name}: DWELL {case.dwell}, SWEEPS {case.sweeps}, FLOOR {case.floor}, status {status:04x}, "
+    print(f"cases: {case.name}: DWELL {case.dwell}, SWEEPS {case.sweeps}, FLOOR {case.floor}, mask {case.mask:016x}, "
+          f"status {status:04x}, "
           f"largest bank exponent {largest_exponent}, {zero_taps} zero taps, {time.time() - started:.1f} s -> {path}")
 
 
diff --git a/model/solver.py b/model/solver.py
index f09c04e..71ab2e5 100644
--- a/model/solver.py
+++ b/model/solver.py
@@ -197,6 +197,18 @@ def tap_word(value):
     raise AssertionError("25-bit value does not fit at exponent 7")
 
 
+def present_directions(element, exclude):
+    """Directions of the pairs that exist and touch no excluded element."""
+    if (exclude >> element) & 1:
+        return []
+    return [d for d, n in grid.neighbors(element) if not (exclude >> n) & 1]
+
+
+def shadow_mask(exclude):
+    """Element mask as START samples it: 64 bits, element 0 never excluded."""
+    return exclude & ((1 << grid.ELEMENTS) - 1) & ~1
+
+
 def pair_list(banks, k, element, estimates, directions):
     pairs = []
     for d in directions:
@@ -218,7 +230,7 @@ class BinResult:
     history: list
 
 
-def propagate(banks, k, floor):
+def propagate(banks, k, floor, exclude=0):
     """Start values: x(0) = 1, then passes until one sets nothing."""
     estimates = [(0, 0)] * grid.ELEMENTS
     valid = [False] * grid.ELEMENTS
@@ -234,7 +246,7 @@ def propagate(banks, k, floor):
         for e in order:
             if valid[e]:
                 continue
-            directions = [d for d, n in grid.neighbors(e) if valid[n]]
+            directions = [d for d in present_directions(e, exclude) if valid[grid.neighbor(e, d)]]
             if not directions:
                 continue
             result = update(pair_list(banks, k, e, estimates, directions), floor)
@@ -248,12 +260,12 @@ def propagate(banks, k, floor):
         forward = not forward
 
 
-def sweep(banks, k, floor, estimates):
+def sweep(banks, k, floor, estimates, exclude=0):
     """One damped Jacobi sweep in raster order over the old estimates."""
     new = []
     weak = False
     for e in range(grid.ELEMENTS):
-        directions = [d for d, _ in grid.neighbors(e)]
+        directions = present_directions(e, exclude)
         result = update(pair_list(banks, k, e, estimates, directions), floor)
         weak = weak or result.weak
         new.append(estimates[e] if result.value is None else damp(estimates[e], result.value))
@@ -271,15 +283,19 @@ def normalize(estimates):
     return taps
 
 
-def solve_bin(banks, k, sweeps, floor):
-    estimates, valid, weak, passes = propagate(banks, k, floor)
+def solve_bin(banks, k, sweeps, floor, exclude=0):
+    exclude = shadow_mask(exclude)
+    estimates, valid, weak, passes = propagate(banks, k, floor, exclude)
     history = [list(estimates)]
     for _ in range(sweeps):
-        estimates, sweep_weak = sweep(banks, k, floor, estimates)
+        estimates, sweep_weak = sweep(banks, k, floor, estimates, exclude)
         weak = weak or sweep_weak
         history.append(list(estimates))
+
+    # An excluded element is never valid, and only the others count as missed
+    missed = [e for e in range(grid.ELEMENTS) if not valid[e] and not (exclude >> e) & 1]
     return BinResult(normalize(estimates), estimates, valid, weak,
-                     not all(valid), passes, history)
+                     bool(missed), passes, history)
 
 
 @dataclass
@@ -290,12 +306,15 @@ class SolveResult:
     bins: list
 
 
-def solve(banks, sweeps, floor):
-    """Tap table (2048 words) and status flags from four banks of 2048 words."""
+def solve(banks, sweeps, floor, exclude=0):
+    """Tap table (2048 words) and status flags from four banks of 2048 words.
+
+    exclude is the element mask, bit e for element e, as MASK_HIGH and MASK_LOW give it; bit 0 is ignored.
+    """
     taps = [0] * (grid.ELEMENTS * grid.BINS)
     bins = []
     for k in range(grid.BINS):
-        result = solve_bin(banks, k, sweeps, floor)
+        result = solve_bin(banks, k, sweeps, floor, exclude)
         for e in range(grid.ELEMENTS):
             taps[grid.address(e, k)] = result.taps[e]
         bins.append(result)
diff --git a/rtl/lugano_cal.sv b/rtl/lugano_cal.sv
index 9ab6837..b3b7dfa 100644
--- a/rtl/lugano_cal.sv
+++ b/rtl/lugano_cal.sv
@@ -110,6 +110,7 @@ module lugano_cal #(
   logic        solve_start;
   logic [3:0]  sweeps;
   logic [15:0] floor;
+  logic [63:0] exclude;
   logic        solver_busy;
   logic        solve_done;
   logic        weak_pair;
@@ -151,6 +152,7 @@ module lugano_cal #(
     .solve_start      (solve_start),
     .sweeps           (sweeps),
     .floor            (floor),
+    .exclude          (exclude),
     .solver_busy      (solver_busy),
     .solve_done       (solve_done),
     .weak_pair        (weak_pair),
@@ -362,6 +364,7 @@ module lugano_cal #(
     .abort                 (abort),
     .sweeps                (sweeps),
     .floor                 (floor),
+    .exclude               (exclude),
     .busy                  (solver_busy),
     .done                  (solve_done),
     .weak_pair             (weak_pair),
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index ad2e683..ceb1738 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -48,6 +48,7 @@ module sequencer #(
   output logic        solve_start,
   output logic [3:0]  sweeps,
   output logic [15:0] floor,
+  output logic [63:0] exclude,
   input  logic        solver_busy,
   input  logic        solve_done,
   input  logic        weak_pair,
@@ -64,8 +65,10 @@ module sequencer #(
   localparam logic [7:0] ADDR_FLOOR         = 8'h05;
   localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h06;
   localparam logic [7:0] ADDR_PROGRESS      = 8'h07;
+  localparam logic [7:0] ADDR_MASK_LOW      = 8'h08;
+  localparam logic [7:0] ADDR_MASK_HIGH     = 8'h09;
 
-  localparam logic [31:0] ID_VALUE = {16'h4C43, 8'h01, 8'(SOLVER_PIPES)};
+  localparam logic [31:0] ID_VALUE = {16'h4C43, 8'h02, 8'(SOLVER_PIPES)};
 
   typedef enum logic [2:0] {
     STATE_IDLE,
@@ -138,15 +141,18 @@ module sequencer #(
   logic [7:0]  dwell_register;
   logic [3:0]  sweeps_register;
   logic [15:0] floor_register;
+  logic [63:1] mask_register;
 
   always_ff @(posedge register_clk) begin
     if (reset_q) begin
       dwell_register  <= 8'd4;
       sweeps_register <= 4'd4;
       floor_register  <= 16'd16;
+      mask_register   <= '0;
       dwell           <= 8'd4;
       sweeps          <= 4'd4;
       floor           <= 16'd16;
+      exclude[63:1]   <= '0;
     end else begin
       if (write_access && (reg_addr == ADDR_DWELL)) begin
         dwell_register <= dwell_written;
@@ -157,14 +163,24 @@ module sequencer #(
       if (write_access && (reg_addr == ADDR_FLOOR)) begin
         floor_register <= reg_wdata[15:0];
       end
+      if (write_access && (reg_addr == ADDR_MASK_LOW)) begin
+        mask_register[31:1] <= reg_wdata[31:1];
+      end
+      if (write_access && (reg_addr == ADDR_MASK_HIGH)) begin
+        mask_register[63:32] <= reg_wdata;
+      end
       if (start_accepted) begin
-        dwell  <= dwell_register;
-        sweeps <= sweeps_register;
-        floor  <= floor_register;
+        dwell         <= dwell_register;
+        sweeps        <= sweeps_register;
+        floor         <= floor_register;
+        exclude[63:1] <= mask_register;
       end
     end
   end
 
+  // Keep element 0 in every solve
+  assign exclude[0] = 1'b0;
+
   // Set and clear the sticky status bits
   // A set wins over a write-one-to-clear in the same cycle.
   logic done_flag;
@@ -214,6 +230,8 @@ module sequencer #(
       ADDR_FLOOR:         read_value = {16'd0, floor_register};
       ADDR_UPDATE_CYCLES: read_value = {16'd0, update_cycles};
       ADDR_PROGRESS:      read_value = {19'd0, solver_bin, 2'd0, element};
+      ADDR_MASK_LOW:      read_value = {mask_register[31:1], 1'b0};
+      ADDR_MASK_HIGH:     read_value = mask_register[63:32];
       default:            read_value = 32'd0;
     endcase
   end
diff --git a/rtl/solver.sv b/rtl/solver.sv
index 518531a..c4b9bd0 100644
--- a/rtl/solver.sv
+++ b/rtl/solver.sv
@@ -13,6 +13,7 @@ module solver #(
   input  logic              abort,
   input  logic [3:0]        sweeps,
   input  logic [15:0]       floor,
+  input  logic [63:0]       exclude,
   output logic              busy,
   output logic              done,
   output logic              weak_pair,
@@ -238,17 +239,25 @@ module solver #(
 
   // Register the cursor's neighborhood; an issue waits a cycle after each cursor move
   logic [16:0] near_valid;
+  logic [16:0] near_excluded;
+  logic [3:0]  edge_mask;
+  logic [3:0]  near_present;
   logic [3:0]  mask;
   logic [3:0]  neighbor_valid;
   logic [3:0]  reachable;
   logic        skip;
   logic        looked;
 
+  assign near_excluded = 17'({8'b0, exclude, 16'b0} >> cursor);
+  assign edge_mask     = {element[2:0] != 3'd0, element[5:3] != 3'd7, element[2:0] != 3'd7, element[5:3] != 3'd0};
+  assign near_present  = ~{near_excluded[7], near_excluded[16], near_excluded[9], near_excluded[0]};
+
+  // Look up the present pairs with the valid bits, so that the mask adds no gate to the issue
   always_ff @(posedge gclk) begin
     near_valid <= 17'({8'b0, valid, 16'b0} >> cursor);
+    mask       <= near_excluded[8] ? 4'd0 : edge_mask & near_present;
   end
 
-  assign mask           = {element[2:0] != 3'd0, element[5:3] != 3'd7, element[2:0] != 3'd7, element[5:3] != 3'd0};
   assign neighbor_valid = {near_valid[7], near_valid[16], near_valid[9], near_valid[0]};
   assign reachable      = mask & neighbor_valid;
   assign skip           = near_valid[8] || (reachable == 4'd0);
@@ -329,7 +338,7 @@ module solver #(
             changed  <= 1'b0;
             state    <= PROPAGATE;
           end else begin
-            unconnected <= !(&valid);
+            unconnected <= !(&(valid | exclude));
             sweep_count <= '0;
             if (sweeps == 4'd0) begin
               cursor <= 7'd8;
diff --git a/tb/lugano_cal_tb.sv b/tb/lugano_cal_tb.sv
index bd353a4..b827a19 100644
--- a/tb/lugano_cal_tb.sv
+++ b/tb/lugano_cal_tb.sv
@@ -11,6 +11,8 @@ module lugano_cal_tb;
   localparam logic [7:0] FLOOR = 8'h05;
   localparam logic [7:0] UPDATE_CYCLES = 8'h06;
   localparam logic [7:0] PROGRESS = 8'h07;
+  localparam logic [7:0] MASK_LOW = 8'h08;
+  localparam logic [7:0] MASK_HIGH = 8'h09;
 
   localparam logic [31:0] START = 32'h1;
   localparam logic [31:0] ABORT = 32'h2;
@@ -26,6 +28,7 @@ module lugano_cal_tb;
   localparam int UNCONNECTED = 13;
   localparam int ABORTED = 14;
   localparam logic [31:0] STICKY = 32'h0000_7F00;
+  localparam logic [31:0] ID_VALUE = 32'h4C43_0200;
 
   // Case image layout, one 64-bit word a line
   localparam int CASE_WORDS = 'h2810;
@@ -46,6 +49,7 @@ module lugano_cal_tb;
   real   period_ns = 1.0;
   real   rx_phase = 0.3;
   string test_name = "workload";
+  string case_dir = "tests/cases/";
   int    seed = 1;
   int    errors = 0;
   real   poll_ns = 1000.0;
@@ -94,6 +98,7 @@ module lugano_cal_tb;
   int          case_sweeps = 0;
   int          case_floor = 16;
   logic [31:0] case_status = 0;
+  logic [63:0] case_mask = 0;
 
   // Run bookkeeping
   int          round_trip = 40;
@@ -273,9 +278,9 @@ module lugano_cal_tb;
     for (int i = 0; i < CASE_WORDS; i++) begin
       case_image[i] = '0;
     end
-    $readmemh({"tests/cases/", name, ".hex"}, case_image);
+    $readmemh({case_dir, name, ".hex"}, case_image);
     if (case_image[0] !== CASE_MAGIC) begin
-      fail($sformatf("case file tests/cases/%s.hex missing or not a case", name));
+      fail($sformatf("case file %s%s.hex missing or not a case", case_dir, name));
       finish_bench();
     end
     case_name = name;
@@ -283,23 +288,37 @@ module lugano_cal_tb;
     case_sweeps = int'(case_image[2]);
     case_floor = int'(case_image[3]);
     case_status = case_image[4][31:0];
+    case_mask = {case_image[6][31:0], case_image[5][31:0]};
     for (int i = 0; i < RX_WORDS; i++) begin
       run_words[i] = case_image[RX_BASE + i][23:0];
     end
     for (int i = 0; i < TAPS; i++) begin
       case_taps[i] = case_image[TAP_BASE + i][38:0];
     end
-    note($sformatf("case %s: DWELL %0d, SWEEPS %0d, FLOOR %0d, status %04x", name, case_dwell, case_sweeps,
-                   case_floor, case_status));
+    note($sformatf("case %s: DWELL %0d, SWEEPS %0d, FLOOR %0d, mask %016x, status %04x", name, case_dwell,
+                   case_sweeps, case_floor, case_mask, case_status));
+  endtask
+
+  // Element mask of a case; bit 0 is written as the case gives it and reads 0
+  task automatic write_mask(logic [63:0] mask);
+    reg_write(MASK_LOW, mask[31:0]);
+    reg_write(MASK_HIGH, mask[63:32]);
+  endtask
+
+  task automatic expect_mask(logic [63:0] mask, string what);
+    expect_register(MASK_LOW, 32'hFFFF_FFFF, mask[31:0] & 32'hFFFF_FFFE, {what, ", MASK_LOW"});
+    expect_register(MASK_HIGH, 32'hFFFF_FFFF, mask[63:32], {what, ", MASK_HIGH"});
   endtask
 
   task automatic program_case();
     reg_write(DWELL, case_dwell);
     reg_write(SWEEPS, case_sweeps);
     reg_write(FLOOR, case_floor);
+    write_mask(case_mask);
     expect_register(DWELL, 32'hFFFF_FFFF, case_dwell, "DWELL read back");
     expect_register(SWEEPS, 32'hFFFF_FFFF, case_sweeps, "SWEEPS read back");
     expect_register(FLOOR, 32'hFFFF_FFFF, case_floor, "FLOOR read back");
+    expect_mask(case_mask, "mask read back");
   endtask
 
   // Tap checker references: the table as known, and what the running solve writes
@@ -561,7 +580,9 @@ module lugano_cal_tb;
     end
     reg_write(CONTROL, ABORT);
     wait_run_end(status);
-    expect_sticky(status & ~((32'h1 << WEAK_PAIR) | (32'h1 << UNCONNECTED)), (32'h1 << ABORTED),
+
+    // The bins solved so far may set only the solve flags that the whole run sets
+    expect_sticky(status & ~(case_status & ((32'h1 << WEAK_PAIR) | (32'h1 << UNCONNECTED))), (32'h1 << ABORTED),
                   $sformatf("solve of case %s aborted", case_name));
     check_table_partial(exact_bins);
     runs_completed++;
@@ -643,13 +664,14 @@ module lugano_cal_tb;
   endtask
 
   task automatic check_reset_values(string what);
-    expect_register(ID, 32'hFFFF_FF00, 32'h4C43_0100, what);
+    expect_register(ID, 32'hFFFF_FF00, ID_VALUE, what);
     expect_register(STATUS, 32'hFFFF_FFFB, 32'h0, what);
     expect_register(DWELL, 32'hFFFF_FFFF, 32'd4, what);
     expect_register(SWEEPS, 32'hFFFF_FFFF, 32'd4, what);
     expect_register(FLOOR, 32'hFFFF_FFFF, 32'd16, what);
     expect_register(UPDATE_CYCLES, 32'hFFFF_FFFF, 32'd0, what);
     expect_register(PROGRESS, 32'hFFFF_FFFF, 32'd0, what);
+    expect_mask(64'h0, what);
   endtask
 
   // Tests
@@ -661,7 +683,7 @@ module lugano_cal_tb;
     bit          acked;
     power_up();
     reg_read(ID, id, acked);
-    if (id[31:8] != 24'h4C43_01 || id[7:0] < 1 || id[7:0] > 3) begin
+    if (id[31:8] != ID_VALUE[31:8] || id[7:0] < 1 || id[7:0] > 3) begin
       fail($sformatf("ID reads %08x", id));
     end
     $display("FIGURE solver_pipes %0d", id[7:0]);
@@ -708,14 +730,24 @@ module lugano_cal_tb;
     reg_write(FLOOR, 32'hABCD_1234);
     expect_register(FLOOR, 32'hFFFF_FFFF, 32'h1234, "FLOOR field");
     reg_write(ID, 32'h0);
-    expect_register(ID, 32'hFFFF_FF00, 32'h4C43_0100, "ID is read-only");
+    expect_register(ID, 32'hFFFF_FF00, ID_VALUE, "ID is read-only");
     reg_write(UPDATE_CYCLES, 32'h1234);
     expect_register(UPDATE_CYCLES, 32'hFFFF_FFFF, 0, "UPDATE_CYCLES is read-only");
     reg_write(PROGRESS, 32'h1F3F);
     expect_register(PROGRESS, 32'hFFFF_FFFF, 0, "PROGRESS is read-only");
     expect_register(CONTROL, 32'hFFFF_FFFF, 0, "CONTROL reads 0");
-    reg_write(8'h08, 32'hFFFF_FFFF);
-    expect_register(8'h08, 32'hFFFF_FFFF, 0, "address 08 reads 0");
+    reg_write(MASK_LOW, 32'hFFFF_FFFF);
+    expect_register(MASK_LOW, 32'hFFFF_FFFF, 32'hFFFF_FFFE, "MASK_LOW bit 0 reads 0");
+    expect_register(MASK_HIGH, 32'hFFFF_FFFF, 0, "MASK_HIGH apart from MASK_LOW");
+    reg_write(MASK_HIGH, 32'hFFFF_FFFF);
+    expect_register(MASK_HIGH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "MASK_HIGH all ones");
+    write_mask(64'h5A3C_C3A5_96E1_1E69);
+    expect_mask(64'h5A3C_C3A5_96E1_1E69, "MASK patterns");
+    write_mask(64'hA5C3_3C5A_691E_E196);
+    expect_mask(64'hA5C3_3C5A_691E_E196, "MASK inverted patterns");
+    reg_write(8'h0A, 32'hFFFF_FFFF);
+    expect_register(8'h0A, 32'hFFFF_FFFF, 0, "address 0a reads 0");
+    expect_register(8'h88, 32'hFFFF_FFFF, 0, "address 88 reads 0");
     expect_register(8'hFF, 32'hFFFF_FFFF, 0, "address ff reads 0");
     expect_register(8'h82, 32'hFFFF_FFFF, 0, "address 82 reads 0");
     reg_write(STATUS, 32'hFFFF_FFFF);
@@ -723,6 +755,7 @@ module lugano_cal_tb;
     reg_write(DWELL, 4);
     reg_write(SWEEPS, 4);
     reg_write(FLOOR, 16);
+    write_mask(64'h0);
   endtask
 
   // Raise one access and assert a reset a number of core cycles after the edge that first samples it; the steps are
@@ -794,7 +827,7 @@ module lugano_cal_tb;
       reg_write(FLOOR, 32'h55);
     join
     reg_read(ID, data, read_acked);
-    if (read_acked && data[31:8] != 24'h4C43_01) begin
+    if (read_acked && data[31:8] != ID_VALUE[31:8]) begin
       fail($sformatf("ID right after a core reset reads %08x", data));
     end
     expect_register(FLOOR, 32'hFFFF_FFFF, 32'h55, "write waiting through a core reset");
@@ -956,6 +989,13 @@ module lugano_cal_tb;
     test_mode = 1;
     core_reset_pulse(CORE_RESET_CYCLES);
     repeat (8) @(negedge clk_core);
+
+    // Reset the register port in test mode too, and read in the first cycle after it
+    @(negedge reg_clk);
+    u_register.assert_reset();
+    #(real'(REG_RESET_CYCLES) * REG_PERIOD_NS);
+    u_register.release_reset();
+    expect_register(ID, 32'hFFFF_FF00, ID_VALUE, "first access after a register port reset in test mode");
     test_mode = 0;
     u_tap.stop_stream();
     u_tap.expect_ready = 0;
@@ -1326,10 +1366,149 @@ module lugano_cal_tb;
     partial_case("quick_a", 64);
   endtask
 
+  // UPDATE_CYCLES of a masked run must stay 63 update periods of the pipeline count in ID
+  task automatic check_update_cycles(string what);
+    logic [31:0] id;
+    logic [31:0] cycles;
+    int          period;
+    bit          acked;
+    reg_read(ID, id, acked);
+    period = (id[7:0] == 8'd1) ? 8 : (id[7:0] == 8'd2) ? 4 : 3;
+    reg_read(UPDATE_CYCLES, cycles, acked);
+    if (cycles != 32'(63 * period)) begin
+      fail($sformatf("%s: UPDATE_CYCLES reads %0d, expected %0d", what, cycles, 63 * period));
+    end
+    $display("FIGURE update_cycles %0.3f", real'(cycles) / 63.0);
+  endtask
+
+  task automatic test_mask();
+    logic [31:0] status;
+    logic [31:0] data;
+    bit          acked;
+    power_up();
+    register_map_checks();
+
+    // Receive reset: a read during a long reset, then the minimum length with a read in the first cycle after it
+    note("MASK through receive resets");
+    write_mask(64'hC0FF_EE00_1234_5679);
+    fork
+      rx_reset_pulse(200);
+      begin
+        #(10.0);
+        expect_register(MASK_HIGH, 32'hFFFF_FFFF, 32'hC0FF_EE00, "MASK_HIGH read during a receive reset");
+      end
+    join
+    rx_reset_pulse(RX_RESET_CYCLES);
+    expect_mask(64'hC0FF_EE00_1234_5679, "first access after a receive reset");
+    wait_status_bit(LINK_LOCKED, 1, 2000.0);
+
+    // Register port reset, then a read raised in the first cycle after it
+    note("MASK through a register port reset");
+    @(negedge reg_clk);
+    u_register.assert_reset();
+    #(real'(REG_RESET_CYCLES) * REG_PERIOD_NS);
+    u_register.release_reset();
+    expect_mask(64'hC0FF_EE00_1234_5679, "first access after a register port reset");
+
+    // Core reset: a read raised during it is performed after it, then a write in the first cycle after the next one
+    note("MASK through core resets");
+    fork
+      core_reset_pulse(CORE_RESET_CYCLES);
+      begin
+        wait (!core_rst_n);
+        reg_read(MASK_LOW, data, acked);
+        if (acked && data != 0) begin
+          fail($sformatf("MASK_LOW read raised during a core reset reads %08x", data));
+        end
+      end
+    join
+    check_reset_values("after a core reset with a mask set");
+    write_mask(64'h8000_0001_0000_0003);
+    fork
+      core_reset_pulse(CORE_RESET_CYCLES);
+      begin
+        @(posedge core_rst_n);
+        reg_write(MASK_HIGH, 32'h0000_0180);
+      end
+    join
+    expect_mask(64'h0000_0180_0000_0000, "write in the first cycle after a core reset");
+    wait_status_bit(LINK_LOCKED, 1, 2000.0);
+
+    // Excluded corner, edge and interior elements: no WEAK_PAIR, no UNCONNECTED, their taps 0
+    note("excluded corner, edge and interior elements");
+    run_case("mask_edges", 41);
+    check_update_cycles("run with a mask");
+
+    // Both neighbors of element 0 excluded
+    note("every neighbor of element 0 excluded");
+    run_case("mask_reference", 19);
+
+    // A cut grid with a weak pair; receive and register port resets in the solve keep the run's mask
+    note("mask that cuts the grid, receive and register port resets in the solve");
+    load_case("mask_cut");
+    program_case();
+    clear_status();
+    start_run(77);
+    wait_status_bit(SOLVING, 1, run_limit_ns(case_dwell, 0));
+    rx_reset_pulse(RX_RESET_CYCLES);
+    expect_mask(case_mask, "first access after a receive reset in the solve");
+    @(negedge reg_clk);
+    u_register.assert_reset();
+    #(real'(REG_RESET_CYCLES) * REG_PERIOD_NS);
+    u_register.release_reset();
+    expect_mask(case_mask, "first access after a register port reset in the solve");
+    wait_run_end(status);
+    expect_sticky(status, (32'h1 << DONE) | case_status, "end of case mask_cut");
+    check_table();
+    runs_completed++;
+    check_update_cycles("run with a mask and resets in its solve");
+  endtask
+
+  // Every element excluded: element 0 keeps the tap 1.0 and all others are 0 whatever the data, and no flag is set
+  task automatic exclude_every_element();
+    case_mask = '1;
+    case_status = 32'h1 << DONE;
+    for (int i = 0; i < TAPS; i++) begin
+      case_taps[i] = (i < 32) ? {3'd0, 18'd16384, 18'd0} : '0;
+    end
+    note($sformatf("case %s with every element excluded", case_name));
+  endtask
+
+  // Mask writes during the measurement and the solve read back at once and act at the next START
+  task automatic test_mask_shadow();
+    logic [31:0] status;
+    logic [63:0] next_mask;
+    power_up();
+    load_case("mask_edges");
+    next_mask = case_mask;
+    exclude_every_element();
+    program_case();
+    clear_status();
+    start_run(29);
+    wait_headers(3);
+    note("MASK writes during the measurement");
+    write_mask(64'h0);
+    expect_mask(64'h0, "MASK written in the measurement");
+    wait_status_bit(SOLVING, 1, run_limit_ns(case_dwell, 0));
+    note("MASK writes during the solve");
+    write_mask(next_mask);
+    expect_mask(next_mask, "MASK written in the solve");
+    wait_run_end(status);
+    expect_sticky(status, (32'h1 << DONE) | case_status, "run with MASK writes in it");
+    check_table();
+    runs_completed++;
+
+    // The next START takes the mask written during the last run
+    load_case("mask_edges");
+    clear_status();
+    partial_run(52, CHECKED_BINS, 0);
+  endtask
+
   // Test selection
   initial begin
     real     watchdog_us;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_dir));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($urandom(seed));
@@ -1344,6 +1523,8 @@ module lugano_cal_tb;
       "taps":     rx_phase = 0.40;
       "slip":     rx_phase = 0.55;
       "abort":    rx_phase = 0.10;
+      "mask":     rx_phase = 0.65;
+      "mask_shadow": rx_phase = 0.35;
       default:    rx_phase = 0.30;
     endcase
     void'($value$plusargs("rx_phase=%f", rx_phase));
@@ -1368,6 +1549,8 @@ module lugano_cal_tb;
       "taps":     test_taps();
       "slip":     test_slip();
       "abort":    test_abort();
+      "mask":     test_mask();
+      "mask_shadow": test_mask_shadow();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
diff --git a/tests/unit/solver/solver_tb.sv b/tests/unit/solver/solver_tb.sv
index 8782cf4..41ba650 100644
--- a/tests/unit/solver/solver_tb.sv
+++ b/tests/unit/solver/solver_tb.sv
@@ -10,6 +10,7 @@ module solver_tb #(
   logic abort = 1'b0;
   logic [3:0] sweeps;
   logic [15:0] floor;
+  logic [63:0] exclude;
 
   always #0.5 clk = !clk;
 
@@ -50,6 +51,7 @@ module solver_tb #(
     .abort                 (abort),
     .sweeps                (sweeps),
     .floor                 (floor),
+    .exclude               (exclude),
     .busy                  (busy),
     .done                  (done),
     .weak_pair             (weak_pair),
@@ -182,6 +184,9 @@ module solver_tb #(
     if (!$value$plusargs("floor=%d", floor)) begin
       floor = 16'd16;
     end
+    if (!$value$plusargs("exclude=%h", exclude)) begin
+      exclude = 64'h0;
+    end
     trace = $test$plusargs("trace");
     if (!$value$plusargs("abort=%d", abort_at)) begin
       abort_at = 0;
diff --git a/tests/unit/solver/test_solver.py b/tests/unit/solver/test_solver.py
index 8369593..21f8f8d 100644
--- a/tests/unit/solver/test_solver.py
+++ b/tests/unit/solver/test_solver.py
@@ -37,6 +37,12 @@ SOURCES = [
 ]
 PERIOD = {1: 8, 2: 4, 3: 3}
 
+# Element masks: corner 7, edge 32 and interior 27; a wall of 46, 47, 53 and 61 around the corner block 54, 55, 62
+# and 63; both neighbors of element 0. The solver takes the shadow, whose bit 0 the sequencer holds at 0.
+MASK_CORNER_EDGE_INTERIOR = (1 << 7) | (1 << 27) | (1 << 32)
+MASK_CUT = (1 << 46) | (1 << 47) | (1 << 53) | (1 << 61)
+MASK_REFERENCE = (1 << 1) | (1 << 8)
+
 
 def build(pipes):
     digest = hashlib.sha256(str(pipes).encode())
@@ -217,8 +223,9 @@ def check_noisy(banks, truth, failures, sweeps=6):
 
 # RTL runs
 
-def run_case(binary, prefix, sweeps, floor, abort=0):
-    command = [str(binary), f"+case={prefix}", f"+sweeps={sweeps}", f"+floor={floor}", f"+abort={abort}"]
+def run_case(binary, prefix, sweeps, floor, abort=0, exclude=0):
+    command = [str(binary), f"+case={prefix}", f"+sweeps={sweeps}", f"+floor={floor}", f"+abort={abort}",
+               f"+exclude={exclude:016x}"]
     output = subprocess.run(command, check=True, capture_output=True, text=True, timeout=60).stdout
     result = None
     errors = []
@@ -281,13 +288,16 @@ def main():
     spread, _ = coupled_banks(rng, 150000, 0.0, weak_reference=True)
     tiny = tiny_banks(rng)
     cases = [
-        ("consistent", consistent, 0, 16, 0),
-        ("noisy", noisy, 3, 16, 0),
-        ("edges", edges, 2, 16, 0),
-        ("arbitrary", arbitrary, 1, 7, 0),
-        ("spread", spread, 15, 1, 0),
-        ("tiny", tiny, 2, 0, 0),
-        ("abort", consistent, 1, 16, 3000),
+        ("consistent", consistent, 0, 16, 0, 0),
+        ("noisy", noisy, 3, 16, 0, 0),
+        ("edges", edges, 2, 16, 0, 0),
+        ("arbitrary", arbitrary, 1, 7, 0, 0),
+        ("spread", spread, 15, 1, 0, 0),
+        ("tiny", tiny, 2, 0, 0, 0),
+        ("abort", consistent, 1, 16, 3000, 0),
+        ("masked", noisy, 2, 16, 0, MASK_CORNER_EDGE_INTERIOR | MASK_CUT),
+        ("isolated", noisy, 1, 16, 0, MASK_REFERENCE),
+        ("masked_abort", arbitrary, 1, 7, 3000, MASK_CORNER_EDGE_INTERIOR),
     ]
 
     print("model: numeric checks")
@@ -296,17 +306,17 @@ def main():
 
     print("model: expected taps")
     expected = {}
-    for name, banks, sweeps, floor, _ in cases:
+    for name, banks, sweeps, floor, _, exclude in cases:
         write_case(BUILD / name, banks)
-        expected[name] = model.solve(banks, sweeps, floor)
-        print(f"  {name}: SWEEPS {sweeps}, FLOOR {floor}, weak {expected[name].weak_pair}, "
+        expected[name] = model.solve(banks, sweeps, floor, exclude)
+        print(f"  {name}: SWEEPS {sweeps}, FLOOR {floor}, exclude {exclude:016x}, weak {expected[name].weak_pair}, "
               f"unconnected {expected[name].unconnected}")
 
     for pipes in arguments.pipes:
         binary = build(pipes)
         print(f"rtl: SOLVER_PIPES={pipes}, one update every {PERIOD[pipes]} cycles expected")
-        for name, _, sweeps, floor, abort in cases:
-            result, errors = run_case(binary, BUILD / name, sweeps, floor, abort)
+        for name, _, sweeps, floor, abort, exclude in cases:
+            result, errors = run_case(binary, BUILD / name, sweeps, floor, abort, exclude)
             taps = read_taps(f"{BUILD / name}.taps.hex")
             compare(name, pipes, sweeps, expected[name], result, errors, taps, arguments.corrupt, failures)
             if result and sweeps > 0 and result["update_cycles"] != 63 * PERIOD[pipes]:
