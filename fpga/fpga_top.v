// FPGA top level: pads, PLLs, usb and pulser I/O registers and power-on reset around the beamformer.
module fpga_top (
  input  wire        osc_clock,
  input  wire        reset_n,
  input  wire [31:0] fe_data_p,        // index f*8+c
  input  wire [3:0]  fe_frame_p,
  input  wire [3:0]  fe_bit_clock_p,
  output wire [3:0]  fe_spi_clock,
  output wire [3:0]  fe_spi_select_n,
  output wire [3:0]  fe_spi_mosi,
  input  wire [3:0]  fe_spi_miso,
  output wire [3:0]  fe_power_down,
  input  wire        usb_clock,
  inout  wire [7:0]  usb_data,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,
  output wire        pulser_trigger,
  output wire        pulser_enable,
  output wire [1:0]  status_led
);

  // PLL
  wire ref_clock;
  wire core_clock;
  wire pll_lock;

  // VCO 750 MHz: CLKOP /24 is the ref clock and the feedback, CLKOS /15 the core clock.
  // osc_clock reaches the PLL on its dedicated route.
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (24),
    .CLKOP_CPHASE     (23),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (15),
    .CLKOS_CPHASE     (14),
    .CLKOS_FPHASE     (0),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) pll (
    .CLKI         (osc_clock),
    .CLKFB        (ref_clock),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (ref_clock),
    .CLKOS        (core_clock),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // USB PLL
  // The usb pins are clocked from this PLL, not from the pad's clock tree, so that the clock at
  // their I/O registers is tied to the bridge's edge. CLKOP drives the usb domain through its own
  // global buffer, and CLKFB takes the same global net, which takes the tree insertion out of the
  // loop. The buffers are instantiated here because nextpnr keeps CLKFB off a buffer it inserts.
  // CLKOS samples the inputs 7.5 VCO cycles (10.42 ns) after CLKOP, on its rising edge, so the
  // PLL's duty cycle enters no pin path (timing budget, USB synchronous FIFO). The subsystem
  // resets the PLL after a bridge clock stop.
  wire usb_pll_clock;
  wire usb_pll_sample_clock;
  wire usb_io_clock;
  wire usb_sample_clock;
  wire usb_pll_lock;
  wire usb_pll_reset;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (12),
    .CLKOP_CPHASE     (11),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (12),
    .CLKOS_CPHASE     (18),
    .CLKOS_FPHASE     (4),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .PLLRST_ENA       ("ENABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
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

  DCCA usb_io_clock_buffer (
    .CLKI (usb_pll_clock),
    .CE   (1'b1),
    .CLKO (usb_io_clock)
  );

  DCCA usb_input_clock_buffer (
    .CLKI (usb_pll_sample_clock),
    .CE   (1'b1),
    .CLKO (usb_sample_clock)
  );

  // OSC DOMAIN CLOCK
  // osc_clock reaches the osc domain through a global buffer of its own, the design's ninth
  // global net. Only global networks 0 to 7 reach a CLKFB, and nextpnr 0.11.1 hands out the
  // networks buffer by buffer: first the buffers it inserts itself, then the design's own, which
  // were seen to go in the reverse order of their names. usb_io_clock_buffer's name sorts after
  // this buffer's and usb_input_clock_buffer's, so it takes its network before them, and the flow
  // report fails if the usb PLL's feedback is not on networks 0 to 7 or if a buffer was left
  // without a network.
  wire osc_domain_clock;

  DCCA osc_clock_buffer (
    .CLKI (osc_clock),
    .CE   (1'b1),
    .CLKO (osc_domain_clock)
  );

  // POWER-ON RESET
  // Held from configuration until the PLL has been locked for 128 osc cycles, then released for good.
  wire pll_lock_osc;
  reg  [7:0] lock_count = 8'd0;

  lib_synchronizer #(.WIDTH(1)) lock_synchronizer (
    .clock    (osc_domain_clock),
    .reset    (1'b0),
    .data_in  (pll_lock),
    .data_out (pll_lock_osc)
  );

  always @(posedge osc_domain_clock)
    if (!lock_count[7]) begin
      if (pll_lock_osc)
        lock_count <= lock_count + 8'd1;
      else
        lock_count <= 8'd0;
    end

  wire power_on_reset = !lock_count[7];

  // USB I/O REGISTERS
  // Every usb pin has exactly one register in its I/O cell. keep stops synthesis from merging
  // registers with equal inputs (the eight data releases, or two strobes the subsystem drives
  // alike), because one register cannot sit in two I/O cells. The release register is inverted
  // (1 releases the pin) so that it feeds the pad directly. The strobes power up inactive.
  // The inputs are sampled by the sample clock, late in the cycle where the bridge's outputs for
  // the coming edge have settled. usb_data and usb_rxf_n are then retimed to the usb clock, and
  // usb_txe_n goes to the subsystem 6.25 ns early so that it can choose the byte for the edge
  // after next. Both are paths between two outputs of one PLL, bounded by the flow's crossing
  // check rather than by nextpnr. An I/O cell has one clock, which the output registers of
  // usb_data take, so its input registers are in the fabric beside the pads, and the flow checks
  // their routed delay from the pads against the budget.
  wire [7:0] usb_data_out;
  wire       usb_data_oe;
  wire       usb_rd_n_core;
  wire       usb_wr_n_core;
  wire       usb_oe_n_core;
  wire       usb_siwu_n_core;

  (* keep *)                                 reg [7:0] usb_data_in_q;
  (* syn_useioff = 1, ioff_dir = "input" *)  reg       usb_rxf_n_q = 1'b1;
  (* syn_useioff = 1, ioff_dir = "input" *)  reg       usb_txe_n_q = 1'b1;
  (* syn_useioff = 1, ioff_dir = "output" *) reg [7:0] usb_data_out_q;
  (* syn_useioff = 1, ioff_dir = "output" *) reg [7:0] usb_data_release_q = 8'hff;
  (* syn_useioff = 1, ioff_dir = "output" *) reg       usb_rd_n_q = 1'b1;
  (* syn_useioff = 1, ioff_dir = "output" *) reg       usb_wr_n_q = 1'b1;
  (* syn_useioff = 1, ioff_dir = "output" *) reg       usb_oe_n_q = 1'b1;
  (* syn_useioff = 1, ioff_dir = "output" *) reg       usb_siwu_n_q = 1'b1;

  reg  [7:0] usb_data_in_retimed;
  reg        usb_rxf_n_retimed = 1'b1;

  (* keep *)
  always @(posedge usb_sample_clock) begin
    usb_data_in_q <= usb_data;
    usb_rxf_n_q   <= usb_rxf_n;
    usb_txe_n_q   <= usb_txe_n;
  end

  always @(posedge usb_io_clock) begin
    usb_data_in_retimed <= usb_data_in_q;
    usb_rxf_n_retimed   <= usb_rxf_n_q;
  end

  (* keep *)
  always @(posedge usb_io_clock) begin
    usb_data_out_q <= usb_data_out;
    usb_rd_n_q     <= usb_rd_n_core;
    usb_wr_n_q     <= usb_wr_n_core;
    usb_oe_n_q     <= usb_oe_n_core;
    usb_siwu_n_q   <= usb_siwu_n_core;
  end

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : usb_lane
      (* keep *)
      always @(posedge usb_io_clock)
        usb_data_release_q[lane] <= !usb_data_oe;

      assign usb_data[lane] = usb_data_release_q[lane] ? 1'bz : usb_data_out_q[lane];
    end
  endgenerate

  assign usb_rd_n   = usb_rd_n_q;
  assign usb_wr_n   = usb_wr_n_q;
  assign usb_oe_n   = usb_oe_n_q;
  assign usb_siwu_n = usb_siwu_n_q;

  // USB CLOCK CHECK
  // A register on the bridge clock pad itself toggles at every bridge edge, and the sample clock
  // takes it late in each cycle, far from its change. A stopped bridge clock leaves two equal
  // samples. usb_clock_seen in a usb cycle says that the bridge edge which began the cycle before
  // happened. The toggle and its samples are placed beside the pad, and the flow checks their
  // routed delays against the budget. The samples can be metastable only while the PLL is out
  // of lock, when the usb domain is held in reset.
  (* keep *) reg usb_clock_toggle = 1'b0;
  (* keep *) reg usb_clock_toggle_sample = 1'b0;
  reg            usb_clock_toggle_last = 1'b0;
  reg            usb_clock_seen = 1'b0;

  always @(posedge usb_clock)
    usb_clock_toggle <= !usb_clock_toggle;

  always @(posedge usb_sample_clock) begin
    usb_clock_toggle_sample <= usb_clock_toggle;
    usb_clock_toggle_last   <= usb_clock_toggle_sample;
  end

  always @(posedge usb_io_clock)
    usb_clock_seen <= usb_clock_toggle_sample != usb_clock_toggle_last;

  // PULSER I/O REGISTERS
  // The subsystem gives the trigger's next state, so the I/O register rises at instant T itself
  // and the delay to the pin does not depend on placement.
  wire pulser_trigger_next;
  wire pulser_enable_ref;

  (* syn_useioff = 1, ioff_dir = "output" *) reg pulser_trigger_q = 1'b0;
  (* syn_useioff = 1, ioff_dir = "output" *) reg pulser_enable_q = 1'b0;

  (* keep *)
  always @(posedge ref_clock) begin
    pulser_trigger_q <= pulser_trigger_next;
    pulser_enable_q  <= pulser_enable_ref;
  end

  assign pulser_trigger = pulser_trigger_q;
  assign pulser_enable  = pulser_enable_q;

  // SUBSYSTEM
`ifdef TRACE_TAPS_REMOVED
  localparam TRACE_TAPS = 0;
`else
  localparam TRACE_TAPS = 1;
`endif

  beamformer #(.TRACE_TAPS(TRACE_TAPS)) subsystem (
    .osc_clock       (osc_domain_clock),
    .ref_clock       (ref_clock),
    .core_clock      (core_clock),
    .usb_clock       (usb_io_clock),
    .power_on_reset  (power_on_reset),
    .board_reset_n   (reset_n),
    .pll_lock        (pll_lock),
    .usb_pll_lock    (usb_pll_lock),
    .usb_clock_seen  (usb_clock_seen),
    .usb_pll_reset   (usb_pll_reset),
    .fe_data         (fe_data_p),
    .fe_frame        (fe_frame_p),
    .fe_bit_clock    (fe_bit_clock_p),
    .fe_spi_clock    (fe_spi_clock),
    .fe_spi_select_n (fe_spi_select_n),
    .fe_spi_mosi     (fe_spi_mosi),
    .fe_spi_miso     (fe_spi_miso),
    .fe_power_down   (fe_power_down),
    .usb_data_in     (usb_data_in_retimed),
    .usb_data_out    (usb_data_out),
    .usb_data_oe     (usb_data_oe),
    .usb_rxf_n       (usb_rxf_n_retimed),
    .usb_txe_n       (usb_txe_n_q),
    .usb_rd_n        (usb_rd_n_core),
    .usb_wr_n        (usb_wr_n_core),
    .usb_oe_n        (usb_oe_n_core),
    .usb_siwu_n      (usb_siwu_n_core),
    .pulser_trigger_next (pulser_trigger_next),
    .pulser_enable   (pulser_enable_ref),
    .status_led      (status_led)
  );

endmodule
