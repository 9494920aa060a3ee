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
the rising edge. usb_clock enters on D13 (PCLKT1_0), which reaches the
reference input of the upper-right PLL (EHXPLL_UR) on a dedicated route. That
PLL runs its VCO at 720 MHz, and CLKOP divides by 12. CLKOP passes a global
buffer (DCCA) onto the global network as usb_io_clock, which clocks the usb
domain and every usb I/O register and also returns to CLKFB. The loop
therefore aligns the clock at the end of a global branch with the reference
at the PLL, and the clock at the I/O registers follows the bridge's edge by
the pad buffer and the reference route, not by the clock tree.

The usb outputs are launched on the rising edge of usb_io_clock. The inputs
(usb_data, usb_rxf_n, usb_txe_n) are sampled on its falling edge, which falls
between the bridge's edges where the bridge's outputs for the next edge have
settled. The falling-edge sample of usb_txe_n tells the host link whether the
bridge takes the byte at the pins before it must choose the next one. With
every input on the falling edge, C (below) may lie anywhere in a window of
4.07 ns. With usb_data and usb_rxf_n on the rising edge and only usb_txe_n on
the falling edge, the window would be 1.41 ns, because the rising-edge hold
and the falling-edge setup would both bound the same clock.

A phase offset between the feedback and the usb clock would need a second
global net for the feedback. nextpnr 0.11.1 hands out global networks in
order and gives a net with a user that is not a clock input (CLKFB is one)
only networks 0 to 7. The design already has eight global nets, so a separate
feedback net was left unrouted without an error. The usb clock is therefore
its own feedback, with no phase setting.

Times below are after the bridge's rising edge at its own clock pin.

Clock at the usb I/O registers:

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
Clock trace, bridge to usb_clock pin                0.30     0.30     assumed
LVCMOS33 input buffer, clock pin                    1.06     0.96     cell timing
Dedicated route, pad to PLL reference input         1.50     0.50     assumed
PLL static phase offset and jitter                  0.30     -0.30    assumed
Branch to the I/O registers less branch to CLKFB    0.40     -0.40    assumed
Rising edge at the I/O registers (C)                3.56     1.06
Half period with the duty-cycle error               8.53     8.13     assumed (50 +/- 1.2 %)
Falling edge at the input registers (F)             12.09    9.19
=================================================== ======== ======== ===========================

Bridge to FPGA (usb_data, usb_rxf_n, usb_txe_n), sampled at F for the
bridge's next edge:

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
Bridge output valid after its clock edge            7.15     1.00     assumed
Data trace                                          0.30     0.30     assumed
LVCMOS33 input buffer                               1.06     0.96     cell timing
Data at the input register                          8.51     2.26
Input register setup / hold                         0.38     0.29     cell timing
Setup margin (9.19 - 0.38 - 8.51)                   0.30
Hold margin (16.67 + 2.26 - 12.09 - 0.29)                    6.55
=================================================== ======== ======== ===========================

FPGA to bridge (usb_data, usb_rd_n, usb_wr_n, usb_oe_n), launched at C for
the bridge's next edge:

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
Clock at the output register (C)                    3.56     1.06
Output register clock to output                     1.11     1.11     cell timing
LVCMOS33 output buffer                              2.43     1.90     cell timing
Data trace                                          0.30     0.30     assumed
Data at the bridge                                  7.40     4.37
Bridge input setup / hold                           8.00     0.00     assumed
Setup margin (16.67 - 7.40 - 8.00)                  1.27
Hold margin (4.37 - 0.00)                                    4.37
=================================================== ======== ======== ===========================

The interface closes with at least 0.30 ns on every path. The input setup at
the falling edge and the output setup bound it, and the window for C is
0.76 to 4.83 ns against the 1.06 to 3.56 ns found here. The input setup is the
thinner side, so a reference route or branch difference that measures early
costs margin there first. The PLL's CLKOP phase cannot move C, because CLKOP
is the feedback, so if the measured figures leave the window the remedy is a
second global net for the feedback with a phase offset on the usb clock, which
needs a global net freed elsewhere or a newer nextpnr.

usb_data and usb_rxf_n are retimed to the rising edge in the fabric, half a
cycle after F. usb_txe_n goes to the host link directly, and the byte for the
edge after next is chosen from it within that half cycle. Both paths end in
registers on usb_io_clock, so nextpnr times them as half-cycle paths within
the usb clock's own constraint.

Half-cycle paths at the worst duty cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr times a path from a falling-edge register to a rising-edge one as half
the period, 8.33 ns at 60 MHz, because it assumes a 50 % duty cycle. We did not
find the duty-cycle figure of the sysCLOCK PLL outputs in the data sheet, so a
duty cycle of 45 to 55 % is assumed here, which leaves 7.50 ns for the shorter
phase. The routed figures are those of the whole-design run in the run record
of the usb clocking, where the worst usb path was a full-cycle path of
10.77 ns (92.88 MHz), so every half-cycle path there took at most 5.38 ns.

=================================================== ======== ======== ========================
Path                                                Routed   Allowed  Margin at 45 / 55 %
=================================================== ======== ======== ========================
usb_data and usb_rxf_n, falling-edge register to    5.38     7.50     2.12
the rising-edge retiming register
usb_txe_n to the usb_data, usb_wr_n and offered     5.38     7.50     2.12
registers (the offer)
usb clock check, falling sample to usb_clock_seen   5.38     7.50     2.12
=================================================== ======== ======== ========================

All three hold with 2.12 ns on the figures of that run. The send buffer has
changed since (the offer now also waits for the clock check), so the figures
must be read again from the next whole-design run. The pin budget above uses
a 50 +/- 1.2 % duty cycle. At 45 % the falling edge F comes 0.63 ns earlier,
and the input setup margin becomes -0.33 ns, so the PLL's duty cycle is one of
the figures that decide whether the interface closes.

USB clock check
~~~~~~~~~~~~~~~

usb_clock is sampled as data by two flops on usb_io_clock, one on each edge,
to see within one cycle that the bridge clock has stopped. The PLL holds the
clock at the flops (C) within 2.5 ns of the pad's own edges, so the pad must
reach the flops late enough that its edges fall between the two sampling
edges. A running clock is then low at the rising edge and high at the falling
edge. A stopped clock is a constant level, which can never be sampled near a
transition, so it always fails the check and can never pass it through
metastability. A sampling edge placed too near a pad edge can only fail a
running clock, which costs a usb reset and a resynchronization of the host.

The figures below are after the bridge's rising edge at its clock pin, with r
the route from the pad's input buffer to the sampling flops, and C as above.

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
Clock trace and input buffer to the pad net         1.36     1.26     as above
Rising edge at the sampling flops (C)               3.56     1.06     as above
High time of usb_io_clock, 45 to 55 %               9.17     7.50     assumed
High time of the bridge clock, 45 to 55 %           9.17     7.50     assumed
Flop setup / hold                                   0.38     0.29     cell timing
=================================================== ======== ======== ===========================

=================================================== ====================== ===========================
Condition                                           Margin                 Bound on r
=================================================== ====================== ===========================
Pad rises after C and its hold (low at C)           1.26 + r - 3.56 - 0.29 r >= 2.59
Pad fell before C and its setup                     1.06 - 0.38 -          r <= 6.82
                                                    (1.36 + r - 16.67
                                                    + 9.17)
Pad rises before the falling edge and its setup     1.06 + 7.50 - 0.38 -   r <= 6.82
                                                    (1.36 + r)
Pad falls after the falling edge and its hold       1.26 + r + 7.50 -      r >= 4.26
                                                    (3.56 + 9.17 + 0.29)
=================================================== ====================== ===========================

The check therefore needs r between 4.26 and 6.82 ns, a margin of 1.28 ns
each way at r = 5.54 ns. A direct route from the pad to a flop nearby is
shorter than that, so the route must carry a delay of its own. nextpnr does
not time the pad input, and the routed r has not been taken yet, because the
whole-design run comes after this change. The simulation delays the pad by
4.2 ns against a PLL clock that has no insertion delay, which puts both
sampling edges a quarter cycle from the pad's edges. The result register
(usb_clock_seen) gives the falling-edge sample half a cycle and the rising-edge
sample a whole cycle to settle.

The output enable path (usb_data released by its tristate register, 0.90 ns
clock to output and 2.16 to 2.78 ns buffer in the cell timing) is shorter than
the data path, and the bus protocol leaves a full cycle between the FPGA's
release and the bridge driving the bus.

The budget rests on these figures of the routed design, which nextpnr shows in
its routing but does not time (its delay model has no figures for the global
network or the PLL reference route):

* usb_clock reaches the PLL on the dedicated route from the pad (JPADDIA of
  the D13 PIO to JREFCLK0_6 of EHXPLL_UR) with no fabric in it.
* usb_io_clock leaves its DCC in the top row and passes the centre mux, a
  spine and a horizontal branch to the usb I/O cells in row 0, and another
  branch of the same net to CLKFB beside the PLL in row 4. The budget assumes
  that the two branches differ by less than 0.4 ns. The flow report fails if
  CLKFB is not routed.
* The half-cycle paths from the falling-edge input registers meet the
  usb_io_clock constraint (the place and route report).

Board oscillator and PLL
------------------------

The 31.25 MHz oscillator enters on A12, a primary clock pin that also reaches
the reference multiplexer of the upper-left PLL. Because the osc domain clocks
fabric as well, the PLL takes its reference from the pin's global buffer. Its
feedback (CLKOP) returns to CLKFB on a short fabric route beside the PLL, not
through the global network, because nextpnr keeps CLKFB off the global buffer
it inserts. The ref edges therefore leave the PLL aligned with the oscillator
at the PLL's reference input and reach the fabric one global insertion later.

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
be constant and well below one sample (32 ns). The trigger leaves from an
output register in the I/O cell of its pin, clocked by ref_clock and loaded
with the next state of the pulse register in the subsystem. No fabric route
lies between the register and the pad, so the delay after the ref edge at the
I/O cell comes from the cell timing alone and is the same in every build.

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
Oscillator pin to the PLL reference (pad buffer      4.56     2.96     cell timing, assumed
and global insertion, 2.0 to 3.5 ns)                                  insertion
Feedback route beside the PLL                       -0.50    -1.00    assumed
Global insertion of ref_clock to the I/O cell       3.50     2.00     assumed
ref edge at the I/O register after the oscillator   7.56     3.96
pin
Output register clock to output                     1.11     1.11     cell timing
LVCMOS33 output buffer, 8 mA fast slew              2.43     1.90     cell timing
Trace to the pulser                                 0.50     0.50     assumed
Trigger at the pulser after instant T               11.60    7.47
Margin to one sample (32.00 - 11.60)                20.40
=================================================== ======== ======== ===========================

The trigger reaches its pin 3.01 to 3.54 ns after the ref edge at its I/O
cell. The spread of 4.1 ns at the pulser is almost all the assumed clock
network figures. The pin fixes the I/O cell and its branch of the global
network, so none of them depends on placement and the delay is the same in
every build. The pulser is assumed to accept an asynchronous edge.
pulser_enable leaves from an I/O register on ref_clock as well, behind a
two-flop synchronizer from its core register.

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

fe_power_down and status_led follow register levels, and reset_n is
asynchronous and passes a two-flop synchronizer. None of them needs a timing
budget.

Open figures
------------

The interfaces can be signed off only once these assumed figures are
confirmed:

* the front end's data valid window around its bit-clock edges, and the
  FPGA's DDRX2 centered setup and hold at speed grade 7;
* the bridge's output valid range and input setup and hold;
* the usb PLL's reference route, static phase offset, jitter and duty cycle,
  and the difference between the global branches to the usb I/O cells and to
  its CLKFB;
* the routed delay from the usb_clock pad to the clock check flops, which
  must lie between 4.26 and 6.82 ns;
* the oscillator jitter, the PLL input jitter tolerance and phase detector
  range;
* the pulser's input, the global insertions of the osc and ref clocks and the
  upper-left PLL's feedback route;
* the front end's SPI setup, hold and output delay, and the routed delays of
  the SPI pins;
* every board trace and skew figure.
