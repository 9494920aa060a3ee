  // WORD EDGES
  // The marker toggle reaches the capture flops at the ref edge itself here,
  // because the PLL model has no insertion delay and the RTL none either. The
  // word edge of the specification's rule is then 32 ns less the centre of bit
  // 10 (bit clock as sent) or of bit 11 (inverted), with the bit times rounded
  // to the picosecond as the front-end model sends them: 4001 ps and 1334 ps.
  localparam longint MARKER_DELAY = 0;                // ps
  localparam longint EDGE_STEP = 1000;                // ps, a step near an edge
  localparam longint SKEW_STEP_LIMIT = 8000;          // ps, under half a word
  localparam longint PHASE_STEP = OSC_PERIOD / 6;

  function automatic longint word_edge_for(input bit inverted);
    longint last_bit;
    last_bit = inverted ? 11 : 10;
    return OSC_PERIOD - (last_bit * OSC_PERIOD / 12 + OSC_PERIOD / 24) + MARKER_DELAY;
  endfunction

  function automatic longint word_edge(input int f);
    return word_edge_for(frontend_inverted(f));
  endfunction

  // FE_OFFSET that the rule gives front end f at skew value, ADC_LATENCY + 1
  // and one more for every word edge at or below the skew.
  function automatic int rule_offset(input int f, input longint value);
    longint above;
    above = value - word_edge(f);
    return adc_latency + 1 + int'(above >= 0 ? above / OSC_PERIOD : -((-above + OSC_PERIOD - 1) / OSC_PERIOD));
  endfunction

  function automatic string polarity_name(input int f);
    return frontend_inverted(f) ? "inverted" : "as sent";
  endfunction

  // A half-word jump from the centre of a phase, one and a half phases above
  // the lower word edge, measures exactly six positions.
  function automatic longint ambiguous_from(input int f);
    return word_edge(f) + PHASE_STEP + PHASE_STEP / 2;
  endfunction

  localparam longint AMBIGUOUS_JUMP = 3 * PHASE_STEP;

  // Set to drop one bit-clock edge at the next restart of a front end's clock,
  // which inverts the bit clock against the data without a slip.
  bit flip_while_down [0:3] = '{0, 0, 0, 0};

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
    if (flip_while_down[f]) fe_skip_edges[f] = 1;
    flip_while_down[f] = 0;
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
  // FE_OFFSET as the word edge rule gives it. The FE_OFFSET read is returned.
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
    note($sformatf("front end %0d: skew %0d ps while down (%s), bit clock %s, FE_OFFSET %0d", f, value, what,
                   polarity_name(f), offset));
    if (offset !== rule_offset(f, value))
      error($sformatf("FE_OFFSET %0d at a skew of %0d ps, bit clock %s: the word edge at %0d ps gives %0d", offset,
                      value, polarity_name(f), word_edge(f), rule_offset(f, value)));
    if (test_errors != errors_before) note($sformatf("the step to %0d ps failed (%s)", value, what));
  endtask

  // Steps of at most SKEW_STEP_LIMIT from wherever front end f is to value,
  // each checked against the rule.
  task automatic walk_skew(input int f, input longint value);
    longint      now;
    longint      next;
    logic [31:0] offset;
    now = current_skew(f);
    while (now != value && test_errors == 0) begin
      if (value > now + SKEW_STEP_LIMIT) next = now + SKEW_STEP_LIMIT;
      else if (value < now - SKEW_STEP_LIMIT) next = now - SKEW_STEP_LIMIT;
      else next = value;
      realign_at(f, next, "approach", offset);
      now = next;
    end
  endtask

  // The bit clock of front end f inverted while it is down, at the same skew.
  // Between the two polarities' edges this moves FE_OFFSET by one.
  task automatic invert_while_down(input int f);
    logic [31:0] offset;
    flip_while_down[f] = 1;
    realign_at(f, current_skew(f), "bit clock polarity changed", offset);
  endtask

  // Front end f walked to one and a half steps from its word edge on one
  // side (+1 above, -1 below), then half a step from it, half a step across
  // it and back. FE_OFFSET must move by one exactly at the two steps over the
  // edge that the rule places, so an edge that moves by more than half a step
  // fails.
  task automatic cross_edge(input int f, input longint edge_skew, input int side);
    logic [31:0] offset_before;
    logic [31:0] offset_after;
    int          direction;
    note($sformatf("front end %0d: bit clock %s, word edge at %0d ps by the rule", f, polarity_name(f), edge_skew));
    walk_skew(f, edge_skew + side * (3 * EDGE_STEP / 2));
    for (int k = 0; k < 3 && test_errors == 0; k++) begin
      direction = k == 1 ? -side : side;
      reg_read(REG_FE_OFFSET + f, offset_before);
      realign_at(f, edge_skew + direction * (EDGE_STEP / 2), k == 0 ? "towards the edge" : "across the edge", offset_after);
      if (k > 0 && offset_after !== offset_before + (k == 1 ? -side : side))
        error($sformatf("FE_OFFSET %0d after the step over the word edge at %0d ps, %0d before", offset_after, edge_skew,
                        offset_before));
    end
  endtask

  // One edge crossed with the bit clock as found and then with the other
  // polarity, and front end f put back on the drift with its polarity as
  // found. Edge 0 is the lower word edge, approached from above, and edge 1
  // the upper one, 32 ns higher, approached from below.
  task automatic cross_both_polarities(input int f, input int edge_number);
    bit inverted_before;
    int side;
    inverted_before = frontend_inverted(f);
    side = edge_number == 0 ? 1 : -1;
    cross_edge(f, word_edge(f) + edge_number * OSC_PERIOD, side);
    if (test_errors != 0) return;
    invert_while_down(f);
    cross_edge(f, word_edge(f) + edge_number * OSC_PERIOD, side);
    if (test_errors != 0) return;
    flip_while_down[f] = frontend_inverted(f) != inverted_before;
    return_to_drift(f);
    if (frontend_inverted(f) != inverted_before) error("bit clock polarity not restored after the edge steps");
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
        reg_expect(REG_FE_OFFSET + f, 32'hFFFFFFFF, rule_offset(f, drift_skew_now(f)), "FE_OFFSET back on the drift");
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

  task automatic test_realign_lower_edge(input int f);
    cross_both_polarities(f, 0);
  endtask

  task automatic test_realign_upper_edge(input int f);
    cross_both_polarities(f, 1);
  endtask

  // Front end f is put 1 ns above its lower word edge, and the board reset
  // pin is pulsed while its skew steps 2 ns down, past the edge, so the first
  // alignment after the reset meets the new skew. The pin keeps the arrival
  // references, so sample zero stays in place and FE_OFFSET drops by one.
  task automatic test_realign_board_reset(input int f);
    bit          ok;
    longint      edge_skew;
    logic [31:0] offsets [0:3];
    edge_skew = word_edge(f);
    walk_skew(f, edge_skew + EDGE_STEP);
    if (test_errors != 0) return;
    for (int k = 0; k < 4; k++) reg_read(REG_FE_OFFSET + k, offsets[k]);
    note($sformatf("board reset, front end %0d: skew %0d ps to %0d ps, bit clock %s", f, current_skew(f),
                   edge_skew - EDGE_STEP, polarity_name(f)));
    reset_n = 1'b0;
    fe_stopped[f] = 1;
    #(2 * US);
    skew_override[f] = edge_skew - EDGE_STEP;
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
    reg_expect(REG_FE_OFFSET + f, 32'hFFFFFFFF, rule_offset(f, edge_skew - EDGE_STEP), "FE_OFFSET by the rule after the board reset");
    return_to_drift(f);
  endtask

  // A jump of half a word while down cannot be told from one the other way,
  // so the front end must stay masked, flagged, until FE_REALIGN, which then
  // aligns it by the nominal rule.
  task automatic test_realign_ambiguous(input int f);
    bit [3:0] fe_bit;
    fe_bit = 4'b1 << f;
    walk_skew(f, ambiguous_from(f));
    if (test_errors != 0) return;
    note($sformatf("front end %0d: skew %0d ps to %0d ps while down (half a word)", f, current_skew(f),
                   ambiguous_from(f) + AMBIGUOUS_JUMP));
    skew_while_down(f, ambiguous_from(f) + AMBIGUOUS_JUMP);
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
