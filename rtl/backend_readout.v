// Line-by-line readout of the frame store through the demodulator into stream line packets.
module backend_readout (
  input  wire          clock,
  input  wire          reset,

  // HEAD OF THE READOUT QUEUE
  input  wire          head_valid,
  input  wire [31:0]   head_number,
  input  wire [6:0]    head_lines,
  input  wire [9:0]    head_depths,
  input  wire [1:0]    head_decimation,
  input  wire [3:0]    head_masked,
  input  wire [3:0]    head_lost,
  input  wire          head_flagged,
  output wire          frame_finished,      // last line has left, pop the head
  output wire          line_read,           // last pixel of step_line is read this cycle
  output wire          idle,

  // FRAME STORE AND DEMODULATOR STEPS
  output wire          step_valid,
  output wire [5:0]    step_line,
  output wire [8:0]    step_depth,
  output wire          step_first,
  output wire          step_pad,
  output wire          step_emit,
  input  wire          iq_valid,
  input  wire [31:0]   iq_word,
  input  wire          demodulator_busy,

  // STREAM FIFO
  input  wire [10:0]   stream_free,
  input  wire          stream_ready,
  output reg           stream_write,
  output reg  [35:0]   stream_word,

  // STREAM ARBITER AND TRACE
  output wire          packet_pending,      // a line waits to start
  output reg           packet_open,         // through the cycle of the packet's last word
  output wire          packet_start,
  output wire [5:0]    packet_line
);

  localparam [1:0] STATE_WAIT  = 2'd0;
  localparam [1:0] STATE_STEP  = 2'd1;
  localparam [1:0] STATE_DRAIN = 2'd2;

  localparam [3:0] TAG_PAYLOAD = 4'd0;
  localparam [3:0] TAG_HEADER  = 4'd1;
  localparam [3:0] TAG_WORD_A  = 4'd2;
  localparam [3:0] TAG_WORD_B  = 4'd3;
  localparam [7:0] TYPE_LINE   = 8'd2;

  // Words written three or more cycles before a packet starts must show in stream_free.
  localparam [1:0] SETTLE_CYCLES = 2'd3;

  reg  [1:0]  state;
  reg  [5:0]  line;
  reg  [9:0]  step;
  reg  [1:0]  settle;
  reg  [1:0]  header_phase;
  reg         abandoned;
  reg         restart_pending;
  reg         restart_sent;

  // LINE SHAPE
  wire [9:0]  output_depths = head_depths >> head_decimation;
  wire [10:0] packet_words  = {1'b0, output_depths} + 11'd3;
  wire [15:0] payload_bytes = {4'd0, output_depths, 2'b00};
  wire        last_line     = {1'b0, line} == head_lines - 7'd1;
  wire [9:0]  last_step     = head_depths + 10'd5;
  wire [9:0]  output_index  = step - 10'd6;
  wire [9:0]  keep_mask     = ~({10{1'b1}} << head_decimation);

  wire        start = state == STATE_WAIT && settle == 2'd0 && head_valid && stream_ready
                      && stream_free >= packet_words;
  wire        stepping = state == STATE_STEP;
  wire        drained  = state == STATE_DRAIN && !demodulator_busy;

  // STEPS
  // A line takes DEPTHS reads followed by six zero steps that flush the filter.
  assign step_valid = stepping;
  assign step_line  = line;
  assign step_depth = step[8:0];
  assign step_first = step == 10'd0;
  assign step_pad   = step >= head_depths;
  assign step_emit  = step >= 10'd6 && (output_index & keep_mask) == 10'd0;
  assign line_read  = stepping && step == head_depths - 10'd1;
  assign idle       = state == STATE_WAIT;
  assign frame_finished = drained && last_line;
  assign packet_pending = state == STATE_WAIT && head_valid;
  assign packet_start   = start;
  assign packet_line    = line;

  // LINE SEQUENCE
  always @(posedge clock or posedge reset)
    if (reset) begin
      state  <= STATE_WAIT;
      line   <= 6'd0;
      step   <= 10'd0;
      settle <= 2'd0;
    end else begin
      if (settle != 2'd0)
        settle <= settle - 2'd1;

      case (state)
        STATE_WAIT:
          if (start) begin
            step  <= 10'd0;
            state <= STATE_STEP;
          end

        STATE_STEP: begin
          step <= step + 10'd1;
          if (step == last_step)
            state <= STATE_DRAIN;
        end

        STATE_DRAIN:
          if (drained) begin
            settle <= SETTLE_CYCLES - 2'd1;
            state  <= STATE_WAIT;
            line   <= last_line ? 6'd0 : line + 6'd1;
          end

        default:
          state <= STATE_WAIT;
      endcase
    end

  // PACKET WRITER
  // A fall of stream_ready means the FIFO read side went away, so the rest of the open packet
  // is dropped while the line still runs through, and the next packet carries RESTART.
  wire        header_word_b = header_phase == 2'd2;
  wire [35:0] word_b = {TAG_WORD_B, 13'd0, head_flagged, last_line, restart_sent, head_lost,
                        head_masked, head_decimation, line};

  always @(posedge clock or posedge reset)
    if (reset) begin
      stream_write    <= 1'b0;
      stream_word     <= 36'd0;
      header_phase    <= 2'd0;
      packet_open     <= 1'b0;
      abandoned       <= 1'b0;
      restart_pending <= 1'b1;
      restart_sent    <= 1'b0;
    end else begin
      stream_write <= 1'b0;
      if (!stream_ready)
        restart_pending <= 1'b1;
      if (packet_open && !stream_ready)
        abandoned <= 1'b1;

      if (start) begin
        stream_write    <= 1'b1;
        stream_word     <= {TAG_HEADER, 8'd0, payload_bytes, TYPE_LINE};
        header_phase    <= 2'd1;
        packet_open     <= 1'b1;
        abandoned       <= 1'b0;
        restart_sent    <= restart_pending;
        restart_pending <= 1'b0;
      end else if (header_phase != 2'd0) begin
        stream_write <= stream_ready && !abandoned;
        stream_word  <= header_word_b ? word_b : {TAG_WORD_A, head_number};
        header_phase <= header_word_b ? 2'd0 : 2'd2;
      end else if (iq_valid) begin
        stream_write <= stream_ready && !abandoned;
        stream_word  <= {TAG_PAYLOAD, iq_word};
      end

      if (drained)
        packet_open <= 1'b0;
    end

endmodule
