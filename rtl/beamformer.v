// Receive beamformer subsystem: capture, beamforming, compounding, readout and host link.
module beamformer (
  input  wire        osc_clock,
  input  wire        ref_clock,
  input  wire        core_clock,
  input  wire        usb_clock,
  input  wire        power_on_reset,
  input  wire        board_reset_n,
  input  wire        pll_lock,

  // FRONT ENDS
  input  wire [31:0] fe_data,
  input  wire [3:0]  fe_frame,
  input  wire [3:0]  fe_bit_clock,
  output wire [3:0]  fe_spi_clock,
  output wire [3:0]  fe_spi_select_n,
  output wire [3:0]  fe_spi_mosi,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]  fe_spi_miso,             // SPI port idle in this build
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]  fe_power_down,

  // USB FIFO
  input  wire [7:0]  usb_data_in,
  output wire [7:0]  usb_data_out,
  output wire        usb_data_oe,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,

  // PULSER AND STATUS
  output wire        pulser_trigger,
  output wire        pulser_enable,
  output wire [1:0]  status_led
);

  // RESETS
  wire       ref_reset;
  wire       core_reset;
  wire       usb_reset;
  wire [3:0] capture_reset_request;
  wire [3:0] capture_reset;
  wire [3:0] capture_clock;
  wire       core_configuration_reset;
  wire       osc_power_on_reset;
  wire       reset_request_ref;
  wire       reset_request_core;
  wire       reset_request_usb;
  wire [3:0] reset_request_capture;
  wire [3:0] fe_hold_reset;

  reset_controller resets (
    .osc_clock                (osc_clock),
    .power_on_reset           (power_on_reset),
    .reset_n                  (board_reset_n),
    .pll_lock                 (pll_lock),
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
    .capture_reset            (capture_reset_request),
    .core_configuration_reset (core_configuration_reset),
    .osc_power_on_reset       (osc_power_on_reset)
  );

  // SAMPLE-TIME BASE
  wire        marker_toggle;
  wire [31:0] marker_count;
  wire [3:0]  trigger_toggle;
  wire [31:0] trigger_time;
  wire [3:0]  trigger_acknowledge;
  // The count, trigger time, word alignment and arrival position are observation
  // points for the trace capture, which has no consumer in this build.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] sample_count;
  wire        trigger_request;
  wire        trigger_idle;
  wire        trigger_report;
  wire [31:0] trigger_report_time;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        ref_ready;
  wire [15:0] trigger_lead;

  sample_timebase #(.FRONT_ENDS(4)) timebase (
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
    .trigger_request     (trigger_request),
    .trigger_lead        (trigger_lead),
    .trigger_idle        (trigger_idle),
    .trigger_report      (trigger_report),
    .trigger_report_time (trigger_report_time),
    .ref_ready           (ref_ready)
  );

  // FRONT ENDS
  wire [3:0]    clock_stop;
  wire [3:0]    divider_reset;
  wire [3:0]    align_enable;
  wire [4*8-1:0] align_latency;
  wire [4*4-1:0] align_position;
  wire [4*8-1:0] align_shift;
  wire [3:0]    clock_activity;
  wire [3:0]    capture_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0]    word_aligned;
  wire [3:0]    aligned;
  wire [4*16-1:0] sample_offset;
  wire [4*4-1:0] arrival_position;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [3:0]    check_error;
  wire [3:0]    capture_written;
  wire [3:0]    capture_late;
  wire [15:0]   start_offset;
  wire [11:0]   capture_length;
  wire [32*10-1:0] history_address_even;
  wire [32*10-1:0] history_address_odd;
  wire [32*18-1:0] history_data_even;
  wire [32*18-1:0] history_data_odd;

  genvar front_end;
  generate
    for (front_end = 0; front_end < 4; front_end = front_end + 1) begin : capture
      frontend_capture #(.COLUMNS(8)) front_end_capture (
        .fe_bit_clock          (fe_bit_clock[front_end]),
        .fe_data               (fe_data[front_end*8 +: 8]),
        .fe_frame              (fe_frame[front_end]),
        .por_reset             (osc_power_on_reset),
        .clock_stop            (clock_stop[front_end]),
        .divider_reset         (divider_reset[front_end]),
        .capture_reset_request (capture_reset_request[front_end]),
        .capture_clock         (capture_clock[front_end]),
        .capture_reset         (capture_reset[front_end]),
        .ref_reset             (ref_reset),
        .marker_toggle         (marker_toggle),
        .marker_count          (marker_count),
        .trigger_toggle        (trigger_toggle[front_end]),
        .trigger_time          (trigger_time),
        .trigger_acknowledge   (trigger_acknowledge[front_end]),
        .core_clock            (core_clock),
        .core_reset            (core_reset),
        .align_enable          (align_enable[front_end]),
        .adc_latency           (align_latency[front_end*8 +: 8]),
        .reference_position    (align_position[front_end*4 +: 4]),
        .reference_shift       (align_shift[front_end*8 +: 8]),
        .start_offset          (start_offset),
        .capture_length        (capture_length),
        .clock_activity        (clock_activity[front_end]),
        .capture_ready         (capture_ready[front_end]),
        .word_aligned          (word_aligned[front_end]),
        .aligned               (aligned[front_end]),
        .sample_offset         (sample_offset[front_end*16 +: 16]),
        .arrival_position      (arrival_position[front_end*4 +: 4]),
        .check_error           (check_error[front_end]),
        .capture_written       (capture_written[front_end]),
        .capture_late          (capture_late[front_end]),
        .history_address_even  (history_address_even[front_end*80 +: 80]),
        .history_address_odd   (history_address_odd[front_end*80 +: 80]),
        .history_data_even     (history_data_even[front_end*144 +: 144]),
        .history_data_odd      (history_data_odd[front_end*144 +: 144])
      );
    end
  endgenerate

  // FRONT-END MONITOR
  wire        capture_request;
  wire [3:0]  capture_set;
  wire        capture_done;
  wire        capture_aborted;
  wire [7:0]  adc_latency;
  wire [11:0] register_nominal_phase;
  wire [3:0]  nominal_phase_write;
  wire [3:0]  fe_realign;
  wire [3:0]  fe_usable;
  wire [3:0]  fe_lost;
  wire [3:0]  fe_aligned;
  wire [3:0]  fe_clock_present;
  wire [3:0]  event_clock_lost;
  wire [3:0]  event_offset_changed;
  wire [3:0]  event_check_error;
  wire        event_ref_reset;
  wire [63:0] fe_offset;

  frontend_monitor #(.FRONT_ENDS(4)) monitor (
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
    .nominal_phase        (register_nominal_phase),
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

  // REGISTERS
  wire        reg_request;
  wire        reg_write;
  wire [15:0] reg_address;
  wire [31:0] reg_write_data;
  wire        reg_response;
  wire [7:0]  reg_status;
  wire [31:0] reg_read_data;
  wire        sequencer_idle;
  wire        readout_drained;
  wire [3:0]  fe_masked;
  wire        event_bad_opcode;
  wire        frame_done;
  wire        run;
  wire        single;
  wire        trigger_enable;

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

  wire         transmit_write;
  wire [11:0]  transmit_address;
  wire [15:0]  transmit_data;
  wire         apodization_write;
  wire [10:0]  apodization_address;
  wire [7:0]   apodization_data;
  wire         mixer_cos_write;
  wire         mixer_sin_write;
  wire [8:0]   mixer_address;
  wire [17:0]  mixer_data;
  wire [125:0] fir_coefficients;
  wire         readback_request;
  wire [4:0]   readback_column;
  wire [10:0]  readback_index;
  wire         readback_valid;
  wire [11:0]  readback_data;

  registers register_file (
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
    .frame_done              (frame_done),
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

  // SEQUENCER
  wire        pass_start;
  wire        issue_valid;
  wire [5:0]  issue_line;
  wire [8:0]  issue_depth;
  wire [2:0]  issue_angle;
  wire        issue_first;
  wire        issue_last;
  wire [14:0] depth_start;
  wire [14:0] depth_step;
  wire [15:0] line_start;
  wire [15:0] line_step;
  wire [14:0] column_pitch;
  wire [31:0] channel_enable;
  wire [63:0] angle_weights;
  wire [63:0] line_busy;
  wire [31:0] frame_info_number;
  wire [6:0]  frame_info_lines;
  wire [9:0]  frame_info_depths;
  wire [1:0]  frame_info_decimation;
  wire [3:0]  frame_info_masked;
  wire [3:0]  frame_info_lost;
  wire        frame_info_flagged;

  sequencer frame_sequencer (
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
    .frame_done              (frame_done),
    .frame_info_number       (frame_info_number),
    .frame_info_lines        (frame_info_lines),
    .frame_info_depths       (frame_info_depths),
    .frame_info_decimation   (frame_info_decimation),
    .frame_info_masked       (frame_info_masked),
    .frame_info_lost         (frame_info_lost),
    .frame_info_flagged      (frame_info_flagged)
  );

  // PIXEL PIPELINE
  wire        sum_valid;
  wire [25:0] sum_value;
  wire [5:0]  sum_line;
  wire [8:0]  sum_depth;
  wire [2:0]  sum_angle;
  wire        sum_first;
  wire        sum_last;

  pixel_pipeline pipeline (
    .clock                (core_clock),
    .reset                (core_reset),
    .issue_valid          (issue_valid),
    .issue_line           (issue_line),
    .issue_depth          (issue_depth),
    .issue_angle          (issue_angle),
    .issue_first          (issue_first),
    .issue_last           (issue_last),
    .pass_start           (pass_start),
    .sum_valid            (sum_valid),
    .sum_value            (sum_value),
    .sum_line             (sum_line),
    .sum_depth            (sum_depth),
    .sum_angle            (sum_angle),
    .sum_first            (sum_first),
    .sum_last             (sum_last),
    .depth_start          (depth_start),
    .depth_step           (depth_step),
    .line_start           (line_start),
    .line_step            (line_step),
    .column_pitch         (column_pitch),
    .capture_length       (capture_length),
    .channel_enable       (channel_enable),
    .transmit_write       (transmit_write),
    .transmit_address     (transmit_address),
    .transmit_data        (transmit_data),
    .apodization_write    (apodization_write),
    .apodization_address  (apodization_address),
    .apodization_data     (apodization_data),
    .readback_request     (readback_request),
    .readback_column      (readback_column),
    .readback_index       (readback_index),
    .readback_valid       (readback_valid),
    .readback_data        (readback_data),
    .history_address_even (history_address_even),
    .history_address_odd  (history_address_odd),
    .history_data_even    (history_data_even),
    .history_data_odd     (history_data_odd)
  );

  // COMPOUNDING AND READOUT
  wire [10:0] stream_free;
  wire        stream_ready;
  wire        stream_write;
  wire [35:0] stream_word;

  frame_backend backend (
    .clock                 (core_clock),
    .reset                 (core_reset),
    .sum_valid             (sum_valid),
    .sum_value             (sum_value),
    .sum_line              (sum_line),
    .sum_depth             (sum_depth),
    .sum_angle             (sum_angle),
    .sum_first             (sum_first),
    .sum_last              (sum_last),
    .angle_weights         (angle_weights),
    .frame_info_number     (frame_info_number),
    .frame_info_lines      (frame_info_lines),
    .frame_info_depths     (frame_info_depths),
    .frame_info_decimation (frame_info_decimation),
    .frame_info_masked     (frame_info_masked),
    .frame_info_lost       (frame_info_lost),
    .frame_info_flagged    (frame_info_flagged),
    .line_busy             (line_busy),
    .frame_done            (frame_done),
    .mixer_cos_write       (mixer_cos_write),
    .mixer_sin_write       (mixer_sin_write),
    .mixer_address         (mixer_address),
    .mixer_data            (mixer_data),
    .fir_coefficients      (fir_coefficients),
    .readout_drained       (readout_drained),
    .stream_free           (stream_free),
    .stream_ready          (stream_ready),
    .stream_write          (stream_write),
    .stream_word           (stream_word)
  );

  // HOST LINK
  host_link link (
    .usb_clock        (usb_clock),
    .usb_reset        (usb_reset),
    .usb_data_in      (usb_data_in),
    .usb_data_out     (usb_data_out),
    .usb_data_oe      (usb_data_oe),
    .usb_rxf_n        (usb_rxf_n),
    .usb_txe_n        (usb_txe_n),
    .usb_rd_n         (usb_rd_n),
    .usb_wr_n         (usb_wr_n),
    .usb_oe_n         (usb_oe_n),
    .usb_siwu_n       (usb_siwu_n),
    .core_clock       (core_clock),
    .core_reset       (core_reset),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_response     (reg_response),
    .reg_status       (reg_status),
    .reg_read_data    (reg_read_data),
    .stream_write     (stream_write),
    .stream_word      (stream_word),
    .stream_free      (stream_free),
    .stream_ready     (stream_ready),
    .event_bad_opcode (event_bad_opcode)
  );

  // FRONT-END CONTROL PINS
  // The front ends keep their power-on register settings; the SPI port is idle.
  assign fe_spi_clock    = 4'b0000;
  assign fe_spi_select_n = 4'b1111;
  assign fe_spi_mosi     = 4'b0000;
  assign fe_power_down   = 4'b0000;

  assign pulser_enable = trigger_enable;
  assign status_led    = {~sequencer_idle, pll_lock};

endmodule
