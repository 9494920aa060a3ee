// Receive beamformer subsystem: capture, beamforming, compounding, readout and host link.
module beamformer #(
  parameter TRACE_TAPS = 1
) (
  input  wire        osc_clock,
  input  wire        ref_clock,
  input  wire        core_clock,
  input  wire        usb_clock,
  input  wire        power_on_reset,
  input  wire        board_reset_n,
  input  wire        pll_lock,
  input  wire        usb_pll_lock,
  input  wire        usb_clock_seen,          // bridge edge of the last usb cycle seen, high without a usb PLL
  output wire        usb_pll_reset,           // after a bridge clock stop, unused without a usb PLL

  // FRONT ENDS
  input  wire [31:0] fe_data,
  input  wire [3:0]  fe_frame,
  input  wire [3:0]  fe_bit_clock,
  output wire [3:0]  fe_spi_clock,
  output wire [3:0]  fe_spi_select_n,
  output wire [3:0]  fe_spi_mosi,
  input  wire [3:0]  fe_spi_miso,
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

  // PULSER AND STATUS, REF DOMAIN
  output wire        pulser_trigger_next,      // to an output register clocked by ref_clock
  output wire        pulser_enable,
  output wire [1:0]  status_led
);

  // RESETS
  wire       ref_reset;
  wire       core_reset;
  wire       usb_reset;
  wire [3:0] capture_reset_request;
  wire [3:0] capture_reset_source;
  wire [3:0] capture_reset;
  wire [3:0] capture_clock;
  wire       core_configuration_reset;
  wire       osc_power_on_reset;
  wire       usb_clock_stopped;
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
    .usb_pll_lock             (usb_pll_lock),
    .usb_clock_stopped        (usb_clock_stopped),
    .usb_pll_reset            (usb_pll_reset),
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
    .capture_reset_source     (capture_reset_source),
    .core_configuration_reset (core_configuration_reset),
    .osc_power_on_reset       (osc_power_on_reset)
  );

  // SAMPLE-TIME BASE
  wire        marker_toggle;
  wire [31:0] marker_count;
  wire [3:0]  trigger_toggle;
  wire [31:0] trigger_time;
  wire [3:0]  trigger_acknowledge;
  // The count, word alignment and arrival position are observation
  // points for the trace capture, which has no consumer in this build.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] sample_count;
  wire        pulser_trigger;
  wire        trigger_request;
  wire        trigger_idle;
  wire        trigger_report;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [31:0] trigger_report_time;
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
    .pulser_trigger_next (pulser_trigger_next),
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
  wire [2:0]    trace_channel;
  wire [3:0]    trace_capture_valid;
  wire [4*54-1:0] trace_capture_entry;

  genvar front_end;
  generate
    for (front_end = 0; front_end < 4; front_end = front_end + 1) begin : capture
      frontend_capture #(.COLUMNS(8), .TRACE_TAPS(TRACE_TAPS)) front_end_capture (
        .fe_bit_clock          (fe_bit_clock[front_end]),
        .fe_data               (fe_data[front_end*8 +: 8]),
        .fe_frame              (fe_frame[front_end]),
        .por_reset             (osc_power_on_reset),
        .clock_stop            (clock_stop[front_end]),
        .divider_reset         (divider_reset[front_end]),
        .capture_reset_request (capture_reset_request[front_end]),
        .capture_reset_source  (capture_reset_source[front_end]),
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
        .history_data_odd      (history_data_odd[front_end*144 +: 144]),
        .trace_channel         (trace_channel),
        .trace_valid           (trace_capture_valid[front_end]),
        .trace_entry           (trace_capture_entry[front_end*54 +: 54])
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
  wire        file_request;
  wire        file_response;
  wire [7:0]  file_status;
  wire [31:0] file_read_data;
  wire        spi_request;
  wire        spi_response;
  wire [7:0]  spi_status;
  wire [31:0] spi_read_data;
  wire        trace_request;
  wire        trace_response;
  wire [7:0]  trace_status;
  wire [31:0] trace_read_data;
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
  wire        register_aperture_enable;
  wire [14:0] register_aperture_slope;
  wire [14:0] register_aperture_min;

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
    .reg_request             (file_request),
    .reg_write               (reg_write),
    .reg_address             (reg_address),
    .reg_write_data          (reg_write_data),
    .reg_response            (file_response),
    .reg_status              (file_status),
    .reg_read_data           (file_read_data),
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
    .trigger_time            (trigger_report_time),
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

  register_router #(.TRACE_PRESENT(TRACE_TAPS)) router (
    .clock           (core_clock),
    .reset           (core_reset),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_response    (reg_response),
    .reg_status      (reg_status),
    .reg_read_data   (reg_read_data),
    .file_request    (file_request),
    .file_response   (file_response),
    .file_status     (file_status),
    .file_read_data  (file_read_data),
    .spi_request     (spi_request),
    .spi_response    (spi_response),
    .spi_status      (spi_status),
    .spi_read_data   (spi_read_data),
    .trace_request   (trace_request),
    .trace_response  (trace_response),
    .trace_status    (trace_status),
    .trace_read_data (trace_read_data)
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
  wire        aperture_enable;
  wire [14:0] aperture_slope;
  wire [14:0] aperture_min;
  wire [63:0] angle_weights;
  wire [63:0] line_busy;
  wire [31:0] frame_info_number;
  wire [6:0]  frame_info_lines;
  wire [9:0]  frame_info_depths;
  wire [1:0]  frame_info_decimation;
  wire [3:0]  frame_info_masked;
  wire [3:0]  frame_info_lost;
  wire        frame_info_flagged;
  wire [31:0] trace_frame;
  wire [2:0]  trace_angle;
  wire        trace_capture_request;
  wire        trace_capture_done;
  wire        trace_capture_aborted;
  wire        trace_pass_start;
  wire        trace_frame_done;
  wire        trace_first_pixel;

  sequencer #(.TRACE_TAPS(TRACE_TAPS)) frame_sequencer (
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
    .aperture_enable         (aperture_enable),
    .aperture_slope          (aperture_slope),
    .aperture_min            (aperture_min),
    .angle_weights           (angle_weights),
    .line_busy               (line_busy),
    .frame_done              (frame_done),
    .frame_info_number       (frame_info_number),
    .frame_info_lines        (frame_info_lines),
    .frame_info_depths       (frame_info_depths),
    .frame_info_decimation   (frame_info_decimation),
    .frame_info_masked       (frame_info_masked),
    .frame_info_lost         (frame_info_lost),
    .frame_info_flagged      (frame_info_flagged),
    .trace_frame             (trace_frame),
    .trace_angle             (trace_angle),
    .trace_capture_request   (trace_capture_request),
    .trace_capture_done      (trace_capture_done),
    .trace_capture_aborted   (trace_capture_aborted),
    .trace_pass_start        (trace_pass_start),
    .trace_frame_done        (trace_frame_done),
    .trace_first_pixel       (trace_first_pixel)
  );

  // PIXEL PIPELINE
  wire        sum_valid;
  wire [25:0] sum_value;
  wire [5:0]  sum_line;
  wire [8:0]  sum_depth;
  wire [2:0]  sum_angle;
  wire        sum_first;
  wire        sum_last;
  wire             trace_delay_valid;
  wire [5:0]       trace_delay_line;
  wire [8:0]       trace_delay_depth;
  wire [32*16-1:0] trace_delay_sum;
  wire             trace_delay_transmit_high;
  wire [32*10-1:0] trace_delay_address_even;
  wire [32*10-1:0] trace_delay_address_odd;
  wire [31:0]      trace_delay_inside;
  wire             trace_sum_valid;
  wire [25:0]      trace_sum_value;
  wire [19:0]      trace_sum_fields;

  pixel_pipeline #(.TRACE_TAPS(TRACE_TAPS)) pipeline (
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
    .aperture_enable      (aperture_enable),
    .aperture_slope       (aperture_slope),
    .aperture_min         (aperture_min),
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
    .history_data_odd     (history_data_odd),
    .trace_delay_valid         (trace_delay_valid),
    .trace_delay_line          (trace_delay_line),
    .trace_delay_depth         (trace_delay_depth),
    .trace_delay_sum           (trace_delay_sum),
    .trace_delay_transmit_high (trace_delay_transmit_high),
    .trace_delay_address_even  (trace_delay_address_even),
    .trace_delay_address_odd   (trace_delay_address_odd),
    .trace_delay_inside        (trace_delay_inside),
    .trace_sum_valid           (trace_sum_valid),
    .trace_sum_value           (trace_sum_value),
    .trace_sum_fields          (trace_sum_fields)
  );

  // COMPOUNDING AND READOUT
  wire [10:0] stream_free;
  wire        stream_ready;
  wire        stream_write;
  wire [35:0] stream_word;
  wire        dump_delivered;
  wire [10:0] line_free;
  wire        line_ready;
  wire        line_write;
  wire [35:0] line_word;
  wire        line_pending;
  wire        line_open;
  wire        trace_update_valid;
  wire [23:0] trace_update_term;
  wire [19:0] trace_update_fields;
  wire        trace_result_valid;
  wire [23:0] trace_result_sum;
  wire [17:0] trace_result_store;
  wire [19:0] trace_result_fields;
  wire        trace_iq_line_start;
  wire        trace_iq_valid;
  wire [31:0] trace_iq_word;
  wire [5:0]  trace_iq_line;
  wire [31:0] trace_iq_frame;

  frame_backend #(.TRACE_TAPS(TRACE_TAPS)) backend (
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
    .stream_free           (line_free),
    .stream_ready          (line_ready),
    .stream_write          (line_write),
    .stream_word           (line_word),
    .packet_pending        (line_pending),
    .packet_open           (line_open),
    .trace_update_valid    (trace_update_valid),
    .trace_update_term     (trace_update_term),
    .trace_update_fields   (trace_update_fields),
    .trace_result_valid    (trace_result_valid),
    .trace_result_sum      (trace_result_sum),
    .trace_result_store    (trace_result_store),
    .trace_result_fields   (trace_result_fields),
    .trace_iq_line_start   (trace_iq_line_start),
    .trace_iq_valid        (trace_iq_valid),
    .trace_iq_word         (trace_iq_word),
    .trace_iq_line         (trace_iq_line),
    .trace_iq_frame        (trace_iq_frame)
  );

  // TRACE CAPTURE
  // Without the trace, the line packets go straight to the host link and the trace registers
  // answer BAD_ADDRESS from the router.
  generate
    if (TRACE_TAPS) begin : trace
      wire [3:0]      fifo_valid;
      wire [4*54-1:0] fifo_entry;
      wire [10:0]     trace_free;
      wire            trace_ready;
      wire            trace_write;
      wire [35:0]     trace_word;
      wire            trace_pending;
      wire            trace_open;

      for (front_end = 0; front_end < 4; front_end = front_end + 1) begin : crossing
        trace_fifo #(.WIDTH(54)) fifo (
          .write_clock  (capture_clock[front_end]),
          .write_reset  (capture_reset[front_end]),
          .write_enable (trace_capture_valid[front_end]),
          .write_entry  (trace_capture_entry[front_end*54 +: 54]),
          .read_clock   (core_clock),
          .read_reset   (core_reset),
          .read_valid   (fifo_valid[front_end]),
          .read_entry   (fifo_entry[front_end*54 +: 54])
        );
      end

      trace_capture unit (
        .clock                 (core_clock),
        .reset                 (core_reset),
        .reg_request           (trace_request),
        .reg_write             (reg_write),
        .reg_address           (reg_address),
        .reg_write_data        (reg_write_data),
        .reg_response          (trace_response),
        .reg_status            (trace_status),
        .reg_read_data         (trace_read_data),
        .capture_channel       (trace_channel),
        .capture_valid         (fifo_valid),
        .capture_entry         (fifo_entry),
        .delay_valid           (trace_delay_valid),
        .delay_line            (trace_delay_line),
        .delay_depth           (trace_delay_depth),
        .delay_sum             (trace_delay_sum),
        .delay_transmit_high   (trace_delay_transmit_high),
        .delay_address_even    (trace_delay_address_even),
        .delay_address_odd     (trace_delay_address_odd),
        .delay_inside          (trace_delay_inside),
        .sum_valid             (trace_sum_valid),
        .sum_value             (trace_sum_value),
        .sum_fields            (trace_sum_fields),
        .update_valid          (trace_update_valid),
        .update_term           (trace_update_term),
        .update_fields         (trace_update_fields),
        .result_valid          (trace_result_valid),
        .result_sum            (trace_result_sum),
        .result_store          (trace_result_store),
        .result_fields         (trace_result_fields),
        .iq_line_start         (trace_iq_line_start),
        .iq_valid              (trace_iq_valid),
        .iq_word               (trace_iq_word),
        .iq_line               (trace_iq_line),
        .iq_frame              (trace_iq_frame),
        .current_frame         (trace_frame),
        .current_angle         (trace_angle),
        .event_capture_request (trace_capture_request),
        .event_capture_done    (trace_capture_done),
        .event_capture_aborted (trace_capture_aborted),
        .event_pass_start      (trace_pass_start),
        .event_frame_done      (trace_frame_done),
        .event_first_pixel     (trace_first_pixel),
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
        .clock         (core_clock),
        .reset         (core_reset),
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
    end else begin : no_trace
      assign trace_channel   = 3'd0;
      assign trace_response  = 1'b0;
      assign trace_status    = 8'd0;
      assign trace_read_data = 32'd0;
      assign stream_write    = line_write;
      assign stream_word     = line_word;
      assign line_free       = stream_free;
      assign line_ready      = stream_ready;
    end
  endgenerate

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
    .bridge_edge_seen     (usb_clock_seen),
    .bridge_clock_stopped (usb_clock_stopped),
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
    .event_bad_opcode (event_bad_opcode),
    .dump_delivered   (dump_delivered)
  );

  // FRONT-END SPI
  frontend_spi spi_master (
    .clock           (core_clock),
    .reset           (core_reset),
    .reg_request     (spi_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_response    (spi_response),
    .reg_status      (spi_status),
    .reg_read_data   (spi_read_data),
    .fe_spi_clock    (fe_spi_clock),
    .fe_spi_select_n (fe_spi_select_n),
    .fe_spi_mosi     (fe_spi_mosi),
    .fe_spi_miso     (fe_spi_miso),
    .fe_power_down   (fe_power_down)
  );

  // PULSER ENABLE
  lib_synchronizer #(.WIDTH(1)) pulser_enable_sync (
    .clock    (ref_clock),
    .reset    (ref_reset),
    .data_in  (trigger_enable),
    .data_out (pulser_enable)
  );

  assign status_led    = {~sequencer_idle, pll_lock};

endmodule
