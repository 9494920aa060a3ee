// Trace capture of one probe point into a 4,096-entry circular buffer, dumped as stream trace packets.
module trace_capture (
  input  wire              clock,
  input  wire              reset,

  // REGISTER BUS, 0x0060 TO 0x006F
  input  wire              reg_request,
  input  wire              reg_write,
  input  wire [15:0]       reg_address,
  input  wire [31:0]       reg_write_data,
  output reg               reg_response,
  output reg  [7:0]        reg_status,
  output reg  [31:0]       reg_read_data,

  // CAPTURE WORDS FROM THE FRONT-END CROSSINGS
  output wire [2:0]        capture_channel,      // column & 7, held while recording
  input  wire [3:0]        capture_valid,
  input  wire [4*54-1:0]   capture_entry,

  // DELAY TAPS
  // The sums and TX[15] lead the other fields by one cycle.
  input  wire              delay_valid,
  input  wire [5:0]        delay_line,
  input  wire [8:0]        delay_depth,
  input  wire [32*16-1:0]  delay_sum,            // TX[14:0] + R and its carry
  input  wire              delay_transmit_high,  // TX[15]
  input  wire [32*10-1:0]  delay_address_even,
  input  wire [32*10-1:0]  delay_address_odd,
  input  wire [31:0]       delay_inside,

  // CHANNEL SUM AND ACCUMULATOR TAPS
  // Fields are {last, first, angle[2:0], line[5:0], depth[8:0]}, as in the entry.
  input  wire              sum_valid,
  input  wire [25:0]       sum_value,
  input  wire [19:0]       sum_fields,
  input  wire              update_valid,
  input  wire [23:0]       update_term,
  input  wire [19:0]       update_fields,
  input  wire              result_valid,
  input  wire [23:0]       result_sum,
  input  wire [17:0]       result_store,
  input  wire [19:0]       result_fields,

  // READOUT TAPS
  input  wire              iq_line_start,
  input  wire              iq_valid,
  input  wire [31:0]       iq_word,
  input  wire [5:0]        iq_line,
  input  wire [31:0]       iq_frame,

  // SEQUENCER TAPS
  input  wire [31:0]       current_frame,
  input  wire [2:0]        current_angle,
  input  wire              event_capture_request,
  input  wire              event_capture_done,
  input  wire              event_capture_aborted,
  input  wire              event_pass_start,
  input  wire              event_frame_done,
  input  wire              event_first_pixel,

  // MONITOR EVENTS, REGISTERED HERE
  input  wire [3:0]        event_clock_lost,
  input  wire [3:0]        event_check_error,
  input  wire [3:0]        event_offset_changed,
  input  wire              event_ref_reset,

  // STREAM THROUGH THE ARBITER
  input  wire [10:0]       stream_free,
  input  wire              stream_ready,
  output reg               stream_write,
  output reg  [35:0]       stream_word,
  output wire              packet_pending,
  output wire              packet_open,
  input  wire              dump_delivered      // the host link sent the last byte of a dump
);

  localparam [7:0] STATUS_OK          = 8'd0;
  localparam [7:0] STATUS_BAD_ADDRESS = 8'd1;
  localparam [7:0] STATUS_BUSY        = 8'd2;
  localparam [7:0] STATUS_READ_ONLY   = 8'd3;

  localparam [2:0] STATE_IDLE      = 3'd0;
  localparam [2:0] STATE_ARMED     = 3'd1;
  localparam [2:0] STATE_TRIGGERED = 3'd2;
  localparam [2:0] STATE_DONE      = 3'd3;
  localparam [2:0] STATE_DUMPING   = 3'd4;

  localparam [2:0] POINT_CAPTURE_WORDS      = 3'd0;
  localparam [2:0] POINT_DELAY              = 3'd1;
  localparam [2:0] POINT_CHANNEL_SUM        = 3'd2;
  localparam [2:0] POINT_ACCUMULATOR_INPUT  = 3'd3;
  localparam [2:0] POINT_ACCUMULATOR_OUTPUT = 3'd4;
  localparam [2:0] POINT_IQ_OUTPUT          = 3'd5;
  localparam [2:0] POINT_EVENTS             = 3'd6;

  localparam [3:0] TAG_PAYLOAD = 4'd0;
  localparam [3:0] TAG_HEADER  = 4'd1;
  localparam [3:0] TAG_WORD_A  = 4'd2;
  localparam [3:0] TAG_WORD_B  = 4'd3;
  localparam [7:0] TYPE_TRACE  = 8'd3;

  localparam [12:0] BUFFER_ENTRIES = 13'd4096;

  // REGISTER VALUES
  reg  [2:0]  state;
  reg  [2:0]  probe_point;
  reg  [4:0]  probe_column;
  reg  [5:0]  trigger_enable;                // frame, angle, line, depth, value, flag
  reg  [4:0]  trigger_flags;                 // lost, check error, offset changed, ref reset, aborted
  reg  [31:0] trigger_frame;
  reg  [2:0]  trigger_angle;
  reg  [5:0]  trigger_line;
  reg  [8:0]  trigger_depth;
  reg  [31:0] trigger_value;
  reg  [31:0] trigger_mask;
  reg  [11:0] post_entries;

  reg  [11:0] write_pointer;
  reg  [12:0] entries;
  reg         wrapped;
  reg         trigger_seen;
  reg  [11:0] trigger_address;

  wire        settled   = state == STATE_IDLE || state == STATE_DONE;
  wire        recording = state == STATE_ARMED || state == STATE_TRIGGERED;
  wire        full      = entries == BUFFER_ENTRIES;
  wire [11:0] oldest    = full ? write_pointer : 12'd0;
  wire [11:0] trigger_index = trigger_address - oldest;

  assign capture_channel = probe_column[2:0];

  // REQUEST DECODE
  reg         request_valid;
  reg         request_write;
  reg  [15:0] request_address;
  reg  [31:0] request_data;

  always @(posedge clock or posedge reset)
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= reg_request;

  always @(posedge clock)
    if (reg_request) begin
      request_write   <= reg_write;
      request_address <= reg_address;
      request_data    <= reg_write_data;
    end

  reg         decode_valid;
  reg         decode_read_only;
  reg         decode_refused;
  reg  [31:0] decode_value;

  always @* begin
    decode_valid     = request_address[15:4] == 12'h006;
    decode_read_only = 1'b0;
    decode_refused   = !settled;
    decode_value     = 32'd0;
    case (request_address[3:0])
      4'h0: decode_refused = (request_data[0] && !settled)
                             || (request_data[3] && state != STATE_DONE);
      4'h1: begin
        decode_read_only = 1'b1;
        decode_value     = {3'd0, entries, 11'd0, wrapped, trigger_seen, state};
      end
      4'h2: decode_value = {19'd0, probe_column, 5'd0, probe_point};
      4'h3: decode_value = {19'd0, trigger_flags, 2'd0, trigger_enable};
      4'h4: decode_value = trigger_frame;
      4'h5: decode_value = {7'd0, trigger_depth, 2'd0, trigger_line, 5'd0, trigger_angle};
      4'h6: decode_value = trigger_value;
      4'h7: decode_value = trigger_mask;
      4'h8: decode_value = {20'd0, post_entries};
      4'h9: begin
        decode_read_only = 1'b1;
        decode_value     = {20'd0, trigger_index};
      end
      default: decode_valid = 1'b0;
    endcase
  end

  wire write_accepted = request_valid && request_write && decode_valid && !decode_read_only
                        && !decode_refused;
  wire control_write  = write_accepted && request_address[3:0] == 4'h0;
  wire command_arm    = control_write && request_data[0];
  wire command_stop   = control_write && request_data[1];
  wire command_force  = control_write && request_data[2];
  wire command_dump   = control_write && request_data[3] && !request_data[0];

  always @(posedge clock or posedge reset)
    if (reset) begin
      reg_response  <= 1'b0;
      reg_status    <= STATUS_OK;
      reg_read_data <= 32'd0;
    end else begin
      reg_response <= request_valid;
      if (request_valid) begin
        if (!decode_valid) begin
          reg_status    <= STATUS_BAD_ADDRESS;
          reg_read_data <= request_write ? request_data : 32'd0;
        end else if (request_write) begin
          reg_status    <= decode_read_only ? STATUS_READ_ONLY
                         : decode_refused   ? STATUS_BUSY : STATUS_OK;
          reg_read_data <= request_data;
        end else begin
          reg_status    <= STATUS_OK;
          reg_read_data <= decode_value;
        end
      end
    end

  // SETTINGS
  always @(posedge clock or posedge reset)
    if (reset) begin
      probe_point    <= 3'd0;
      probe_column   <= 5'd0;
      trigger_enable <= 6'd0;
      trigger_flags  <= 5'd0;
      trigger_frame  <= 32'd0;
      trigger_angle  <= 3'd0;
      trigger_line   <= 6'd0;
      trigger_depth  <= 9'd0;
      trigger_value  <= 32'd0;
      trigger_mask   <= 32'd0;
      post_entries   <= 12'd2048;
    end else if (write_accepted)
      case (request_address[3:0])
        4'h2: begin
          probe_point  <= request_data[2:0];
          probe_column <= request_data[12:8];
        end
        4'h3: begin
          trigger_enable <= request_data[5:0];
          trigger_flags  <= request_data[12:8];
        end
        4'h4: trigger_frame <= request_data;
        4'h5: begin
          trigger_angle <= request_data[2:0];
          trigger_line  <= request_data[13:8];
          trigger_depth <= request_data[24:16];
        end
        4'h6: trigger_value <= request_data;
        4'h7: trigger_mask  <= request_data;
        4'h8: post_entries  <= request_data[31:12] != 20'd0 ? 12'd4095 : request_data[11:0];
        default: ;
      endcase

  // MONITOR EVENT REGISTERS
  reg  [3:0]  clock_lost_seen;
  reg  [3:0]  check_error_seen;
  reg  [3:0]  offset_changed_seen;
  reg         ref_reset_seen;

  always @(posedge clock or posedge reset)
    if (reset) begin
      clock_lost_seen     <= 4'd0;
      check_error_seen    <= 4'd0;
      offset_changed_seen <= 4'd0;
      ref_reset_seen      <= 1'b0;
    end else begin
      clock_lost_seen     <= event_clock_lost;
      check_error_seen    <= event_check_error;
      offset_changed_seen <= event_offset_changed;
      ref_reset_seen      <= event_ref_reset;
    end

  // CAPTURE WORDS
  // Every front end's crossing is drained each cycle, and only the selected one is kept.
  reg         capture_kept_valid;
  reg  [53:0] capture_kept_entry;
  integer     front_end;

  always @(posedge clock or posedge reset)
    if (reset)
      capture_kept_valid <= 1'b0;
    else
      capture_kept_valid <= capture_valid[probe_column[4:3]];

  always @(posedge clock)
    for (front_end = 0; front_end < 4; front_end = front_end + 1)
      if (probe_column[4:3] == front_end[1:0])
        capture_kept_entry <= capture_entry[54*front_end +: 54];

  // DELAY COLUMN SELECT
  // Two stages: one column of eight in each group, then one group of four. The sum goes through
  // the same stages a cycle earlier and waits a cycle at the end.
  reg  [4*16-1:0] group_sum;
  reg  [4*21-1:0] group_fields;               // inside, odd address, even address
  reg  [15:0]     column_sum;
  reg  [15:0]     column_sum_held;
  reg  [20:0]     column_fields;
  reg  [1:0]      high_stages;
  reg             column_high;
  reg  [1:0]      delay_valid_stages;
  reg  [2*15-1:0] delay_side_stages;
  integer         group;
  integer         member;

  always @(posedge clock) begin
    for (group = 0; group < 4; group = group + 1)
      for (member = 0; member < 8; member = member + 1)
        if (probe_column[2:0] == member[2:0]) begin
          group_sum[16*group +: 16]    <= delay_sum[16*(8*group+member) +: 16];
          group_fields[21*group +: 21] <= {delay_inside[8*group+member],
                                           delay_address_odd[10*(8*group+member) +: 10],
                                           delay_address_even[10*(8*group+member) +: 10]};
        end
    for (group = 0; group < 4; group = group + 1)
      if (probe_column[4:3] == group[1:0]) begin
        column_sum    <= group_sum[16*group +: 16];
        column_fields <= group_fields[21*group +: 21];
      end
    column_sum_held   <= column_sum;
    high_stages       <= {high_stages[0], delay_transmit_high};
    column_high       <= high_stages[1];
    delay_side_stages <= {delay_side_stages[14:0], delay_line, delay_depth};
  end

  always @(posedge clock or posedge reset)
    if (reset)
      delay_valid_stages <= 2'd0;
    else
      delay_valid_stages <= {delay_valid_stages[0], delay_valid};

  // D = TX + R, with TX[15] added back above the 15-bit sum
  wire [16:0] column_delay = {column_sum_held[15] & column_high, column_sum_held[15] ^ column_high,
                              column_sum_held[14:0]};
  wire [5:0]  column_line  = delay_side_stages[29:24];
  wire [8:0]  column_depth = delay_side_stages[23:15];

  // IQ DEPTH INDEX
  reg  [8:0]  iq_index;

  always @(posedge clock or posedge reset)
    if (reset)
      iq_index <= 9'd0;
    else if (iq_line_start)
      iq_index <= 9'd0;
    else if (iq_valid)
      iq_index <= iq_index + 9'd1;

  // EVENTS
  reg  [31:0] cycle_count;

  always @(posedge clock or posedge reset)
    if (reset)
      cycle_count <= 32'd0;
    else
      cycle_count <= cycle_count + 32'd1;

  wire [21:0] event_bits = {3'd0, event_first_pixel, ref_reset_seen, offset_changed_seen,
                            check_error_seen, clock_lost_seen, event_frame_done, event_pass_start,
                            event_capture_aborted, event_capture_done, event_capture_request};

  // ENTRY
  // The entry of the selected point, with the fields that the trigger compares.
  reg         form_valid;
  reg  [53:0] form_entry;
  reg  [5:0]  form_line;
  reg  [8:0]  form_depth;
  reg         form_positioned;               // line and depth are compared
  reg         form_readout;                  // point 5: readout frame, no angle

  wire [31:0] result_word = result_fields[19] ? {{14{result_store[17]}}, result_store}
                                              : {{8{result_sum[23]}}, result_sum};

  always @* begin
    form_valid      = 1'b0;
    form_entry      = 54'd0;
    form_line       = 6'd0;
    form_depth      = 9'd0;
    form_positioned = 1'b0;
    form_readout    = 1'b0;
    case (probe_point)
      POINT_CAPTURE_WORDS: begin
        form_valid = capture_kept_valid;
        form_entry = capture_kept_entry;
      end
      POINT_DELAY: begin
        form_valid      = delay_valid_stages[1];
        form_entry      = {1'b0, column_line, column_depth, column_fields, column_delay};
        form_line       = column_line;
        form_depth      = column_depth;
        form_positioned = 1'b1;
      end
      POINT_CHANNEL_SUM: begin
        form_valid      = sum_valid;
        form_entry      = {2'd0, sum_fields, {6{sum_value[25]}}, sum_value};
        form_line       = sum_fields[14:9];
        form_depth      = sum_fields[8:0];
        form_positioned = 1'b1;
      end
      POINT_ACCUMULATOR_INPUT: begin
        form_valid      = update_valid;
        form_entry      = {2'd0, update_fields, {8{update_term[23]}}, update_term};
        form_line       = update_fields[14:9];
        form_depth      = update_fields[8:0];
        form_positioned = 1'b1;
      end
      POINT_ACCUMULATOR_OUTPUT: begin
        form_valid      = result_valid;
        form_entry      = {2'd0, result_fields, result_word};
        form_line       = result_fields[14:9];
        form_depth      = result_fields[8:0];
        form_positioned = 1'b1;
      end
      POINT_IQ_OUTPUT: begin
        form_valid      = iq_valid;
        form_entry      = {7'd0, iq_line, iq_index, iq_word};
        form_line       = iq_line;
        form_depth      = iq_index;
        form_positioned = 1'b1;
        form_readout    = 1'b1;
      end
      POINT_EVENTS: begin
        form_valid = event_bits != 22'd0;
        form_entry = {event_bits, cycle_count};
      end
      default: ;
    endcase
  end

  reg         entry_valid;
  reg  [53:0] entry;
  reg  [5:0]  entry_line;
  reg  [8:0]  entry_depth;
  reg         entry_positioned;
  reg         entry_readout;
  reg  [31:0] entry_frame;
  reg  [2:0]  entry_angle;

  always @(posedge clock or posedge reset)
    if (reset)
      entry_valid <= 1'b0;
    else
      entry_valid <= form_valid;

  always @(posedge clock) begin
    entry            <= form_entry;
    entry_line       <= form_line;
    entry_depth      <= form_depth;
    entry_positioned <= form_positioned;
    entry_readout    <= form_readout;
    entry_frame      <= form_readout ? iq_frame : current_frame;
    entry_angle      <= current_angle;
  end

  // TRIGGER CONDITIONS
  reg         match_valid;
  reg  [53:0] match_entry;
  reg  [4:0]  match;                         // frame, angle, line, depth, value

  always @(posedge clock or posedge reset)
    if (reset)
      match_valid <= 1'b0;
    else
      match_valid <= entry_valid;

  always @(posedge clock) begin
    match_entry <= entry;
    match[0]    <= entry_frame == trigger_frame;
    match[1]    <= !entry_readout && entry_angle == trigger_angle;
    match[2]    <= entry_positioned && entry_line == trigger_line;
    match[3]    <= entry_positioned && entry_depth == trigger_depth;
    match[4]    <= ((entry[31:0] ^ trigger_value) & trigger_mask) == 32'd0;
  end

  // Flags seen since the trace was armed
  reg  [4:0]  flags_seen;
  wire [4:0]  flag_events = {event_capture_aborted, ref_reset_seen, offset_changed_seen != 4'd0,
                             check_error_seen != 4'd0, clock_lost_seen != 4'd0};

  always @(posedge clock or posedge reset)
    if (reset)
      flags_seen <= 5'd0;
    else if (command_arm)
      flags_seen <= 5'd0;
    else
      flags_seen <= flags_seen | flag_events;

  wire [5:0]  holds = {(flags_seen & trigger_flags) != 5'd0, match};
  wire        conditions_hold = (holds | ~trigger_enable) == 6'h3F;

  // RECORDING
  reg         force_pending;
  reg  [11:0] post_left;
  reg  [2:0]  recorded_point;
  reg  [4:0]  recorded_column;
  reg  [15:0] dumps_sent;
  wire        dump_finished;
  wire        dump_abandoned;

  wire        entry_write = match_valid && recording;
  wire        fire        = match_valid && state == STATE_ARMED && (force_pending || conditions_hold);

  always @(posedge clock or posedge reset)
    if (reset) begin
      state           <= STATE_IDLE;
      write_pointer   <= 12'd0;
      entries         <= 13'd0;
      wrapped         <= 1'b0;
      trigger_seen    <= 1'b0;
      trigger_address <= 12'd0;
      force_pending   <= 1'b0;
      post_left       <= 12'd0;
      recorded_point  <= 3'd0;
      recorded_column <= 5'd0;
      dumps_sent      <= 16'd0;
    end else begin
      if (entry_write) begin
        write_pointer <= write_pointer + 12'd1;
        if (full)
          wrapped <= 1'b1;
        else
          entries <= entries + 13'd1;
      end

      if (fire) begin
        trigger_seen    <= 1'b1;
        trigger_address <= write_pointer;
        force_pending   <= 1'b0;
        post_left       <= post_entries;
        state           <= post_entries == 12'd0 ? STATE_DONE : STATE_TRIGGERED;
      end else if (entry_write && state == STATE_TRIGGERED) begin
        post_left <= post_left - 12'd1;
        if (post_left == 12'd1)
          state <= STATE_DONE;
      end

      if (command_force && state == STATE_ARMED)
        force_pending <= 1'b1;
      if (command_stop && recording)
        state <= STATE_DONE;

      if (command_arm) begin
        state           <= STATE_ARMED;
        write_pointer   <= 12'd0;
        entries         <= 13'd0;
        wrapped         <= 1'b0;
        trigger_seen    <= 1'b0;
        trigger_address <= 12'd0;
        force_pending   <= 1'b0;
        recorded_point  <= probe_point;
        recorded_column <= probe_column;
      end
      if (command_dump)
        state <= STATE_DUMPING;

      if (dump_finished || dump_abandoned)
        state <= STATE_DONE;
      if (dump_delivered)
        dumps_sent <= dumps_sent + 16'd1;
    end

  // BUFFER
  // Four banks of 1,024 entries. Recording and dumping never overlap, so a read never meets
  // a write.
  wire [4*54-1:0] bank_data;
  wire            fetch;
  wire [11:0]     fetch_address;
  reg  [1:0]      fetch_bank;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : banks
      mem_simple_dual_port #(.DEPTH(1024), .WIDTH(54)) entries_bank (
        .clock         (clock),
        .write_enable  (entry_write && write_pointer[11:10] == bank),
        .write_address (write_pointer[9:0]),
        .write_data    (match_entry),
        .read_enable   (fetch),
        .read_address  (fetch_address[9:0]),
        .read_data     (bank_data[54*bank +: 54])
      );
    end
  endgenerate

  always @(posedge clock)
    if (fetch)
      fetch_bank <= fetch_address[11:10];

  wire [53:0] fetched_data = bank_data[54*fetch_bank +: 54];

  // PACKET WRITER
  // A packet carries up to 256 entries, each read two cycles before its first payload word.
  // The packet stays open through the cycle of its last word, and the next one starts three
  // cycles later, so that stream_free has counted every word of it.
  localparam [1:0] PHASE_NONE    = 2'd0;
  localparam [1:0] PHASE_WORD_A  = 2'd1;
  localparam [1:0] PHASE_WORD_B  = 2'd2;
  localparam [1:0] PHASE_PAYLOAD = 2'd3;

  reg  [1:0]  phase;
  reg         payload_high;
  reg         dump_open;
  reg         closing;
  reg  [1:0]  settle;
  reg  [12:0] dump_next;                     // dump index of the next entry to read
  reg  [12:0] packet_first;
  reg  [8:0]  packet_left;                   // entries of the packet not yet sent
  reg  [8:0]  fetch_left;                    // entries of the packet not yet read
  reg         packet_last;
  reg  [53:0] fetched;

  reg  [8:0]  packet_size;
  reg  [10:0] packet_words;

  wire        dumping    = state == STATE_DUMPING;
  wire [12:0] dump_left  = entries - dump_next;

  // The size of the next packet is registered. dump_next settles at least three cycles before
  // a start, because every packet end and the dump command set the settle count.
  always @(posedge clock) begin
    packet_size  <= dump_left > 13'd256 ? 9'd256 : dump_left[8:0];
    packet_words <= (dump_left > 13'd256 ? 11'd512 : {1'b0, dump_left[8:0], 1'b0}) + 11'd3;
  end

  wire        start = dumping && !dump_open && settle == 2'd0 && stream_ready
                      && stream_free >= packet_words;

  assign fetch         = fetch_left != 9'd0 && (phase == PHASE_WORD_A
                         || (phase == PHASE_PAYLOAD && !payload_high));
  assign fetch_address = oldest + dump_next[11:0];
  assign dump_finished  = closing && dumping && stream_ready && packet_last;
  assign dump_abandoned = dumping && !stream_ready;
  assign packet_pending = dumping && !dump_open;
  assign packet_open    = dump_open;

  wire [35:0] header_word = {TAG_HEADER, 8'd0, 4'd0, packet_size, 3'd0, TYPE_TRACE};
  wire [35:0] word_a = {TAG_WORD_A, packet_last, 2'd0, recorded_column, 5'd0, recorded_point,
                        3'd0, packet_first};
  wire [35:0] word_b = {TAG_WORD_B, dumps_sent, 2'd0, trigger_seen, 1'b0, trigger_index};

  always @(posedge clock or posedge reset)
    if (reset) begin
      stream_write <= 1'b0;
      stream_word  <= 36'd0;
      phase        <= PHASE_NONE;
      payload_high <= 1'b0;
      dump_open    <= 1'b0;
      closing      <= 1'b0;
      settle       <= 2'd0;
      dump_next    <= 13'd0;
      packet_first <= 13'd0;
      packet_left  <= 9'd0;
      fetch_left   <= 9'd0;
      packet_last  <= 1'b0;
      fetched      <= 54'd0;
    end else begin
      stream_write <= 1'b0;
      closing      <= 1'b0;
      if (settle != 2'd0)
        settle <= settle - 2'd1;

      if (fetch) begin
        dump_next  <= dump_next + 13'd1;
        fetch_left <= fetch_left - 9'd1;
      end

      if (start) begin
        stream_write <= 1'b1;
        stream_word  <= header_word;
        phase        <= PHASE_WORD_A;
        dump_open    <= 1'b1;
        packet_first <= dump_next;
        packet_left  <= packet_size;
        fetch_left   <= packet_size;
        packet_last  <= dump_next + {4'd0, packet_size} == entries;
      end

      case (phase)
        PHASE_WORD_A: begin
          stream_write <= 1'b1;
          stream_word  <= word_a;
          phase        <= PHASE_WORD_B;
        end
        PHASE_WORD_B: begin
          stream_write <= 1'b1;
          stream_word  <= word_b;
          fetched      <= fetched_data;
          payload_high <= 1'b0;
          if (packet_left == 9'd0) begin
            closing <= 1'b1;
            phase   <= PHASE_NONE;
          end else
            phase <= PHASE_PAYLOAD;
        end
        PHASE_PAYLOAD: begin
          stream_write <= 1'b1;
          payload_high <= !payload_high;
          if (!payload_high)
            stream_word <= {TAG_PAYLOAD, fetched[31:0]};
          else begin
            stream_word <= {TAG_PAYLOAD, 10'd0, fetched[53:32]};
            fetched     <= fetched_data;
            packet_left <= packet_left - 9'd1;
            if (packet_left == 9'd1) begin
              closing <= 1'b1;
              phase   <= PHASE_NONE;
            end
          end
        end
        default: ;
      endcase

      if (closing) begin
        dump_open <= 1'b0;
        settle    <= 2'd2;
      end

      if (command_dump) begin
        dump_next <= 13'd0;
        settle    <= 2'd2;
      end

      // A fall of stream_ready ends the dump at once, and the trace stays DONE.
      if (!stream_ready) begin
        stream_write <= 1'b0;
        phase        <= PHASE_NONE;
        dump_open    <= 1'b0;
        fetch_left   <= 9'd0;
      end
    end

endmodule
