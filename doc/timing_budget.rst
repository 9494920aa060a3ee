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
  The USB FIFO's routed figures are those of a release run (below).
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
PLL runs its VCO at 720 MHz (1.389 ns) and divides it by 12 for two outputs,
each on its own global buffer:

* CLKOP is usb_io_clock. It clocks the usb domain and the output registers,
  and its global net returns to CLKFB, so the loop aligns its edge at the end
  of a global branch with the reference at the PLL and takes the clock tree
  out of the budget.
* CLKOS is usb_sample_clock, 7.5 VCO cycles (10.42 ns) after CLKOP. Its rising
  edge samples usb_rxf_n and usb_txe_n in their I/O cells and usb_data in
  fabric registers beside the pads, because a usb_data pad's I/O cell has a
  single clock, which its output and release registers take.

The phase comes from the PLL's CPHASE and FPHASE settings, in whole and eighth
VCO cycles after CLKOP, so it holds to the VCO's own accuracy. No pin register
uses a falling edge, so the PLL's duty cycle enters no path. The sample point
sits late in the bridge's cycle, where its outputs have settled, and the host
link still has 6.25 ns after it to choose the byte for the edge after next
from usb_txe_n.

nextpnr 0.11.1 gives a global net with a user that is not a clock input (CLKFB
is one) only networks 0 to 7, and skips such a net without an error once those
are taken. It hands out networks buffer by buffer: first the six buffers it
inserts itself (ref, core and the four capture clocks), then the design's own
buffers, which were seen to go in the reverse order of their names. The usb
buffer's name (usb_io_clock_buffer) sorts after those of the sample clock and
the osc clock, so it takes network 6, and the design's nine global
nets fit. The flow report fails unless usb_io_clock is on one of networks 0
to 7 and reaches CLKFB, unless every global buffer has a network, and unless
usb_clock takes the dedicated route to the PLL.

The release target (``make full``) works out this budget from its own place
and route. The flow report of each of seeds 1 to 4 lists the routed figures of
every usb pin, and the release table's row for the USB FIFO timing budget gives
that run's least margins and routed figures. The row takes the assumed and
cell-timing figures from the tables of this section, and it fails on a
negative margin or on a figure that is missing from a seed. The routed figures
and margins in the tables are those of the release 1.3 run on seeds 1 to 4
(runs/2026-12-25-release-1.3). The check works with unrounded figures, so its margins can lie 0.01 ns
below the ones shown here.

Times below are after the bridge's rising edge at its own clock pin.

Clocks at the usb registers:

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
Clock trace, bridge to usb_clock pin                0.30     0.30     assumed
LVCMOS33 input buffer, clock pin                    1.06     0.96     cell timing
Dedicated route, pad to PLL reference input         1.50     0.25     assumed, routed
PLL static phase offset and jitter                  0.30     -0.30    assumed
Branch to the registers less branch to CLKFB        0.40     -0.40    assumed
usb_io_clock rising edge (C)                        3.56     0.81
CLKOS phase, 7.5 VCO cycles                         10.42    10.42    PLL settings
Branch of usb_sample_clock less usb_io_clock        0.40     -0.40    assumed
usb_sample_clock rising edge (S)                    14.38    10.83
=================================================== ======== ======== ===========================

nextpnr gives the dedicated route from the pad to the PLL as 0.25 ns, which
is taken as its early figure; the late figure is assumed.

Bridge to FPGA, usb_rxf_n and usb_txe_n in their I/O cells at S, for the
bridge's next edge:

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
Bridge output valid after its clock edge            7.15     1.00     assumed
Data trace                                          0.30     0.30     assumed
LVCMOS33 input buffer                               1.06     0.96     cell timing
Data at the pad buffer output                       8.51     2.26
Route from the pad buffer to the input register     0.05     0.05     routed, seeds 1 to 4
Data at the input register                          8.56     2.31
Input register setup / hold                         0.38     0.29     cell timing
Setup margin (10.83 - 0.38 - 8.56)                  1.89
Hold margin (16.67 + 2.31 - 14.38 - 0.29)                    4.31
=================================================== ======== ======== ===========================

Bridge to FPGA, usb_data in fabric registers at S. The route from the pad
buffer is routed, and the flow report fails a register that is not at least
0.5 ns inside the window that keeps both margins positive (-3.78 to 1.82 ns
for this phase):

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
Data at the pad buffer output (as above)            8.51     2.26
Route from the pad buffer to the register           1.12     0.68     routed, seeds 1 to 4
Data at the register                                9.63     2.94
Register setup / hold                               0.00     0.27     cell timing
Setup margin (10.83 - 0.00 - 9.63)                  1.20
Hold margin (16.67 + 2.94 - 14.38 - 0.27)                    4.96
=================================================== ======== ======== ===========================

FPGA to bridge (usb_data, usb_rd_n, usb_wr_n, usb_oe_n), launched at C for
the bridge's next edge:

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
Clock at the output register (C)                    3.56     0.81
Output register clock to output                     1.11     1.11     cell timing
Route from the output register to the pad buffer    0.10     0.10     routed, seeds 1 to 4
LVCMOS33 output buffer                              2.43     1.90     cell timing
Data trace                                          0.30     0.30     assumed
Data at the bridge                                  7.50     4.22
Bridge input setup / hold                           8.00     0.00     assumed
Setup margin (16.67 - 7.50 - 8.00)                  1.17
Hold margin (4.22 - 0.00)                                    4.22
=================================================== ======== ======== ===========================

The output enable path (usb_data released by its tristate register, 0.90 ns
clock to output, a routed 0.05 ns to the pad buffer and 2.16 to 2.78 ns buffer
in the cell timing) ends up to 0.09 ns later than the data path, but it has no
setup to meet, because the bus protocol leaves a full cycle between the FPGA's
release and the bridge driving the bus.

usb_siwu_n leaves from the output register in its I/O cell on usb_io_clock,
with the same cell path and trace as usb_wr_n, so it reaches the bridge at the
same times. We found no published setup and hold for it and take those of
usb_wr_n:

=================================================== ======== ======== ===========================
Item                                                Late     Early    Source
=================================================== ======== ======== ===========================
usb_siwu_n at the bridge, as usb_wr_n above         7.50     4.22
Bridge SIWU setup / hold                            8.00     0.00     assumed
Setup margin (16.67 - 7.50 - 8.00)                  1.17
Hold margin (4.22 - 0.00)                                    4.22
=================================================== ======== ======== ===========================

Bridge flush
~~~~~~~~~~~~

The bridge holds a partial USB packet until its latency timer expires unless
usb_siwu_n is strobed (specification, Bridge flush). We found no published
rule for the strobe beyond its function, so the FPGA keeps to these, all
assumed:

* the bridge samples usb_siwu_n at its rising edge like usb_wr_n, and a strobe
  low at one edge is taken;
* the last byte of a flush is written at least one edge before the strobe (the
  FPGA leaves four);
* two strobes are at least 1 us apart (the FPGA's 60 usb cycles);
* a strobe with nothing in the buffer sends an empty packet, which the host's
  driver passes on as no data.

The flush time runs from the strobe at the bridge to the last byte before it
at the host, with the host reading:

=================================================== ============ ===========================
Item                                                Figure       Source
=================================================== ============ ===========================
Latency timer, partial packet with no strobe        1 ms or more assumed
A full 1 KB transmit buffer sent at 42 MB/s         24.4 us      bridge rate (specification)
Wait for the next USB IN request of the driver      25 us        assumed (a read is pending)
Flush time                                          50 us        24.4 + 25, rounded up
Last byte taken to the strobe at the pin            1.08 us      65 usb cycles, host link RTL
=================================================== ============ ===========================

The start procedure's quiets and its wait for LINK_READY are derived against
these 51.1 us in the specification, section Bridge flush, with 48.9 us left
against the host's quiet.

Paths from the samples to the usb clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

usb_data and usb_rxf_n are retimed to usb_io_clock, and usb_txe_n chooses the
byte and usb_wr_n for the edge after next in the last LUT before each output
register. Both run from S to the next C, 6.25 ns, less 0.40 ns for the two
branch difference, which leaves 5.85 ns for clock to output, routing, logic
and setup. nextpnr does not relate two outputs of one PLL, so it reports these
paths without timing them, and the crossing check holds nextpnr's worst path of
the pair (setup included) to the 5.85 ns derived from the PLL settings. Each
usb_data and usb_wr_n output register is one LUT from usb_txe_n, because the
host link keeps both outcomes as nets of their own. On seeds 1 to 4 the worst
path is 3.07 to 3.55 ns against 5.85 ns (release 1.3 run).

Bridge clock check
~~~~~~~~~~~~~~~~~~

A register clocked by the usb_clock pad through the fabric toggles at every
bridge edge, and a register fixed beside the pad samples the toggle at S
(specification, Bridge clock stop). Its routed arrival at the
sample register includes the route of its own clock from the pad buffer, so
the sample holds if the pad buffer (1.36 ns late) and that arrival come before
the earliest S, and the next edge's toggle (16.67 + 1.26 ns, plus the
shortest arrival) after the latest S and the hold time:

=================================================== ============ ======== ============================
Item                                                Figure       Margin   Source
=================================================== ============ ======== ============================
Clock route from the pad buffer to the toggle       0.62 to 0.95          routed, seeds 1 to 4
Toggle arrival at the sample register               1.70 to 2.00          routed, clock route included
Setup (10.83 - 1.36 - arrival)                                   7.47
Hold (16.67 + 1.26 + arrival - 14.38 - 0.27)                     4.98
=================================================== ============ ======== ============================

The check holds for any arrival up to 9.47 ns, so it does not depend on the
duty cycle of the bridge or the PLL.

The interface closes on every path with at least 1.17 ns on the assumed
figures (output setup, with the route from each I/O register to its pad), with
the routed figures of seeds 1 to 4 of the release 1.3 run. The
budget rests on these figures of the routed design, which nextpnr
shows in its routing but does not time (its delay model has no figures for the
global network):

* usb_clock reaches the PLL on the dedicated route from the pad (JPADDIA of
  the D13 PIO to JREFCLK of EHXPLL_UR) with no fabric in it.
* usb_io_clock and usb_sample_clock each leave their DCC in the top row and
  pass the centre mux, a spine and a horizontal branch to the usb pins in row
  0, and usb_io_clock has another branch to CLKFB beside the PLL in row 4. The
  budget assumes that the two branches at the usb pins, and the one to CLKFB,
  differ by less than 0.4 ns.

Board oscillator and PLL
------------------------

The 31.25 MHz oscillator enters on A12, a primary clock pin with a dedicated
route to the reference multiplexer of the upper-left PLL. The osc domain takes
the pin through a global buffer of its own (specification, Clocks), so the
PLL's reference takes the dedicated route, which the flow report checks. Its feedback (CLKOP) returns to CLKFB on a short fabric route
beside the PLL, not through the global network, because nextpnr keeps CLKFB off
the global buffer it inserts. The ref edges therefore leave the PLL aligned
with the oscillator at the PLL's reference input and reach the fabric one
global insertion later.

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
Oscillator pin to the PLL reference (pad buffer      2.56     1.46     cell timing, assumed
and dedicated route, 0.5 to 1.5 ns)                                   route
Feedback route beside the PLL                       -0.50    -1.00    assumed
Global insertion of ref_clock to the I/O cell       3.50     2.00     assumed
ref edge at the I/O register after the oscillator   5.56     2.46
pin
Output register clock to output                     1.11     1.11     cell timing
LVCMOS33 output buffer, 8 mA fast slew              2.43     1.90     cell timing
Trace to the pulser                                 0.50     0.50     assumed
Trigger at the pulser after instant T               9.60     5.97
Margin to one sample (32.00 - 9.60)                 22.40
=================================================== ======== ======== ===========================

The trigger reaches its pin 3.01 to 3.54 ns after the ref edge at its I/O
cell. The spread of 3.6 ns at the pulser is almost all the assumed clock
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
* the bridge's output valid range and input setup and hold, and that its
  clock has no stretched cycle or phase step beyond the least input setup
  margin short of a stop, which the bridge clock check would not see;
* the bridge's setup, hold and rules for usb_siwu_n, its latency timer and
  its flush time;
* the usb PLL's reference route, static phase offset and jitter, and the
  differences between the global branches of its two outputs at the usb pins
  and to its CLKFB;
* the oscillator jitter, the PLL input jitter tolerance and phase detector
  range;
* the pulser's input, the global insertion of the ref clock, the oscillator's
  dedicated route to the upper-left PLL and that PLL's feedback route;
* the front end's SPI setup, hold and output delay, and the routed delays of
  the SPI pins;
* every board trace and skew figure.
