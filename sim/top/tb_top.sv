`timescale 1ps/1ps

module tb_top;

  // TIME BASE
  localparam longint OSC_PERIOD = 32000;            // ps, 31.25 MHz
  localparam longint OSC_START  = 32000;            // rising edge of sample instant 0
  localparam longint US = 1000000;
  localparam longint NS = 1000;

  // CASE
  int    lines, depths, angles, capture_length, decimation;
  int    start_offset, adc_latency, frames, seed;
  string case_dir;
  string test_set;
  bit    case_ready = 0;

  // RESULTS
  string current_test = "setup";
  int    test_errors = 0;
  int    setup_errors = 0;
  int    tests_passed = 0;
  int    tests_failed = 0;
  localparam int PLAN_SLOTS = 64;
  string plan [0:PLAN_SLOTS-1];
  int    plan_size = 0;
  int    plan_index = 0;

  function automatic void error(input string message);
    if (current_test == "setup") setup_errors++;
    else test_errors++;
    if (test_errors + setup_errors <= 40)
      $display("  error at %0d ns in %s: %s", $time / NS, current_test, message);
  endfunction

  function automatic void note(input string message);
    $display("  note at %0d ns: %s", $time / NS, message);
  endfunction

  // BOARD CLOCK AND RESET
  logic osc_clock = 1'b0;
  logic reset_n = 1'b0;

  initial begin : oscillator
    #(OSC_START);
    forever begin
      osc_clock = 1'b1;
      #(OSC_PERIOD / 2);
      osc_clock = 1'b0;
      #(OSC_PERIOD / 2);
    end
  end

  initial begin : board_reset
    #(2 * US);
    reset_n = 1'b1;
  end

  // DEVICE UNDER TEST
  wire  [31:0] fe_data_p;
  wire  [3:0]  fe_frame_p;
  wire  [3:0]  fe_bit_clock_p;
  wire  [3:0]  fe_spi_clock;
  wire  [3:0]  fe_spi_select_n;
  wire  [3:0]  fe_spi_mosi;
  wire  [3:0]  fe_spi_miso;
  wire  [3:0]  fe_power_down;
  logic        usb_clock = 1'b0;
  wire         usb_clock_at_pin;

  // The bridge clock reaches the FPGA pin after the board trace and input buffer of the timing
  // budget, so the usb PLL's edges, and the FPGA's outputs, follow the bridge's own edge.
  assign #(1360ps) usb_clock_at_pin = usb_clock;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b1;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;
  wire         pulser_trigger;
  wire         pulser_enable;
  wire  [1:0]  status_led;

  fpga_top dut (
    .osc_clock       (osc_clock),
    .reset_n         (reset_n),
    .fe_data_p       (fe_data_p),
    .fe_frame_p      (fe_frame_p),
    .fe_bit_clock_p  (fe_bit_clock_p),
    .fe_spi_clock    (fe_spi_clock),
    .fe_spi_select_n (fe_spi_select_n),
    .fe_spi_mosi     (fe_spi_mosi),
    .fe_spi_miso     (fe_spi_miso),
    .fe_power_down   (fe_power_down),
    .usb_clock       (usb_clock_at_pin),
    .usb_data        (usb_data),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_siwu_n      (usb_siwu_n),
    .pulser_trigger  (pulser_trigger),
    .pulser_enable   (pulser_enable),
    .status_led      (status_led)
  );

  `include "tb_case.svh"
  `include "tb_frontend.svh"
  `include "tb_frontend_spi.svh"
  `include "tb_bridge.svh"
  `include "tb_host.svh"
  `include "tb_scoreboard.svh"
  `include "tb_trace.svh"
  `include "tb_tests.svh"
  `include "tb_link_tests.svh"
  `include "tb_trace_tests.svh"
  `include "tb_spi_tests.svh"
  `include "tb_realign.svh"
  `include "tb_late_slip.svh"
  `include "tb_clock_stop.svh"
  `include "tb_drift.svh"
  `include "tb_trace_limits.svh"
  `include "tb_restart.svh"
  `include "tb_fourstate.svh"
  `include "tb_aperture.svh"
  `include "tb_stream_tests.svh"
  `include "tb_trigger_tests.svh"
  `include "tb_limits.svh"
  `include "tb_external.svh"

  // WATCHDOG
  // Each test has a limit of its own (TEST LIMITS). The watchdog is a backstop above their sum,
  // and +timeout_ms=N only raises it.
  longint timeout_ms = 0;
  longint backstop;

  task automatic finish_run;
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $fflush();
    $finish(0);
  endtask

  initial begin : watchdog
    void'($value$plusargs("timeout_ms=%d", timeout_ms));
    wait (plan_started);
    backstop = plan_backstop();
    if (backstop < timeout_ms * 1000 * US) backstop = timeout_ms * 1000 * US;
    #(backstop - $time);
    $display("FAIL %s: simulation time-out after %s ms", current_test, milliseconds(backstop));
    tests_failed++;
    for (int k = plan_index + 1; k < plan_size; k++) begin
      $display("FAIL %s: not run (time-out)", plan[k]);
      tests_failed++;
    end
    finish_run();
  end

  // MAIN SEQUENCE
  string only_test;

  initial begin : main
    load_case();
    case_ready = 1;
    if ($value$plusargs("only=%s", only_test)) plan_only(only_test);
    else if (test_set == "ci") plan_ci();
    else if (test_set == "full") plan_full();
    else if (test_set == "smoke") plan_smoke();
    else if (test_set == "restart") plan_restart_set();
    else if (test_set == "fourstate") plan_fourstate();
    else if (test_set == "aperture") plan_aperture_set();
    else if (test_set == "external") run_external();
    else begin
      $display("FAIL setup: unknown test set '%s'", test_set);
      tests_failed++;
      finish_run();
    end
    // +list names the set's tests in order and runs none of them
    if ($test$plusargs("list")) begin
      for (int k = 0; k < plan_size; k++) $display("TEST %s", plan[k]);
      finish_run();
      disable main;
    end
    if (setup_errors != 0) begin
      $display("FAIL setup: the case could not be loaded");
      tests_failed++;
      for (int k = 0; k < plan_size; k++) begin
        $display("FAIL %s: not run", plan[k]);
        tests_failed++;
      end
      finish_run();
    end
    for (plan_index = 0; plan_index < plan_size; plan_index++)
      run_test(plan[plan_index]);
    finish_run();
  end

endmodule
