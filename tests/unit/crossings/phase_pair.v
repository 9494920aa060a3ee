// Two outputs of one PLL for the crossing check: a sampled input that passes through logic to the PLL's feedback clock.
module phase_pair (
  input  wire       reference_clock,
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
    .CLKOS_DIV     (12),
    .CLKOS_CPHASE  (18),
    .CLKOS_FPHASE  (4)
  ) pll (
    .CLKI     (reference_clock),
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

  // SAMPLE AND CHOICE
  reg [3:0] sampled;

  always @(posedge usb_sample_clock)
    sampled <= level;

`ifdef FALLING_CAPTURE
  always @(negedge usb_io_clock)
`else
  always @(posedge usb_io_clock)
`endif
    result <= {^sampled, &sampled};

endmodule
