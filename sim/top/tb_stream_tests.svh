  // FRAME PARAMETERS OF THE CASE
  localparam logic [15:0] REG_TRIGGER_LEAD = 16'h001B;

  task automatic write_case_frame_parameters;
    reg_write(REG_LINES, lines);
    reg_write(REG_DEPTHS, depths);
    reg_write(REG_ANGLES, angles);
    reg_write(REG_CAPTURE_LENGTH, capture_length);
    reg_write(REG_DECIMATION, decimation);
    reg_write(REG_TRIGGER_LEAD, case_register(REG_TRIGGER_LEAD, 64));
    reg_write(REG_FE_MASK, programmed_fe_mask);
    programmed_lines = lines;
    programmed_decimation = decimation;
  endtask

  // FLUSH INSIDE A FRAME
  // Frames on an idle link, with the bridge ready at every edge and the host reading at the link's rate, so that
  // the sender runs the stream dry wherever the readout falls behind it: two lines of 512 depths, whose first
  // header is in the stream FIFO before any of its payload, and the case's short lines at decimation 2 and 3,
  // which the readout forms while they are read. The bridge model fails a strobe inside a packet in every test,
  // and in this one also a strobe between two line packets of the frame that is read out at the link's rate.
  localparam int FLUSH_LINES = 2;
  localparam int FLUSH_DEPTHS = 512;
  localparam int FLUSH_CAPTURE = 1024;

  task automatic flush_frame(input int frame_lines, input int frame_depths, input int data_mask,
                             input int frame_angles, input longint timeout);
    int strobes_before;
    int errors_before;
    wait_bridge_empty(20 * US);
    strobes_before = siwu_strobes;
    errors_before = flush_inside_errors;
    start_sized_frame(frame_lines, frame_depths, data_mask, only(programmed_fe_mask), only(0), 0);
    wait_frames(frames_done + 1, timeout);
    wait_idle(200 * US);
    check_trigger_count(frame_angles);
    wait_bridge_empty(20 * US);
    note($sformatf("frame of %0d x %0d at decimation %0d: %0d strobes, %0d inside a packet or the frame",
                   frame_lines, frame_depths, programmed_decimation, siwu_strobes - strobes_before,
                   flush_inside_errors - errors_before));
  endtask

  task automatic test_flush_inside_packet;
    int     flushes_before;
    longint long_frame;
    bridge_pace(60);
    flush_frame_watch = 1;
    flushes_before = timer_flushes;

    // two lines of 512 depths
    long_frame = FLUSH_CAPTURE * OSC_PERIOD + FLUSH_LINES * FLUSH_DEPTHS * 20 * NS
                 + FLUSH_LINES * (4 * FLUSH_DEPTHS + 12) * 34 * NS + 500 * US;
    reg_write(REG_LINES, FLUSH_LINES);
    reg_write(REG_DEPTHS, FLUSH_DEPTHS);
    reg_write(REG_ANGLES, 1);
    reg_write(REG_DECIMATION, 0);
    reg_write(REG_CAPTURE_LENGTH, FLUSH_CAPTURE);
    programmed_decimation = 0;
    flush_frame(FLUSH_LINES, FLUSH_DEPTHS, -1, 1, long_frame);
    write_case_frame_parameters();

    // short lines
    // The pass forms these more slowly than the link sends them, so the frame is not read out at the link's rate
    // and a strobe may fall between its packets (specification, Bridge flush).
    flush_frame_watch = 0;
    for (int d = 2; d <= 3; d++) begin
      if (d < decimation || (depths >> d) < 1) continue;
      reg_write(REG_DECIMATION, d);
      programmed_decimation = d;
      flush_frame(lines, depths, programmed_fe_mask, angles, frame_budget());
    end
    write_case_frame_parameters();

    flush_frame_watch = 0;
    bridge_flow_default();
    host_rate(0);
    if (timer_flushes != flushes_before)
      error($sformatf("%0d partial packets left to the bridge's latency timer", timer_flushes - flushes_before));
  endtask

  // CORE RESET PADDING
  // A core reset while a line or trace packet is being sent, timed from a payload byte of the written stream and
  // moved by one usb cycle at each attempt, so that it falls at every byte of a word. The scoreboard holds each
  // cut line packet, and the test each cut trace packet, to whole words of data and then zero words.
  localparam int PADDING_LINE_TRIES = 4;
  localparam int PADDING_TRACE_TRIES = 2;
  localparam int PADDING_LINE_BYTE = 16;              // of line 1
  localparam int PADDING_TRACE_BYTE = 322;            // inside entry 40

  // The DOMAIN_RESET write goes to the bridge `delay` usb cycles after the FPGA wrote payload byte `payload_byte`
  // of a packet of the given TYPE, and of that line for a line packet when line is not negative.
  task automatic core_reset_after_byte(input int kind, input int line, input int payload_byte, input int delay,
                                       output int id, output bit ok);
    longint deadline;
    deadline = $time + frame_budget();
    ok = 0;
    while (!ok && $time < deadline) begin
      @(posedge usb_clock);
      ok = written_aligned && written_position == 13 + payload_byte && written_header[1] == kind
           && (line < 0 || written_line == line);
    end
    if (!ok) begin
      error($sformatf("the FPGA wrote no payload byte %0d of a packet of type %0d within %0d us", payload_byte,
                      kind, frame_budget() / US));
      return;
    end
    repeat (delay) @(posedge usb_clock);
    send_command(OPCODE_WRITE, REG_DOMAIN_RESET, 32'h2, ALLOW_OK_OR_RESET, id);
  endtask

  // Frame numbers and the dump counter start again after a core reset, and the registers below the tables are at
  // their defaults.
  task automatic program_after_core_reset;
    restart_pending = 1;
    expected_number = first_number;
    frames_since_reset = 0;
    trace_last_number = -1;
    program_registers_below(REG_TRANSMIT);
    wait_aligned(4'hF, 500 * US);
  endtask

  // Entry e of a CHANNEL_SUM trace of one frame, recorded from its first sum.
  function automatic logic [53:0] model_sum_entry(input int e);
    logic [2:0]  a;
    logic [5:0]  l;
    logic [8:0]  k;
    logic [31:0] sum;
    a = e / (lines * depths);
    l = (e / depths) % lines;
    k = e % depths;
    sum = model_channel_sum(a, l, k);
    return {2'b00, a == angles - 1, a == 0, a, l, k, sum};
  endfunction

  // An entry is two payload words, the lower first, and the padding may begin at either.
  task automatic check_padded_dump(input int reset_id, output int pad_word);
    int          entries;
    int          fixed_words;
    int          faults;
    longint      sent;
    logic [53:0] expected;
    logic [31:0] seen_word;
    logic [31:0] model_word;
    entries = angles * lines * depths;
    if (trace_entries_in_dump != entries)
      error($sformatf("cut dump of %0d entries, the frame has %0d", trace_entries_in_dump, entries));
    sent = cmd_consumed_bytes[reset_id % CMD_SLOTS] - trace_packet_start - 12;
    fixed_words = sent < 0 ? 0 : int'((sent + 3) / 4);
    pad_word = 2 * entries;
    faults = 0;
    for (int w = 0; w < 2 * entries && w < 2 * TRACE_PACKET_ENTRIES; w++) begin
      expected   = model_sum_entry(w / 2);
      seen_word  = w % 2 ? {10'd0, trace_entry[w / 2][53:32]} : trace_entry[w / 2][31:0];
      model_word = w % 2 ? {10'd0, expected[53:32]} : expected[31:0];
      if (w > pad_word && seen_word !== 32'h0) begin
        faults++;
        if (faults <= 3)
          error($sformatf("trace entry %0d word %0d is %08h after the padding began at payload word %0d", w / 2,
                          w % 2, seen_word, pad_word));
      end else if (w < pad_word && seen_word !== model_word) begin
        if (seen_word !== 32'h0) begin
          faults++;
          if (faults <= 3)
            error($sformatf("trace entry %0d word %0d is %08h, neither %08h nor padding", w / 2, w % 2, seen_word,
                            model_word));
        end else begin
          pad_word = w;
          if (w < fixed_words)
            error($sformatf("trace payload word %0d is zero although its first byte left before the reset", w));
        end
      end
    end
    if (faults > 3) error($sformatf("%0d trace words neither data nor padding", faults));
  endtask

  task automatic test_core_reset_padding;
    int     id;
    int     dump_id;
    int     dumps_before;
    int     pad_word;
    int     sent;
    bit     ok;
    bit     offsets [0:3];
    int     offsets_seen;
    longint deadline;
    bridge_pace(60);
    for (int k = 0; k < 4; k++) offsets[k] = 0;

    // line packets
    for (int attempt = 0; attempt < PADDING_LINE_TRIES; attempt++) begin
      start_normal_frame();
      core_reset_after_byte(2, 1, PADDING_LINE_BYTE, attempt, id, ok);
      if (!ok) return;
      watch_core_reset(id);
      wait_command(id, ok);
      #(10 * US);
      end_core_reset_watch();
      abandon_frame();
      if (!ok) return;
      if (cut_packets == 0 || !cut_padded)
        error($sformatf("attempt %0d: the core reset padded no line packet", attempt));
      else begin
        offsets[cut_fixed_bytes % 4] = 1;
        note($sformatf("attempt %0d: line %0d cut, %0d payload bytes out before the FPGA had the reset, padding from byte %0d",
                       attempt, cut_line, cut_fixed_bytes, 4 * (depths >> programmed_decimation) - cut_zero_bytes));
      end
      program_after_core_reset();
    end
    offsets_seen = 0;
    for (int k = 0; k < 4; k++) offsets_seen += offsets[k];
    if (offsets_seen < 4)
      error($sformatf("the resets fell at %0d of the four bytes of a word", offsets_seen));

    // trace packets
    load_trace_model();
    for (int attempt = 0; attempt < PADDING_TRACE_TRIES; attempt++) begin
      trace_setup(POINT_CHANNEL_SUM, 0, TRIGGER_FRAME, FRAME_NEVER, 0, 0, 0, 2048);
      reg_write(REG_TRACE_CONTROL, TRACE_ARM);
      start_normal_frame();
      wait_frames(frames_done + 1, frame_budget());
      wait_idle(200 * US);
      reg_write(REG_TRACE_CONTROL, TRACE_STOP);
      dumps_before = trace_dumps_done;
      send_command(OPCODE_WRITE, REG_TRACE_CONTROL, TRACE_DUMP, ALLOW_OK, dump_id);
      core_reset_after_byte(3, -1, PADDING_TRACE_BYTE, 1 + 7 * attempt, id, ok);
      if (!ok) return;
      wait_command(id, ok);
      if (!ok) return;
      deadline = $time + 50 * US;
      while (trace_dumps_done == dumps_before && $time < deadline) #(1 * US);
      if (trace_dumps_done == dumps_before) begin
        error("the cut trace packet did not arrive whole");
        return;
      end
      check_padded_dump(id, pad_word);
      sent = cmd_consumed_bytes[id % CMD_SLOTS] - trace_packet_start - 12;
      note($sformatf("attempt %0d: trace packet cut, %0d payload bytes out before the FPGA had the reset, padding from payload byte %0d",
                     attempt, sent, 4 * pad_word));
      program_after_core_reset();
    end

    bridge_flow_default();
    host_rate(0);
    check_fe_offsets(4'hF);
  endtask

  // TEST NAMES
  function automatic bit stream_test_known(input string name);
    return name == "flush_inside_packet" || name == "core_reset_padding";
  endfunction

  initial forever begin : test_group_14
    string name;
    wait (dispatch_group == 14);
    name = dispatch_name;
    fork
      begin
        if (name == "flush_inside_packet") test_flush_inside_packet();
        else if (name == "core_reset_padding") test_core_reset_padding();
      end
      wait (test_abort);
    join_any
    disable fork;
    dispatch_group = 0;
  end
