  // MARKER PHASE
  // Markers come at every ref count B that is a multiple of 64, and the
  // count's origin is not visible at the pins. A 96 ns gap slips the labels
  // of the later words by three, and the marker that catches it ends the
  // writes, so the history of that capture holds sample i + 3 at address i
  // from the gap to that marker's word, which carries B - ADC_LATENCY - 1
  // before the slip. Here the marker instants are kept as a remainder modulo
  // 64 of the testbench's own sample index.
  localparam int MARKER_INTERVAL = 64;
  localparam int GAP_SAMPLES = 3;
  localparam int SLIP_LEAD = 31;                      // samples, 1 us before the capture end

  longint marker_phase = -1;

  // Sample at history address index of a capture that began at instant first.
  function automatic logic [11:0] capture_sample(input int angle, input longint first, input int index,
                                                 input int column);
    if (index >= 0 && index < capture_length)
      return channels[(angle * capture_length + index) * 32 + column];
    return noise(first + index, column);
  endfunction

  function automatic longint modulo(input longint value, input longint divisor);
    return ((value % divisor) + divisor) % divisor;
  endfunction

  // Last marker instant at or before m.
  function automatic longint marker_at_or_before(input longint m);
    return m - modulo(m - marker_phase, MARKER_INTERVAL);
  endfunction

  // Wall time at which sample m of front end f starts at the pins.
  function automatic longint sample_start_time(input int f, input longint m);
    return OSC_START + (m + adc_latency) * OSC_PERIOD + skew(f, m);
  endfunction

  // Sets a gap that the transmitter of front end f starts at sample m.
  task automatic gap_at_sample(input int f, input longint m);
    wait_until(sample_start_time(f, m) - OSC_PERIOD / 2);
    fe_gap_sample[f] = -1;
    fe_gap_samples[f] = GAP_SAMPLES;
    wait_until(sample_start_time(f, m) + OSC_PERIOD);
    if (fe_gap_sample[f] != m)
      error($sformatf("gap of front end %0d began at sample %0d, not %0d", f, fe_gap_sample[f], m));
  endtask

  // A gap in front end f a quarter into the last capture of a frame; the
  // history of its first and last columns then shows where the next marker
  // fell. An earlier capture would be overwritten by the later angles once
  // the front end has realigned.
  task automatic find_marker_phase(input int f);
    bit [3:0]    fe_bit;
    int          angle;
    longint      first;
    longint      gap;
    int          run_end;
    int          columns [0:1];
    int          ends [0:1];
    logic [31:0] data;
    logic [11:0] slipped;
    logic [11:0] due;
    fe_bit = 4'b1 << f;
    columns = '{8 * f, 8 * f + 7};
    start_frame(angles > 1 ? -1 : fe_bit, only(0), only(fe_bit), angles == 1, ANY);
    wait_triggers(frame_trigger_base + angles, frame_budget());
    angle = last_trigger_angle();
    first = last_trigger_instant() + start_offset;
    gap = first + capture_length / 4;
    gap_at_sample(f, gap);
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(300 * US);
    wait_aligned(4'hF, 500 * US);
    clear_sticky();

    for (int c = 0; c < 2; c++) begin
      ends[c] = -1;
      for (int index = gap - first; index < gap - first + MARKER_INTERVAL + 8 && index < capture_length; index++) begin
        reg_write(REG_HISTORY_SELECT, (index << 5) | columns[c]);
        reg_read(REG_HISTORY_DATA, data);
        slipped = capture_sample(angle, first, index + GAP_SAMPLES, columns[c]);
        due = capture_sample(angle, first, index, columns[c]);
        if (data[11:0] !== slipped) break;
        if (slipped != due) ends[c] = index;
      end
    end
    // Stale words can match the slipped sample by chance, so the shorter
    // run of the two columns counts.
    if (ends[0] < 0 || ends[1] < 0) begin
      error($sformatf("no slipped run after the gap at address %0d: marker phase unknown", gap - first));
      return;
    end
    run_end = ends[0] < ends[1] ? ends[0] : ends[1];
    marker_phase = modulo(first + run_end + adc_latency + 1 + GAP_SAMPLES, MARKER_INTERVAL);
    note($sformatf("gap at address %0d, slipped to address %0d: markers at sample index %0d modulo 64",
                   gap - first, run_end, marker_phase));
  endtask

  // FRAME WITH A SLIP IN ITS LAST MARKER INTERVAL
  // The gap is placed 1 us before the end of the capture of the given angle,
  // or just after the last marker word in the capture where that marker lies
  // closer to the end. Returns 0 if the last marker interval of this capture
  // is too short to hold the gap, and then places none.
  task automatic slip_before_capture_end(input int f, output bit placed, output longint gap_index,
                                         output longint interval_left);
    longint first;
    longint end_instant;
    longint last_marker_word;
    longint gap;
    first = last_trigger_instant() + start_offset;
    end_instant = first + capture_length;
    // words after the gap carry labels three short, so the capture writes up
    // to true instant end + 2
    last_marker_word = marker_at_or_before(end_instant + GAP_SAMPLES + adc_latency) - adc_latency - 1;
    interval_left = end_instant - last_marker_word;
    gap = end_instant - SLIP_LEAD;
    if (gap < last_marker_word + 3) gap = last_marker_word + 3;
    gap_index = gap - first;
    placed = gap + GAP_SAMPLES + 4 <= end_instant;
  endtask

  // SINGLE with the frame's expectation queued later, once the test knows
  // what the frame will hold. Line packets leave only in the last pass.
  task automatic start_frame_unqueued;
    next_angle = 0;
    frame_trigger_base = trigger_count;
    frames_since_reset = frames_since_reset + 1;
    reg_write(REG_CONTROL, CONTROL_TRIGGER_ENABLE | CONTROL_SINGLE);
  endtask

  function automatic void queue_frame(input int data_mask, input bit [15:0] masked_ok, input bit [15:0] lost_ok,
                                      input bit union_required, input int flagged);
    int slot;
    slot = push_frame(programmed_lines, programmed_decimation, data_mask, masked_ok, lost_ok, union_required, flagged,
                      restart_pending ? 1 : 0);
    restart_pending = 0;
  endfunction

  // The marker check after the last sample fails before the capture is
  // reported done, so the front end is lost for that pass and the rest of
  // the frame and named in LOST, not FLAGGED. With the slip in the first
  // angle no channel of that front end reaches the frame, and the masked
  // model gives every word. Later angles leave a mix the model cannot give.
  function automatic void queue_slip_frame(input int f, input int slip_angle);
    bit [3:0] fe_bit;
    fe_bit = 4'b1 << f;
    if (slip_angle == 0) queue_frame(fe_bit, only(0), only(fe_bit), 1, 0);
    else queue_frame(-1, only(0), only(fe_bit), 0, 0);
  endfunction

  task automatic late_slip_frame(input int f, input int slip_angle);
    bit [3:0] fe_bit;
    bit       placed;
    longint   gap_index;
    longint   interval_left;
    fe_bit = 4'b1 << f;
    placed = 0;
    for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
      start_frame_unqueued();
      wait_triggers(frame_trigger_base + slip_angle + 1, frame_budget());
      slip_before_capture_end(f, placed, gap_index, interval_left);
      if (placed) begin
        queue_slip_frame(f, slip_angle);
        gap_at_sample(f, last_trigger_instant() + start_offset + gap_index);
        note($sformatf("front end %0d: gap at address %0d of %0d in angle %0d, the last marker word %0d samples before the end",
                       f, gap_index, capture_length, slip_angle, interval_left));
      end else begin
        queue_frame(programmed_fe_mask, only(programmed_fe_mask), only(0), 0, 0);
        note($sformatf("the last marker word lies %0d samples before the capture end: no gap in this frame",
                       interval_left));
      end
      wait_frames(frames_done + 1, frame_budget());
      wait_idle(300 * US);
    end
    if (!placed) begin
      error("no capture left room for a gap after its last marker");
      return;
    end
    reg_expect(REG_STICKY, {fe_bit, 8'h0}, {fe_bit, 8'h0}, "STICKY.FE_CHECK_ERROR after the late slip");
    wait_aligned(4'hF, 500 * US);
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(300 * US);
    check_history(4'hF);
    reg_expect(REG_STICKY, {fe_bit, 4'h0}, 32'h0, "STICKY.FE_OFFSET_CHANGED after the late slip");
    clear_sticky();
  endtask

  // Slip in the last marker interval of the first capture, and in the CI
  // set also of the last.
  task automatic test_late_slip(input int f, input bit both);
    find_marker_phase(f);
    if (marker_phase < 0) return;
    late_slip_frame(f, 0);
    if (both && angles > 1 && test_errors == 0) late_slip_frame(f, angles - 1);
  endtask

  // TEST NAMES
  function automatic bit late_slip_test(input string name);
    return name == "late_slip" || name == "late_slip_full";
  endfunction

  task automatic run_late_slip_test(input string name);
    if (name == "late_slip") test_late_slip(3, 1);
    else if (name == "late_slip_full") test_late_slip(3, 0);
  endtask
