  // SKEW STEPS WHILE A FRONT END IS DOWN
  // The arrival phase changes every 16/3 ns of skew, so a 16 ns jump from
  // the middle of a phase moves the arrival by exactly half a word. On the
  // RTL before the arrival reference, skew_scan put the word edge of the
  // nominal rule with NOMINAL_PHASE 3 between 4.0 and 4.1 ns (the capture
  // unit test finds 4.71 ns), and AMBIGUOUS_FROM is a phase centre from it.
  // The edge tests find the word edge themselves, by FE_OFFSET, because the
  // reference keeps sample zero in place on both sides of it.
  localparam longint WINDOW_LOW = 4050;               // ps
  localparam longint EDGE_STEP = 1000;                // ps, a step near an edge
  localparam longint SKEW_STEP_LIMIT = 8000;          // ps, under half a word
  localparam longint PHASE_STEP = OSC_PERIOD / 6;
  localparam longint AMBIGUOUS_FROM = WINDOW_LOW + PHASE_STEP + PHASE_STEP / 2;
  localparam longint AMBIGUOUS_JUMP = 3 * PHASE_STEP;

  // Skew the drift model gives front end f for the sample now at the pins.
  function automatic longint drift_skew_now(input int f);
    return drift_skew(f, ($time - OSC_START) / OSC_PERIOD - adc_latency);
  endfunction

  function automatic longint current_skew(input int f);
    return skew_override[f] >= 0 ? skew_override[f] : drift_skew_now(f);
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
  // offset flag, unmasked, next frame exact, sample zero where it was. The
  // FE_OFFSET read after it is returned.
  task automatic realign_at(input int f, input longint value, input string what, output logic [31:0] offset);
    bit [3:0] fe_bit;
    int       errors_before;
    int       status;
    fe_bit = 4'b1 << f;
    errors_before = test_errors;
    skew_while_down(f, value);
    wait_aligned(4'hF, 500 * US);
    reg_expect(REG_STICKY, {fe_bit, 4'h0}, 32'h0, "STICKY.FE_OFFSET_CHANGED after realignment");
    reg_expect(REG_STATUS, {20'h0, fe_bit, 8'h0}, 32'h0, "STATUS.FE_MASKED after realignment");
    frame_and_history();
    reg_read_status(REG_FE_OFFSET + f, ALLOW_OK, offset, status);
    clear_sticky();
    note($sformatf("front end %0d: skew %0d ps while down (%s), FE_OFFSET %0d", f, value, what, offset));
    if (test_errors != errors_before) note($sformatf("the step to %0d ps failed (%s)", value, what));
  endtask

  // A step that must leave FE_OFFSET as it was.
  task automatic realign_same(input int f, input longint value, input string what);
    logic [31:0] offset_before;
    logic [31:0] offset_after;
    reg_read(REG_FE_OFFSET + f, offset_before);
    realign_at(f, value, what, offset_after);
    if (offset_after !== offset_before)
      error($sformatf("FE_OFFSET %0d after a %s step, %0d before", offset_after, what, offset_before));
  endtask

  // Steps of EDGE_STEP from front end f's skew until FE_OFFSET moves, which
  // must be by one in the direction of the step; up to twelve steps.
  task automatic cross_edge(input int f, input longint step, output longint crossed);
    logic [31:0] offset_before;
    logic [31:0] offset_after;
    longint      value;
    crossed = -1;
    reg_read(REG_FE_OFFSET + f, offset_before);
    value = current_skew(f);
    for (int k = 0; k < 12 && crossed < 0 && test_errors == 0 && value + step >= 0; k++) begin
      value = value + step;
      realign_at(f, value, step > 0 ? "towards the upper edge" : "towards the lower edge", offset_after);
      if (offset_after !== offset_before) begin
        crossed = value;
        if (offset_after !== offset_before + (step > 0 ? 1 : -1))
          error($sformatf("FE_OFFSET %0d after crossing a word edge at %0d ps, %0d before", offset_after, value, offset_before));
      end
    end
    if (crossed < 0 && test_errors == 0)
      error($sformatf("FE_OFFSET of front end %0d unchanged up to %0d ps: no word edge crossed", f, value));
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
      realign_same(f, next, "approach");
      now = next;
    end
  endtask

  // Back to the drift, in steps short enough for the realignment to follow.
  task automatic return_to_drift(input int f);
    longint      target;
    longint      now;
    logic [31:0] offset;
    for (int k = 0; k < 8 && test_errors == 0; k++) begin
      now = current_skew(f);
      target = drift_skew_now(f) + 2 * NS * (drift_skew_now(f) > now ? 1 : -1);
      if (target - now <= SKEW_STEP_LIMIT && now - target <= SKEW_STEP_LIMIT) begin
        note($sformatf("front end %0d: skew %0d ps back to the drift (%0d ps)", f, now, drift_skew_now(f)));
        skew_while_down(f, -1);
        wait_aligned(4'hF, 500 * US);
        reg_expect(REG_STICKY, {4'b1 << f, 4'h0}, 32'h0, "STICKY.FE_OFFSET_CHANGED back on the drift");
        frame_and_history();
        clear_sticky();
        return;
      end
      // the first step can cross back over a word edge, so FE_OFFSET may move
      realign_at(f, target > now ? now + SKEW_STEP_LIMIT : now - SKEW_STEP_LIMIT, "towards the drift", offset);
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

  // Across the lower word edge in 1 ns steps and back over it.
  task automatic test_realign_lower_edge(input int f);
    longint crossed;
    walk_skew(f, WINDOW_LOW + 4 * EDGE_STEP);
    if (test_errors != 0) return;
    cross_edge(f, -EDGE_STEP, crossed);
    if (crossed < 0) return;
    cross_edge(f, EDGE_STEP, crossed);
    if (crossed < 0) return;
    return_to_drift(f);
  endtask

  task automatic test_realign_upper_edge(input int f);
    longint crossed;
    walk_skew(f, WINDOW_LOW + OSC_PERIOD - 4 * EDGE_STEP);
    if (test_errors != 0) return;
    cross_edge(f, EDGE_STEP, crossed);
    if (crossed < 0) return;
    cross_edge(f, -EDGE_STEP, crossed);
    if (crossed < 0) return;
    return_to_drift(f);
  endtask

  // Front end f is put 1 ns above the lower word edge, and the board reset
  // pin is pulsed while its skew steps 2 ns down, past the edge, so the first
  // alignment after the reset meets the new skew. The pin keeps the arrival
  // references, so sample zero stays in place and FE_OFFSET drops by one.
  task automatic test_realign_board_reset(input int f);
    bit          ok;
    longint      crossed;
    logic [31:0] offset;
    logic [31:0] offsets [0:3];
    walk_skew(f, WINDOW_LOW + 4 * EDGE_STEP);
    if (test_errors != 0) return;
    cross_edge(f, -EDGE_STEP, crossed);
    if (crossed < 0) return;
    realign_at(f, crossed + EDGE_STEP, "1 ns above the lower edge", offset);
    for (int k = 0; k < 4; k++) reg_read(REG_FE_OFFSET + k, offsets[k]);
    note($sformatf("board reset, front end %0d: skew %0d ps to %0d ps", f, current_skew(f), crossed - EDGE_STEP));
    reset_n = 1'b0;
    fe_stopped[f] = 1;
    #(2 * US);
    skew_override[f] = crossed - EDGE_STEP;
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
    for (int k = 0; k < 4; k++)
      reg_expect(REG_FE_OFFSET + k, 32'hFFFFFFFF, k == f ? offsets[k] - 1 : offsets[k],
                 $sformatf("FE_OFFSET of front end %0d after the board reset", k));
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
    reg_expect(REG_FE_OFFSET + f, 32'hFFFFFFFF, adc_latency + 1, "FE_OFFSET after FE_REALIGN by the nominal rule");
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
