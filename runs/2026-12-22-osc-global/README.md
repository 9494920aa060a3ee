# osc domain on a global buffer, whole design and build without the trace unit on four seeds

The place and route run of the usb sample clock (at 670d22c) met every clock
on all four seeds, with the osc clock reaching its registers through the
fabric and kept in a 12 x 12 block beside its pad, so that the design had
eight global nets. The build without the trace unit, which the flow routes to
compare timing (`make -C flow variants`), then failed nextpnr's hold check
on seed 4 (place and route folder pnr-baede515148f; log excerpt without its
"Info:" prefixes and sink lines):

    ERROR: Hold/min time violation for clock 'posedge lock_synchronizer.clock':
      clk-skew -0.87 -0.87 Net lock_synchronizer.clock (61,12) -> (60,12)
      clk-to-q  0.38 -0.49 Source subsystem.resets.request_synchronizer.stage1_TRELLIS_FF_Q_4.Q
       routing  0.71  0.22 Net subsystem.resets.request_synchronizer.stage1[4] (61,12) -> (60,12)
          hold -0.27 -0.05 Source subsystem.resets.request_synchronizer.stage2_TRELLIS_FF_Q_1.M

The fabric clock differed by 0.87 ns between two adjacent tiles inside the
block, more than a synchronizer's stage-to-stage path has, so any build could
fail the same way. Seeds 1 to 3 of that build met every clock and passed the
crossing check.

The osc domain now takes a global buffer of its own (`osc_clock_buffer`,
net `osc_domain_clock`), the ninth global net, and the floorplan's osc block
is gone. Only networks 0 to 7 reach a CLKFB. nextpnr 0.11.1 hands out the
networks buffer by buffer, first the six buffers it inserts itself and then
the design's own, which were seen to go in the reverse order of their names,
so the usb sample clock's buffer is now `usb_input_clock_buffer`, whose
name, like `osc_clock_buffer`, sorts before `usb_io_clock_buffer`. The
report fails a global buffer that got no network, as well as a usb PLL
feedback off networks 0 to 7.

Commit 6d75570 (the RTL and flow inputs of b6217c3, with the crossing check's
osc pattern fixed). Synthesis folders synth-fe9bb7c30f0a (design) and
synth-ffcefdd03203 (without the trace unit), place and route folders
pnr-1e5e23ab3247 and pnr-a0187ce4b385. Tools: Yosys 0.69+post
(`synth_ecp5 -nowidelut -iopad`), nextpnr-ecp5 0.11.1 with
`--placer static`, ecppack. Commands, run side by side:

    make -C flow -j4 full
    make -C flow -j4 pnr-seeds crossings VARIANT=notaps
    make -C flow variants

All eight place and route runs met every clock with no hold violation, the
flow report passed every section, and the crossing check passed. The
bitstream of seed 1 packed (1,361,297 bytes). The crossing check first stopped
on the new clock name (its osc pattern had a capturing group); it was fixed
and run again on the same routed designs.

## Clocks

Fmax in MHz after routing, with the trace unit, against the constraint.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clock | 50.00 | 71.56 | 76.92 | 68.99 | 72.22 |
| ref_clock | 31.25 | 74.95 | 75.26 | 79.04 | 84.67 |
| osc (osc_domain_clock) | 31.25 | 254.45 | 229.10 | 262.81 | 260.55 |
| usb_io_clock | 60.00 | 108.78 | 106.28 | 101.66 | 86.42 |
| capture_clock[0] | 93.75 | 119.75 | 129.25 | 130.94 | 112.66 |
| capture_clock[1] | 93.75 | 127.84 | 141.00 | 124.53 | 130.67 |
| capture_clock[2] | 93.75 | 128.32 | 122.22 | 129.80 | 113.95 |
| capture_clock[3] | 93.75 | 122.12 | 132.12 | 120.03 | 129.00 |
| worst setup slack (ns) | | 2.32 | 2.48 | 2.33 | 1.79 |
| hold violations | | 0 | 0 | 0 | 0 |
| least crossing margin (ns) | | 2.13 | 2.33 | 2.58 | 2.37 |
| router1 (s) | | 888 | 967 | 755 | 996 |

Without the trace unit: worst setup slack 2.25, 2.98, 2.31 and 2.39 ns, 0 hold
violations, least crossing margin 2.07, 2.62, 2.33 and 1.57 ns (usb sample to
usb on each, 4.28 ns against 5.85 ns on seed 4), router1 333 to 497 s. The
clock-by-clock comparison is in the flow's variants.md; in short, core, ref
and osc stay within the seed spread, usb has 5.09 to 7.47 ns of slack with the
trace unit and 6.20 to 6.73 ns without, and the capture clocks lose up to
1.31 ns of least slack on some seeds and gain up to 0.62 ns on others. The
worst capture path (seed 4, capture clock 0) is the half-cycle path from the
capture reset synchronizer to the falling-edge marker synchronizer's reset.

Utilization with the trace unit: 31,093 LUT4, 29,080 FF, 188 of 208 DP16KD,
82 MULT18X18D, 2 EHXPLLL, 9 DCCA; without: 27,675 LUT4, 26,033 FF, 176 DP16KD.

## Global networks

The same on all eight runs:

    ref_clock 0, capture_clock[3] 1, capture_clock[2] 2, capture_clock[1] 3,
    capture_clock[0] 4, core_clock 5, usb_io_clock 6, usb_sample_clock 7,
    osc_domain_clock 8

With the line that routes osc_domain_clock removed from seed 1's log, the
report fails:

    - global buffer osc_clock_buffer (osc_domain_clock) was given no global network

## usb figures of the routed design

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Budget |
|---|---|---|---|---|---|
| usb_data pad to fabric sample, routed (ns) | 0.86 to 0.88 | 0.86 to 0.88 | 0.86 to 0.95 | 0.86 to 0.95 | -3.78 to 1.82 |
| toggle clock route from the pad buffer (ns) | 0.95 | 1.03 | 0.95 | 0.95 | - |
| toggle arrival at its sample, latest (ns) | 2.00 | 2.25 | 2.00 | 2.00 | up to 9.47 |
| toggle sample setup / hold margin (ns) | 7.47 / 5.20 | 7.22 / 5.45 | 7.47 / 5.20 | 7.47 / 5.20 | positive |
| usb_sample to usb, worst path of the pair (ns) | 3.72 | 3.52 | 3.27 | 3.48 | 5.85 |
| usb to osc stop level (ns) | 1.06 | 1.06 | 0.88 | 1.06 | 32.00 |
| dedicated reference routes, both PLLs (ns) | 0.25 | 0.25 | 0.25 | 0.25 | 1.50 |

With these figures the USB FIFO budget closes with at least 1.27 ns on every
path (output setup); usb_data setup has 1.37 ns with the 0.95 ns route, and
usb_rxf_n and usb_txe_n setup 1.94 ns.

Excerpts of seed 1's report and crossing check:

    | usb_rxf_n | X85/Y0/PIOA | in | usb_sample_clock | ok |
    | usb_txe_n | X85/Y0/PIOB | in | usb_sample_clock | ok |
    | usb_data_in_q[6] | X83/Y2/SLICEA.FF0 | CLKOS +10.42 | 0.86 | -3.78 to 1.82 | ok |
    | X72/Y2/SLICEA.FF0 | X71/Y2/SLICEA.FF0 | 0.95 | 2.00 | CLKOS +10.42 | 7.47 | 5.20 | ok |
    Info:     routing clock net usb_io_clock using global 6
    Info:     routing clock net osc_domain_clock using global 8
    PLL usb_pll at X125/Y4/EHXPLL_UR, reference from pad usb_clock (X71/Y0/PIOA) through dedicated input (0.25 ns routed), feedback through global buffer X67/Y0/TDCC0 from CLKOP.
    Summary: worst setup slack 2.32 ns (subsystem.capture_clock[0]), 0 hold violations, 31093 LUT4, 188 DP16KD.
    | usb_sample | usb | phase-locked | (top) | 19 | usb_clock_toggle_last, usb_clock_toggle_sample and 3 more | - | 2 | 3.72 | 5.85 | usb sample, usb: usb input samples | ok |
    Crossings: PASS, 1871 destination pins in 209 groups, least margin 2.13 ns (usb_sample to usb, (top)).

`placement-seed1.png` is seed 1's placement with the trace unit.

## Tests at this design

| Check | Result |
|---|---|
| Top-level CI set (`make -C tests/top ci`) at b6217c3 | 45 passed, 0 failed |
| Netlist smoke (`make -C tests/netlist smoke`) at b6217c3 | 3 passed, 0 failed in Verilator |
| Crossing check unit cases | 15 passed |
| Full-size set (`make -C tests/top full`) at f198d63 | 10 passed, 0 failed in 76 minutes; 42.1 MB/s of readout, 171.9 frames/s with and without a trace armed, worst read latency 48.8 us against 52.5 us |
| CI from a clean clone with an empty HOME (`.ci/run`) at f198d63 | 544,115 passed, 0 failed in 9.3 minutes |

## Not checked

- The order in which nextpnr hands out global networks was read from its log
  on these runs, not from a statement of the tool; the report is the guard.
- Hardware, and every assumed figure of the USB FIFO budget, as in the run
  record of the usb sample clock.
