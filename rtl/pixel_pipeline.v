// Delay generation, history read, interpolation, apodization and channel sum, one pixel per clock.
module pixel_pipeline #(
  parameter TRACE_TAPS = 1
) (
  input  wire             clock,
  input  wire             reset,

  // PIXEL BUS
  input  wire             issue_valid,
  input  wire [5:0]       issue_line,
  input  wire [8:0]       issue_depth,
  input  wire [2:0]       issue_angle,
  input  wire             issue_first,
  input  wire             issue_last,
  input  wire             pass_start,
  output wire             sum_valid,
  output wire [25:0]      sum_value,
  output wire [5:0]       sum_line,
  output wire [8:0]       sum_depth,
  output wire [2:0]       sum_angle,
  output wire             sum_first,
  output wire             sum_last,

  // FRAME PARAMETERS
  input  wire [14:0]      depth_start,
  input  wire [14:0]      depth_step,
  input  wire [15:0]      line_start,
  input  wire [15:0]      line_step,
  input  wire [14:0]      column_pitch,
  input  wire [11:0]      capture_length,
  input  wire [31:0]      channel_enable,
  input  wire             aperture_enable,
  input  wire [14:0]      aperture_slope,
  input  wire [14:0]      aperture_min,

  // TABLE WRITE PORTS
  input  wire             transmit_write,
  input  wire [11:0]      transmit_address,
  input  wire [15:0]      transmit_data,
  input  wire             apodization_write,
  input  wire [10:0]      apodization_address,
  input  wire [7:0]       apodization_data,

  // HISTORY READBACK
  input  wire             readback_request,
  input  wire [4:0]       readback_column,
  input  wire [10:0]      readback_index,
  output wire             readback_valid,
  output wire [11:0]      readback_data,

  // HISTORY READ PORTS
  output wire [32*10-1:0] history_address_even,
  output wire [32*10-1:0] history_address_odd,
  input  wire [32*18-1:0] history_data_even,
  input  wire [32*18-1:0] history_data_odd,

  // TRACE TAPS
  output wire             trace_delay_valid,
  output wire [5:0]       trace_delay_line,
  output wire [8:0]       trace_delay_depth,
  output wire [32*16-1:0] trace_delay_sum,
  output wire             trace_delay_transmit_high,
  output wire [32*10-1:0] trace_delay_address_even,
  output wire [32*10-1:0] trace_delay_address_odd,
  output wire [31:0]      trace_delay_inside,
  output wire             trace_sum_valid,
  output wire [25:0]      trace_sum_value,
  output wire [19:0]      trace_sum_fields      // last, first, angle, line, depth
);

  wire [32*4-1:0] column_fraction;
  wire [31:0]     column_odd;
  wire [31:0]     column_valid;
  wire [31:0]     column_edge;
  wire            pixel_valid;
  wire [19:0]     pixel_side;
  wire            pixel_begin;
  wire            readback_slot;
  wire [4:0]      readback_slot_column;

  delay_generator #(.TRACE_TAPS(TRACE_TAPS)) generator (
    .clock                (clock),
    .reset                (reset),
    .issue_valid          (issue_valid),
    .issue_line           (issue_line),
    .issue_depth          (issue_depth),
    .issue_angle          (issue_angle),
    .issue_first          (issue_first),
    .issue_last           (issue_last),
    .pass_start           (pass_start),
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
    .readback_request     (readback_request),
    .readback_column      (readback_column),
    .readback_index       (readback_index),
    .history_address_even (history_address_even),
    .history_address_odd  (history_address_odd),
    .column_fraction      (column_fraction),
    .column_odd           (column_odd),
    .column_valid         (column_valid),
    .column_edge          (column_edge),
    .pixel_valid          (pixel_valid),
    .pixel_side           (pixel_side),
    .pixel_begin          (pixel_begin),
    .readback_slot        (readback_slot),
    .readback_slot_column (readback_slot_column),
    .trace_valid          (trace_delay_valid),
    .trace_line           (trace_delay_line),
    .trace_depth          (trace_delay_depth),
    .trace_sum            (trace_delay_sum),
    .trace_transmit_high  (trace_delay_transmit_high),
    .trace_address_even   (trace_delay_address_even),
    .trace_address_odd    (trace_delay_address_odd),
    .trace_inside         (trace_delay_inside)
  );

  channel_datapath channels (
    .clock                (clock),
    .reset                (reset),
    .pass_start           (pass_start),
    .apodization_write    (apodization_write),
    .apodization_address  (apodization_address),
    .apodization_data     (apodization_data),
    .history_data_even    (history_data_even),
    .history_data_odd     (history_data_odd),
    .column_fraction      (column_fraction),
    .column_odd           (column_odd),
    .column_valid         (column_valid),
    .column_edge          (column_edge),
    .pixel_valid          (pixel_valid),
    .pixel_side           (pixel_side),
    .pixel_begin          (pixel_begin),
    .readback_slot        (readback_slot),
    .readback_slot_column (readback_slot_column),
    .sum_valid            (sum_valid),
    .sum_value            (sum_value),
    .sum_line             (sum_line),
    .sum_depth            (sum_depth),
    .sum_angle            (sum_angle),
    .sum_first            (sum_first),
    .sum_last             (sum_last),
    .readback_valid       (readback_valid),
    .readback_data        (readback_data)
  );

  // TRACE TAPS
  generate
    if (TRACE_TAPS) begin : trace
      reg         tap_valid;
      reg  [25:0] tap_value;
      reg  [19:0] tap_fields;

      always @(posedge clock or posedge reset)
        if (reset)
          tap_valid <= 1'b0;
        else
          tap_valid <= sum_valid;

      always @(posedge clock) begin
        tap_value  <= sum_value;
        tap_fields <= {sum_last, sum_first, sum_angle, sum_line, sum_depth};
      end

      assign trace_sum_valid  = tap_valid;
      assign trace_sum_value  = tap_value;
      assign trace_sum_fields = tap_fields;
    end else begin : no_trace
      assign trace_sum_valid  = 1'b0;
      assign trace_sum_value  = 26'd0;
      assign trace_sum_fields = 20'd0;
    end
  endgenerate

endmodule
