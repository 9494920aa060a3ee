`timescale 1ns / 1ps

// Capture side testbench: two front ends driven bit by bit, the ref time base and the monitor.
module capture_tb;

  localparam COLUMNS   = 8;
  localparam USED      = 2;           // front ends driven, of four
  localparam real MARKER_DELAY = 0.71;
  localparam SWEEP_STEPS = 64;

  // CLOCKS
  reg ref_clock  = 1'b0;
  reg core_clock = 1'b0;

  always begin
    ref_clock = 1'b1;
    #16;
    ref_clock = 1'b0;
    #16;
  end

  initial begin
    #3;
    forever begin
      core_clock = 1'b1;
      #10;
      core_clock = 1'b0;
      #10;
    end
  end

  // RESETS
  reg       por = 1'b1;
  reg       pin = 1'b0;             // board reset pin: every domain and the dividers, not the configuration
  reg       ref_domain_reset = 1'b0;
  reg       core_domain_reset = 1'b0;
  reg [3:0] capture_domain_reset = 4'd0;

  wire ref_reset;
  wire core_reset;
  wire core_configuration_reset;
  wire power_on = por | pin;

  lib_reset_synchronizer ref_reset_sync (.clock(ref_clock), .reset_in(power_on | ref_domain_reset), .reset_out(ref_reset));
  lib_reset_synchronizer core_reset_sync (.clock(core_clock), .reset_in(power_on | core_domain_reset), .reset_out(core_reset));
  lib_reset_synchronizer core_configuration_sync (.clock(core_clock), .reset_in(por), .reset_out(core_configuration_reset));

  // FRONT ENDS
  wire [3:0]  fe_bit_clock;
  wire [31:0] fe_data;
  wire [3:0]  fe_frame;

  frontend_source #(.FRONT_END(0)) source0 (.bit_clock(fe_bit_clock[0]), .data(fe_data[7:0]),  .frame(fe_frame[0]));
  frontend_source #(.FRONT_END(1)) source1 (.bit_clock(fe_bit_clock[1]), .data(fe_data[15:8]), .frame(fe_frame[1]));

  // TIME BASE
  wire [31:0] sample_count;
  wire        marker_toggle;
  wire [31:0] marker_count;
  wire [3:0]  trigger_toggle;
  wire [31:0] trigger_time;
  wire [3:0]  trigger_acknowledge;
  wire        pulser_trigger;
  wire        pulser_trigger_next;
  wire        trigger_request;
  reg  [15:0] trigger_lead = 16'd64;
  wire        trigger_idle;
  wire        trigger_report;
  wire [31:0] trigger_report_time;
  wire        ref_ready;
  wire [3:0]  capture_reset;

  sample_timebase timebase (
    .ref_clock           (ref_clock),
    .ref_reset           (ref_reset),
    .core_clock          (core_clock),
    .core_reset          (core_reset),
    .capture_reset       (capture_reset),
    .sample_count        (sample_count),
    .marker_toggle       (marker_toggle),
    .marker_count        (marker_count),
    .trigger_toggle      (trigger_toggle),
    .trigger_time        (trigger_time),
    .trigger_acknowledge (trigger_acknowledge),
    .pulser_trigger      (pulser_trigger),
    .pulser_trigger_next (pulser_trigger_next),
    .trigger_request     (trigger_request),
    .trigger_lead        (trigger_lead),
    .trigger_idle        (trigger_idle),
    .trigger_report      (trigger_report),
    .trigger_report_time (trigger_report_time),
    .ref_ready           (ref_ready)
  );

  // routing from the ref domain to the capture domains
  wire        marker_toggle_routed;
  wire [31:0] marker_count_routed;
  assign #(MARKER_DELAY) marker_toggle_routed = marker_toggle;
  assign #(MARKER_DELAY) marker_count_routed  = marker_count;

  // MONITOR
  wire [3:0]  clock_activity;
  wire [3:0]  capture_ready;
  wire [3:0]  aligned;
  wire [63:0] sample_offset;
  wire [15:0] arrival_position;
  wire [3:0]  check_error;
  wire [3:0]  capture_written;
  wire [3:0]  capture_late;
  wire [3:0]  clock_stop;
  wire [3:0]  divider_reset;
  wire [3:0]  fe_hold_reset;
  wire [3:0]  align_enable;
  wire [31:0] align_latency;
  wire [15:0] align_position;
  wire [31:0] align_shift;
  reg         capture_request = 1'b0;
  reg  [3:0]  capture_set = 4'b0011;
  wire        capture_done;
  wire        capture_aborted;
  reg  [7:0]  adc_latency = 8'd8;
  reg  [11:0] nominal_phase = {4{3'd3}};
  reg  [3:0]  nominal_phase_write = 4'd0;
  reg  [3:0]  fe_realign = 4'd0;
  wire [3:0]  fe_usable;
  wire [3:0]  fe_lost;
  wire [3:0]  fe_aligned;
  wire [3:0]  fe_clock_present;
  wire [3:0]  event_clock_lost;
  wire [3:0]  event_offset_changed;
  wire [3:0]  event_check_error;
  wire        event_ref_reset;
  wire [63:0] fe_offset;

  frontend_monitor monitor (
    .core_clock           (core_clock),
    .core_reset           (core_reset),
    .configuration_reset  (core_configuration_reset),
    .clock_activity       (clock_activity),
    .capture_ready        (capture_ready),
    .aligned              (aligned),
    .sample_offset        (sample_offset),
    .arrival_position     (arrival_position),
    .check_error          (check_error),
    .capture_written      (capture_written),
    .capture_late         (capture_late),
    .clock_stop           (clock_stop),
    .divider_reset        (divider_reset),
    .fe_hold_reset        (fe_hold_reset),
    .align_enable         (align_enable),
    .align_latency        (align_latency),
    .align_position       (align_position),
    .align_shift          (align_shift),
    .ref_ready            (ref_ready),
    .trigger_idle         (trigger_idle),
    .trigger_report       (trigger_report),
    .trigger_request      (trigger_request),
    .capture_request      (capture_request),
    .capture_set          (capture_set),
    .capture_done         (capture_done),
    .capture_aborted      (capture_aborted),
    .adc_latency          (adc_latency),
    .nominal_phase        (nominal_phase),
    .nominal_phase_write  (nominal_phase_write),
    .fe_realign           (fe_realign),
    .fe_usable            (fe_usable),
    .fe_lost              (fe_lost),
    .fe_aligned           (fe_aligned),
    .fe_clock_present     (fe_clock_present),
    .event_clock_lost     (event_clock_lost),
    .event_offset_changed (event_offset_changed),
    .event_check_error    (event_check_error),
    .event_ref_reset      (event_ref_reset),
    .fe_offset            (fe_offset)
  );

  // CAPTURE DOMAINS
  reg  [15:0]  start_offset = 16'd0;
  reg  [11:0]  capture_length = 12'd64;
  reg  [159:0] history_address_even = 160'd0;
  reg  [159:0] history_address_odd = 160'd0;
  wire [287:0] history_data_even;
  wire [287:0] history_data_odd;
  wire [3:0]   capture_clock;
  wire [3:0]   word_aligned;

  genvar front_end;
  generate
    for (front_end = 0; front_end < USED; front_end = front_end + 1) begin : captures
      frontend_capture capture (
        .fe_bit_clock          (fe_bit_clock[front_end]),
        .fe_data               (fe_data[8*front_end +: 8]),
        .fe_frame              (fe_frame[front_end]),
        .por_reset             (power_on),
        .clock_stop            (clock_stop[front_end]),
        .divider_reset         (divider_reset[front_end]),
        .capture_reset_request (power_on | fe_hold_reset[front_end] | capture_domain_reset[front_end]),
        .capture_reset_source  (power_on | fe_hold_reset[front_end] | capture_domain_reset[front_end]),
        .capture_clock         (capture_clock[front_end]),
        .capture_reset         (capture_reset[front_end]),
        .ref_reset             (ref_reset),
        .marker_toggle         (marker_toggle_routed),
        .marker_count          (marker_count_routed),
        .trigger_toggle        (trigger_toggle[front_end]),
        .trigger_time          (trigger_time),
        .trigger_acknowledge   (trigger_acknowledge[front_end]),
        .core_clock            (core_clock),
        .core_reset            (core_reset),
        .align_enable          (align_enable[front_end]),
        .adc_latency           (align_latency[8*front_end +: 8]),
        .reference_position    (align_position[4*front_end +: 4]),
        .reference_shift       (align_shift[8*front_end +: 8]),
        .start_offset          (start_offset),
        .capture_length        (capture_length),
        .clock_activity        (clock_activity[front_end]),
        .capture_ready         (capture_ready[front_end]),
        .word_aligned          (word_aligned[front_end]),
        .aligned               (aligned[front_end]),
        .sample_offset         (sample_offset[16*front_end +: 16]),
        .arrival_position      (arrival_position[4*front_end +: 4]),
        .check_error           (check_error[front_end]),
        .capture_written       (capture_written[front_end]),
        .capture_late          (capture_late[front_end]),
        .history_address_even  (history_address_even[80*front_end +: 80]),
        .history_address_odd   (history_address_odd[80*front_end +: 80]),
        .history_data_even     (history_data_even[144*front_end +: 144]),
        .history_data_odd      (history_data_odd[144*front_end +: 144])
      );
    end
  endgenerate

  // front ends 2 and 3 have no clock
  assign fe_bit_clock[3:2]        = 2'b00;
  assign fe_data[31:16]           = 16'd0;
  assign fe_frame[3:2]            = 2'b00;
  assign clock_activity[3:2]      = 2'b00;
  assign capture_ready[3:2]       = 2'b00;
  assign aligned[3:2]             = 2'b00;
  assign sample_offset[63:32]     = 32'd0;
  assign check_error[3:2]         = 2'b00;
  assign capture_written[3:2]     = 2'b00;
  assign capture_late[3:2]        = 2'b00;
  assign trigger_acknowledge[3:2] = 2'b00;
  assign capture_reset[3:2]       = 2'b11;
  assign capture_clock[3:2]       = 2'b00;
  assign word_aligned[3:2]        = 2'b00;
  assign arrival_position[15:8]   = 8'd0;
  assign history_data_even[287:144] = 144'd0;
  assign history_data_odd[287:144]  = 144'd0;

  // RESULTS
  integer passed = 0;
  integer failed = 0;

  task check;
    input       condition;
    input [8*96-1:0] name;
    begin
      if (condition)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0t: %0s", $time, name);
      end
    end
  endtask

  // SAMPLE INSTANTS
  // The ADC sample of absolute ref edge n is sent by the sources. A ref reset
  // restarts the count, so the testbench keeps the absolute edge of count 0.
  integer ref_edge = -1;
  integer count_base = 0;
  reg     count_valid = 1'b0;
  reg [31:0] previous_count = 32'd0;
  integer count_errors = 0;

  always @(posedge ref_clock) begin
    ref_edge = $rtoi($realtime / 32.0 + 0.5);
    #1;
    if (!ref_reset && sample_count != 32'd0) begin
      if (count_valid && sample_count != previous_count + 32'd1)
        count_errors = count_errors + 1;
      count_base  = ref_edge - sample_count;
      count_valid = 1'b1;
    end else
      count_valid = 1'b0;
    previous_count = sample_count;
  end

  // EVENT COUNTERS
  integer clock_lost_events [0:1];
  integer check_error_events [0:1];
  integer offset_changed_events [0:1];
  integer ref_reset_events = 0;
  integer late_events = 0;
  integer written_events = 0;         // capture_written of front end 0
  reg [3:0] lost_at_done = 4'd0;      // fe_lost in the cycle of capture_done
  real    done_time = 0.0;
  integer aborted_events = 0;
  integer early_trigger_violations = 0;
  integer trigger_arrivals = 0;
  integer pulser_errors = 0;
  integer pulses = 0;

  initial begin
    clock_lost_events[0] = 0;     clock_lost_events[1] = 0;
    check_error_events[0] = 0;    check_error_events[1] = 0;
    offset_changed_events[0] = 0; offset_changed_events[1] = 0;
  end

  always @(posedge core_clock) begin
    if (event_clock_lost[0]) clock_lost_events[0] = clock_lost_events[0] + 1;
    if (event_clock_lost[1]) clock_lost_events[1] = clock_lost_events[1] + 1;
    if (event_check_error[0]) check_error_events[0] = check_error_events[0] + 1;
    if (event_check_error[1]) check_error_events[1] = check_error_events[1] + 1;
    if (event_offset_changed[0]) offset_changed_events[0] = offset_changed_events[0] + 1;
    if (event_offset_changed[1]) offset_changed_events[1] = offset_changed_events[1] + 1;
    if (event_ref_reset) ref_reset_events = ref_reset_events + 1;
    if (|capture_late) late_events = late_events + 1;
    if (capture_aborted) aborted_events = aborted_events + 1;
    if (capture_written[0]) written_events = written_events + 1;
    if (capture_done) begin
      lost_at_done = fe_lost;
      done_time    = $realtime;
    end
  end

  // T BEFORE THE CAPTURE START
  // Checked in every capture domain when T arrives there, in the ref domain
  // at the pulser and in the core by the report preceding capture_done.
  always @(posedge capture_clock[0])
    if (captures[0].capture.trigger_step == 2'd3 && captures[0].capture.sample_aligned && !captures[0].capture.ref_held) begin
      trigger_arrivals = trigger_arrivals + 1;
      if (!captures[0].capture.start_ok)
        early_trigger_violations = early_trigger_violations + 1;
    end

  always @(posedge capture_clock[1])
    if (captures[1].capture.trigger_step == 2'd3 && captures[1].capture.sample_aligned && !captures[1].capture.ref_held) begin
      trigger_arrivals = trigger_arrivals + 1;
      if (!captures[1].capture.start_ok)
        early_trigger_violations = early_trigger_violations + 1;
    end

  reg pulser_previous = 1'b0;
  integer pulse_length = 0;

  // The pin's I/O register, loaded from the next state, must follow the pulse register exactly.
  reg pulser_pin = 1'b0;
  reg pulser_reset_previous = 1'b1;

  always @(posedge ref_clock)
    pulser_pin <= pulser_trigger_next;

  always @(posedge ref_clock) begin
    #2;
    if (!ref_reset && !pulser_reset_previous && pulser_pin !== pulser_trigger)
      pulser_errors = pulser_errors + 1;
    pulser_reset_previous = ref_reset;
  end

  always @(posedge ref_clock) begin
    #2;
    if (pulser_trigger && !pulser_previous) begin
      pulses = pulses + 1;
      if (sample_count != timebase.trigger_time)
        pulser_errors = pulser_errors + 1;
      pulse_length = 1;
    end else if (pulser_trigger)
      pulse_length = pulse_length + 1;
    else if (pulser_previous && pulse_length != 8)
      pulser_errors = pulser_errors + 1;
    pulser_previous = pulser_trigger;
  end


  // SEQUENCER
  reg [31:0] last_trigger = 32'd0;
  integer    last_trigger_base = 0;
  reg        report_seen = 1'b0;

  integer pulses_at_request = 0;
  integer reports_before_pulse = 0;

  always @(posedge core_clock) begin
    if (trigger_request)
      pulses_at_request = pulses;
    if (trigger_report && (pulses == pulses_at_request || pulser_trigger))
      reports_before_pulse = reports_before_pulse + 1;
  end

  always @(posedge core_clock)
    if (trigger_report) begin
      last_trigger      <= trigger_report_time;
      last_trigger_base <= count_base;
      report_seen       <= 1'b1;
    end

  integer outcome;     // 1 done, 2 aborted, 0 timed out

  task acquire;
    input [3:0]  set;
    input [15:0] offset;
    input [11:0] length;
    integer cycles;
    begin
      @(negedge core_clock);
      capture_set     = set;
      start_offset    = offset;
      capture_length  = length;
      report_seen     = 1'b0;
      capture_request = 1'b1;
      @(negedge core_clock);
      capture_request = 1'b0;
      outcome = 0;
      cycles  = 0;
      while (outcome == 0 && cycles < 400000) begin
        @(posedge core_clock);
        #1;
        if (capture_done)
          outcome = 1;
        else if (capture_aborted)
          outcome = 2;
        cycles = cycles + 1;
      end
      if (outcome == 1 && !report_seen)
        outcome = 3;
    end
  endtask

  // History of one front end against the samples sent at T + START_OFFSET + i.
  integer history_errors;

  task compare_history;
    input integer fe;
    input integer length;
    begin
      compare_shifted(fe, length, 0);
    end
  endtask

  task compare_shifted;
    input integer fe;
    input integer length;
    input integer shift;
    integer index;
    integer column;
    integer instant;
    reg [17:0] expected;
    reg [17:0] seen;
    begin
      history_errors = 0;
      for (index = 0; index < length; index = index + 2) begin
        @(negedge core_clock);
        for (column = 0; column < COLUMNS; column = column + 1) begin
          history_address_even[80*fe + 10*column +: 10] = index / 2;
          history_address_odd[80*fe + 10*column +: 10]  = index / 2;
        end
        @(posedge core_clock);
        @(negedge core_clock);
        for (column = 0; column < COLUMNS; column = column + 1) begin
          instant  = last_trigger + start_offset + index + last_trigger_base + shift;
          expected = extended(sent_value(fe, instant, column));
          seen     = history_data_even[144*fe + 18*column +: 18];
          if (seen !== expected) begin
            if (history_errors < 4)
              $display("  fe%0d column %0d address %0d: %h, sent %h (sample %0d)", fe, column, index, seen, expected, instant);
            history_errors = history_errors + 1;
          end
          expected = extended(sent_value(fe, instant + 1, column));
          seen     = history_data_odd[144*fe + 18*column +: 18];
          if (seen !== expected) begin
            if (history_errors < 4)
              $display("  fe%0d column %0d address %0d: %h, sent %h (sample %0d)", fe, column, index + 1, seen, expected, instant + 1);
            history_errors = history_errors + 1;
          end
        end
      end
    end
  endtask

  function [17:0] extended;
    input [11:0] value;
    begin
      extended = {{6{value[11]}}, value};
    end
  endfunction

  function [11:0] sent_value;
    input integer fe;
    input integer instant;
    input integer column;
    begin
      if (fe == 0)
        sent_value = source0.sample_value(instant, column);
      else
        sent_value = source1.sample_value(instant, column);
    end
  endfunction

  // One acquisition of both front ends, checked against the samples sent.
  task capture_and_check;
    input [3:0]  set;
    input [15:0] offset;
    input [11:0] length;
    input [8*48-1:0] name;
    integer fe;
    begin
      acquire(set, offset, length);
      check(outcome == 1, {name, ": capture done after the report"});
      for (fe = 0; fe < USED; fe = fe + 1)
        if (set[fe] && outcome == 1) begin
          compare_history(fe, length);
          check(history_errors == 0, {name, ": history matches the samples sent"});
        end
    end
  endtask

  task wait_core;
    input integer cycles;
    begin
      repeat (cycles) @(posedge core_clock);
    end
  endtask

  task wait_usable;
    input [3:0] set;
    input integer limit_us;
    integer cycles;
    begin
      cycles = 0;
      while ((fe_usable & set) != set && cycles < limit_us * 50) begin
        @(posedge core_clock);
        cycles = cycles + 1;
      end
    end
  endtask

  task pulse_realign;
    input integer fe;
    begin
      @(negedge core_clock);
      fe_realign[fe] = 1'b1;
      @(negedge core_clock);
      fe_realign[fe] = 1'b0;
    end
  endtask

  // Phase of the divided clock against the words at the pins, 0 or 1: the
  // bit position of its rising edge within a word, halved, modulo 2.
  integer restart_phase;

  task measure_phase;
    input integer fe;
    real edge_time;
    real position;
    integer bit_position;
    begin
      @(posedge capture_clock[fe]);
      edge_time = $realtime;
      if (fe == 0)
        position = (edge_time - source0.latency * 32.0 - source0.skew) / (32.0 / 12.0) - 0.5;
      else
        position = (edge_time - source1.latency * 32.0 - source1.skew) / (32.0 / 12.0) - 0.5;
      bit_position  = $rtoi(position + 1000.5) % 12;
      restart_phase = (bit_position / 2) % 2;
    end
  endtask

  // NOMINAL_PHASE write for front end 0
  task write_phase;
    input [2:0] phase;
    begin
      @(negedge core_clock);
      nominal_phase[2:0]     = phase;
      nominal_phase_write[0] = 1'b1;
      @(negedge core_clock);
      nominal_phase_write[0] = 1'b0;
    end
  endtask

  task pulse_pin;
    begin
      @(negedge core_clock);
      pin = 1'b1;
      #(1024);
      pin = 1'b0;
    end
  endtask

  // Arrival u = q - 12 k of front end 0 at its last accepted marker
  function integer arrival_now;
    input dummy;
    integer shift;
    begin
      shift       = fe_offset[15:0];
      shift       = shift - adc_latency - 1;
      arrival_now = arrival_position[3:0];
      arrival_now = arrival_now - 12 * shift;
    end
  endfunction

  // WORD EDGE RULE
  // The marker arrives MARKER_DELAY after its ref edge and is seen at the
  // first sampling edge after that, at the centre of an even bit (clock as
  // sent) or an odd bit (inverted). The word edge is the skew at which the
  // arrival meets the last sampling edge of a word, and FE_OFFSET of a front
  // end labelled correctly is ADC_LATENCY + 1 plus the word edges below s.
  function real word_edge;
    input inverted;
    begin
      word_edge = 32.0 + MARKER_DELAY - ((inverted ? 11.0 : 10.0) + 0.5) * 32.0 / 12.0;
    end
  endfunction

  function integer rule_offset;
    input real skew;
    input      inverted;
    real       words;
    begin
      words = (skew - word_edge(inverted)) / 32.0;
      rule_offset = adc_latency + 1 + $rtoi(words + 1000.0) - 1000;
    end
  endfunction

  task wait_aligned;
    input integer limit_us;
    integer cycles;
    begin
      cycles = 0;
      while (!fe_aligned[0] && cycles < limit_us * 50) begin
        @(posedge core_clock);
        cycles = cycles + 1;
      end
      wait_core(4);
    end
  endtask

  // Front end 0 aligned by the bring-up procedure, NOMINAL_PHASE then
  // FE_REALIGN, at skew s and the given clock polarity. Its clock is stopped
  // for 2 us meanwhile, so the skew and polarity change without a slip.
  task realign_at;
    input [2:0] phase;
    input real  skew;
    input       inverted;
    begin
      write_phase(phase);
      source0.clock_enabled = 1'b0;
      #(2_000);
      source0.skew           = skew;
      source0.clock_inverted = inverted;
      source0.clock_enabled  = 1'b1;
      pulse_realign(0);
      wait_core(40);
      wait_usable(4'b0011, 80);
      $display("%0t: front end 0 aligned at P %0d, s %5.2f ns, inverted %0d: position %0d, offset %0d, u %0d", $time,
               phase, skew, inverted, arrival_position[3:0], fe_offset[15:0], arrival_now(0));
    end
  endtask

  // Skew of front end 0 drifted at 0.1 ns/us with the clock running, then
  // held for three marker intervals so that the reference follows.
  task drift_to;
    input real skew;
    begin
      source0.skew_rate = (skew > source0.skew) ? 0.0001 : -0.0001;
      while ((source0.skew_rate > 0.0 && source0.skew < skew) || (source0.skew_rate < 0.0 && source0.skew > skew))
        #(100);
      source0.skew_rate = 0.0;
      wait_core(300);
      $display("%0t: drift ended at s %5.2f ns: position %0d, offset %0d, u %0d", $time, source0.skew,
               arrival_position[3:0], fe_offset[15:0], arrival_now(0));
    end
  endtask

  // Clock of front end 0 stopped for 5 us while its skew steps, restarted
  // with the given polarity, optionally across a board pin reset. The
  // measured move u - u0 must be the one planned, so that the case takes
  // the branch of the offset check it is meant for. An accepted front end
  // must place sample zero at address 0.
  integer move_before;
  integer move_changed;

  task step_case;
    input real    skew;
    input         inverted;
    input         pin_reset;
    input integer move;
    input         flagged;
    input [8*56-1:0] name;
    begin
      move_before  = arrival_now(0);
      move_changed = offset_changed_events[0];
      source0.clock_enabled = 1'b0;
      #(2_000);
      source0.skew           = skew;
      source0.clock_inverted = inverted;
      if (pin_reset)
        pulse_pin;
      #(3_000);
      source0.clock_enabled = 1'b1;
      wait_aligned(80);
      wait_usable(4'b0011, 20);
      $display("%0t: %0s: s %5.2f ns, inverted %0d: position %0d, offset %0d, u %0d then %0d, usable %b, flagged %0d",
               $time, name, skew, inverted, arrival_position[3:0], fe_offset[15:0], move_before, arrival_now(0),
               fe_usable[0], offset_changed_events[0] - move_changed);
      check(arrival_now(0) - move_before == move, {name, ": measured move as planned"});
      if (flagged)
        check(offset_changed_events[0] == move_changed + 1 && fe_lost[0] && !fe_usable[0],
              {name, ": STICKY.FE_OFFSET_CHANGED, masked"});
      else begin
        check(fe_usable[0] && offset_changed_events[0] == move_changed, {name, ": usable, no flag"});
        capture_and_check(4'b0011, 16'd0, 12'd64, name);
      end
    end
  endtask

  // Wall time at which the last sample of the latest capture has left front
  // end 0.
  function real last_sample_time;
    input dummy;
    begin
      last_sample_time = (last_trigger + start_offset + capture_length + last_trigger_base + source0.latency) * 32.0
                         + source0.skew;
    end
  endfunction

  // An acquisition with a 96 ns gap on front end 0 the given time before
  // the end. START_OFFSET is chosen so that the last sample falls about half
  // a marker interval before the marker that checks it.
  task gap_near_end;
    input [11:0] length;
    input real   before_end;
    reg [31:0]   end_count;
    reg [15:0]   offset;
    real         gap_time;
    begin
      written_before = written_events;
      events_before  = check_error_events[0];
      @(negedge core_clock);
      end_count = sample_count + trigger_lead + 2 + length - 1 + adc_latency + 1;
      offset    = (32 - end_count) & 63;
      report_seen = 1'b0;
      fork
        acquire(4'b0011, offset, length);
        begin
          wait (report_seen);
          gap_time = last_sample_time(0) - before_end;
          $display("%0t: gap at %0.0f ns, last marker before the end at count %0d, end at %0d", $time, gap_time,
                   (last_trigger + offset + length - 1 + adc_latency + 1) & ~32'd63,
                   last_trigger + offset + length - 1 + adc_latency + 1);
          if (gap_time > $realtime)
            #(gap_time - $realtime);
          source0.clock_enabled = 1'b0;
          #(96);
          source0.clock_enabled = 1'b1;
        end
      join
      compare_history(1, length);
    end
  endtask

  // SCENARIOS
  integer step;
  integer attempt;
  integer seen_phases;
  integer offset_first;
  integer position_first;
  integer offset_second;
  integer step_failures;
  real    arrival;
  integer events_before;
  integer lost_before;
  integer written_before;
  integer changed_before;
  reg     bad_input;
  integer sweep_history_errors;
  integer sweep_mismatches;

  task sweep;
    input tracking;
    real    edge_before;
    integer shift;
    integer boundary_steps;
    begin
      step_failures = 0;
      boundary_steps = 0;
      for (step = 0; step < SWEEP_STEPS; step = step + 1) begin
        // The phase is written before the skew steps, so that FE_REALIGN
        // follows the step as closely as before.
        arrival = 32.0 + MARKER_DELAY - (0.25 + step * 32.0 / SWEEP_STEPS) + 32.0 / 12.0;
        if (tracking)
          write_phase((arrival >= 32.0) ? 3'd5 : $rtoi(arrival / (32.0 / 6.0)));
        else
          write_phase(3'd3);
        source0.skew = 0.25 + step * 32.0 / SWEEP_STEPS;
        // last sampling edge of the word before instant B - ADC_LATENCY
        edge_before = source0.skew - 32.0 + 10.5 * 32.0 / 12.0;
        shift = (!tracking && edge_before < MARKER_DELAY) ? 1 : 0;
        boundary_steps = boundary_steps + shift;
        seen_phases = 0;
        attempt = 0;
        offset_first = -1;
        position_first = -1;
        sweep_history_errors = 0;
        sweep_mismatches = 0;
        // Four core cycles move the restart by 80 ns, half a capture clock
        // period modulo 10.67 ns, so successive attempts alternate phases.
        while (seen_phases != 3 && attempt < 8) begin
          wait_core(4 * attempt + step % 4);
          pulse_realign(0);
          wait_core(40);
          wait_usable(4'b0011, 40);
          measure_phase(0);
          seen_phases = seen_phases | (1 << restart_phase);
          if (offset_first < 0) begin
            offset_first   = fe_offset[15:0];
            position_first = arrival_position[3:0];
          end else if (fe_offset[15:0] != offset_first || arrival_position[3:0] != position_first)
            sweep_mismatches = sweep_mismatches + 1;
          acquire(4'b0001, 16'd0, 12'd16);
          if (outcome != 1)
            sweep_history_errors = sweep_history_errors + 1;
          else begin
            compare_shifted(0, 16, shift);
            sweep_history_errors = sweep_history_errors + history_errors;
          end
          attempt = attempt + 1;
        end
        $display("sweep s %5.2f ns  P %0d  position %2d  offset %0d  restarts %0d  phases %b  late %0d  errors %0d %0d",
                 source0.skew, nominal_phase[2:0], position_first, offset_first, attempt, seen_phases[1:0],
                 shift, sweep_history_errors, sweep_mismatches);
        if (seen_phases != 3 || sweep_history_errors != 0 || sweep_mismatches != 0)
          step_failures = step_failures + 1;
        else if (tracking && offset_first != rule_offset(source0.skew, source0.clock_inverted)) begin
          $display("sweep s %5.2f ns: offset %0d, the word edge rule gives %0d", source0.skew, offset_first,
                   rule_offset(source0.skew, source0.clock_inverted));
          step_failures = step_failures + 1;
        end
      end
      if (!tracking && boundary_steps == 0)
        step_failures = step_failures + 1;
    end
  endtask

  task pulse_ref_reset;
    begin
      @(negedge ref_clock);
      ref_domain_reset = 1'b1;
      #(1024);
      ref_domain_reset = 1'b0;
    end
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    bad_input = $test$plusargs("bad_input");
    if ($test$plusargs("rising_only")) begin
      force captures[0].capture.marker_fall = captures[0].capture.marker_rise;
      $display("rising only: front end 0 ignores its falling-edge marker samples");
    end
    if (bad_input) begin
      source0.value_shift = 1;
      $display("bad input: front end 0 sends the sample after the one due");
    end

    source0.skew = 16.0;
    source1.skew = 9.0;
    source1.skew_rate = 0.00002;      // 0.02 ns per us between 6 and 26 ns
    source1.skew_low  = 6.0;
    source1.skew_high = 26.0;
    #200;
    por = 1'b0;

    // Start-up
    wait_usable(4'b0011, 60);
    check(fe_usable[1:0] == 2'b11, "start-up: both front ends usable");
    check(fe_offset[15:0] == 16'd9 && fe_offset[31:16] == 16'd9, "start-up: offsets are ADC_LATENCY + 1");
    $display("%0t: aligned, offsets %0d %0d, positions %0d %0d", $time, fe_offset[15:0], fe_offset[31:16],
             arrival_position[3:0], arrival_position[7:4]);

    // Labelling
    capture_and_check(4'b0011, 16'd0, 12'd64, "labelling");
    capture_and_check(4'b0011, 16'd37, 12'd2048, "full length");

    // EVERY FRONT END MASKED
    // The aligned front ends capture anyway, so the acquisition waits for them.
    acquire(4'b0000, 16'd0, 12'd490);
    check(outcome == 1 && $realtime > last_sample_time(0), "empty set: done after the last sample");
    compare_history(0, 490);
    check(history_errors == 0, "empty set: history of front end 0 matches the samples sent");
    compare_history(1, 490);
    check(history_errors == 0, "empty set: history of front end 1 matches the samples sent");

    // Marker phase sweep across one sample. At each step the skew moves by
    // 0.5 ns, NOMINAL_PHASE is set where the arrival is expected, and front
    // end 0 is realigned until its divider has restarted in both phases.
    sweep(1);
    check(step_failures == 0, "sweep at the expected phase: sample zero at one address, both divider phases, every step");
    check(clock_lost_events[0] == 0 && check_error_events[0] == 0, "sweep: no loss or check error on front end 0");
    check(clock_lost_events[1] == 0 && check_error_events[1] == 0 && offset_changed_events[1] == 0,
          "sweep: front end 1 undisturbed");

    // The same sweep at the default NOMINAL_PHASE of 3. Within each step both
    // divider phases must give the same address. Where the first edge to see
    // the marker falls in the word of instant B - ADC_LATENCY (skew below
    // 4.71 ns here) the rule gives that word B - ADC_LATENCY - 1, so address
    // i is expected to hold the sample after the one due there, and the right
    // one elsewhere.
    sweep(0);
    check(step_failures == 0, "sweep at phase 3: both divider phases agree, labels as the rule predicts");

    // Drift at the default nominal phase: 8 ns to 28 ns over 200 us while
    // capturing, with no realignment.
    write_phase(3'd3);
    source0.skew = 8.0;
    pulse_realign(0);
    wait_core(40);
    wait_usable(4'b0011, 40);
    events_before = check_error_events[0] + offset_changed_events[0] + clock_lost_events[0];
    source0.skew_rate = 0.0001;
    for (attempt = 0; attempt < 8; attempt = attempt + 1) begin
      capture_and_check(4'b0011, 16'd0, 12'd64, "drift");
      #(20_000);
    end
    source0.skew_rate = 0.0;
    $display("%0t: drift ended at s %5.2f ns", $time, source0.skew);
    check(check_error_events[0] + offset_changed_events[0] + clock_lost_events[0] == events_before
          && fe_usable[0], "drift: no event, front end 0 stays usable");

    // Ref reset alone, while idle and then in mid-capture.
    offset_first  = fe_offset[15:0];
    offset_second = fe_offset[31:16];
    events_before = ref_reset_events;
    pulse_ref_reset;
    wait_usable(4'b0011, 40);
    check(ref_reset_events == events_before + 1, "ref reset: flagged once");
    check(fe_usable[1:0] == 2'b11 && fe_offset[15:0] == offset_first && fe_offset[31:16] == offset_second
          && offset_changed_events[0] + offset_changed_events[1] == 0, "ref reset: realigned with the same offsets");
    check(fe_lost[1:0] == 2'b00 && clock_lost_events[0] + clock_lost_events[1] == 0, "ref reset: front ends not lost");
    capture_and_check(4'b0011, 16'd5, 12'd64, "after ref reset");

    fork
      acquire(4'b0011, 16'd0, 12'd2048);
      begin
        #(20_000);
        pulse_ref_reset;
      end
    join
    check(outcome == 2, "ref reset in mid-capture: capture aborted");
    capture_and_check(4'b0011, 16'd0, 12'd256, "repeated after abort");

    // A single dropped bit-clock edge on front end 0.
    lost_before = check_error_events[0];
    source0.drop_edge;
    wait_core(200);
    check(fe_lost[0] && check_error_events[0] == lost_before + 1, "dropped edge: flagged and masked");
    wait_usable(4'b0011, 60);
    check(fe_usable[0] && fe_offset[15:0] == offset_first && offset_changed_events[0] == 0,
          "dropped edge: realigned to the same offset");
    capture_and_check(4'b0011, 16'd0, 12'd64, "after dropped edge");

    // A 96 ns gap on front end 0: three words go missing, the frame line
    // stays in step, and the next marker shows the slip.
    lost_before = check_error_events[0];
    source0.clock_enabled = 1'b0;
    #(96);
    source0.clock_enabled = 1'b1;
    wait_core(150);
    check(fe_lost[0] && check_error_events[0] == lost_before + 1, "96 ns gap: flagged and masked");
    check(clock_lost_events[0] == 0, "96 ns gap: not taken as a clock loss");
    wait_usable(4'b0011, 60);
    check(fe_usable[0] && fe_offset[15:0] == offset_first && offset_changed_events[0] == 0,
          "96 ns gap: realigned to the same offset");
    capture_and_check(4'b0011, 16'd0, 12'd64, "after 96 ns gap");

    // Clock stop of 5 us in mid-capture and its return.
    fork
      acquire(4'b0011, 16'd0, 12'd2048);
      begin
        #(20_000);
        source0.clock_enabled = 1'b0;
        #(5_000);
        source0.clock_enabled = 1'b1;
      end
    join
    check(outcome == 1 && clock_lost_events[0] == 1, "clock stop: capture done without front end 0, loss flagged");
    compare_history(1, 2048);
    check(history_errors == 0, "clock stop: front end 1 history matches the samples sent");
    wait_usable(4'b0011, 60);
    check(fe_usable[0] && fe_offset[15:0] == offset_first && offset_changed_events[0] == 0,
          "clock stop: realigned to the same offset, no host access");
    capture_and_check(4'b0011, 16'd0, 12'd64, "after clock return");

    // Capture domain reset alone.
    lost_before = clock_lost_events[0] + check_error_events[0];
    @(negedge core_clock);
    capture_domain_reset[0] = 1'b1;
    #(1024);
    capture_domain_reset[0] = 1'b0;
    check(fe_lost[0] && !fe_lost[1], "capture reset: front end 0 masked at once");
    wait_usable(4'b0011, 60);
    check(fe_usable[0] && fe_offset[15:0] == offset_first && offset_changed_events[0] == 0
          && clock_lost_events[0] + check_error_events[0] == lost_before, "capture reset: realigned, no event");
    capture_and_check(4'b0011, 16'd0, 12'd64, "after capture reset");

    // Core reset alone, with a capture requested in its first cycle after
    // release. Every front end is lost then, so the request completes with
    // nothing to wait for. The offsets kept from power-on must still match
    // after the front ends have been brought back.
    @(negedge core_clock);
    core_domain_reset = 1'b1;
    #(1024);
    core_domain_reset = 1'b0;
    @(negedge core_reset);
    acquire(4'b0011, 16'd0, 12'd64);
    check(outcome == 1, "core reset: request in the first cycle after release completes");
    wait_usable(4'b0011, 60);
    check(fe_usable[1:0] == 2'b11 && fe_offset[15:0] == offset_first && fe_offset[31:16] == offset_second
          && offset_changed_events[0] + offset_changed_events[1] == 0, "core reset: realigned with the offsets kept from power-on");
    capture_and_check(4'b0011, 16'd3, 12'd64, "after core reset");


    // NOMINAL PHASE AND ARRIVAL REFERENCE
    // From here front end 0 runs with its clock not inverted, so positions
    // are even, except where a step inverts it to give an odd move. Measured
    // arrivals: u = 12 below 4.7 ns, 10 to 10.0 ns, 8 to 15.4 ns, 6 to 20.7 ns,
    // 4 to 26.0 ns and 2 to 31.4 ns; inverted, u = 13 below 2.0 ns, 11 to
    // 7.4 ns, 9 to 12.7 ns, 7 to 18.0 ns, 5 to 23.4 ns and 3 to 28.7 ns. P = 3
    // labels u up to 11 correctly, P = 5 labels u from 4 to 15.

    // Bring-up at a skew outside the window of P = 3, as at power-on: one
    // sample early, as the nominal rule predicts. FE_REALIGN alone keeps the
    // held reference and with it the label.
    realign_at(3'd3, 2.0, 1'b0);
    acquire(4'b0011, 16'd0, 12'd64);
    compare_shifted(0, 64, 1);
    check(outcome == 1 && history_errors == 0, "P 3 at 2.0 ns: labelled one sample early, as the rule predicts");
    events_before = offset_changed_events[0];
    pulse_realign(0);
    wait_core(40);
    wait_usable(4'b0011, 60);
    acquire(4'b0011, 16'd0, 12'd64);
    compare_shifted(0, 64, 1);
    check(outcome == 1 && history_errors == 0 && fe_usable[0] && offset_changed_events[0] == events_before,
          "FE_REALIGN alone: held reference kept, still one sample early");

    // A NOMINAL_PHASE write leaves an aligned front end alone, and its next
    // alignment from the core, here after a clock loss, uses the new P.
    write_phase(3'd5);
    wait_core(200);
    check(fe_usable[0] && offset_changed_events[0] == events_before, "NOMINAL_PHASE write: front end 0 stays usable");
    source0.clock_enabled = 1'b0;
    #(5_000);
    source0.clock_enabled = 1'b1;
    wait_aligned(80);
    wait_usable(4'b0011, 20);
    check(fe_usable[0] && fe_offset[15:0] == 16'd8 && offset_changed_events[0] == events_before,
          "NOMINAL_PHASE write, then clock loss: aligned by the nominal rule with P 5");
    capture_and_check(4'b0011, 16'd0, 12'd64, "NOMINAL_PHASE write, then clock loss");

    // Drift out of the window of P = 3 with the clock running. The reference
    // follows, FE_OFFSET drops by one, and neither FE_REALIGN, a ref reset
    // nor the board pin moves sample zero.
    realign_at(3'd3, 8.0, 1'b0);
    offset_first = fe_offset[15:0];
    drift_to(3.0);
    check(fe_usable[0] && fe_offset[15:0] == offset_first - 1 && offset_changed_events[0] == events_before,
          "drift out of the window: FE_OFFSET one lower, no flag");
    capture_and_check(4'b0011, 16'd0, 12'd64, "drift out of the window");
    pulse_realign(0);
    wait_core(40);
    wait_usable(4'b0011, 60);
    check(fe_usable[0] && fe_offset[15:0] == offset_first - 1 && offset_changed_events[0] == events_before,
          "drift out of the window, FE_REALIGN: held reference kept");
    capture_and_check(4'b0011, 16'd0, 12'd64, "drift out of the window, FE_REALIGN");
    pulse_ref_reset;
    wait_usable(4'b0011, 40);
    check(fe_usable[0] && fe_offset[15:0] == offset_first - 1 && offset_changed_events[0] == events_before,
          "drift out of the window, ref reset: same offset, no flag");
    capture_and_check(4'b0011, 16'd0, 12'd64, "drift out of the window, ref reset");
    pulse_pin;
    wait_core(40);
    wait_usable(4'b0011, 80);
    check(fe_usable[1:0] == 2'b11 && fe_offset[15:0] == offset_first - 1 && offset_changed_events[0] == events_before,
          "drift out of the window, board pin: same offset, no flag");
    capture_and_check(4'b0011, 16'd0, 12'd64, "drift out of the window, board pin");

    // OFFSET CHECK BRANCHES
    // Steps with the clock down across the lower edge of P = 3: moves under
    // 4 positions are taken whatever the nominal rule gives, moves of 4 and
    // 5 only where it agrees. One step goes through the board pin.
    realign_at(3'd3, 7.0, 1'b0);
    step_case(1.0, 1'b1, 1'b0, 3, 1'b0, "P 3, move 3 out of the window, nominal disagrees");
    step_case(9.0, 1'b0, 1'b0, -3, 1'b0, "P 3, move 3 into the window, nominal agrees");
    step_case(3.0, 1'b0, 1'b1, 2, 1'b0, "P 3, move 2 out of the window, board pin");
    step_case(13.0, 1'b0, 1'b0, -4, 1'b0, "P 3, move 4 into the window, nominal agrees");
    step_case(1.0, 1'b1, 1'b0, 5, 1'b1, "P 3, move 5 out of the window, nominal disagrees");
    realign_at(3'd3, 7.0, 1'b0);
    step_case(3.0, 1'b0, 1'b0, 2, 1'b0, "P 3, move 2 out of the window");
    step_case(15.0, 1'b1, 1'b0, -5, 1'b0, "P 3, move 5 into the window, nominal agrees");
    step_case(10.5, 1'b1, 1'b0, 2, 1'b0, "P 3, move 2 inside the window");
    step_case(1.0, 1'b1, 1'b0, 4, 1'b1, "P 3, move 4 out of the window, nominal disagrees");

    // The same across the upper edge of P = 5.
    realign_at(3'd5, 17.0, 1'b0);
    step_case(27.0, 1'b1, 1'b0, -3, 1'b0, "P 5, move 3 out of the window, nominal disagrees");
    step_case(18.0, 1'b0, 1'b0, 3, 1'b0, "P 5, move 3 into the window, nominal agrees");
    step_case(29.0, 1'b0, 1'b0, -4, 1'b1, "P 5, move 4 out of the window, nominal disagrees");
    realign_at(3'd5, 22.5, 1'b0);
    step_case(28.5, 1'b0, 1'b0, -2, 1'b0, "P 5, move 2 out of the window");
    step_case(17.0, 1'b0, 1'b0, 4, 1'b0, "P 5, move 4 into the window, nominal agrees");
    step_case(26.5, 1'b1, 1'b0, -3, 1'b0, "P 5, move 3 out of the window");
    step_case(12.5, 1'b0, 1'b0, 5, 1'b0, "P 5, move 5 into the window, nominal agrees");
    step_case(26.5, 1'b1, 1'b0, -5, 1'b1, "P 5, move 5 out of the window, nominal disagrees");

    // Steps of 19.5 and 17 ns, beyond half a word less the measurement step:
    // the shift nearest the reference is one word off and measures 4 and 5
    // positions the other way, and the nominal rule catches both.
    realign_at(3'd3, 28.5, 1'b0);
    step_case(9.0, 1'b0, 1'b0, -4, 1'b1, "P 3, 19.5 ns step, shift one word off");
    realign_at(3'd3, 28.5, 1'b0);
    step_case(11.5, 1'b1, 1'b0, -5, 1'b1, "P 3, 17 ns step, shift one word off");

    // A move of half a word is ambiguous whatever the nominal rule gives.
    // The front end stays masked until FE_REALIGN, which then takes the
    // nominal rule without a NOMINAL_PHASE write.
    realign_at(3'd3, 28.5, 1'b0);
    lost_before = check_error_events[0];
    step_case(12.5, 1'b0, 1'b0, -6, 1'b1, "P 3, half-word move");
    events_before = offset_changed_events[0];
    #(30_000);
    acquire(4'b0011, 16'd0, 12'd64);
    compare_history(1, 64);
    check(outcome == 1 && lost_at_done[0] && fe_lost[0] && !fe_usable[0] && history_errors == 0
          && offset_changed_events[0] == events_before && check_error_events[0] == lost_before,
          "half-word move: still masked 30 us later, capture done without it");
    pulse_realign(0);
    wait_core(40);
    wait_usable(4'b0011, 60);
    check(fe_usable[0] && !fe_lost[0] && fe_offset[15:0] == 16'd9 && offset_changed_events[0] == events_before,
          "half-word move: FE_REALIGN alone takes the nominal rule");
    capture_and_check(4'b0011, 16'd0, 12'd64, "half-word move, after FE_REALIGN");

    // WORD EDGES
    // With each polarity, front end 0 drifts with its clock running to a
    // quarter of a nanosecond above its word edge, below it and back. At each
    // point FE_OFFSET must be the rule's, with no flag, and the labels right.
    for (attempt = 0; attempt < 2; attempt = attempt + 1) begin
      arrival = word_edge(attempt);
      realign_at(3'd3, arrival + 3.0, attempt);
      events_before = check_error_events[0] + offset_changed_events[0] + clock_lost_events[0];
      for (step = 0; step < 3; step = step + 1) begin
        drift_to(arrival + ((step == 1) ? -0.25 : 0.25));
        $display("%0t: word edge %5.2f ns, inverted %0d: s %5.2f ns, offset %0d, rule %0d", $time, arrival, attempt,
                 source0.skew, fe_offset[15:0], rule_offset(source0.skew, attempt));
        check(fe_usable[0] && fe_offset[15:0] == rule_offset(source0.skew, attempt),
              "word edge: FE_OFFSET as the rule gives it, front end 0 usable");
        capture_and_check(4'b0011, 16'd0, 12'd64, "word edge");
      end
      check(check_error_events[0] + offset_changed_events[0] + clock_lost_events[0] == events_before,
            "word edge: no event while drifting across it");
    end
    realign_at(3'd3, 16.0, 1'b1);

    // CAPTURE DONE AFTER THE NEXT MARKER
    // A 96 ns gap in the last marker interval of a capture, once 1 us before
    // the end of 2,048 samples and once 0.5 us before the end of 64. No
    // marker is checked between the gap and the last sample, so only the
    // check after the last sample can keep the slipped words out.
    offset_first   = fe_offset[15:0];
    changed_before = offset_changed_events[0];
    gap_near_end(12'd2048, 1000.0);
    check(outcome == 1 && lost_at_done[0] && written_events == written_before
          && check_error_events[0] == events_before + 1 && history_errors == 0,
          "96 ns gap 1 us before the end of 2,048 samples: not done, check error, front end 0 left out");
    wait_usable(4'b0011, 60);
    capture_and_check(4'b0011, 16'd0, 12'd64, "after the gap near the end");

    gap_near_end(12'd64, 500.0);
    check(outcome == 1 && lost_at_done[0] && written_events == written_before
          && check_error_events[0] == events_before + 1 && history_errors == 0,
          "96 ns gap in the last marker interval of 64 samples: not done, check error, front end 0 left out");
    wait_usable(4'b0011, 60);
    check(fe_usable[0] && fe_offset[15:0] == offset_first && offset_changed_events[0] == changed_before,
          "gaps near the end: realigned to the same offset, no flag");

    // The check after the last sample costs at most one marker interval.
    capture_and_check(4'b0011, 16'd0, 12'd2048, "done after the next marker");
    $display("%0t: last sample to capture_done %0.0f ns", $time, done_time - last_sample_time(0));
    check(done_time - last_sample_time(0) < 64 * 32.0 + 500.0, "capture done within a marker interval of the last sample");

    // Crossings and timing
    check(trigger_arrivals > 0 && early_trigger_violations == 0, "T arrives before the capture start in every capture domain");
    check(pulses > 0 && pulser_errors == 0, "pulser high for 8 ref cycles from instant T");
    check(reports_before_pulse == 0, "T returned to the core only after its pulse");
    check(count_errors == 0, "sample count advances by one per ref cycle");
    check(late_events == 0, "no late capture reported");
    check(check_error_events[1] + clock_lost_events[1] + offset_changed_events[1] == 0, "front end 1 undisturbed throughout");
    $display("%0t: %0d trigger arrivals checked; events fe0: lost %0d, check %0d, offset %0d; fe1: %0d %0d %0d; ref resets %0d",
             $time, trigger_arrivals, clock_lost_events[0], check_error_events[0], offset_changed_events[0],
             clock_lost_events[1], check_error_events[1], offset_changed_events[1], ref_reset_events);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10_000_000;
    $display("FAIL: time-out");
    failed = failed + 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
