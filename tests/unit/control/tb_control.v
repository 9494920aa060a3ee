`timescale 1ns / 1ps

module tb_control;

  // CLOCKS
  reg       osc_clock  = 1'b0;
  reg       ref_clock  = 1'b0;
  reg       core_clock = 1'b0;
  reg       usb_clock  = 1'b0;
  reg [3:0] capture_clock = 4'd0;

  always #16 osc_clock = ~osc_clock;
  initial begin #5 forever #16 ref_clock = ~ref_clock; end
  initial begin #3 forever #10 core_clock = ~core_clock; end
  always #8.333 usb_clock = ~usb_clock;
  initial begin #1.0 forever #5.333 capture_clock[0] = ~capture_clock[0]; end
  initial begin #2.2 forever #5.333 capture_clock[1] = ~capture_clock[1]; end
  initial begin #3.7 forever #5.333 capture_clock[2] = ~capture_clock[2]; end
  initial begin #4.1 forever #5.333 capture_clock[3] = ~capture_clock[3]; end

  localparam real OSC_PERIOD = 32.0;

  // STIMULUS
  reg         power_on_reset = 1'b1;
  reg         reset_n        = 1'b1;
  reg         pll_lock       = 1'b0;
  reg         usb_pll_lock   = 1'b0;
  reg         usb_clock_stopped = 1'b0;
  reg  [3:0]  fe_hold_reset  = 4'd0;

  reg         reg_request    = 1'b0;
  reg         reg_write      = 1'b0;
  reg  [15:0] reg_address    = 16'd0;
  reg  [31:0] reg_write_data = 32'd0;

  reg  [3:0]  fe_usable            = 4'hF;
  reg  [3:0]  fe_lost              = 4'h0;
  reg  [3:0]  fe_aligned           = 4'hF;
  reg  [3:0]  fe_clock_present     = 4'hF;
  reg  [3:0]  event_clock_lost     = 4'd0;
  reg  [3:0]  event_offset_changed = 4'd0;
  reg  [3:0]  event_check_error    = 4'd0;
  reg         event_ref_reset      = 1'b0;
  reg         event_bad_opcode     = 1'b0;
  reg  [31:0] last_trigger_time    = 32'd0;
  wire [63:0] fe_offset = {16'hFFFE, 16'h0003, 16'h0000, 16'h1234};

  // DESIGN
  wire        ref_reset, core_reset, usb_reset;
  wire [3:0]  capture_reset;
  wire        core_configuration_reset;
  wire        osc_power_on_reset;
  wire        usb_pll_reset;
  wire        reset_request_ref, reset_request_core, reset_request_usb;
  wire [3:0]  reset_request_capture;

  wire        reg_response;
  wire [7:0]  reg_status;
  wire [31:0] reg_read_data;

  wire        sequencer_idle;
  wire        readout_drained;
  wire [3:0]  fe_masked;
  wire        frame_done_pulse;
  wire        run, single, trigger_enable;
  wire [3:0]  fe_realign;

  wire [6:0]  register_lines;
  wire [9:0]  register_depths;
  wire [3:0]  register_angles;
  wire [11:0] register_capture_length;
  wire [1:0]  register_decimation;
  wire [15:0] register_start_offset;
  wire [14:0] register_depth_start;
  wire [14:0] register_depth_step;
  wire [15:0] register_line_start;
  wire [15:0] register_line_step;
  wire [14:0] register_column_pitch;
  wire [15:0] register_trigger_lead;
  wire [7:0]  register_adc_latency;
  wire [3:0]  register_fe_mask;
  wire [63:0] register_angle_weights;
  wire        register_aperture_enable;
  wire [14:0] register_aperture_slope;
  wire [14:0] register_aperture_min;
  wire [11:0] register_nominal_phase;
  wire [3:0]  nominal_phase_write;

  wire        transmit_write;
  wire [11:0] transmit_address;
  wire [15:0] transmit_data;
  wire        apodization_write;
  wire [10:0] apodization_address;
  wire [7:0]  apodization_data;
  wire        mixer_cos_write, mixer_sin_write;
  wire [8:0]  mixer_address;
  wire [17:0] mixer_data;
  wire [125:0] fir_coefficients;

  wire        readback_request;
  wire [4:0]  readback_column;
  wire [10:0] readback_index;
  reg         readback_valid;
  reg  [11:0] readback_data;

  wire        capture_request;
  wire [3:0]  capture_set;
  reg         capture_done;
  reg         capture_aborted;
  wire [15:0] start_offset;
  wire [11:0] capture_length;
  wire [15:0] trigger_lead;
  wire [7:0]  adc_latency;

  wire        pass_start, issue_valid, issue_first, issue_last;
  wire [5:0]  issue_line;
  wire [8:0]  issue_depth;
  wire [2:0]  issue_angle;
  wire [14:0] depth_start, depth_step, column_pitch;
  wire [15:0] line_start, line_step;
  wire [31:0] channel_enable;
  wire [63:0] angle_weights;
  reg  [63:0] line_busy;

  wire [31:0] frame_info_number;
  wire [6:0]  frame_info_lines;
  wire [9:0]  frame_info_depths;
  wire [1:0]  frame_info_decimation;
  wire [3:0]  frame_info_masked;
  wire [3:0]  frame_info_lost;
  wire        frame_info_flagged;

  reset_controller reset_controller (
    .osc_clock                (osc_clock),
    .power_on_reset           (power_on_reset),
    .reset_n                  (reset_n),
    .pll_lock                 (pll_lock),
    .usb_pll_lock             (usb_pll_lock),
    .usb_clock_stopped        (usb_clock_stopped),
    .ref_clock                (ref_clock),
    .core_clock               (core_clock),
    .usb_clock                (usb_clock),
    .capture_clock            (capture_clock),
    .reset_request_ref        (reset_request_ref),
    .reset_request_core       (reset_request_core),
    .reset_request_usb        (reset_request_usb),
    .reset_request_capture    (reset_request_capture),
    .fe_hold_reset            (fe_hold_reset),
    .ref_reset                (ref_reset),
    .core_reset               (core_reset),
    .usb_reset                (usb_reset),
    .capture_reset            (capture_reset),
    .core_configuration_reset (core_configuration_reset),
    .osc_power_on_reset       (osc_power_on_reset),
    .usb_pll_reset            (usb_pll_reset)
  );

  registers registers (
    .clock                   (core_clock),
    .reset                   (core_reset),
    .configuration_reset     (core_configuration_reset),
    .reg_request             (reg_request),
    .reg_write               (reg_write),
    .reg_address             (reg_address),
    .reg_write_data          (reg_write_data),
    .reg_response            (reg_response),
    .reg_status              (reg_status),
    .reg_read_data           (reg_read_data),
    .sequencer_idle          (sequencer_idle),
    .readout_drained         (readout_drained),
    .fe_aligned              (fe_aligned),
    .fe_clock_present        (fe_clock_present),
    .fe_masked               (fe_masked),
    .pll_lock                (pll_lock),
    .event_clock_lost        (event_clock_lost),
    .event_offset_changed    (event_offset_changed),
    .event_check_error       (event_check_error),
    .event_ref_reset         (event_ref_reset),
    .event_bad_opcode        (event_bad_opcode),
    .fe_offset               (fe_offset),
    .frame_done              (frame_done_pulse),
    .trigger_time            (last_trigger_time),
    .run                     (run),
    .single                  (single),
    .fe_realign              (fe_realign),
    .trigger_enable          (trigger_enable),
    .reset_request_ref       (reset_request_ref),
    .reset_request_core      (reset_request_core),
    .reset_request_usb       (reset_request_usb),
    .reset_request_capture   (reset_request_capture),
    .register_lines          (register_lines),
    .register_depths         (register_depths),
    .register_angles         (register_angles),
    .register_capture_length (register_capture_length),
    .register_decimation     (register_decimation),
    .register_start_offset   (register_start_offset),
    .register_depth_start    (register_depth_start),
    .register_depth_step     (register_depth_step),
    .register_line_start     (register_line_start),
    .register_line_step      (register_line_step),
    .register_column_pitch   (register_column_pitch),
    .register_trigger_lead   (register_trigger_lead),
    .register_adc_latency    (register_adc_latency),
    .register_fe_mask        (register_fe_mask),
    .register_angle_weights  (register_angle_weights),
    .register_aperture_enable (register_aperture_enable),
    .register_aperture_slope (register_aperture_slope),
    .register_aperture_min   (register_aperture_min),
    .register_nominal_phase  (register_nominal_phase),
    .nominal_phase_write     (nominal_phase_write),
    .transmit_write          (transmit_write),
    .transmit_address        (transmit_address),
    .transmit_data           (transmit_data),
    .apodization_write       (apodization_write),
    .apodization_address     (apodization_address),
    .apodization_data        (apodization_data),
    .mixer_cos_write         (mixer_cos_write),
    .mixer_sin_write         (mixer_sin_write),
    .mixer_address           (mixer_address),
    .mixer_data              (mixer_data),
    .fir_coefficients        (fir_coefficients),
    .readback_request        (readback_request),
    .readback_column         (readback_column),
    .readback_index          (readback_index),
    .readback_valid          (readback_valid),
    .readback_data           (readback_data)
  );

  sequencer sequencer (
    .clock                   (core_clock),
    .reset                   (core_reset),
    .run                     (run),
    .single                  (single),
    .sequencer_idle          (sequencer_idle),
    .fe_masked               (fe_masked),
    .register_lines          (register_lines),
    .register_depths         (register_depths),
    .register_angles         (register_angles),
    .register_capture_length (register_capture_length),
    .register_decimation     (register_decimation),
    .register_start_offset   (register_start_offset),
    .register_depth_start    (register_depth_start),
    .register_depth_step     (register_depth_step),
    .register_line_start     (register_line_start),
    .register_line_step      (register_line_step),
    .register_column_pitch   (register_column_pitch),
    .register_trigger_lead   (register_trigger_lead),
    .register_adc_latency    (register_adc_latency),
    .register_fe_mask        (register_fe_mask),
    .register_angle_weights  (register_angle_weights),
    .register_aperture_enable (register_aperture_enable),
    .register_aperture_slope (register_aperture_slope),
    .register_aperture_min   (register_aperture_min),
    .fe_usable               (fe_usable),
    .fe_lost                 (fe_lost),
    .event_ref_reset         (event_ref_reset),
    .capture_request         (capture_request),
    .capture_set             (capture_set),
    .capture_done            (capture_done),
    .capture_aborted         (capture_aborted),
    .start_offset            (start_offset),
    .capture_length          (capture_length),
    .trigger_lead            (trigger_lead),
    .adc_latency             (adc_latency),
    .pass_start              (pass_start),
    .issue_valid             (issue_valid),
    .issue_line              (issue_line),
    .issue_depth             (issue_depth),
    .issue_angle             (issue_angle),
    .issue_first             (issue_first),
    .issue_last              (issue_last),
    .depth_start             (depth_start),
    .depth_step              (depth_step),
    .line_start              (line_start),
    .line_step               (line_step),
    .column_pitch            (column_pitch),
    .channel_enable          (channel_enable),
    .angle_weights           (angle_weights),
    .line_busy               (line_busy),
    .frame_done              (frame_done_pulse),
    .frame_info_number       (frame_info_number),
    .frame_info_lines        (frame_info_lines),
    .frame_info_depths       (frame_info_depths),
    .frame_info_decimation   (frame_info_decimation),
    .frame_info_masked       (frame_info_masked),
    .frame_info_lost         (frame_info_lost),
    .frame_info_flagged      (frame_info_flagged)
  );

  // RESULTS
  integer passed = 0;
  integer failed = 0;
  integer monitor_errors = 0;

  task check(input condition, input [8*96-1:0] name);
    if (condition)
      passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL %0t ns: %0s", $time, name);
    end
  endtask

  task monitor_fail(input [8*96-1:0] name);
    begin
      monitor_errors = monitor_errors + 1;
      failed = failed + 1;
      if (monitor_errors <= 20)
        $display("FAIL %0t ns: %0s", $time, name);
    end
  endtask

  integer cycle = 0;
  always @(posedge core_clock)
    cycle = cycle + 1;

  // CAPTURE STAND-IN
  integer capture_requests = 0;
  integer capture_aborts   = 0;
  integer abort_at         = -1;
  integer capture_delay    = 40;
  integer capture_timer;
  reg     capture_busy;
  reg [3:0] last_capture_set;

  always @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      capture_done    <= 1'b0;
      capture_aborted <= 1'b0;
      capture_busy    <= 1'b0;
      capture_timer   <= 0;
    end else begin
      capture_done    <= 1'b0;
      capture_aborted <= 1'b0;
      if (capture_request) begin
        if (capture_busy)
          monitor_fail("capture requested while one is open");
        capture_requests = capture_requests + 1;
        last_capture_set <= capture_set;
        capture_busy     <= 1'b1;
        capture_timer    <= capture_delay;
      end else if (capture_busy) begin
        if (capture_timer == 0) begin
          capture_busy <= 1'b0;
          if (capture_requests == abort_at) begin
            capture_aborted <= 1'b1;
            capture_aborts = capture_aborts + 1;
          end else
            capture_done <= 1'b1;
        end else
          capture_timer <= capture_timer - 1;
      end
    end

  // PIPELINE STAND-IN
  localparam PIPELINE_DEPTH = 24;
  reg [20:0] pipeline [0:PIPELINE_DEPTH-1];
  integer stage;

  always @(posedge core_clock) begin
    pipeline[0] <= core_reset ? 21'd0
                 : {issue_valid, issue_last, issue_first, issue_angle, issue_line, issue_depth};
    for (stage = 1; stage < PIPELINE_DEPTH; stage = stage + 1)
      pipeline[stage] <= core_reset ? 21'd0 : pipeline[stage-1];
  end

  wire [20:0] store_word  = pipeline[PIPELINE_DEPTH-1];
  wire        store_valid = store_word[20];
  wire        store_last  = store_word[19];
  wire [5:0]  store_line  = store_word[14:9];
  wire [8:0]  store_depth = store_word[8:0];

  // BACKEND STAND-IN
  reg         reading_enabled = 1'b1;
  integer     read_line_cycles = 20;
  reg         frame_done_register;
  reg  [6:0]  queue_lines [0:1];
  integer     queue_count;
  reg         reading;
  reg  [6:0]  read_lines;
  reg  [5:0]  read_line;
  integer     read_timer;
  integer     frames_done = 0;
  reg  [31:0] pushed_number [0:63];
  reg  [3:0]  pushed_lost   [0:63];
  reg         pushed_flagged[0:63];
  reg  [63:0] busy_next;
  integer     queue_next;

  assign frame_done_pulse = frame_done_register;
  assign readout_drained  = queue_count == 0 && !reading;

  always @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      line_busy           <= 64'd0;
      frame_done_register <= 1'b0;
      queue_count         <= 0;
      reading             <= 1'b0;
      read_lines          <= 7'd0;
      read_line           <= 6'd0;
      read_timer          <= 0;
    end else begin
      busy_next  = line_busy;
      queue_next = queue_count;
      frame_done_register <= 1'b0;

      if (store_valid && store_last) begin
        if (store_depth == 9'd0) begin
          if (line_busy[store_line])
            monitor_fail("last pass wrote a line still being read");
          busy_next[store_line] = 1'b1;
        end
        if (store_line == frame_info_lines - 7'd1 && store_depth == frame_info_depths - 10'd1) begin
          if (queue_next == 2)
            monitor_fail("readout queue overflow");
          else begin
            queue_lines[queue_next] <= frame_info_lines;
            queue_next = queue_next + 1;
          end
          frame_done_register <= 1'b1;
          if (frames_done < 64) begin
            pushed_number[frames_done]  <= frame_info_number;
            pushed_lost[frames_done]    <= frame_info_lost;
            pushed_flagged[frames_done] <= frame_info_flagged;
          end
          frames_done = frames_done + 1;
        end
      end

      if (reading_enabled) begin
        if (!reading && queue_count > 0) begin
          reading    <= 1'b1;
          read_lines <= queue_lines[0];
          read_line  <= 6'd0;
          read_timer <= read_line_cycles;
          queue_lines[0] <= queue_lines[1];
          queue_next = queue_next - 1;
        end else if (reading) begin
          if (read_timer == 0) begin
            busy_next[read_line] = 1'b0;
            if (read_line == read_lines - 7'd1)
              reading <= 1'b0;
            else begin
              read_line  <= read_line + 6'd1;
              read_timer <= read_line_cycles;
            end
          end else
            read_timer <= read_timer - 1;
        end
      end

      line_busy   <= busy_next;
      queue_count <= queue_next;
    end

  // HISTORY READBACK STAND-IN
  reg     readback_mute = 1'b0;
  reg     readback_pending;
  integer readback_timer;

  always @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      readback_valid   <= 1'b0;
      readback_data    <= 12'd0;
      readback_pending <= 1'b0;
      readback_timer   <= 0;
    end else begin
      readback_valid <= 1'b0;
      if (readback_request) begin
        if (!sequencer_idle)
          monitor_fail("history readback requested while a frame runs");
        readback_pending <= 1'b1;
        readback_timer   <= 6;
      end else if (readback_pending) begin
        if (readback_timer == 0) begin
          readback_pending <= 1'b0;
          if (!readback_mute) begin
            readback_valid <= 1'b1;
            readback_data  <= {readback_index[6:0], readback_column};
          end
        end else
          readback_timer <= readback_timer - 1;
      end
    end

  // ISSUE MONITOR
  integer expect_lines   [0:31];
  integer expect_depths  [0:31];
  integer expect_angles  [0:31];
  reg [3:0] expect_masked  [0:31];
  reg [3:0] expect_lost    [0:31];
  reg       expect_flagged [0:31];
  integer frame_pixels   [0:31];

  integer monitor_frame = 0;
  integer next_angle = 0, next_line = 0, next_depth = 0;
  integer pixel_count = 0;
  integer passes = 0;
  integer pass_start_cycle = 0;
  integer last_pass_begin = 0;
  integer last_pass_cycles = 0;
  reg [31:0] pass_enable;

  always @(posedge core_clock)
    if (core_reset) begin
      monitor_frame = 0;
      next_angle    = 0;
      next_line     = 0;
      next_depth    = 0;
      pixel_count   = 0;
    end else begin
      if (pass_start) begin
        passes           = passes + 1;
        pass_start_cycle = cycle;
        pass_enable      = channel_enable;
      end
      if (issue_valid) begin
        if (issue_angle != next_angle || issue_line != next_line || issue_depth != next_depth)
          monitor_fail("pixel issued out of order");
        if (issue_first != (issue_angle == 0))
          monitor_fail("issue_first wrong");
        if (issue_last != (issue_angle == expect_angles[monitor_frame] - 1))
          monitor_fail("issue_last wrong");
        if (issue_line == 0 && issue_depth == 0 && cycle - pass_start_cycle < 64)
          monitor_fail("first pixel less than 64 cycles after pass_start");
        if (issue_last && issue_depth == 0 && line_busy[issue_line])
          monitor_fail("first pixel of a busy line issued");
        if (issue_last && issue_line == 0 && issue_depth == 0)
          last_pass_begin = cycle;
        pixel_count = pixel_count + 1;

        next_depth = next_depth + 1;
        if (next_depth == expect_depths[monitor_frame]) begin
          next_depth = 0;
          next_line  = next_line + 1;
          if (next_line == expect_lines[monitor_frame]) begin
            next_line  = 0;
            next_angle = next_angle + 1;
            if (next_angle == expect_angles[monitor_frame]) begin
              last_pass_cycles = cycle - last_pass_begin + 1;
              next_angle = 0;
              frame_pixels[monitor_frame] = pixel_count;
              pixel_count   = 0;
              monitor_frame = monitor_frame + 1;
            end
          end
        end
      end
    end

  // READOUT PARAMETER MONITOR
  reg        info_seen;
  reg [48:0] info_snapshot;
  integer    info_updates = 0;
  wire [48:0] info_now = {frame_info_number[23:0], frame_info_lines, frame_info_depths,
                          frame_info_decimation, frame_info_masked, frame_info_lost, frame_info_flagged};

  always @(posedge core_clock)
    if (core_reset)
      info_seen = 1'b0;
    else if (issue_valid && issue_last && issue_line == 0 && issue_depth == 0) begin
      info_updates = info_updates + 1;
      if (frame_info_number != monitor_frame)
        monitor_fail("frame_info_number wrong");
      if (frame_info_lines != expect_lines[monitor_frame] || frame_info_depths != expect_depths[monitor_frame])
        monitor_fail("frame_info size wrong");
      if (frame_info_masked != expect_masked[monitor_frame])
        monitor_fail("frame_info_masked wrong");
      if (frame_info_lost != expect_lost[monitor_frame])
        monitor_fail("frame_info_lost wrong");
      if (frame_info_flagged != expect_flagged[monitor_frame])
        monitor_fail("frame_info_flagged wrong");
      info_snapshot = info_now;
      info_seen     = 1'b1;
    end else if (info_seen && info_now != info_snapshot)
      monitor_fail("frame_info changed outside its span");

  // TABLE PORT MONITOR
  integer transmit_writes = 0, apodization_writes = 0, mixer_writes = 0;
  reg [11:0] last_transmit_address;
  reg [15:0] last_transmit_data;
  reg [10:0] last_apodization_address;
  reg [7:0]  last_apodization_data;
  reg [9:0]  last_mixer_address;
  reg [17:0] last_mixer_data;
  integer realign_pulses = 0;
  reg [3:0]  last_realign;
  integer phase_write_pulses = 0;
  reg [3:0]  last_phase_write;

  always @(posedge core_clock) begin
    if (transmit_write) begin
      transmit_writes = transmit_writes + 1;
      last_transmit_address = transmit_address;
      last_transmit_data    = transmit_data;
    end
    if (apodization_write) begin
      apodization_writes = apodization_writes + 1;
      last_apodization_address = apodization_address;
      last_apodization_data    = apodization_data;
    end
    if (mixer_cos_write || mixer_sin_write) begin
      mixer_writes = mixer_writes + 1;
      last_mixer_address = {mixer_sin_write, mixer_address};
      last_mixer_data    = mixer_data;
    end
    if (fe_realign != 4'd0) begin
      realign_pulses = realign_pulses + 1;
      last_realign   = fe_realign;
    end
    if (nominal_phase_write != 4'd0) begin
      phase_write_pulses = phase_write_pulses + 1;
      last_phase_write   = nominal_phase_write;
    end
  end

  // RESET EDGE RECORDER
  // Indices: 0 ref, 1 core, 2 usb, 3 to 6 cap0-3, 7 core configuration, 8 osc power-on.
  wire [8:0]  reset_vector = {osc_power_on_reset, core_configuration_reset, capture_reset,
                              usb_reset, core_reset, ref_reset};
  reg  [8:0]  reset_previous = 9'd0;
  integer     reset_rises [0:8];
  real        reset_rise_time [0:8];
  real        reset_fall_time [0:8];
  integer     domain;

  initial
    for (domain = 0; domain < 9; domain = domain + 1) begin
      reset_rises[domain]     = 0;
      reset_rise_time[domain] = 0.0;
      reset_fall_time[domain] = 0.0;
    end

  always @(reset_vector) begin : record_resets
    integer index;
    for (index = 0; index < 9; index = index + 1) begin
      if (reset_vector[index] === 1'b1 && reset_previous[index] !== 1'b1) begin
        reset_rises[index]     = reset_rises[index] + 1;
        reset_rise_time[index] = $realtime;
      end
      if (reset_vector[index] === 1'b0 && reset_previous[index] === 1'b1)
        reset_fall_time[index] = $realtime;
    end
    reset_previous = reset_vector;
  end

  task clear_reset_record;
    integer index;
    for (index = 0; index < 9; index = index + 1)
      reset_rises[index] = 0;
  endtask

  // USB PLL RESET MONITOR
  // usb_pll_reset follows the stop level within three osc cycles and is held for 32 osc cycles
  // after it falls. Outside that, and outside the configuration reset with its own 32 cycles, it
  // must be low. Three cycles of synchronizer latency are allowed on the fall as on the rise.
  localparam real PLL_RESET_RISE_LIMIT = 3 * OSC_PERIOD + 1.0;
  localparam real PLL_RESET_HOLD       = 32 * OSC_PERIOD;
  localparam real PLL_RESET_FALL_LIMIT = 35 * OSC_PERIOD;

  real    stop_rise_time      = -1.0e9;
  real    stop_fall_time      = -1.0e9;
  real    power_on_fall_time  = -1.0e9;
  real    pll_reset_rise_time = -1.0e9;
  real    pll_reset_fall_time = -1.0e9;
  integer pll_reset_rises     = 0;

  always @(posedge usb_clock_stopped)
    stop_rise_time = $realtime;

  always @(negedge usb_clock_stopped)
    stop_fall_time = $realtime;

  always @(negedge power_on_reset)
    power_on_fall_time = $realtime;

  always @(posedge usb_pll_reset) begin
    pll_reset_rises     = pll_reset_rises + 1;
    pll_reset_rise_time = $realtime;
    if (!power_on_reset && $realtime - stop_rise_time > PLL_RESET_RISE_LIMIT)
      monitor_fail("usb_pll_reset rose with no stop level or configuration reset");
  end

  always @(posedge usb_clock_stopped) begin
    #(PLL_RESET_RISE_LIMIT);
    if (usb_pll_reset !== 1'b1)
      monitor_fail("usb_pll_reset not high three osc cycles after the stop level");
  end

  always @(negedge usb_pll_reset) begin
    pll_reset_fall_time = $realtime;
    if (usb_clock_stopped !== 1'b0)
      monitor_fail("usb_pll_reset fell with the stop level high");
    if ($realtime - stop_fall_time < PLL_RESET_HOLD)
      monitor_fail("usb_pll_reset fell less than 32 osc cycles after the stop level");
  end

  always @(negedge osc_clock)
    if (usb_pll_reset !== 1'b0 && power_on_reset !== 1'b1 && usb_clock_stopped !== 1'b1
        && $realtime - stop_fall_time > PLL_RESET_FALL_LIMIT
        && $realtime - power_on_fall_time > PLL_RESET_FALL_LIMIT)
      monitor_fail("usb_pll_reset high with no stop level or configuration reset to hold it");

  // REGISTER ACCESS
  localparam [7:0] OK = 8'd0, BAD_ADDRESS = 8'd1, BUSY = 8'd2, READ_ONLY = 8'd3;

  reg  [7:0]  response_status;
  reg  [31:0] response_data;
  integer     response_cycles;
  integer     longest_response = 0;
  integer     responses_missing = 0;

  task wait_response;
    begin
      response_cycles = 1;
      while (!reg_response && response_cycles < 200) begin
        @(posedge core_clock);
        #1;
        response_cycles = response_cycles + 1;
      end
      if (!reg_response) begin
        responses_missing = responses_missing + 1;
        response_status   = 8'hFF;
        response_data     = 32'hDEAD_DEAD;
      end else begin
        response_status = reg_status;
        response_data   = reg_read_data;
      end
      if (response_cycles > longest_response)
        longest_response = response_cycles;
    end
  endtask

  task access(input write, input [15:0] address, input [31:0] data);
    begin
      @(posedge core_clock);
      #1;
      reg_request    = 1'b1;
      reg_write      = write;
      reg_address    = address;
      reg_write_data = data;
      @(posedge core_clock);
      #1;
      reg_request = 1'b0;
      wait_response;
    end
  endtask

  task write_expect(input [15:0] address, input [31:0] data, input [7:0] status, input [8*96-1:0] name);
    begin
      access(1'b1, address, data);
      check(response_status == status && response_data == data, name);
    end
  endtask

  task read_expect(input [15:0] address, input [31:0] data, input [7:0] status, input [8*96-1:0] name);
    begin
      access(1'b0, address, 32'd0);
      if (response_status != status || response_data != data)
        $display("     address %h read %h status %0d, expected %h status %0d",
                 address, response_data, response_status, data, status);
      check(response_status == status && response_data == data, name);
    end
  endtask

  // SEQUENCE TASKS
  integer frame;
  integer timeout;

  task expect_frame(input integer index, input integer lines, input integer depths, input integer angles,
                    input [3:0] masked, input [3:0] lost, input flagged);
    begin
      expect_lines[index]   = lines;
      expect_depths[index]  = depths;
      expect_angles[index]  = angles;
      expect_masked[index]  = masked;
      expect_lost[index]    = lost;
      expect_flagged[index] = flagged;
      frame_pixels[index]   = -1;
    end
  endtask

  task expect_all(input integer lines, input integer depths, input integer angles);
    for (frame = 0; frame < 32; frame = frame + 1)
      expect_frame(frame, lines, depths, angles, 4'd0, 4'd0, 1'b0);
  endtask

  task wait_idle(input [8*96-1:0] name);
    begin
      timeout = 0;
      @(posedge core_clock);
      while (!(sequencer_idle && !run) && timeout < 200000) begin
        @(posedge core_clock);
        timeout = timeout + 1;
      end
      check(sequencer_idle, name);
    end
  endtask

  task wait_busy;
    begin
      timeout = 0;
      while (sequencer_idle && timeout < 1000) begin
        @(posedge core_clock);
        timeout = timeout + 1;
      end
    end
  endtask

  task wait_drained;
    begin
      timeout = 0;
      while (!readout_drained && timeout < 200000) begin
        @(posedge core_clock);
        timeout = timeout + 1;
      end
    end
  endtask

  task wait_frames(input integer count);
    begin
      timeout = 0;
      while (monitor_frame < count && timeout < 400000) begin
        @(posedge core_clock);
        timeout = timeout + 1;
      end
    end
  endtask

  task wait_passes(input integer count);
    begin
      timeout = 0;
      while (passes < count && timeout < 400000) begin
        @(posedge core_clock);
        timeout = timeout + 1;
      end
    end
  endtask

  task core_cycles(input integer count);
    repeat (count) @(posedge core_clock);
  endtask

  // TESTS
  integer index;
  integer writes_before;
  integer requests_before;
  integer passes_before;
  integer frames_before;
  integer first_frame;
  real    width;
  real    domain_period [0:6];
  reg [31:0] value;

  task test_defaults;
    begin
      read_expect(16'h0000, 32'h5243_0001, OK, "ID default");
      read_expect(16'h0001, 32'h0001_F0F7, OK, "STATUS idle, drained, writable, aligned, present, lock");
      read_expect(16'h0002, 32'd0,   OK, "STICKY default");
      read_expect(16'h0003, 32'd0,   OK, "CONTROL default");
      read_expect(16'h0004, 32'd0,   OK, "DOMAIN_RESET reads zero");
      read_expect(16'h0005, 32'd0,   OK, "FRAME_COUNT default");
      read_expect(16'h0007, 32'd0,   OK, "TRIGGER_TIME default");
      read_expect(16'h0010, 32'd64,  OK, "LINES default");
      read_expect(16'h0011, 32'd512, OK, "DEPTHS default");
      read_expect(16'h0012, 32'd8,   OK, "ANGLES default");
      read_expect(16'h0013, 32'd2048, OK, "CAPTURE_LENGTH default");
      read_expect(16'h0014, 32'd0,   OK, "DECIMATION default");
      read_expect(16'h0015, 32'd0,   OK, "START_OFFSET default");
      read_expect(16'h0016, 32'd0,   OK, "DEPTH_START default");
      read_expect(16'h0017, 32'd32,  OK, "DEPTH_STEP default");
      read_expect(16'h0018, 32'h0000_F9F8, OK, "LINE_START default -1544");
      read_expect(16'h0019, 32'd49,  OK, "LINE_STEP default");
      read_expect(16'h001A, 32'd98,  OK, "COLUMN_PITCH default");
      read_expect(16'h001B, 32'd64,  OK, "TRIGGER_LEAD default");
      read_expect(16'h001C, 32'd8,   OK, "ADC_LATENCY default");
      read_expect(16'h001D, 32'd0,   OK, "FE_MASK default");
      for (index = 0; index < 8; index = index + 1)
        read_expect(16'h0020 + index, 32'd255, OK, "ANGLE_WEIGHT default");
      for (index = 0; index < 4; index = index + 1)
        read_expect(16'h0028 + index, 32'd3, OK, "NOMINAL_PHASE default");
      read_expect(16'h002C, 32'h1234, OK, "FE_OFFSET 0");
      read_expect(16'h002D, 32'h0000, OK, "FE_OFFSET 1");
      read_expect(16'h002E, 32'h0003, OK, "FE_OFFSET 2");
      read_expect(16'h002F, 32'hFFFE, OK, "FE_OFFSET 3 zero-extended");
      read_expect(16'h0030, 32'd0,   OK, "HISTORY_SELECT default");
      for (index = 0; index < 7; index = index + 1)
        read_expect(16'h0040 + index, 32'd0, OK, "FIR_COEFF default");

      check(depth_start == 15'd0 && depth_step == 15'd32 && line_start == 16'hF9F8 && line_step == 16'd49
            && column_pitch == 15'd98 && capture_length == 12'd2048, "pipeline parameters at defaults");
      check(start_offset == 16'd0 && trigger_lead == 16'd64 && adc_latency == 8'd8
            && register_nominal_phase == 12'o3333, "capture parameters at defaults");
      check(angle_weights == {8{8'd255}} && fir_coefficients == 126'd0, "weights and coefficients at defaults");
      check(!run && !trigger_enable && fe_realign == 4'd0, "control outputs at defaults");
    end
  endtask

  task test_access_types;
    begin
      // read-only registers
      write_expect(16'h0000, 32'h1111_1111, READ_ONLY, "ID write refused");
      read_expect(16'h0000, 32'h5243_0001, OK, "ID unchanged");
      write_expect(16'h0001, 32'hFFFF_FFFF, READ_ONLY, "STATUS write refused");
      write_expect(16'h0005, 32'd7, READ_ONLY, "FRAME_COUNT write refused");
      read_expect(16'h0005, 32'd0, OK, "FRAME_COUNT unchanged");
      write_expect(16'h002C, 32'd7, READ_ONLY, "FE_OFFSET write refused");
      last_trigger_time = 32'h8000_0041;
      read_expect(16'h0007, 32'h8000_0041, OK, "TRIGGER_TIME follows the reported T");
      write_expect(16'h0007, 32'd7, READ_ONLY, "TRIGGER_TIME write refused");
      read_expect(16'h0007, 32'h8000_0041, OK, "TRIGGER_TIME unchanged");
      last_trigger_time = 32'd0;
      write_expect(16'h0031, 32'd7, READ_ONLY, "HISTORY_DATA write refused");

      // field widths
      write_expect(16'h0018, 32'hFFFF_FC00, OK, "LINE_START write");
      read_expect(16'h0018, 32'h0000_FC00, OK, "LINE_START keeps 16 bits");
      write_expect(16'h0015, 32'h0001_2345, OK, "START_OFFSET write");
      read_expect(16'h0015, 32'h0000_2345, OK, "START_OFFSET keeps 16 bits");
      write_expect(16'h0017, 32'hFFFF_FFFF, OK, "DEPTH_STEP write");
      read_expect(16'h0017, 32'h0000_7FFF, OK, "DEPTH_STEP keeps 15 bits");
      write_expect(16'h001D, 32'hFFFF_FFFF, OK, "FE_MASK write");
      read_expect(16'h001D, 32'h0000_000F, OK, "FE_MASK keeps 4 bits");
      write_expect(16'h0025, 32'h0000_01A7, OK, "ANGLE_WEIGHT 5 write");
      read_expect(16'h0025, 32'h0000_00A7, OK, "ANGLE_WEIGHT 5 keeps 8 bits");
      core_cycles(2);
      check(angle_weights[47:40] == 8'hA7 && angle_weights[39:32] == 8'd255,
            "idle shadow passes ANGLE_WEIGHT 5 to the backend");
      phase_write_pulses = 0;
      write_expect(16'h002A, 32'd4, OK, "NOMINAL_PHASE 2 write");
      core_cycles(2);
      check(register_nominal_phase == 12'o3433 && phase_write_pulses == 1 && last_phase_write == 4'b0100,
            "NOMINAL_PHASE 2 write: value out, one pulse of nominal_phase_write 2");

      // clamping of frame sizes
      write_expect(16'h0010, 32'd0, OK, "LINES 0");
      read_expect(16'h0010, 32'd1, OK, "LINES 0 reads 1");
      write_expect(16'h0010, 32'd100, OK, "LINES 100");
      read_expect(16'h0010, 32'd64, OK, "LINES 100 reads 64");
      write_expect(16'h0011, 32'd40, OK, "DEPTHS 40");
      read_expect(16'h0011, 32'd32, OK, "DEPTHS 40 reads 32");
      write_expect(16'h0011, 32'h1_0000, OK, "DEPTHS 65536");
      read_expect(16'h0011, 32'd512, OK, "DEPTHS 65536 reads 512");
      write_expect(16'h0012, 32'd9, OK, "ANGLES 9");
      read_expect(16'h0012, 32'd8, OK, "ANGLES 9 reads 8");
      write_expect(16'h0013, 32'd101, OK, "CAPTURE_LENGTH 101");
      read_expect(16'h0013, 32'd100, OK, "CAPTURE_LENGTH 101 reads 100");
      write_expect(16'h001A, 32'd99, OK, "COLUMN_PITCH 99");
      read_expect(16'h001A, 32'd98, OK, "COLUMN_PITCH 99 reads 98");
      phase_write_pulses = 0;
      write_expect(16'h0029, 32'd7, OK, "NOMINAL_PHASE 1 write 7");
      read_expect(16'h0029, 32'd5, OK, "NOMINAL_PHASE 7 reads 5");
      check(phase_write_pulses == 1 && last_phase_write == 4'b0010, "NOMINAL_PHASE 1 write: one pulse of nominal_phase_write 1");

      // sticky flags
      @(posedge core_clock);
      #1;
      event_clock_lost     = 4'b0100;
      event_offset_changed = 4'b0010;
      event_check_error    = 4'b1000;
      event_ref_reset      = 1'b1;
      event_bad_opcode     = 1'b1;
      @(posedge core_clock);
      #1;
      event_clock_lost     = 4'd0;
      event_offset_changed = 4'd0;
      event_check_error    = 4'd0;
      event_ref_reset      = 1'b0;
      event_bad_opcode     = 1'b0;
      read_expect(16'h0002, 32'h0000_5824, OK, "STICKY records every event");
      write_expect(16'h0002, 32'h0000_000F, OK, "STICKY clear clock-lost bits");
      read_expect(16'h0002, 32'h0000_5820, OK, "STICKY keeps bits written with zero");
      write_expect(16'h0002, 32'hFFFF_FFFF, OK, "STICKY clear all");
      read_expect(16'h0002, 32'd0, OK, "STICKY cleared");

      // an event in the cycle of the clearing write
      @(posedge core_clock);
      #1;
      reg_request    = 1'b1;
      reg_write      = 1'b1;
      reg_address    = 16'h0002;
      reg_write_data = 32'hFFFF_FFFF;
      @(posedge core_clock);
      #1;
      reg_request      = 1'b0;
      event_clock_lost = 4'b0001;
      @(posedge core_clock);
      #1;
      event_clock_lost = 4'b0000;
      wait_response;
      read_expect(16'h0002, 32'h0000_0001, OK, "STICKY event beats a simultaneous clear");
      write_expect(16'h0002, 32'h0000_0001, OK, "STICKY clear");

      // control fields
      realign_pulses = 0;
      write_expect(16'h0003, 32'h0000_01A0, OK, "CONTROL TRIGGER_ENABLE and FE_REALIGN");
      core_cycles(3);
      check(trigger_enable && realign_pulses == 1 && last_realign == 4'b1010, "FE_REALIGN pulses once");
      read_expect(16'h0003, 32'h0000_0100, OK, "CONTROL self-clearing bits read zero");
      write_expect(16'h0003, 32'h0000_0000, OK, "CONTROL clear");
      check(!trigger_enable, "TRIGGER_ENABLE cleared");
      write_expect(16'h0030, 32'hFFFF_FFFF, OK, "HISTORY_SELECT write");
      read_expect(16'h0030, 32'h0000_FFFF, OK, "HISTORY_SELECT keeps 16 bits");

      // back to working values
      write_expect(16'h0015, 32'd0, OK, "restore START_OFFSET");
      write_expect(16'h0017, 32'd32, OK, "restore DEPTH_STEP");
      write_expect(16'h001D, 32'd0, OK, "restore FE_MASK");
      write_expect(16'h0025, 32'd255, OK, "restore ANGLE_WEIGHT 5");
      write_expect(16'h0013, 32'd2048, OK, "restore CAPTURE_LENGTH");
    end
  endtask

  task test_bad_address;
    begin
      read_expect(16'h0006, 32'd0, BAD_ADDRESS, "read 0x0006");
      write_expect(16'h000F, 32'd1, BAD_ADDRESS, "write 0x000F");
      read_expect(16'h0008, 32'd0, BAD_ADDRESS, "read 0x0008");
      write_expect(16'h003F, 32'd1, BAD_ADDRESS, "write 0x003F");
      read_expect(16'h0032, 32'd0, BAD_ADDRESS, "read 0x0032");
      read_expect(16'h0047, 32'd0, BAD_ADDRESS, "read 0x0047");
      write_expect(16'h0047, 32'd1, BAD_ADDRESS, "write 0x0047");
      read_expect(16'h0100, 32'd0, BAD_ADDRESS, "read 0x0100");
      read_expect(16'h0FFF, 32'd0, BAD_ADDRESS, "read 0x0FFF");
      write_expect(16'h2C00, 32'd1, BAD_ADDRESS, "write 0x2C00");
      read_expect(16'h3000, 32'd0, BAD_ADDRESS, "read 0x3000");
      read_expect(16'hFFFF, 32'd0, BAD_ADDRESS, "read 0xFFFF");
    end
  endtask

  task test_tables_idle;
    begin
      writes_before = transmit_writes;
      write_expect(16'h1234, 32'h5555_ABCD, OK, "TRANSMIT_TABLE write while idle");
      core_cycles(2);
      check(transmit_writes == writes_before + 1 && last_transmit_address == 12'h234
            && last_transmit_data == 16'hABCD, "transmit write port");
      read_expect(16'h1234, 32'h0000_ABCD, OK, "TRANSMIT_TABLE reads the stored value");

      write_expect(16'h27FF, 32'h0000_01A5, OK, "APODIZATION write while idle");
      core_cycles(2);
      check(apodization_writes == 1 && last_apodization_address == 11'h7FF
            && last_apodization_data == 8'hA5, "apodization write port");
      read_expect(16'h27FF, 32'h0000_00A5, OK, "APODIZATION reads the stored value");

      write_expect(16'h29FF, 32'h0003_FFFF, OK, "MIXER_COS write while idle");
      write_expect(16'h2BFF, 32'h0002_0001, OK, "MIXER_SIN write while idle");
      core_cycles(2);
      check(mixer_writes == 2 && last_mixer_address == 10'h3FF && last_mixer_data == 18'h20001,
            "mixer write ports");
      read_expect(16'h29FF, 32'h0003_FFFF, OK, "MIXER_COS reads the stored value");
      read_expect(16'h2BFF, 32'h0002_0001, OK, "MIXER_SIN reads the stored value");

      write_expect(16'h0046, 32'h0002_ABCD, OK, "FIR_COEFF 6 write while idle");
      write_expect(16'h0040, 32'hFFFF_FFFF, OK, "FIR_COEFF 0 write while idle");
      read_expect(16'h0046, 32'h0002_ABCD, OK, "FIR_COEFF 6 read");
      read_expect(16'h0040, 32'h0003_FFFF, OK, "FIR_COEFF 0 keeps 18 bits");
      check(fir_coefficients[125:108] == 18'h2ABCD && fir_coefficients[17:0] == 18'h3FFFF
            && fir_coefficients[107:18] == 90'd0, "fir_coefficients port, h0 in the low bits");
    end
  endtask

  task test_frame_and_busy;
    begin
      write_expect(16'h0010, 32'd4, OK, "LINES 4");
      write_expect(16'h0011, 32'd32, OK, "DEPTHS 32");
      write_expect(16'h0012, 32'd3, OK, "ANGLES 3");
      write_expect(16'h0013, 32'd512, OK, "CAPTURE_LENGTH 512");
      expect_all(4, 32, 3);
      expect_frame(1, 2, 16, 3, 4'd0, 4'd0, 1'b0);
      requests_before = capture_requests;
      passes_before   = passes;

      write_expect(16'h0003, 32'h0000_0002, OK, "CONTROL SINGLE");
      wait_busy;
      check(!sequencer_idle, "SINGLE starts a frame");
      read_expect(16'h0003, 32'd0, OK, "SINGLE reads zero");
      read_expect(16'h0001, 32'h0001_F0F2, OK, "STATUS during a frame");

      // tables are refused while the frame runs
      writes_before = transmit_writes;
      write_expect(16'h1234, 32'h0000_1111, BUSY, "TRANSMIT_TABLE write refused during a frame");
      write_expect(16'h2000, 32'h0000_0011, BUSY, "APODIZATION write refused during a frame");
      write_expect(16'h2800, 32'h0000_0011, BUSY, "MIXER_COS write refused during a frame");
      write_expect(16'h2A00, 32'h0000_0011, BUSY, "MIXER_SIN write refused during a frame");
      write_expect(16'h0043, 32'h0000_0011, BUSY, "FIR_COEFF write refused during a frame");
      core_cycles(2);
      check(transmit_writes == writes_before && apodization_writes == 1 && mixer_writes == 2,
            "refused writes reach no table port");
      check(fir_coefficients[71:54] == 18'd0, "refused FIR write changes nothing");
      read_expect(16'h1234, 32'h0000_ABCD, OK, "TRANSMIT_TABLE read during a frame");
      read_expect(16'h0002, 32'h0000_2000, OK, "STICKY TABLE_WRITE_REFUSED set");
      write_expect(16'h0002, 32'h0000_2000, OK, "STICKY clear TABLE_WRITE_REFUSED");
      read_expect(16'h0031, 32'd0, BUSY, "HISTORY_DATA busy during a frame");

      // parameters written now belong to the next frame
      write_expect(16'h0010, 32'd2, OK, "LINES 2 during a frame");
      write_expect(16'h0011, 32'd16, OK, "DEPTHS 16 during a frame");
      write_expect(16'h0015, 32'd100, OK, "START_OFFSET 100 during a frame");
      write_expect(16'h0016, 32'd7, OK, "DEPTH_START 7 during a frame");
      check(start_offset == 16'd0 && depth_start == 15'd0, "shadow holds during the frame");

      wait_idle("first frame ends");
      check(frame_pixels[0] == 4 * 32 * 3, "first frame issued 4 x 32 x 3 pixels");
      check(capture_requests == requests_before + 3, "one capture per angle");
      check(passes == passes_before + 3, "one pass_start per angle");
      core_cycles(2);
      check(start_offset == 16'd100 && depth_start == 15'd7, "shadow follows the registers once idle");
      wait_drained;
      read_expect(16'h0005, 32'd1, OK, "FRAME_COUNT after one frame");

      write_expect(16'h0003, 32'h0000_0002, OK, "CONTROL SINGLE again");
      wait_idle("second frame ends");
      check(frame_pixels[1] == 2 * 16 * 3, "second frame uses LINES and DEPTHS written during the first");
      wait_drained;
      read_expect(16'h0005, 32'd2, OK, "FRAME_COUNT after two frames");
      check(frames_done == 2, "two frames reached the readout queue");

      write_expect(16'h0010, 32'd4, OK, "LINES 4");
      write_expect(16'h0011, 32'd32, OK, "DEPTHS 32");
      write_expect(16'h0015, 32'd0, OK, "START_OFFSET 0");
      write_expect(16'h0016, 32'd0, OK, "DEPTH_START 0");
    end
  endtask

  task test_drained;
    begin
      reading_enabled = 1'b0;
      write_expect(16'h0003, 32'h0000_0002, OK, "CONTROL SINGLE with readout stopped");
      wait_busy;
      wait_idle("frame ends with readout stopped");
      core_cycles(4);
      read_expect(16'h0001, 32'h0001_F0F1, OK, "STATUS idle but not drained");
      writes_before = transmit_writes;
      write_expect(16'h1010, 32'h0000_2222, BUSY, "TRANSMIT_TABLE refused until drained");
      write_expect(16'h0041, 32'h0000_0022, BUSY, "FIR_COEFF refused until drained");
      reading_enabled = 1'b1;
      wait_drained;
      core_cycles(2);
      read_expect(16'h0001, 32'h0001_F0F7, OK, "STATUS writable once drained");
      write_expect(16'h1010, 32'h0000_2222, OK, "TRANSMIT_TABLE accepted once drained");
      core_cycles(2);
      check(transmit_writes == writes_before + 1 && last_transmit_address == 12'h010,
            "drained write reaches the table port");
      read_expect(16'h1010, 32'h0000_2222, OK, "TRANSMIT_TABLE drained write reads back");
      write_expect(16'h0002, 32'hFFFF_FFFF, OK, "STICKY clear");
    end
  endtask

  task test_interlock;
    begin
      reading_enabled  = 1'b0;
      read_line_cycles = 300;
      first_frame = monitor_frame;
      write_expect(16'h0003, 32'h0000_0001, OK, "CONTROL RUN with readout stopped");
      wait_frames(first_frame + 1);
      // the next frame's last pass must wait at line 0
      wait_passes(passes + 3);
      core_cycles(2000);
      check(monitor_frame == first_frame + 1 && next_angle == 2 && next_line == 0 && next_depth == 0,
            "last pass holds at a busy line 0");
      check(!sequencer_idle, "sequencer waits, not idle");
      reading_enabled = 1'b1;
      wait_frames(first_frame + 2);
      check(last_pass_cycles > 3 * 300, "last pass follows the readout line by line");
      wait_frames(first_frame + 3);
      write_expect(16'h0003, 32'h0000_0000, OK, "CONTROL stop");
      wait_idle("RUN stops after the frame in progress");
      check(monitor_frame >= first_frame + 3 && frame_pixels[first_frame + 1] == 4 * 32 * 3
            && frame_pixels[first_frame + 2] == 4 * 32 * 3, "held frames complete in full");
      wait_drained;
      read_line_cycles = 20;
    end
  endtask

  task test_abort;
    begin
      requests_before = capture_requests;
      passes_before   = passes;
      first_frame     = monitor_frame;
      abort_at        = capture_requests + 2;
      write_expect(16'h0003, 32'h0000_0002, OK, "CONTROL SINGLE with an aborted capture");
      wait_busy;
      wait_idle("frame with an aborted capture ends");
      check(capture_aborts == 1, "one capture aborted");
      check(capture_requests == requests_before + 4, "the aborted angle is captured again");
      check(passes == passes_before + 3, "still one pass per angle");
      check(frame_pixels[first_frame] == 4 * 32 * 3, "frame with an abort issued in full");
      abort_at = -1;
      wait_drained;
    end
  endtask

  task test_frame_info;
    begin
      first_frame = monitor_frame;
      write_expect(16'h001D, 32'h0000_0001, OK, "FE_MASK front end 0");
      fe_usable = 4'b1011;
      expect_frame(first_frame,     4, 32, 3, 4'b0101, 4'b0010, 1'b0);
      expect_frame(first_frame + 1, 4, 32, 3, 4'b0101, 4'b0000, 1'b1);
      expect_frame(first_frame + 2, 4, 32, 3, 4'b0101, 4'b0000, 1'b0);
      passes_before = passes;
      write_expect(16'h0003, 32'h0000_0001, OK, "CONTROL RUN");
      wait_passes(passes_before + 1);
      core_cycles(2);
      check(pass_enable == 32'hFF00_FF00, "channel_enable is the frame's set");
      check(last_capture_set == 4'b1010, "capture_set is the frame's set");
      read_expect(16'h0001, {15'd0, 1'b1, 4'hF, 4'b0101, 4'hF, 4'b0010}, OK, "STATUS FE_MASKED during a frame");

      // front end 1 is lost briefly during the first pass
      core_cycles(40);
      fe_lost   = 4'b0010;
      fe_usable = 4'b1001;
      core_cycles(20);
      fe_lost   = 4'b0000;
      fe_usable = 4'b1011;
      wait_passes(passes_before + 2);
      core_cycles(2);
      check(pass_enable == 32'hFF00_0000, "lost front end stays out for the rest of the frame");
      check(last_capture_set == 4'b1000, "lost front end leaves capture_set");

      wait_frames(first_frame + 1);
      wait_passes(passes_before + 4);
      core_cycles(2);
      check(pass_enable == 32'hFF00_FF00, "front end returns at the next frame");
      event_ref_reset = 1'b1;
      @(posedge core_clock);
      #1;
      event_ref_reset = 1'b0;

      wait_frames(first_frame + 3);
      write_expect(16'h0003, 32'h0000_0000, OK, "CONTROL stop");
      wait_idle("frame_info series ends");
      wait_drained;
      check(info_updates >= 3, "frame_info updated at each last pass");
      check(pushed_number[frames_done - 1] == frames_done - 1, "backend sees each frame's own number");
      index = first_frame;
      check(pushed_lost[index] == 4'b0010 && pushed_flagged[index + 1] && !pushed_flagged[index + 2]
            && pushed_lost[index + 1] == 4'd0, "backend takes each frame's own lost and flagged");
      write_expect(16'h001D, 32'h0000_0000, OK, "FE_MASK clear");
      fe_usable = 4'hF;
      write_expect(16'h0002, 32'hFFFF_FFFF, OK, "STICKY clear");
    end
  endtask

  task test_history;
    begin
      write_expect(16'h0030, {16'd0, 11'h07F, 5'd5}, OK, "HISTORY_SELECT column 5, sample 127");
      core_cycles(1);
      check(readback_column == 5'd5 && readback_index == 11'h07F, "readback address from HISTORY_SELECT");
      read_expect(16'h0031, 32'hFFFF_FFE5, OK, "HISTORY_DATA sign-extended");
      write_expect(16'h0030, {16'd0, 11'h010, 5'd3}, OK, "HISTORY_SELECT column 3, sample 16");
      read_expect(16'h0031, 32'h0000_0203, OK, "HISTORY_DATA positive");
      readback_mute = 1'b1;
      read_expect(16'h0031, 32'd0, BUSY, "HISTORY_DATA unanswered gives BUSY");
      check(response_cycles <= 64, "unanswered readback still answered within 64 cycles");
      readback_mute = 1'b0;
      core_cycles(20);
    end
  endtask

  task request_domain_reset(input integer bit_index, input integer record, input [8*96-1:0] name);
    begin
      clear_reset_record;
      write_expect(16'h0004, 32'd1 << bit_index, OK, name);
      #(80 * OSC_PERIOD);
      check(reset_rises[record] == 1, name);
      width = reset_fall_time[record] - reset_rise_time[record];
      if (!(width >= 32 * OSC_PERIOD && width <= 32 * OSC_PERIOD + 2 * domain_period[record] + 1.0))
        $display("     reset %0d held %0.1f ns", record, width);
      check(width >= 32 * OSC_PERIOD && width <= 32 * OSC_PERIOD + 2 * domain_period[record] + 1.0,
            "requested reset lasts 32 osc cycles");
      value = 0;
      for (index = 0; index < 9; index = index + 1)
        if (index != record && reset_rises[index] != 0)
          value = value + 1;
      check(value == 0, "no other domain reset");
    end
  endtask

  task test_domain_resets;
    begin
      domain_period[0] = 32.0;
      domain_period[1] = 20.0;
      domain_period[2] = 16.667;
      for (index = 3; index < 7; index = index + 1)
        domain_period[index] = 10.667;
      request_domain_reset(0, 0, "DOMAIN_RESET ref");
      request_domain_reset(2, 2, "DOMAIN_RESET usb");
      request_domain_reset(4, 3, "DOMAIN_RESET cap0");
      request_domain_reset(5, 4, "DOMAIN_RESET cap1");
      request_domain_reset(6, 5, "DOMAIN_RESET cap2");
      request_domain_reset(7, 6, "DOMAIN_RESET cap3");

      // monitor hold of a capture domain
      clear_reset_record;
      fe_hold_reset = 4'b0100;
      #(3000);
      check(capture_reset == 4'b0100 && reset_rises[5] == 1, "fe_hold_reset holds cap2 in reset");
      fe_hold_reset = 4'b0000;
      #(300);
      check(capture_reset == 4'b0000, "cap2 released after the hold");

      // core reset during a frame, asked for by the core itself
      for (frame = monitor_frame; frame < 32; frame = frame + 1)
        expect_frame(frame, 7, 32, 3, 4'd0, 4'd0, 1'b0);
      write_expect(16'h0010, 32'd7, OK, "LINES 7 before the core reset");
      write_expect(16'h0029, 32'd5, OK, "NOMINAL_PHASE 1 before the core reset");
      write_expect(16'h0003, 32'h0000_0001, OK, "CONTROL RUN before the core reset");
      wait_busy;
      core_cycles(100);
      clear_reset_record;
      write_expect(16'h0004, 32'h0000_0002, OK, "DOMAIN_RESET core answered");
      timeout = 0;
      while (!core_reset && timeout < 1000) begin
        #1;
        timeout = timeout + 1;
      end
      check(core_reset, "core reset asserted");
      while (core_reset)
        #1;
      // a request in the first core cycle after the reset ends
      reg_request    = 1'b1;
      reg_write      = 1'b0;
      reg_address    = 16'h0010;
      reg_write_data = 32'd0;
      @(posedge core_clock);
      #1;
      reg_request = 1'b0;
      wait_response;
      check(response_status == OK && response_data == 32'd64, "access in the first cycle after the core reset");
      width = reset_fall_time[1] - reset_rise_time[1];
      check(reset_rises[1] == 1 && width >= 32 * OSC_PERIOD && width <= 32 * OSC_PERIOD + 41.0,
            "core reset completes its 32 osc cycles");
      check(reset_rises[0] == 0 && reset_rises[2] == 0 && reset_rises[7] == 0 && reset_rises[8] == 0,
            "core reset alone, power-on resets untouched");
      read_expect(16'h0029, 32'd5, OK, "NOMINAL_PHASE kept through the core reset");
      read_expect(16'h0003, 32'd0, OK, "RUN back at its default");
      read_expect(16'h0001, 32'h0001_F0F7, OK, "sequencer idle after the core reset");
      check(capture_length == 12'd2048 && register_nominal_phase == 12'o3453,
            "sequencer outputs back at defaults, nominal phases kept");
      expect_all(64, 512, 8);
    end
  endtask

  // The pin resets every domain and the dividers, but the nominal phases and
  // arrival references are cleared only by the configuration reset.
  task test_pin_reset;
    begin
      clear_reset_record;
      reset_n = 1'b0;
      #(300);
      check(ref_reset && core_reset && usb_reset && capture_reset == 4'hF && osc_power_on_reset,
            "board pin asserts every domain reset and the divider power-on reset");
      reset_n = 1'b1;
      wait (!core_reset);
      core_cycles(2);
      check(reset_rises[7] == 0 && !core_configuration_reset, "board pin leaves the configuration reset alone");
      read_expect(16'h0029, 32'd5, OK, "board pin keeps NOMINAL_PHASE");

      clear_reset_record;
      power_on_reset = 1'b1;
      #(300);
      check(ref_reset && core_reset && usb_reset && capture_reset == 4'hF && osc_power_on_reset
            && core_configuration_reset, "configuration reset asserts every reset");
      power_on_reset = 1'b0;
      wait (!core_reset);
      core_cycles(2);
      check(reset_rises[7] == 1 && !core_configuration_reset, "configuration reset released");
      read_expect(16'h0029, 32'd3, OK, "configuration reset returns NOMINAL_PHASE to its default");
    end
  endtask

  // A lost bridge clock unlocks the usb PLL, which holds the usb domain alone.
  task test_usb_lock;
    real released;
    begin
      clear_reset_record;
      usb_pll_lock = 1'b0;
      #(300);
      check(usb_reset && !core_reset && !ref_reset && capture_reset == 4'd0,
            "usb PLL unlock asserts the usb reset alone");
      usb_pll_lock = 1'b1;
      released = $realtime;
      wait (!usb_reset);
      check($realtime - released >= 32 * 32, "usb reset held 32 osc cycles after the usb PLL locks");
      check(reset_rises[1] == 0 && reset_rises[0] == 0, "no core or ref reset from the usb PLL");
      core_cycles(4);
    end
  endtask

  // The host link's clock check raises its stop level at a usb edge while the usb PLL still
  // reports lock, and the usb reset clears the level, as in the host link.
  always @(posedge usb_reset)
    usb_clock_stopped = 1'b0;

  task test_usb_clock_stop;
    real raised;
    real released;
    begin
      clear_reset_record;
      pll_reset_rises = 0;
      @(posedge usb_clock);
      usb_clock_stopped <= 1'b1;
      #1;
      raised = $realtime;
      wait (usb_reset);
      $display("  usb reset %0.1f ns after the stop level", $realtime - raised);
      check($realtime - raised <= 3 * 32 + 1, "usb reset within three osc cycles of the stop level");
      released = $realtime;
      #1;
      check(!usb_clock_stopped, "stop level cleared by the usb reset");
      check(!core_reset && !ref_reset && capture_reset == 4'd0, "clock stop resets the usb domain alone");
      check(usb_pll_reset === 1'b1 && pll_reset_rise_time >= raised - 1.0
            && pll_reset_rise_time - raised <= PLL_RESET_RISE_LIMIT,
            "usb_pll_reset within three osc cycles of the stop level");
      $display("  usb_pll_reset %0.1f ns after the stop level", pll_reset_rise_time - raised);

      // The PLL unlocks under its reset and locks again after it.
      wait (!usb_pll_reset);
      $display("  usb_pll_reset fell %0.1f ns after the stop level fell", $realtime - stop_fall_time);
      check($realtime - stop_fall_time >= PLL_RESET_HOLD && $realtime - stop_fall_time <= PLL_RESET_FALL_LIMIT,
            "usb_pll_reset held 32 osc cycles after the stop level falls");
      check(usb_reset, "usb reset still held at the end of usb_pll_reset");
      usb_pll_lock = 1'b0;
      #(10 * OSC_PERIOD);
      usb_pll_lock = 1'b1;
      released = $realtime;
      wait (!usb_reset);
      check($realtime - released >= 32 * 32, "usb reset held 32 osc cycles after the usb PLL locks again");
      check(reset_rises[1] == 0 && reset_rises[0] == 0, "no core or ref reset from the clock stop");
      check(pll_reset_rises == 1 && !usb_pll_reset, "one usb_pll_reset pulse for one stop");
      core_cycles(4);
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    expect_all(64, 512, 8);
    #200 power_on_reset = 1'b0;
    #400 pll_lock = 1'b1;
    usb_pll_lock = 1'b1;
    wait (!core_reset);
    core_cycles(10);
    check(!ref_reset && !usb_reset && capture_reset == 4'd0 && !core_configuration_reset && !osc_power_on_reset,
          "every domain leaves reset after power-on");
    check(usb_pll_reset === 1'b0 && pll_reset_fall_time - power_on_fall_time <= PLL_RESET_FALL_LIMIT,
          "usb_pll_reset low once the power-on hold has run out");
    core_cycles(4);

    test_defaults;
    test_access_types;
    test_bad_address;
    test_tables_idle;
    test_frame_and_busy;
    test_drained;
    test_interlock;
    test_abort;
    test_frame_info;
    test_history;
    test_domain_resets;
    test_usb_lock;
    test_usb_clock_stop;
    test_pin_reset;

    check(responses_missing == 0, "every request answered");
    check(longest_response <= 64, "every request answered within 64 cycles");
    check(monitor_errors == 0, "no monitor errors");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #20_000_000;
    failed = failed + 1;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
