# Trace taps against no taps, with each clock's true least slack

We placed and routed nothing for this record. The design at bf7caec (the RTL is unchanged up to
a3fbc3d) was placed and routed on seeds 1 to 4 with the trace unit (pnr-4cc5b862de2d) and without it
(VARIANT=notaps, pnr-78a6339cbddb) by the flow of that commit. Seed 1 with the trace unit was routed
twice at once by two make runs, and the second result (routed.json and report.json of 21:55) is the
one used here.

## Method

Those runs wrote no SDF, so each routed.json was read back by nextpnr-ecp5 with `--no-pack
--no-place --no-route --sdf`. A design read back loses the carry chain offsets from which nextpnr
picks a carry cell's half of the slice, so the SDF gives every K1 carry cell the first half's
FCI to F and FCI to FCO delays (0.385 and 0.063 ns instead of 0.349 and 0). flow/trace_paths.py
takes `--reloaded` to put the second half's delays back. The timing engine in flow/routed_timing.py
then builds the arrival at every pin from the SDF and the routed netlist, with the launching and
capturing clocks' routed delays as nextpnr adds them. Its arrivals equal nextpnr's own at every
endpoint that report.json lists (59,939 with the trace unit, 53,349 without, largest difference
below 0.0005 ns), and the run stops if they do not.

Each clock's worst path is its least slack over whole-cycle paths (one period) and half-cycle paths
(half a period). The worst trace path is the least slack over paths that end in, or start from, a
register of the trace unit or a tap register. The trace unit is the beamformer's trace generate
block (subsystem.trace: trace FIFOs, trace_capture, stream arbiter), 1,617 registers, of which 107
are named after a monitor net and found by their trace_capture.v source lines. Tap registers are
those of the trace generate blocks in the other units, 2,288 registers, of which 41 (the delay
generator's tap_inside, named after channels.column[*].valid_1) are found by their source lines.
The build without the trace unit has none of either.

## Result

Least slack in ns on seeds 1 / 2 / 3 / 4, and the range of the worst trace path's slack:

| Clock | With the trace unit | Without | Worst trace path | Worst path in the trace | Outside the spread |
|---|---|---|---|---|---|
| core_clock | 6.21 / 6.18 / 6.56 / 6.34 | 6.20 / 6.46 / 6.10 / 6.33 | 8.23 to 8.82 | none | seed 3 (above) |
| ref_clock | 19.24 / 19.81 / 19.64 / 18.84 | 19.41 / 19.84 / 19.47 / 19.04 | - | none | seed 4 (below) |
| capture_clock[0] | 3.04 / 2.59 / 2.85 / 2.44 | 3.11 / 2.11 / 2.90 / 2.86 | 2.44 to 3.40 | seeds 3, 4 | none |
| capture_clock[1] | 2.26 / 2.50 / 2.95 / 2.71 | 1.51 / 2.36 / 2.58 / 2.48 | 2.46 to 2.96 | none | seeds 3, 4 (above) |
| capture_clock[2] | 2.40 / 2.23 / 2.30 / 1.74 | 2.48 / 3.21 / 2.86 / 2.38 | 2.39 to 2.55 | none | seeds 2, 3, 4 (below) |
| capture_clock[3] | 2.35 / 1.44 / 3.17 / 2.86 | 2.90 / 2.37 / 3.40 / 2.98 | 2.49 to 3.17 | seeds 3, 4 | seeds 1, 2 (below) |
| osc_domain_clock | 27.92 / 28.03 / 28.18 / 27.98 | 27.72 / 27.76 / 27.98 / 28.14 | - | none | seed 3 (above) |
| usb_clock (fabric) | 15.68 on every seed | 15.68 on every seed | - | none | none |
| usb_io_clock | 7.70 / 7.11 / 7.34 / 6.91 | 6.31 / 6.86 / 7.33 / 5.63 | - | none | seeds 1, 3 (above) |
| usb_sample_clock | 15.84 / 15.77 / 15.77 / 15.84 | 15.84 / 15.74 / 15.77 / 15.84 | - | none | none |

    trace taps: not met
    - $glbnet$subsystem.capture_clock[0] seed 4: worst path touches the trace unit or a tap register, 2.438 ns,
      subsystem.trace.crossing[0].fifo.write_push_..._TRELLIS_FF_Q_1.Q -> subsystem.trace.crossing[0].fifo.storage.0.5$DPRAM_COMB3.WRE
    - $glbnet$subsystem.capture_clock[2] seed 4: least slack 1.741 ns, below the 2.384 to 3.213 ns of the seeds
      without the trace unit, subsystem.capture[2].front_end_capture.word_state_..._TRELLIS_FF_DI.Q ->
      subsystem.capture[2].front_end_capture.word_TRELLIS_FF_Q_104.DI (posedge to posedge)

The bar is not met, with 16 misses. On capture clocks 0 and 3 the worst path of seeds 3 and 4
is in the trace FIFO's write side, from the write push register to the write enable of the
distributed RAM, so the trace unit sets these clocks' timing. Capture clock 2 loses 0.08 to 0.64 ns
below the spread on three seeds and capture clock 3 up to 0.93 ns on two, with paths inside the
capture unit or its reset, which are placed differently beside the trace FIFOs. Capture clock 1,
the usb clock and the osc clock end above the spread on some seeds, and ref_clock is 0.21 ns below
it on seed 4 with 18.8 ns of slack. Every clock is met in both builds.

## Half-cycle paths

The flow report of bf7caec gives capture clock 3 on seed 2 2.86 ns, from nextpnr's Fmax of its
whole-cycle path. The least slack is on a half-cycle path that Fmax hides, because Fmax doubles a
half-cycle path's delay (3.90 ns against 7.81 ns):

| Clock, seed | Paths | Slack ns | Delay ns | Required ns | Start | End |
|---|---|---|---|---|---|---|
| capture_clock[3], 2 | half | 1.44 | 3.90 | 5.33 | resets.capture[3].domain_release.stage2 | capture[3].front_end_capture.marker_fall_reset_sync.stage2 LSR |
| capture_clock[3], 2 | whole | 2.86 | 7.81 | 10.67 | trace.crossing[3].fifo write push | trace.crossing[3].fifo.storage WRE |

The falling-edge marker reset synchronizer's own reset is released by the rising-edge capture
reset, so this half-cycle path remains after fafddd7. With the report's fix the least capture
slack with the trace unit is 1.44 ns (capture clock 3, seed 2), where the report of bf7caec gives
1.74 ns (capture clock 2, seed 4); capture clock 3 on seed 1 is 2.35 ns against 2.49 ns reported.

## Not run

The release target (`make full`) was not run, because it takes hours. The report and release tests
(tests/report, 5 passed; tests/release, 5 passed) were run; CI as a whole and the top-level
testbench were not, since no RTL or testbench changed. The crossing check was not rerun on these
seeds.
