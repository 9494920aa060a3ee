Saraburi-rca external timing budget
===================================

The FPGA meets five clocked interfaces at its pins: the LVDS outputs of the
four front ends, the synchronous FIFO of the USB bridge, the board oscillator
that feeds the PLL, the pulser trigger and the SPI ports of the front ends. nextpnr does not time the pins
against the clocks of the parts outside, so each interface gets a budget here,
built from the device figures, the routed design where it reports a delay, and
figures for the board and the parts around the FPGA.

Every figure is marked with its source:

* Data sheet: ECP5 and ECP5-5G Family Data Sheet, the section named in the
  row.
* I/O note: ECP5 and ECP5-5G High-Speed I/O Interface technical note, section
  Receive Centered Interface.
* Cell timing: the speed grade 7 cell timing of Project Trellis (PIO and
  IOLOGIC), the model that nextpnr itself uses.
* Routed: the latest routed arrival that nextpnr reports for the full design.
* Assumed: not found in a document, or a property of a board part that is not
  yet chosen. Every assumed figure must be confirmed before the budget can
  sign off the interface.

Times are in ns. A positive margin means the interface is met.

LVDS front-end inputs
---------------------

Each front end sends 12-bit words at 375 Mb/s on eight data pairs and a frame
pair, with a 187.5 MHz bit clock whose edges fall in the middle of each bit.
The bit clock enters on a PCLKT pin of the data pairs' own bank and drives an
ECLKSYNCB and the bank's edge clock. Every data and frame lane passes a
DELAYG in ECLK_CENTERED mode into an IDDRX2F on that edge clock. This is the
centered receive interface of the I/O note, whose setup and hold at the pins
include the edge-clock tree and the DELAYG.

The transport skew between front ends (0 to 32 ns) is absorbed by the marker
alignment of the specification and does not enter this budget. Only the skew
inside one front end counts.

=================================================== ======== ======== ===========================
Item                                                Setup    Hold     Source
=================================================== ======== ======== ===========================
Unit interval                                       2.667             specification
Data valid at the front-end pins before / after     0.90     0.90     assumed
each bit-clock edge
Data to bit-clock skew on the board                 0.05     0.05     assumed (length matched)
Bit-clock duty cycle, 45 to 55 % (falling edges)    0.13     0.13     assumed
FPGA setup / hold at the pins                       0.32     0.32     I/O note, at 400 MHz;
                                                                      assumed for speed grade 7
Margin                                              0.40     0.40
=================================================== ======== ======== ===========================

The I/O note gives its figures at the 400 MHz maximum edge clock and refers
to the data sheet for the others. We did not find the speed grade 7 figure, so
the 400 MHz one is used. At 187.5 MHz the FPGA's share is a quarter of the
unit interval, and the budget depends mainly on the front end's valid window,
which is assumed.

USB synchronous FIFO
--------------------

The bridge drives usb_clock at 60 MHz (16.67 ns) and launches its outputs on
the rising edge. The FPGA samples and launches every usb pin in a register in
its I/O cell, clocked by usb_clock through the primary clock network. The
clock therefore reaches the I/O registers one insertion delay after the pin.
nextpnr does not report that delay, and we did not find it in a document.

Bridge to FPGA (usb_data, usb_rxf_n, usb_txe_n):

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
Bridge output valid after its clock edge            7.15     1.00     assumed
Data trace                                          0.30     0.30     assumed
LVCMOS33 input buffer                               1.06     0.96     cell timing
Data at the input register                          8.51     2.26
Clock trace, bridge to usb_clock pin                0.30     0.30     assumed
LVCMOS33 input buffer, clock pin                    1.06     0.96     cell timing
Primary clock insertion to the I/O register         3.50     2.00     assumed
Clock at the input register                         4.86     3.26
Input register setup / hold                         0.38     0.29     cell timing
Setup margin (next edge, 16.67 + 3.26 - 0.38 -      11.04
8.51)
Hold margin (2.26 - 4.86 - 0.29)                             -2.89
=================================================== ======== ======== ===========================

FPGA to bridge (usb_data, usb_rd_n, usb_wr_n, usb_oe_n):

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
Clock at the output register (as above)             4.86     3.26
Output register clock to output                     1.11     1.11     cell timing
LVCMOS33 output buffer                              2.43     1.90     cell timing
Data trace                                          0.30     0.30     assumed
Data at the bridge after its clock edge             8.70     6.57
Bridge input setup / hold                           8.00     0.00     assumed
Setup margin (16.67 - 8.70 - 8.00)                  -0.03
Hold margin (6.57 - 0.00)                                    6.57
=================================================== ======== ======== ===========================

With these figures the interface does not close. The read direction fails
hold, because the bridge may change its outputs 1 ns after the edge that the
FPGA's registers see up to 4.9 ns later. The write direction has no setup
margin. Both results rest on assumed figures, so they give the figures the
bridge and the clock network must meet:

* The bridge must hold its outputs at least 3.9 ns after its clock edge, or
  the FPGA inputs must be made zero-hold. A DELAYG in SCLK_ZEROHOLD mode on
  usb_data, usb_rxf_n and usb_txe_n is the usual way, and sampling on the
  falling edge is the other (setup margin 2.7 ns, hold margin 5.4 ns with the
  figures above).
* The bridge's input setup time must stay below 7.97 ns, or the insertion
  delay below 3.5 ns.

The output enable path (usb_data released by its tristate register, 0.90 ns
clock to output and 2.16 to 2.78 ns buffer in the cell timing) is shorter than
the data path, and the bus protocol leaves a full cycle between the FPGA's
release and the bridge driving the bus.

Board oscillator and PLL
------------------------

The 31.25 MHz oscillator enters on A12, a primary clock pin that also reaches
the reference multiplexer of the upper-left PLL. Because the osc domain clocks
fabric as well, the PLL takes its reference from the pin's global buffer, and
its feedback (CLKOP) runs on the global network too. The ref edges in the
fabric are then aligned with the oscillator edges at the PLL's reference
input.

=================================================== ==================== ===========================
Item                                                Figure               Source
=================================================== ==================== ===========================
Reference input                                     31.25 MHz            specification
PLL input range                                     8 to 400 MHz         data sheet, sysCLOCK PLL
                                                                         Timing
VCO                                                 750 MHz              specification
VCO range                                           400 to 800 MHz       data sheet, sysCLOCK PLL
                                                                         Timing
Outputs (ref, core)                                 31.25, 50 MHz        specification
Output range                                        3.125 to 400 MHz     data sheet, sysCLOCK PLL
                                                                         Timing
Oscillator period jitter                            50 ps rms            assumed
PLL input jitter tolerance                          400 ps peak to peak  assumed
Margin of the VCO to its upper limit                50 MHz (6.7 %)
=================================================== ==================== ===========================

The phase detector runs at the reference frequency (CLKI_DIV 1). We did not
find its range, and assume 31.25 MHz lies inside it.

Pulser trigger
--------------

pulser_trigger rises at sample instant T and stays high for 8 ref cycles. The
ADCs sample on the oscillator edges, so what matters is the delay of the
trigger edge at the pulser after the oscillator edge of instant T, which must
be constant and well below one sample (32 ns). The trigger comes from a fabric
register, not an I/O register, so its routed delay belongs to one build.

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
ref edge in the fabric after the oscillator pin     3.00     0.50     assumed (pin path and PLL
                                                                      phase offset)
Register clock to output and route to the pad       3.04     2.96     routed
LVCMOS33 output buffer                              2.43     1.90     cell timing
Trace to the pulser                                 0.50     0.50     assumed
Trigger at the pulser after instant T               8.97     5.86
Margin to one sample (32.00 - 8.97)                 23.03
=================================================== ======== ======== ===========================

The spread of 3.1 ns is a tenth of a sample. The pulser is assumed to accept
an asynchronous edge. An I/O register for pulser_trigger would take the
routed part out of the budget and fix the delay between builds.

SPI to the front ends
---------------------

The SPI master drives fe_spi_clock, fe_spi_select_n and fe_spi_mosi from
registers on the core clock, so the front end sees its SPI clock as one more
data pin. Every output is launched by the same clock edge type, and the
budget is the spread between two output paths against the nominal spacing of
the specification. The pin registers sit in the fabric in the subsystem RTL
and have not been routed yet, so the late register-to-pad figure is assumed.
The early figure is the I/O register's, the shortest such path.

Clock, data and select at the front end, relative to its rising clock edge:

=================================================== ======== ======== ===========================
Item                                                Setup    Hold     Source
=================================================== ======== ======== ===========================
MOSI change to the rising edge, and rising edge to  40.00    120.00   specification
the next change
Select fall to the first rising edge, and last      80.00    160.00   specification
rising edge to the select rise
Register clock to output and route to the pad,      4.89     4.89     6.00 assumed (not routed),
spread between two pins (6.00 - 1.11)                                 1.11 cell timing
LVCMOS25 output buffer, spread (1.84 - 1.84)        0.00     0.00     cell timing
Slow slew rate, spread                              2.00     2.00     assumed
Trace mismatch between clock and data or select     0.20     0.20     assumed
Front-end setup / hold of MOSI and select           5.00     5.00     assumed
MOSI margin (40.00 or 120.00 - 12.09)               27.91    107.91
Select margin (80.00 or 160.00 - 12.09)             67.91    147.91
=================================================== ======== ======== ===========================

The rising and falling edges of fe_spi_clock take the same register and pad
path, so its 80 ns high and low times change only by the difference between
its rise and fall times, which we assume the 2 ns slew allowance covers.

Front end to FPGA (fe_spi_miso). The core edge that launches the falling edge
of clock k - 1 starts the round trip, and the input register samples bit
15 - (k - 8) 140 ns later. The front end changes the bit again after the
falling edge of clock k, whose launching core edge comes 20 ns after the
sample.

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
Register clock to output and route to the pad       6.00     1.11     assumed (not routed), cell
                                                                      timing (I/O register)
LVCMOS25 output buffer                              1.84     1.84     cell timing
Slow slew rate                                      2.00     0.00     assumed
Clock trace to the front end                        0.50     0.50     assumed
Front-end data output delay after its falling       20.00    2.00     assumed
clock edge
Data trace to the FPGA                              0.50     0.50     assumed
LVCMOS25 input buffer                               0.94     0.86     cell timing
Route from the pad to the input register            4.00     0.50     assumed (not routed)
MISO at the input register after the launching      35.78    7.31
core edge
Clock skew between output and input registers       0.50     0.50     assumed
Input register setup / hold                         0.38     0.29     cell timing
Setup margin (140.00 - 35.78 - 0.50 - 0.38)         103.34
Hold margin (20.00 + 7.31 - 0.50 - 0.29)                     26.52
=================================================== ======== ======== ===========================

Both directions close with wide margins. The front end's output delay may grow
to 123 ns before the read setup fails, and the spread between two output paths
to 35 ns before MOSI setup does, so the assumed figures matter far less than
they do for the USB FIFO.

Static pins
-----------

fe_power_down, pulser_enable and status_led follow register levels, and
reset_n is asynchronous and passes a two-flop synchronizer. None of them needs
a timing budget.

Open figures
------------

The interfaces can be signed off only once these assumed figures are
confirmed:

* the front end's data valid window around its bit-clock edges, and the
  FPGA's DDRX2 centered setup and hold at speed grade 7;
* the bridge's output valid range and input setup and hold, and the primary
  clock insertion from usb_clock to the I/O registers, of which the read hold
  and write setup fail with the figures assumed here;
* the oscillator jitter, the PLL input jitter tolerance and phase detector
  range;
* the pulser's input and the ref to oscillator phase in the fabric;
* the front end's SPI setup, hold and output delay, and the routed delays of
  the SPI pins;
* every board trace and skew figure.
