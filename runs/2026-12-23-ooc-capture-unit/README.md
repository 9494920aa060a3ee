# Capture unit timed on its own pads

`make -C flow ooc-frontend_capture` stopped at packing, because frontend_capture
holds DELAYG and IDDRX2F through its library cells and nextpnr packs them only
into the I/O logic of a pad that the LPF has placed. An out-of-context run
inserts no pads. The capture figure in the README therefore came from the
fabric stand-ins of runs/2026-12-21-ooc-capture, whose in-context harness
still connected the old nominal_phase port. This run times the current unit
with its real capture front. Tools: Yosys 0.69+post and nextpnr-ecp5 0.11.1,
static placer, router1.

    make -C flow -j2 capture-unit        # or ooc-frontend_capture, seeds 1 to 4

## Method

`fpga/ooc/capture_unit_top.v` holds one frontend_capture (8 columns, trace
tap on) with the ports of the current RTL. Its bit clock, frame and data pins
are those of front end 0, whose LOCATE and IOBUF lines the flow copies from
`fpga/saraburi.lpf` (bank 6, bit clock on H2), so DELAYG and IDDRX2F sit in the
I/O logic of the real pads, with ECLKSYNCB, the edge clock buffer and CLKDIVF
as in the whole design. The core and ref clocks come in on two spare pins
(H3 and A12) through global buffers instead of the PLL. The unit's inputs
leave harness registers: a shift chain on the core clock and, for the marker
and trigger buses, registers on the ref clock. Every core-side output is
taken by a register and folded to a pin in two registered steps, and the
trigger acknowledge, capture reset and trace tap are taken by registers on
the capture clock. `fpga/ooc/capture_unit.lpf` sets the clocks a third above
their own: bit clock 250 MHz, capture clock 125 MHz (named, so its target does
not rest on nextpnr deriving it through CLKDIVF), core 66.7 MHz and ref
41.7 MHz. nextpnr runs with `--freq 125` and one thread, two runs side by side.

## Results

Every seed meets every clock with 0 hold violations. The unit with its harness
takes 1,385 LUT4, 1,930 FF (about 750 of them in the harness), 16 DP16KD,
9 IOLOGIC (IDDRX2F with DELAYG), one CLKDIVF and one ECLKSYNCB.

| Seed | Capture clock Fmax (target 125 MHz) | Worst capture path | Core clock Fmax (target 66.7 MHz) |
|---|---|---|---|
| 1 | 160.26 MHz | 6.24 ns, start_ahead carry chain to start_ahead, 3.49 ns routing | 166.67 MHz |
| 2 | 162.44 MHz | 6.16 ns, word to words_since_marker enable, 5 levels, 4.66 ns routing | 157.68 MHz |
| 3 | 160.98 MHz | 6.21 ns, marker_position to words_since_marker enable, 5 levels, 4.71 ns routing | 158.73 MHz |
| 4 | 151.10 MHz | 6.62 ns, word_state to word, 5 levels, 4.78 ns routing | 147.32 MHz |

```
Info: constraining clock net 'capture_clock' to 125.00 MHz
Info:     Derived frequency constraint of 250.0 MHz for net capture.edge_clock
Info: Max frequency for clock      '$glbnet$capture_clock': 151.10 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$capture.core_clock': 147.32 MHz (PASS at 66.70 MHz)
| 6.79 | posedge capture.core_clock | posedge capture.core_clock | 0 | capture.columns[6].history_odd.storage.0.0.DOB17 | core_observed_TRELLIS_FF_Q_152.M |
| 6.62 | posedge capture_clock | posedge capture_clock | 5 | capture.word_state_..._TRELLIS_FF_DI.Q | capture.word_TRELLIS_FF_Q_45.DI |
```

The core clock's figure is set on every seed by a history RAM's read data
(DP16KD without its output register) reaching a harness register, 6.00 to
6.79 ns with 0.95 to 1.74 ns of routing. In the subsystem the channel datapath
takes the same data in a register of its own. The falling-edge marker
synchronizer's output reaches the rising-edge chunk register through 0.97 to
1.06 ns of routing (seeds 1 and 2), well inside the 4 ns half cycle, so no
half-cycle path limits the capture clock.

| Run | Interface | Capture clock |
|---|---|---|
| runs/2026-12-21-ooc-capture, fabric stand-ins, seeds 1 to 4 | nominal_phase | 152.3 to 170.8 MHz |
| runs/2026-12-21-ooc-capture, bank 7 pins, seed 1 | nominal_phase | 167.8 MHz |
| this run, front end 0 pins, seeds 1 to 4 | reference_position, reference_shift, trace tap | 151.1 to 162.4 MHz |

Even alone, the static placer puts the capture logic at median column 43 to
48 from its pads at X0, spread over columns 2 to 64 (`placement-seed1.png`,
drawn by flow/plot_placement.py from the seed 1 routed design). Most of the worst
paths' delay is routing (3.49 to 4.78 ns of 6.2 to 6.6 ns).

## Not run or not checked

- Only front end 0's pins were placed. The right bank (front ends 2 and 3)
  and the left bank's second front end were not.
- The core and ref clocks come from pads through global buffers, not from the
  PLL, so their insertion differs from the whole design's.
- nextpnr does not time the pad to IDDRX2F path or the IDDRX2F to fabric
  boundary beyond its own model, and the LVDS budget's assumed figures stand.
- The paths between clocks (core to capture up to 5.65 ns, ref to capture up
  to 3.65 ns, capture to core up to 2.09 ns) are reported but not timed, as in
  the whole design. They start at harness registers here.
- The HeAP placer and the floorplan's RAM regions were not tried on the
  harness, and the trace FIFO's write side, which sits outside the unit, is
  not in the harness.
