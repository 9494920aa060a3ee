// Two outputs of one PLL for the crossing check: a sampled input that passes through logic to the PLL's feedback clock, and a toggle on the reference pad.
module phase_pair (
  input  wire       usb_clock,
  input  wire [3:0] level,
  output reg  [1:0] result
);

  wire io_pll_clock;
  wire sample_pll_clock;
  wire usb_io_clock;
  wire usb_sample_clock;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (12),
    .CLKOP_CPHASE  (11),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
`ifdef UNEQUAL_DIVIDERS
    .CLKOS_DIV     (24),
    .CLKOS_CPHASE  (23),
`else
    .CLKOS_DIV     (12),
    .CLKOS_CPHASE  (18),
`endif
    .CLKOS_FPHASE  (4)
  ) pll (
    .CLKI     (usb_clock),
    .CLKFB    (usb_io_clock),
    .RST      (1'b0),
    .STDBY    (1'b0),
    .ENCLKOP  (1'b1),
    .ENCLKOS  (1'b1),
    .CLKOP    (io_pll_clock),
    .CLKOS    (sample_pll_clock)
  );

  DCCA io_buffer (.CLKI(io_pll_clock), .CE(1'b1), .CLKO(usb_io_clock));
  DCCA sample_buffer (.CLKI(sample_pll_clock), .CE(1'b1), .CLKO(usb_sample_clock));

  // REFERENCE TOGGLE
  (* keep *) reg usb_clock_toggle = 1'b0;
  (* keep *) reg usb_clock_toggle_sample = 1'b0;

  always @(posedge usb_clock)
    usb_clock_toggle <= !usb_clock_toggle;

  always @(posedge usb_sample_clock)
    usb_clock_toggle_sample <= usb_clock_toggle;

  // SAMPLE AND CHOICE
  reg [3:0] sampled;

  always @(posedge usb_sample_clock)
    sampled <= level;

`ifdef FALLING_CAPTURE
  always @(negedge usb_io_clock)
`else
  always @(posedge usb_io_clock)
`endif
    result <= {^sampled ^ usb_clock_toggle_sample, &sampled};

endmodule
