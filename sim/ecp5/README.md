# ECP5 I/O primitive models

## Assumptions

Every model below rests on these assumptions. None of them has been checked on hardware, and the
first bring-up is the only full check.

- All models: no timing checks, no metastability, no clock insertion delay, and GSR is ignored.
- IDDRX2F samples D on both edges of ECLK. SCLK runs at half the ECLK rate, and its rising edges
  coincide with ECLK rising edges.
- IDDRX2F presents a word on every SCLK rising edge: the four samples taken at the four ECLK edges
  before it, starting with the rising edge that coincided with the previous SCLK rising edge. Q0 is
  the earliest sample and Q3 the latest. The latency is therefore one SCLK cycle from the first
  sample to the word.
- IDDRX2F RST is asynchronous and clears the outputs and the word position.
- IDDRX2F ALIGNWD is sampled on SCLK. Each rising edge moves the word boundary one sample earlier,
  wrapping after four.
- ECLKSYNCB retimes STOP with two flops on the falling edge of ECLKI and holds ECLKO low while
  stopped, so the output starts and stops only while ECLKI is low and never gives a short pulse. It
  starts in the running state.
- CLKDIVF is modelled for DIV "2.0" only, and any other value ends the simulation. CDIVX toggles on
  every CLKI rising edge.
- CLKDIVF RST is asynchronous and holds CDIVX low. The first CLKI rising edge after RST falls takes
  CDIVX high, so the phase of CDIVX against the data depends only on when CLKI restarts.
- CLKDIVF ALIGNWD is sampled on CLKI. Each rising edge holds CDIVX for one CLKI cycle.
- DELAYG and DELAYF in mode USER_DEFINED delay by DEL_VALUE steps of 25 ps, as a transport delay.
  Every other mode (ECLK_CENTERED among them) has no delay, because the models have no clock insertion
  delay for it to match.
- DELAYF starts at its mode's delay and LOADN low reloads it. Each rising edge of MOVE steps one tap,
  down when DIRECTION is high and up when it is low, within 0 to 127 taps. CFLAG is high at the end
  of the range in the current direction.
- DCCA retimes CE on the falling edge of CLKI and holds CLKO low while disabled.
- EHXPLLL supports CLKOP feedback only and has no insertion delay, so CLKOP follows CLKI with no
  offset whatever path CLKFB takes; CLKFB is only counted to decide LOCK. The other outputs are
  offset by their CPHASE and FPHASE, with FPHASE rounded to half VCO cycles. A reference period
  that differs by more than 0.5 % from the last drops LOCK and stops the outputs until the VCO has
  acquired again.
- EHXPLLL with a reference that stops: the VCO runs on at its last frequency and LOCK stays high
  for LOSS_CYCLES reference periods (64) after the last reference edge, so the outputs keep
  clocking logic whose inputs no longer move. A charge-pump PLL behaves in this way, because its
  phase detector needs reference edges to act on and its VCO does not stop without them. The
  delay to LOCK low is an assumed figure, not one from the device data. The model holds the last
  frequency where a real VCO drifts, and stretches one output phase by up to half a reference
  period where it notices the stop. The first reference edge after the gap fails the period check, so
  the outputs stop and the PLL acquires anew.
- EHXPLLL RST acts only when PLLRST_ENA is "ENABLED", the setting that enables the reset input.
  RST is asynchronous. It drops LOCK at once, stops every output low within half a VCO cycle and
  clears the acquisition, so the PLL starts again from the first reference edge after RST falls
  and needs the same eight stable periods and LOCK_CYCLES as at start-up. The outputs come back at
  their programmed phases. An unknown level on an enabled RST counts as asserted.

## Use

The FPGA versions of the library cells in fpga/lib instantiate these primitives, and the capture
unit testbench runs once with the silicon cells from rtl/lib and once with the FPGA cells on these
models. The port names follow the primitive declarations of the yosys ECP5 cell library. The models
compile in Icarus and in Verilator with --timing.

The IDDRX2F framing is the contract that frontend_capture relies on: its marker samples are lined up
with a deserializer word that holds the previous capture clock cycle. If the real cell has a
different latency, the measured marker position moves by four bits (two sixths of a sample) for each
SCLK cycle of difference, which shifts where NOMINAL_PHASE must be set. A history readback against a
known front-end pattern at bring-up shows this at once.
