// One frontend_capture on the pads of front end 0, its other ports reached through harness registers.
module capture_unit_top (
  input  wire       fe_bit_clock,
  input  wire [7:0] fe_data_p,
  input  wire       fe_frame,
  input  wire       core_clock,
  input  wire       ref_clock,
  input  wire       serial_in,
  output reg        serial_out,
  output reg        capture_out
);

  // CORE-SIDE INPUTS
  // Every input of the unit leaves a register, as it does in the subsystem. The resets come from a
  // chain on the core clock and the ref-side buses from registers on the ref clock loaded from it,
  // so their paths into the capture domain are crossings that nextpnr reports but does not time.
  localparam CONTROL_BITS = 6 + 1 + 8 + 4 + 8 + 16 + 12 + 80 + 80 + 3 + 66;

  reg [CONTROL_BITS-1:0] control;

  always @(posedge core_clock)
    control <= {control[CONTROL_BITS-2:0], serial_in};

  reg [65:0] ref_side;

  always @(posedge ref_clock)
    ref_side <= control[CONTROL_BITS-1 -: 66];

  // UNIT
  wire         capture_clock;
  wire         capture_reset;
  wire         trigger_acknowledge;
  wire         clock_activity;
  wire         capture_ready;
  wire         word_aligned;
  wire         aligned;
  wire [15:0]  sample_offset;
  wire [3:0]   arrival_position;
  wire         check_error;
  wire         capture_written;
  wire         capture_late;
  wire [143:0] history_data_even;
  wire [143:0] history_data_odd;
  wire         trace_valid;
  wire [53:0]  trace_entry;

  frontend_capture #(.COLUMNS(8), .TRACE_TAPS(1)) capture (
    .fe_bit_clock          (fe_bit_clock),
    .fe_data               (fe_data_p),
    .fe_frame              (fe_frame),
    .por_reset             (control[0]),
    .clock_stop            (control[1]),
    .divider_reset         (control[2]),
    .capture_reset_request (control[3]),
    .capture_reset_source  (control[3]),
    .capture_clock         (capture_clock),
    .capture_reset         (capture_reset),
    .ref_reset             (control[4]),
    .marker_toggle         (ref_side[0]),
    .marker_count          (ref_side[32:1]),
    .trigger_toggle        (ref_side[33]),
    .trigger_time          (ref_side[65:34]),
    .trigger_acknowledge   (trigger_acknowledge),
    .core_clock            (core_clock),
    .core_reset            (control[5]),
    .align_enable          (control[6]),
    .adc_latency           (control[14:7]),
    .reference_position    (control[18:15]),
    .reference_shift       (control[26:19]),
    .start_offset          (control[42:27]),
    .capture_length        (control[54:43]),
    .clock_activity        (clock_activity),
    .capture_ready         (capture_ready),
    .word_aligned          (word_aligned),
    .aligned               (aligned),
    .sample_offset         (sample_offset),
    .arrival_position      (arrival_position),
    .check_error           (check_error),
    .capture_written       (capture_written),
    .capture_late          (capture_late),
    .history_address_even  (control[134:55]),
    .history_address_odd   (control[214:135]),
    .history_data_even     (history_data_even),
    .history_data_odd      (history_data_odd),
    .trace_channel         (control[217:215]),
    .trace_valid           (trace_valid),
    .trace_entry           (trace_entry)
  );

  // CORE-SIDE OUTPUTS
  // Each output is taken by a register, then folded to one pin in two registered steps, so that the
  // fold does not set the core clock's figure.
  localparam CORE_GROUPS = 20;

  reg [16*CORE_GROUPS-1:0] core_observed;
  reg [CORE_GROUPS-1:0]    core_folded;

  always @(posedge core_clock) begin
    core_observed <= {history_data_even, history_data_odd, sample_offset, arrival_position, clock_activity,
                      capture_ready, word_aligned, aligned, check_error, capture_written, capture_late};
    serial_out    <= ^core_folded;
  end

  genvar group;
  generate
    for (group = 0; group < CORE_GROUPS; group = group + 1) begin : core_fold
      always @(posedge core_clock)
        core_folded[group] <= ^core_observed[16*group +: 16];
    end
  endgenerate

  // CAPTURE-SIDE OUTPUTS
  reg [63:0] capture_observed;
  reg [3:0]  capture_folded;

  always @(posedge capture_clock) begin
    capture_observed <= {7'd0, capture_reset, trigger_acknowledge, trace_valid, trace_entry};
    capture_out      <= ^capture_folded;
  end

  generate
    for (group = 0; group < 4; group = group + 1) begin : capture_fold
      always @(posedge capture_clock)
        capture_folded[group] <= ^capture_observed[16*group +: 16];
    end
  endgenerate

endmodule
