`timescale 1ns / 1ps

// Behavioural model of the ECP5 EHXPLLL with CLKOP feedback, for simulation only.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter LOCK_CYCLES      = 64,         // model only: reference periods from start to LOCK
  parameter LOSS_CYCLES      = 64          // model only: reference periods from the last edge to LOCK low
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP = 1'b0,
  output reg  CLKOS = 1'b0,
  output reg  CLKOS2 = 1'b0,
  output reg  CLKOS3 = 1'b0,
  output reg  LOCK = 1'b0,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // WINDOW
  // The VCO makes CLKFB_DIV x CLKOP_DIV cycles in CLKI_DIV reference periods. After REPEAT such
  // groups every output has made a whole number of periods, so the model re-anchors all outputs
  // to a reference edge there and follows a drifting oscillator without losing phase.
  function integer gcd(input integer a, input integer b);
    integer x, y, t;
    begin
      x = a;
      y = b;
      while (y != 0) begin
        t = x % y;
        x = y;
        y = t;
      end
      gcd = x;
    end
  endfunction

  function integer repeat_for(input integer vco, input integer divider);
    repeat_for = divider / gcd(vco, divider);
  endfunction

  function integer lcm(input integer a, input integer b);
    lcm = a / gcd(a, b) * b;
  endfunction

  localparam integer VCO_CYCLES = CLKFB_DIV * CLKOP_DIV;
  localparam integer REPEAT = lcm(lcm(repeat_for(VCO_CYCLES, CLKOP_DIV), repeat_for(VCO_CYCLES, CLKOS_DIV)),
                                  lcm(repeat_for(VCO_CYCLES, CLKOS2_DIV), repeat_for(VCO_CYCLES, CLKOS3_DIV)));
  localparam integer WINDOW_EDGES = REPEAT * CLKI_DIV;
  localparam integer WINDOW_HALF_TICKS = 2 * REPEAT * VCO_CYCLES;
  localparam integer FEEDBACK_EDGES = REPEAT * VCO_CYCLES / CLKOP_DIV;

  initial
    if (FEEDBK_PATH != "CLKOP") begin
      $display("ERROR: EHXPLLL model: FEEDBK_PATH \"%0s\" is not modelled", FEEDBK_PATH);
      $finish;
    end

  // ACQUISITION
  // Eight reference periods within 0.1 % start the VCO, a period off by more than 0.5 % stops it,
  // and LOCK follows LOCK_CYCLES periods of a correct feedback. A reference that stops leaves the
  // VCO running at its last frequency (free_running) and LOCK high for LOSS_CYCLES periods. The
  // first edge after the gap is off by far more than 0.5 %, so the VCO stops and acquires anew.
  // RST stops the VCO and drops LOCK at once, and acquisition starts again from the first
  // reference edge after it falls.
  real    last_edge = -1.0;
  real    period = 0.0;
  real    window_start = 0.0;
  real    vco_half = 0.0;
  real    measured;
  integer stable_count = 0;
  integer window_edges = 0;
  integer window_index = 0;
  integer lock_count = 0;
  integer feedback_edges = 0;
  reg     running = 1'b0;
  reg     feedback_good = 1'b0;
  reg     first_window = 1'b1;
  reg     free_running = 1'b0;

  // An unknown level on an enabled RST counts as asserted, so an undriven reset cannot let the
  // PLL lock.
  wire reset = PLLRST_ENA == "ENABLED" && RST !== 1'b0;

  always @(posedge CLKI or posedge reset)
    if (reset) begin
      running       <= 1'b0;
      LOCK          <= 1'b0;
      stable_count  = 0;
      last_edge     = -1.0;
      feedback_good <= 1'b0;
    end else begin
      if (last_edge >= 0.0) begin
        measured = $realtime - last_edge;
        if (running && (measured > 1.005 * period || measured < 0.995 * period)) begin
          running       <= 1'b0;
          LOCK          <= 1'b0;
          feedback_good <= 1'b0;
          stable_count  = 0;
        end else if (!running) begin
          if (stable_count > 0 && measured < 1.001 * period && measured > 0.999 * period)
            stable_count = stable_count + 1;
          else
            stable_count = 1;
          period = measured;
          if (stable_count >= 8) begin
            window_start   = $realtime;
            vco_half       = period * CLKI_DIV / VCO_CYCLES / 2.0;
            window_edges   = 0;
            window_index   = window_index + 1;
            lock_count     = 0;
            feedback_edges = 0;
            first_window   = 1'b1;
            free_running   = 1'b0;
            running        <= 1'b1;
          end
        end else begin
          window_edges = window_edges + 1;
          if (window_edges == WINDOW_EDGES) begin
            feedback_good <= first_window || feedback_edges == FEEDBACK_EDGES;
            if (!first_window && feedback_edges != FEEDBACK_EDGES)
              lock_count = 0;
            first_window   = 1'b0;
            feedback_edges = 0;
            period         = ($realtime - window_start) / WINDOW_EDGES;
            vco_half       = ($realtime - window_start) / WINDOW_HALF_TICKS;
            window_start   = $realtime;
            window_edges   = 0;
            window_index   = window_index + 1;
          end
          if (lock_count < LOCK_CYCLES)
            lock_count = lock_count + 1;
          LOCK <= lock_count >= LOCK_CYCLES && feedback_good && !first_window;
        end
      end
      last_edge = $realtime;
    end

  always @(posedge CLKFB)
    if (running)
      feedback_edges = feedback_edges + 1;

  // A stopped reference gives no edge to compare, so it is watched separately.
  always begin
    wait (running);
    #(0.25 * period);
    if (running && !free_running && $realtime - last_edge > 1.25 * period)
      free_running = 1'b1;
    if (running && free_running && $realtime - last_edge > LOSS_CYCLES * period) begin
      LOCK          = 1'b0;
      feedback_good = 1'b0;
    end
  end

  // VCO AND OUTPUT DIVIDERS
  // Dividers count VCO half cycles, so odd divisions keep a 50 % duty cycle. CLKOP starts high on
  // the reference edge, and the other outputs are offset by their CPHASE from DIV - 1 and by
  // their FPHASE in eighths of a VCO cycle, rounded to half cycles.
  function integer start_count(input integer divider, input integer cphase, input integer fphase);
    integer offset;
    begin
      offset = 2 * (cphase - (divider - 1)) + (fphase + 2) / 4;
      start_count = ((-offset) % (2 * divider) + 2 * divider) % (2 * divider);
    end
  endfunction

  integer op_count, os_count, os2_count, os3_count;
  integer half_index;
  integer current_window;
  real    tick_start;
  real    tick_half;
  real    tick_time;

  always begin
    wait (running);
    op_count       = 0;
    os_count       = start_count(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
    os2_count      = start_count(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    os3_count      = start_count(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
    current_window = window_index;
    tick_start     = window_start;
    tick_half      = vco_half;
    half_index     = 0;
    while (running) begin
      if (half_index == WINDOW_HALF_TICKS) begin
        wait (!running || window_index != current_window || free_running);
        if (window_index != current_window) begin
          current_window = window_index;
          tick_start     = window_start;
          tick_half      = vco_half;
        end else if ($realtime > tick_start + WINDOW_HALF_TICKS * tick_half)
          tick_start = $realtime;
        else
          tick_start = tick_start + WINDOW_HALF_TICKS * tick_half;
        half_index = 0;
      end else begin
        tick_time = tick_start + half_index * tick_half;
        if (tick_time > $realtime)
          #(tick_time - $realtime);
        if (running) begin
          CLKOP  = CLKOP_ENABLE == "ENABLED" && ENCLKOP !== 1'b0 && op_count < CLKOP_DIV;
          CLKOS  = CLKOS_ENABLE == "ENABLED" && ENCLKOS !== 1'b0 && os_count < CLKOS_DIV;
          CLKOS2 = CLKOS2_ENABLE == "ENABLED" && ENCLKOS2 !== 1'b0 && os2_count < CLKOS2_DIV;
          CLKOS3 = CLKOS3_ENABLE == "ENABLED" && ENCLKOS3 !== 1'b0 && os3_count < CLKOS3_DIV;
          op_count  = (op_count + 1) % (2 * CLKOP_DIV);
          os_count  = (os_count + 1) % (2 * CLKOS_DIV);
          os2_count = (os2_count + 1) % (2 * CLKOS2_DIV);
          os3_count = (os3_count + 1) % (2 * CLKOS3_DIV);
          half_index = half_index + 1;
        end
      end
    end
    free_running = 1'b0;
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
