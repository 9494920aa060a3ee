  // FRAME EXPECTATIONS
  localparam int FX_SLOTS = 64;
  localparam int ANY = 2;

  int       fx_head = 0;
  int       fx_tail = 0;
  int       fx_lines [0:FX_SLOTS-1];
  int       fx_depths [0:FX_SLOTS-1];
  int       fx_decimation [0:FX_SLOTS-1];
  int       fx_data_mask [0:FX_SLOTS-1];
  bit [15:0] fx_masked_ok [0:FX_SLOTS-1];        // allowed values of the masked field
  bit [15:0] fx_lost_ok [0:FX_SLOTS-1];          // allowed values of the lost field
  bit       fx_union [0:FX_SLOTS-1];             // masked | lost must equal the data mask
  int       fx_flagged [0:FX_SLOTS-1];           // 0, 1 or ANY
  int       fx_restart [0:FX_SLOTS-1];           // first line: 0, 1 or ANY
  int       fx_image [0:FX_SLOTS-1];             // image of the expected data

  // RUN-mode template, used when a frame begins with nothing queued
  bit       run_template = 0;
  int       template_lines;
  int       template_decimation;
  int       template_mask;
  int       template_image = 0;

  // Frames numbered from image_switch_number on take image_switch_to in place of
  // their queued image, for a change written while RUN frames stream.
  longint   image_switch_number = -1;
  int       image_switch_to = 0;

  // Frame being received
  bit          frame_open = 0;
  int          frame_slot = 0;
  logic [31:0] frame_number = 0;
  int          frame_next_line = 0;
  longint      expected_number = -1;
  longint      first_number = -1;
  int          frames_done = 0;
  int          frames_closed = 0;
  int          lines_checked = 0;
  int          word_mismatches = 0;
  longint      frame_done_time [0:255];
  longint      frame_done_number [0:255];
  bit          resume_after_break = 0;
  bit [3:0]    last_masked = 0;
  bit [3:0]    last_lost = 0;
  bit          last_flagged = 0;

  // CORE RESET FROM THE HOST
  // The response to the DOMAIN_RESET write follows at most the packet that
  // was being sent when the reset landed, so the cut packet is the last line
  // packet before that response. Every packet until then is checked as one
  // that may end in padding, and only the last may carry it.
  int       cut_command = -1;                  // the write, or -1 when no reset is watched
  int       cut_packets = 0;                   // line packets before its response
  int       cut_line = -1;                     // line of the last of them
  int       cut_zero_bytes = 0;                // its padding, from the first zero word where the model has data
  int       cut_fixed_bytes = 0;               // its payload bytes that left before the FPGA had the reset
  bit       cut_padded = 0;                    // some of them stand where the model has data
  int       cut_late_lines = 0;                // line packets after the response

  function automatic void watch_core_reset(input int command);
    cut_command = command;
    cut_packets = 0;
    cut_line = -1;
    cut_zero_bytes = 0;
    cut_padded = 0;
    cut_late_lines = 0;
  endfunction

  function automatic void end_core_reset_watch;
    cut_command = -1;
  endfunction

  // Payload bytes of the current packet that left before the FPGA had the
  // whole reset command, which no reset can have replaced.
  function automatic int bytes_before_reset(input int payload_bytes);
    int     slot;
    longint sent;
    slot = cut_command % CMD_SLOTS;
    if (cmd_consumed_time[slot] < 0) return payload_bytes;
    sent = cmd_consumed_bytes[slot] - packet_start_bytes - 12;
    if (sent < 0) return 0;
    if (sent > payload_bytes) return payload_bytes;
    return int'(sent);
  endfunction

  function automatic int push_frame(input int frame_lines, input int frame_decimation, input int data_mask,
                                    input bit [15:0] masked_ok, input bit [15:0] lost_ok, input bit union_required,
                                    input int flagged, input int restart);
    int slot;
    slot = fx_tail % FX_SLOTS;
    fx_lines[slot] = frame_lines;
    fx_depths[slot] = depths;
    fx_decimation[slot] = frame_decimation;
    fx_data_mask[slot] = data_mask;
    fx_masked_ok[slot] = masked_ok;
    fx_lost_ok[slot] = lost_ok;
    fx_union[slot] = union_required;
    fx_flagged[slot] = flagged;
    fx_restart[slot] = restart;
    fx_image[slot] = programmed_image;
    fx_tail = fx_tail + 1;
    return slot;
  endfunction

  function automatic bit [15:0] only(input int value);
    return 16'h1 << value;
  endfunction

  function automatic void open_frame(input logic [31:0] number);
    if (fx_head == fx_tail) begin
      if (run_template) begin
        int slot;
        slot = push_frame(template_lines, template_decimation, template_mask, only(template_mask), only(0), 0, 0, 0);
        fx_image[slot] = template_image;
      end else begin
        error($sformatf("line packet of frame %0d with no frame expected", number));
        return;
      end
    end
    frame_slot = fx_head % FX_SLOTS;
    fx_head = fx_head + 1;
    frame_open = 1;
    frame_number = number;
    frame_next_line = 0;
    if (image_switch_number >= 0 && longint'(number) >= image_switch_number) fx_image[frame_slot] = image_switch_to;
    if (expected_number >= 0 && number != expected_number[31:0])
      error($sformatf("frame number %0d, expected %0d", number, expected_number));
    if (first_number < 0) first_number = number;
  endfunction

  // A frame that a reset cut short is closed by the test that caused it.
  function automatic void close_open_frame;
    if (frame_open) begin
      frame_open = 0;
      frames_closed = frames_closed + 1;
      expected_number = frame_number + 1;
    end
  endfunction

  function automatic void check_line(input logic [31:0] word_a, input logic [31:0] word_b, input int length);
    int       line;
    int       frame_decimation;
    bit [3:0] masked;
    bit [3:0] lost;
    bit       restart;
    bit       last;
    bit       flagged;
    int       words;
    int       mask;
    int       mismatches;
    logic [31:0] expected;
    bit       first_line;

    line = word_b[5:0];
    frame_decimation = word_b[7:6];
    masked = word_b[11:8];
    lost = word_b[15:12];
    restart = word_b[16];
    last = word_b[17];
    flagged = word_b[18];
    lines_checked = lines_checked + 1;
    if (word_b[31:19] != 0) error($sformatf("line packet WORD_B %08h has bits above 18 set", word_b));

    if (frame_open && word_a != frame_number) begin
      error($sformatf("frame %0d ended after line %0d of %0d, frame %0d began",
                      frame_number, frame_next_line, fx_lines[frame_slot], word_a));
      close_open_frame();
    end
    first_line = !frame_open;
    if (!frame_open) begin
      open_frame(word_a);
      if (!frame_open) return;
    end

    // line order and flags
    if (resume_after_break) begin
      if (line < frame_next_line) error($sformatf("line %0d after a break, expected %0d or later", line, frame_next_line));
      if (!restart) error($sformatf("first line packet after a break (line %0d) lacks RESTART", line));
      resume_after_break = 0;
    end else begin
      if (line != frame_next_line)
        error($sformatf("frame %0d: line %0d, expected %0d", word_a, line, frame_next_line));
      if (first_line && fx_restart[frame_slot] != ANY && restart != fx_restart[frame_slot])
        error($sformatf("frame %0d line %0d: RESTART %0d, expected %0d", word_a, line, restart, fx_restart[frame_slot]));
      if (!first_line && restart) error($sformatf("frame %0d line %0d: RESTART inside a frame", word_a, line));
    end
    if (frame_decimation != fx_decimation[frame_slot])
      error($sformatf("frame %0d line %0d: decimation %0d, expected %0d", word_a, line, frame_decimation,
                      fx_decimation[frame_slot]));
    if (!fx_masked_ok[frame_slot][masked])
      error($sformatf("frame %0d line %0d: masked %b, allowed %b", word_a, line, masked, fx_masked_ok[frame_slot]));
    if (!fx_lost_ok[frame_slot][lost])
      error($sformatf("frame %0d line %0d: lost %b, allowed %b", word_a, line, lost, fx_lost_ok[frame_slot]));
    if (fx_union[frame_slot] && (masked | lost) != fx_data_mask[frame_slot])
      error($sformatf("frame %0d line %0d: masked %b and lost %b do not name front ends %b",
                      word_a, line, masked, lost, fx_data_mask[frame_slot][3:0]));
    if (fx_flagged[frame_slot] != ANY && flagged != fx_flagged[frame_slot])
      error($sformatf("frame %0d line %0d: FLAGGED %0d, expected %0d", word_a, line, flagged, fx_flagged[frame_slot]));
    if (last != (line == fx_lines[frame_slot] - 1))
      error($sformatf("frame %0d line %0d: last-line flag %0d with %0d lines", word_a, line, last, fx_lines[frame_slot]));
    if (!first_line && (masked != last_masked || lost != last_lost || flagged != last_flagged))
      error($sformatf("frame %0d line %0d: header flags changed within the frame", word_a, line));
    last_masked = masked;
    last_lost = lost;
    last_flagged = flagged;

    if (cut_command >= 0 && cmd_done[cut_command % CMD_SLOTS]) begin
      cut_late_lines = cut_late_lines + 1;
      error($sformatf("frame %0d line %0d after the response to the core reset", word_a, line));
    end

    // payload
    words = fx_depths[frame_slot] >> fx_decimation[frame_slot];
    if (length != 4 * words) begin
      error($sformatf("frame %0d line %0d: length %0d, expected %0d", word_a, line, length, 4 * words));
    end else if (line >= fx_lines[frame_slot]) begin
      error($sformatf("frame %0d: line %0d beyond %0d lines", word_a, line, fx_lines[frame_slot]));
    end else begin
      mask = fx_data_mask[frame_slot];
      if (mask < 0) begin
        // a frame the model cannot give, checked by its header only
      end else if (!iq_available(fx_image[frame_slot], mask, fx_decimation[frame_slot])) begin
        error($sformatf("no expected IQ for front-end mask %b at decimation %0d in image %0d", mask[3:0],
                        fx_decimation[frame_slot], fx_image[frame_slot]));
      end else if (cut_command >= 0 && !cmd_done[cut_command % CMD_SLOTS]) begin
        // A word whose first byte has gone out goes out whole. Every word is the model's or zero, and every
        // word after the first zero word where the model has data is zero.
        int first_pad;
        int fixed_words;
        int faults;
        if (cut_packets > 0 && cut_padded)
          error($sformatf("frame %0d line %0d follows the padded line %0d before the reset's response",
                          word_a, line, cut_line));
        first_pad = words;
        fixed_words = (bytes_before_reset(4 * words) + 3) / 4;
        faults = 0;
        for (int k = 0; k < words; k++) begin
          expected = expected_iq(fx_image[frame_slot], mask, line, k, fx_decimation[frame_slot]);
          if (k > first_pad && packet_words[k] !== 32'h0) begin
            faults++;
            if (faults <= 3)
              error($sformatf("frame %0d line %0d word %0d is %08h after the padding began at word %0d", word_a,
                              line, k, packet_words[k], first_pad));
          end else if (k < first_pad && packet_words[k] !== expected) begin
            if (packet_words[k] !== 32'h0) begin
              faults++;
              if (faults <= 3)
                error($sformatf("frame %0d line %0d word %0d is %08h, neither %08h nor padding", word_a, line, k,
                                packet_words[k], expected));
            end else begin
              first_pad = k;
              if (k < fixed_words)
                error($sformatf("frame %0d line %0d word %0d is zero although its first byte left before the reset",
                                word_a, line, k));
            end
          end
        end
        if (faults > 3)
          error($sformatf("frame %0d line %0d: %0d words neither data nor padding", word_a, line, faults));
        cut_packets = cut_packets + 1;
        cut_line = line;
        cut_zero_bytes = first_pad < words ? 4 * (words - first_pad) : 0;
        cut_padded = first_pad < words;
        cut_fixed_bytes = bytes_before_reset(4 * words);
      end else begin
        mismatches = 0;
        for (int k = 0; k < words; k++) begin
          expected = expected_iq(fx_image[frame_slot], mask, line, k, fx_decimation[frame_slot]);
          if (packet_words[k] !== expected) begin
            mismatches = mismatches + 1;
            if (mismatches <= 3)
              error($sformatf("frame %0d line %0d word %0d: %08h, expected %08h (mask %b, image %0d)", word_a, line, k,
                              packet_words[k], expected, mask[3:0], fx_image[frame_slot]));
          end
        end
        word_mismatches = word_mismatches + mismatches;
        if (mismatches > 3)
          error($sformatf("frame %0d line %0d: %0d of %0d words differ", word_a, line, mismatches, words));
      end
    end

    frame_next_line = line + 1;
    if (line >= fx_lines[frame_slot] - 1) begin
      frame_open = 0;
      frame_done_time[frames_done % 256] = $time;
      frame_done_number[frames_done % 256] = word_a;
      frames_done = frames_done + 1;
      expected_number = word_a + 1;
    end
  endfunction
