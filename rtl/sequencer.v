// Frame loop with the parameter shadow, capture requests and pixel issue under the line interlock.
module sequencer #(
  parameter TRACE_TAPS = 1
) (
  input  wire         clock,
  input  wire         reset,

  // CONTROL
  input  wire         run,
  input  wire         single,
  output wire         sequencer_idle,
  output reg  [3:0]   fe_masked,

  // LIVE FRAME PARAMETERS
  input  wire [6:0]   register_lines,
  input  wire [9:0]   register_depths,
  input  wire [3:0]   register_angles,
  input  wire [11:0]  register_capture_length,
  input  wire [1:0]   register_decimation,
  input  wire [15:0]  register_start_offset,
  input  wire [14:0]  register_depth_start,
  input  wire [14:0]  register_depth_step,
  input  wire [15:0]  register_line_start,
  input  wire [15:0]  register_line_step,
  input  wire [14:0]  register_column_pitch,
  input  wire [15:0]  register_trigger_lead,
  input  wire [7:0]   register_adc_latency,
  input  wire [3:0]   register_fe_mask,
  input  wire [63:0]  register_angle_weights,
  input  wire         register_aperture_enable,
  input  wire [14:0]  register_aperture_slope,
  input  wire [14:0]  register_aperture_min,

  // FRONT ENDS
  input  wire [3:0]   fe_usable,
  input  wire [3:0]   fe_lost,
  input  wire         event_ref_reset,

  // CAPTURE
  output reg          capture_request,
  output reg  [3:0]   capture_set,
  input  wire         capture_done,
  input  wire         capture_aborted,
  output reg  [15:0]  start_offset,
  output reg  [11:0]  capture_length,
  output reg  [15:0]  trigger_lead,
  output reg  [7:0]   adc_latency,

  // PIXEL BUS
  output reg          pass_start,
  output reg          issue_valid,
  output reg  [5:0]   issue_line,
  output reg  [8:0]   issue_depth,
  output reg  [2:0]   issue_angle,
  output reg          issue_first,
  output reg          issue_last,
  output reg  [14:0]  depth_start,
  output reg  [14:0]  depth_step,
  output reg  [15:0]  line_start,
  output reg  [15:0]  line_step,
  output reg  [14:0]  column_pitch,
  output reg  [31:0]  channel_enable,
  output reg          aperture_enable,
  output reg  [14:0]  aperture_slope,
  output reg  [14:0]  aperture_min,

  // BACKEND
  output reg  [63:0]  angle_weights,
  input  wire [63:0]  line_busy,
  input  wire         frame_done,
  output reg  [31:0]  frame_info_number,
  output reg  [6:0]   frame_info_lines,
  output reg  [9:0]   frame_info_depths,
  output reg  [1:0]   frame_info_decimation,
  output reg  [3:0]   frame_info_masked,
  output reg  [3:0]   frame_info_lost,
  output reg          frame_info_flagged,

  // TRACE TAPS
  output wire [31:0]  trace_frame,
  output wire [2:0]   trace_angle,
  output wire         trace_capture_request,
  output wire         trace_capture_done,
  output wire         trace_capture_aborted,
  output wire         trace_pass_start,
  output wire         trace_frame_done,
  output wire         trace_first_pixel
);

  localparam [2:0] STATE_IDLE            = 3'd0;
  localparam [2:0] STATE_CAPTURE_REQUEST = 3'd1;
  localparam [2:0] STATE_CAPTURE_WAIT    = 3'd2;
  localparam [2:0] STATE_PASS_LEAD       = 3'd3;
  localparam [2:0] STATE_ISSUE           = 3'd4;
  localparam [2:0] STATE_DRAIN           = 3'd5;
  localparam [2:0] STATE_FRAME_END       = 3'd6;
  localparam [2:0] STATE_SETTLE          = 3'd7;

  // The first pixel leaves 64 cycles after pass_start.
  localparam [5:0] LEAD_LAST   = 6'd62;
  // The next capture waits until the pass's history reads have left the pipeline head.
  localparam [5:0] DRAIN_LAST  = 6'd63;
  // Idle follows frame_done by two cycles, so a readout_drained that falls a cycle late
  // still keeps the tables closed.
  localparam [5:0] SETTLE_LAST = 6'd1;

  reg  [2:0]  state;
  reg  [5:0]  wait_count;
  reg         single_pending;

  // FRAME SHADOW
  reg  [6:0]  frame_lines;
  reg  [9:0]  frame_depths;
  reg  [1:0]  frame_decimation;
  reg  [5:0]  line_last;
  reg  [8:0]  depth_last;
  reg  [2:0]  angle_last;
  reg  [3:0]  frame_set;
  reg  [3:0]  lost_in_frame;
  reg         flagged_in_frame;
  reg  [31:0] frame_number;

  // SCAN POSITION
  reg  [2:0]  angle;
  reg  [5:0]  line;
  reg  [8:0]  depth;

  wire        go             = run | single_pending;
  wire        settled        = state == STATE_SETTLE && wait_count == SETTLE_LAST;
  wire        frame_start    = go && (state == STATE_IDLE || settled);
  wire        shadow_load    = state == STATE_IDLE || frame_start;
  wire [3:0]  lost_now       = lost_in_frame | (frame_set & fe_lost);
  wire [3:0]  active_set     = frame_set & ~lost_now;

  wire        last_angle     = angle == angle_last;
  wire        line_end       = depth == depth_last;
  wire        pass_end       = line_end && line == line_last;
  wire        line_held      = last_angle && depth == 9'd0 && line_busy[line];
  wire        issue_now      = state == STATE_ISSUE && !line_held;
  wire        info_update    = issue_now && last_angle && line == 6'd0 && depth == 9'd0;

  assign sequencer_idle = state == STATE_IDLE && !run && !single && !single_pending;

  function [31:0] expand_columns(input [3:0] set);
    expand_columns = {{8{set[3]}}, {8{set[2]}}, {8{set[1]}}, {8{set[0]}}};
  endfunction

  // PARAMETER SHADOW
  // The copy follows the registers while idle and freezes when a frame starts.
  always @(posedge clock or posedge reset)
    if (reset) begin
      frame_lines      <= 7'd64;
      frame_depths     <= 10'd512;
      frame_decimation <= 2'd0;
      line_last        <= 6'd63;
      depth_last       <= 9'd511;
      angle_last       <= 3'd7;
      start_offset     <= 16'd0;
      capture_length   <= 12'd2048;
      trigger_lead     <= 16'd64;
      adc_latency      <= 8'd8;
      depth_start      <= 15'd0;
      depth_step       <= 15'd32;
      line_start       <= -16'sd1544;
      line_step        <= 16'd49;
      column_pitch     <= 15'd98;
      aperture_enable  <= 1'b0;
      aperture_slope   <= 15'd10923;
      aperture_min     <= 15'd98;
      angle_weights    <= {8{8'd32}};
    end else if (shadow_load) begin
      frame_lines      <= register_lines;
      frame_depths     <= register_depths;
      frame_decimation <= register_decimation;
      line_last        <= register_lines[5:0] - 6'd1;
      depth_last       <= register_depths[8:0] - 9'd1;
      angle_last       <= register_angles[3] ? 3'd7 : register_angles[2:0] - 3'd1;
      start_offset     <= register_start_offset;
      capture_length   <= register_capture_length;
      trigger_lead     <= register_trigger_lead;
      adc_latency      <= register_adc_latency;
      depth_start      <= register_depth_start;
      depth_step       <= register_depth_step;
      line_start       <= register_line_start;
      line_step        <= register_line_step;
      column_pitch     <= register_column_pitch;
      aperture_enable  <= register_aperture_enable;
      aperture_slope   <= register_aperture_slope;
      aperture_min     <= register_aperture_min;
      angle_weights    <= register_angle_weights;
    end

  // FRAME LOOP
  always @(posedge clock or posedge reset)
    if (reset) begin
      state            <= STATE_IDLE;
      wait_count       <= 6'd0;
      single_pending   <= 1'b0;
      frame_set        <= 4'd0;
      lost_in_frame    <= 4'd0;
      flagged_in_frame <= 1'b0;
      frame_number     <= 32'd0;
      angle            <= 3'd0;
      line             <= 6'd0;
      depth            <= 9'd0;
      capture_request  <= 1'b0;
      capture_set      <= 4'd0;
      pass_start       <= 1'b0;
      channel_enable   <= 32'd0;
    end else begin
      capture_request  <= 1'b0;
      pass_start       <= 1'b0;
      single_pending   <= (single_pending & ~frame_start) | single;
      lost_in_frame    <= lost_now;
      flagged_in_frame <= flagged_in_frame | event_ref_reset;

      case (state)
        STATE_CAPTURE_REQUEST: begin
          capture_request <= 1'b1;
          capture_set     <= active_set;
          state           <= STATE_CAPTURE_WAIT;
        end

        STATE_CAPTURE_WAIT:
          if (capture_aborted)
            state <= STATE_CAPTURE_REQUEST;
          else if (capture_done) begin
            pass_start     <= 1'b1;
            channel_enable <= expand_columns(active_set);
            wait_count     <= 6'd0;
            state          <= STATE_PASS_LEAD;
          end

        STATE_PASS_LEAD: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == LEAD_LAST)
            state <= STATE_ISSUE;
        end

        STATE_ISSUE:
          if (issue_now) begin
            if (!line_end)
              depth <= depth + 9'd1;
            else begin
              depth <= 9'd0;
              if (!pass_end)
                line <= line + 6'd1;
              else begin
                line       <= 6'd0;
                wait_count <= 6'd0;
                state      <= last_angle ? STATE_FRAME_END : STATE_DRAIN;
              end
            end
          end

        STATE_DRAIN: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == DRAIN_LAST) begin
            angle <= angle + 3'd1;
            state <= STATE_CAPTURE_REQUEST;
          end
        end

        STATE_FRAME_END:
          if (frame_done) begin
            wait_count <= 6'd0;
            state      <= STATE_SETTLE;
          end

        STATE_SETTLE: begin
          wait_count <= wait_count + 6'd1;
          if (settled) begin
            frame_number <= frame_number + 32'd1;
            state        <= STATE_IDLE;
          end
        end

        default: ;
      endcase

      // A new frame takes its front-end set here, and the last assignment wins over the
      // transitions above.
      if (frame_start) begin
        frame_set        <= fe_usable & ~register_fe_mask;
        lost_in_frame    <= fe_usable & ~register_fe_mask & fe_lost;
        flagged_in_frame <= event_ref_reset;
        angle            <= 3'd0;
        line             <= 6'd0;
        depth            <= 9'd0;
        state            <= STATE_CAPTURE_REQUEST;
      end
    end

  // PIXEL ISSUE
  always @(posedge clock or posedge reset)
    if (reset) begin
      issue_valid <= 1'b0;
      issue_line  <= 6'd0;
      issue_depth <= 9'd0;
      issue_angle <= 3'd0;
      issue_first <= 1'b0;
      issue_last  <= 1'b0;
    end else begin
      issue_valid <= issue_now;
      if (issue_now) begin
        issue_line  <= line;
        issue_depth <= depth;
        issue_angle <= angle;
        issue_first <= angle == 3'd0;
        issue_last  <= last_angle;
      end
    end

  // READOUT PARAMETERS
  // They change at the first pixel of a last pass and hold until the next frame's last pass,
  // except the lost and flagged bits, which keep gathering until the frame's frame_done so that
  // a loss during the last pass still marks its frame.
  reg info_open;

  always @(posedge clock or posedge reset)
    if (reset)
      info_open <= 1'b0;
    else if (info_update)
      info_open <= 1'b1;
    else if (frame_done)
      info_open <= 1'b0;

  always @(posedge clock or posedge reset)
    if (reset) begin
      frame_info_number     <= 32'd0;
      frame_info_lines      <= 7'd64;
      frame_info_depths     <= 10'd512;
      frame_info_decimation <= 2'd0;
      frame_info_masked     <= 4'd0;
      frame_info_lost       <= 4'd0;
      frame_info_flagged    <= 1'b0;
    end else begin
      if (info_update) begin
        frame_info_number     <= frame_number;
        frame_info_lines      <= frame_lines;
        frame_info_depths     <= frame_depths;
        frame_info_decimation <= frame_decimation;
        frame_info_masked     <= ~frame_set;
      end

      // lost_in_frame and flagged_in_frame only gather until the next frame starts
      if (info_update || info_open) begin
        frame_info_lost       <= lost_now;
        frame_info_flagged    <= flagged_in_frame | event_ref_reset;
      end
    end

  // MASK STATUS
  always @(posedge clock or posedge reset)
    if (reset)
      fe_masked <= 4'd0;
    else if (state == STATE_IDLE)
      fe_masked <= register_fe_mask | ~fe_usable | fe_lost;
    else
      fe_masked <= ~frame_set | lost_now;

  // TRACE TAPS
  // The first pixel of a frame is decoded from copies of the issue registers.
  generate
    if (TRACE_TAPS) begin : trace
      reg  [31:0] tap_frame;
      reg  [2:0]  tap_angle;
      reg  [4:0]  tap_events;              // frame done, pass start, aborted, done, request
      reg         tap_issue_valid;
      reg         tap_issue_first;
      reg  [5:0]  tap_issue_line;
      reg  [8:0]  tap_issue_depth;

      always @(posedge clock or posedge reset)
        if (reset) begin
          tap_events      <= 5'd0;
          tap_issue_valid <= 1'b0;
        end else begin
          tap_events      <= {frame_done, pass_start, capture_aborted, capture_done, capture_request};
          tap_issue_valid <= issue_valid;
        end

      always @(posedge clock) begin
        tap_frame       <= frame_number;
        tap_angle       <= angle;
        tap_issue_first <= issue_first;
        tap_issue_line  <= issue_line;
        tap_issue_depth <= issue_depth;
      end

      assign trace_frame           = tap_frame;
      assign trace_angle           = tap_angle;
      assign trace_capture_request = tap_events[0];
      assign trace_capture_done    = tap_events[1];
      assign trace_capture_aborted = tap_events[2];
      assign trace_pass_start      = tap_events[3];
      assign trace_frame_done      = tap_events[4];
      assign trace_first_pixel     = tap_issue_valid && tap_issue_first && tap_issue_line == 6'd0
                                     && tap_issue_depth == 9'd0;
    end else begin : no_trace
      assign trace_frame           = 32'd0;
      assign trace_angle           = 3'd0;
      assign trace_capture_request = 1'b0;
      assign trace_capture_done    = 1'b0;
      assign trace_capture_aborted = 1'b0;
      assign trace_pass_start      = 1'b0;
      assign trace_frame_done      = 1'b0;
      assign trace_first_pixel     = 1'b0;
    end
  endgenerate

endmodule
