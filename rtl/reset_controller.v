// Power-on, pin and per-domain resets, each released by a synchronizer in its own domain.
module reset_controller (
  input  wire       osc_clock,
  input  wire       power_on_reset,
  input  wire       reset_n,                    // board pin, asynchronous
  input  wire       pll_lock,                   // asynchronous
  input  wire       usb_pll_lock,               // asynchronous, low while the bridge clock is away
  input  wire       usb_clock_stopped,          // usb domain, from a failed bridge clock check until the usb reset

  // DOMAIN CLOCKS
  input  wire       ref_clock,
  input  wire       core_clock,
  input  wire       usb_clock,
  input  wire [3:0] capture_clock,

  // REQUESTS
  input  wire       reset_request_ref,          // core domain, held 8 core cycles
  input  wire       reset_request_core,
  input  wire       reset_request_usb,
  input  wire [3:0] reset_request_capture,
  input  wire [3:0] fe_hold_reset,              // core domain level

  // DOMAIN RESETS
  output wire       ref_reset,
  output wire       core_reset,
  output wire       usb_reset,
  output wire [3:0] capture_reset,
  output wire [3:0] capture_reset_source,       // osc level behind capture_reset
  output wire       core_configuration_reset,
  output wire       osc_power_on_reset,
  output wire       usb_pll_reset                // restarts the usb PLL after a bridge clock stop
);

  localparam [4:0] STRETCH_LAST = 5'd31;

  // OSC RESET
  wire osc_reset;
  wire pin_released;
  wire lock_sync;
  wire usb_lock_sync;
  wire usb_stop_sync;

  lib_reset_synchronizer osc_reset_synchronizer (
    .clock     (osc_clock),
    .reset_in  (power_on_reset),
    .reset_out (osc_reset)
  );

  lib_synchronizer #(.WIDTH(1)) pin_synchronizer (
    .clock    (osc_clock),
    .reset    (osc_reset),
    .data_in  (reset_n),
    .data_out (pin_released)
  );

  lib_synchronizer #(.WIDTH(3)) lock_synchronizer (
    .clock    (osc_clock),
    .reset    (osc_reset),
    .data_in  ({usb_clock_stopped, usb_pll_lock, pll_lock}),
    .data_out ({usb_stop_sync, usb_lock_sync, lock_sync})
  );

  // POWER-ON, PIN AND PLL LOCKS
  // Each level is held while its cause lasts and for 32 cycles after. The pin resets every
  // domain and the clock dividers as power-on does; the nominal phases and arrival references
  // take the configuration reset alone, below. The ref and core clocks come from the PLL and
  // the usb clock from a PLL on the bridge's clock, so a stopped bridge clock holds the usb
  // domain until that PLL has locked again. The PLL can report lock for a while after the
  // bridge clock stops, so the host link's clock check also holds it, and that level is kept
  // by the host link until the usb reset clears it.
  // A stop level counts only while the usb domain is out of reset. It also resets the usb PLL,
  // so one held over a usb reset would stop the only clock that could clear it.
  reg         usb_source;
  wire        usb_stop_cause = usb_stop_sync && !usb_source;
  wire [3:0]  hold_cause = {usb_stop_cause, !usb_lock_sync, !lock_sync, !pin_released};
  reg  [19:0] hold_count;                    // five bits per cause
  reg  [3:0]  hold_level;
  integer     cause;

  always @(posedge osc_clock or posedge osc_reset)
    if (osc_reset) begin
      hold_count <= 20'd0;
      hold_level <= 4'b1111;
    end else
      for (cause = 0; cause < 4; cause = cause + 1)
        if (hold_cause[cause]) begin
          hold_count[cause*5 +: 5] <= 5'd0;
          hold_level[cause]        <= 1'b1;
        end else if (hold_count[cause*5 +: 5] != STRETCH_LAST)
          hold_count[cause*5 +: 5] <= hold_count[cause*5 +: 5] + 5'd1;
        else
          hold_level[cause] <= 1'b0;

  wire power_on_level = hold_level[0];
  wire lock_level     = hold_level[1];
  wire usb_lock_level = hold_level[2];
  wire usb_stop_level = hold_level[3];

  // The usb PLL is reset while the stop level lasts, so that it drops its lock and acquires the
  // bridge clock anew when it returns. A clock back at another phase is then never used before
  // the usb reset has followed a fresh lock.
  assign usb_pll_reset = usb_stop_level;

  // DOMAIN RESET REQUESTS
  // A request starts its own 32-cycle count here, so a core reset asked for by a core
  // register write runs to its end after the requester has itself been reset.
  wire [6:0]  request_sync;
  reg  [6:0]  request_previous;
  reg  [6:0]  request_level;
  reg  [34:0] request_count;                 // five bits per domain
  wire [6:0]  request_edge = request_sync & ~request_previous;

  lib_synchronizer #(.WIDTH(7)) request_synchronizer (
    .clock    (osc_clock),
    .reset    (osc_reset),
    .data_in  ({reset_request_capture, reset_request_usb, reset_request_core, reset_request_ref}),
    .data_out (request_sync)
  );

  always @(posedge osc_clock or posedge osc_reset)
    if (osc_reset)
      request_previous <= 7'd0;
    else
      request_previous <= request_sync;

  integer domain;

  always @(posedge osc_clock or posedge osc_reset)
    if (osc_reset) begin
      request_count <= 35'd0;
      request_level <= 7'd0;
    end else
      for (domain = 0; domain < 7; domain = domain + 1)
        if (request_edge[domain]) begin
          request_count[domain*5 +: 5] <= STRETCH_LAST;
          request_level[domain]        <= 1'b1;
        end else if (request_count[domain*5 +: 5] != 5'd0)
          request_count[domain*5 +: 5] <= request_count[domain*5 +: 5] - 5'd1;
        else
          request_level[domain] <= 1'b0;

  // CAPTURE HOLD
  wire [3:0] hold_sync;

  lib_synchronizer #(.WIDTH(4)) hold_synchronizer (
    .clock    (osc_clock),
    .reset    (osc_reset),
    .data_in  (fe_hold_reset),
    .data_out (hold_sync)
  );

  // DOMAIN RESET SOURCES
  reg       power_on_source;
  reg       ref_source;
  reg       core_source;
  reg [3:0] capture_source;

  always @(posedge osc_clock or posedge osc_reset)
    if (osc_reset) begin
      power_on_source <= 1'b1;
      ref_source      <= 1'b1;
      core_source     <= 1'b1;
      usb_source      <= 1'b1;
      capture_source  <= 4'hF;
    end else begin
      power_on_source <= power_on_level;
      ref_source      <= power_on_level | lock_level | request_level[0];
      core_source     <= power_on_level | lock_level | request_level[1];
      usb_source      <= power_on_level | usb_lock_level | request_level[2] | usb_stop_cause | usb_stop_level;
      capture_source  <= {4{power_on_level}} | request_level[6:3] | hold_sync;
    end

  assign capture_reset_source = capture_source;

  // RELEASE IN EACH DOMAIN
  lib_reset_synchronizer ref_release (
    .clock     (ref_clock),
    .reset_in  (ref_source),
    .reset_out (ref_reset)
  );

  lib_reset_synchronizer core_release (
    .clock     (core_clock),
    .reset_in  (core_source),
    .reset_out (core_reset)
  );

  lib_reset_synchronizer usb_release (
    .clock     (usb_clock),
    .reset_in  (usb_source),
    .reset_out (usb_reset)
  );

  // The capture clock dividers take the power-on reset unsynchronized, because their
  // own output clocks the capture domain and could never release a synchronizer there.
  assign osc_power_on_reset = power_on_source;

  // CONFIGURATION RESET
  lib_reset_synchronizer core_configuration_release (
    .clock     (core_clock),
    .reset_in  (osc_reset),
    .reset_out (core_configuration_reset)
  );

  genvar unit;
  generate
    for (unit = 0; unit < 4; unit = unit + 1) begin : capture
      lib_reset_synchronizer domain_release (
        .clock     (capture_clock[unit]),
        .reset_in  (capture_source[unit]),
        .reset_out (capture_reset[unit])
      );
    end
  endgenerate

endmodule
