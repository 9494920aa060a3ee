`timescale 1ns / 1ps

module tb_trace;

  // CLOCK AND RESET
  reg clock = 1'b0;
  reg reset = 1'b1;

  always #10 clock = ~clock;

  // REGISTER BUS
  reg         reg_request    = 1'b0;
  reg         reg_write      = 1'b0;
  reg  [15:0] reg_address    = 16'd0;
  reg  [31:0] reg_write_data = 32'd0;
  wire        reg_response;
  wire [7:0]  reg_status;
  wire [31:0] reg_read_data;

  // PROBE INPUTS
  reg  [3:0]       capture_valid = 4'd0;
  reg  [4*54-1:0]  capture_entry = {4*54{1'b0}};
  reg              delay_valid = 1'b0;
  reg  [5:0]       delay_line = 6'd0;
  reg  [8:0]       delay_depth = 9'd0;
  reg  [32*16-1:0] delay_sum = {32*16{1'b0}};
  reg              delay_transmit_high = 1'b0;
  reg  [32*10-1:0] delay_address_even = {32*10{1'b0}};
  reg  [32*10-1:0] delay_address_odd = {32*10{1'b0}};
  reg  [31:0]      delay_inside = 32'd0;
  reg              sum_valid = 1'b0;
  reg  [25:0]      sum_value = 26'd0;
  reg  [19:0]      sum_fields = 20'd0;
  reg              update_valid = 1'b0;
  reg  [23:0]      update_term = 24'd0;
  reg  [19:0]      update_fields = 20'd0;
  reg              result_valid = 1'b0;
  reg  [23:0]      result_sum = 24'd0;
  reg  [17:0]      result_store = 18'd0;
  reg  [19:0]      result_fields = 20'd0;
  reg              iq_line_start = 1'b0;
  reg              iq_valid = 1'b0;
  reg  [31:0]      iq_word = 32'd0;
  reg  [5:0]       iq_line = 6'd0;
  reg  [31:0]      iq_frame = 32'd0;
  reg  [31:0]      current_frame = 32'd0;
  reg  [2:0]       current_angle = 3'd0;
  reg  [5:0]       sequencer_events = 6'd0;   // first pixel, frame done, pass start, aborted, done, request
  reg  [3:0]       event_clock_lost = 4'd0;
  reg  [3:0]       event_check_error = 4'd0;
  reg  [3:0]       event_offset_changed = 4'd0;
  reg              event_ref_reset = 1'b0;
  wire [2:0]       capture_channel;

  // STREAM
  reg  [10:0] stream_free  = 11'd0;
  reg         stream_ready = 1'b1;
  reg         dump_delivered = 1'b0;
  wire        stream_write;
  wire [35:0] stream_word;
  wire [10:0] line_free, trace_free;
  wire        line_ready, trace_ready;
  wire        trace_write;
  wire [35:0] trace_word;
  wire        trace_pending, trace_open;
  reg         line_write = 1'b0;
  reg  [35:0] line_word = 36'd0;
  wire        line_pending;
  reg         line_open = 1'b0;

  trace_capture unit (
    .clock                 (clock),
    .reset                 (reset),
    .reg_request           (reg_request),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_response          (reg_response),
    .reg_status            (reg_status),
    .reg_read_data         (reg_read_data),
    .capture_channel       (capture_channel),
    .capture_valid         (capture_valid),
    .capture_entry         (capture_entry),
    .delay_valid           (delay_valid),
    .delay_line            (delay_line),
    .delay_depth           (delay_depth),
    .delay_sum             (delay_sum),
    .delay_transmit_high   (delay_transmit_high),
    .delay_address_even    (delay_address_even),
    .delay_address_odd     (delay_address_odd),
    .delay_inside          (delay_inside),
    .sum_valid             (sum_valid),
    .sum_value             (sum_value),
    .sum_fields            (sum_fields),
    .update_valid          (update_valid),
    .update_term           (update_term),
    .update_fields         (update_fields),
    .result_valid          (result_valid),
    .result_sum            (result_sum),
    .result_store          (result_store),
    .result_fields         (result_fields),
    .iq_line_start         (iq_line_start),
    .iq_valid              (iq_valid),
    .iq_word               (iq_word),
    .iq_line               (iq_line),
    .iq_frame              (iq_frame),
    .current_frame         (current_frame),
    .current_angle         (current_angle),
    .event_capture_request (sequencer_events[0]),
    .event_capture_done    (sequencer_events[1]),
    .event_capture_aborted (sequencer_events[2]),
    .event_pass_start      (sequencer_events[3]),
    .event_frame_done      (sequencer_events[4]),
    .event_first_pixel     (sequencer_events[5]),
    .event_clock_lost      (event_clock_lost),
    .event_check_error     (event_check_error),
    .event_offset_changed  (event_offset_changed),
    .event_ref_reset       (event_ref_reset),
    .stream_free           (trace_free),
    .stream_ready          (trace_ready),
    .stream_write          (trace_write),
    .stream_word           (trace_word),
    .packet_pending        (trace_pending),
    .packet_open           (trace_open),
    .dump_delivered        (dump_delivered)
  );

  stream_arbiter arbiter (
    .clock         (clock),
    .reset         (reset),
    .stream_free   (stream_free),
    .stream_ready  (stream_ready),
    .stream_write  (stream_write),
    .stream_word   (stream_word),
    .line_pending  (line_pending),
    .line_open     (line_open),
    .line_write    (line_write),
    .line_word     (line_word),
    .line_free     (line_free),
    .line_ready    (line_ready),
    .trace_pending (trace_pending),
    .trace_open    (trace_open),
    .trace_write   (trace_write),
    .trace_word    (trace_word),
    .trace_free    (trace_free),
    .trace_ready   (trace_ready)
  );

  // RESULTS
  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [8*96-1:0] name);
    if (condition)
      passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL %0t ns: %0s", $time, name);
    end
  endtask

  // STREAM FIFO MODEL
  // Like the host link: stream_free is registered from the count, so a word shows in it two
  // cycles after it is written. The host takes a word every READ_EVERY cycles.
  localparam WORDS_MAX = 200000;
  reg  [35:0] words [0:WORDS_MAX-1];
  integer     word_count = 0;
  integer     fifo_used  = 0;
  integer     read_every = 2;
  integer     read_phase = 0;
  integer     overflows  = 0;
  reg         sink_hold  = 1'b0;

  always @(posedge clock) begin
    stream_free <= 11'd1024 - fifo_used;
    if (stream_write) begin
      if (fifo_used >= 1024)
        overflows = overflows + 1;
      if (word_count < WORDS_MAX)
        words[word_count] = stream_word;
      word_count = word_count + 1;
      fifo_used  = fifo_used + 1;
    end
    read_phase = read_phase + 1;
    if (read_phase >= read_every) begin
      read_phase = 0;
      if (fifo_used > 0 && !sink_hold)
        fifo_used = fifo_used - 1;
    end
  end

  // DUMP DELIVERY
  // The host link reports the last byte of a dump sent to the bridge. Here the last word of a
  // dump written while stream_ready is high stands for it.
  reg         sink_trace = 1'b0;
  reg         sink_last  = 1'b0;
  integer     sink_left  = 0;

  always @(posedge clock) begin
    dump_delivered <= 1'b0;
    if (stream_write && stream_ready)
      case (stream_word[35:32])
        4'd1: begin
          sink_trace = stream_word[7:0] == 8'd3;
          sink_left  = stream_word[23:8] / 4;
        end
        4'd2: sink_last = stream_word[31];
        4'd3: if (sink_trace && sink_last && sink_left == 0) dump_delivered <= 1'b1;
        default: begin
          sink_left = sink_left - 1;
          if (sink_trace && sink_last && sink_left == 0) dump_delivered <= 1'b1;
        end
      endcase
  end

  // LINE PACKET SOURCE
  // Sends packets of three header words and LINE_PAYLOAD payload words under the same rules as
  // the readout: whole packet counted in stream_free, open through its last word, three cycles
  // between packets.
  localparam LINE_PAYLOAD = 16;
  localparam [15:0] LINE_BYTES = 4 * LINE_PAYLOAD;
  integer line_packets_left = 0;
  integer line_position = 0;
  integer line_settle = 0;
  integer line_sent = 0;
  integer line_free_mismatch = 0;
  reg     line_check_free = 1'b0;

  assign line_pending = line_packets_left > 0 && !line_open;

  always @(posedge clock) begin
    line_write <= 1'b0;
    if (line_settle > 0)
      line_settle = line_settle - 1;
    if (line_check_free && line_free !== stream_free)
      line_free_mismatch = line_free_mismatch + 1;
    if (line_open) begin
      line_write <= 1'b1;
      if (line_position == 1)
        line_word <= {4'd2, line_sent[31:0]};
      else if (line_position == 2)
        line_word <= {4'd3, 32'd0};
      else
        line_word <= {4'd0, 16'h1111, line_position[15:0]};
      line_position = line_position + 1;
      if (line_position == LINE_PAYLOAD + 3) begin
        line_open         <= 1'b0;
        line_settle        = 3;
        line_packets_left  = line_packets_left - 1;
        line_sent          = line_sent + 1;
      end
    end else if (line_pending && line_settle == 0 && line_ready
                 && line_free >= LINE_PAYLOAD + 3) begin
      line_write   <= 1'b1;
      line_word    <= {4'd1, 8'd0, LINE_BYTES, 8'd2};
      line_open    <= 1'b1;
      line_position = 1;
    end
  end

  // REGISTER ACCESS
  reg  [7:0]  response_status;
  reg  [31:0] response_data;
  integer     responses_missing = 0;

  task access(input write, input [15:0] address, input [31:0] data);
    integer cycles;
    begin
      @(posedge clock);
      #1;
      reg_request    = 1'b1;
      reg_write      = write;
      reg_address    = address;
      reg_write_data = data;
      @(posedge clock);
      #1;
      reg_request = 1'b0;
      cycles = 0;
      while (!reg_response && cycles < 64) begin
        @(posedge clock);
        #1;
        cycles = cycles + 1;
      end
      if (!reg_response) begin
        responses_missing = responses_missing + 1;
        response_status   = 8'hFF;
        response_data     = 32'hDEAD_DEAD;
      end else begin
        response_status = reg_status;
        response_data   = reg_read_data;
      end
    end
  endtask

  task write_expect(input [15:0] address, input [31:0] data, input [7:0] status, input [8*96-1:0] name);
    begin
      access(1'b1, address, data);
      if (response_status != status || response_data != data)
        $display("     write %h: status %0d data %h, expected status %0d", address, response_status,
                 response_data, status);
      check(response_status == status && response_data == data, name);
    end
  endtask

  task read_expect(input [15:0] address, input [31:0] mask, input [31:0] data, input [8*96-1:0] name);
    begin
      access(1'b0, address, 32'd0);
      if (response_status != 8'd0 || (response_data & mask) != data)
        $display("     read %h: status %0d data %h, expected %h", address, response_status,
                 response_data, data);
      check(response_status == 8'd0 && (response_data & mask) == data, name);
    end
  endtask

  task write_ok(input [15:0] address, input [31:0] data);
    write_expect(address, data, 8'd0, "setting written");
  endtask

  localparam [15:0] TRACE_CONTROL    = 16'h0060;
  localparam [15:0] TRACE_STATUS     = 16'h0061;
  localparam [15:0] TRACE_PROBE      = 16'h0062;
  localparam [15:0] TRACE_TRIGGER    = 16'h0063;
  localparam [15:0] TRACE_FRAME      = 16'h0064;
  localparam [15:0] TRACE_POSITION   = 16'h0065;
  localparam [15:0] TRACE_VALUE      = 16'h0066;
  localparam [15:0] TRACE_VALUE_MASK = 16'h0067;
  localparam [15:0] TRACE_POST       = 16'h0068;
  localparam [15:0] TRACE_TRIGGER_AT = 16'h0069;

  localparam [31:0] ARM = 32'd1, STOP = 32'd2, FORCE = 32'd4, DUMP = 32'd8;
  localparam [2:0] IDLE = 3'd0, ARMED = 3'd1, TRIGGERED = 3'd2, DONE = 3'd3, DUMPING = 3'd4;

  task wait_cycles(input integer count);
    repeat (count) @(posedge clock);
  endtask

  // SYNTHETIC CHANNEL SUMS
  // Entry i carries S = i, depth i mod 512, line (i / 512) mod 64, angle i mod 8, the frame
  // number i / 50 and the current angle (i / 30) mod 8.
  function [53:0] sum_entry(input integer index);
    reg [25:0] value;
    begin
      value     = index;
      sum_entry = {2'd0, 1'b0, 1'b0, index[2:0], index[14:9], index[8:0], {6{value[25]}}, value};
    end
  endfunction

  task drive_sums(input integer first, input integer count, input integer check_event_at);
    integer index;
    begin
      @(posedge clock);
      #1;
      for (index = first; index < first + count; index = index + 1) begin
        sum_valid     = 1'b1;
        sum_value     = index;
        sum_fields    = {1'b0, 1'b0, index[2:0], index[14:9], index[8:0]};
        current_frame = index / 50;
        current_angle = (index / 30) % 8;
        event_check_error = index == check_event_at ? 4'b0100 : 4'b0000;
        @(posedge clock);
        #1;
      end
      sum_valid         = 1'b0;
      event_check_error = 4'd0;
    end
  endtask

  // DUMP AND PARSE
  // Every packet in the stream is checked for its shape, and the entries of the trace packets
  // are gathered in dump order.
  reg  [53:0] dumped [0:8191];
  integer     dumped_count;
  integer     trace_packets;
  integer     line_packets;
  integer     shape_errors;
  integer     field_errors;
  integer     last_seen;
  integer     last_packet;
  integer     dumps_expected = 0;
  integer     longest_trace_run;
  reg  [31:0] first_word_b;
  reg  [31:0] first_word_a;

  task parse(input integer from, input integer to, input [2:0] point, input [4:0] column);
    integer position, length, payload, entry_index, run;
    reg [35:0] header, word_a, word_b, low, high;
    begin
      dumped_count = 0; trace_packets = 0; line_packets = 0; shape_errors = 0; field_errors = 0;
      last_seen = 0; longest_trace_run = 0; run = 0;
      position = from;
      while (position < to) begin
        header = words[position];
        if (header[35:32] != 4'd1 || position + 3 > to) begin
          shape_errors = shape_errors + 1;
          position = to;
        end else begin
          length = header[23:8];
          word_a = words[position + 1];
          word_b = words[position + 2];
          if (word_a[35:32] != 4'd2 || word_b[35:32] != 4'd3 || length % 4 != 0
              || position + 3 + length / 4 > to)
            shape_errors = shape_errors + 1;
          for (payload = 0; payload < length / 4 && position + 3 + payload < to; payload = payload + 1)
            if (words[position + 3 + payload][35:32] != 4'd0)
              shape_errors = shape_errors + 1;
          if (header[7:0] == 8'd3) begin
            if (trace_packets == 0) begin
              first_word_a = word_a[31:0];
              first_word_b = word_b[31:0];
            end
            trace_packets = trace_packets + 1;
            run = run + 1;
            if (run > longest_trace_run)
              longest_trace_run = run;
            if (length > 2048 || length % 8 != 0 || word_a[15:0] != dumped_count
                || word_a[18:16] != point || word_a[28:24] != column || word_a[30:29] != 2'd0
                || word_a[23:19] != 5'd0 || word_b[31:0] != first_word_b)
              field_errors = field_errors + 1;
            for (entry_index = 0; entry_index < length / 8; entry_index = entry_index + 1) begin
              low  = words[position + 3 + 2 * entry_index];
              high = words[position + 4 + 2 * entry_index];
              if (high[31:22] != 10'd0)
                field_errors = field_errors + 1;
              dumped[dumped_count] = {high[21:0], low[31:0]};
              dumped_count = dumped_count + 1;
            end
            if (word_a[31]) begin
              last_seen = last_seen + 1;
              last_packet = trace_packets;
            end
          end else begin
            line_packets = line_packets + 1;
            run = 0;
          end
          position = position + 3 + length / 4;
        end
      end
    end
  endtask

  task dump_and_parse(input [2:0] point, input [4:0] column);
    integer from, waited;
    begin
      from = word_count;
      write_expect(TRACE_CONTROL, DUMP, 8'd0, "DUMP accepted in DONE");
      waited = 0;
      access(1'b0, TRACE_STATUS, 32'd0);
      while (response_data[2:0] == DUMPING && waited < 100000) begin
        wait_cycles(50);
        waited = waited + 50;
        access(1'b0, TRACE_STATUS, 32'd0);
      end
      check(response_data[2:0] == DONE, "dump returns to DONE");
      wait_cycles(10);
      parse(from, word_count, point, column);
      if (shape_errors != 0)
        for (waited = from; waited < from + 60 && waited < word_count; waited = waited + 1)
          $display("     word %0d: %h", waited - from, words[waited]);
      check(shape_errors == 0, "dump packets well formed");
      check(field_errors == 0, "dump header fields");
      check(last_seen == 1 && last_packet == trace_packets, "exactly one last packet, at the end");
      check(first_word_b[31:16] == dumps_expected, "WORD_B counts the dumps sent");
      dumps_expected = dumps_expected + 1;
    end
  endtask

  // Checks a dump of the channel sums against the entries first .. first + count - 1.
  task expect_sums(input integer first, input integer count, input [8*96-1:0] name);
    integer index, errors;
    begin
      errors = 0;
      for (index = 0; index < count && index < dumped_count; index = index + 1)
        if (dumped[index] !== sum_entry(first + index)) begin
          if (errors < 3)
            $display("     entry %0d: %h, expected %h", index, dumped[index], sum_entry(first + index));
          errors = errors + 1;
        end
      if (dumped_count != count)
        $display("     %0d entries dumped, expected %0d", dumped_count, count);
      check(errors == 0 && dumped_count == count, name);
    end
  endtask

  // One trigger run on the channel sums: arm, send count entries, and check what was kept. A
  // trigger entry at or beyond count means that the trigger must not fire.
  task trigger_run(input [31:0] trigger, input integer post, input integer count,
                   input integer trigger_entry, input [8*96-1:0] name);
    integer kept, written, oldest;
    reg     fires, complete;
    reg [2:0] state;
    begin
      write_ok(TRACE_PROBE, 32'h0000_0302);
      write_ok(TRACE_TRIGGER, trigger);
      write_ok(TRACE_POST, post);
      write_expect(TRACE_CONTROL, ARM, 8'd0, "ARM accepted");
      read_expect(TRACE_STATUS, 32'h1FFF_001F, {16'd0, 16'd1}, "ARMED, empty");
      drive_sums(0, count, 200);
      wait_cycles(8);
      fires    = trigger_entry < count;
      complete = fires && trigger_entry + post + 1 <= count;
      written  = complete ? trigger_entry + post + 1 : count;
      kept     = written > 4096 ? 4096 : written;
      oldest   = written - kept;
      state    = complete ? DONE : fires ? TRIGGERED : ARMED;
      read_expect(TRACE_STATUS, 32'h1FFF_001F, {3'd0, kept[12:0], 11'd0, written > 4096, fires, state}, name);
      if (!complete) begin
        write_expect(TRACE_CONTROL, STOP, 8'd0, "STOP accepted");
        read_expect(TRACE_STATUS, 32'h7, DONE, "STOP ends the recording");
      end
      if (fires)
        read_expect(TRACE_TRIGGER_AT, 32'hFFFF_FFFF, trigger_entry - oldest, "trigger index");
      dump_and_parse(3'd2, 5'd3);
      if (fires)
        check(first_word_b[12:0] == trigger_entry - oldest && first_word_b[13], "WORD_B trigger index and seen");
      else
        check(!first_word_b[13], "WORD_B: no trigger seen");
      expect_sums(oldest, kept, "dumped entries");
      check(trace_packets == (kept + 255) / 256 + (kept == 0), "packets of 256 entries");
    end
  endtask

  // TESTS
  task test_registers;
    begin
      read_expect(TRACE_CONTROL, 32'hFFFF_FFFF, 32'd0, "TRACE_CONTROL reads 0");
      read_expect(TRACE_STATUS, 32'hFFFF_FFFF, 32'd0, "TRACE_STATUS after reset");
      read_expect(TRACE_POST, 32'hFFFF_FFFF, 32'd2048, "TRACE_POST default");
      read_expect(TRACE_PROBE, 32'hFFFF_FFFF, 32'd0, "TRACE_PROBE default");
      read_expect(TRACE_TRIGGER_AT, 32'hFFFF_FFFF, 32'd0, "TRACE_TRIGGER_AT default");

      write_ok(TRACE_PROBE, 32'hFFFF_FFFF);
      read_expect(TRACE_PROBE, 32'hFFFF_FFFF, 32'h0000_1F07, "TRACE_PROBE fields");
      write_ok(TRACE_TRIGGER, 32'hFFFF_FFFF);
      read_expect(TRACE_TRIGGER, 32'hFFFF_FFFF, 32'h0000_1F3F, "TRACE_TRIGGER fields");
      write_ok(TRACE_FRAME, 32'hA5A5_1234);
      read_expect(TRACE_FRAME, 32'hFFFF_FFFF, 32'hA5A5_1234, "TRACE_FRAME");
      write_ok(TRACE_POSITION, 32'hFFFF_FFFF);
      read_expect(TRACE_POSITION, 32'hFFFF_FFFF, 32'h01FF_3F07, "TRACE_POSITION fields");
      write_ok(TRACE_VALUE, 32'h8765_4321);
      read_expect(TRACE_VALUE, 32'hFFFF_FFFF, 32'h8765_4321, "TRACE_VALUE");
      write_ok(TRACE_VALUE_MASK, 32'hF0F0_F0F0);
      read_expect(TRACE_VALUE_MASK, 32'hFFFF_FFFF, 32'hF0F0_F0F0, "TRACE_VALUE_MASK");
      write_ok(TRACE_POST, 32'd4095);
      read_expect(TRACE_POST, 32'hFFFF_FFFF, 32'd4095, "TRACE_POST 4095");
      write_ok(TRACE_POST, 32'd5000);
      read_expect(TRACE_POST, 32'hFFFF_FFFF, 32'd4095, "TRACE_POST clamped to 4095");

      write_expect(TRACE_STATUS, 32'h1234, 8'd3, "TRACE_STATUS is read-only");
      write_expect(TRACE_TRIGGER_AT, 32'h1234, 8'd3, "TRACE_TRIGGER_AT is read-only");
      write_expect(16'h006A, 32'h55, 8'd1, "0x006A answers BAD_ADDRESS");
      access(1'b0, 16'h006F, 32'd0);
      check(response_status == 8'd1 && response_data == 32'd0, "read of 0x006F answers BAD_ADDRESS");
      write_expect(TRACE_CONTROL, DUMP, 8'd2, "DUMP refused in IDLE");
      write_expect(TRACE_CONTROL, STOP | FORCE, 8'd0, "STOP and FORCE ignored in IDLE");
      read_expect(TRACE_STATUS, 32'h7, IDLE, "still IDLE");

      // refusals while recording
      write_ok(TRACE_PROBE, 32'h0000_0302);
      write_ok(TRACE_TRIGGER, 32'h0000_0010);
      write_ok(TRACE_VALUE_MASK, 32'hFFFF_FFFF);
      write_ok(TRACE_VALUE, 32'hFFFF_FFFF);
      write_expect(TRACE_CONTROL, ARM, 8'd0, "ARM accepted in IDLE");
      read_expect(TRACE_STATUS, 32'h7, ARMED, "ARMED");
      write_expect(TRACE_CONTROL, ARM, 8'd2, "ARM refused while ARMED");
      write_expect(TRACE_CONTROL, DUMP, 8'd2, "DUMP refused while ARMED");
      write_expect(TRACE_PROBE, 32'h0000_0001, 8'd2, "TRACE_PROBE refused while ARMED");
      write_expect(TRACE_POST, 32'd7, 8'd2, "TRACE_POST refused while ARMED");
      write_expect(TRACE_VALUE, 32'd7, 8'd2, "TRACE_VALUE refused while ARMED");
      read_expect(TRACE_PROBE, 32'hFFFF_FFFF, 32'h0000_0302, "refused write changed nothing");
      check(capture_channel == 3'd3, "column & 7 goes to the front ends");
      write_expect(TRACE_CONTROL, STOP, 8'd0, "STOP accepted while ARMED");
      read_expect(TRACE_STATUS, 32'hFFFF_FFFF, {29'd0, DONE}, "DONE, nothing recorded");
      write_ok(TRACE_POST, 32'd7);
      dump_and_parse(3'd2, 5'd3);
      check(trace_packets == 1 && dumped_count == 0, "empty dump is one packet with no entries");
      check(first_word_b[13] == 1'b0 && first_word_b[31:16] == 16'd0, "first dump: no trigger, count 0");
    end
  endtask

  task test_triggers;
    begin
      write_ok(TRACE_FRAME, 32'd7);
      write_ok(TRACE_POSITION, {7'd0, 9'd300, 2'd0, 6'd2, 5'd0, 3'd3});
      write_ok(TRACE_VALUE, 32'hFFFF_F123);
      write_ok(TRACE_VALUE_MASK, 32'h0000_0FFF);
      trigger_run(32'h0000_0000, 10, 200, 0, "no condition: first entry");
      trigger_run(32'h0000_0001, 10, 500, 350, "frame condition");
      trigger_run(32'h0000_0002, 10, 200, 90, "angle condition");
      trigger_run(32'h0000_0004, 10, 1200, 1024, "line condition");
      trigger_run(32'h0000_0008, 10, 400, 300, "depth condition");
      trigger_run(32'h0000_000C, 10, 1400, 1324, "line and depth together");
      trigger_run(32'h0000_0010, 10, 400, 291, "value condition");
      trigger_run(32'h0000_0220, 10, 400, 200, "flag condition, check error");
      trigger_run(32'h0000_0120, 10, 400, 400, "flag condition, other flag never seen");
      trigger_run(32'h0000_0000, 0, 100, 0, "TRACE_POST 0");
      trigger_run(32'h0000_0008, 100, 6000, 300, "stop 100 after the trigger");
      write_ok(TRACE_POSITION, {7'd0, 9'd300, 2'd0, 6'd9, 5'd0, 3'd3});
      trigger_run(32'h0000_0004, 200, 6000, 4608, "wrapped buffer, pre-trigger entries");
      trigger_run(32'h0000_0010, 4095, 6000, 291, "TRACE_POST 4095, wrapped");
      trigger_run(32'h0000_0010, 2048, 1000, 291, "stopped before the post entries");
    end
  endtask

  task test_force;
    begin
      write_ok(TRACE_PROBE, 32'h0000_0302);
      write_ok(TRACE_TRIGGER, 32'h0000_0010);
      write_ok(TRACE_VALUE_MASK, 32'hFFFF_FFFF);
      write_ok(TRACE_VALUE, 32'hFFFF_FFFF);
      write_ok(TRACE_POST, 32'd5);
      write_expect(TRACE_CONTROL, ARM, 8'd0, "ARM accepted in DONE");
      drive_sums(0, 20, -1);
      wait_cycles(8);
      read_expect(TRACE_STATUS, 32'h1FFF_001F, {16'd20, 16'd1}, "no trigger, 20 entries");
      write_expect(TRACE_CONTROL, FORCE, 8'd0, "FORCE accepted while ARMED");
      drive_sums(20, 20, -1);
      wait_cycles(8);
      read_expect(TRACE_STATUS, 32'h1FFF_001F, {16'd26, 16'd8 | DONE}, "FORCE: next entry is the trigger");
      read_expect(TRACE_TRIGGER_AT, 32'hFFFF_FFFF, 32'd20, "forced trigger index");

      // line condition never holds for the events
      write_ok(TRACE_PROBE, 32'h0000_0006);
      write_ok(TRACE_TRIGGER, 32'h0000_0004);
      write_ok(TRACE_POSITION, 32'd0);
      write_expect(TRACE_CONTROL, ARM, 8'd0, "ARM accepted");
      @(posedge clock); #1 sequencer_events = 6'b000001;
      @(posedge clock); #1 sequencer_events = 6'b000000;
      wait_cycles(8);
      read_expect(TRACE_STATUS, 32'h1FFF_001F, {16'd1, 16'd1}, "line never holds for the events");
      write_expect(TRACE_CONTROL, STOP, 8'd0, "STOP accepted");
    end
  endtask

  // Each point's entry layout, from synthetic inputs.
  task test_points;
    integer index, errors;
    reg [53:0] expected [0:7];
    reg [15:0] sum;
    begin
      // CAPTURE_WORDS of column 13: front end 1, channel 5
      write_ok(TRACE_PROBE, 32'h0000_0D00);
      write_ok(TRACE_TRIGGER, 32'd0);
      write_ok(TRACE_POST, 32'd3);
      write_expect(TRACE_CONTROL, ARM, 8'd0, "ARM accepted");
      check(capture_channel == 3'd5, "channel of column 13");
      for (index = 0; index < 4; index = index + 1) begin
        @(posedge clock); #1;
        capture_valid = 4'b1111;
        capture_entry = {54'h3_0000_0000_0000 + index, 54'h2_0000_0000_0000 + index,
                         54'h1_2345_6789_A000 + index, 54'h0_0000_0000_0000 + index};
        expected[index] = 54'h1_2345_6789_A000 + index;
        @(posedge clock); #1;
        capture_valid = 4'b0000;
        @(posedge clock); #1;
      end
      wait_cycles(8);
      dump_and_parse(3'd0, 5'd13);
      errors = 0;
      for (index = 0; index < 4; index = index + 1)
        errors = errors + (dumped[index] !== expected[index]);
      check(dumped_count == 4 && errors == 0, "CAPTURE_WORDS entries from the column's front end");

      // DELAY of column 21, the sums a cycle ahead. Pixel k has the sum 0x0100 + k with bit 15
      // set for odd k, and TX[15] set from k = 2.
      write_ok(TRACE_PROBE, 32'h0000_1501);
      write_expect(TRACE_CONTROL, ARM, 8'd0, "ARM accepted");
      @(posedge clock); #1;
      for (index = 0; index <= 4; index = index + 1) begin
        if (index < 4) begin
          sum = 16'h0100 + index + (index % 2 == 1 ? 16'h8000 : 16'h0000);
          delay_sum           = {{(32*16-16){1'b0}}, sum} << (16*21);
          delay_transmit_high = index >= 2;
          expected[index] = {1'b0, 6'd41 + index[5:0], 9'd301 + index[8:0], index[0],
                             10'd601 + index[9:0], 10'd501 + index[9:0],
                             sum[15] & (index >= 2), sum[15] ^ (index >= 2), sum[14:0]};
        end
        delay_valid = index > 0;
        if (index > 0) begin
          delay_line         = 6'd40 + index;
          delay_depth        = 9'd300 + index;
          delay_address_even = {{(32*10-10){1'b0}}, 10'd500 + index[9:0]} << (10*21);
          delay_address_odd  = {{(32*10-10){1'b0}}, 10'd600 + index[9:0]} << (10*21);
          delay_inside       = {31'd0, ~index[0]} << 21;
        end
        @(posedge clock); #1;
      end
      delay_valid = 1'b0;
      wait_cycles(10);
      write_expect(TRACE_CONTROL, STOP, 8'd0, "STOP accepted");
      dump_and_parse(3'd1, 5'd21);
      errors = 0;
      for (index = 0; index < 4; index = index + 1) begin
        if (dumped[index] !== expected[index])
          $display("     DELAY entry %0d: %h, expected %h", index, dumped[index], expected[index]);
        errors = errors + (dumped[index] !== expected[index]);
      end
      check(dumped_count == 4 && errors == 0, "DELAY entries of the selected column, aligned");

      // ACCUMULATOR_INPUT and ACCUMULATOR_OUTPUT
      write_ok(TRACE_PROBE, 32'h0000_0003);
      write_expect(TRACE_CONTROL, ARM, 8'd0, "ARM accepted");
      @(posedge clock); #1;
      update_valid = 1'b1; update_term = 24'hF00001; update_fields = 20'hABCDE;
      @(posedge clock); #1;
      update_valid = 1'b1; update_term = 24'h700002; update_fields = 20'h12345;
      @(posedge clock); #1;
      update_valid = 1'b0;
      write_expect(TRACE_CONTROL, STOP, 8'd0, "STOP accepted");
      dump_and_parse(3'd3, 5'd0);
      check(dumped_count == 2 && dumped[0] == {2'd0, 20'hABCDE, 32'hFFF0_0001}
            && dumped[1] == {2'd0, 20'h12345, 32'h0070_0002}, "ACCUMULATOR_INPUT entries");

      write_ok(TRACE_PROBE, 32'h0000_0004);
      write_expect(TRACE_CONTROL, ARM, 8'd0, "ARM accepted");
      @(posedge clock); #1;
      result_valid = 1'b1; result_sum = 24'h800003; result_store = 18'h00005; result_fields = 20'h0BCDE;
      @(posedge clock); #1;
      result_valid = 1'b1; result_sum = 24'h000004; result_store = 18'h20006; result_fields = 20'h82345;
      @(posedge clock); #1;
      result_valid = 1'b0;
      write_expect(TRACE_CONTROL, STOP, 8'd0, "STOP accepted");
      dump_and_parse(3'd4, 5'd0);
      check(dumped_count == 2 && dumped[0] == {2'd0, 20'h0BCDE, 32'hFF80_0003}
            && dumped[1] == {2'd0, 20'h82345, 32'hFFFE_0006}, "ACCUMULATOR_OUTPUT entries, frame store word on the last angle");

      // IQ_OUTPUT with the depth index restarting at each line
      write_ok(TRACE_PROBE, 32'h0000_0005);
      write_ok(TRACE_TRIGGER, 32'h0000_000D);
      write_ok(TRACE_FRAME, 32'd77);
      write_ok(TRACE_POSITION, {7'd0, 9'd1, 2'd0, 6'd9, 5'd0, 3'd0});
      write_expect(TRACE_CONTROL, ARM, 8'd0, "ARM accepted");
      iq_frame = 32'd77;
      current_frame = 32'd78;
      for (index = 0; index < 6; index = index + 1) begin
        @(posedge clock); #1;
        iq_line_start = index % 3 == 0;
        iq_line = 6'd8 + index / 3;
        iq_valid = 1'b0;
        @(posedge clock); #1;
        iq_line_start = 1'b0;
        iq_valid = 1'b1;
        iq_word = 32'h5000_0000 + index;
      end
      @(posedge clock); #1;
      iq_valid = 1'b0;
      wait_cycles(6);
      write_expect(TRACE_CONTROL, STOP, 8'd0, "STOP accepted");
      read_expect(TRACE_TRIGGER_AT, 32'hFFFF_FFFF, 32'd4, "IQ trigger on readout frame, line 9, index 1");
      dump_and_parse(3'd5, 5'd0);
      check(dumped_count == 6 && dumped[0] == {7'd0, 6'd8, 9'd0, 32'h5000_0000}
            && dumped[2] == {7'd0, 6'd8, 9'd2, 32'h5000_0002}
            && dumped[4] == {7'd0, 6'd9, 9'd1, 32'h5000_0004}, "IQ_OUTPUT entries");

      // EVENTS
      write_ok(TRACE_PROBE, 32'h0000_0006);
      write_ok(TRACE_TRIGGER, 32'd0);
      write_expect(TRACE_CONTROL, ARM, 8'd0, "ARM accepted");
      @(posedge clock); #1;
      sequencer_events = 6'b100010;
      @(posedge clock); #1;
      sequencer_events = 6'b000000;
      repeat (3) begin @(posedge clock); #1; end
      event_clock_lost = 4'b1000; event_offset_changed = 4'b0001; event_ref_reset = 1'b1;
      @(posedge clock); #1;
      event_clock_lost = 4'd0; event_offset_changed = 4'd0; event_ref_reset = 1'b0;
      wait_cycles(6);
      write_expect(TRACE_CONTROL, STOP, 8'd0, "STOP accepted");
      dump_and_parse(3'd6, 5'd0);
      check(dumped_count == 2 && dumped[0][53:32] == 22'h040002
            && dumped[1][53:32] == {4'd0, 1'b1, 4'b0001, 4'b0000, 4'b1000, 5'd0}
            && dumped[1][31:0] - dumped[0][31:0] == 5, "EVENTS entries and cycle count");
    end
  endtask

  // Line packets and a dump of 4,096 entries share the stream.
  task test_arbiter;
    integer from;
    begin
      write_ok(TRACE_PROBE, 32'h0000_0302);
      write_ok(TRACE_TRIGGER, 32'd0);
      write_ok(TRACE_POST, 32'd4095);
      write_expect(TRACE_CONTROL, ARM, 8'd0, "ARM accepted");
      drive_sums(0, 4200, -1);
      wait_cycles(8);
      read_expect(TRACE_STATUS, 32'h1FFF_001F, {16'd4096, 16'd8 | DONE}, "full buffer");

      from = word_count;
      line_packets_left = 40;
      read_every = 3;
      dump_and_parse(3'd2, 5'd3);
      while (line_packets_left > 0 || line_open)
        @(posedge clock);
      wait_cycles(4);
      parse(from, word_count, 3'd2, 5'd3);
      check(shape_errors == 0, "shared stream: every packet whole");
      check(trace_packets == 16 && dumped_count == 4096, "shared stream: 16 trace packets");
      check(line_packets == 40, "shared stream: 40 line packets");
      check(longest_trace_run == 1, "shared stream: a line waits for at most one trace packet");
      check(overflows == 0, "shared stream: FIFO never overflows");
      expect_sums(0, 4096, "shared stream: dumped entries");

      // a stream_ready fall abandons the dump, and the trace can be dumped again
      from = word_count;
      sink_hold = 1'b1;
      write_expect(TRACE_CONTROL, DUMP, 8'd0, "DUMP accepted");
      wait_cycles(900);
      read_expect(TRACE_STATUS, 32'h7, DUMPING, "dump held by a full FIFO");
      @(posedge clock); #1 stream_ready = 1'b0;
      wait_cycles(3);
      read_expect(TRACE_STATUS, 32'h7, DONE, "stream_ready fall ends the dump in DONE");
      @(posedge clock); #1 stream_ready = 1'b1;
      fifo_used = 0;
      sink_hold = 1'b0;
      read_every = 2;
      wait_cycles(4);
      dump_and_parse(3'd2, 5'd3);
      expect_sums(0, 4096, "dump again after the fall");
      check(overflows == 0, "FIFO never overflows");
    end
  endtask

  // With no dump the line source sees stream_free unchanged.
  task test_line_alone;
    begin
      line_check_free = 1'b1;
      line_packets_left = 20;
      while (line_packets_left > 0 || line_open)
        @(posedge clock);
      line_check_free = 1'b0;
      check(line_free_mismatch == 0, "line source sees stream_free unchanged while no dump runs");
    end
  endtask

  initial begin
    repeat (4) @(posedge clock);
    #1 reset = 1'b0;
    wait_cycles(4);

    test_line_alone;
    test_registers;
    test_triggers;
    test_force;
    test_points;
    test_arbiter;

    check(responses_missing == 0, "every request answered");
    check(overflows == 0, "stream FIFO never overflows");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #200_000_000;
    failed = failed + 1;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
