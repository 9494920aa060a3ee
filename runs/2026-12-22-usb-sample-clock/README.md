# usb sample clock and bridge clock check, whole design on four seeds

The usb inputs were sampled on the falling edge of usb_io_clock, so the
input setup margin depended on the PLL's duty cycle and missed at the assumed
45 % (-0.33 ns), and a stopped bridge clock left the usb domain clocked by the
PLL with the bridge's outputs frozen. This run places and routes the design
that fixes both (timing budget, USB synchronous FIFO; specification, Clocks
and Bridge clock stop):

- A second output of the usb PLL, CLKOS, 7.5 VCO cycles (10.42 ns) after
  CLKOP, drives usb_sample_clock through its own DCCA. usb_rxf_n and usb_txe_n
  are sampled on its rising edge in their I/O cells, and usb_data in fabric
  registers fixed beside their pads, because a usb_data I/O cell has one clock
  and its output register needs usb_io_clock.
- A register clocked by the usb_clock pad through the fabric toggles at every
  bridge edge, and a register beside the pad samples the toggle on
  usb_sample_clock. The host link uses a host byte, or counts a written byte
  as taken, only after the check of its own edge has passed. A failed check
  holds usb_rd_n and usb_wr_n high, resets the usb domain and resets the usb
  PLL, which must lock again before the link runs.
- The osc clock reaches its registers through the fabric, kept in one
  12 x 12 block beside the osc pad, so that the design has eight global nets.

The build without the trace unit later failed hold by 0.05 ns on one seed
from the skew of that fabric osc clock, and the osc domain now has a global
buffer of its own (run record of the osc global buffer). The figures below
are those of this run.

Commit 670d22c, synthesis folder synth-64657c939277, place and route folder
pnr-d29333078faf. Tools: Yosys 0.69+post (`synth_ecp5 -nowidelut -iopad`),
nextpnr-ecp5 0.11.1 with `--placer static`, ecppack. Command:

    make -C flow full

(seeds 2 to 4 were started alongside seed 1 with
`make -C flow -j3 SEEDS="2 3 4" pnr-seeds crossings` and seed 1's report,
crossings, picture and bitstream made by their own targets, with the same
inputs and folder).

Every clock met its constraint on all four seeds, with no hold violation, the
flow report passed every usb section and the crossing check passed on all
four. The bitstream of seed 1 packed (1,361,917 bytes).

## Clocks

Fmax in MHz after routing, against the constraint.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clock | 50.00 | 73.27 | 71.20 | 74.93 | 73.02 |
| ref_clock | 31.25 | 78.19 | 77.87 | 74.29 | 86.48 |
| osc (through the fabric) | 31.25 | 222.17 | 221.14 | 258.80 | 253.16 |
| usb_io_clock | 60.00 | 83.63 | 94.12 | 103.72 | 96.84 |
| capture_clock[0] | 93.75 | 125.06 | 129.13 | 120.55 | 131.25 |
| capture_clock[1] | 93.75 | 118.64 | 130.84 | 124.19 | 128.50 |
| capture_clock[2] | 93.75 | 123.32 | 131.37 | 125.16 | 124.12 |
| capture_clock[3] | 93.75 | 119.67 | 135.96 | 120.89 | 118.89 |
| worst setup slack (ns) | | 2.24 | 2.92 | 2.37 | 2.25 |
| hold violations | | 0 | 0 | 0 | 0 |
| least crossing margin (ns) | | 2.07 | 2.37 | 2.49 | 2.09 |
| router1 (s) | | 2,753 | 858 | 1,745 | 719 |

Seed 1 was routed while the CI set, the netlist smoke test and the full-size
set ran on the same machine, so its router time is not comparable with the
others. usb_io_clock's placement estimate on seed 1 was 63.13 MHz, the lowest
of the four (79.08 to 97.87 MHz on the others); it routed at 83.63 MHz. The
usb_sample_clock and bridge-pad clocks have no full-cycle path in their own
domain.

Utilization, every seed: 31,092 LUT4, 29,080 FF, 188 of 208 DP16KD, 82
MULT18X18D, 2 EHXPLLL, 8 DCCA.

## usb figures of the routed design

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Budget |
|---|---|---|---|---|---|
| usb_data pad to fabric sample, routed (ns) | 0.86 to 0.88 | 0.86 to 1.12 | 0.86 to 0.88 | 0.86 to 0.95 | -3.78 to 1.82 |
| toggle clock route from the pad buffer (ns) | 0.95 | 0.77 | 0.95 | 0.95 | - |
| toggle arrival at its sample, latest (ns) | 2.00 | 1.87 | 2.00 | 2.00 | up to 9.47 |
| toggle sample setup / hold margin (ns) | 7.47 / 5.20 | 7.60 / 5.07 | 7.47 / 5.20 | 7.47 / 5.20 | positive |
| usb_sample to usb, worst path of the pair (ns) | 3.78 | 3.48 | 3.36 | 3.76 | 5.85 |
| usb to osc stop level (ns) | 1.05 | 0.89 | 1.05 | 0.90 | 32.00 |
| dedicated reference routes, both PLLs (ns) | 0.25 | 0.25 | 0.25 | 0.25 | 1.50 |

With the worst seed's figures the USB FIFO budget closes with at least 1.20 ns
on every path (usb_data setup with the 1.12 ns route of seed 2); the other
least margins are 1.27 ns (output setup) and 1.94 ns (usb_rxf_n and usb_txe_n
setup). All four seeds gave the same global networks:

    ref_clock 0, capture_clock[3] 1, capture_clock[2] 2, capture_clock[1] 3,
    capture_clock[0] 4, core_clock 5, usb_sample_clock 6, usb_io_clock 7

Excerpts of seed 1's report:

    | usb_rxf_n | X85/Y0/PIOA | in | usb_sample_clock | ok |
    | usb_txe_n | X85/Y0/PIOB | in | usb_sample_clock | ok |
    | usb_wr_n | X96/Y0/PIOB | out | usb_io_clock | ok |
    | usb_data_in_q[2] | X78/Y2/SLICEA.FF0 | CLKOS +10.42 | 0.86 | -3.78 to 1.82 | ok |
    | X72/Y2/SLICEA.FF0 | X71/Y2/SLICEA.FF0 | 0.95 | 2.00 | CLKOS +10.42 | 7.47 | 5.20 | ok |
    PLL usb_pll at X125/Y4/EHXPLL_UR, reference from pad usb_clock (X71/Y0/PIOA)
    through dedicated input (0.25 ns routed), feedback through global buffer
    X67/Y0/TDCC0 from CLKOP.
    Summary: worst setup slack 2.24 ns (subsystem.capture_clock[1]), 0 hold violations,
    31092 LUT4, 188 DP16KD.

and of its crossing check:

    | bridge | usb_sample | bridge clock sample | usb_clock_toggle_sample | 1 | usb_clock_toggle | - | 0 | 2.00 | 9.07 | bridge, sample: bridge clock toggle | ok |
    | usb | osc | synchronizer | subsystem.resets.lock_synchronizer | 1 | subsystem.usb_clock_stopped | - | 0 | 1.05 | 32.00 | usb, osc: bridge clock stop level | ok |
    | usb_sample | usb | phase-locked | (top) | 19 | usb_clock_toggle_last, usb_clock_toggle_sample and 3 more | - | 2 | 3.78 | 5.85 | usb sample, usb: usb input samples | ok |
    | usb_sample | usb | phase-locked | subsystem.link.bridge | 2 | usb_txe_n_TRELLIS_IO_B$IOL | - | 1 | 3.78 | 5.85 | usb sample, usb: usb input samples | ok |
    Crossings: PASS, 1871 destination pins in 209 groups, least margin 2.07 ns (usb_sample to usb, (top)).

`placement-seed1.png` is seed 1's placement.

## Versions that did not close

These versions were placed and routed on the way; their folders are not kept.

| Version | What happened | Change that followed |
|---|---|---|
| A third usb PLL output (CLKOS2) as a check clock, ten global nets | nextpnr 0.11.1 left usb_io_clock off the global network without an error: it gives a net with a CLKFB user only networks 0 to 7, in an order the design does not control | check clock replaced by the toggle on the pad; osc through the fabric; report fails above eight global nets or when usb_io_clock is not on 0 to 7 |
| noglobal on the osc port | no effect on the global promotion | noglobal set on the fabric-side nets of the osc and usb_clock pad buffers in synthesis, with an assertion that they exist |
| usb pad samples and offer LUTs in small regions | the static placer's legaliser stalled on three seeds of four | sample registers fixed to sites beside their pads |
| offer LUTs fixed to sites as well | the placer stopped on an assertion in its architecture code | only flops fixed; the offer logic restructured instead (next row) |
| usb_txe_n through five LUT levels to the pin registers | worst usb_sample to usb path of a pair 5.38 ns against 5.85 ns | host bridge keeps both offer outcomes as nets, so usb_txe_n passes one LUT to each pin register (3.36 to 3.78 ns) |
| osc through the fabric without a block | hold violations on seeds 2 and 4 (-1.35 and -1.99 ns) from the osc fabric clock's skew | osc-domain registers in one 12 x 12 block beside the osc pad (0 hold violations on all four seeds) |

## Tests at this design

| Check | Result |
|---|---|
| CI from a clean clone with an empty HOME (`.ci/run`) | 544,115 passed, 0 failed; top-level CI set 45 passed, 0 failed, among them usb_clock_stop_command, usb_clock_stop_command_high, usb_clock_stop_packet and usb_clock_stop_packet_high |
| Netlist smoke (`make -C tests/netlist smoke`) | 3 passed, 0 failed in Verilator |
| Full-size set (`make -C tests/top full`) | 10 passed, 0 failed in 78 minutes beside place and route; 42.1 MB/s of readout, 171.9 frames/s with and without a trace armed, worst read latency 48.8 us against 52.5 us |
| Crossing check unit cases | 15 passed, among them unequal dividers, a late sample phase, a falling-edge capture and an early toggle sample, which fail as they should |
| usb PLL unit test (phases and reset) | 2 passed; 4 planted faults caught |

## Not checked

- Hardware. The PLL's static phase offset and jitter, the differences between
  the global branches of usb_io_clock, usb_sample_clock and CLKFB, the late
  figure of the reference route and every bridge figure are assumed, because
  nextpnr has no delay figures for the global network.
- nextpnr does not time paths between two outputs of one PLL; the crossing
  check holds its worst path of each pair to the bound from the PLL settings.
- A bridge cycle stretched by more than the inputs' setup margin but less
  than the check's reach is not seen by the check; the bridge clock is
  assumed to have none.
