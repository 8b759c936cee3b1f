// Least-squares coupling solver

module solver #(
  parameter int SOLVER_PIPES = 1
) (
  input  logic              clk,
  input  logic              clk_free,
  input  logic              rst_n,
  input  logic              scan_en,

  // Control
  input  logic              start,
  input  logic              abort,
  input  logic [3:0]        sweeps,
  input  logic [15:0]       floor,
  output logic              busy,
  output logic              done,
  output logic              weak_pair,
  output logic              unconnected,
  output logic [15:0]       update_cycles,
  output logic [4:0]        bin,

  // Coupling banks through the accumulator
  output logic              bank_read_en,
  output logic [3:0][10:0]  bank_read_addr,
  input  logic [3:0][38:0]  bank_read_data,

  // Estimate files
  output logic              estimate_a_read_en,
  output logic [5:0]        estimate_a_read_addr,
  input  logic [63:0]       estimate_a_read_data,
  output logic              estimate_a_write_en,
  output logic [5:0]        estimate_a_write_addr,
  output logic [63:0]       estimate_a_write_data,
  output logic              estimate_b_read_en,
  output logic [5:0]        estimate_b_read_addr,
  input  logic [63:0]       estimate_b_read_data,
  output logic              estimate_b_write_en,
  output logic [5:0]        estimate_b_write_addr,
  output logic [63:0]       estimate_b_write_data,

  // Taps
  output logic              tap_write_valid,
  output logic [10:0]       tap_write_addr,
  output logic [38:0]       tap_write_data
);

  // An update is issued every PERIOD cycles in sweeps. Its neighbor products run
  // LAG periods after its pair products, on the same pipes.
  localparam int PERIOD = (SOLVER_PIPES == 1) ? 8 : (SOLVER_PIPES == 2) ? 4 : 3;
  localparam int LAG    = (PERIOD == 3) ? 2 : 1;
  localparam int DELAY  = LAG * PERIOD;
  localparam int UNITS  = (PERIOD == 3) ? 2 : 1;

  // Schedule pair products conj(a) b
  function automatic int pair_pipe(int pair);
    return (SOLVER_PIPES == 1) ? 0 : pair % 2;
  endfunction

  function automatic int pair_phase(int pair);
    return (SOLVER_PIPES == 1) ? pair : pair / 2;
  endfunction

  // Schedule neighbor products p x
  function automatic int neighbor_pipe(int pair);
    if (SOLVER_PIPES == 1) begin
      return 0;
    end else if (SOLVER_PIPES == 2) begin
      return pair % 2;
    end
    return (pair < 2) ? 2 : pair - 2;
  endfunction

  function automatic int neighbor_phase(int pair);
    if (SOLVER_PIPES == 1) begin
      return 4 + pair;
    end else if (SOLVER_PIPES == 2) begin
      return 2 + pair / 2;
    end
    return (pair < 2) ? pair : 2;
  endfunction

  // Schedule magnitude squares
  function automatic int square_unit(int pair);
    return (UNITS == 2) ? pair % 2 : 0;
  endfunction

  function automatic int square_phase(int pair);
    return (UNITS == 2) ? pair / 2 : pair;
  endfunction

  // Load offsets from the issue
  localparam int A_LOAD        = 3;
  localparam int B_LOAD        = 4;
  localparam int COMMON_LOAD   = 6;
  localparam int SHIFT_LOAD    = 8;
  localparam int NEIGHBOR_LAST = (SOLVER_PIPES == 1) ? 7 : (SOLVER_PIPES == 2) ? 3 : 2;
  localparam int SUM_READY     = 8 + DELAY + NEIGHBOR_LAST;
  localparam int INVERSE_LOAD  = (SUM_READY - 1 < PERIOD + 8) ? SUM_READY - 1 : PERIOD + 8;
  localparam int INVERSE_HOLD  = (SUM_READY + 2 < INVERSE_LOAD + 2 + PERIOD) ? SUM_READY + 2 : INVERSE_LOAD + 2 + PERIOD;
  localparam int QUOTIENT_LOAD = SUM_READY + 2;
  localparam int OLD_READ      = SUM_READY + 5;
  localparam int OLD_LOAD      = SUM_READY + 7;
  localparam int WRITE_LOAD    = SUM_READY + 10;
  localparam int WINDOW_READ   = 2 + DELAY;
  localparam int WINDOW_SHIFT  = 4 + DELAY;
  localparam int STAGES        = (WRITE_LOAD - 1) / PERIOD + 1;
  localparam int SPAN          = STAGES * PERIOD;

  localparam logic [17:0] ONE = 18'd16384;

  // Reset copy and clock gate
  logic reset_q;
  logic gclk;
  logic active;

  always_ff @(posedge clk_free) begin
    reset_q <= !rst_n;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (reset_q | start | active | done),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Rotate the one-hot slot phase
  logic [PERIOD-1:0] phase;
  logic              slot_end;

  assign slot_end = phase[PERIOD-1];

  // Drive each group of loads from its own copy of phase, so that no phase bit carries
  // the whole solver's fanout. A copy feeds back on itself, which keeps synthesis from
  // merging it with phase. Sequencing and tags use phase itself.
  logic [PERIOD-1:0] phase_a_word;
  logic [PERIOD-1:0] phase_b_word;
  logic [PERIOD-1:0] phase_operand;
  logic [PERIOD-1:0] phase_product;
  logic [PERIOD-1:0] phase_sum_real;
  logic [PERIOD-1:0] phase_sum_imaginary;
  logic [PERIOD-1:0] phase_result;

  always_ff @(posedge gclk) begin
    if (reset_q) begin
      phase               <= PERIOD'(1);
      phase_a_word        <= PERIOD'(1);
      phase_b_word        <= PERIOD'(1);
      phase_operand       <= PERIOD'(1);
      phase_product       <= PERIOD'(1);
      phase_sum_real      <= PERIOD'(1);
      phase_sum_imaginary <= PERIOD'(1);
      phase_result        <= PERIOD'(1);
    end else begin
      phase               <= {phase[PERIOD-2:0], phase[PERIOD-1]};
      phase_a_word        <= {phase_a_word[PERIOD-2:0], phase_a_word[PERIOD-1]};
      phase_b_word        <= {phase_b_word[PERIOD-2:0], phase_b_word[PERIOD-1]};
      phase_operand       <= {phase_operand[PERIOD-2:0], phase_operand[PERIOD-1]};
      phase_product       <= {phase_product[PERIOD-2:0], phase_product[PERIOD-1]};
      phase_sum_real      <= {phase_sum_real[PERIOD-2:0], phase_sum_real[PERIOD-1]};
      phase_sum_imaginary <= {phase_sum_imaginary[PERIOD-2:0], phase_sum_imaginary[PERIOD-1]};
      phase_result        <= {phase_result[PERIOD-2:0], phase_result[PERIOD-1]};
    end
  end

  // Check every copy against phase once out of reset. The case inequality lets the
  // check wait while reset_q is still unknown in a four-state simulation.
  always @(posedge clk) begin
    assert (reset_q !== 1'b0
            || {phase_a_word, phase_b_word, phase_operand, phase_product,
                phase_sum_real, phase_sum_imaginary, phase_result} == {7{phase}})
      else $error("solver: a copy of phase differs from phase");
  end

  // Sequencer states
  typedef enum logic [2:0] {
    IDLE,
    START_BIN,
    PROPAGATE,
    NEXT_PASS,
    SWEEP,
    SWEEP_DRAIN,
    TAP,
    TAP_DRAIN
  } state_t;

  state_t state;

  logic propagating;
  logic sweeping;
  logic tapping;

  assign active      = state != IDLE;
  assign busy        = active;
  assign propagating = (state == PROPAGATE) || (state == NEXT_PASS);
  assign sweeping    = (state == SWEEP) || (state == SWEEP_DRAIN);
  assign tapping     = (state == TAP) || (state == TAP_DRAIN);

  // Update tags, one stage per period
  logic [STAGES-1:0] tag_update;
  logic [STAGES-1:0] tag_slide;
  logic [STAGES-1:0] tag_own_valid;
  logic [STAGES-1:0] tag_south_valid;
  logic [STAGES-1:0] tag_solvable;
  logic [5:0]        tag_element [STAGES];
  logic [3:0]        tag_pairs [STAGES];
  logic [3:0]        tag_usable [STAGES];
  logic [4:0]        tag_shift [STAGES];

  // Mark updates by age in cycles
  logic [SPAN-1:0] live;
  logic [SPAN-1:0] slide;
  logic            empty;

  for (genvar j = 0; j < SPAN; j++) begin : g_live
    assign live[j]  = tag_update[j / PERIOD] && phase[j % PERIOD];
    assign slide[j] = tag_slide[j / PERIOD] && phase[j % PERIOD];
  end

  assign empty = !(|tag_update) && !(|tag_slide);

  // The cursor is element + 8, so that eight extra slots fill the window before a
  // sweep. Until a sweep has written every element, the file word of an element that
  // propagation never set is stale and reads as zero.
  logic [6:0]  cursor;
  logic [5:0]  element;
  logic        write_propagate;
  logic        backward;
  logic        changed;
  logic [63:0] valid;
  logic [3:0]  sweep_count;
  logic        old_file;
  logic        stale;
  logic        issue;

  assign element = cursor[5:0] - 6'd8;

  // Register the cursor's neighborhood; an issue waits a cycle after each cursor move
  logic [16:0] near_valid;
  logic [3:0]  mask;
  logic [3:0]  neighbor_valid;
  logic [3:0]  reachable;
  logic        skip;
  logic        looked;

  always_ff @(posedge gclk) begin
    near_valid <= 17'({8'b0, valid, 16'b0} >> cursor);
  end

  assign mask           = {element[2:0] != 3'd0, element[5:3] != 3'd7, element[2:0] != 3'd7, element[5:3] != 3'd0};
  assign neighbor_valid = {near_valid[7], near_valid[16], near_valid[9], near_valid[0]};
  assign reachable      = mask & neighbor_valid;
  assign skip           = near_valid[8] || (reachable == 4'd0);

  // Issue on the last slot phase
  logic pass_over;
  logic issue_update;

  assign pass_over    = backward ? (cursor < 7'd8) : (cursor > 7'd71);
  assign issue_update = issue && cursor >= 7'd8;

  always_comb begin
    issue = 1'b0;
    if (slot_end) begin
      case (state)
        PROPAGATE: issue = empty && looked && !skip && !pass_over;
        SWEEP:     issue = looked;
        TAP:       issue = looked;
        default:   issue = 1'b0;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (reset_q || abort) begin
      state       <= IDLE;
      bin         <= '0;
      cursor      <= '0;
      backward    <= 1'b0;
      changed     <= 1'b0;
      sweep_count <= '0;
      old_file    <= 1'b0;
      stale       <= 1'b0;
      looked      <= 1'b0;
      done        <= 1'b0;
      unconnected <= 1'b0;
    end else begin
      done        <= 1'b0;
      unconnected <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            bin   <= '0;
            state <= START_BIN;
          end
        end

        START_BIN: begin
          looked   <= 1'b0;
          cursor   <= 7'd8;
          backward <= 1'b0;
          changed  <= 1'b0;
          old_file <= 1'b0;
          stale    <= 1'b1;
          state    <= PROPAGATE;
        end

        // Walk the pass while nothing is in flight
        PROPAGATE: begin
          if (empty) begin
            looked <= !looked || !(skip || issue);
            if (pass_over) begin
              state <= NEXT_PASS;
            end else if (looked && (skip || issue)) begin
              cursor <= backward ? cursor - 7'd1 : cursor + 7'd1;
            end
          end
          if (write_propagate) begin
            changed <= 1'b1;
          end
        end

        NEXT_PASS: begin
          looked <= 1'b0;
          if (changed) begin
            backward <= !backward;
            cursor   <= backward ? 7'd8 : 7'd71;
            changed  <= 1'b0;
            state    <= PROPAGATE;
          end else begin
            unconnected <= !(&valid);
            sweep_count <= '0;
            if (sweeps == 4'd0) begin
              cursor <= 7'd8;
              state  <= TAP;
            end else begin
              cursor <= 7'd0;
              state  <= SWEEP;
            end
          end
        end

        SWEEP: begin
          looked <= !issue;
          if (issue) begin
            cursor <= cursor + 7'd1;
            if (cursor == 7'd71) begin
              state <= SWEEP_DRAIN;
            end
          end
        end

        SWEEP_DRAIN: begin
          looked <= 1'b0;
          if (empty) begin
            sweep_count <= sweep_count + 4'd1;
            old_file    <= !old_file;
            stale       <= 1'b0;
            if (sweep_count + 4'd1 == sweeps) begin
              cursor <= 7'd8;
              state  <= TAP;
            end else begin
              cursor <= 7'd0;
              state  <= SWEEP;
            end
          end
        end

        TAP: begin
          looked <= !issue;
          if (issue) begin
            cursor <= cursor + 7'd1;
            if (cursor == 7'd71) begin
              state <= TAP_DRAIN;
            end
          end
        end

        TAP_DRAIN: begin
          if (empty) begin
            if (bin == 5'd31) begin
              done  <= 1'b1;
              state <= IDLE;
            end else begin
              bin   <= bin + 5'd1;
              state <= START_BIN;
            end
          end
        end
      endcase
    end
  end

  // Track valid elements
  always_ff @(posedge gclk) begin
    if (state == START_BIN) begin
      valid <= 64'd1;
    end else if (write_propagate) begin
      valid[tag_element[(WRITE_LOAD - 1) / PERIOD]] <= 1'b1;
    end
  end

  // Time the issues of a sweep
  logic [15:0] sweep_clock;

  always_ff @(posedge gclk) begin
    if (reset_q) begin
      update_cycles <= '0;
    end else if (issue && sweeping && cursor == 7'd71) begin
      update_cycles <= sweep_clock;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue && cursor == 7'd8) begin
      sweep_clock <= 16'd1;
    end else begin
      sweep_clock <= sweep_clock + 16'd1;
    end
  end

  // Shift the tags each period
  always_ff @(posedge gclk) begin
    if (reset_q || abort) begin
      tag_update <= '0;
      tag_slide  <= '0;
    end else if (slot_end) begin
      tag_update <= {tag_update[STAGES-2:0], issue_update};
      tag_slide  <= {tag_slide[STAGES-2:0], issue && sweeping};
    end
  end

  logic [3:0]        square_usable;
  logic [35:0]       square_term [UNITS];
  logic [5:0]        base;
  logic [2:0]        common;
  logic [37:0]       denominator;
  logic              solvable;

  always_ff @(posedge gclk) begin
    if (slot_end) begin
      for (int k = 1; k < STAGES; k++) begin
        tag_element[k] <= tag_element[k-1];
        tag_pairs[k]   <= tag_pairs[k-1];
        tag_usable[k]  <= tag_usable[k-1];
        tag_shift[k]   <= tag_shift[k-1];
      end
      tag_element[0]  <= element;
      tag_pairs[0]    <= propagating ? reachable : tapping ? 4'b0001 : mask;
      tag_usable[0]   <= 4'd0;
      tag_shift[0]    <= 5'd0;
      tag_own_valid   <= {tag_own_valid[STAGES-2:0], near_valid[8] || !stale};
      tag_south_valid <= {tag_south_valid[STAGES-2:0], near_valid[16] || !stale};
      tag_solvable    <= {tag_solvable[STAGES-2:0], 1'b0};
    end

    // Record usable pairs
    for (int d = 0; d < 4; d++) begin
      if (phase[(7 + square_phase(d)) % PERIOD]) begin
        tag_usable[(8 + square_phase(d)) / PERIOD][d] <= square_usable[d];
      end
    end

    // Record the product window
    if (phase[(SHIFT_LOAD - 1) % PERIOD]) begin
      tag_shift[SHIFT_LOAD / PERIOD] <= 5'(base - {common, 1'b0});
    end

    // Record a nonzero denominator
    if (phase[(INVERSE_LOAD - 1) % PERIOD]) begin
      tag_solvable[INVERSE_LOAD / PERIOD] <= solvable;
    end
  end

  // Read a words, then b words
  logic [4:0]  bank_bin;
  logic [10:0] bank_address [4];
  logic [38:0] bank_word [4];

  assign bank_bin = bin;

  for (genvar d = 0; d < 4; d++) begin : g_bank
    assign bank_read_addr[d] = bank_address[d];
    assign bank_word[d]      = bank_read_data[d];
  end

  always_ff @(posedge gclk) begin
    if (reset_q || abort) begin
      bank_read_en <= 1'b0;
    end else begin
      bank_read_en <= (issue_update || live[0]) && !tapping;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      bank_address[0] <= {6'(element + 6'd8), bank_bin};
      bank_address[1] <= {6'(element - 6'd1), bank_bin};
      bank_address[2] <= {6'(element - 6'd8), bank_bin};
      bank_address[3] <= {6'(element + 6'd1), bank_bin};
    end else begin
      for (int d = 0; d < 4; d++) begin
        bank_address[d] <= {tag_element[0], bank_bin};
      end
    end
  end

  // Read estimates for each mode
  logic        read_request;
  logic [5:0]  read_element;
  logic [63:0] read_data;

  always_comb begin
    read_request = 1'b0;
    read_element = element - 6'd8;
    if (propagating) begin
      if (issue) begin
        read_request = 1'b1;
        read_element = element - 6'd8;
      end else if (live[0]) begin
        read_request = 1'b1;
        read_element = tag_element[0] + 6'd1;
      end else if (live[1]) begin
        read_request = 1'b1;
        read_element = tag_element[1 / PERIOD] + 6'd8;
      end else if (live[2]) begin
        read_request = 1'b1;
        read_element = tag_element[2 / PERIOD] - 6'd1;
      end
    end else if (sweeping) begin
      if (slide[WINDOW_READ - 1]) begin
        read_request = 1'b1;
        read_element = tag_element[(WINDOW_READ - 1) / PERIOD] + 6'd8;
      end else if (live[OLD_READ - 1]) begin
        read_request = 1'b1;
        read_element = tag_element[(OLD_READ - 1) / PERIOD];
      end
    end else if (tapping) begin
      if (live[0]) begin
        read_request = 1'b1;
        read_element = 6'd0;
      end else if (live[1]) begin
        read_request = 1'b1;
        read_element = tag_element[1 / PERIOD];
      end
    end
  end

  logic read_file;

  always_ff @(posedge gclk) begin
    if (reset_q || abort) begin
      estimate_a_read_en <= 1'b0;
      estimate_b_read_en <= 1'b0;
    end else begin
      estimate_a_read_en <= read_request && !old_file;
      estimate_b_read_en <= read_request && old_file;
    end
  end

  always_ff @(posedge gclk) begin
    estimate_a_read_addr <= read_element;
    read_file            <= old_file;
  end

  assign estimate_b_read_addr = estimate_a_read_addr;
  assign read_data            = read_file ? estimate_b_read_data : estimate_a_read_data;

  // Select operand words; word 0 carries x(0) and x(e) for taps
  logic [38:0] a_word [4];
  logic [38:0] b_word [4];
  logic [38:0] a_next [4];
  logic [38:0] b_next [4];
  logic [3:0]  a_pairs;
  logic [3:0]  b_pairs;

  assign a_pairs = tag_pairs[(A_LOAD - 1) / PERIOD];
  assign b_pairs = tag_pairs[(B_LOAD - 1) / PERIOD];

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      a_next[d] = bank_word[d ^ 2];
      b_next[d] = bank_word[d];
    end
    if (tapping) begin
      a_next[0] = {3'd0, read_data[35:0]};
      b_next[0] = tag_own_valid[(B_LOAD - 1) / PERIOD] ? {3'd0, read_data[35:0]} : '0;
    end
  end

  // Load the buffers straight from the capture registers, which are across a bank
  logic [2:0] a_exponent [4];
  logic [2:0] b_exponent [4];

  always_ff @(posedge gclk) begin
    if (phase_a_word[(A_LOAD - 1) % PERIOD]) begin
      for (int d = 0; d < 4; d++) begin
        a_word[d]     <= a_next[d];
        a_exponent[d] <= a_pairs[d] ? a_next[d][38:36] : 3'd0;
      end
    end
    if (phase_b_word[(B_LOAD - 1) % PERIOD]) begin
      for (int d = 0; d < 4; d++) begin
        b_word[d]     <= b_next[d];
        b_exponent[d] <= b_pairs[d] ? b_next[d][38:36] : 3'd0;
      end
    end
  end

  // Each considered word sets bit E + w - 1, w the signed width of its mantissas, so
  // the leading one of the OR over the words is the largest E + w.
  function automatic logic [24:0] significance(logic [38:0] word);
    logic [16:0] magnitude;

    magnitude = (word[34:18] ^ {17{word[35]}}) | (word[16:0] ^ {17{word[17]}});
    return 25'({magnitude, 1'b1}) << word[38:36];
  endfunction

  logic [3:0]  a_considered;
  logic [3:0]  b_considered;
  logic [24:0] a_spread;
  logic [24:0] b_spread;

  assign a_considered = tag_pairs[A_LOAD / PERIOD];
  assign b_considered = tag_pairs[B_LOAD / PERIOD];

  always_comb begin
    a_spread = '0;
    b_spread = '0;
    for (int d = 0; d < 4; d++) begin
      if (a_considered[d]) begin
        a_spread = a_spread | significance(a_word[d]);
      end
      if (b_considered[d]) begin
        b_spread = b_spread | significance(b_word[d]);
      end
    end
  end

  logic [24:0] a_significance;
  logic [24:0] b_significance;

  always_ff @(posedge gclk) begin
    if (phase_a_word[A_LOAD % PERIOD]) begin
      a_significance <= a_spread;
    end
    if (phase_b_word[B_LOAD % PERIOD]) begin
      b_significance <= b_spread;
    end
  end

  // Find the group scale
  function automatic logic [2:0] largest(logic [2:0] first, logic [2:0] second, logic [2:0] third, logic [2:0] fourth);
    logic [2:0] low;
    logic [2:0] high;

    low  = (first > second) ? first : second;
    high = (third > fourth) ? third : fourth;
    return (low > high) ? low : high;
  endfunction

  logic       a_found;
  logic       b_found;
  logic [4:0] a_top;
  logic [4:0] b_top;

  solver_leading_one #(
    .WIDTH (25)
  ) u_a_lead (
    .value    (a_significance),
    .found    (a_found),
    .position (a_top)
  );

  solver_leading_one #(
    .WIDTH (25)
  ) u_b_lead (
    .value    (b_significance),
    .found    (b_found),
    .position (b_top)
  );

  logic [4:0] a_largest_width;
  logic [2:0] a_largest_exponent;
  logic [4:0] b_largest_width;
  logic [2:0] b_largest_exponent;

  always_ff @(posedge gclk) begin
    a_largest_width    <= a_found ? a_top + 5'd1 : 5'd0;
    a_largest_exponent <= largest(a_exponent[0], a_exponent[1], a_exponent[2], a_exponent[3]);
    b_largest_width    <= b_found ? b_top + 5'd1 : 5'd0;
    b_largest_exponent <= largest(b_exponent[0], b_exponent[1], b_exponent[2], b_exponent[3]);
  end

  always_ff @(posedge gclk) begin
    if (phase_product[(COMMON_LOAD - 1) % PERIOD]) begin
      common <= (a_largest_exponent > b_largest_exponent) ? a_largest_exponent : b_largest_exponent;
    end
  end

  // Base of the pair product shift: 2 C + max(0, Wa + Wb - 18)
  logic [5:0] width_sum;

  assign width_sum = 6'(a_largest_width) + 6'(b_largest_width);

  always_ff @(posedge gclk) begin
    base <= (width_sum > 6'({common, 1'b0}) + 6'd18) ? width_sum - 6'd18 : {2'b0, common, 1'b0};
  end

  // Square the a words
  logic [38:0]            square_word [UNITS];
  logic [UNITS-1:0]       square_considered;
  logic [UNITS-1:0]       unit_usable;
  logic [UNITS-1:0]       unit_below;

  always_comb begin
    square_considered = '0;
    for (int u = 0; u < UNITS; u++) begin
      square_word[u] = '0;
    end
    for (int d = 0; d < 4; d++) begin
      if (phase_operand[(3 + square_phase(d)) % PERIOD]) begin
        square_word[square_unit(d)]       = a_word[d];
        square_considered[square_unit(d)] = tag_pairs[(3 + square_phase(d)) / PERIOD][d];
      end
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    solver_magnitude u_magnitude (
      .clk         (gclk),
      .word        (square_word[u]),
      .considered  (square_considered[u]),
      .floor       (floor),
      .bypass      (tapping),
      .common      (common),
      .usable      (unit_usable[u]),
      .below_floor (unit_below[u]),
      .term        (square_term[u])
    );
  end

  // Sum the denominator
  logic [37:0] denominator_sum;
  logic        weak_found;

  always_comb begin
    denominator_sum = phase_result[7 % PERIOD] ? '0 : denominator;
    for (int u = 0; u < UNITS; u++) begin
      denominator_sum = denominator_sum + 38'(square_term[u]);
    end
  end

  always_ff @(posedge gclk) begin
    denominator <= denominator_sum;
  end

  always_comb begin
    square_usable = '0;
    weak_found    = 1'b0;
    for (int d = 0; d < 4; d++) begin
      if (phase[(7 + square_phase(d)) % PERIOD]) begin
        square_usable[d] = unit_usable[square_unit(d)];
        if (unit_below[square_unit(d)] && live[7 + square_phase(d)] && !tapping) begin
          weak_found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (reset_q || abort) begin
      weak_pair <= 1'b0;
    end else begin
      weak_pair <= weak_found;
    end
  end

  // Estimate window e-8 .. e+8
  logic [35:0] window [17];

  always_ff @(posedge gclk) begin
    if (slide[WINDOW_SHIFT - 1]) begin
      for (int k = 0; k < 16; k++) begin
        window[k] <= window[k+1];
      end
      window[16] <= tag_south_valid[(WINDOW_SHIFT - 1) / PERIOD] ? read_data[35:0] : '0;
    end
    if (propagating) begin
      if (live[1]) begin
        window[0] <= read_data[35:0];
      end
      if (live[2]) begin
        window[9] <= read_data[35:0];
      end
      if (live[3]) begin
        window[16] <= read_data[35:0];
      end
      if (live[4]) begin
        window[7] <= read_data[35:0];
      end
    end
  end

  logic [35:0] neighbor [4];

  assign neighbor[0] = tapping ? {ONE, 18'd0} : window[0];
  assign neighbor[1] = window[9];
  assign neighbor[2] = window[16];
  assign neighbor[3] = window[7];

  // Complex multiply pipes
  logic [35:0] pair_product [4];
  logic [36:0] pipe_re [SOLVER_PIPES];
  logic [36:0] pipe_im [SOLVER_PIPES];
  logic [3:0]  pipe_exponent [SOLVER_PIPES];

  for (genvar j = 0; j < SOLVER_PIPES; j++) begin : g_pipe
    logic [17:0] x_re;
    logic [17:0] x_im;
    logic [17:0] y_re;
    logic [17:0] y_im;
    logic        conjugate;
    logic [3:0]  exponent_sum;

    // Select this phase's operands
    always_comb begin
      x_re         = '0;
      x_im         = '0;
      y_re         = '0;
      y_im         = '0;
      conjugate    = 1'b0;
      exponent_sum = '0;
      for (int d = 0; d < 4; d++) begin
        if (pair_pipe(d) == j && phase_operand[(4 + pair_phase(d)) % PERIOD]) begin
          x_re         = a_word[d][35:18];
          x_im         = a_word[d][17:0];
          y_re         = b_word[d][35:18];
          y_im         = b_word[d][17:0];
          conjugate    = 1'b1;
          exponent_sum = 4'(a_word[d][38:36]) + 4'(b_word[d][38:36]);
        end
        if (neighbor_pipe(d) == j && phase_operand[(4 + neighbor_phase(d)) % PERIOD]) begin
          x_re = pair_product[d][35:18];
          x_im = pair_product[d][17:0];
          y_re = neighbor[d][35:18];
          y_im = neighbor[d][17:0];
        end
      end
    end

    complex_multiplier #(
      .WIDTH    (18),
      .SIDEBAND (4)
    ) u_multiplier (
      .clk        (gclk),
      .x_re       (x_re),
      .x_im       (x_im),
      .y_re       (y_re),
      .y_im       (y_im),
      .conjugate  (conjugate),
      .tag_in     (exponent_sum),
      .product_re (pipe_re[j]),
      .product_im (pipe_im[j]),
      .tag_out    (pipe_exponent[j])
    );
  end

  // Window the pair products
  localparam int PAIR_PIPES = (SOLVER_PIPES == 1) ? 1 : 2;

  logic [19:0]           windowed_re [PAIR_PIPES];
  logic [19:0]           windowed_im [PAIR_PIPES];
  logic [PAIR_PIPES-1:0] windowed_exact;

  for (genvar j = 0; j < PAIR_PIPES; j++) begin : g_window
    logic [5:0]         shift;
    logic [5:0]         amount;
    logic signed [36:0] shifted_re;
    logic signed [36:0] shifted_im;

    assign shift      = base - 6'(pipe_exponent[j]);
    assign amount     = (shift == 6'd0) ? 6'd0 : shift - 6'd1;
    assign shifted_re = $signed(pipe_re[j]) >>> amount;
    assign shifted_im = $signed(pipe_im[j]) >>> amount;

    always_ff @(posedge gclk) begin
      windowed_re[j]    <= shifted_re[19:0];
      windowed_im[j]    <= shifted_im[19:0];
      windowed_exact[j] <= shift == 6'd0;
    end
  end

  function automatic logic [17:0] round_pair(logic [19:0] value, logic exact);
    logic signed [19:0] rounded;

    rounded = exact ? $signed(value) : ($signed(value) + 20'sd1) >>> 1;
    if (rounded > 20'sd131071) begin
      return 18'h1ffff;
    end else if (rounded < -20'sd131072) begin
      return 18'h20000;
    end
    return rounded[17:0];
  endfunction

  always_ff @(posedge gclk) begin
    for (int d = 0; d < 4; d++) begin
      if (phase_product[(8 + pair_phase(d)) % PERIOD]) begin
        pair_product[d] <= {round_pair(windowed_re[pair_pipe(d)], windowed_exact[pair_pipe(d)]),
                            round_pair(windowed_im[pair_pipe(d)], windowed_exact[pair_pipe(d)])};
      end
    end
  end

  // Sum the numerator
  localparam int NEIGHBOR_FIRST = (SOLVER_PIPES == 1) ? 4 : (SOLVER_PIPES == 2) ? 2 : 0;

  logic [38:0] sum_term_re [SOLVER_PIPES];
  logic [38:0] sum_term_im [SOLVER_PIPES];

  always_comb begin
    for (int j = 0; j < SOLVER_PIPES; j++) begin
      sum_term_re[j] = '0;
      sum_term_im[j] = '0;
    end
    for (int d = 0; d < 4; d++) begin
      if (phase_sum_real[(7 + neighbor_phase(d)) % PERIOD]
          && tag_usable[(7 + DELAY + neighbor_phase(d)) / PERIOD][d]) begin
        sum_term_re[neighbor_pipe(d)] = 39'($signed(pipe_re[neighbor_pipe(d)]));
      end
      if (phase_sum_imaginary[(7 + neighbor_phase(d)) % PERIOD]
          && tag_usable[(7 + DELAY + neighbor_phase(d)) / PERIOD][d]) begin
        sum_term_im[neighbor_pipe(d)] = 39'($signed(pipe_im[neighbor_pipe(d)]));
      end
    end
  end

  logic [38:0] sum_re;
  logic [38:0] sum_im;
  logic [38:0] sum_next_re;
  logic [38:0] sum_next_im;

  always_comb begin
    sum_next_re = phase_sum_real[(7 + NEIGHBOR_FIRST) % PERIOD] ? '0 : sum_re;
    sum_next_im = phase_sum_imaginary[(7 + NEIGHBOR_FIRST) % PERIOD] ? '0 : sum_im;
    for (int j = 0; j < SOLVER_PIPES; j++) begin
      sum_next_re = sum_next_re + sum_term_re[j];
      sum_next_im = sum_next_im + sum_term_im[j];
    end
  end

  always_ff @(posedge gclk) begin
    sum_re <= sum_next_re;
    sum_im <= sum_next_im;
  end

  // Invert the denominator
  logic [16:0] inverse;
  logic [5:0]  lead;

  reciprocal u_reciprocal (
    .clk         (gclk),
    .load        (phase_result[(INVERSE_LOAD - 1) % PERIOD]),
    .hold        (phase_result[(INVERSE_HOLD - 1) % PERIOD]),
    .denominator (denominator),
    .nonzero     (solvable),
    .inverse     (inverse),
    .lead        (lead)
  );

  // Divide
  logic [24:0] value_re;
  logic [24:0] value_im;

  solver_quotient u_quotient (
    .clk           (gclk),
    .load          (phase_result[QUOTIENT_LOAD % PERIOD]),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .inverse       (inverse),
    .lead          (lead),
    .product_shift (tag_shift[QUOTIENT_LOAD / PERIOD]),
    .value_re      (value_re),
    .value_im      (value_im)
  );

  // Capture the old estimate
  logic [35:0] old_estimate;

  always_ff @(posedge gclk) begin
    if (phase_result[(OLD_LOAD - 1) % PERIOD]) begin
      old_estimate <= read_data[35:0];
    end
  end

  // Convert the result
  function automatic logic [17:0] saturate_estimate(logic [24:0] value);
    if ($signed(value) > 25'sd131071) begin
      return 18'h1ffff;
    end else if ($signed(value) < -25'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  function automatic logic [38:0] tap_word(logic [24:0] re, logic [24:0] im);
    logic [2:0]         exponent;
    logic signed [24:0] top_re;
    logic signed [24:0] top_im;

    exponent = 3'd7;
    for (int e = 6; e >= 0; e--) begin
      top_re = $signed(re) >>> (17 + e);
      top_im = $signed(im) >>> (17 + e);
      if ((top_re == '0 || top_re == '1) && (top_im == '0 || top_im == '1)) begin
        exponent = 3'(e);
      end
    end
    return {exponent, 18'(re >> exponent), 18'(im >> exponent)};
  endfunction

  logic [35:0] estimate_value;
  logic [38:0] tap_value;

  always_ff @(posedge gclk) begin
    estimate_value <= {saturate_estimate(value_re), saturate_estimate(value_im)};
    tap_value      <= tap_word(value_re, value_im);
  end

  // Write estimates and taps
  function automatic logic [17:0] damp(logic [17:0] old, logic [17:0] update);
    logic [18:0] total;

    total = 19'($signed(old)) + 19'($signed(update)) + 19'd1;
    return total[18:1];
  endfunction

  localparam int RESULT_STAGE = (WRITE_LOAD - 1) / PERIOD;

  logic        result_live;
  logic        result_solvable;
  logic [5:0]  result_element;
  logic [35:0] result_old;

  assign result_live     = live[WRITE_LOAD - 1];
  assign result_solvable = tag_solvable[RESULT_STAGE];
  assign result_element  = tag_element[RESULT_STAGE];
  assign result_old      = tag_own_valid[RESULT_STAGE] ? old_estimate : '0;

  assign write_propagate = result_live && propagating && result_solvable;

  logic        write_a;
  logic        write_b;
  logic [5:0]  write_address;
  logic [35:0] write_value;

  always_ff @(posedge gclk) begin
    if (reset_q || abort) begin
      write_a         <= 1'b0;
      write_b         <= 1'b0;
      tap_write_valid <= 1'b0;
    end else begin
      write_a         <= (state == START_BIN) || write_propagate || (result_live && sweeping && old_file);
      write_b         <= result_live && sweeping && !old_file;
      tap_write_valid <= result_live && tapping;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == START_BIN) begin
      write_address <= 6'd0;
      write_value   <= {ONE, 18'd0};
    end else if (result_live) begin
      write_address <= result_element;
      if (propagating) begin
        write_value <= estimate_value;
      end else if (result_solvable) begin
        write_value <= {damp(result_old[35:18], estimate_value[35:18]), damp(result_old[17:0], estimate_value[17:0])};
      end else begin
        write_value <= result_old;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (result_live && tapping) begin
      tap_write_addr <= {result_element, bin};
      tap_write_data <= result_solvable ? tap_value : '0;
    end
  end

  assign estimate_a_write_en   = write_a;
  assign estimate_b_write_en   = write_b;
  assign estimate_a_write_addr = write_address;
  assign estimate_b_write_addr = write_address;
  assign estimate_a_write_data = {28'd0, write_value};
  assign estimate_b_write_data = {28'd0, write_value};

endmodule
