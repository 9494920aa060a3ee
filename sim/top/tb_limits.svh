  // TEST LIMITS
  // Each test has a limit of simulated time of its own: twice the longest time that its frames,
  // realignments, link starts, programming, trace dumps, commands and stops take, plus 5 ms for
  // the polls and register traffic that the counts leave out. The times are those of the case
  // loaded, by the frame timing of the specification:
  //
  //   frame           ANGLES x (CAPTURE_LENGTH x 32 ns + 2.05 us + LINES x DEPTHS x 20 ns),
  //                   5.78 ms at full size and 25.6 us on the short case
  //   readout         LINES x (4 x DEPTHS + 12) bytes at 42 MB/s, 3.14 ms at full size
  //   SINGLE frame    one frame and its readout
  //   RUN of n        n frames and one readout, the frame in progress at the stop included in n
  //   realignment     20 us: 1 us to find the loss, 64 toggles of the capture clock divided by 16
  //                   (10.9 us) and four marker intervals (8.2 us)
  //   link start      the link's quiet of 300 us and the host's of 100 us
  //   programming     every write of the case, 19 bytes with its response at 30 MB/s
  //   trace dump      4,096 entries of 8 bytes and 16 packet headers at 42 MB/s (0.79 ms)
  //   command         a round trip of 3 us
  //   stop            a stop or quiet that the test waits out, in us
  localparam longint MARKER_CHECK = 2048 * NS;
  localparam longint READOUT_BYTE = 23810;                 // ps, 42 MB/s
  localparam longint PROGRAM_BYTE = 34 * NS;               // 30 MB/s
  localparam longint REALIGNMENT = 20 * US;
  localparam longint COMMAND_TRIP = 3 * US;
  localparam longint LIMIT_FLOOR = 5000 * US;

  string limit_of = "";
  int    limit_percent = 100;

  initial begin : limit_options
    void'($value$plusargs("limit_of=%s", limit_of));
    void'($value$plusargs("limit_percent=%d", limit_percent));
  end

  function automatic longint frame_time;
    return angles * (capture_length * OSC_PERIOD + MARKER_CHECK + lines * depths * 20 * NS);
  endfunction

  function automatic longint readout_time;
    return lines * (4 * depths + 12) * READOUT_BYTE;
  endfunction

  function automatic longint dump_time;
    return (TRACE_DEPTH * 8 + 16 * 12) * READOUT_BYTE;
  endfunction

  function automatic longint derived_time(input int single, input int run, input int realignments,
                                          input int link_starts, input int programs, input int dumps,
                                          input int commands, input longint stop_us);
    return single * (frame_time() + readout_time()) + run * frame_time() + (run > 0 ? readout_time() : 0)
           + realignments * REALIGNMENT + link_starts * (LINK_QUIET + RESTART_QUIET)
           + programs * register_count * 19 * PROGRAM_BYTE + dumps * dump_time() + commands * COMMAND_TRIP
           + stop_us * US;
  endfunction

  // COUNTS BY TEST
  // At most, as the test's code runs when it passes; a loop that may repeat is counted in full.
  function automatic longint test_derived_time(input string name);
    int     steps;
    longint from_ps;
    longint to_ps;
    longint step_ps;

    // set-up                                            single run realign link prog dumps commands stop us
    if (name == "link_sync_id")             return derived_time(0, 0, 0, 1, 0, 0, 4, 0);
    if (name == "register_map")             return derived_time(0, 0, 2, 1, 1, 0, 90, 0);
    if (name == "program_case")             return derived_time(0, 0, 0, 0, 1, 0, 100, 0);

    // frames, stalls and latency
    if (name == "single_frames")            return derived_time(3, 0, 0, 0, 0, 0, 8, 0);
    if (name == "history_sample_zero")      return derived_time(1, 0, 0, 0, 0, 0, 70, 0);
    if (name == "decimation")               return derived_time(2, 0, 0, 0, 0, 0, 8, 0);
    if (name == "back_pressure")            return derived_time(0, 6, 0, 0, 0, 0, 10, 800);
    if (name == "back_pressure_20ms")       return derived_time(0, 6, 0, 0, 0, 0, 10, 20000);
    if (name == "register_latency")         return derived_time(0, 4, 0, 0, 0, 0, 50, 0);
    if (name == "register_latency_full")    return derived_time(0, 4, 0, 0, 0, 0, 70, 0);
    if (name == "frame_rate")               return derived_time(0, 8, 0, 0, 0, 0, 10, 0);
    if (name == "frame_rate_traced")        return derived_time(0, 6, 0, 0, 0, 0, 20, 0);
    if (name == "frame_rate_aperture")      return derived_time(0, 6, 0, 0, 0, 0, 24, 0);
    if (name == "table_write_busy")         return derived_time(1, 0, 0, 0, 0, 0, 40, 0);
    if (name == "smaller_next_frame")       return derived_time(0, 3, 0, 0, 0, 0, 20, 0);
    if (name == "trigger_per_angle")        return derived_time(2, 0, 1, 0, 0, 0, 150, 200);
    if (name == "soak")                     return derived_time(soak_frames, 0, 0, 0, 0, 0, 70 * soak_frames,
                                                                20 * soak_frames);

    // link flow: at most eight times 100 commands a frame, two frames
    if (name.len() > 10 && name.substr(0, 9) == "link_flow_")
                                            return derived_time(2, 0, 0, 0, 0, 0, 1600, 0);

    // resets and front-end faults
    if (name == "ref_reset")                return derived_time(2, 0, 1, 0, 0, 0, 30, 0);
    if (name == "cap_reset")                return derived_time(2, 0, 1, 0, 0, 0, 90, 0);
    if (name == "clock_loss")               return derived_time(4, 0, 3, 0, 0, 0, 100, 10);
    if (name == "clock_loss_mid_pass")      return derived_time(2, 0, 1, 0, 0, 0, 20, 5);
    if (name == "missing_edge")             return derived_time(2, 0, 1, 0, 0, 0, 90, 0);
    if (name == "gap_96ns")                 return derived_time(2, 0, 1, 0, 0, 0, 90, 0);
    if (name == "usb_reset")                return derived_time(2, 0, 0, 3, 0, 0, 20, 220);
    if (name == "core_reset")               return derived_time(5, 0, 5, 0, 5, 0, 230, 200);
    if (name == "link_idle_flush")          return derived_time(1, 0, 0, 1, 0, 0, 16, 2200);
    if (name == "flush_inside_packet")      return derived_time(2, 0, 0, 0, 0, 0, 40, 200);
    if (name == "core_reset_padding")       return derived_time(6, 0, 6, 0, 1, 2, 250, 60);
    if (name == "output_monitor")           return derived_time(0, 0, 0, 0, 0, 0, 2, 0);

    // skews and realignment
    if (name == "phase_sweep")              return derived_time(12, 0, 30, 0, 0, 0, 850, 0);
    if (name == "realign_lower_edge")       return derived_time(16, 0, 30, 0, 0, 0, 1200, 0);
    if (name == "realign_upper_edge")       return derived_time(16, 0, 30, 0, 0, 0, 1200, 0);
    if (name == "realign_ambiguous")        return derived_time(3, 0, 6, 0, 0, 0, 150, 120);
    if (name == "realign_board_reset")      return derived_time(10, 0, 12, 1, 1, 0, 700, 5);
    if (name == "drift_word_edge")          return derived_time(4, 10, 2, 0, 0, 0, 300, 400);
    if (name == "late_slip")                return derived_time(12, 0, 4, 0, 0, 0, 600, 0);
    if (name == "late_slip_full")           return derived_time(6, 0, 2, 0, 0, 0, 400, 0);
    if (name == "skew_scan") begin
      from_ps = 2000;
      to_ps = 8000;
      step_ps = 500;
      void'($value$plusargs("scan_from_ps=%d", from_ps));
      void'($value$plusargs("scan_to_ps=%d", to_ps));
      void'($value$plusargs("scan_step_ps=%d", step_ps));
      steps = step_ps > 0 ? (to_ps - from_ps) / step_ps + 1 : 1;
      return derived_time(steps + 10, 0, steps + 20, 0, 0, 0, 70 * (steps + 10), 0);
    end

    // bridge clock stops
    if (clock_stop_test_known(name))        return derived_time(2, 0, 0, 2, 0, 0, 30, 110);

    // trace
    if (name == "trace_registers")          return derived_time(0, 0, 0, 0, 0, 1, 40, 0);
    if (name == "trace_delay")              return derived_time(0, 2, 0, 0, 0, 1, 30, 0);
    if (name == "trace_channel_sum")        return derived_time(0, 2, 0, 0, 0, 1, 30, 0);
    if (name == "trace_accumulator")        return derived_time(0, 2, 0, 0, 0, 1, 30, 0);
    if (name == "trace_iq")                 return derived_time(0, 2, 0, 0, 0, 1, 30, 0);
    if (name == "trace_events_force")       return derived_time(0, 4, 0, 0, 0, 1, 30, 0);
    if (name == "trace_stop")               return derived_time(1, 0, 0, 0, 0, 2, 30, 0);
    if (name == "trace_capture_loss")       return derived_time(2, 0, 1, 0, 0, 1, 40, 5);
    if (name == "trace_dump_latency")       return derived_time(0, 12, 0, 0, 0, 1, 40, 0);
    if (name == "capture_loss_points")      return derived_time(1, 0, 24, 0, 0, 24, 240, 30);
    if (name == "capture_label_origin")     return derived_time(1, 0, 0, 0, 0, 1, 20, 0);

    // SPI, each transaction of 24 clocks and its idle time about 5 us
    if (name == "spi_registers")            return derived_time(0, 0, 0, 0, 0, 0, 100, 150);
    if (name == "spi_imaging")              return derived_time(0, 3, 0, 0, 0, 0, 60, 100);
    if (name == "spi_clock_loss")           return derived_time(0, 0, 1, 0, 0, 0, 30, 50);
    if (name == "spi_power_down")           return derived_time(2, 0, 1, 0, 0, 0, 40, 50);
    if (name == "spi_resets")               return derived_time(1, 0, 1, 1, 1, 0, 80, 200);

    // host restarts
    if (name == "restart_mid_line_packet")  return derived_time(0, 6, 0, 1, 0, 0, 20, 5);
    if (name == "restart_mid_trace_dump")   return derived_time(0, 8, 0, 1, 0, 3, 50, 5);
    if (name == "restart_mid_command")      return derived_time(0, 16, 0, 6, 0, 0, 20, 50);
    if (name == "restart_idle_link")        return derived_time(2, 0, 0, 3, 0, 0, 30, 400);
    if (name == "restart_write_ff_tail")    return derived_time(0, 6, 0, 1, 0, 0, 12, 45);
    if (name == "restart_repeated")         return derived_time(0, 9, 0, 4, 0, 0, 20, 10);

    // receive aperture
    if (name == "aperture_next_frame")      return derived_time(3, 5, 0, 0, 0, 0, 30, 0);
    if (name == "aperture_toggle")          return derived_time(3, 0, 0, 0, 0, 0, 20, 0);
    if (name == "aperture_front_end_loss")  return derived_time(8, 0, 4, 0, 0, 0, 200, 10);
    if (name == "aperture_trace_delay")     return derived_time(0, 2, 0, 0, 0, 1, 30, 0);
    return -1;
  endfunction

  // Rounded up to 0.1 ms. +limit_of=NAME +limit_percent=P scales one test's limit, to show that a
  // test which reaches its limit fails by name and the next one starts clean.
  function automatic longint test_limit(input string name);
    longint derived;
    longint limit;
    derived = test_derived_time(name);
    if (derived < 0) return -1;
    limit = 2 * derived + LIMIT_FLOOR;
    limit = (limit + 100 * US - 1) / (100 * US) * (100 * US);
    if (name == limit_of) limit = limit * limit_percent / 100;
    return limit;
  endfunction

  function automatic string milliseconds(input longint time_ps);
    return $sformatf("%0d.%03d", time_ps / (1000 * US), (time_ps / US) % 1000);
  endfunction

  // Overall time-out: every test of the plan at its limit, each followed by a recovery.
  function automatic longint plan_backstop;
    longint total;
    total = 0;
    for (int k = 0; k < plan_size; k++)
      total = total + (test_limit(plan[k]) > 0 ? test_limit(plan[k]) : 0) + recovery_limit();
    return total;
  endfunction

  function automatic longint recovery_limit;
    return 2 * derived_time(0, 0, 10, 1, 1, 0, 100, 500) + LIMIT_FLOOR;
  endfunction

  // The test runs until it returns or its limit passes. A test group that does not end its test at
  // test_abort leaves the rest of the plan unable to run, so the run ends there.
  task automatic run_within_limit(input string name, input longint limit, output bit reached);
    fork
      wait (dispatch_group == 0);
      #(limit);
    join_any
    disable fork;
    reached = dispatch_group != 0;
    if (!reached) return;
    test_abort = 1;
    fork
      wait (dispatch_group == 0);
      #(1 * US);
    join_any
    disable fork;
    test_abort = 0;
    if (dispatch_group != 0) begin
      $display("FAIL %s: reached its limit of %s ms and could not be stopped", name, milliseconds(limit));
      tests_failed++;
      for (int k = plan_index + 1; k < plan_size; k++) begin
        $display("FAIL %s: not run (the test before it could not be stopped)", plan[k]);
        tests_failed++;
      end
      finish_run();
    end
  endtask

  // BOARD RESET
  // The testbench's stimulus goes back to its power-on defaults, the board reset pin is pulsed and
  // the link is set up again, as link_sync_id leaves it.
  task automatic reset_board(output bit ok);
    stop_condition = STOP_NONE;
    ramp_active = 0;
    txe_hold = 0;
    flush_frame_watch = 0;
    bridge_flow_default();
    host_rate(0);
    response_timeout = 300 * US;
    run_template = 0;
    trace_watch_interleave = 0;
    trace_abandon_dump();

    reset_n = 1'b0;
    for (int f = 0; f < 4; f++) begin
      fe_stopped[f] = 1;
      fe_gap_samples[f] = 0;
      fe_skip_edges[f] = frontend_inverted(f) ? 1 : 0;
    end
    #(2 * US);
    for (int f = 0; f < 4; f++) fe_stopped[f] = 0;
    #(2 * US);
    reset_n = 1'b1;

    close_open_frame();
    fx_head = fx_tail;
    expected_number = first_number;
    image_switch_number = -1;
    restart_pending = 1;
    resume_after_break = 0;
    frames_since_reset = 0;
    tests_since_reset = 0;
    link_sync(ok);
    link_suspect = 0;
  endtask

  // After a limit the case is programmed again, as program_case leaves it. The pin keeps the
  // arrival references, so a front end whose skew the stopped test moved walks back to the drift
  // in steps of at most 3 ns, which the offset check tracks.
  task automatic recover_after_limit;
    bit ok;
    bit moved;
    note("board reset after the limit, link and case set up again");
    reset_board(ok);
    if (!ok) return;
    program_registers();
    wait_aligned(4'hF, 500 * US);
    moved = 0;
    for (int f = 0; f < 4; f++) moved = moved || skew_override[f] >= 0;
    if (moved) walk_skews(-1);
    clear_sticky();
    read_fe_offsets();
    tests_since_reset = 1;
  endtask
