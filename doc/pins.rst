Saraburi-rca pin and bank plan
==============================

The FPGA has 81 port bits on the LFE5U-85F in the CABGA554 package: 40 LVDS
input pairs from the four front ends, 20 single-ended front-end control pins,
15 pins of the USB FIFO, the board oscillator, the board reset, two pulser
lines and two status LEDs. The LVDS pairs of the two front ends of a side share
one bank (6 on the left, 3 on the right), their control pins sit in the other
bank of the same side, and the 3.3 V pins use the top and bottom banks. The pin
constraints are in ``fpga/saraburi.lpf``, and ``flow/check_pins.py`` checks them
and the tables below against the Trellis database.

Banks
-----

====== ====== ====== ============================================= ==============
Bank   Side   VCCIO  Contents                                      Pins used
====== ====== ====== ============================================= ==============
0      top    3.3 V  board oscillator                              1 of 32
1      top    3.3 V  USB FIFO                                      15 of 40
2      right  2.5 V  control of front ends 2 and 3                 10 of 32
3      right  2.5 V  LVDS of front ends 2 and 3                    40 of 48
4      bottom 3.3 V  board reset, pulser, status LEDs              5 of 14
6      left   2.5 V  LVDS of front ends 0 and 1                    40 of 48
7      left   2.5 V  control of front ends 0 and 1                 10 of 32
====== ====== ====== ============================================= ==============

Bank 8 holds the configuration pins and is not used.

Clock inputs
------------

Every clock enters on a pin with a dedicated clock path.

================== ======== ========== =====================================================
Clock              Pin      Function   Path
================== ======== ========== =====================================================
osc_clock          A12      PCLKT0_0   reference mux of the PLL at EHXPLL_UL, primary clock
usb_clock          D13      PCLKT1_0   reference mux of the PLL at EHXPLL_UR
fe_bit_clock_p[0]  H2       PCLKT6_0   left ECLKSYNCB, bank 6 edge clock, left CLKDIVF
fe_bit_clock_p[1]  H3       PCLKT6_1   left ECLKSYNCB, bank 6 edge clock, left CLKDIVF
fe_bit_clock_p[2]  H25      PCLKT3_0   right ECLKSYNCB, bank 3 edge clock, right CLKDIVF
fe_bit_clock_p[3]  H24      PCLKT3_1   right ECLKSYNCB, bank 3 edge clock, right CLKDIVF
================== ======== ========== =====================================================

A12 is both a primary clock pin and one of the bank 0 pads that the reference
mux of the upper-left PLL takes directly (with A2, ULC_GPLL1T_IN, and E11,
PCLKT0_1). The top level places the PLL there. Because the osc domain also
clocks fabric, nextpnr promotes the pad to a global clock and feeds the PLL
from that global buffer. The feedback returns to CLKFB on a short fabric route
beside the PLL, because nextpnr keeps CLKFB off a global buffer it inserts, so
the ref edges in the fabric follow the osc edges by about one global insertion.

D13 reaches the reference mux of the upper-right PLL on a dedicated route
(JREFCLK0_6), which nextpnr uses because the pad feeds nothing else. That PLL
makes the usb clock. Its CLKOP passes a global buffer instantiated in the top
level, and the global net drives both the usb domain and CLKFB (FPGA timing
budget, USB synchronous FIFO). The usb pad clocks no fabric directly.

A side's two CLKDIVF take edge clock 0 and edge clock 1 of that side, and each
edge clock reaches the IOLOGIC of one bank. Both front ends of a side are
therefore placed in one bank, which gives them that bank's two edge clocks and
so both dividers of the side. Which front end gets index 0 is the placer's
choice and does not matter.

Why the LVDS pairs share a bank
-------------------------------

The first plan put each front end in its own bank (7, 6, 2 and 3) with its
control pins beside it. The silicon supports that, since a bank with one front
end could use its edge clock 1. nextpnr 0.11.1 cannot place it, because its
packer gives a bank's first edge clock user edge clock 0 and ignores a placement
asked for the ECLKSYNCB. With one front end per bank both banks of a side ask
for CLKDIVF 0, and packing stops with ``failed to route bank 2 ECLK0 to
X126/Y46/CLKDIV0.CLKI``. Sharing one bank is the only arrangement the tool
places without changes to it.

Banks 6 and 3 have 48 pins each, which holds the 40 LVDS pins of two front
ends but not their ten control pins as well. The control pins therefore go to
banks 7 and 2, on the same side and at the same 2.5 V. This keeps switching
outputs out of the LVDS banks, at the cost of using banks 7 and 2 for 10 pins
each.

Front-end pins
--------------

Only the P pin of a pair is constrained. The N pin is its complement (B for an
A pin, D for a C pin) and is listed after the slash. Every P pin is an A or C
pin of a left or right bank.

============ ========= ========= ========= =========
Lane         FE 0      FE 1      FE 2      FE 3
============ ========= ========= ========= =========
bit clock    H2/H1     H3/J3     H25/H26   H24/J24
frame        R6/T4     V1/U2     R21/T23   V26/U25
data 0       K2/J1     V4/U5     K25/J26   V23/U22
data 1       K3/L3     U6/U4     K24/L24   U21/U23
data 2       L2/M1     W4/V6     L25/M26   W23/V21
data 3       K1/L1     W5/W6     K26/L26   W22/W21
data 4       N3/M3     T3/U3     N24/M24   T24/U24
data 5       P4/P5     R3/P3     P23/P22   R24/P24
data 6       P6/N4     P2/P1     P21/N23   P25/P26
data 7       R4/T5     T2/R1     R23/T22   T25/R26
============ ========= ========= ========= =========

Data lane c of front end f is ``fe_data_p[f*8+c]``. The LVDS inputs use the
on-chip 100 ohm termination (``DIFFRESISTOR=100``), which assumes that the board
has no termination of its own. Pairs 56A/56B of both LVDS banks are left free
because their B pin is the bank's VREF pin.

================= ====== ====== ====== ======
Control           FE 0   FE 1   FE 2   FE 3
================= ====== ====== ====== ======
fe_spi_clock      D4     C3     D23    C24
fe_spi_select_n   D3     D2     D24    D25
fe_spi_mosi       B1     E1     B26    E26
fe_spi_miso       B3     E3     B24    E24
fe_power_down     C4     D1     C23    D26
================= ====== ====== ====== ======

The control pins are LVCMOS25 with slow slew, and fe_spi_miso has a pull-up.

USB FIFO and board pins
-----------------------

================= ====== ===== ============ ======================================
Signal            Pin    Bank  Standard     I/O register
================= ====== ===== ============ ======================================
usb_clock         D13    1     LVCMOS33     -
usb_data[0]       B13    1     LVCMOS33     output, tristate (input in fabric)
usb_data[1]       B14    1     LVCMOS33     output, tristate (input in fabric)
usb_data[2]       A14    1     LVCMOS33     output, tristate (input in fabric)
usb_data[3]       A15    1     LVCMOS33     output, tristate (input in fabric)
usb_data[4]       D16    1     LVCMOS33     output, tristate (input in fabric)
usb_data[5]       E16    1     LVCMOS33     output, tristate (input in fabric)
usb_data[6]       B16    1     LVCMOS33     output, tristate (input in fabric)
usb_data[7]       C16    1     LVCMOS33     output, tristate (input in fabric)
usb_rxf_n         A16    1     LVCMOS33     input, usb_sample_clock
usb_txe_n         A17    1     LVCMOS33     input, usb_sample_clock
usb_rd_n          B17    1     LVCMOS33     output
usb_wr_n          C17    1     LVCMOS33     output
usb_oe_n          D17    1     LVCMOS33     output
usb_siwu_n        E17    1     LVCMOS33     output
osc_clock         A12    0     LVCMOS33     -
reset_n           AA22   4     LVCMOS33     -
pulser_trigger    AB24   4     LVCMOS33     output, ref_clock
pulser_enable     AA24   4     LVCMOS33     output, ref_clock
status_led[0]     AB25   4     LVCMOS33     -
status_led[1]     AA25   4     LVCMOS33     -
================= ====== ===== ============ ======================================

Every usb output passes through exactly one register on usb_io_clock, placed
in its I/O cell. The inputs usb_rxf_n and usb_txe_n are sampled in their I/O
cells on the rising edge of usb_sample_clock, the usb PLL's second output
10.42 ns after usb_io_clock. A usb_data I/O cell has one clock, which its
output register needs, so the data inputs are sampled on usb_sample_clock by
fabric registers fixed beside their pads, and the flow report checks their
routed delay from the pad (timing budget, USB synchronous FIFO). The data and
the usb_rxf_n sample are then retimed to usb_io_clock, so the subsystem sees
them one cycle late, while the usb_txe_n sample reaches it before the edge it
applies to. The outputs reach the pins one cycle after the subsystem drives
them. Both pulser pins have an output register on ref_clock in their I/O
cells. The data and strobe outputs use 8 mA and fast slew,
and the usb inputs and reset_n have pull-ups. usb_siwu_n carries the flush
strobe and, like the other usb outputs, leaves from the output register in its
I/O cell.

Checks
------

``flow/check_pins.py`` reads the LPF, the port list of ``fpga/fpga_top.v``, the
Trellis database (``iodb.json`` of the LFE5U-85F) and the tables of this note,
and fails on:

* a port bit with no LOCATE or no IO_TYPE, or a constraint on a name that is not
  a port;
* a pin in another bank or with another standard than this plan;
* an LVDS pin that is not the A or C pin of a pair in banks 2, 3, 6 or 7;
* a bit clock that is not on a PCLKT pin, a usb_clock that is not on PCLKT1_0
  (the pad found to feed the upper-right PLL directly), or an oscillator pin
  that does not feed the upper-left PLL;
* two ports on one pad, counting the N pin of every pair;
* a bank with both 2.5 V and 3.3 V standards;
* a clock without a FREQUENCY constraint;
* a pin of the tables above that differs from the LPF.

The edge clock and divider of each front end, and the I/O registers of the usb
and pulser pins, can only be seen in the placed design. The flow report lists
both and fails if a register is missing, has another clock or uses the falling
edge, or a divider is fed from the wrong edge clock.
