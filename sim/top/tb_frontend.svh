  // TRIGGER MONITOR
  localparam int TRIGGER_SLOTS = 64;
  localparam longint TRIGGER_WIDTH = 8 * OSC_PERIOD;

  longint trigger_instant [0:TRIGGER_SLOTS-1];
  longint trigger_time [0:TRIGGER_SLOTS-1];
  int     trigger_angle [0:TRIGGER_SLOTS-1];
  int     trigger_count = 0;
  int     next_angle = 0;
  longint trigger_rise = 0;

  // The trigger rises on a ref edge, which the PLL places on an oscillator
  // edge, so the instant is the last oscillator edge at or just before it.
  // Edges while the board reset is asserted are ignored.
  always @(posedge pulser_trigger) if (reset_n) begin : trigger_rise_edge
    longint instant;
    longint phase;
    int     slot;
    trigger_rise = $time;
    instant = ($time - OSC_START + 2 * NS) / OSC_PERIOD;
    phase = $time - (OSC_START + instant * OSC_PERIOD);
    if (phase > 5 * NS)
      error($sformatf("pulser_trigger rose %0d ps after an oscillator edge", phase));
    slot = trigger_count % TRIGGER_SLOTS;
    trigger_instant[slot] = instant;
    trigger_time[slot] = $time;
    trigger_angle[slot] = next_angle;
    next_angle = (next_angle + 1) % angles;
    trigger_count = trigger_count + 1;
  end

  always @(negedge pulser_trigger) if (reset_n && trigger_count > 0) begin : trigger_fall_edge
    longint width;
    width = $time - trigger_rise;
    if (width < TRIGGER_WIDTH - NS || width > TRIGGER_WIDTH + NS)
      error($sformatf("pulser_trigger high for %0d ps, expected 8 ref cycles", width));
  end

  function automatic longint last_trigger_instant;
    return trigger_instant[(trigger_count - 1) % TRIGGER_SLOTS];
  endfunction

  function automatic int last_trigger_angle;
    return trigger_angle[(trigger_count - 1) % TRIGGER_SLOTS];
  endfunction

  // Wall time at which sample instant m leaves a front end with nominal skew.
  function automatic longint instant_time(input longint m);
    return OSC_START + (m + adc_latency) * OSC_PERIOD + 16 * NS;
  endfunction

  // SAMPLE VALUES
  function automatic logic [11:0] noise(input longint m, input int column);
    logic [63:0] x;
    x = m * 64'd32 + column + seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
    x = x ^ (x >> 31);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 29);
    return x[23:12];
  endfunction

  function automatic logic [11:0] sample_value(input longint m, input int column);
    longint offset;
    int     slot;
    for (int k = trigger_count - 1; k >= 0 && k >= trigger_count - 4; k--) begin
      slot = k % TRIGGER_SLOTS;
      offset = m - trigger_instant[slot] - start_offset;
      if (offset >= 0) begin
        if (offset < capture_length)
          return channels[(trigger_angle[slot] * capture_length + offset) * 32 + column];
        break;
      end
    end
    return noise(m, column);
  endfunction

  // FRONT-END CONTROL
  bit     fe_stopped [0:3];
  int     fe_skip_edges [0:3];
  int     fe_gap_samples [0:3];
  longint fe_gap_sample [0:3];                      // first sample of the last gap
  longint fe_edges [0:3];
  longint fe_skew_now [0:3];
  bit     fe_inverted [0:3];                        // bit clock polarity after dropped edges
  longint skew_fixed = -1;                          // ps, or drifting when negative
  longint skew_override [0:3];                      // per front end, when not negative
  longint drift_amplitude = 10 * NS;
  longint drift_period = 50000;                     // samples

  initial begin
    void'($value$plusargs("skew_fixed_ps=%d", skew_fixed));
    void'($value$plusargs("drift_amplitude_ps=%d", drift_amplitude));
    void'($value$plusargs("drift_period=%d", drift_period));
    for (int f = 0; f < 4; f++) begin
      fe_stopped[f] = 0;
      fe_skip_edges[f] = 0;
      fe_gap_samples[f] = 0;
      fe_edges[f] = 0;
      skew_override[f] = -1;
      fe_inverted[f] = 0;
    end
  end

  // Transport skew of front end f for sample m, a triangle of 16 ns +/- the
  // drift amplitude, a quarter period apart between front ends, unless overridden.
  function automatic longint skew(input int f, input longint m);
    if (skew_override[f] >= 0) return skew_override[f];
    return drift_skew(f, m);
  endfunction

  function automatic longint drift_skew(input int f, input longint m);
    longint position;
    if (skew_fixed >= 0) return skew_fixed;
    position = (m + f * drift_period / 4) % drift_period;
    if (position < drift_period / 2)
      return 16 * NS - drift_amplitude + 4 * drift_amplitude * position / drift_period;
    return 16 * NS + 3 * drift_amplitude - 4 * drift_amplitude * position / drift_period;
  endfunction

  function automatic bit frontend_inverted(input int f);
    return fe_inverted[f];
  endfunction

  // WORDS AS SENT
  // The data word of the traced column for every sample instant, with
  // whether all twelve bits went out.
  localparam int SENT_SLOTS = 131072;
  int          trace_column = 0;
  logic [11:0] sent_value [0:SENT_SLOTS-1];
  longint      sent_instant [0:SENT_SLOTS-1];
  bit          sent_whole [0:SENT_SLOTS-1];

  initial for (int k = 0; k < SENT_SLOTS; k++) sent_instant[k] = -1;

  function automatic void log_sent_word(input int front_end, input longint m, input logic [11:0] value,
                                        input bit whole);
    int slot;
    if (front_end != trace_column / 8) return;
    slot = m % SENT_SLOTS;
    sent_value[slot] = value;
    sent_instant[slot] = m;
    sent_whole[slot] = whole;
  endfunction

  // Latest instant at or before the present with the given low 16 bits.
  function automatic longint instant_from_label(input logic [15:0] label);
    longint now;
    longint m;
    now = ($time - OSC_START) / OSC_PERIOD - adc_latency;
    m = (now & ~longint'(16'hFFFF)) | label;
    if (m > now) m = m - 65536;
    return m;
  endfunction

  // ADC FRONT ENDS
  for (genvar f = 0; f < 4; f++) begin : frontend
    logic [7:0] data = 8'h00;
    logic       frame = 1'b0;
    logic       bit_clock = 1'b0;

    assign fe_data_p[f * 8 +: 8] = data;
    assign fe_frame_p[f] = frame;
    assign fe_bit_clock_p[f] = bit_clock;

    initial begin : transmit
      longint     m;
      longint     sample_start;
      longint     bit_start;
      logic [11:0] word [0:7];
      bit         invert;
      int         gap_left;
      bit         send;
      bit         sent_all;
      wait (case_ready);
      m = 0;
      invert = 0;
      gap_left = 0;
      forever begin
        fe_skew_now[f] = skew(f, m);
        sample_start = OSC_START + (m + adc_latency) * OSC_PERIOD + fe_skew_now[f];
        if (sample_start > $time) #(sample_start - $time);
        for (int c = 0; c < 8; c++) word[c] = sample_value(m, f * 8 + c);
        if (fe_gap_samples[f] > 0) begin
          gap_left = fe_gap_samples[f];
          fe_gap_samples[f] = 0;
          fe_gap_sample[f] = m;
        end
        sent_all = 1;
        for (int b = 0; b < 12; b++) begin
          bit_start = sample_start + (b * OSC_PERIOD) / 12;
          if (bit_start > $time) #(bit_start - $time);
          send = !fe_stopped[f] && !frontend_powered_down(f) && gap_left == 0;
          sent_all = sent_all && send;
          if (send) begin
            for (int c = 0; c < 8; c++) data[c] = word[c][11 - b];
            frame = (b < 6);
          end
          #(OSC_PERIOD / 24);
          send = !fe_stopped[f] && !frontend_powered_down(f) && gap_left == 0;
          sent_all = sent_all && send;
          if (send) begin
            // A dropped edge leaves the clock level alone, so every later
            // edge comes with the other polarity.
            if (fe_skip_edges[f] > 0) begin
              fe_skip_edges[f] = fe_skip_edges[f] - 1;
              invert = !invert;
              fe_inverted[f] = invert;
            end
            bit_clock = ((b % 2) == 0) ^ invert;
            fe_edges[f] = fe_edges[f] + 1;
          end
        end
        log_sent_word(f, m, word[trace_column % 8], sent_all);
        if (gap_left > 0) gap_left = gap_left - 1;
        m = m + 1;
      end
    end
  end
