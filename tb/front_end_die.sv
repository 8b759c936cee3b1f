// Front-end die model

module front_end_die (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        tx_clk,
  input  logic [5:0]  tx_data,
  output logic        rx_clk,
  output logic [11:0] rx_data,
  output logic        rx_frame,
  input  logic [23:0] words [8192],
  input  real         period_ns,
  input  real         rx_phase,
  input  logic        watch
);

  localparam int ELEMENTS = 64;
  localparam int SAMPLES = 32;
  localparam int FRAME_WORDS = 128;

  // Run settings, taken at each pilot start
  int round_trip = 40;
  int dwell = 1;

  // Receive clock disturbances, consumed by the receive process
  int  lose_cycles = 0;
  int  extra_cycles = 0;
  real stretch_ns = 0.0;
  int  jitter_ps = 0;

  // Pilot stream state
  int      streams = 0;
  bit      streaming = 0;
  bit      stream_complete = 0;
  int      stream_dwell = 1;
  int      stream_total = 0;
  int      stream_samples = 0;
  int      stream_headers = 0;
  realtime stream_start = 0;
  realtime stream_end = 0;
  int      errors = 0;

  // Receive framing state
  longint  word_index = 0;
  longint  origin = 0;
  bit      frame_pending = 0;
  realtime frame_target = 0;
  bit      content_on = 0;
  int      content_dwell = 1;
  realtime frame0_time = 0;
  int      frame0_count = 0;
  realtime marker_time = 0;
  realtime rising_time = 0;
  realtime marker_before_pilot = 0;
  bit [31:0] noise_state = 32'h1234_5678;

  int chirp_i [SAMPLES];
  int chirp_q [SAMPLES];

  function automatic int round_half_away(real value);
    return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  // Tabulate the chirp
  initial begin
    for (int n = 0; n < SAMPLES; n++) begin
      real angle;
      angle = 2.0 * 3.141592653589793 * real'((n * n) % 64) / 64.0;
      chirp_i[n] = round_half_away(2000.0 * $cos(angle));
      chirp_q[n] = round_half_away(2000.0 * $sin(angle));
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 100) begin
      $display("ERROR %0t die: %s", $time, message);
    end
  endtask

  // Transmit side, sampled in the middle of each core cycle
  logic       clock_last = 0;
  int         half_count = 0;
  logic [5:0] halves [4];
  bit         sample_held = 0;
  logic [11:0] held_i;
  logic [11:0] held_q;
  realtime    reset_fall_time = 0;

  always @(negedge core_rst_n) begin
    reset_fall_time = $realtime;
  end

  task automatic check_sample(logic [11:0] sample_i, logic [11:0] sample_q);
    int per_element;
    int element;
    int position;
    int n;
    per_element = (stream_dwell + 2) * SAMPLES;
    if (stream_samples >= stream_total) begin
      fail($sformatf("pilot sample %0d beyond the schedule of %0d", stream_samples, stream_total));
      return;
    end
    element = stream_samples / per_element;
    position = stream_samples % per_element;
    if (position < SAMPLES) begin
      if (sample_i != 12'h800 || sample_q != 12'(element)) begin
        fail($sformatf("element %0d header sample %0d is I=%03x Q=%03x, expected I=800 Q=%03x",
                       element, position, sample_i, sample_q, element));
      end
      if (position == 0) begin
        stream_headers++;
      end
    end else begin
      n = position % SAMPLES;
      if (sample_i != 12'(chirp_i[n]) || sample_q != 12'(chirp_q[n])) begin
        fail($sformatf("element %0d chirp sample %0d (period %0d) is I=%03x Q=%03x, expected I=%03x Q=%03x",
                       element, n, position / SAMPLES, sample_i, sample_q, 12'(chirp_i[n]), 12'(chirp_q[n])));
      end
    end
    stream_samples++;
  endtask

  task automatic begin_stream();
    streams++;
    streaming = 1;
    stream_complete = 0;
    stream_dwell = dwell;
    stream_total = ELEMENTS * (dwell + 2) * SAMPLES;
    stream_samples = 0;
    stream_headers = 0;
    stream_start = $realtime - period_ns / 2.0;
    half_count = 0;
    sample_held = 0;
    frame_pending = 1;
    frame_target = stream_start + round_trip * period_ns;
  endtask

  task automatic end_stream();
    // Check the last sample only when the schedule ends with it; a cut sample is discarded
    if (sample_held && stream_samples + 1 == stream_total) begin
      check_sample(held_i, held_q);
    end
    sample_held = 0;
    streaming = 0;
    stream_end = $realtime - period_ns / 2.0;
    stream_complete = (stream_samples == stream_total);
    if (half_count % 4 != 0 && stream_complete) begin
      fail("pilot stopped inside a sample after the last one");
    end
    $display("[%10.3f us] die: pilot %0d stopped after %0d of %0d samples, %0d headers", $realtime / 1000.0, streams,
             stream_samples, stream_total, stream_headers);
  endtask

  // Stop the old framing's markers at the rising tx_clk edge that starts a pilot
  always @(posedge tx_clk) begin
    if (watch && !streaming && !frame_pending) begin
      marker_before_pilot = marker_time;
      frame_pending = 1;
      frame_target = $realtime + round_trip * period_ns;
    end
  end

  always @(negedge clk_core) begin
    logic       clock_now;
    logic [5:0] data_now;
    clock_now = tx_clk;
    data_now = tx_data;
    if (watch) begin
      if ($isunknown({clock_now, data_now})) begin
        fail("tx_clk or tx_data unknown");
      end else if (!core_rst_n && $realtime - period_ns / 2.0 - reset_fall_time > 3.0 * period_ns
                   && (clock_now || data_now != 0)) begin
        fail("transmit pins not 0 from edge 4 of a core reset");
      end else if (clock_now && clock_last) begin
        fail("tx_clk high in two consecutive cycles");
      end else if (!clock_now && !clock_last) begin
        if (data_now != 0) begin
          fail($sformatf("tx_data %02x while tx_clk is idle", data_now));
        end
        if (streaming) begin
          end_stream();
        end
      end else begin
        if (clock_now && !streaming) begin
          begin_stream();
        end else if (clock_now && sample_held) begin
          check_sample(held_i, held_q);
          sample_held = 0;
        end
        halves[half_count % 4] = data_now;
        half_count++;
        if (half_count % 4 == 0) begin
          held_i = {halves[0], halves[1]};
          held_q = {halves[2], halves[3]};
          sample_held = 1;
        end
      end
      clock_last = clock_now;
    end else begin
      clock_last = 0;
    end
  end

  // Receive side: one word per rx_clk cycle, I and A around the rising edge, Q and B around the falling edge
  function automatic logic [11:0] noise_sample();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return (noise_state[11:0] == 12'h800) ? 12'h7FF : noise_state[11:0];
  endfunction

  logic [11:0] word_i;
  logic [11:0] word_q;
  logic        word_a;
  logic        word_b;

  task automatic prepare_word(realtime edge_time);
    longint offset;
    int     position;
    int     element;
    logic [23:0] sample;

    // Take the run's frame phase at the first edge at least R cycles after the pilot start
    if (frame_pending && edge_time >= frame_target) begin
      origin = word_index;
      frame_pending = 0;
      content_on = 1;
      content_dwell = stream_dwell;
      frame0_time = edge_time;
      frame0_count++;
    end

    offset = word_index - origin;
    position = int'(((offset % FRAME_WORDS) + FRAME_WORDS) % FRAME_WORDS);
    word_a = (position == 0) && !frame_pending;
    word_b = (position % 4 == 0);
    if (word_a) begin
      marker_time = edge_time;
    end
    if (content_on && offset >= 0 && offset < longint'(FRAME_WORDS) * ELEMENTS * (content_dwell + 2)) begin
      element = int'(offset / FRAME_WORDS) / (content_dwell + 2);
      sample = words[element * FRAME_WORDS + position];
      word_i = sample[23:12];
      word_q = sample[11:0];
    end else begin
      word_i = noise_sample();
      word_q = noise_sample();
    end
  endtask

  // Present each half a quarter period before the edge that captures it
  initial begin
    real quarter;
    real stretch;
    real shift;
    bit  lost;
    rx_clk = 0;
    rx_data = 0;
    rx_frame = 0;
    origin = 17;
    wait (period_ns > 0.0);
    quarter = period_ns / 4.0;
    shift = 0.0;
    prepare_word($realtime + rx_phase * period_ns);
    rx_data = word_i;
    rx_frame = word_a;
    #(rx_phase * period_ns);
    forever begin
      // Drop the clock of this word when asked, so the word is lost
      lost = (lose_cycles > 0);
      if (lost) begin
        lose_cycles--;
      end
      if (!lost) begin
        rx_clk = 1;
        rising_time = $realtime;
      end
      #(quarter - shift);
      rx_data = word_q;
      rx_frame = word_b;
      #(quarter);
      rx_clk = 0;
      stretch = stretch_ns;
      stretch_ns = 0.0;
      #(quarter + stretch);

      // Send this word once more in a half-length cycle, which adds one word
      if (extra_cycles > 0) begin
        extra_cycles--;
        rx_data = word_i;
        rx_frame = word_a;
        #(quarter / 2.0);
        rx_clk = 1;
        #(quarter / 2.0);
        rx_data = word_q;
        rx_frame = word_b;
        #(quarter / 2.0);
        rx_clk = 0;
        #(quarter / 2.0);
      end

      // Move the next rising edge by up to the jitter either way, in whole picoseconds so that the two delays
      // around the edge round to the same sum and the phase cannot drift; the data stays on its grid
      word_index++;
      prepare_word($realtime + quarter);
      rx_data = word_i;
      rx_frame = word_a;
      shift = (jitter_ps > 0) ? real'(int'($urandom_range(2 * jitter_ps)) - jitter_ps) / 1000.0 : 0.0;
      #(quarter + shift);
    end
  end

endmodule
