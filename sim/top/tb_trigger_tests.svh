  // ONE PULSE PER ANGLE
  // Frames of one line of 16 depths in which no front end takes part, first with every front end masked by the
  // host and then started while every front end realigns after a ref reset. Every pass must still fire its
  // trigger before it issues, and the frame must end only after its last capture: ANGLES pulses, the frame's line
  // packet begun after the last of them, TRIGGER_TIME at the last pulse's T and HISTORY_DATA, read as soon as
  // SEQUENCER_IDLE is set, holding the last capture.
  localparam int PULSE_DEPTHS = 16;
  localparam int PULSE_FRAMES = 3;

  int          pulse_angles [0:PULSE_FRAMES-1] = '{3, 8, 2};
  int          pulse_capture [0:PULSE_FRAMES-1] = '{16, 64, 490};
  int          pulse_lead [0:PULSE_FRAMES-1] = '{150, 400, 300};
  int          history_index [0:4] = '{0, 1, 245, 360, 489};
  logic [31:0] history_read [0:19];

  // TRIGGER_TIME less the instant of the frame's last pulse, which stays the same from one frame to the next
  // until a ref reset restarts the count.
  task automatic trigger_origin(output logic [31:0] origin);
    logic [31:0] data;
    reg_read(REG_TRIGGER_TIME, data);
    origin = data - last_trigger_instant();
  endtask

  task automatic wait_sequencer_idle(input longint timeout, output bit ok);
    logic [31:0] data;
    int          status;
    longint      deadline;
    deadline = $time + timeout;
    ok = 0;
    while (!ok && $time < deadline) begin
      reg_read_status(REG_STATUS, ALLOW_OK, data, status);
      if (status != STATUS_OK) break;
      ok = data[0];
    end
    if (!ok) error($sformatf("SEQUENCER_IDLE not set within %0d us", timeout / US));
  endtask

  // Four columns, one of each front end, at the sample indices that lie inside the capture.
  task automatic read_history_at_idle(input int length);
    for (int f = 0; f < 4; f++)
      for (int k = 0; k < 5; k++) begin
        history_read[5 * f + k] = 32'hxxxxxxxx;
        if (history_index[k] >= length) continue;
        reg_write(REG_HISTORY_SELECT, (history_index[k] << 5) | (9 * f));
        reg_read(REG_HISTORY_DATA, history_read[5 * f + k]);
      end
  endtask

  task automatic check_history_read(input int length);
    logic [11:0] value;
    int          column;
    int          checked;
    checked = 0;
    for (int f = 0; f < 4; f++)
      for (int k = 0; k < 5; k++) begin
        if (history_index[k] >= length) continue;
        column = 9 * f;
        value = sample_value(last_trigger_instant() + start_offset + history_index[k], column);
        if (history_read[5 * f + k] !== {{20{value[11]}}, value})
          error($sformatf("HISTORY_DATA of column %0d address %0d at SEQUENCER_IDLE reads %08h, the last capture sent %03h",
                          column, history_index[k], history_read[5 * f + k], value));
        checked++;
      end
    note($sformatf("history at SEQUENCER_IDLE: %0d samples compared with the last capture", checked));
  endtask

  task automatic write_pulse_parameters(input int frame_angles, input int length, input int lead);
    reg_write(REG_ANGLES, frame_angles);
    reg_write(REG_CAPTURE_LENGTH, length);
    reg_write(REG_TRIGGER_LEAD, lead);
  endtask

  // A frame started, SEQUENCER_IDLE awaited, the history read if asked and the frame received, then the pulses.
  task automatic pulse_frame(input int frame_angles, input int length, input int lead, input int data_mask,
                             input bit [15:0] masked_ok, input bit [15:0] lost_ok, input int flagged,
                             input bit history, input bit [31:0] origin, input bit origin_known,
                             output logic [31:0] frame_origin);
    longint timeout;
    longint last_pulse;
    int     pulses;
    int     base;
    bit     ok;
    timeout = frame_angles * ((lead + length + 128) * OSC_PERIOD + PULSE_DEPTHS * 20 * NS + 20 * US)
              + (4 * PULSE_DEPTHS + 12) * 34 * NS + 500 * US;
    last_pulse = 0;
    frame_origin = 0;
    base = frames_done;
    start_sized_frame(1, PULSE_DEPTHS, data_mask, masked_ok, lost_ok, flagged);
    wait_sequencer_idle(timeout, ok);
    if (history) read_history_at_idle(length);
    wait_frames(base + 1, timeout);
    #((lead + 16) * OSC_PERIOD);

    // pulses against the frame's line packet
    pulses = trigger_count - frame_trigger_base;
    if (pulses != frame_angles)
      error($sformatf("%0d pulses in a frame of %0d angles (capture %0d, lead %0d)", pulses, frame_angles, length,
                      lead));
    if (pulses > 0) begin
      last_pulse = trigger_time[(trigger_count - 1) % TRIGGER_SLOTS];
      if (written_first_line_frame != frame_done_number[(frames_done - 1) % 256])
        error($sformatf("the last line 0 written belongs to frame %0d, not %0d", written_first_line_frame,
                        frame_done_number[(frames_done - 1) % 256]));
      else if (written_first_line_time <= last_pulse)
        error($sformatf("the line packet of frame %0d was begun at %0d ns, before the last pulse at %0d ns",
                        written_first_line_frame, written_first_line_time / NS, last_pulse / NS));
      trigger_origin(frame_origin);
      if (origin_known && frame_origin != origin)
        error($sformatf("TRIGGER_TIME is %0d samples from the last pulse's T", $signed(frame_origin - origin)));
    end
    if (history) check_history_read(length);
    note($sformatf("%0d angles, capture %0d, lead %0d: %0d pulses, line packet %0d ns after the last", frame_angles,
                   length, lead, pulses, (written_first_line_time - last_pulse) / NS));
  endtask

  task automatic test_trigger_per_angle;
    logic [31:0] origin;
    logic [31:0] frame_origin;
    logic [31:0] realign_origin;
    logic [31:0] data;
    int          status;

    // the ref count against the instants, from a frame of the case
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);
    check_trigger_count(angles);
    trigger_origin(origin);

    // every front end masked
    reg_write(REG_FE_MASK, MASK_ALL);
    reg_write(REG_LINES, 1);
    reg_write(REG_DEPTHS, PULSE_DEPTHS);
    for (int k = 0; k < PULSE_FRAMES; k++) begin
      write_pulse_parameters(pulse_angles[k], pulse_capture[k], pulse_lead[k]);
      pulse_frame(pulse_angles[k], pulse_capture[k], pulse_lead[k], MASK_ALL, only(MASK_ALL), only(0), 0, 1, origin,
                  1, frame_origin);
    end

    // every front end realigning
    reg_write(REG_FE_MASK, 0);
    write_pulse_parameters(3, 64, 150);
    reg_write_status(REG_DOMAIN_RESET, 32'h1, ALLOW_OK, status);
    reg_read(REG_STATUS, data);
    if (data[7:4] != 0)
      error($sformatf("FE_ALIGNED %b after the ref reset: the frame would not start while every front end realigns",
                      data[7:4]));
    pulse_frame(3, 64, 150, -1, 16'hFFFF, 16'hFFFF, ANY, 0, origin, 0, realign_origin);
    wait_aligned(4'hF, 500 * US);
    reg_expect(REG_STICKY, STICKY_REF_RESET, STICKY_REF_RESET, "STICKY.REF_RESET");
    clear_sticky();
    check_fe_offsets(4'hF);

    // the case again, on the restarted count
    write_case_frame_parameters();
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);
    check_trigger_count(angles);
    trigger_origin(origin);
    if (realign_origin != origin)
      error($sformatf("TRIGGER_TIME after the frame begun while realigning is %0d samples from its last pulse's T",
                      $signed(realign_origin - origin)));
    check_history(4'hF);
  endtask

  // TEST NAMES
  function automatic bit trigger_test_known(input string name);
    return name == "trigger_per_angle";
  endfunction

  initial forever begin : test_group_15
    string name;
    wait (dispatch_group == 15);
    name = dispatch_name;
    fork
      begin
        if (name == "trigger_per_angle") test_trigger_per_angle();
      end
      wait (test_abort);
    join_any
    disable fork;
    dispatch_group = 0;
  end
