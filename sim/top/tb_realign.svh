  // SKEW STEPS WHILE A FRONT END IS DOWN
  // Lower edge of the window that NOMINAL_PHASE 3 labels correctly, as found
  // by skew_scan at the top level (between 4.0 and 4.1 ns, where the capture
  // unit test with its slower marker path finds 4.71 ns). The upper edge lies
  // one sample above it. The arrival phase changes every 16/3 ns of skew from
  // the edge on, so AMBIGUOUS_FROM is a phase centre and a 16 ns jump from it
  // moves the arrival by exactly half a word.
  localparam longint WINDOW_LOW = 4050;               // ps
  localparam longint WINDOW_HIGH = WINDOW_LOW + OSC_PERIOD;
  localparam longint PAST_EDGE = 1000;                // ps beyond an edge
  localparam longint SKEW_STEP_LIMIT = 8000;          // ps, under half a word
  localparam longint PHASE_STEP = OSC_PERIOD / 6;
  localparam longint AMBIGUOUS_FROM = WINDOW_LOW + PHASE_STEP + PHASE_STEP / 2;
  localparam longint AMBIGUOUS_JUMP = 3 * PHASE_STEP;

  // FE_OFFSET in use at a given skew: the word shift follows the arrival
  // across the window edges, so sample zero keeps its address.
  function automatic logic [31:0] expected_offset(input longint value);
    if (value < WINDOW_LOW) return adc_latency;
    if (value >= WINDOW_HIGH) return adc_latency + 2;
    return adc_latency + 1;
  endfunction

  task automatic check_offset(input int f, input longint value);
    reg_expect(REG_FE_OFFSET + f, 32'hFFFFFFFF, expected_offset(value),
               $sformatf("FE_OFFSET of front end %0d at a skew of %0d ps", f, value));
  endtask

  // Skew the drift model gives front end f for the sample now at the pins.
  function automatic longint drift_skew(input int f);
    longint saved;
    longint value;
    saved = skew_override[f];
    skew_override[f] = -1;
    value = skew(f, ($time - OSC_START) / OSC_PERIOD - adc_latency);
    skew_override[f] = saved;
    return value;
  endfunction

  function automatic longint current_skew(input int f);
    return skew_override[f] >= 0 ? skew_override[f] : drift_skew(f);
  endfunction

  // The clock of front end f stops, its skew is set while the core sees it
  // absent, and the clock returns.
  task automatic skew_while_down(input int f, input longint value);
    fe_stopped[f] = 1;
    wait_status({16'h0, 4'b1 << f, 12'h0}, 32'h0, 50 * US, "clock absent");
    skew_override[f] = value;
    #(1 * US);
    fe_stopped[f] = 0;
  endtask

  // One frame with every front end in use, then sample zero of each.
  task automatic frame_and_history;
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);
    check_history(4'hF);
  endtask

  // Skew moved while down, realigned with no host access, and checked: no
  // offset flag, unmasked, next frame exact, sample zero where it was, and
  // FE_OFFSET as the skew gives it.
  task automatic realign_at(input int f, input longint value, input string what);
    bit [3:0] fe_bit;
    int       errors_before;
    fe_bit = 4'b1 << f;
    errors_before = test_errors;
    note($sformatf("front end %0d: skew %0d ps to %0d ps while down (%s)", f, current_skew(f), value, what));
    skew_while_down(f, value);
    wait_aligned(4'hF, 500 * US);
    reg_expect(REG_STICKY, {fe_bit, 4'h0}, 32'h0, "STICKY.FE_OFFSET_CHANGED after realignment");
    reg_expect(REG_STATUS, {20'h0, fe_bit, 8'h0}, 32'h0, "STATUS.FE_MASKED after realignment");
    frame_and_history();
    check_offset(f, value);
    clear_sticky();
    if (test_errors != errors_before) note($sformatf("the step to %0d ps failed (%s)", value, what));
  endtask

  // Steps of at most SKEW_STEP_LIMIT from wherever front end f is to value.
  task automatic walk_skew(input int f, input longint value);
    longint now;
    longint next;
    now = current_skew(f);
    while (now != value && test_errors == 0) begin
      if (value > now + SKEW_STEP_LIMIT) next = now + SKEW_STEP_LIMIT;
      else if (value < now - SKEW_STEP_LIMIT) next = now - SKEW_STEP_LIMIT;
      else next = value;
      realign_at(f, next, "approach");
      now = next;
    end
  endtask

  // Back to the drift, in steps short enough for the realignment to follow.
  task automatic return_to_drift(input int f);
    longint target;
    longint now;
    for (int k = 0; k < 8 && test_errors == 0; k++) begin
      now = current_skew(f);
      target = drift_skew(f) + 2 * NS * (drift_skew(f) > now ? 1 : -1);
      if (target - now <= SKEW_STEP_LIMIT && now - target <= SKEW_STEP_LIMIT) begin
        note($sformatf("front end %0d: skew %0d ps back to the drift (%0d ps)", f, now, drift_skew(f)));
        skew_while_down(f, -1);
        wait_aligned(4'hF, 500 * US);
        reg_expect(REG_STICKY, {4'b1 << f, 4'h0}, 32'h0, "STICKY.FE_OFFSET_CHANGED back on the drift");
        frame_and_history();
        check_offset(f, drift_skew(f));
        clear_sticky();
        return;
      end
      realign_at(f, target > now ? now + SKEW_STEP_LIMIT : now - SKEW_STEP_LIMIT, "towards the drift");
    end
    if (test_errors == 0) error($sformatf("front end %0d did not reach the drift", f));
  endtask

  // Scan of the skew of one front end, each step realigned and sample zero
  // compared, to find the window edges at the top level.
  task automatic test_skew_scan(input int f);
    longint from_ps;
    longint to_ps;
    longint step_ps;
    int     errors_before;
    from_ps = 2000;
    to_ps = 8000;
    step_ps = 500;
    void'($value$plusargs("scan_from_ps=%d", from_ps));
    void'($value$plusargs("scan_to_ps=%d", to_ps));
    void'($value$plusargs("scan_step_ps=%d", step_ps));
    walk_skew(f, from_ps);
    for (longint value = from_ps; value <= to_ps; value += step_ps) begin
      errors_before = test_errors;
      skew_while_down(f, value);
      wait_aligned(4'hF, 500 * US);
      frame_and_history();
      if (test_errors == errors_before) note($sformatf("scan: skew %0d ps, sample zero in place", value));
      else note($sformatf("scan: skew %0d ps, sample zero moved", value));
      clear_sticky();
    end
  endtask

  // Across the lower edge of the window and back, each way about 1 ns past it.
  task automatic test_realign_lower_edge(input int f);
    walk_skew(f, WINDOW_LOW + PAST_EDGE);
    if (test_errors != 0) return;
    realign_at(f, WINDOW_LOW - PAST_EDGE, "lower edge, downwards");
    realign_at(f, WINDOW_LOW + PAST_EDGE, "lower edge, upwards");
    return_to_drift(f);
  endtask

  task automatic test_realign_upper_edge(input int f);
    walk_skew(f, WINDOW_HIGH - PAST_EDGE);
    if (test_errors != 0) return;
    realign_at(f, WINDOW_HIGH + PAST_EDGE, "upper edge, upwards");
    realign_at(f, WINDOW_HIGH - PAST_EDGE, "upper edge, downwards");
    return_to_drift(f);
  endtask

  // The board reset pin pulsed while the skew of front end f steps past the
  // lower edge, so the first alignment after the reset meets the new skew.
  // The pin keeps the arrival references, so sample zero stays in place.
  task automatic test_realign_board_reset(input int f);
    bit ok;
    walk_skew(f, WINDOW_LOW + PAST_EDGE);
    if (test_errors != 0) return;
    note($sformatf("board reset, front end %0d: skew %0d ps to %0d ps", f, current_skew(f), WINDOW_LOW - PAST_EDGE));
    reset_n = 1'b0;
    fe_stopped[f] = 1;
    #(2 * US);
    skew_override[f] = WINDOW_LOW - PAST_EDGE;
    #(1 * US);
    fe_stopped[f] = 0;
    #(2 * US);
    reset_n = 1'b1;
    link_sync(ok);
    if (!ok) return;
    program_registers();
    restart_pending = 1;
    expected_number = first_number;
    frames_since_reset = 0;
    wait_aligned(4'hF, 500 * US);
    reg_expect(REG_STICKY, 32'hFFFFFFFF, 32'h0, "STICKY after the board reset");
    reg_expect(REG_STATUS, 32'h0000_0F00, 32'h0, "STATUS.FE_MASKED after the board reset");
    for (int k = 0; k < 4; k++) reg_expect(16'h0028 + k, 32'hFFFFFFFF, 3, "NOMINAL_PHASE after the board reset");
    frame_and_history();
    for (int k = 0; k < 4; k++) check_offset(k, current_skew(k));
    return_to_drift(f);
  endtask

  // A jump of half a word while down cannot be told from one the other way,
  // so the front end must stay masked, flagged, until FE_REALIGN, which then
  // aligns it by the nominal rule.
  task automatic test_realign_ambiguous(input int f);
    bit [3:0] fe_bit;
    fe_bit = 4'b1 << f;
    walk_skew(f, AMBIGUOUS_FROM);
    if (test_errors != 0) return;
    note($sformatf("front end %0d: skew %0d ps to %0d ps while down (half a word)", f, current_skew(f),
                   AMBIGUOUS_FROM + AMBIGUOUS_JUMP));
    skew_while_down(f, AMBIGUOUS_FROM + AMBIGUOUS_JUMP);
    wait_status({16'h0, fe_bit, 12'h0}, {16'h0, fe_bit, 12'h0}, 100 * US, "clock present");
    #(100 * US);
    reg_expect(REG_STICKY, {fe_bit, 4'h0}, {fe_bit, 4'h0}, "STICKY.FE_OFFSET_CHANGED after a half-word jump");
    reg_expect(REG_STATUS, {20'h0, fe_bit, 8'h0}, {20'h0, fe_bit, 8'h0}, "STATUS.FE_MASKED after a half-word jump");
    for (int k = 0; k < 2; k++) begin
      start_frame(fe_bit, only(fe_bit), only(0), 0, 0);
      wait_frames(frames_done + 1, frame_budget());
      wait_idle(200 * US);
    end
    reg_expect(REG_STATUS, {20'h0, fe_bit, 8'h0}, {20'h0, fe_bit, 8'h0}, "STATUS.FE_MASKED before FE_REALIGN");
    clear_sticky();
    reg_write(REG_CONTROL, CONTROL_TRIGGER_ENABLE | {fe_bit, 4'h0});
    #(20 * US);
    wait_aligned(4'hF, 500 * US);
    reg_expect(REG_STATUS, {20'h0, fe_bit, 8'h0}, 32'h0, "STATUS.FE_MASKED after FE_REALIGN");
    reg_expect(REG_STICKY, {fe_bit, 4'h0}, 32'h0, "STICKY.FE_OFFSET_CHANGED after FE_REALIGN");
    frame_and_history();
    check_offset(f, AMBIGUOUS_FROM + AMBIGUOUS_JUMP);
    clear_sticky();
    return_to_drift(f);
  endtask

  // TEST NAMES
  function automatic bit realign_test(input string name);
    return name == "skew_scan" || name == "realign_lower_edge" || name == "realign_upper_edge"
           || name == "realign_board_reset" || name == "realign_ambiguous";
  endfunction

  task automatic run_realign_test(input string name);
    if (name == "skew_scan") test_skew_scan(2);
    else if (name == "realign_lower_edge") test_realign_lower_edge(2);
    else if (name == "realign_upper_edge") test_realign_upper_edge(2);
    else if (name == "realign_board_reset") test_realign_board_reset(2);
    else if (name == "realign_ambiguous") test_realign_ambiguous(2);
  endtask
