  // TRACE DUMP RECEPTION
  localparam int TRACE_DEPTH = 4096;
  localparam int TRACE_PACKET_ENTRIES = 256;

  logic [53:0] trace_entry [0:TRACE_DEPTH-1];
  bit          trace_open = 0;                   // a dump is being received
  int          trace_received = 0;               // entries of the open dump
  int          trace_packet_count = 0;
  logic [31:0] trace_word_a = 0;                 // first packet of the open dump
  logic [31:0] trace_word_b = 0;
  int          trace_dumps_done = 0;
  longint      trace_last_number = -1;           // dump counter of the last dump
  int          trace_packets_in_dump = 0;        // of the last complete dump
  int          trace_entries_in_dump = 0;
  logic [31:0] trace_dump_word_b = 0;
  int          trace_dump_point = 0;
  int          trace_dump_column = 0;
  bit          trace_dump_partial = 0;           // last packet flag before all entries
  longint      trace_packet_start = 0;           // bytes the FPGA wrote before the last trace packet

  // Trace packets with no line packet between them while a frame is part
  // sent. The next line of that frame waits in the readout, so the arbiter
  // must not send two.
  bit          trace_watch_interleave = 0;
  int          trace_lines_at_packet = -1;
  int          trace_run = 0;
  int          trace_run_max = 0;
  string       trace_order = "";                 // line packets between the trace packets of a dump

  function automatic void receive_trace_packet(input logic [31:0] word_a, input logic [31:0] word_b,
                                               input int length);
    int entries;
    int first;
    logic [31:0] low;
    logic [31:0] high;
    trace_packets = trace_packets + 1;
    trace_packet_start = packet_start_bytes;
    if (trace_watch_interleave) begin
      if (frame_open && lines_checked == trace_lines_at_packet) trace_run = trace_run + 1;
      else trace_run = 1;
      if (trace_run > trace_run_max) trace_run_max = trace_run;
    end
    trace_order = {trace_order, $sformatf(" %0dL T", lines_checked - trace_lines_at_packet)};
    trace_lines_at_packet = lines_checked;

    if (length % 8 != 0 || (length == 0 && (!word_a[31] || word_a[15:0] != 0))) begin
      error($sformatf("trace packet of %0d bytes", length));
      return;
    end
    entries = length / 8;
    first = word_a[15:0];
    if (word_a[23:19] != 0 || word_a[30:29] != 0 || word_b[15:14] != 0)
      error($sformatf("trace packet header %08h %08h has reserved bits set", word_a, word_b));

    if (!trace_open) begin
      if (first != 0) error($sformatf("trace dump begins at index %0d", first));
      trace_open = 1;
      trace_received = 0;
      trace_packet_count = 0;
      trace_word_a = word_a;
      trace_word_b = word_b;
      if (trace_last_number >= 0 && word_b[31:16] != ((trace_last_number + 1) & 16'hFFFF))
        error($sformatf("trace dump number %0d after %0d", word_b[31:16], trace_last_number));
      trace_last_number = word_b[31:16];
    end else begin
      if (first != trace_received)
        error($sformatf("trace packet begins at index %0d, %0d entries received", first, trace_received));
      if (word_a[28:16] != trace_word_a[28:16] || word_b != trace_word_b)
        error($sformatf("trace packet header %08h %08h differs from the dump's first %08h %08h",
                        word_a, word_b, trace_word_a, trace_word_b));
    end

    for (int e = 0; e < entries; e++) begin
      low = packet_words[2 * e];
      high = packet_words[2 * e + 1];
      if (high[31:22] != 0)
        error($sformatf("trace entry %0d: upper word %08h has bits above 53 set", trace_received + e, high));
      if (trace_received + e < TRACE_DEPTH) trace_entry[trace_received + e] = {high[21:0], low};
    end
    trace_received = trace_received + entries;
    trace_packet_count = trace_packet_count + 1;
    if (trace_received > TRACE_DEPTH) error($sformatf("trace dump of more than %0d entries", TRACE_DEPTH));

    if (word_a[31]) begin
      trace_open = 0;
      trace_dumps_done = trace_dumps_done + 1;
      trace_packets_in_dump = trace_packet_count;
      trace_entries_in_dump = trace_received;
      trace_dump_word_b = trace_word_b;
      trace_dump_point = trace_word_a[18:16];
      trace_dump_column = trace_word_a[28:24];
    end
  endfunction

  // A reset that abandons a dump leaves nothing to continue.
  function automatic void trace_abandon_dump;
    trace_open = 0;
  endfunction
