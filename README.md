# Saraburi-rca

Saraburi-rca is the FPGA prototype of the receive beamformer of a row-column
array probe chip, on an LFE5U-85F (speed grade 7, CABGA554). It captures 32
columns from four 8-channel front ends over 40 LVDS pairs, beamforms each
plane-wave angle at one pixel per 50 MHz core clock, compounds up to eight
angles in a 64 x 512 accumulator and streams IQ frames to the host over an
8-bit synchronous USB FIFO. The subsystem RTL is written as for silicon:
library cells and memory wrappers are the only parts that differ in the FPGA
build.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the design: units, formats, arithmetic, clocks, resets, crossings, sample zero, frame timing, sizes and margins, the two protocol models |
| doc/interface.rst | pins, host link commands and packets, register map, outcomes of requests that meet |
| doc/design_review.rst | review findings with their fixes and the tests that cover them |
| doc/pins.rst | pin and bank plan |
| doc/timing_budget.rst | timing budgets of the external interfaces |
| doc/asic_handoff.rst | ASIC hand-off: subsystem files, library cells and memory wrappers in silicon, clocks and resets at the boundary, tests to reuse |
| doc/bringup.rst | board bring-up: link, nominal phase and realignment, tables, frames, trace, flags, clock and reset plan, pins, floorplan |
| runs/ | records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| rtl/ | subsystem RTL, rtl/lib library cells and rtl/mem memory wrappers for silicon |
| fpga/ | FPGA top level, LPF, FPGA library cells and EBR wrappers |
| model/ | bit-exact Python model, phantoms, float reference and measures |
| formal/murphi/ | Murphi models of the accumulator pipeline and the host link |
| sim/ | ECP5 primitive models and the top-level testbench |
| tests/ | unit testbenches, model tests, lint, top-level runner, planted faults |
| flow/ | synthesis, place and route, reports, pin and crossing checks |

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs side by side: lint of the subsystem, the model tests, every unit
testbench, the top-level testbench on short frames (Verilator) with no
bridge refusals and again with random refusals on both bridge flags, its
restart set and its receive aperture set, an Icarus elaboration of that
testbench, the tests of the flow report, of the release table and of the
trace-taps comparison, the pin check, the hand-off check (every FPGA library
cell and memory wrapper has the ports of its silicon version, and the
subsystem RTL instantiates no ECP5 cell), whole-design synthesis with
nextpnr's packing for the device, and the planted faults, and it ends with
one `N passed, N failed` line. Logs are in build/ci/.

Outside CI:

| Command | What it does |
|---|---|
| `make -j14 full` | every full-size item below side by side, then one table of every status target against its result (build/release/release.md); fails on a miss and on an item that did not run or could not be read. About 3.5 hours on 15 cores, set by the full-size set and the four-state set on the netlist |
| `make model` | both Murphi models, their configurations and planted bugs (needs Debian's rumur); `make -C formal/murphi host_link-<configuration>` runs one host link configuration |
| `make -C flow full` | synthesis, place and route on seeds 1 to 4, reports, crossing check, placement picture, bitstream of seed 1 |
| `make -C flow variants -j6` | seeds 1 to 8 with the trace unit and without it, side by side, each clock's worst path and worst trace path in both, the rank test of each clock's least slack and the trace-taps verdict |
| `make -C flow utilization` | LUT4, FF, DP16KD and MULT18X18D by unit against the estimates |
| `make -C flow ooc-<unit>` | one unit placed and routed alone, a third above its clock (frontend_capture on front end 0's pads, seeds 1 to 4) |
| `make -C tests/top full` | the top-level testbench on full-size frames (about an hour) |
| `make -C tests/top ci-refusals REFUSALS=burst` | the CI set with burst refusals on both bridge flags |
| `make -C tests/top fourstate-icarus` | resets, clock loss and bridge clock stops in Icarus, with every output known after its domain's reset |
| `make -C tests/top coverage` | line coverage of the RTL by the CI set |
| `make -C tests/netlist TESTS=ci` | the CI set on the synthesized netlist |
| `make -C tests/netlist fourstate-icarus` | the four-state set on the synthesized netlist (about 2 h 45 min with its synthesis and build) |
| `python3 -m model.word_widths` | fixed point against floating point at full size; `--apertures off,1.0,1.5,2.0 --phantoms point,cyst,shallow` repeats it with the receive aperture at those F-numbers |
| `python3 -m model.aperture_profile` | lateral profile of a uniform phantom at the shallowest depths with the receive aperture, fixed and float |
| `make -C tests/top ci-aperture` | the receive aperture set on short frames (also in CI) |

Every flow stage keys its output folder on a hash of its inputs, so a rerun
with unchanged inputs does nothing.

## Release 1.0

The release commit is 57e40ae. `make full` ran from a clean checkout of it
with an empty HOME (runs/2026-12-23-release): every full-size item side by
side, then one table of every target below against its result. The table
ends "not met", for the reasons in the rows marked not met below. Two items
were settled after the release commit, on changes that touch no RTL or
testbench file: the host link model, whose single run exceeded its five
minutes in the release run and which now runs as four configurations (7a122ce),
and the figures of the timing budget (doc/timing_budget.rst), which now carry
the release run's routed delays. The four-state set on the netlist takes about
two and a half hours in Icarus and was outside the release. `make full` now
runs it beside the full-size set, runs the CI set with burst refusals too, and
gives each Murphi configuration a status of its own, so that one model's
time-out no longer marks the other's row (runs/2026-12-23-release-items).

## Status

Every figure is from the release run at 57e40ae unless the row names another
commit.

| Item | Target | Result | Record | Commit |
|---|---|---|---|---|
| Fixed point against floating point, point and cyst phantoms at full size | 0.5 dB in CR, CNR and GCNR, one pixel in 6 dB widths | met: 0 misses; 0.010 dB in CR, 0.008 dB in GCNR, 0.07 px at full scale, 0.29 dB in CR at -40 dB | runs/2026-12-23-release | 57e40ae |
| Receive aperture against floating point, point, cyst and shallow phantoms at full size, F 1.0, 1.5 and 2.0 and off | 0.5 dB in CR, CNR and GCNR, one pixel in 6 dB widths | met: 0 misses of 180; largest differences 0.024 dB in CR, 0.081 dB in GCNR, 0.068 px in width | runs/2026-12-23-aperture-word-widths | bc99463 |
| Receive aperture size, delay generator and interpolation, apodization and channel sum against release 1.0 | under 1,535 LUT4 and 1,778 FF of growth, no EBR, at most 6 MULT18X18D | met: +1,287 LUT4 and +1,698 FF (delay generator +1,063 and +1,570, channels and sum +224 and +128), no EBR or MULT18X18D added | specification, Utilization by unit | d721ddc |
| Receive aperture unit testbenches (delay generator and channel datapath against the model at the limits, planted faults of the rule) | every check passes, every planted fault caught | met: pixel pipeline unit 586,735 passed, 0 failed; 14 of 14 planted faults caught | tests/unit/pixel_pipeline | d721ddc |
| Receive aperture top-level set (registers written mid-frame, enable toggled, front end lost and realigned, trace of the column mask) | every IQ word equal to the model | met: 10 passed, 0 failed | sim/top/README.md | d721ddc |
| Receive aperture at full size, F 1.5 with a trace armed | every IQ word equal to the model, at least 170 frames/s | met: frame_rate_aperture passes, 171.9 frames/s, 42.1 MB/s | sim/top/README.md | d721ddc |
| Accumulator pipeline model (Murphi) | no error, under 5 min | met: 1,252,687 states in 31 s (14 s at 7a122ce); 5 planted bugs caught | specification, Accumulator pipeline model | 57e40ae |
| Host link model (Murphi) | no error, under 5 min | met at 7a122ce: four configurations of 12,191,794 to 19,063,728 states, 54 to 87 s each on four threads, every one of 22 covers hit, 6 planted bugs caught in 2 to 4 configurations each; in the release run the single configuration (57,315,314 states) reached its 300 s limit | specification, Host link model; runs/2026-12-23-release | 7a122ce |
| Unit timing out of context, a third above the clock | 66.7 MHz core, 125 MHz capture, 80 MHz usb | met: delay generator 92.7, channel datapath 137.3, frame backend 78.7, registers 114.0, sequencer 122.0, frontend_monitor 79.9, trace unit 123.0 (HeAP placer), SPI master 238.8, host link 109.6 usb and 118.7 core, capture unit on front end 0's pads 151.1 to 162.4 on seeds 1 to 4 | runs/2026-12-23-release, runs/2026-12-23-ooc-capture-unit | 57e40ae |
| Whole design at full size, every clock with real I/O, seeds 1 to 4 | 50, 31.25, 60 and 93.75 MHz, no hold violation | met on all four seeds: core 68.7 to 72.4 MHz, usb 89.9 to 93.2 MHz, ref 74.2 to 80.1 MHz, capture 109.1 to 139.6 MHz; least slack 1.50 ns (capture clock 0, seed 2), every half-cycle path included; 0 hold violations; router1 578 to 1,562 s a seed | runs/2026-12-23-release | 57e40ae |
| Trace taps against no taps, same seeds | no clock's worst path in the trace unit or a tap register, and each clock's least slack within the spread of the four seeds without the trace unit | not met: no clock's worst path touches the trace unit or a tap register on any seed (the worst trace path of a capture clock has 3.35 ns or more); 10 of 40 least slacks lie outside the seed spread, capture clock 0 up to 0.55 ns and capture clock 2 up to 0.69 ns below it on paths inside the capture unit, osc 0.67 ns below with 27 ns of slack, capture clock 3 and usb sample above it; every clock met in both builds | runs/2026-12-23-release, runs/2026-12-23-trace-taps | 57e40ae |
| Utilization | within the device | 31,287 LUT4 (37 %), 29,160 FF, 188 of 208 DP16KD, 82 MULT18X18D, 2 PLLs, 9 global nets | runs/2026-12-23-release | 57e40ae |
| Unit sizes against the estimates | counted by unit, estimates unchanged | 32,360 LUT4 by unit (31,175 flat); delay generator 12,617 against 11,000, channels and sum 2,739 against 11,500, frame store 567 against 300, history 0 against 4,000 (all block RAM), the rest within 26 % | specification, Sizes and margins | 57e40ae |
| Clock crossings bounded in the routed delays | every crossing on a listed structure, within its bound | met on seeds 1 to 4 with and without the trace unit; least margin 2.34 ns with it (1,920 destination pins in 218 groups) and 1.88 ns without, both usb sample to usb | runs/2026-12-23-release | 57e40ae |
| Bitstream | packs | met, seed 1, 1,360,766 bytes | runs/2026-12-23-release | 57e40ae |
| USB FIFO timing budget | closes with the assumed figures | met: least margin 1.20 ns (usb_data setup with the routed 1.12 ns pad route), 1.27 ns output setup, 1.94 ns usb_rxf_n and usb_txe_n setup; every pad sample register inside its window on seeds 1 to 4; bridge clock check 7.47 ns setup and 4.98 ns hold | doc/timing_budget.rst, runs/2026-12-23-release | 57e40ae |
| Host link writes and response latency | a byte on every edge the bridge is ready, 42 MB/s; response within one full-rate packet at 42 MB/s | met at full size: 42.1 MB/s readout (3.13 ms a frame) and 171.9 frames/s; worst read latency 48.8 us against 52.5 us during full-rate packets | runs/2026-12-23-release | 57e40ae |
| SPI master unit testbench | every check passes, timing mutants caught | met: 211 passed, 0 failed; 5 of 5 mutants caught (f6bc6b7) | tests/unit/spi | 57e40ae |
| Trace unit testbench | every check passes, planted faults caught | met: 406 passed, 0 failed, with the trace FIFO bench; 5 of 5 planted faults caught (3753f98) | tests/unit/trace | 57e40ae |
| Host link unit testbench | every check passes, mutants caught | met: 50 passed, 0 failed; 17 of 17 mutants caught (feedf60) | tests/unit/host_link | 57e40ae |
| Top-level testbench, CI set (short frames, stalls, errors, resets, drifting clocks, word-edge drift, trace and its limits, SPI, realignment, late slip, link flow, bridge clock stops) | every IQ word equal to the model, every check passes | met: 48 passed, 0 failed | runs/2026-12-23-release | 57e40ae |
| Bridge refusals, CI set with random refusals on both bridge flags | every check passes | met: 48 passed, 0 failed (in CI) | runs/2026-12-23-release | 57e40ae |
| Bridge refusals, CI set with burst refusals on both bridge flags | every check passes | met: 48 passed, 0 failed at 1eb910c and again at 1432aed, after the aperture RTL (45 of 45 at 343a107) | runs/2026-12-23-release-items | 1432aed |
| Host restart tests (mid line packet, mid trace dump, each byte of a write, idle link, write ending in 0xFF, repeated) | every check passes, a whole frame equal to the model after each | met on the short case beside the CI set: 8 passed, 0 failed (six restart tests after link set-up and programming); at full size all six passed in the release run | sim/top/README.md, runs/2026-12-23-release | 57e40ae |
| Word edge rule (specification, Word edges) | FE_OFFSET steps where the rule places it, with both bit-clock polarities, and no mislabel while a skew drifts across it | met: realignment tests and drift_word_edge pass in the CI set; capture unit testbench 445 passed | design review 23 | 57e40ae |
| Issue order check of the pixel pipeline | every planted wrong order reported | met: 4 of 4 reported with their exact count (290c158); pixel pipeline unit 542,689 passed, 0 failed | tests/unit/pixel_pipeline | 57e40ae |
| CAPTURE_WORDS across a clock loss | at most 3 words sent before the loss missing | met: capture_loss_points passes (19 stops, 2 or 3 missing as the word timing gives) | design review 26 | 57e40ae |
| CAPTURE_WORDS labels against the pulser | every label exact through TRIGGER_TIME | met: capture_label_origin passes, 2,048 of 2,048 labels; planted errors of 1 and 64 caught (d23a394) | design review 27 | 57e40ae |
| Top-level testbench, full-size set | every IQ word equal to the model, at least 170 frames/s, with a trace armed | met for the ten tests of the earlier set: 10 passed, 0 failed; 171.9 frames/s with and without a trace armed, 5.816 ms a frame, 42.1 MB/s of readout, late_slip_full passes; and the six restart tests at full size pass too: 16 passed, 0 failed | runs/2026-12-23-release | 57e40ae |
| Four-state Icarus run (resets, clock loss, bridge clock stop) | no unknown control output after its domain's reset | met: 9 passed, 0 failed, every output known; two planted unknown outputs caught (3ee81b5) | runs/2026-12-23-netlist-and-fourstate | 57e40ae |
| Four-state Icarus run on the synthesized netlist, the whole set in one run | no unknown control output after its domain's reset | not run whole: through the release item, link_sync_id, program_case and output_monitor passed with every domain watched (6,307 values, 0 unknown); the other tests passed only in separate runs | runs/2026-12-23-release-items, runs/2026-12-23-netlist-and-fourstate | 0c5b7c4 |
| Smoke test on the synthesized netlist, run as the whole CI set | passes | met: the whole CI set, 48 passed, 0 failed, in Verilator as one sequence (the smoke set is part of it) | runs/2026-12-23-release | 57e40ae |
| Line coverage of the RTL by the CI set | 90 % | met: 97.6 % (2,502 of 2,563 lines) | runs/2026-12-21-coverage (method) | 57e40ae |
| CI (`make ci` from a clean clone, empty HOME) | passes, about 20 minutes | met: 544,329 passed, 0 failed in 14.2 minutes, with the full-size set running beside it (48 top-level tests, the same set with random refusals, the restart set, the flow report and release checks) | .ci/run | 5da19ee |
| Hand-off check: FPGA library cells and memory wrappers against their silicon versions, no ECP5 cell in the subsystem RTL | every port and parameter equal, no FPGA cell | met: 55 passed, 0 failed, 12 planted bad inputs caught | tests/handoff | 57e40ae |
| Flow report and release checks | a half-cycle path's slack reported against half a period; the release table fails on a miss, a missing item and an unparsable log | met: 5 and 5 passed | tests/report, tests/release | 57e40ae |
| Capture logic beside its bank (floorplan) | the architecture's placement | not met after three attempts; RAM-only floorplan kept; least capture slack 1.50 ns (true, with the half-cycle paths), capture logic at median columns 47 to 50 for the left bank and 76 to 82 for the right, longest capture net 52 to 87 tiles | runs/2026-12-22-capture-floorplan, runs/2026-12-23-floorplan-reset | 57e40ae |
| Planted faults | every fault caught | met: 4 of 4 (one in the pin constraints) | tests/mutation/faults.tsv | 57e40ae |

## Known issues

Each item says what is missing or weak and why.

- **USB FIFO budget rests on assumed figures.** It closes with at least
  1.27 ns on every path, but the PLL's reference route, static phase
  offset and jitter, the differences between the global branches of the usb
  PLL's two outputs and its feedback, and the bridge's own figures are
  assumed, because nextpnr has no delay figures for the global network and
  the bridge's data sheet figures are not confirmed (doc/timing_budget.rst).
- **The sample-to-usb paths are not timed by nextpnr.** The usb inputs are
  sampled by a second output of the usb PLL, and nextpnr does not relate two
  outputs of one PLL, so it neither times these paths nor draws their logic
  together. The crossing check bounds them from the PLL settings (least
  margin 2.13 ns on seeds 1 to 4, and 1.57 ns on the build without the trace
  unit, place and route run of the osc global buffer).
- **Bridge clock check and stretched cycles.** The check sees a bridge edge
  missing at the sample, so a stop or a pause that loses an edge resets the
  usb side and the usb PLL. A bridge edge late by more than the inputs' setup
  margin (1.94 ns) but less than the check's reach (about 9 ns) is not seen,
  so the bridge clock is assumed to have no such stretched cycle or phase
  step. The testbench's PLL model drops its lock on any period error above
  0.5 %, so no top-level test can show a phase step.
- **The usb PLL's feedback network rests on nextpnr's order.** nextpnr
  0.11.1 gives a net with a CLKFB user only global networks 0 to 7 and skips
  it without an error once they are taken. The design has nine global nets,
  and usb_io_clock gets network 6 only because nextpnr hands out the
  design's own buffers after its six inserted ones and, as seen, in the
  reverse order of their names. A nextpnr that hands them out otherwise, or
  two more clocks that nextpnr buffers itself, can leave the feedback without
  a network; the flow
  report then fails (feedback off networks 0 to 7, or a buffer without a
  network). The osc clock through the fabric, which kept eight global nets,
  failed hold by 0.05 ns on one seed of the build without the trace unit.
- **The ref PLL's feedback is a fabric route**, not the global network as the
  plan assumed, so the ref edges follow the oscillator by about one global
  insertion. The pulser budget carries that (assumed) delay.
- **Pulser pins at a ref reset**: the I/O registers of pulser_trigger and
  pulser_enable have no reset, so a ref reset ends a pulse at the next ref
  edge rather than at once, and a stopped ref clock leaves the pin as it was.
- **LVDS budget rests on assumed figures**: the front end's valid window and
  the speed grade 7 DDRX2 setup and hold (the 400 MHz figure of the I/O note
  is used). nextpnr does not time the I/O cells.
- **Trace taps move the capture clocks' slack within seed noise only in
  part.** In the release run no clock's worst path touches the trace unit or
  a tap register on any seed, since the trace FIFO's full flag is registered
  (3753f98). Still, 10 of the 40 least slacks of the build with the trace
  unit lie outside the spread of the four seeds without it: capture clock 0
  up to 0.55 ns and capture clock 2 up to 0.69 ns below it, on paths inside
  the capture unit whose placement the trace unit changes, osc 0.67 ns
  below with 27 ns of slack, and capture clock 3 and usb sample above it.
  The bar counts a gain outside the spread as a miss as well.
- **Capture logic is not held beside its bank.** The floorplan constrains
  only the history RAMs, and in the release run the capture logic's median
  column is 47 to 50 for the left bank and 76 to 82 for the right. Three
  attempts to hold it there missed (runs/2026-12-21-floorplan,
  runs/2026-12-22-capture-floorplan): regions per front end and regions per
  side both stall the static placer's legalisation and leave HeAP with a
  monitor cell packed with capture carry logic and no legal site, and fixing
  the 564 gearbox registers beside their pads placed and routed but did not
  draw the rest of the logic to the bank and gave a worse least capture
  slack on the worst seed (1.45 ns as reported, against 1.74 ns for the
  RAM-only floorplan, runs/2026-12-23-floorplan-reset). Even alone on front
  end 0's pads the static placer puts the capture logic at median column 43
  to 48 (runs/2026-12-23-ooc-capture-unit). The longest capture net runs 52
  to 87 tiles, mostly from the write address logic to the history RAMs. The
  least capture slack of the release run is 1.50 ns (capture clock 0,
  seed 2).
- **Falling-edge marker reset**: the falling-edge marker synchronizer has a
  reset synchronizer of its own, fed from the capture reset's osc level and
  the ref reset (e2b2b3e), so no reset release is a half-cycle path. The
  flow report now times each path against its own required time, because
  nextpnr's Fmax had hidden such a path (1.44 ns on capture clock 3 before
  the change). The only half-cycle paths left in the release run are the
  falling-edge marker samples into the word logic, with 3.21 ns or more.
- **Trace unit timed out of context with HeAP only**: the flow's static
  placer stalled on the trace buffer's block RAMs out of context. In the whole
  design it places them.
- **Trace capture at the top level**: the CI set dumps every probe point but
  ACCUMULATOR_INPUT while frames stream. The check that a line never waits
  for two trace packets covers only lines after the first of their frame,
  because the host cannot see when a frame's first line became ready. A
  clock loss leaves at most 3 words sent before it out of a CAPTURE_WORDS
  trace (specification, Probe points), a bound that rests on the modelled
  IDDRX2F latency. The divider phase cannot be set from the pins, so
  capture_loss_points reaches both phases by moving the clock restart.
  TRIGGER_TIME is set when T returns to the core, shortly before the pulse,
  so a ref reset in between leaves it naming a pulse that never fired.
- **Trace FIFO at a reset**: the read-valid flag of each capture-domain trace
  FIFO is cleared asynchronously by the joint reset, so an entry can appear
  or be lost at a reset edge. Only the default build (TRACE_TAPS = 1) is
  linted in CI; lint of the build without the trace unit shows only
  unused-signal warnings.
  The write side's full flag is registered from the read pointer of the
  cycle before, so it can stay set one capture cycle longer than needed.
- **SPI to the front ends is tested against a pin-level model** of the front
  end's port (timing to 1 ns, reads, cut-short transactions, power-down). The
  model follows the specification as read here; no front-end data sheet or
  hardware has checked it. An SPI_COMMAND in the first cycle after a core
  reset cannot be placed from the pins (the unit testbench does it). The SPI
  pins leave fabric registers, so their pad delay is routed, within the
  budget's 6 ns allowance but not fixed between builds.
- **SPI idle time after a core reset** is not enforced by the master; it
  relies on every core reset lasting at least 32 osc cycles (about 1 us),
  longer than the 160 ns the front end needs between transactions.
- **FPGA and silicon cells differ in behaviour**: the hand-off check compares
  ports only. The silicon lib_clock_divider stops its output in reset and the
  FPGA one does not, which only the front-end monitor's order (clock stopped
  before the divider reset) hides. The silicon lib_input_delay is a wire in
  simulation, and no synchronizer model goes metastable. The usb pin register
  stages and the bridge clock check sit in fpga_top, outside the subsystem
  RTL, so a chip top level must repeat them to keep the host link's round
  trip.
- **CONTROL write sets RUN and TRIGGER_ENABLE too**, so firmware that writes
  FE_REALIGN alone stops frames and disables the pulser (doc/bringup.rst).
- **Delay generator size**: 12,617 LUT4 against the 11,000 estimate
  (`make -C flow utilization`), from the 32 digit-recurrence square roots
  (271 LUT4 each). The whole pixel pipeline is within its combined estimate.
- **Pin plan differs from the plan's one front end per bank.** nextpnr gives
  every bank's first edge-clock user edge clock 0, so both front ends of a
  side share one LVDS bank (6 and 3) and their control pins moved to banks 7
  and 2 (review finding 13).
- **Nominal phase at bring-up**: the first alignment after configuration uses
  NOMINAL_PHASE at its default of 3, so a transport skew below the word edge
  (4.0 ns + d with the bit clock as sent, 1.33 ns + d inverted; 4.71 and
  2.04 ns in the capture unit testbench) labels samples one early, and the
  arrival reference keeps that label through the board pin, resets and
  FE_REALIGN. The host must write NOMINAL_PHASE for the board and then
  FE_REALIGN each front end.
- **Arrival tolerance**: the word shift follows the arrival of the last
  accepted marker, and a measured move of 4 or 5 positions is taken only
  where the nominal rule gives the same shift. A skew that moves by more than
  13.3 ns while a clock is down can still come back one sample off with no
  flag if it ends outside the nominal window, and one that moves by more than
  18.7 ns can do so anywhere (16 and 21.3 ns while the bit clock keeps its
  polarity). A move of 5.3 to 13.3 ns that ends outside the nominal window can
  be flagged although its label is right. The top-level phase_sweep now walks
  the skew in steps of at most 3 ns; its earlier jumps of up to 20 ns are
  outside this tolerance.
- **Word edge and bit-clock polarity**: FE_OFFSET steps at the word edge,
  4.0 ns + d with the bit clock as sent and 1.33 ns + d inverted, where d is
  the marker's delay from its ref edge (specification, Word edges). No run has
  measured d on the board. A dropped bit-clock edge inverts the bit clock, so
  FE_OFFSET can move by one at a fixed skew with sample zero in place, which
  is why the realignment tests once saw the edge 2.67 ns lower (design review
  finding 23). drift_word_edge crosses only the lower word edge, because the
  upper ones (33.33 and 36.0 ns) lie above the specified skew range.
- **late_slip finds the marker phase from the history** of a slipped capture,
  which rests on the capture writing slipped words up to the marker that
  catches them; the specification does not promise that.
- **Capture done waits for the next marker check**, up to one marker interval
  (2.05 us) per angle and 16.4 us per frame.
- **ECP5 primitive models are behavioural**, written from the documentation,
  with no timing, metastability or GSR, and none is checked on hardware. Their
  assumptions (sim/ecp5/README.md): IDDRX2F gives Q0 earliest to Q3 latest one
  SCLK cycle after the first sample (the latency is not stated in the documents
  found, and the nominal phase depends on it); ECLKSYNCB retimes STOP on the
  falling edge and never gives a short pulse; CLKDIVF is modelled for DIV 2.0
  only, with its phase after reset set by the first CLKI edge; DELAYG and
  DELAYF delay only in USER_DEFINED mode; DCCA retimes CE on the falling edge;
  EHXPLLL supports CLKOP feedback only, has no insertion delay, rounds FPHASE
  to half VCO cycles, locks after about 2.3 us, runs on with LOCK high for 64
  reference periods after its reference stops (an assumed figure), drops LOCK
  on any reference period 0.5 % off, and honours RST only with PLLRST_ENA
  enabled. The top-level testbench
  delays the bridge clock by 1.36 ns to the FPGA pin, the budget's trace and
  input buffer, so that the model PLL's edges follow the bridge's.
  MULT18X18D and the EBRs are inferred from the RTL, so no model is needed.
- **Host restart** rests on an assumed bridge figure: the bridge must send a
  partial buffer to the host within 100 us of the last byte written to it,
  or a host can take the bridge's late bytes for the end of the quiet
  (usb_siwu_n stays high). At a restart the lines queued in the stream FIFO
  are dropped, and the next line carries RESTART, even when only a trace
  packet was cut. A command that was complete before the sync and did not
  end in 0xFF is executed and its response dropped, and a write ending in
  0xFF with nothing after it waits 1 us. A host whose write blocks until the
  bridge takes it must keep reading while it waits, or the link never reads
  the sync. The top-level host tries the start procedure up to three times,
  because a sync sent just before a DOMAIN_RESET of the usb bit takes effect
  gets no LINK_READY. The restart tests run beside the CI set on the short
  case; three were also run at full size.
- **A write answered RESET may have executed**, and a write answered OK just
  before a core reset is undone. After RESET, a resynchronization or RESTART
  the host must read back or rewrite its settings.
- **EBR use**: 188 of 208 EBRs, of which 6 hold read copies of the transmit,
  apodization and mixer tables so that table reads return the stored value.
- **Issue order is checked in simulation only**: the delay generator counts
  and prints every break of the order it needs (lines from 0, depths in step,
  at least 16 depths a line), and the runs fail on it. Nothing checks it in
  hardware, and a last line under 16 depths with no later pass start is not
  caught (the DEPTHS register already requires 16).
- **Place and route run time** is 10 to 26 minutes of router1 a seed at full
  size with the release run's items side by side, so full-size runs stay
  outside CI.
- **Protocol models are small and abstract**: the host link model's crossings
  are taken whole or withdrawn, so the Gray-pointer and phantom-toggle hazards
  at a reset rest on the RTL tests, and it does not model the every-edge pin
  rules or trace packets. It runs as four configurations, because the single
  run with every event takes about 490 s on four threads: no configuration
  has a third command id together with a core reset and either a usb reset
  with a restart while the host is up or both kinds of restart, and the
  two-byte bridge toward the host never meets core resets and restarts in one
  run (that the one-byte bridge loses no error is argued in the
  specification, not shown by a run). The four take about 280 to 320 s
  together.
- **Crossing check bounds**: nextpnr's per-pin arrival is the latest over all
  launching clocks, so the figures are upper bounds, and held-bus recognition
  is structural.
- **Four-state run on the netlist in parts only**: the CI set passes on the
  synthesized netlist in Verilator as one sequence (48 of 48, release run),
  and the four-state set passes on the RTL in Icarus, but the four-state set
  on the netlist takes about two and a half hours in Icarus. `make full` runs
  it whole as an item of its own, and that item has not yet run whole. Only
  parts of it have run (link, programming, ref_reset, cap_reset, clock_loss,
  usb_clock_stop_packet and usb_reset passed, core_reset not run, and the core
  outputs were unwatched in all but clock_loss,
  runs/2026-12-23-netlist-and-fourstate). The output monitor finds the domain
  resets in the netlist by the names synthesis kept.
- **Back-pressure bound at one stop point**: both back-pressure tests stop the
  host in line 0 of a frame, where the bound of the specification (RF frame
  store and line interlock) is 8 triggers at full size and 16 on the short
  case, and both reach it exactly. A stop in one of the last two lines of a
  full-size frame, where one more frame may finish, is not run, and the five
  words that the host link's read side can hold beyond the stream FIFO are
  taken from the RTL, not measured.
- **Top-level testbench limits**: an access in the first cycle after a ref or
  capture reset cannot be placed from the pins (the unit testbenches do it);
  the drifting skew stays within 16 +/- 10 ns, and only the realignment tests
  and drift_word_edge go beyond it; expected outputs exist only for no mask and single front-end
  masks; the bridge model refuses in runs at the top level, and single-edge
  refusals are tested only in the host link unit testbench; the bridge's
  42 MB/s drain is modelled as even, not as 512-byte packets.
