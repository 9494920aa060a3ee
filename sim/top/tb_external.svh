  // EXTERNAL HOST
  // With +tests=external the host is a program outside the simulation. It exchanges the lines of
  // the simulation protocol (host software, Simulation protocol) over two named pipes, +host_in
  // for its lines and +host_out for the replies. The front ends send the case's echoes, and the
  // testbench programs nothing: every register access comes from the host through the bridge.
  // The simulation stands still while it waits for a line, and time moves only inside S.
  localparam longint EXTERNAL_BOARD_RESET = 2 * US;   // reset_n low, as at power-on
  localparam longint EXTERNAL_SKEW_STEP = 8;          // ps, the most a running front end may move
  localparam longint EXTERNAL_CORE_REQUEST = 160 * NS; // 8 core cycles, as the registers hold a request
  localparam longint EXTERNAL_GATHER_PAUSE = 100 * NS; // stop 3: a pause that ends a burst
  localparam int     EXTERNAL_GATHER_BYTES = 512;      // stop 3: one USB packet

  bit           external_mode = 0;
  int           external_in = 0;
  int           external_out = 0;
  byte unsigned external_delivered [$];              // FPGA bytes since the last reply
  longint       external_delivered_count = 0;
  longint       external_alarm = 0;
  longint       external_release_at = -1;            // end of a board reset pulse
  longint       external_core_release_at = -1;       // end of a forced core reset request
  longint       external_lines = 0;
  string        external_words [$];
  event         external_never;

  // Called by receive_byte for every byte that reaches the host.
  function automatic bit external_take(input byte unsigned value);
    if (!external_mode) return 0;
    external_delivered.push_back(value);
    external_delivered_count = external_delivered_count + 1;
    return 1;
  endfunction

  function automatic longint external_queued;
    return longint'(host_queue_bytes());
  endfunction

  // PIPE LINES
  function automatic string external_trim(input string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " ")) last--;
    if (last < 0) return "";
    return text.substr(0, last);
  endfunction

  function automatic void external_split(input string text);
    int from;
    external_words.delete();
    from = -1;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == " ") begin
        if (from >= 0) external_words.push_back(text.substr(from, k - 1));
        from = -1;
      end else if (from < 0) from = k;
    end
  endfunction

  // Functions take inputs only in Icarus, so the parsers that give a value are tasks.
  task automatic external_number(input string text, output bit ok, output longint value);
    bit negative;
    int first;
    value = 0;
    negative = text.len() > 1 && text[0] == "-";
    first = negative ? 1 : 0;
    ok = text.len() > first;
    for (int k = first; ok && k < text.len(); k++) begin
      if (text[k] < "0" || text[k] > "9") ok = 0;
      else value = value * 10 + longint'(text[k] - "0");
    end
    if (negative) value = -value;
  endtask

  function automatic int external_nibble(input byte character);
    if (character >= "0" && character <= "9") return int'(character) - "0";
    if (character >= "a" && character <= "f") return int'(character) - "a" + 10;
    if (character >= "A" && character <= "F") return int'(character) - "A" + 10;
    return -1;
  endfunction

  // Bytes of a W line, pushed behind the host's earlier bytes.
  task automatic external_write(input string text, output bit ok);
    int high;
    int low;
    ok = text.len() >= 4 && text[1] == " " && text.len() % 2 == 0;
    for (int k = 2; ok && k < text.len(); k++)
      if (external_nibble(text[k]) < 0) ok = 0;
    if (!ok) return;
    for (int k = 2; k < text.len(); k += 2) begin
      high = external_nibble(text[k]);
      low = external_nibble(text[k + 1]);
      send_byte(8'(high * 16 + low));
    end
  endtask

  task automatic external_reply;
    $fwrite(external_out, "T %0d %0d ", $time, external_queued());
    if (external_delivered.size() == 0) $fwrite(external_out, "-");
    foreach (external_delivered[k]) $fwrite(external_out, "%02x", external_delivered[k]);
    $fwrite(external_out, "\n");
    $fflush(external_out);
    external_delivered.delete();
  endtask

  task automatic external_refuse(input string message);
    $fwrite(external_out, "E %s\n", message);
    $fflush(external_out);
  endtask

  // RUN
  // Stop 1 ends at the first byte delivered to the host, stop 2 once the host queue is empty.
  // Stop 3 ends once bytes have come and then paused for 100 ns, or at 512 bytes, so that a
  // stream is read in packets and not a byte a step. The alarm process is the deadline, and it
  // is disabled when a stop condition comes first.
  task automatic external_run(input longint deadline, input int stop);
    longint seen;
    if (deadline <= $time) return;
    if (stop == 0) begin
      #(deadline - $time);
      return;
    end
    fork
      begin
        #(deadline - $time);
        external_alarm = external_alarm + 1;
      end
    join_none
    forever begin
      if ($time >= deadline) break;
      if (stop == 1 && external_delivered.size() != 0) break;
      if (stop == 2 && external_queued() == 0) break;
      if (stop == 3 && external_delivered.size() >= EXTERNAL_GATHER_BYTES) break;
      if (stop == 1 || (stop == 3 && external_delivered.size() == 0))
        @(external_alarm or external_delivered_count);
      else if (stop == 3) begin
        seen = external_delivered_count;
        #(deadline - $time < EXTERNAL_GATHER_PAUSE ? deadline - $time : EXTERNAL_GATHER_PAUSE);
        if (external_delivered_count == seen) break;
      end
      else @(external_alarm or usb_cycles or bytes_to_fpga);
    end
    disable fork;
  endtask

  // BOARD RESET PULSE
  initial forever begin : external_board_reset
    wait (external_release_at >= 0);
    while ($time < external_release_at) #(external_release_at - $time);
    reset_n = 1'b1;
    external_release_at = -1;
  end

  // CORE RESET REQUEST
  // No pin resets the core alone, so core_reset forces the registers' core reset request for as
  // long as a DOMAIN_RESET write of the core bit holds it. The reset controller starts its
  // 32-cycle reset on the request's rising edge, as for the write, but no command asked for it.
  initial forever begin : external_core_reset
    wait (external_core_release_at >= 0);
    while ($time < external_core_release_at) #(external_core_release_at - $time);
`ifndef NETLIST_DUT
    release dut.subsystem.reset_request_core;
`endif
    external_core_release_at = -1;
  end

  // BENCH ACTIONS
  // Each acts at once and replies with the time unchanged, except wait_written, which runs the
  // simulation; an empty message is success.
  task automatic external_argument(input int position, output bit ok, output longint value);
    ok = 0;
    value = 0;
    if (external_words.size() > position) external_number(external_words[position], ok, value);
  endtask

  task automatic external_action(output string message);
    string  action;
    bit     ok;
    bit     valid;
    bit     timed;
    bit     lined;
    longint value;
    longint f;
    longint timeout;
    longint line;
    int     code;
    int     errors_before;
    action = external_words[1];
    message = "";
    if (action == "board_reset") begin
      reset_n = 1'b0;
      next_angle = 0;
      external_release_at = $time + EXTERNAL_BOARD_RESET;
    end else if (action == "configuration_reset") begin
      // No pin gives the configuration reset, so the FPGA top's power-on count is set back to
      // zero: power_on_reset is then held until the PLL has been locked for 128 osc cycles again,
      // as after configuration. Unlike a real configuration, the block RAMs keep their contents.
`ifdef NETLIST_DUT
      message = "configuration_reset: the netlist keeps no power-on count to clear";
`else
      dut.lock_count = 8'd0;
      next_angle = 0;
`endif
    end else if (action == "core_reset") begin
`ifdef NETLIST_DUT
      message = "core_reset: the netlist keeps no named core reset request to force";
`else
      if (external_core_release_at >= 0) message = "core_reset: the last request is still held";
      else begin
        force dut.subsystem.reset_request_core = 1'b1;
        external_core_release_at = $time + EXTERNAL_CORE_REQUEST;
      end
`endif
    end else if (action == "fe_clock" || action == "fe_skew") begin
      external_argument(2, ok, f);
      external_argument(3, valid, value);
      if (!ok || f < 0 || f > 3 || !valid || external_words.size() != 4
          || (action == "fe_clock" && (value < 0 || value > 1)))
        message = action == "fe_clock" ? "fe_clock <0 to 3> <0|1> expected"
                                       : "fe_skew <0 to 3> <ps> expected, a negative value for the drift";
      else if (action == "fe_clock") fe_stopped[f] = value == 0;
      // A running front end moves by at most one ramp step a sample, or its bit stream tears.
      else if (!fe_stopped[f] && reset_n === 1'b1 && !frontend_powered_down(int'(f))
               && (value < 0 || value > fe_skew_now[f] + EXTERNAL_SKEW_STEP
                   || value < fe_skew_now[f] - EXTERNAL_SKEW_STEP))
        message = $sformatf("fe_skew: front end %0d is sending at %0d ps, stop its clock first", f, fe_skew_now[f]);
      else skew_override[f] = value < 0 ? -1 : value;
    end else if (action == "txe_pattern" || action == "rxf_pattern") begin
      code = external_words.size() == 3 ? flow_code(external_words[2]) : -1;
      if (code < 0) message = $sformatf("%s none, random, burst or rate expected", action);
      else if (action == "txe_pattern") bridge_flow(code, flow_pattern[1]);
      else bridge_flow(flow_pattern[0], code);
    end else if (action == "host_rate") begin
      external_argument(2, ok, value);
      if (!ok || value < 0 || external_words.size() != 3) message = "host_rate <MB/s> expected, 0 for the pattern's own";
      else host_rate(int'(value));
    end else if (action == "latency_timer") begin
      external_argument(2, ok, value);
      if (!ok || value < 1 || value > 255000 || external_words.size() != 3) message = "latency_timer <1 to 255000 us> expected";
      else bridge_latency_timer(value);
    end else if (action == "image") begin
      external_argument(2, ok, value);
      if (!ok || value < 0 || value >= longint'(IMAGES) || external_words.size() != 3)
        message = "image <0 to 3> expected";
      else if (!image_present[value])
        message = $sformatf("image %0d is not loaded (+image%0d=DIR)", value, value);
      else begin
        // A capture under way takes the new echoes from the next sample on.
        errors_before = test_errors;
        load_channels({image_dir[value], "/channels.hex"});
        if (test_errors != errors_before) message = $sformatf("image %0d: its channels.hex did not load", value);
        else programmed_image = int'(value);
      end
    end else if (action == "wait_written") begin
      external_argument(2, ok, f);
      external_argument(3, valid, value);
      external_argument(4, timed, timeout);
      line = -1;
      lined = external_words.size() != 6;
      if (external_words.size() == 6) external_argument(5, lined, line);
      if (!ok || f < 0 || f > 255 || !valid || value < 0 || !timed || timeout < 1 || !lined || line < -1
          || external_words.size() < 5 || external_words.size() > 6)
        message = "wait_written <type> <min_left> <timeout_us> [<line>] expected";
      else begin
        wait_written_line(int'(f), int'(value), int'(line), timeout * US, ok);
        if (!ok) message = $sformatf("wait_written: no packet of type %0d with %0d bytes to come in %0d us",
                                     f, value, timeout);
      end
    end else if (action == "usb_clock") begin
      message = "usb_clock: the bridge model has no clock stop held by the host";
    end else begin
      message = $sformatf("unknown action '%s'", action);
    end
  endtask

  // SESSION
  // A process carries on after $finish in Verilator until it waits, so each end waits for good.
  task automatic external_stop;
    finish_run();
    @(external_never);
  endtask

  task automatic external_finish(input string how);
    if (external_in != 0) $fclose(external_in);
    if (external_out != 0) $fclose(external_out);
    note($sformatf("external host: %s after %0d lines", how, external_lines));
    if (test_errors == 0) begin
      $display("PASS external");
      tests_passed++;
    end else begin
      $display("FAIL external (%0d errors)", test_errors);
      tests_failed++;
    end
    external_stop();
  endtask

  task automatic run_external;
    string  in_path;
    string  out_path;
    string  text;
    string  message;
    longint deadline;
    longint stop;
    bit     ok;
    bit     valid;
    bit     written;
    if (setup_errors != 0) begin
      $display("FAIL setup: the case could not be loaded");
      tests_failed++;
      external_stop();
    end
    if (!$value$plusargs("host_in=%s", in_path) || !$value$plusargs("host_out=%s", out_path)) begin
      $display("FAIL setup: +host_in=PIPE and +host_out=PIPE are needed with +tests=external");
      tests_failed++;
      external_stop();
    end
    external_in = $fopen(in_path, "r");
    if (external_in != 0) external_out = $fopen(out_path, "w");
    if (external_in == 0 || external_out == 0) begin
      $display("FAIL setup: cannot open %s or %s", in_path, out_path);
      tests_failed++;
      external_stop();
    end
    current_test = "external";
    external_mode = 1;
    forever begin
      text = "";
      if ($fgets(text, external_in) == 0) external_finish("pipe closed without Q");
      text = external_trim(text);
      external_lines = external_lines + 1;
      if (text.len() == 0) continue;
      case (text[0])
        "W": begin
          external_write(text, written);
          if (!written) begin
            error($sformatf("external host: malformed W line of %0d characters", text.len()));
            external_finish("malformed W line");
          end
        end
        "S": begin
          external_split(text);
          external_argument(1, ok, deadline);
          external_argument(2, valid, stop);
          if (!ok || !valid || stop < 0 || stop > 3 || external_words.size() != 3)
            external_refuse("S <until_ps> <0|1|2|3> expected");
          else begin
            external_run(deadline, int'(stop));
            external_reply();
          end
        end
        "B": begin
          external_split(text);
          if (external_words.size() < 2) external_refuse("B <action> <arguments> expected");
          else begin
            external_action(message);
            if (message == "") external_reply();
            else external_refuse(message);
          end
        end
        "Q": begin
          external_reply();
          external_finish("Q");
        end
        default: external_refuse($sformatf("unknown line '%s'", text.substr(0, text.len() > 20 ? 19 : text.len() - 1)));
      endcase
    end
  endtask
