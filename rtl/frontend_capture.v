// One front end: bit clock, deserializers, word and sample alignment, and the history banks of its columns.
module frontend_capture #(
  parameter COLUMNS = 8,
  parameter TRACE_TAPS = 1
) (
  // pins
  input  wire                  fe_bit_clock,
  input  wire [COLUMNS-1:0]    fe_data,
  input  wire                  fe_frame,

  // clock control and resets
  input  wire                  por_reset,
  input  wire                  clock_stop,
  input  wire                  divider_reset,
  input  wire                  capture_reset_request,
  input  wire                  capture_reset_source,      // osc level behind the request
  output wire                  capture_clock,
  output wire                  capture_reset,

  // ref domain
  input  wire                  ref_reset,
  input  wire                  marker_toggle,
  input  wire [31:0]           marker_count,
  input  wire                  trigger_toggle,
  input  wire [31:0]           trigger_time,
  output reg                   trigger_acknowledge,

  // core domain
  input  wire                  core_clock,
  input  wire                  core_reset,
  input  wire                  align_enable,
  input  wire [7:0]            adc_latency,
  input  wire [3:0]            reference_position,
  input  wire [7:0]            reference_shift,
  input  wire [15:0]           start_offset,
  input  wire [11:0]           capture_length,
  output wire                  clock_activity,
  output wire                  capture_ready,
  output wire                  word_aligned,
  output reg                   aligned,
  output reg  [15:0]           sample_offset,
  output reg  [3:0]            arrival_position,
  output reg                   check_error,
  output reg                   capture_written,
  output reg                   capture_late,
  input  wire [COLUMNS*10-1:0] history_address_even,
  input  wire [COLUMNS*10-1:0] history_address_odd,
  output wire [COLUMNS*18-1:0] history_data_even,
  output wire [COLUMNS*18-1:0] history_data_odd,

  // trace tap
  input  wire [2:0]            trace_channel,
  output wire                  trace_valid,
  output wire [53:0]           trace_entry
);

  localparam LANES  = COLUMNS + 2;   // data, frame line, marker
  localparam FRAME  = COLUMNS;
  localparam MARKER = COLUMNS + 1;

  localparam [11:0] FRAME_PATTERN = 12'b1111_1100_0000;

  // CLOCK DIVIDER
  wire divider_hold = por_reset | divider_reset;
  wire edge_clock;

  lib_clock_divider clock_divider (
    .bit_clock     (fe_bit_clock),
    .stop          (clock_stop),
    .reset         (divider_hold),
    .edge_clock    (edge_clock),
    .divided_clock (capture_clock)
  );

  // RESETS AND PARTNER READY LEVELS
  wire activity_reset;
  wire ref_held;
  wire core_held;

  lib_reset_synchronizer capture_reset_sync (
    .clock     (capture_clock),
    .reset_in  (capture_reset_request),
    .reset_out (capture_reset)
  );

  lib_reset_synchronizer activity_reset_sync (
    .clock     (capture_clock),
    .reset_in  (por_reset),
    .reset_out (activity_reset)
  );

  lib_reset_synchronizer ref_ready_sync (
    .clock     (capture_clock),
    .reset_in  (ref_reset),
    .reset_out (ref_held)
  );

  lib_reset_synchronizer core_ready_sync (
    .clock     (capture_clock),
    .reset_in  (core_reset),
    .reset_out (core_held)
  );

  // ACTIVITY TOGGLE
  // Runs from power-on reset only, so a returning clock is seen while the
  // domain is held.
  reg [3:0] activity_count;

  always @(posedge capture_clock or posedge activity_reset)
    if (activity_reset)
      activity_count <= 4'd0;
    else
      activity_count <= activity_count + 4'd1;

  lib_synchronizer #(.WIDTH(1)) activity_sync (
    .clock    (core_clock),
    .reset    (core_reset),
    .data_in  (activity_count[3]),
    .data_out (clock_activity)
  );

  // DESERIALIZERS
  wire [COLUMNS:0]     lane_pin = {fe_frame, fe_data};
  wire [COLUMNS:0]     lane_delayed;
  wire [4*COLUMNS+3:0] lane_parallel;

  genvar lane;
  generate
    for (lane = 0; lane <= COLUMNS; lane = lane + 1) begin : lanes
      lib_input_delay input_delay (
        .data    (lane_pin[lane]),
        .delayed (lane_delayed[lane])
      );

      lib_deserializer deserializer (
        .data          (lane_delayed[lane]),
        .edge_clock    (edge_clock),
        .divided_clock (capture_clock),
        .reset         (divider_hold),
        .parallel      (lane_parallel[4*lane +: 4])
      );
    end
  endgenerate

  // MARKER SAMPLING
  // The marker is taken on both edges of the capture clock, each edge with its
  // own two-flop synchronizer.
  wire capture_clock_inverted = ~capture_clock;
  wire marker_sync_reset = capture_reset | ref_held;
  wire marker_rise;
  wire marker_fall;

  lib_synchronizer #(.WIDTH(1)) marker_rise_sync (
    .clock    (capture_clock),
    .reset    (marker_sync_reset),
    .data_in  (marker_toggle),
    .data_out (marker_rise)
  );

  // The falling-edge synchronizer is released by a reset synchronizer of its
  // own on the falling edge, fed from the osc and ref levels rather than from
  // the rising-edge release, so that no release is a half-cycle path. The two
  // synchronizers can then leave reset a few cycles apart, which no alignment
  // sees, because it needs four regular markers after the release.
  wire marker_fall_reset;

  lib_reset_synchronizer marker_fall_reset_sync (
    .clock     (capture_clock_inverted),
    .reset_in  (capture_reset_source | ref_reset),
    .reset_out (marker_fall_reset)
  );

  lib_synchronizer #(.WIDTH(1)) marker_fall_sync (
    .clock    (capture_clock_inverted),
    .reset    (marker_fall_reset),
    .data_in  (marker_toggle),
    .data_out (marker_fall)
  );

  // CHUNK ALIGNMENT
  // A deserializer word holds the bits sampled in the previous capture clock
  // cycle, the first at its rising edge and the third at its falling edge.
  // The marker samples of those two edges leave their synchronizers in step
  // with it, the falling one half a cycle earlier. They take the first and
  // third bit positions of a chunk of their own, with copies in between.
  reg [4*LANES-1:0] chunk;

  always @(posedge capture_clock or posedge capture_reset)
    if (capture_reset)
      chunk <= {4*LANES{1'b0}};
    else
      chunk <= {marker_fall, marker_fall, marker_rise, marker_rise, lane_parallel};

  // GEARBOX
  // Each lane keeps its last 16 bits, the earliest in bit 15. A word is the
  // 12 bits starting bit_offset bits after the earliest, the first bit in the
  // word's MSB.
  reg [16*LANES-1:0] stream;

  integer shift_lane;

  always @(posedge capture_clock or posedge capture_reset)
    if (capture_reset)
      stream <= {16*LANES{1'b0}};
    else
      for (shift_lane = 0; shift_lane < LANES; shift_lane = shift_lane + 1)
        stream[16*shift_lane +: 16] <= {stream[16*shift_lane +: 12],
                                        chunk[4*shift_lane], chunk[4*shift_lane+1],
                                        chunk[4*shift_lane+2], chunk[4*shift_lane+3]};

  wire [15:1] frame_stream = stream[16*FRAME+1 +: 15];
  wire [3:0]  frame_match;

  genvar offset;
  generate
    for (offset = 0; offset < 4; offset = offset + 1) begin : frame_matches
      assign frame_match[offset] = frame_stream[15-offset -: 12] == FRAME_PATTERN;
    end
  endgenerate

  // WORD ALIGNMENT
  localparam WORD_SEARCH = 2'd0;
  localparam WORD_VERIFY = 2'd1;
  localparam WORD_LOCKED = 2'd2;

  integer            word_lane;
  reg [12*LANES-1:0] word_next;
  reg [1:0]          word_state;
  reg [1:0]          bit_offset;
  reg [1:0]          word_timer;
  reg [2:0]          verify_count;
  reg                word_valid;
  reg [12*LANES-1:0] word;
  reg                sample_aligned;
  reg                check_failed;

  reg  word_due;
  wire frame_good = word[12*FRAME +: 12] == FRAME_PATTERN;
  wire frame_bad  = word_valid && !frame_good;

  // Constant slices, because an index computed from bit_offset is built with a carry chain.
  always @* begin
    for (word_lane = 0; word_lane < LANES; word_lane = word_lane + 1)
      case (bit_offset)
        2'd0:    word_next[12*word_lane +: 12] = stream[16*word_lane + 4 +: 12];
        2'd1:    word_next[12*word_lane +: 12] = stream[16*word_lane + 3 +: 12];
        2'd2:    word_next[12*word_lane +: 12] = stream[16*word_lane + 2 +: 12];
        default: word_next[12*word_lane +: 12] = stream[16*word_lane + 1 +: 12];
      endcase
  end

  // The word load enable drives about 120 flops spread towards the history
  // RAMs, so it comes straight from a flop. It is set one cycle ahead: the
  // timer reaches 0 next, and the state will not fall back to search.
  wire word_due_next = word_timer == 2'd1 && word_state != WORD_SEARCH
                       && !(frame_bad && (word_state == WORD_VERIFY || !sample_aligned));

  always @(posedge capture_clock or posedge capture_reset)
    if (capture_reset) begin
      word_state   <= WORD_SEARCH;
      bit_offset   <= 2'd0;
      word_timer   <= 2'd0;
      verify_count <= 3'd0;
      word_valid   <= 1'b0;
      word_due     <= 1'b0;
      word         <= {12*LANES{1'b0}};
    end else begin
      word_valid <= word_due;
      word_due   <= word_due_next;
      word_timer <= (word_timer == 2'd0) ? 2'd2 : word_timer - 2'd1;

      if (word_due)
        word <= word_next;

      case (word_state)
        WORD_SEARCH:
          if (frame_match != 4'd0) begin
            word_state   <= WORD_VERIFY;
            bit_offset   <= frame_match[0] ? 2'd0 : frame_match[1] ? 2'd1 : frame_match[2] ? 2'd2 : 2'd3;
            word_timer   <= 2'd2;
            verify_count <= 3'd0;
          end
        WORD_VERIFY:
          if (frame_bad)
            word_state <= WORD_SEARCH;
          else if (word_valid) begin
            verify_count <= verify_count + 3'd1;
            if (verify_count == 3'd7)
              word_state <= WORD_LOCKED;
          end
        default:
          if (frame_bad && !sample_aligned)
            word_state <= WORD_SEARCH;
      endcase
    end

  // ALIGNMENT PARAMETERS FROM THE CORE
  wire align_enabled;
  reg  align_enabled_previous;

  lib_synchronizer #(.WIDTH(1)) align_enable_sync (
    .clock    (capture_clock),
    .reset    (capture_reset | core_held),
    .data_in  (align_enable),
    .data_out (align_enabled)
  );

  // The core holds the parameters from before it raises align_enable until
  // it lowers it. The word holding the marker arrival will carry B - offset,
  // where offset is ADC_LATENCY + 1 + word_shift, and word_shift is the
  // reference shift -1, 0 or +1, whichever puts the arrival nearest the
  // reference arrival. The three offsets and the position limits are worked
  // out from the reference, and again from every marker that is accepted.
  reg [15:0] offset_early;           // reference shift - 1
  reg [15:0] offset_nominal;         // reference shift
  reg [15:0] offset_late;            // reference shift + 1
  reg [4:0]  shift_late_from;        // positions at or above: + 1
  reg [4:0]  shift_early_below;      // positions below: - 1
  reg        reference_update;
  reg [15:0] marker_offset;
  reg [3:0]  marker_position_held;

  wire [15:0] reference_base = {8'd0, adc_latency} + {{8{reference_shift[7]}}, reference_shift};

  always @(posedge capture_clock or posedge capture_reset)
    if (capture_reset) begin
      align_enabled_previous <= 1'b0;
      offset_early           <= 16'd0;
      offset_nominal         <= 16'd0;
      offset_late            <= 16'd0;
      shift_late_from        <= 5'd0;
      shift_early_below      <= 5'd0;
    end else begin
      align_enabled_previous <= align_enabled;
      if (align_enabled && !align_enabled_previous) begin
        offset_early      <= reference_base;
        offset_nominal    <= reference_base + 16'd1;
        offset_late       <= reference_base + 16'd2;
        shift_late_from   <= {1'b0, reference_position} + 5'd6;
        shift_early_below <= (reference_position < 4'd6) ? 5'd0 : {1'b0, reference_position} - 5'd6;
      end else if (reference_update) begin
        offset_early      <= marker_offset - 16'd1;
        offset_nominal    <= marker_offset;
        offset_late       <= marker_offset + 16'd1;
        shift_late_from   <= {1'b0, marker_position_held} + 5'd6;
        shift_early_below <= (marker_position_held < 4'd6) ? 5'd0 : {1'b0, marker_position_held} - 5'd6;
      end
    end

  // MARKER POSITION
  // The first marker bit that differs from the last known level gives the
  // position of the first capture-clock edge that saw the toggle, in bits
  // from the start of the word's first bit. Words come every third cycle, so
  // the marker arithmetic takes three register stages, and its result acts
  // before the next word.
  wire [11:0] marker_word = word[12*MARKER +: 12];
  reg         marker_level;
  reg  [3:0]  marker_position;
  reg  [31:0] marker_label;
  integer     bit_index;

  always @* begin
    marker_position = 4'd0;
    for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
      if (marker_word[bit_index] != marker_level)
        marker_position = 4'd11 - bit_index[3:0];
  end

  // The marker compare is made as the word loads. marker_level cannot move in that cycle,
  // because a word never loads in the cycle in which the word before it is taken.
  reg  marker_moved;
  wire marker_seen = word_valid && marker_moved;

  localparam MARKER_SPACING = 7'd64;

  reg [31:0] label;                  // instant of the last word
  wire       alignment_complete;
  reg [6:0]  words_since_marker;

  reg        seen_first;
  reg [3:0]  position_first;
  reg [6:0]  spacing_first;
  reg [31:0] count_first;
  reg [31:0] label_early;
  reg [31:0] label_nominal;
  reg [31:0] label_late;

  always @(posedge capture_clock or posedge capture_reset)
    if (capture_reset) begin
      marker_level       <= 1'b0;
      marker_moved       <= 1'b0;
      label              <= 32'd0;
      words_since_marker <= 7'd0;
      seen_first         <= 1'b0;
      position_first     <= 4'd0;
      spacing_first      <= 7'd0;
      count_first        <= 32'd0;
      label_early        <= 32'd0;
      label_nominal      <= 32'd0;
      label_late         <= 32'd0;
    end else begin
      seen_first <= marker_seen;
      if (word_due)
        marker_moved <= word_next[12*MARKER +: 12] != {12{marker_level}};
      if (alignment_complete)
        label <= marker_label;
      if (word_valid) begin
        marker_level <= marker_word[0];
        label        <= label + 32'd1;
        if (marker_seen)
          words_since_marker <= 7'd1;
        else if (words_since_marker != 7'd127)
          words_since_marker <= words_since_marker + 7'd1;
      end
      if (marker_seen) begin
        position_first <= marker_position;
        spacing_first  <= words_since_marker;
        count_first    <= marker_count;
        label_early    <= marker_count - {16'd0, offset_early};
        label_nominal  <= marker_count - {16'd0, offset_nominal};
        label_late     <= marker_count - {16'd0, offset_late};
      end
    end

  // Word shift nearest the reference: with the reference at position r, the
  // word after is chosen from r + 6 up and the word before below r - 6.
  wire shift_late  = {1'b0, position_first} >= shift_late_from;
  wire shift_early = {1'b0, position_first} <  shift_early_below;

  reg        seen_second;
  reg        marker_regular;
  reg [3:0]  previous_position;
  reg [31:0] expected_count;

  always @(posedge capture_clock or posedge capture_reset)
    if (capture_reset) begin
      seen_second          <= 1'b0;
      marker_label         <= 32'd0;
      marker_offset        <= 16'd0;
      marker_position_held <= 4'd0;
      marker_regular       <= 1'b0;
      previous_position    <= 4'd0;
      expected_count       <= 32'd0;
    end else begin
      seen_second <= seen_first;
      if (seen_first) begin
        marker_label         <= shift_late ? label_late : shift_early ? label_early : label_nominal;
        marker_offset        <= shift_late ? offset_late : shift_early ? offset_early : offset_nominal;
        marker_position_held <= position_first;
        marker_regular       <= spacing_first == MARKER_SPACING && position_first == previous_position
                                && count_first == expected_count;
        previous_position    <= position_first;
        expected_count       <= count_first + 32'd64;
      end
    end

  // LABEL CHECK
  // label_differs is label != marker_label in every cycle, taken from two flops so that the
  // 32-bit compares end at flops and not at sample_aligned. Words come at least three cycles
  // apart, seen_first one cycle after a word and seen_second two, so a word count, a marker
  // label load and an alignment load never fall in one cycle. chosen_differs is loaded in the
  // seen_first cycle with the compare against the label that marker_label takes, and serves
  // while seen_second is high. held_differs serves the other cycles and follows the word count
  // and the alignment load. label + 1 is compared without its carry chain: it equals x exactly
  // where label ^ x is the carry into each bit, {label & ~x, 1}.
  wire [31:0] label_step_carry = {label[30:0] & ~marker_label[30:0], 1'b1};
  wire        step_differs     = (label ^ marker_label) != label_step_carry;
  reg         chosen_differs;
  reg         held_differs;
  wire        label_differs    = seen_second ? chosen_differs : held_differs;

  always @(posedge capture_clock or posedge capture_reset)
    if (capture_reset) begin
      chosen_differs <= 1'b0;
      held_differs   <= 1'b0;
    end else begin
      chosen_differs <= shift_late ? label != label_late : shift_early ? label != label_early : label != label_nominal;
      if (word_valid)
        held_differs <= step_differs;
      else if (alignment_complete)
        held_differs <= 1'b0;
      else
        held_differs <= label_differs;
    end

  // SAMPLE ALIGNMENT AND CHECKS
  wire alignment_allowed = word_state == WORD_LOCKED && align_enabled && !ref_held && !core_held && !check_failed;

  reg [2:0]  agreements;
  reg [15:0] aligned_offset;
  reg [3:0]  aligned_position;
  reg        track_toggle;
  reg        marker_passed;

  // The fourth regular marker loads the count of its word. No word arrives in the seen_first
  // cycle ahead of seen_second, so the agreement count, the alignment state and the marker test
  // are registered there. Only the synchronized levels, which reset asynchronously, are live.
  reg alignment_ready;

  always @(posedge capture_clock or posedge capture_reset)
    if (capture_reset)
      alignment_ready <= 1'b0;
    else
      alignment_ready <= alignment_allowed && !sample_aligned && agreements == 3'd3
                         && spacing_first == MARKER_SPACING && position_first == previous_position
                         && count_first == expected_count;

  assign alignment_complete = seen_second && alignment_ready && align_enabled && !ref_held && !core_held;

  // After alignment a frame word off its pattern, a marker that does not
  // agree with the running count, or a missing marker ends the alignment
  // and is reported as a check error.
  wire check_failure = frame_bad
                    || (seen_second && label_differs)
                    || (word_valid && !marker_seen && words_since_marker > MARKER_SPACING + 7'd1);

  always @(posedge capture_clock or posedge capture_reset)
    if (capture_reset) begin
      agreements       <= 3'd0;
      sample_aligned   <= 1'b0;
      check_failed     <= 1'b0;
      aligned_offset   <= 16'd0;
      aligned_position <= 4'd0;
      track_toggle     <= 1'b0;
      marker_passed    <= 1'b0;
      reference_update <= 1'b0;
    end else begin
      // The marker taken at alignment, and every marker that passes its check
      // after it, becomes the reference for the next. The offset and position
      // go to the core on a held bus with a toggle. Both act a cycle later,
      // off the compare, and the next marker is 64 words away.
      marker_passed    <= alignment_allowed && sample_aligned && seen_second && !check_failure;
      reference_update <= alignment_complete || marker_passed;
      if (marker_passed) begin
        aligned_offset   <= marker_offset;
        aligned_position <= marker_position_held;
        track_toggle     <= ~track_toggle;
      end
      if (core_held)
        track_toggle <= 1'b0;

      if (!alignment_allowed) begin
        sample_aligned <= 1'b0;
        agreements     <= 3'd0;
      end else if (!sample_aligned) begin
        if (seen_second) begin
          if (agreements != 3'd0 && marker_regular)
            agreements <= agreements + 3'd1;
          else
            agreements <= 3'd1;
        end
      end else if (check_failure) begin
        sample_aligned <= 1'b0;
        check_failed   <= 1'b1;
      end

      if (alignment_complete) begin
        sample_aligned   <= 1'b1;
        aligned_offset   <= marker_offset;
        aligned_position <= marker_position_held;
      end
    end

`ifndef SYNTHESIS
  // CHECK MONITOR
  /*verilator coverage_off*/
  integer check_errors;

  always @(posedge capture_clock or posedge capture_reset)
    if (capture_reset)
      check_errors <= 0;
    else if (label_differs !== (label != marker_label)) begin
      check_errors <= check_errors + 1;
      if (check_errors < 10)
        $display("ERROR: %m: label_differs is %b with label %h and marker label %h at %0t",
                 label_differs, label, marker_label, $time);
    end else if ((word_valid && seen_first) || (word_valid && seen_second) || (seen_first && seen_second)) begin
      check_errors <= check_errors + 1;
      if (check_errors < 10)
        $display("ERROR: %m: a word, seen_first and seen_second fall in one cycle at %0t", $time);
    end else if (marker_seen !== (word_valid && marker_word != {12{marker_level}})) begin
      check_errors <= check_errors + 1;
      if (check_errors < 10)
        $display("ERROR: %m: marker_seen is %b against its direct test at %0t", marker_seen, $time);
    end else if (alignment_complete !== (alignment_allowed && !sample_aligned && seen_second
                                         && agreements == 3'd3 && marker_regular)) begin
      check_errors <= check_errors + 1;
      if (check_errors < 10)
        $display("ERROR: %m: alignment_complete is %b against its direct test at %0t", alignment_complete, $time);
    end
  /*verilator coverage_on*/
`endif

  // TRIGGER TIME FROM THE REF DOMAIN
  wire trigger_seen;
  reg  trigger_previous;

  lib_synchronizer #(.WIDTH(1)) trigger_sync (
    .clock    (capture_clock),
    .reset    (capture_reset | ref_held),
    .data_in  (trigger_toggle),
    .data_out (trigger_seen)
  );

  wire trigger_arrived = trigger_seen ^ trigger_previous;

  // CAPTURE
  // start_offset and capture_length are held by the core through the
  // acquisition, and trigger_time by the ref domain until acknowledged. The
  // start instant is worked out in the cycles after T arrives, and the
  // capture is armed if its first word is still ahead. If it has passed,
  // nothing is written and the capture is reported done and late.
  // A slip shows only at the next marker, so a capture is reported done at
  // the first marker check that passes after its last word is written. A
  // check that fails ends the alignment instead, and the core drops the
  // front end from the acquisition as it does on a clock loss.
  integer    write_column;
  reg [1:0]  trigger_step;
  reg [31:0] start_sum;
  reg [31:0] start_before;            // instant of the word before the first
  reg [11:0] length;
  reg [11:0] last_index;
  reg        armed;
  reg        done_pending;
  reg        done_toggle;
  reg        late_toggle;
  reg        write_even;
  reg        write_odd;
  reg [9:0]  write_address;
  reg [12*COLUMNS-1:0] write_samples;

  reg        start_ok;
  reg [31:0] write_index;             // index of the next word
  reg        in_window;
  reg        last_in_window;

  wire [31:0] start_margin = start_before - label;
  wire        start_ahead  = !start_margin[31] && start_margin != 32'd0;
  wire        write_now    = armed && sample_aligned && word_valid && in_window;

  // The index of the next word and its window tests are registered in the
  // two cycles between words, so a word reads them settled.
  always @(posedge capture_clock or posedge capture_reset)
    if (capture_reset) begin
      write_index    <= 32'd0;
      in_window      <= 1'b0;
      last_in_window <= 1'b0;
    end else begin
      write_index    <= label - start_before;
      in_window      <= write_index[31:12] == 20'd0 && write_index[11:0] < length;
      last_in_window <= write_index[11:0] == last_index;
    end

  always @(posedge capture_clock or posedge capture_reset)
    if (capture_reset) begin
      trigger_previous    <= 1'b0;
      trigger_acknowledge <= 1'b0;
      trigger_step        <= 2'd0;
      start_ok            <= 1'b0;
      start_sum           <= 32'd0;
      start_before        <= 32'd0;
      length              <= 12'd0;
      last_index          <= 12'd0;
      armed               <= 1'b0;
      done_pending        <= 1'b0;
      done_toggle         <= 1'b0;
      late_toggle         <= 1'b0;
      write_even          <= 1'b0;
      write_odd           <= 1'b0;
      write_address       <= 10'd0;
      write_samples       <= {12*COLUMNS{1'b0}};
    end else begin
      write_even <= write_now && !write_index[0];
      write_odd  <= write_now &&  write_index[0];
      if (write_now) begin
        write_address <= write_index[10:1];
        for (write_column = 0; write_column < COLUMNS; write_column = write_column + 1)
          write_samples[12*write_column +: 12] <= word[12*write_column +: 12];
      end

      if (write_now && last_in_window) begin
        armed        <= 1'b0;
        done_pending <= 1'b1;
      end

      if (done_pending && marker_passed) begin
        done_pending <= 1'b0;
        done_toggle  <= ~done_toggle;
      end

      case (trigger_step)
        2'd1: begin
          start_before <= start_sum - 32'd1;
          trigger_step <= 2'd2;
        end
        2'd2: begin
          start_ok     <= start_ahead;
          trigger_step <= 2'd3;
        end
        2'd3: begin
          trigger_step <= 2'd0;
          if (start_ok)
            armed <= 1'b1;
          else begin
            late_toggle <= ~late_toggle;
            done_toggle <= ~done_toggle;
          end
        end
        default: ;
      endcase

      if (!sample_aligned) begin
        armed        <= 1'b0;
        done_pending <= 1'b0;
        trigger_step <= 2'd0;
      end

      if (ref_held) begin
        trigger_previous    <= 1'b0;
        trigger_acknowledge <= 1'b0;
        trigger_step        <= 2'd0;
        armed               <= 1'b0;
        done_pending        <= 1'b0;
      end else if (trigger_arrived) begin
        trigger_previous    <= trigger_seen;
        trigger_acknowledge <= trigger_seen;
        if (sample_aligned && !core_held) begin
          start_sum    <= trigger_time + {16'd0, start_offset};
          length       <= capture_length;
          last_index   <= capture_length - 12'd1;
          trigger_step <= 2'd1;
        end
      end

      if (core_held) begin
        armed        <= 1'b0;
        done_pending <= 1'b0;
        trigger_step <= 2'd0;
        done_toggle  <= 1'b0;
        late_toggle  <= 1'b0;
      end
    end

  // HISTORY BANKS
  genvar column;
  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : columns
      wire [17:0] sample_extended = {{6{write_samples[12*column+11]}}, write_samples[12*column +: 12]};

      mem_dual_clock #(.DEPTH(1024), .WIDTH(18)) history_even (
        .write_clock   (capture_clock),
        .write_enable  (write_even),
        .write_address (write_address),
        .write_data    (sample_extended),
        .read_clock    (core_clock),
        .read_enable   (1'b1),
        .read_address  (history_address_even[10*column +: 10]),
        .read_data     (history_data_even[18*column +: 18])
      );

      mem_dual_clock #(.DEPTH(1024), .WIDTH(18)) history_odd (
        .write_clock   (capture_clock),
        .write_enable  (write_odd),
        .write_address (write_address),
        .write_data    (sample_extended),
        .read_clock    (core_clock),
        .read_enable   (1'b1),
        .read_address  (history_address_odd[10*column +: 10]),
        .read_data     (history_data_odd[18*column +: 18])
      );
    end
  endgenerate

  // CORE SIDE
  wire capture_held_core;

  lib_reset_synchronizer capture_ready_core_sync (
    .clock     (core_clock),
    .reset_in  (capture_reset),
    .reset_out (capture_held_core)
  );

  assign capture_ready = ~capture_held_core;

  wire [5:0] status_seen;

  lib_synchronizer #(.WIDTH(3)) status_sync (
    .clock    (core_clock),
    .reset    (core_reset),
    .data_in  ({check_failed, sample_aligned, word_state == WORD_LOCKED}),
    .data_out (status_seen[2:0])
  );

  lib_synchronizer #(.WIDTH(3)) toggle_sync (
    .clock    (core_clock),
    .reset    (core_reset | capture_held_core),
    .data_in  ({track_toggle, late_toggle, done_toggle}),
    .data_out (status_seen[5:3])
  );

  assign word_aligned = status_seen[0];

  reg [5:1] status_previous;

  // The offset and position are taken when the aligned level arrives, and
  // aligned follows a cycle later. After that they change only with the track
  // toggle, and stay held for a marker interval.
  always @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      status_previous  <= 5'd0;
      aligned          <= 1'b0;
      sample_offset    <= 16'd0;
      arrival_position <= 4'd0;
      check_error      <= 1'b0;
      capture_written  <= 1'b0;
      capture_late     <= 1'b0;
    end else begin
      status_previous <= status_seen[5:1];
      if (capture_held_core)
        status_previous[5:3] <= 3'b000;

      if ((status_seen[1] && !status_previous[1]) || (status_seen[5] ^ status_previous[5])) begin
        sample_offset    <= aligned_offset;
        arrival_position <= aligned_position;
      end
      aligned <= status_seen[1] && status_previous[1];

      check_error     <= status_seen[2] && !status_previous[2];
      capture_written <= !capture_held_core && (status_seen[3] ^ status_previous[3]);
      capture_late    <= !capture_held_core && (status_seen[4] ^ status_previous[4]);
    end

  // TRACE TAP
  // Every word is copied with the state around it, and the channel is picked from the copy. The
  // label of a word is counted up in the cycle after it, so it is taken a cycle later than the
  // word, which holds for three cycles.
  generate
    if (TRACE_TAPS) begin : trace
      wire [2:0]          channel;
      reg  [12*LANES-1:0] tap_word;
      reg  [15:0]         tap_label;
      reg  [1:0]          tap_word_state;
      reg                 tap_aligned;
      reg  [1:0]          tap_valid;
      reg                 entry_valid;
      reg  [53:0]         entry;

      lib_synchronizer #(.WIDTH(3)) trace_channel_sync (
        .clock    (capture_clock),
        .reset    (capture_reset),
        .data_in  (trace_channel),
        .data_out (channel)
      );

      always @(posedge capture_clock or posedge capture_reset)
        if (capture_reset) begin
          tap_valid   <= 2'd0;
          entry_valid <= 1'b0;
        end else begin
          tap_valid   <= {tap_valid[0], word_valid};
          entry_valid <= tap_valid[1];
        end

      always @(posedge capture_clock) begin
        tap_word       <= word;
        tap_label      <= label[15:0];
        tap_word_state <= word_state;
        tap_aligned    <= sample_aligned;
        if (tap_valid[1])
          entry <= {tap_aligned, tap_word_state == WORD_LOCKED, tap_label,
                    tap_word[12*MARKER +: 12], tap_word[12*FRAME +: 12],
                    tap_word[12*channel +: 12]};
      end

      assign trace_valid = entry_valid;
      assign trace_entry = entry;
    end else begin : no_trace
      assign trace_valid = 1'b0;
      assign trace_entry = 54'd0;
    end
  endgenerate

endmodule
