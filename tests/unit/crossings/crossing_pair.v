// Clock pair for the crossing check: a request toggle, a report toggle with a held bus, a ready level and a trace FIFO.
module crossing_pair (
  input  wire        core_clock,
  input  wire        ref_clock,
  input  wire [1:0]  capture_clock,       // bit 0 only, named as the capture clocks of the design
  input  wire        start,
  input  wire        hold,
  input  wire [15:0] lead,
  input  wire [7:0]  entry,
  output wire [31:0] report_time,
  output wire        reported,
  output wire [15:0] lead_seen,
  output wire        entry_valid,
  output wire [7:0]  entry_seen
);

  pair_timebase timebase (
    .core_clock  (core_clock),
    .ref_clock   (ref_clock),
    .start       (start),
    .hold        (hold),
    .lead        (lead),
    .report_time (report_time),
    .reported    (reported),
    .lead_seen   (lead_seen)
  );

  // TRACE FIFO
  reg       capture_hold;
  reg       entry_write;
  reg [7:0] entry_held;
  reg       core_hold;

  always @(posedge capture_clock[0]) begin
    capture_hold <= hold;
    entry_write  <= start;
    entry_held   <= entry;
  end

  always @(posedge core_clock)
    core_hold <= hold;

  genvar index;
  generate
    for (index = 0; index < 1; index = index + 1) begin : crossing
      trace_fifo #(.WIDTH(8)) fifo (
        .write_clock  (capture_clock[0]),
        .write_reset  (capture_hold),
        .write_enable (entry_write),
        .write_entry  (entry_held),
        .read_clock   (core_clock),
        .read_reset   (core_hold),
        .read_valid   (entry_valid),
        .read_entry   (entry_seen)
      );
    end
  endgenerate

endmodule

module pair_timebase (
  input  wire        core_clock,
  input  wire        ref_clock,
  input  wire        start,
  input  wire        hold,
  input  wire [15:0] lead,
  output reg  [31:0] report_time,
  output reg         reported,
  output reg  [15:0] lead_seen
);

  // CORE SIDE
  reg        core_hold;
  reg        request_toggle;
  reg        report_previous;
  reg [15:0] lead_core;
  wire       report_seen;

  always @(posedge core_clock) begin
    core_hold <= hold;
    lead_core <= lead;
    if (start)
      request_toggle <= ~request_toggle;
  end

  // REF SIDE
  wire        core_held;
  wire        request_seen;
  reg         request_previous;
  reg         report_toggle;
  reg  [31:0] count;
  reg  [31:0] trigger_time;

  lib_reset_synchronizer core_ready_sync (
    .clock     (ref_clock),
    .reset_in  (core_hold),
    .reset_out (core_held)
  );

`ifdef SYNC_INPUT_THROUGH_LOGIC
  wire request_level = request_toggle ^ core_hold;
`else
  wire request_level = request_toggle;
`endif

  lib_synchronizer #(.WIDTH(1)) request_sync (
    .clock    (ref_clock),
    .reset    (core_held),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  always @(posedge ref_clock) begin
    count            <= count + 32'd1;
    request_previous <= request_seen;
    if (request_seen != request_previous) begin
      trigger_time  <= count;
      report_toggle <= ~report_toggle;
    end
  end

`ifdef UNSYNCHRONIZED_CAPTURE
  always @(posedge ref_clock)
    lead_seen <= lead_core;
`else
  always @(posedge core_clock)
    lead_seen <= lead_core;
`endif

  // REPORT BACK TO THE CORE
  lib_synchronizer #(.WIDTH(1)) report_sync (
    .clock    (core_clock),
    .reset    (1'b0),
    .data_in  (report_toggle),
    .data_out (report_seen)
  );

  always @(posedge core_clock) begin
    report_previous <= report_seen;
    reported        <= report_seen != report_previous;
    if (report_seen != report_previous)
      report_time <= trigger_time;
  end

endmodule
