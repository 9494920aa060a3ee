// Testbench measuring the phases of the usb PLL outputs against the bridge clock.
`timescale 1ps / 1ps
module tb_usb_clocking;

  // BRIDGE AND BOARD
  localparam integer USB_START   = 5000;       // ps, first bridge edge
  localparam integer PIN_DELAY   = 1360;       // ps, bridge clock to the FPGA pin
  localparam integer VALID_EARLY = 1000;       // ps after the bridge edge, outputs may change
  localparam integer VALID_LATE  = 7150;       // ps after the bridge edge, outputs valid

  // PHASES AFTER CLKOP
  localparam real SAMPLE_PHASE = 10416.7;      // ps, 7.5 VCO cycles at 720 MHz
  localparam real TOLERANCE    = 20.0;         // ps, the reference sits on a 1 ps grid

  // RESULTS
  integer passed = 0;
  integer failed = 0;
  integer checks_failed;

  task test_begin(input [8*72-1:0] name);
    begin
      checks_failed = 0;
      $display("test: %0s", name);
    end
  endtask

  task check(input condition, input [8*96-1:0] text);
    if (!condition) begin
      checks_failed = checks_failed + 1;
      $display("  check failed: %0s", text);
    end
  endtask

  task test_end;
    if (checks_failed == 0) begin
      passed = passed + 1;
      $display("  passed");
    end else begin
      failed = failed + 1;
      $display("  FAILED");
    end
  endtask

  // BRIDGE CLOCK
  // Edges on the bridge's 50/3 ns grid, as in the top-level testbench. A stop holds the level
  // that the clock had, and the clock comes back on its own grid.
  reg     bridge_clock = 1'b0;
  reg     bridge_running = 1'b1;
  integer bridge_cycle = 0;
  wire    usb_clock;

  assign #(PIN_DELAY) usb_clock = bridge_clock;

  initial begin : bridge
    reg [63:0] edge_time;
    forever begin
      edge_time = USB_START + bridge_cycle * 64'd50000 / 3;
      if (edge_time > $time) #(edge_time - $time);
      if (bridge_running) bridge_clock = 1'b1;
      #(8333);
      if (bridge_running) bridge_clock = 1'b0;
      bridge_cycle = bridge_cycle + 1;
    end
  end

  // USB PLL AND BUFFERS, AS BUILT
  wire usb_pll_clock;
  wire usb_pll_sample_clock;
  wire usb_io_clock;
  wire usb_sample_clock;
  wire usb_pll_lock;
  reg  usb_pll_reset = 1'b0;

  EHXPLLL #(
`include "usb_pll_parameters.vh"
  ) usb_pll (
    .CLKI         (usb_clock),
    .CLKFB        (usb_io_clock),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (usb_pll_reset),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (usb_pll_clock),
    .CLKOS        (usb_pll_sample_clock),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (usb_pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  DCCA usb_clock_buffer (.CLKI(usb_pll_clock), .CE(1'b1), .CLKO(usb_io_clock));
  DCCA usb_sample_clock_buffer (.CLKI(usb_pll_sample_clock), .CE(1'b1), .CLKO(usb_sample_clock));

  // MEASUREMENT
  // Every edge is measured from the last rising edge of usb_io_clock while LOCK is high.
  // Index 0 is the sample clock's rising edge, 1 the usb clock's period and 2 its delay after
  // the pin.
  real    io_edge = -1.0;
  real    pin_edge = -1.0;
  real    low [0:2];
  real    high [0:2];
  integer count [0:2];
  integer index;

  task clear_measurements;
    for (index = 0; index < 3; index = index + 1) begin
      low[index]   = 1.0e9;
      high[index]  = -1.0e9;
      count[index] = 0;
    end
  endtask

  task record(input integer which, input real value);
    begin
      if (value < low[which]) low[which] = value;
      if (value > high[which]) high[which] = value;
      count[which] = count[which] + 1;
    end
  endtask

  always @(posedge usb_clock)
    pin_edge = $realtime;

  always @(posedge usb_io_clock) begin
    if (usb_pll_lock && io_edge >= 0.0) record(1, $realtime - io_edge);
    io_edge = $realtime;
  end

  // The model re-anchors CLKOP on every second reference edge here (CLKOS3 keeps its default
  // divider of 8), so the edge between can be 1 ps off the pin. The pin edge is read 2 ps later.
  always @(posedge usb_io_clock) begin
    #(2);
    if (usb_pll_lock && pin_edge >= 0.0) record(2, io_edge - pin_edge);
  end

  always @(posedge usb_sample_clock)
    if (usb_pll_lock && io_edge >= 0.0) record(0, $realtime - io_edge);

  // OUTPUTS IN RESET
  integer reset_edges = 0;
  integer reset_lock_rises = 0;

  always @(posedge usb_pll_clock or posedge usb_pll_sample_clock)
    if (usb_pll_reset) reset_edges = reset_edges + 1;

  always @(posedge usb_pll_lock)
    if (usb_pll_reset) reset_lock_rises = reset_lock_rises + 1;

  function near(input integer which, input real expected);
    near = count[which] > 0 && low[which] > expected - TOLERANCE && high[which] < expected + TOLERANCE;
  endfunction

  task report(input integer which, input [8*32-1:0] name);
    $display("  %0s: %0d edges, %.1f to %.1f ps", name, count[which], low[which], high[which]);
  endtask

  task check_phases(input integer minimum);
    begin
      report(0, "sample clock rise");
      report(1, "usb clock period");
      check(count[0] >= minimum, "too few edges measured");
      check(near(0, SAMPLE_PHASE), "usb_sample_clock rises 10.42 ns after usb_io_clock");
    end
  endtask

  task check_pin_phase(input integer minimum);
    begin
      report(2, "usb clock after the pin");
      check(count[2] >= minimum && low[2] > -TOLERANCE && high[2] < TOLERANCE, "usb_io_clock rises with the pin");
    end
  endtask

  task wait_lock(input integer limit, output reg locked);
    integer waited;
    begin
      waited = 0;
      while (!usb_pll_lock && waited < limit) begin
        #(100000);
        waited = waited + 1;
      end
      locked = usb_pll_lock;
    end
  endtask

  // SEQUENCE
  real    sample_at;
  real    lock_lost_at;
  real    stop_at;
  reg     locked;

  initial begin
    clear_measurements;

    test_begin("lock on the bridge clock");
    wait_lock(200, locked);
    check(locked, "LOCK within 20 us");
    test_end;

    test_begin("sample clock phase after usb_io_clock");
    clear_measurements;
    #(20000000);
    check_phases(1000);
    check_pin_phase(1000);
    test_end;

    // The window is taken at the pin, with no input buffer or route, as in the top-level run.
    test_begin("sample edge inside the bridge's window");
    sample_at = PIN_DELAY + high[2] + high[0];
    $display("  sample %.2f ns after the bridge edge: %.2f ns after valid, %.2f ns before the next change",
             sample_at / 1000.0, (sample_at - VALID_LATE) / 1000.0,
             (16666.7 + VALID_EARLY - sample_at) / 1000.0);
    check(sample_at - VALID_LATE > 0.0, "usb_sample_clock after the bridge outputs are valid");
    check(16666.7 + VALID_EARLY - sample_at > 0.0, "usb_sample_clock before the bridge outputs change");
    check(sample_at - PIN_DELAY > 0.0 && sample_at - PIN_DELAY < 16666.7,
          "usb_sample_clock between two pin edges, where the clock check toggle is steady");
    test_end;

    // A stop shorter than the loss time: the outputs run on with LOCK high and keep their phases.
    test_begin("bridge clock stopped high for 0.8 us, phases kept");
    wait (bridge_clock === 1'b1);
    #(2000);
    clear_measurements;
    bridge_running = 1'b0;
    stop_at = $realtime;
    #(800000);
    check(usb_pll_lock === 1'b1, "LOCK still high at the end of the stop");
    check(count[1] >= 40, "usb_io_clock kept running");
    check_phases(40);
    bridge_running = 1'b1;
    wait (bridge_clock === 1'b0);
    wait (bridge_clock === 1'b1);
    #(PIN_DELAY + 1000);
    check(usb_pll_lock === 1'b0, "LOCK low after the first edge that follows the stop");
    test_end;

    test_begin("lock again after the stop, same phases");
    wait_lock(200, locked);
    check(locked, "LOCK again within 20 us");
    clear_measurements;
    #(5000000);
    check_phases(250);
    test_end;

    // A longer stop: LOCK falls 64 reference periods (1.07 us) after the last edge.
    test_begin("bridge clock stopped low for 4 us, LOCK falls");
    wait (bridge_clock === 1'b0);
    #(2000);
    bridge_running = 1'b0;
    stop_at = $realtime;
    wait (usb_pll_lock === 1'b0);
    lock_lost_at = $realtime;
    $display("  LOCK low %.2f us after the stop", (lock_lost_at - stop_at) / 1.0e6);
    check(lock_lost_at - stop_at > 0.9e6 && lock_lost_at - stop_at < 1.2e6, "LOCK low about 1.07 us after the stop");
    #(4000000 - (lock_lost_at - stop_at));
    bridge_running = 1'b1;
    wait_lock(200, locked);
    check(locked, "LOCK again within 20 us");
    clear_measurements;
    #(5000000);
    check_phases(250);
    test_end;

    // RESET
    // The reset controller holds RST for at least 32 osc cycles (1.02 us) with the bridge
    // clock running, as after a stop shorter than the loss time.
    test_begin("RST with the reference running stops the outputs and drops LOCK");
    reset_edges = 0;
    reset_lock_rises = 0;
    #(1234);
    usb_pll_reset = 1'b1;
    #(1);
    check(usb_pll_lock === 1'b0, "LOCK low 1 ps after RST rises");
    #(5000);
    reset_edges = 0;
    #(2000000);
    $display("  %0d output edges in 2 us of RST", reset_edges);
    check(reset_edges == 0, "CLKOP and CLKOS stopped while RST is high");
    check(usb_pll_lock === 1'b0 && reset_lock_rises == 0, "LOCK low while RST is high");
    check(usb_pll_clock === 1'b0 && usb_pll_sample_clock === 1'b0, "CLKOP and CLKOS held low");
    usb_pll_reset = 1'b0;
    test_end;

    test_begin("lock again after RST, same phases");
    wait_lock(200, locked);
    check(locked, "LOCK again within 20 us of RST falling");
    clear_measurements;
    #(5000000);
    check_phases(250);
    check_pin_phase(250);
    test_end;

    // As in the design: the stop raises RST while the PLL still holds LOCK, and the clock comes
    // back on its own grid while RST is still high.
    test_begin("RST through a 0.8 us stop high, lock again from the returned clock");
    wait (bridge_clock === 1'b1);
    #(2000);
    bridge_running = 1'b0;
    #(100000);
    reset_lock_rises = 0;
    usb_pll_reset = 1'b1;
    #(1);
    check(usb_pll_lock === 1'b0, "LOCK low 1 ps after RST rises");
    #(5000);
    reset_edges = 0;
    #(695000);
    bridge_running = 1'b1;
    #(1500000);
    $display("  %0d output edges in 2.2 us of RST", reset_edges);
    check(reset_edges == 0 && reset_lock_rises == 0, "outputs stopped and LOCK low through RST, clock back or not");
    usb_pll_reset = 1'b0;
    wait_lock(200, locked);
    check(locked, "LOCK again within 20 us of RST falling");
    clear_measurements;
    #(5000000);
    check_phases(250);
    check_pin_phase(250);
    test_end;

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #(200000000);
    $display("FAILED: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
