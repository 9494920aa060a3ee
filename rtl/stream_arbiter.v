// Shares the stream FIFO between line packets and trace packets, whole packets in turn.
module stream_arbiter (
  input  wire        clock,
  input  wire        reset,

  // HOST LINK STREAM PORT
  input  wire [10:0] stream_free,
  input  wire        stream_ready,
  output wire        stream_write,
  output wire [35:0] stream_word,

  // LINE PACKETS
  input  wire        line_pending,           // a line waits to start
  input  wire        line_open,              // through the cycle of the packet's last word
  input  wire        line_write,
  input  wire [35:0] line_word,
  output wire [10:0] line_free,
  output wire        line_ready,

  // TRACE PACKETS
  input  wire        trace_pending,
  input  wire        trace_open,
  input  wire        trace_write,
  input  wire [35:0] trace_word,
  output wire [10:0] trace_free,
  output wire        trace_ready
);

  localparam [1:0] OWNER_LINE  = 2'd0;
  localparam [1:0] OWNER_TRACE = 2'd1;
  localparam [1:0] OWNER_NONE  = 2'd2;

  // A source starts a packet only while it sees stream_free, and only the owner sees it. The
  // owner is changed in two steps: its stream_free is withdrawn for a cycle, and if it started a
  // packet in the cycle before, it keeps the stream until that packet ends. A new owner sees
  // stream_free once three cycles have passed since the last word of the other source, so that
  // stream_free counts every word written before its start.
  reg  [1:0] owner;
  reg        previous_trace;                 // owner before the change
  reg        served;                         // the owner has opened a packet since it took over
  reg        fresh;                          // new owner, waiting for stream_free to settle
  reg  [1:0] since_write;
  reg        line_allowed;
  reg        trace_allowed;

  wire       quiet = since_write == 2'd2 && !stream_write;

  reg  [1:0] owner_next;
  reg        fresh_next;

  always @* begin
    owner_next = owner;
    fresh_next = fresh && !quiet;
    case (owner)
      OWNER_LINE:
        if (trace_pending && !line_open && (served || !line_pending))
          owner_next = OWNER_NONE;
      OWNER_TRACE:
        if (line_pending && !trace_open && (served || !trace_pending))
          owner_next = OWNER_NONE;
      default: begin
        if (previous_trace ? trace_open : line_open)
          owner_next = previous_trace ? OWNER_TRACE : OWNER_LINE;
        else begin
          owner_next = previous_trace ? OWNER_LINE : OWNER_TRACE;
          fresh_next = !quiet;
        end
      end
    endcase
  end

  always @(posedge clock or posedge reset)
    if (reset) begin
      owner          <= OWNER_LINE;
      previous_trace <= 1'b0;
      served         <= 1'b0;
      fresh          <= 1'b0;
      since_write    <= 2'd2;
      line_allowed   <= 1'b1;
      trace_allowed  <= 1'b0;
    end else begin
      owner         <= owner_next;
      fresh         <= fresh_next;
      line_allowed  <= owner_next == OWNER_LINE && !fresh_next;
      trace_allowed <= owner_next == OWNER_TRACE && !fresh_next;

      if (owner != OWNER_NONE && owner_next == OWNER_NONE)
        previous_trace <= owner == OWNER_TRACE;

      if (owner_next != owner)
        served <= 1'b0;
      else if (owner == OWNER_LINE ? line_open : owner == OWNER_TRACE ? trace_open : 1'b0)
        served <= 1'b1;

      if (stream_write)
        since_write <= 2'd0;
      else if (since_write != 2'd2)
        since_write <= since_write + 2'd1;
    end

  // STREAM PORT
  // Only one source writes at a time, so the words are merged without regard to the owner.
  assign stream_write = line_write | trace_write;
  assign stream_word  = trace_write ? trace_word : line_word;
  assign line_free    = line_allowed ? stream_free : 11'd0;
  assign trace_free   = trace_allowed ? stream_free : 11'd0;
  assign line_ready   = stream_ready;
  assign trace_ready  = stream_ready;

endmodule
