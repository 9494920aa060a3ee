// Accumulator, frame store, line interlock, readout queue, demodulator and stream packet writer.
module frame_backend #(
  parameter TRACE_TAPS = 1
) (
  input  wire          clock,
  input  wire          reset,

  // CHANNEL SUMS
  input  wire          sum_valid,
  input  wire [25:0]   sum_value,
  input  wire [5:0]    sum_line,
  input  wire [8:0]    sum_depth,
  input  wire [2:0]    sum_angle,
  input  wire          sum_first,
  input  wire          sum_last,

  // SEQUENCER
  input  wire [63:0]   angle_weights,
  input  wire [31:0]   frame_info_number,
  input  wire [6:0]    frame_info_lines,
  input  wire [9:0]    frame_info_depths,
  input  wire [1:0]    frame_info_decimation,
  input  wire [3:0]    frame_info_masked,
  input  wire [3:0]    frame_info_lost,
  input  wire          frame_info_flagged,
  output reg  [63:0]   line_busy,
  output reg           frame_done,

  // REGISTERS
  input  wire          mixer_cos_write,
  input  wire          mixer_sin_write,
  input  wire [8:0]    mixer_address,
  input  wire [17:0]   mixer_data,
  input  wire [125:0]  fir_coefficients,
  output wire          readout_drained,

  // STREAM FIFO
  input  wire [10:0]   stream_free,
  input  wire          stream_ready,
  output wire          stream_write,
  output wire [35:0]   stream_word,
  output wire          packet_pending,
  output wire          packet_open,

  // TRACE TAPS
  output wire          trace_update_valid,
  output wire [23:0]   trace_update_term,
  output wire [19:0]   trace_update_fields,
  output wire          trace_result_valid,
  output wire [23:0]   trace_result_sum,
  output wire [17:0]   trace_result_store,
  output wire [19:0]   trace_result_fields,
  output wire          trace_iq_line_start,
  output wire          trace_iq_valid,
  output wire [31:0]   trace_iq_word,
  output wire [5:0]    trace_iq_line,
  output wire [31:0]   trace_iq_frame
);

  // ACCUMULATOR
  wire         store_write;
  wire [5:0]   store_line;
  wire [8:0]   store_depth;
  wire [17:0]  store_data;

  accumulator #(.TRACE_TAPS(TRACE_TAPS)) accumulator (
    .clock         (clock),
    .reset         (reset),
    .sum_valid     (sum_valid),
    .sum_value     (sum_value),
    .sum_line      (sum_line),
    .sum_depth     (sum_depth),
    .sum_angle     (sum_angle),
    .sum_first     (sum_first),
    .sum_last      (sum_last),
    .angle_weights (angle_weights),
    .store_write   (store_write),
    .store_line    (store_line),
    .store_depth   (store_depth),
    .store_data    (store_data),
    .trace_update_valid  (trace_update_valid),
    .trace_update_term   (trace_update_term),
    .trace_update_fields (trace_update_fields),
    .trace_result_valid  (trace_result_valid),
    .trace_result_sum    (trace_result_sum),
    .trace_result_store  (trace_result_store),
    .trace_result_fields (trace_result_fields)
  );

  // FRAME STORE
  wire         step_valid;
  wire [5:0]   step_line;
  wire [8:0]   step_depth;
  wire         step_first;
  wire         step_pad;
  wire         step_emit;
  wire [17:0]  sample;

  frame_store frame_store (
    .clock        (clock),
    .write_enable (store_write),
    .write_line   (store_line),
    .write_depth  (store_depth),
    .write_data   (store_data),
    .read_enable  (step_valid & ~step_pad),
    .read_line    (step_line),
    .read_depth   (step_depth),
    .read_data    (sample)
  );

  // READOUT QUEUE
  // Entry 0 is the frame being read. A frame is pushed when the last pixel of its last pass
  // is written and popped when its last line has left the demodulator.
  reg  [1:0]   queue_count;
  reg  [31:0]  queue_number     [0:1];
  reg  [6:0]   queue_lines      [0:1];
  reg  [9:0]   queue_depths     [0:1];
  reg  [1:0]   queue_decimation [0:1];
  reg  [3:0]   queue_masked     [0:1];
  reg  [3:0]   queue_lost       [0:1];
  reg          queue_flagged    [0:1];

  wire         frame_finished;
  wire         push = store_write && store_line == frame_info_lines[5:0] - 6'd1
                      && store_depth == frame_info_depths[8:0] - 9'd1;
  wire         pop  = frame_finished;
  wire         push_slot = queue_count == 2'd2 || (queue_count == 2'd1 && !pop);

  // The interlock keeps a third frame out, but should one come its entry is dropped rather
  // than letting the count wrap.
  wire         accepted = push && (queue_count != 2'd2 || pop);

  always @(posedge clock or posedge reset)
    if (reset) begin
      queue_count <= 2'd0;
      frame_done  <= 1'b0;
    end else begin
      frame_done  <= push;
      queue_count <= queue_count + {1'b0, accepted} - {1'b0, pop};
    end

  always @(posedge clock) begin
    if (pop) begin
      queue_number[0]     <= queue_number[1];
      queue_lines[0]      <= queue_lines[1];
      queue_depths[0]     <= queue_depths[1];
      queue_decimation[0] <= queue_decimation[1];
      queue_masked[0]     <= queue_masked[1];
      queue_lost[0]       <= queue_lost[1];
      queue_flagged[0]    <= queue_flagged[1];
    end
    if (accepted) begin
      queue_number[push_slot]     <= frame_info_number;
      queue_lines[push_slot]      <= frame_info_lines;
      queue_depths[push_slot]     <= frame_info_depths;
      queue_decimation[push_slot] <= frame_info_decimation;
      queue_masked[push_slot]     <= frame_info_masked;
      queue_lost[push_slot]       <= frame_info_lost;
      queue_flagged[push_slot]    <= frame_info_flagged;
    end
  end

  // LINE INTERLOCK
  // A line is set busy by the last pass's write of its first pixel and freed by the readout's
  // read of its last pixel. Setting wins, although the sequencer never lets the two meet.
  wire         line_read;

  always @(posedge clock or posedge reset)
    if (reset)
      line_busy <= 64'd0;
    else begin
      if (line_read)
        line_busy[step_line] <= 1'b0;
      if (store_write && store_depth == 9'd0)
        line_busy[store_line] <= 1'b1;
    end

  // READOUT
  wire         readout_idle;
  wire         iq_valid;
  wire [31:0]  iq_word;
  wire         demodulator_busy;
  wire         packet_start;
  wire [5:0]   packet_line;

  backend_readout readout (
    .clock            (clock),
    .reset            (reset),
    .head_valid       (queue_count != 2'd0),
    .head_number      (queue_number[0]),
    .head_lines       (queue_lines[0]),
    .head_depths      (queue_depths[0]),
    .head_decimation  (queue_decimation[0]),
    .head_masked      (queue_masked[0]),
    .head_lost        (queue_lost[0]),
    .head_flagged     (queue_flagged[0]),
    .frame_finished   (frame_finished),
    .line_read        (line_read),
    .idle             (readout_idle),
    .step_valid       (step_valid),
    .step_line        (step_line),
    .step_depth       (step_depth),
    .step_first       (step_first),
    .step_pad         (step_pad),
    .step_emit        (step_emit),
    .iq_valid         (iq_valid),
    .iq_word          (iq_word),
    .demodulator_busy (demodulator_busy),
    .stream_free      (stream_free),
    .stream_ready     (stream_ready),
    .stream_write     (stream_write),
    .stream_word      (stream_word),
    .packet_pending   (packet_pending),
    .packet_open      (packet_open),
    .packet_start     (packet_start),
    .packet_line      (packet_line)
  );

  assign readout_drained = queue_count == 2'd0 && readout_idle;

  // DEMODULATOR
  iq_demodulator demodulator (
    .clock            (clock),
    .reset            (reset),
    .mixer_cos_write  (mixer_cos_write),
    .mixer_sin_write  (mixer_sin_write),
    .mixer_address    (mixer_address),
    .mixer_data       (mixer_data),
    .fir_coefficients (fir_coefficients),
    .step_valid       (step_valid),
    .step_depth       (step_depth),
    .step_first       (step_first),
    .step_pad         (step_pad),
    .step_emit        (step_emit),
    .sample           (sample),
    .iq_valid         (iq_valid),
    .iq_word          (iq_word),
    .busy             (demodulator_busy)
  );

  // TRACE TAPS
  generate
    if (TRACE_TAPS) begin : trace
      reg         iq_line_start;
      reg         iq_tap_valid;
      reg  [31:0] iq_tap_word;
      reg  [5:0]  iq_line;
      reg  [31:0] iq_frame;

      always @(posedge clock or posedge reset)
        if (reset) begin
          iq_line_start <= 1'b0;
          iq_tap_valid  <= 1'b0;
        end else begin
          iq_line_start <= packet_start;
          iq_tap_valid  <= iq_valid;
        end

      always @(posedge clock) begin
        iq_tap_word <= iq_word;
        iq_line     <= packet_line;
        iq_frame    <= queue_number[0];
      end

      assign trace_iq_line_start = iq_line_start;
      assign trace_iq_valid      = iq_tap_valid;
      assign trace_iq_word       = iq_tap_word;
      assign trace_iq_line       = iq_line;
      assign trace_iq_frame      = iq_frame;
    end else begin : no_trace
      assign trace_iq_line_start = 1'b0;
      assign trace_iq_valid      = 1'b0;
      assign trace_iq_word       = 32'd0;
      assign trace_iq_line       = 6'd0;
      assign trace_iq_frame      = 32'd0;
    end
  endgenerate

endmodule
