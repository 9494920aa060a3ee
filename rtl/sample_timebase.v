// Sample count, alignment marker, trigger handshakes and pulser output of the ref domain.
module sample_timebase #(
  parameter FRONT_ENDS = 4
) (
  input  wire                  ref_clock,
  input  wire                  ref_reset,
  input  wire                  core_clock,
  input  wire                  core_reset,
  input  wire [FRONT_ENDS-1:0] capture_reset,

  // ref domain
  output reg  [31:0]           sample_count,
  output reg                   marker_toggle,
  output reg  [31:0]           marker_count,
  output reg  [FRONT_ENDS-1:0] trigger_toggle,
  output reg  [31:0]           trigger_time,
  input  wire [FRONT_ENDS-1:0] trigger_acknowledge,
  output reg                   pulser_trigger,
  output wire                  pulser_trigger_next,     // for an output register at the pin

  // core domain
  input  wire                  trigger_request,
  input  wire [15:0]           trigger_lead,
  output wire                  trigger_idle,
  output reg                   trigger_report,
  output reg  [31:0]           trigger_report_time,
  output wire                  ref_ready
);

  // READY LEVELS IN THE REF DOMAIN
  wire                  core_held;
  wire [FRONT_ENDS-1:0] capture_held;

  lib_reset_synchronizer core_ready_sync (
    .clock     (ref_clock),
    .reset_in  (core_reset),
    .reset_out (core_held)
  );

  genvar front_end;
  generate
    for (front_end = 0; front_end < FRONT_ENDS; front_end = front_end + 1) begin : capture_ready_syncs
      lib_reset_synchronizer capture_ready_sync (
        .clock     (ref_clock),
        .reset_in  (capture_reset[front_end]),
        .reset_out (capture_held[front_end])
      );
    end
  endgenerate

  wire [FRONT_ENDS-1:0] capture_ready_ref = ~capture_held;

  // SAMPLE COUNT AND MARKER
  always @(posedge ref_clock or posedge ref_reset)
    if (ref_reset) begin
      sample_count  <= 32'd0;
      marker_toggle <= 1'b0;
      marker_count  <= 32'd0;
    end else begin
      sample_count <= sample_count + 32'd1;
      if (sample_count[5:0] == 6'd63) begin
        marker_toggle <= ~marker_toggle;
        marker_count  <= sample_count + 32'd1;
      end
    end

  // REQUEST FROM THE CORE
  reg  request_toggle;
  wire request_seen;
  reg  request_previous;

  lib_synchronizer #(.WIDTH(1)) request_sync (
    .clock    (ref_clock),
    .reset    (ref_reset | core_held),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  always @(posedge ref_clock or posedge ref_reset)
    if (ref_reset)
      request_previous <= 1'b0;
    else if (core_held)
      request_previous <= 1'b0;
    else
      request_previous <= request_seen;

  // ACKNOWLEDGES FROM THE CAPTURE DOMAINS
  wire [FRONT_ENDS-1:0] acknowledge_seen;

  generate
    for (front_end = 0; front_end < FRONT_ENDS; front_end = front_end + 1) begin : acknowledge_syncs
      lib_synchronizer #(.WIDTH(1)) acknowledge_sync (
        .clock    (ref_clock),
        .reset    (ref_reset | capture_held[front_end]),
        .data_in  (trigger_acknowledge[front_end]),
        .data_out (acknowledge_seen[front_end])
      );
    end
  endgenerate

  // TRIGGER DELIVERY
  // T is held on trigger_time until every capture domain that was ready has
  // answered and the pulse has ended, then returned to the core, so the next
  // request can neither replace an armed pulse nor run into a pulse. A domain
  // that goes into reset is dropped and its toggle cleared, as its own side
  // clears too.
  wire [15:0] lead = (trigger_lead < 16'd2) ? 16'd2 : trigger_lead;   // the pulser needs one cycle to arm

  reg                  delivering;
  reg [FRONT_ENDS-1:0] acknowledge_pending;
  reg                  report_wanted;
  reg                  report_toggle;
  reg                  pulse_armed;
  reg                  request_pending;
  reg [2:0]            pulse_remaining;

  wire [FRONT_ENDS-1:0] acknowledged = ~(acknowledge_seen ^ trigger_toggle);
  wire                  request_accepted = !delivering && request_pending;
  wire                  answers_in = (acknowledge_pending & capture_ready_ref & ~acknowledged) == {FRONT_ENDS{1'b0}};

  // A request that meets a delivery waits for it.
  always @(posedge ref_clock or posedge ref_reset)
    if (ref_reset)
      request_pending <= 1'b0;
    else if (core_held)
      request_pending <= 1'b0;
    else if (request_seen ^ request_previous)
      request_pending <= 1'b1;
    else if (request_accepted)
      request_pending <= 1'b0;

  always @(posedge ref_clock or posedge ref_reset)
    if (ref_reset) begin
      trigger_toggle      <= {FRONT_ENDS{1'b0}};
      trigger_time        <= 32'd0;
      delivering          <= 1'b0;
      acknowledge_pending <= {FRONT_ENDS{1'b0}};
      report_wanted       <= 1'b0;
      report_toggle       <= 1'b0;
    end else begin
      trigger_toggle      <= trigger_toggle & capture_ready_ref;
      acknowledge_pending <= acknowledge_pending & capture_ready_ref & ~acknowledged;

      if (request_accepted) begin
        trigger_time        <= sample_count + {16'd0, lead};
        trigger_toggle      <= (trigger_toggle ^ capture_ready_ref) & capture_ready_ref;
        acknowledge_pending <= capture_ready_ref;
        delivering          <= 1'b1;
        report_wanted       <= 1'b1;
      end else if (delivering && answers_in && !pulse_armed && !pulser_trigger) begin
        delivering <= 1'b0;
        if (report_wanted && !core_held)
          report_toggle <= ~report_toggle;
      end

      if (core_held) begin
        report_wanted <= 1'b0;
        report_toggle <= 1'b0;
      end
    end

  // PULSER
  // The next state is a port of its own, so the pin can have its own register that rises at
  // instant T with no routed delay in front of the pad.
  wire pulse_start = pulse_armed && sample_count + 32'd1 == trigger_time;
  wire pulse_end   = pulser_trigger && pulse_remaining == 3'd0;

  assign pulser_trigger_next = !pulse_end && (pulser_trigger || pulse_start);

  always @(posedge ref_clock or posedge ref_reset)
    if (ref_reset) begin
      pulse_armed     <= 1'b0;
      pulse_remaining <= 3'd0;
      pulser_trigger  <= 1'b0;
    end else begin
      if (request_accepted)
        pulse_armed <= 1'b1;
      else if (pulse_start) begin
        pulse_armed     <= 1'b0;
        pulse_remaining <= 3'd7;
      end

      if (pulser_trigger && pulse_remaining != 3'd0)
        pulse_remaining <= pulse_remaining - 3'd1;

      pulser_trigger <= pulser_trigger_next;
    end

  // CORE SIDE
  wire ref_held;

  lib_reset_synchronizer ref_ready_sync (
    .clock     (core_clock),
    .reset_in  (ref_reset),
    .reset_out (ref_held)
  );

  assign ref_ready = ~ref_held;

  wire report_seen;
  reg  report_previous;
  reg  busy;

  lib_synchronizer #(.WIDTH(1)) report_sync (
    .clock    (core_clock),
    .reset    (core_reset | ref_held),
    .data_in  (report_toggle),
    .data_out (report_seen)
  );

  always @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      request_toggle      <= 1'b0;
      report_previous     <= 1'b0;
      busy                <= 1'b0;
      trigger_report      <= 1'b0;
      trigger_report_time <= 32'd0;
    end else begin
      trigger_report  <= 1'b0;
      report_previous <= report_seen;

      if (ref_held) begin
        request_toggle  <= 1'b0;
        report_previous <= 1'b0;
        busy            <= 1'b0;
      end else if (!busy && trigger_request) begin
        request_toggle <= ~request_toggle;
        busy           <= 1'b1;
      end else if (busy && (report_seen ^ report_previous)) begin
        busy                <= 1'b0;
        trigger_report      <= 1'b1;
        trigger_report_time <= trigger_time;
      end
    end

  assign trigger_idle = ~busy & ref_ready;

endmodule
