  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_STICKY = 16'h0002;
  localparam logic [15:0] REG_CONTROL = 16'h0003;
  localparam logic [15:0] REG_DOMAIN_RESET = 16'h0004;
  localparam logic [15:0] REG_FRAME_COUNT = 16'h0005;
  localparam logic [15:0] REG_TRIGGER_TIME = 16'h0007;
  localparam logic [15:0] REG_LINES = 16'h0010;
  localparam logic [15:0] REG_DEPTHS = 16'h0011;
  localparam logic [15:0] REG_ANGLES = 16'h0012;
  localparam logic [15:0] REG_CAPTURE_LENGTH = 16'h0013;
  localparam logic [15:0] REG_DECIMATION = 16'h0014;
  localparam logic [15:0] REG_FE_MASK = 16'h001D;
  localparam logic [15:0] REG_FE_OFFSET = 16'h002C;
  localparam logic [15:0] REG_HISTORY_SELECT = 16'h0030;
  localparam logic [15:0] REG_HISTORY_DATA = 16'h0031;
  localparam logic [15:0] REG_FIR_COEFF = 16'h0040;
  localparam logic [15:0] REG_TRANSMIT = 16'h1000;
  localparam logic [15:0] REG_APODIZATION = 16'h2000;
  localparam logic [15:0] REG_MIXER_COS = 16'h2800;
  localparam logic [15:0] REG_MIXER_SIN = 16'h2A00;

  localparam logic [31:0] CONTROL_RUN = 32'h001;
  localparam logic [31:0] CONTROL_SINGLE = 32'h002;
  localparam logic [31:0] CONTROL_TRIGGER_ENABLE = 32'h100;

  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_DRAINED = 32'h2;
  localparam logic [31:0] STATUS_WRITABLE = 32'h4;
  localparam logic [31:0] STATUS_PLL_LOCK = 32'h1_0000;

  localparam logic [31:0] STICKY_REF_RESET = 32'h1000;
  localparam logic [31:0] STICKY_TABLE_REFUSED = 32'h2000;
  localparam logic [31:0] STICKY_BAD_OPCODE = 32'h4000;

  // Width of the stored value, for comparing read-back under a mask.
  function automatic logic [31:0] register_mask(input logic [15:0] address);
    if (address >= 16'h1000 && address < 16'h2000) return 32'h0000FFFF;
    if (address >= 16'h2000 && address < 16'h2800) return 32'h000000FF;
    if (address >= 16'h2800 && address < 16'h2C00) return 32'h0003FFFF;
    if (address >= 16'h0040 && address < 16'h0047) return 32'h0003FFFF;
    if (address >= 16'h0020 && address < 16'h0028) return 32'h000000FF;
    if (address >= 16'h0028 && address < 16'h002C) return 32'h00000007;
    if (address >= 16'h0016 && address < 16'h001B) return 32'h0000FFFF;
    return 32'hFFFFFFFF;
  endfunction

  // DEVICE STATE AS PROGRAMMED
  int          programmed_lines;
  int          programmed_decimation;
  int          programmed_fe_mask = 0;
  bit          restart_pending = 1;                 // first packet after a core-side reset
  int          frames_since_reset = 0;
  int          frame_trigger_base = 0;
  logic [31:0] fe_offset_baseline [0:3];
  int          frames_at_run_start = 0;
  int          tests_since_reset = 0;              // other than link_sync_id, since power-on or a board reset
  int          soak_frames = 40;
  initial void'($value$plusargs("soak_frames=%d", soak_frames));

  // FRAME CONTROL
  // Time for one frame with margin: every capture and pass, the readout at
  // the host link's 30 MB/s (one byte every other usb cycle, rounded up to
  // 34 ns), and half a millisecond.
  function automatic longint frame_budget;
    return angles * (capture_length * OSC_PERIOD + lines * depths * 20 * NS + 20 * US)
           + lines * (4 * depths + 12) * 34 * NS + 500 * US;
  endfunction

  task automatic start_frame(input int data_mask, input bit [15:0] masked_ok, input bit [15:0] lost_ok,
                             input bit union_required, input int flagged);
    int slot;
    slot = push_frame(programmed_lines, programmed_decimation, data_mask, masked_ok, lost_ok, union_required, flagged,
                      restart_pending ? 1 : 0);
    restart_pending = 0;
    next_angle = 0;
    frame_trigger_base = trigger_count;
    frames_since_reset = frames_since_reset + 1;
    reg_write(REG_CONTROL, CONTROL_TRIGGER_ENABLE | CONTROL_SINGLE);
  endtask

  task automatic start_normal_frame;
    start_frame(programmed_fe_mask, only(programmed_fe_mask), only(0), 0, 0);
  endtask

  // A SINGLE frame whose LINES and DEPTHS the test has written in place of the case's.
  task automatic start_sized_frame(input int frame_lines, input int frame_depths, input int data_mask,
                                   input bit [15:0] masked_ok, input bit [15:0] lost_ok, input int flagged);
    int slot;
    slot = push_frame(frame_lines, programmed_decimation, data_mask, masked_ok, lost_ok, 0, flagged,
                      restart_pending ? 1 : 0);
    fx_depths[slot] = frame_depths;
    restart_pending = 0;
    next_angle = 0;
    frame_trigger_base = trigger_count;
    frames_since_reset = frames_since_reset + 1;
    reg_write(REG_CONTROL, CONTROL_TRIGGER_ENABLE | CONTROL_SINGLE);
  endtask

  task automatic wait_frames(input int target, input longint timeout);
    longint deadline;
    deadline = $time + timeout;
    while (frames_done < target && $time < deadline) #(200 * NS);
    if (frames_done < target)
      error($sformatf("%0d of %0d frames received within %0d us", frames_done, target, timeout / US));
  endtask

  task automatic wait_triggers(input int target, input longint timeout);
    longint deadline;
    deadline = $time + timeout;
    while (trigger_count < target && $time < deadline) #(100 * NS);
    if (trigger_count < target) error($sformatf("trigger %0d not seen within %0d us", target, timeout / US));
  endtask

  // Waits until a line packet is in its payload with at least min_left
  // bytes still to come.
  task automatic wait_line_packet(input int min_left, input longint timeout, output bit ok);
    longint deadline;
    deadline = $time + timeout;
    ok = 0;
    while (!ok && $time < deadline) begin
      ok = rx_mode == RX_NORMAL && packet_type == 2 && packet_position > 12
           && packet_position <= 12 + packet_length - min_left;
      if (!ok) #(20 * NS);
    end
    if (!ok) error($sformatf("no line packet with %0d bytes to come within %0d us", min_left, timeout / US));
  endtask

  task automatic wait_until(input longint when);
    if (when > $time) #(when - $time);
  endtask

  // Wall time at which a fraction of the capture window of the last trigger
  // reaches the pins.
  function automatic longint capture_point(input int numerator, input int denominator);
    return instant_time(last_trigger_instant() + start_offset + capture_length * numerator / denominator);
  endfunction

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input longint timeout,
                             input string what);
    logic [31:0] data;
    int          status;
    longint      deadline;
    deadline = $time + timeout;
    data = 32'h0;
    status = -1;
    while ($time < deadline) begin
      reg_read_status(REG_STATUS, ALLOW_OK, data, status);
      if (status != STATUS_OK) break;
      if ((data & mask) == (value & mask)) return;
      #(2 * US);
    end
    error($sformatf("STATUS %08h, waited %0d us for %s", data, timeout / US, what));
  endtask

  task automatic wait_idle(input longint timeout);
    wait_status(STATUS_IDLE | STATUS_DRAINED, STATUS_IDLE | STATUS_DRAINED, timeout, "idle and drained");
  endtask

  task automatic wait_aligned(input bit [3:0] front_ends, input longint timeout);
    wait_status({20'h0, front_ends, 4'h0}, {20'h0, front_ends, 4'h0}, timeout, "front ends aligned");
  endtask

  task automatic check_trigger_count(input int expected);
    if (trigger_count - frame_trigger_base != expected)
      error($sformatf("%0d triggers in the frame, expected %0d", trigger_count - frame_trigger_base, expected));
  endtask

  task automatic clear_sticky;
    logic [31:0] data;
    reg_read(REG_STICKY, data);
    reg_write(REG_STICKY, data);
    reg_expect(REG_STICKY, 32'hFFFFFFFF, 32'h0, "STICKY after clearing");
  endtask

  task automatic read_fe_offsets;
    logic [31:0] data;
    for (int f = 0; f < 4; f++) begin
      reg_read(REG_FE_OFFSET + f, data);
      fe_offset_baseline[f] = data;
    end
  endtask

  task automatic check_fe_offsets(input bit [3:0] front_ends);
    logic [31:0] data;
    for (int f = 0; f < 4; f++)
      if (front_ends[f]) begin
        reg_read(REG_FE_OFFSET + f, data);
        if (data !== fe_offset_baseline[f])
          error($sformatf("FE_OFFSET of front end %0d is %08h, %08h before", f, data, fe_offset_baseline[f]));
      end
  endtask

  // History of the last capture read back through the register bus, which
  // shows where sample zero landed in every tested column.
  task automatic check_history(input bit [3:0] front_ends);
    int          angle;
    int          column;
    int          index;
    int          indices [0:3];
    int          checked;
    logic [31:0] data;
    logic [11:0] value;
    angle = last_trigger_angle();
    indices = '{0, 1, capture_length / 2, capture_length - 1};
    checked = 0;
    for (int f = 0; f < 4; f++) begin
      if (!front_ends[f]) continue;
      for (int c = 0; c < 8; c += 7) begin
        column = 8 * f + c;
        for (int k = 0; k < 4; k++) begin
          index = indices[k];
          reg_write(REG_HISTORY_SELECT, (index << 5) | column);
          reg_read(REG_HISTORY_DATA, data);
          value = channels[(angle * capture_length + index) * 32 + column];
          if (data !== {{20{value[11]}}, value})
            error($sformatf("history column %0d address %0d reads %08h, expected %03h (angle %0d)", column,
                            index, data, value, angle));
          checked++;
        end
      end
    end
    note($sformatf("history: %0d samples compared, angle %0d", checked, angle));
  endtask

  // Programs every write of registers.txt with at most 64 commands open.
  task automatic program_registers;
    program_registers_below(17'h10000);
  endtask

  // The tables keep their contents through every reset, so after one only the writes below them are needed.
  task automatic program_registers_below(input logic [16:0] limit);
    int id;
    bit ok;
    for (int k = 0; k < register_count; k++) begin
      if (register_address[k] >= limit) continue;
      while (cmd_next - response_next >= 64) #(200 * NS);
      send_command(OPCODE_WRITE, register_address[k], register_data[k], ALLOW_OK, id);
    end
    wait_all_commands(ok);
    programmed_lines = lines;
    programmed_decimation = decimation;
    programmed_fe_mask = 0;
    programmed_image = 0;
    for (int k = 0; k < register_count; k++)
      if (register_address[k] == REG_FE_MASK) programmed_fe_mask = register_data[k][3:0];
  endtask

  function automatic int find_register(input logic [15:0] low, input logic [15:0] high);
    for (int k = 0; k < register_count; k++)
      if (register_address[k] >= low && register_address[k] <= high) return k;
    return -1;
  endfunction

  // TESTS
  task automatic test_link_sync_id;
    bit ok;
    link_sync(ok);
    if (!ok) return;
    reg_expect(REG_ID, 32'hFFFFFFFF, 32'h52430001, "ID");
    reg_expect(REG_STATUS, STATUS_PLL_LOCK, STATUS_PLL_LOCK, "STATUS.PLL_LOCK");
    if (siwu_strobes == 0) error("no SIWU strobe for LINK_READY, ID and STATUS");
    if (timer_flushes != 0) error($sformatf("%0d partial packets left to the bridge's latency timer", timer_flushes));
    if (status_led[0] !== 1'b1) error("status_led[0] does not show PLL lock");
  endtask

  // The reset values need the board as after power-on, so after any test but link_sync_id the board
  // is reset first, and a case programmed before is programmed again at the end.
  task automatic test_register_map;
    logic [31:0] data;
    int          status;
    int          id;
    bit          ok;
    bit          reset;
    reset = tests_since_reset > 0;
    if (reset) begin
      reset_board(ok);
      if (!ok) return;
    end
    wait_aligned(4'hF, 300 * US);
    reg_expect(REG_STATUS, 32'h0000_F0F7, 32'h0000_F0F7, "STATUS after power-on");
    reg_expect(REG_STICKY, 32'hFFFFFFFF, 32'h0, "STICKY after power-on");
    reg_expect(REG_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL");
    reg_expect(REG_FRAME_COUNT, 32'hFFFFFFFF, 32'h0, "FRAME_COUNT");
    reg_expect(REG_TRIGGER_TIME, 32'hFFFFFFFF, 32'h0, "TRIGGER_TIME before the first trigger");
    reg_expect(REG_LINES, 32'hFFFFFFFF, 64, "LINES");
    reg_expect(REG_DEPTHS, 32'hFFFFFFFF, 512, "DEPTHS");
    reg_expect(REG_ANGLES, 32'hFFFFFFFF, 8, "ANGLES");
    reg_expect(REG_CAPTURE_LENGTH, 32'hFFFFFFFF, 2048, "CAPTURE_LENGTH");
    reg_expect(REG_DECIMATION, 32'hFFFFFFFF, 0, "DECIMATION");
    reg_expect(16'h0015, 32'hFFFFFFFF, 0, "START_OFFSET");
    reg_expect(16'h0016, 32'hFFFFFFFF, 0, "DEPTH_START");
    reg_expect(16'h0017, 32'hFFFFFFFF, 32, "DEPTH_STEP");
    reg_expect(16'h0018, 32'h0000FFFF, 32'hFFFFF9F8, "LINE_START");
    reg_expect(16'h0019, 32'h0000FFFF, 49, "LINE_STEP");
    reg_expect(16'h001A, 32'hFFFFFFFF, 98, "COLUMN_PITCH");
    reg_expect(16'h001B, 32'hFFFFFFFF, 64, "TRIGGER_LEAD");
    reg_expect(16'h001C, 32'hFFFFFFFF, 8, "ADC_LATENCY");
    reg_expect(REG_FE_MASK, 32'hFFFFFFFF, 0, "FE_MASK");
    reg_expect(REG_APERTURE_CONTROL, 32'hFFFFFFFF, 32'h0000_2AAB, "APERTURE_CONTROL");
    reg_expect(REG_APERTURE_MIN, 32'hFFFFFFFF, 98, "APERTURE_MIN");
    for (int a = 0; a < 8; a++) reg_expect(16'h0020 + a, 32'hFFFFFFFF, 255, "ANGLE_WEIGHT");
    for (int f = 0; f < 4; f++) reg_expect(16'h0028 + f, 32'hFFFFFFFF, 3, "NOMINAL_PHASE");
    for (int h = 0; h < 7; h++) reg_expect(REG_FIR_COEFF + h, 32'hFFFFFFFF, 0, "FIR_COEFF");

    // read-back of a frame parameter
    reg_write(16'h0019, 32'h0000_0123);
    reg_expect(16'h0019, 32'h0000FFFF, 32'h0000_0123, "LINE_STEP after a write");
    reg_write(16'h0019, 32'd49);
    reg_write(REG_APERTURE_CONTROL, 32'h0001_5432);
    reg_expect(REG_APERTURE_CONTROL, 32'hFFFFFFFF, 32'h0001_5432, "APERTURE_CONTROL after a write");
    reg_write(REG_APERTURE_CONTROL, 32'h0000_2AAB);

    // refused accesses
    reg_write_status(REG_ID, 32'h1, 8'b0000_1000, status);
    reg_write_status(REG_STATUS, 32'h1, 8'b0000_1000, status);
    reg_write_status(REG_FRAME_COUNT, 32'h1, 8'b0000_1000, status);
    reg_write_status(REG_TRIGGER_TIME, 32'h1, 8'b0000_1000, status);
    reg_write_status(REG_FE_OFFSET, 32'h1, 8'b0000_1000, status);
    reg_read_status(16'h0006, 8'b0000_0010, data, status);
    reg_write_status(16'h0006, 32'h1, 8'b0000_0010, status);
    reg_read_status(16'h0047, 8'b0000_0010, data, status);
    reg_read_status(16'h3000, 8'b0000_0010, data, status);
    reg_read_status(16'hFFFF, 8'b0000_0010, data, status);
    reg_expect(REG_ID, 32'hFFFFFFFF, 32'h52430001, "ID after a refused write");

    // bad opcode and no-operations
    send_byte(8'h07);
    send_byte(8'hFF);
    send_byte(8'hFF);
    reg_expect(REG_STICKY, STICKY_BAD_OPCODE, STICKY_BAD_OPCODE, "STICKY.BAD_OPCODE");
    reg_write(REG_STICKY, STICKY_BAD_OPCODE);
    reg_expect(REG_STICKY, 32'hFFFFFFFF, 32'h0, "STICKY after clearing BAD_OPCODE");
    if (reset) begin
      program_registers();
      wait_aligned(4'hF, 500 * US);
      read_fe_offsets();
    end
  endtask

  task automatic test_program_case;
    logic [31:0] data;
    int          step;
    program_registers();
    step = (register_count > 48) ? register_count / 48 : 1;
    for (int k = 0; k < register_count; k += step) begin
      reg_read(register_address[k], data);
      if ((data & register_mask(register_address[k])) !== (register_data[k] & register_mask(register_address[k])))
        error($sformatf("register %04h reads %08h after writing %08h", register_address[k], data, register_data[k]));
    end
    for (int k = 0; k < register_count; k++)
      if (register_address[k] >= 16'h0010 && register_address[k] < 16'h0030) begin
        reg_read(register_address[k], data);
        if ((data & register_mask(register_address[k])) !== (register_data[k] & register_mask(register_address[k])))
          error($sformatf("frame parameter %04h reads %08h after writing %08h", register_address[k], data,
                          register_data[k]));
      end
    reg_expect(REG_LINES, 32'hFFFFFFFF, lines, "LINES from the case");
    reg_expect(REG_DEPTHS, 32'hFFFFFFFF, depths, "DEPTHS from the case");
    reg_expect(REG_ANGLES, 32'hFFFFFFFF, angles, "ANGLES from the case");
    reg_expect(REG_CAPTURE_LENGTH, 32'hFFFFFFFF, capture_length, "CAPTURE_LENGTH from the case");
    reg_expect(REG_DECIMATION, 32'hFFFFFFFF, decimation, "DECIMATION from the case");
    reg_expect(16'h0015, 32'hFFFFFFFF, start_offset, "START_OFFSET from the case");
    reg_expect(16'h001C, 32'hFFFFFFFF, adc_latency, "ADC_LATENCY from the case");
    read_fe_offsets();
    note($sformatf("FE_OFFSET %0d %0d %0d %0d", fe_offset_baseline[0], fe_offset_baseline[1],
                   fe_offset_baseline[2], fe_offset_baseline[3]));
  endtask

  task automatic test_single_frames;
    int count;
    int base;
    count = (frames < 1) ? 1 : (frames > 3 ? 3 : frames);
    base = frames_done;
    for (int k = 0; k < count; k++) begin
      start_normal_frame();
      wait_frames(base + k + 1, frame_budget());
      wait_idle(200 * US);
      check_trigger_count(angles);
      if (pulser_enable !== 1'b1) error("pulser_enable low with CONTROL.TRIGGER_ENABLE set");
    end
    reg_expect(REG_FRAME_COUNT, 32'hFFFFFFFF, frames_since_reset, "FRAME_COUNT");
    reg_expect(REG_STATUS, 32'h7, 32'h7, "STATUS idle, drained and writable after the frames");
    note($sformatf("%0d frames, numbers from %0d, %0d lines checked", count, first_number, lines_checked));
  endtask

  task automatic test_history_sample_zero;
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);
    check_history(4'hF);
  endtask

  task automatic test_decimation;
    int base;
    int saved;
    saved = programmed_decimation;
    for (int d = decimation + 1; d <= 3 && d <= decimation + 2; d++) begin
      if ((depths >> d) < 1) break;
      reg_write(REG_DECIMATION, d);
      programmed_decimation = d;
      base = frames_done;
      start_normal_frame();
      wait_frames(base + 1, frame_budget());
      wait_idle(200 * US);
    end
    reg_write(REG_DECIMATION, saved);
    programmed_decimation = saved;
  endtask

  // The first frame of the run is queued with its own expectation, the
  // later ones follow the template.
  task automatic start_run;
    int slot;
    slot = push_frame(programmed_lines, programmed_decimation, programmed_fe_mask, only(programmed_fe_mask),
                      only(0), 0, 0, restart_pending ? 1 : 0);
    restart_pending = 0;
    template_lines = programmed_lines;
    template_decimation = programmed_decimation;
    template_mask = programmed_fe_mask;
    template_image = programmed_image;
    run_template = 1;
    next_angle = 0;
    frame_trigger_base = trigger_count;
    reg_write(REG_CONTROL, CONTROL_TRIGGER_ENABLE | CONTROL_RUN);
  endtask

  // READOUT_DRAINED can rise while the last lines still sit in the stream
  // FIFO, so the last frame is given time to arrive.
  task automatic stop_run(input longint timeout);
    longint deadline;
    reg_write(REG_CONTROL, CONTROL_TRIGGER_ENABLE);
    wait_idle(timeout);
    deadline = $time + 2000 * US;
    while ((frame_open || $time - last_rx_time < 20 * US) && $time < deadline) #(1 * US);
    if (frame_open) error($sformatf("frame %0d incomplete after the run stopped", frame_number));
    run_template = 0;
    frames_since_reset = frames_since_reset + (frames_done - frames_at_run_start);
  endtask

  // The bound on the triggers while the host does not read is the rule of
  // the specification (RF frame store and line interlock), taken from the
  // line packet the host was receiving when it stopped.
  task automatic test_back_pressure(input longint hold);
    int     base;
    int     triggers_before;
    int     triggers_during;
    longint frame_time;
    bit     ok;
    int     stop_frame;
    int     stop_line;
    int     line_words;
    int     lines_after;
    int     frames_after;
    int     allowed;
    host_rate(0);
    base = frames_done;
    frames_at_run_start = frames_done;
    start_run();
    wait_frames(base + 2, 2 * frame_budget());
    frame_time = frame_done_time[(frames_done - 1) % 256] - frame_done_time[(frames_done - 2) % 256];
    wait_line_packet(1, 1000 * US + frame_time, ok);
    txe_hold = 1;
    triggers_before = trigger_count;
    stop_frame = header_word(4);
    stop_line = header_word(8) & 32'h3F;

    // lines that can still leave the frame store, and the frames they let finish: the stream FIFO,
    // the bridge side of the link and the chip's buffer, which fills once the host stops
    line_words = 3 + (depths >> programmed_decimation);
    lines_after = (1024 + 5 + tx_capacity / 4) / line_words;
    frames_after = (stop_line + 1 + lines_after) / programmed_lines;
    allowed = angles * (stop_frame - int'(frame_done_number[base % 256]) + frames_after + 2)
              - (triggers_before - frame_trigger_base);
    note($sformatf("host stops reading for %0d us in line %0d of frame %0d, frame period %0d us, %0d triggers allowed",
                   hold / US, stop_line, stop_frame, frame_time / US, allowed));
    #(hold);
    triggers_during = trigger_count - triggers_before;
    txe_hold = 0;
    wait_frames(frames_done + 3, 3 * frame_budget() + hold);
    stop_run(2 * frame_budget());

    // A head that never stalls fires a trigger every pass, so the stop must
    // last two passes more than the bound for the count to show the stall.
    if (hold * angles < (allowed + 2) * frame_time)
      error($sformatf("a stop of %0d us is too short to show that the pipeline head stalls, %0d us needed",
                      hold / US, (allowed + 2) * frame_time / angles / US));
    else if (triggers_during > allowed)
      error($sformatf("%0d triggers while the host did not read, %0d allowed: the pipeline head did not stall",
                      triggers_during, allowed));
    note($sformatf("%0d triggers during the stop, %0d frames in all, none lost", triggers_during,
                   frames_done - base));
  endtask

  task automatic test_register_latency(input int megabytes_per_second, input int reads);
    int     base;
    int     id;
    bit     ok;
    longint bound;
    longint worst;
    longint worst_bytes;
    longint arrival_bound;
    longint worst_arrival;
    int     during_packets;
    bridge_pace(megabytes_per_second);
    base = frames_done;
    frames_at_run_start = frames_done;
    start_run();
    wait_frames(base + 1, 2 * frame_budget());
    // one full-rate packet and the response itself at the bridge rate, plus
    // the register bus bound and the crossings, to the bridge taking the
    // response; at the host, the chip's buffer drained at that rate on top
    bound = (2060 + 20) * 1000 * NS / megabytes_per_second + 3 * US;
    arrival_bound = bound + tx_capacity * 1000 * NS / megabytes_per_second;
    worst = 0;
    worst_bytes = 0;
    worst_arrival = 0;
    during_packets = 0;
    // each read is sent while a line packet is on the link, at different
    // points of the packet
    for (int k = 0; k < reads; k++) begin
      wait_written_packet(2, ((k % 4) * (4 * depths >> programmed_decimation)) / 5, frame_budget(), ok);
      if (!ok) begin
        error($sformatf("the FPGA wrote no line packet within %0d us", frame_budget() / US));
        break;
      end
      during_packets++;
      send_command(OPCODE_READ, REG_STATUS, 32'h0, ALLOW_OK, id);
      wait_command(id, ok);
      if (!ok) break;
      if (cmd_latency[id % CMD_SLOTS] > worst) worst = cmd_latency[id % CMD_SLOTS];
      if (cmd_arrival[id % CMD_SLOTS] > worst_arrival) worst_arrival = cmd_arrival[id % CMD_SLOTS];
      if (cmd_gap_bytes[id % CMD_SLOTS] > worst_bytes) worst_bytes = cmd_gap_bytes[id % CMD_SLOTS];
    end
    stop_run(2 * frame_budget());
    bridge_flow_default();
    if (worst > bound)
      error($sformatf("register read latency %0d ns exceeds %0d ns", worst / NS, bound / NS));
    if (worst_arrival > arrival_bound)
      error($sformatf("register read latency at the host %0d ns exceeds %0d ns", worst_arrival / NS, arrival_bound / NS));
    if (worst_bytes > 2060 + 12)
      error($sformatf("%0d bytes passed before a response, more than one full-rate packet", worst_bytes));
    note($sformatf("%0d reads, %0d sent during a line packet, worst latency %0d ns (bound %0d ns), at the host %0d ns (bound %0d ns), worst %0d bytes between",
                   reads, during_packets, worst / NS, bound / NS, worst_arrival / NS, arrival_bound / NS, worst_bytes));
  endtask

  task automatic test_table_write_busy;
    logic [15:0] address [0:4];
    logic [31:0] original [0:4];
    logic [31:0] data;
    int          status;
    int          base;
    int          index;
    address = '{REG_TRANSMIT, REG_APODIZATION, REG_MIXER_COS, REG_MIXER_SIN, REG_FIR_COEFF + 6};
    index = find_register(16'h1000, 16'h1FFF);
    if (index >= 0) address[0] = register_address[index];
    index = find_register(16'h2000, 16'h27FF);
    if (index >= 0) address[1] = register_address[index];
    for (int k = 0; k < 5; k++) begin
      reg_read(address[k], data);
      original[k] = data;
    end

    base = frames_done;
    start_normal_frame();
    wait_triggers(frame_trigger_base + 1, 200 * US);
    for (int k = 0; k < 5; k++)
      reg_write_status(address[k], original[k] ^ 32'h5, 8'b0000_0100, status);
    reg_read_status(REG_HISTORY_DATA, 8'b0000_0100, data, status);
    reg_expect(REG_STATUS, STATUS_WRITABLE, 32'h0, "STATUS.TABLES_WRITABLE during a frame");
    reg_expect(REG_STICKY, STICKY_TABLE_REFUSED, STICKY_TABLE_REFUSED, "STICKY.TABLE_WRITE_REFUSED");
    wait_frames(base + 1, frame_budget());
    wait_status(STATUS_WRITABLE, STATUS_WRITABLE, 200 * US, "TABLES_WRITABLE");
    for (int k = 0; k < 5; k++) begin
      reg_read(address[k], data);
      if ((data & register_mask(address[k])) !== (original[k] & register_mask(address[k])))
        error($sformatf("refused write changed %04h from %08h to %08h", address[k], original[k], data));
    end
    for (int k = 0; k < 5; k++) reg_write(address[k], original[k]);
    for (int k = 0; k < 5; k++)
      reg_expect(address[k], register_mask(address[k]), original[k], "table entry written while idle");
    clear_sticky();
  endtask

  // Frame N is held in the bridge until frame N+1, smaller and with other
  // flags, has triggered. Frame N's packets must still carry its own size.
  task automatic test_smaller_next_frame;
    int base;
    int id;
    int slot;
    int small_lines;
    int small_decimation;
    bit ok;
    bit overlap;
    host_rate(0);
    small_lines = (lines > 1) ? lines / 2 : 1;
    small_decimation = (decimation < 3) ? decimation + 1 : decimation;
    reg_write(REG_FE_MASK, 4);
    base = frames_done;
    frames_at_run_start = frames_done;
    slot = push_frame(lines, decimation, 4, only(4), only(0), 0, 0, restart_pending ? 1 : 0);
    restart_pending = 0;
    template_lines = small_lines;
    template_decimation = small_decimation;
    template_mask = 0;
    template_image = programmed_image;
    run_template = 1;
    next_angle = 0;
    frame_trigger_base = trigger_count;
    reg_write(REG_CONTROL, CONTROL_TRIGGER_ENABLE | CONTROL_RUN);

    wait_triggers(frame_trigger_base + 1, 200 * US);
    txe_hold = 1;
    send_command(OPCODE_WRITE, REG_LINES, small_lines, ALLOW_OK, id);
    send_command(OPCODE_WRITE, REG_FE_MASK, 0, ALLOW_OK, id);
    send_command(OPCODE_WRITE, REG_DECIMATION, small_decimation, ALLOW_OK, id);
    wait_triggers(frame_trigger_base + angles + 1, frame_budget());
    overlap = frames_done == base && trigger_count > frame_trigger_base + angles;
    if (!overlap) error("frame N+1 did not trigger while frame N waited in the bridge");
    host_rate(4);
    response_timeout = 2000 * US;
    txe_hold = 0;
    wait_all_commands(ok);
    wait_frames(base + 2, 3 * frame_budget());
    programmed_lines = small_lines;
    programmed_decimation = small_decimation;
    programmed_fe_mask = 0;
    stop_run(2 * frame_budget());
    host_rate(0);
    response_timeout = 300 * US;
    reg_write(REG_LINES, lines);
    reg_write(REG_DECIMATION, decimation);
    programmed_lines = lines;
    programmed_decimation = decimation;
    note($sformatf("frame N: %0d lines, front end 2 masked; then %0d lines at decimation %0d; %0d frames",
                   lines, small_lines, small_decimation, frames_done - base));
  endtask

  // Register reads sent back to back, each answered in order with OK.
  task automatic read_stream(input int count, input bit [7:0] allowed);
    int id;
    for (int k = 0; k < count; k++) send_command(OPCODE_READ, REG_STATUS, 32'h0, allowed, id);
  endtask

  task automatic test_ref_reset;
    int status;
    bit ok;
    start_frame(0, only(0), only(0), 0, 1);
    wait_triggers(frame_trigger_base + 1, 200 * US);
    wait_until(capture_point(1, 4));
    // the capture under way is cancelled and this angle triggered again
    next_angle = last_trigger_angle();
    reg_write_status(REG_DOMAIN_RESET, 32'h1, ALLOW_OK, status);
    read_stream(12, ALLOW_OK);
    wait_all_commands(ok);
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(300 * US);
    check_trigger_count(angles + 1);
    reg_expect(REG_STICKY, STICKY_REF_RESET | 32'h00F0, STICKY_REF_RESET, "STICKY after a ref reset");
    clear_sticky();
    wait_aligned(4'hF, 500 * US);
    check_fe_offsets(4'hF);
    check_history(4'hF);
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);
  endtask

  task automatic test_cap_reset(input int front_end);
    bit ok;
    int status;
    start_frame(1 << front_end, only(0) | only(1 << front_end), only(0) | only(1 << front_end), 1, ANY);
    wait_triggers(frame_trigger_base + 1, 200 * US);
    wait_until(capture_point(1, 4));
    reg_write_status(REG_DOMAIN_RESET, 32'h10 << front_end, ALLOW_OK, status);
    read_stream(12, ALLOW_OK);
    wait_all_commands(ok);
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(300 * US);
    check_trigger_count(angles);
    reg_expect(REG_STICKY, 32'h10 << front_end, 32'h0, "STICKY.FE_OFFSET_CHANGED after a cap reset");
    clear_sticky();
    wait_aligned(4'hF, 500 * US);
    check_fe_offsets(4'hF);
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);
    check_history(4'hF);
  endtask

  task automatic test_clock_loss(input int front_end);
    logic [31:0] data;
    bit [3:0]    fe_bit;
    fe_bit = 4'b1 << front_end;

    // stopped in mid-capture and still stopped at the next frame boundary
    start_frame(fe_bit, only(0) | only(fe_bit), only(fe_bit), 1, ANY);
    wait_triggers(frame_trigger_base + 1, 200 * US);
    wait_until(capture_point(1, 4));
    fe_stopped[front_end] = 1;
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(300 * US);
    reg_read(REG_STATUS, data);
    if (data[12 + front_end] || !data[8 + front_end] || data[4 + front_end])
      error($sformatf("STATUS %08h while front end %0d has no clock: expected absent, masked, not aligned",
                      data, front_end));
    reg_expect(REG_STICKY, fe_bit, fe_bit, "STICKY.FE_CLOCK_LOST");
    start_frame(fe_bit, only(fe_bit), only(0) | only(fe_bit), 1, ANY);
    wait_triggers(frame_trigger_base + 1, 200 * US);
    #(2 * US);
    fe_stopped[front_end] = 0;
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(300 * US);
    wait_aligned(4'hF, 500 * US);
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);
    check_fe_offsets(fe_bit);
    reg_expect(REG_STICKY, {fe_bit, 4'h0}, 32'h0, "STICKY.FE_OFFSET_CHANGED after the clock returned");
    clear_sticky();

    // stopped again while the front end realigns
    fe_stopped[front_end] = 1;
    wait_status({16'h0, fe_bit, 12'h0}, 32'h0, 50 * US, "clock absent");
    fe_stopped[front_end] = 0;
    wait_status({16'h0, fe_bit, 12'h0}, {16'h0, fe_bit, 12'h0}, 100 * US, "clock present");
    fe_stopped[front_end] = 1;
    #(3 * US);
    fe_stopped[front_end] = 0;
    wait_aligned(4'hF, 500 * US);
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);
    check_fe_offsets(fe_bit);
    check_history(4'hF);
    reg_expect(REG_STICKY, {fe_bit, 4'h0}, 32'h0, "STICKY.FE_OFFSET_CHANGED after realignment");
    clear_sticky();
  endtask

  // A missing bit-clock edge or a 96 ns gap in mid-capture: too short for
  // the activity monitor, so the word and marker checks must catch it.
  task automatic test_short_gap(input int front_end, input bit missing_edge);
    bit [3:0] fe_bit;
    fe_bit = 4'b1 << front_end;
    start_frame(fe_bit, only(0) | only(fe_bit), only(0) | only(fe_bit), 1, ANY);
    wait_triggers(frame_trigger_base + 1, 200 * US);
    wait_until(capture_point(1, 4));
    if (missing_edge) fe_skip_edges[front_end] = 1;
    else fe_gap_samples[front_end] = 3;
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(300 * US);
    reg_expect(REG_STICKY, {fe_bit, 4'h0, 4'h0}, {fe_bit, 4'h0, 4'h0}, "STICKY.FE_CHECK_ERROR");
    wait_aligned(4'hF, 500 * US);
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);
    check_fe_offsets(fe_bit);
    reg_expect(REG_STICKY, {fe_bit, 4'h0}, 32'h0, "STICKY.FE_OFFSET_CHANGED after realignment");
    clear_sticky();
    check_history(4'hF);
  endtask

  // Transport skew stepped across 6 to 26 ns, a little under two capture
  // clock periods, with every front end realigned at each step, once with
  // each bit-clock polarity. Sample zero must stay where it was.
  // Moves the skew of every front end, with its clock stopped, to base + f x 0.7 ns, or back
  // to its drift when base is negative, in steps of at most 3 ns with a realignment after
  // each. A drift that slow is what the offset check of the specification tracks.
  task automatic walk_skews(input longint base);
    longint goal;
    longint current;
    bit     arrived;
    arrived = 0;
    while (!arrived) begin
      for (int f = 0; f < 4; f++) fe_stopped[f] = 1;
      wait_status(32'h0000_F000, 32'h0, 50 * US, "every clock absent");
      arrived = 1;
      for (int f = 0; f < 4; f++) begin
        current = fe_skew_now[f];
        goal = base < 0 ? drift_skew_now(f) : base + f * 700;
        if (goal - current > 3 * NS) begin
          skew_override[f] = current + 3 * NS;
          arrived = 0;
        end else if (current - goal > 3 * NS) begin
          skew_override[f] = current - 3 * NS;
          arrived = 0;
        end else
          skew_override[f] = base < 0 ? -1 : goal;
      end
      for (int f = 0; f < 4; f++) fe_stopped[f] = 0;
      wait_aligned(4'hF, 500 * US);
    end
  endtask

  // The sweep crosses a whole capture cycle in steps of 20 ns / (steps - 1), up in the
  // first polarity and down in the other, with a realignment at every step.
  task automatic test_phase_sweep(input int steps);
    longint value;
    bit     failed;
    int     index;
    failed = 0;
    walk_skews(6 * NS);
    for (int polarity = 0; polarity < 2 && !failed; polarity++)
      for (int step = 0; step < steps && !failed; step++) begin
        for (int f = 0; f < 4; f++) fe_stopped[f] = 1;
        wait_status(32'h0000_F000, 32'h0, 50 * US, "every clock absent");
        index = polarity == 0 ? step : steps - 1 - step;
        value = 6 * NS + index * 20 * NS / (steps - 1);
        for (int f = 0; f < 4; f++) begin
          skew_override[f] = value + f * 700;
          if (step == 0 && frontend_inverted(f) != polarity) fe_skip_edges[f] = 1;
        end
        for (int f = 0; f < 4; f++) fe_stopped[f] = 0;
        wait_aligned(4'hF, 500 * US);
        start_normal_frame();
        wait_frames(frames_done + 1, frame_budget());
        wait_idle(200 * US);
        check_fe_offsets(4'hF);
        check_history(4'hF);
        if (test_errors != 0) begin
          note($sformatf("first failure at a skew of %0d ps, bit clock %s", value,
                         polarity ? "inverted" : "as sent"));
          failed = 1;
        end
      end

    // back to the drifting skew and the first polarity
    for (int f = 0; f < 4; f++) begin
      fe_stopped[f] = 1;
      if (frontend_inverted(f)) fe_skip_edges[f] = 1;
    end
    walk_skews(-1);
    reg_expect(REG_STICKY, 32'h0000_00F0, 32'h0, "STICKY.FE_OFFSET_CHANGED after the sweep");
    clear_sticky();
  endtask

  // Frames back to back for a while, the front-end skews drifting, with
  // sample zero checked after each.
  task automatic test_soak(input int count);
    for (int k = 0; k < count; k++) begin
      start_normal_frame();
      wait_frames(frames_done + 1, frame_budget());
      wait_idle(200 * US);
      check_history(4'hF);
      if (test_errors != 0) break;
      #(20 * US);
    end
  endtask

  // Drops the expectation of a frame that a link break cut short.
  function automatic void abandon_frame;
    if (frame_open) close_open_frame();
    else if (fx_head != fx_tail) begin
      fx_head = fx_head + 1;
      if (expected_number >= 0) expected_number = expected_number + 1;
    end
  endfunction

  task automatic test_usb_reset;
    int     id;
    int     base;
    int     ready_count_before;
    int     lines_before;
    bit     ok;
    longint deadline;

    // reset while a line packet is being sent, host recovers as specified
    host_rate(4);
    base = frames_done;
    start_normal_frame();
    wait_written_packet(2, 1, 2000 * US, ok);
    if (!ok) error("the FPGA wrote no line packet within 2000 us");
    send_command(OPCODE_WRITE, REG_DOMAIN_RESET, 32'h4, ALLOW_OK, id);
    rx_mode = RX_DISCARD;
    host_rate(0);
    link_sync(ok);
    resume_after_break = 1;
    lines_before = lines_checked;
    #(100 * US);
    if (frames_done == base) begin
      abandon_frame();
      note("the rest of the frame was lost with the link");
    end
    reg_expect(REG_ID, 32'hFFFFFFFF, 32'h52430001, "ID after the usb reset");
    wait_idle(300 * US);
    restart_pending = resume_after_break;
    resume_after_break = 0;
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);

    // sync bytes from the reset request on: exactly one LINK_READY
    drop_open_commands();
    send_command(OPCODE_WRITE, REG_DOMAIN_RESET, 32'h4, ALLOW_OK, id);
    ready_count_before = link_ready_count;
    for (int k = 0; k < 12; k++) scan_window[k] = 0;
    rx_mode = RX_SCAN;
    for (int k = 0; k < 1000; k++) send_byte(8'hFF);
    cmd_dropped[id % CMD_SLOTS] = 1;
    deadline = $time + 1000 * US;
    while (link_ready_count == ready_count_before && $time < deadline) #(100 * NS);
    if (link_ready_count == ready_count_before) error("no LINK_READY after the usb reset with sync bytes streaming");
    response_next = cmd_next;
    while (bytes_for_fpga() != 0) #(1 * US);
    #(20 * US);
    if (link_ready_count != ready_count_before + 1)
      error($sformatf("%0d LINK_READY packets after one usb reset", link_ready_count - ready_count_before));
    reg_expect(REG_ID, 32'hFFFFFFFF, 32'h52430001, "ID after the second usb reset");
    restart_pending = 1;
  endtask

  task automatic test_core_reset;
    int          first;
    int          count;
    int          phase;
    int          resets;
    int          slot;
    bit          ok;
    logic [31:0] value;

    // reset with commands streaming, the first reads landing at each usb cycle
    resets = 0;
    for (int offset = 0; offset < 6; offset++) begin
      reg_write(REG_LINES, lines);
      send_command(OPCODE_WRITE, REG_DOMAIN_RESET, 32'h2, ALLOW_OK_OR_RESET, first);
      for (int k = 0; k < offset; k++) send_byte(8'hFF);
      for (int k = 0; k < 24; k++) send_command(OPCODE_READ, REG_LINES, 32'h0, ALLOW_OK_OR_RESET, count);
      wait_all_commands(ok);
      if (!ok) return;
      // programmed value, then RESET, then the default, never back
      phase = 0;
      for (int id = first + 1; id <= count; id++) begin
        slot = id % CMD_SLOTS;
        value = cmd_result[slot];
        if (cmd_status[slot] == STATUS_RESET) begin
          resets++;
          if (phase == 2) error($sformatf("offset %0d: RESET after the default was read", offset));
          else phase = 1;
        end else if (value == lines && lines != 64) begin
          if (phase != 0) error($sformatf("offset %0d: programmed LINES read after the reset", offset));
        end else if (value == 64) phase = 2;
        else error($sformatf("offset %0d: LINES read %08h", offset, value));
      end
      if (phase != 2) error($sformatf("offset %0d: the reads never saw the default LINES", offset));
    end
    if (resets == 0) error("no command was answered RESET in six core resets");
    note($sformatf("%0d reads answered RESET in six core resets", resets));
    reg_expect(REG_FRAME_COUNT, 32'hFFFFFFFF, 0, "FRAME_COUNT after a core reset");

    // reset while a line packet is being sent
    // A reset that lands between two packets, or after the frame, cuts none
    // and is repeated with a new frame.
    for (int attempt = 1; attempt <= 4; attempt++) begin
      restart_pending = 1;
      expected_number = first_number;
      frames_since_reset = 0;
      program_registers();
      wait_aligned(4'hF, 500 * US);
      host_rate(4);
      response_timeout = 2000 * US;
      start_normal_frame();
      wait_written_packet(2, 40, 2000 * US, ok);
      if (!ok) begin
        error("the FPGA wrote no line packet within 2000 us");
        return;
      end
      send_command(OPCODE_WRITE, REG_DOMAIN_RESET, 32'h2, ALLOW_OK_OR_RESET, first);
      watch_core_reset(first);
      for (int k = 0; k < 6; k++) send_command(OPCODE_READ, REG_LINES, 32'h0, ALLOW_OK_OR_RESET, count);
      wait_all_commands(ok);
      #(50 * US);
      end_core_reset_watch();
      abandon_frame();
      host_rate(0);
      response_timeout = 300 * US;
      reg_expect(REG_LINES, 32'hFFFFFFFF, 64, "LINES after a core reset");
      if (!ok) return;
      if (cut_packets == 0) begin
        error("the open line packet did not complete before the reset's response");
        break;
      end
      if (cut_padded) begin
        note($sformatf("line %0d padded with %0d zero bytes, the reset's response after %0d line packets",
                       cut_line, cut_zero_bytes, cut_packets));
        break;
      end
      note($sformatf("attempt %0d: the reset fell after line %0d, between packets", attempt, cut_line));
      if (attempt == 4) error("no core reset cut a line packet in four attempts");
    end

    // the next frame carries RESTART and counts from the start
    program_registers();
    wait_aligned(4'hF, 500 * US);
    restart_pending = 1;
    expected_number = first_number;
    frames_since_reset = 0;
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);
    reg_expect(REG_FRAME_COUNT, 32'hFFFFFFFF, 1, "FRAME_COUNT after one frame");
    check_history(4'hF);
  endtask

  task automatic test_frame_rate(input int count);
    int     base;
    int     last;
    longint period;
    longint interval;
    longint window;
    longint pass_cycles;
    bridge_pace(42);
    base = frames_done;
    frames_at_run_start = frames_done;
    start_run();
    wait_frames(base + count, (count + 1) * frame_budget());
    period = (frame_done_time[(frames_done - 1) % 256] - frame_done_time[(base + 1) % 256])
             / (frames_done - 1 - (base + 1));
    interval = trigger_time[(trigger_count - 1) % TRIGGER_SLOTS] - trigger_time[(trigger_count - 2) % TRIGGER_SLOTS];

    // The STATUS polls of stop_run share the link with the last frames, so the readout is taken before them.
    last = frames_done;
    stop_run(2 * frame_budget());
    bridge_flow_default();
    report_readout_rate(base + 1, last);
    window = (64 + start_offset + capture_length + adc_latency) * OSC_PERIOD;
    pass_cycles = (interval - window) / (20 * NS);
    note($sformatf("frame period %0d ns, %0d.%0d frames/s", period / NS, 64'd1000000000000 / period,
                   (64'd10000000000000 / period) % 10));
    note($sformatf("trigger interval %0d ns; less the capture window that leaves %0d core cycles per pass for %0d pixels",
                   interval / NS, pass_cycles, lines * depths));
    if (period * 170 > 64'd1000000000000) error($sformatf("frame period %0d ns is above 1/170 s", period / NS));
  endtask

  task automatic test_clock_loss_mid_pass(input int front_end);
    bit [3:0] fe_bit;
    fe_bit = 4'b1 << front_end;
    // the channel enable is held through a pass, so the loss in the last
    // pass leaves every angle of this frame with all 32 channels
    start_frame(0, only(0) | only(fe_bit), only(fe_bit), 0, ANY);
    wait_triggers(frame_trigger_base + angles, frame_budget());
    wait_until(instant_time(last_trigger_instant() + start_offset + capture_length) + lines * depths * 20 * NS / 3);
    fe_stopped[front_end] = 1;
    #(5 * US);
    fe_stopped[front_end] = 0;
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(2000 * US);
    wait_aligned(4'hF, 500 * US);
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(2000 * US);
    check_fe_offsets(fe_bit);
    clear_sticky();
  endtask

  // TEST LISTS
  task automatic add_test(input string name);
    if (plan_size >= PLAN_SLOTS) begin
      $display("FAIL setup: no room in the test plan for %s", name);
      tests_failed++;
      return;
    end
    plan[plan_size] = name;
    plan_size = plan_size + 1;
  endtask

  task automatic plan_ci;
    add_test("link_sync_id");
    add_test("register_map");
    add_test("program_case");
    add_test("single_frames");
    add_test("history_sample_zero");
    add_test("decimation");
    add_test("trigger_per_angle");
    add_test("back_pressure");
    add_test("register_latency");
    add_test("link_flow_none");
    add_test("link_flow_random");
    add_test("link_flow_burst");
    add_test("link_flow_rate");
    add_test("link_idle_flush");
    add_test("flush_inside_packet");
    add_test("table_write_busy");
    add_test("smaller_next_frame");
    add_test("ref_reset");
    add_test("cap_reset");
    add_test("clock_loss");
    add_test("missing_edge");
    add_test("gap_96ns");
    add_test("realign_lower_edge");
    add_test("realign_upper_edge");
    add_test("realign_ambiguous");
    add_test("realign_board_reset");
    add_test("drift_word_edge");
    add_test("late_slip");
    add_test("phase_sweep");
    add_test("usb_reset");
    add_test("core_reset");
    add_test("core_reset_padding");
    plan_clock_stop_ci();
    plan_trace_ci();
    plan_trace_limits_ci();
    plan_spi_ci();
  endtask

  task automatic plan_full;
    add_test("link_sync_id");
    add_test("program_case");
    add_test("single_frames");
    add_test("history_sample_zero");
    add_test("frame_rate");
    add_test("frame_rate_traced");
    add_test("frame_rate_aperture");
    add_test("register_latency_full");
    add_test("back_pressure_20ms");
    add_test("clock_loss_mid_pass");
    add_test("late_slip_full");
    plan_restart();
  endtask

  task automatic plan_smoke;
    add_test("link_sync_id");
    add_test("program_case");
    add_test("single_frames");
  endtask

  // A single test after the link and case set-up, for debugging.
  task automatic plan_only(input string name);
    string next;
    add_test("link_sync_id");
    add_test("program_case");
    add_test(name);
    if ($value$plusargs("then=%s", next)) add_test(next);
  endtask

  // TEST DISPATCH
  // Each group of tests runs from an initial block of its own. Verilator builds one
  // coroutine per initial block, and a single one holding every test took most of the
  // build time.
  string dispatch_name;
  int    dispatch_group = 0;
  bit    test_abort = 0;
  bit    plan_started = 0;

  function automatic int test_group(input string name);
    if (name == "link_sync_id" ||
        name == "register_map" ||
        name == "program_case" ||
        name == "single_frames" ||
        name == "history_sample_zero" ||
        name == "decimation" ||
        name == "back_pressure" ||
        name == "back_pressure_20ms" ||
        name == "register_latency" ||
        name == "register_latency_full" ||
        name == "table_write_busy" ||
        name == "smaller_next_frame")
      return 1;
    if (name == "ref_reset" ||
        name == "cap_reset" ||
        name == "clock_loss" ||
        name == "missing_edge" ||
        name == "gap_96ns" ||
        name == "phase_sweep" ||
        name == "soak" ||
        name == "usb_reset" ||
        name == "core_reset")
      return 2;
    if (name == "frame_rate" ||
        name.len() > 10 && name.substr(0, 9) == "link_flow_" ||
        name == "link_idle_flush" ||
        name == "clock_loss_mid_pass" ||
        name == "frame_rate_traced")
      return 3;
    if (trace_test_known(name))
      return 4;
    if (spi_test_known(name))
      return 5;
    if (realign_test(name))
      return 6;
    if (late_slip_test(name))
      return 7;
    if (clock_stop_test_known(name))
      return 8;
    if (drift_test_known(name))
      return 9;
    if (trace_limits_test_known(name))
      return 10;
    if (restart_test_known(name))
      return 11;
    if (fourstate_test_known(name))
      return 12;
    if (aperture_test_known(name))
      return 13;
    if (stream_test_known(name))
      return 14;
    if (trigger_test_known(name))
      return 15;
    return 0;
  endfunction

  initial forever begin : test_group_1
    string name;
    wait (dispatch_group == 1);
    name = dispatch_name;
    fork
      begin
        if (name == "link_sync_id") test_link_sync_id();
        else if (name == "register_map") test_register_map();
        else if (name == "program_case") test_program_case();
        else if (name == "single_frames") test_single_frames();
        else if (name == "history_sample_zero") test_history_sample_zero();
        else if (name == "decimation") test_decimation();
        else if (name == "back_pressure") test_back_pressure(800 * US);
        else if (name == "back_pressure_20ms") test_back_pressure(20000 * US);
        else if (name == "register_latency") test_register_latency(42, 40);
        else if (name == "register_latency_full") test_register_latency(42, 60);
        else if (name == "table_write_busy") test_table_write_busy();
        else if (name == "smaller_next_frame") test_smaller_next_frame();
      end
      wait (test_abort);
    join_any
    disable fork;
    dispatch_group = 0;
  end

  initial forever begin : test_group_2
    string name;
    wait (dispatch_group == 2);
    name = dispatch_name;
    fork
      begin
        if (name == "ref_reset") test_ref_reset();
        else if (name == "cap_reset") test_cap_reset(0);
        else if (name == "clock_loss") test_clock_loss(1);
        else if (name == "missing_edge") test_short_gap(2, 1);
        else if (name == "gap_96ns") test_short_gap(3, 0);
        else if (name == "phase_sweep") test_phase_sweep(6);
        else if (name == "soak") test_soak(soak_frames);
        else if (name == "usb_reset") test_usb_reset();
        else if (name == "core_reset") test_core_reset();
      end
      wait (test_abort);
    join_any
    disable fork;
    dispatch_group = 0;
  end

  initial forever begin : test_group_3
    string name;
    wait (dispatch_group == 3);
    name = dispatch_name;
    fork
      begin
        if (name == "frame_rate") test_frame_rate(6);
        else if (name.len() > 10 && name.substr(0, 9) == "link_flow_") test_link_flow(flow_code(name.substr(10, name.len() - 1)));
        else if (name == "link_idle_flush") test_link_idle_flush();
        else if (name == "clock_loss_mid_pass") test_clock_loss_mid_pass(1);
        else if (name == "frame_rate_traced") test_frame_rate_traced(4);
      end
      wait (test_abort);
    join_any
    disable fork;
    dispatch_group = 0;
  end

  initial forever begin : test_group_4
    string name;
    wait (dispatch_group == 4);
    name = dispatch_name;
    fork
      begin
        if (trace_test_known(name)) run_trace_test(name);
      end
      wait (test_abort);
    join_any
    disable fork;
    dispatch_group = 0;
  end

  initial forever begin : test_group_5
    string name;
    wait (dispatch_group == 5);
    name = dispatch_name;
    fork
      begin
        if (spi_test_known(name)) run_spi_test(name);
      end
      wait (test_abort);
    join_any
    disable fork;
    dispatch_group = 0;
  end

  initial forever begin : test_group_6
    string name;
    wait (dispatch_group == 6);
    name = dispatch_name;
    fork
      begin
        if (realign_test(name)) run_realign_test(name);
      end
      wait (test_abort);
    join_any
    disable fork;
    dispatch_group = 0;
  end

  initial forever begin : test_group_7
    string name;
    wait (dispatch_group == 7);
    name = dispatch_name;
    fork
      begin
        if (late_slip_test(name)) run_late_slip_test(name);
      end
      wait (test_abort);
    join_any
    disable fork;
    dispatch_group = 0;
  end

  initial forever begin : test_group_8
    string name;
    wait (dispatch_group == 8);
    name = dispatch_name;
    fork
      begin
        if (clock_stop_test_known(name)) run_clock_stop_test(name);
      end
      wait (test_abort);
    join_any
    disable fork;
    dispatch_group = 0;
  end

  // A test that reaches its limit is stopped and fails by name, and the board is reset and set
  // up again, so that the next test starts as it would after link_sync_id and program_case.
  task automatic run_test(input string name);
    longint limit;
    longint started;
    bit     reached;
    current_test = name;
    plan_started = 1;
    started = $time;
    $display("---- %s at %0d ns", name, $time / NS);
    limit = test_limit(name);
    reached = 0;
    if (test_group(name) == 0) error("unknown test");
    else if (limit <= 0) error("no limit of simulated time for this test");
    else begin
      dispatch_name = name;
      dispatch_group = test_group(name);
      run_within_limit(name, limit, reached);
    end
    if (limit > 0 && !reached)
      note($sformatf("%s took %s ms of its limit of %s ms", name, milliseconds($time - started), milliseconds(limit)));
    if (name != "link_sync_id" && !reached) tests_since_reset++;
    if (reached) begin
      $display("FAIL %s: reached its limit of %s ms%s", name, milliseconds(limit),
               test_errors == 0 ? "" : $sformatf(" (%0d errors before it)", test_errors));
      tests_failed++;
      test_errors = 0;
      current_test = {"recovery after ", name};
      recover_after_limit();
      if (test_errors != 0) begin
        $display("FAIL recovery after %s (%0d errors)", name, test_errors);
        tests_failed++;
      end
      test_errors = 0;
      current_test = "between tests";
      $fflush();
      return;
    end
    // a link that a test left broken is recovered for the next test
    if (rx_mode != RX_NORMAL || link_suspect) begin
      bit ok;
      if (rx_mode != RX_NORMAL) error("link not in normal state at the end of the test");
      txe_hold = 0;
      bridge_flow_default();
      run_template = 0;
      link_sync(ok);
      link_suspect = 0;
    end
    if (test_errors == 0) begin
      $display("PASS %s", name);
      tests_passed++;
    end else begin
      $display("FAIL %s (%0d errors)", name, test_errors);
      tests_failed++;
    end
    test_errors = 0;
    current_test = "between tests";
    $fflush();
  endtask
