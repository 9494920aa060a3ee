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
| doc/host.rst | host software: interfaces of the host package, installing, transports, power-on to a first image, calibration, programming, acquisition and file formats, trace, errors and recovery |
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
| host/ | host package: transports (simulation, replay, board), codec, link, registers, frames, trace, setup, device operations, files, command line |
| tests/ | unit testbenches, model tests, lint, top-level runner, planted faults |
| flow/ | synthesis, place and route, reports, pin and crossing checks |

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs side by side: lint of the subsystem, the model tests, every unit
testbench, the top-level testbench on short frames (Verilator) with no
bridge refusals and again with random refusals on both bridge flags, its
restart set and its receive aperture set, the check that a test at its limit
of simulated time fails by name and the next one starts clean, an Icarus
elaboration of that testbench, the tests of the flow report, of the release table and of the
trace-taps comparison, the pin check, the hand-off check (every FPGA library
cell and memory wrapper has the ports of its silicon version, and the
subsystem RTL instantiates no ECP5 cell), whole-design synthesis with
nextpnr's packing for the device, the planted faults, and the host package's
tests (codec on byte streams, the transports, the command line and the
host set through the testbench's external-host mode on short frames, and
its planted faults), and it ends with
one `N passed, N failed` line. Logs are in build/ci/.

Outside CI:

| Command | What it does |
|---|---|
| `make -j15 full` | every full-size item below side by side, then one table of every status target against its result (build/release/release.md); fails on a miss and on an item that did not run or could not be read. 3 h 46 min on 15 cores in the release 1.2 run, set by the four-state set on the netlist; in the release 1.3 run every item but the full-size set ended within 3 h 45 min, and the full-size set, slowed by other jobs beside it, ran longer |
| `make -C tests/host all` | the host package's tests alone (codec, transports, simulation set, command line, planted faults); `TESTS=Class.test` runs part of the simulation set or of the command-line tests |
| `python3 -m host --transport sim:CASE ...` | the host command line (status, registers, bring-up, spi, calibrate, program, acquire, trace); `--transport board` on the bench (doc/host.rst) |
| `python3 tests/host/full.py --case DIR --binary FILE` | a full-size acquisition through the host package and the testbench, every IQ word against the model and the frame rate in link time |
| `python3 -m host.sim record` | byte streams of four full-size frames at one angle, DECIMATION 0 and 3, recorded through the testbench (build/streams) |
| `python3 -m host.rates FILE...` | parse rate of the host's link reader and frame assembler on recorded streams |
| `make -C tests/top siwu-bad` | the top-level testbench on a copy of the RTL with usb_siwu_n held high, which must fail on the bridge's latency timer |
| `make model` | both Murphi models, their configurations and planted bugs (needs Debian's rumur); `make -C formal/murphi host_link-<configuration>` runs one host link configuration |
| `make -C flow full` | synthesis, place and route on seeds 1 to 4, reports, crossing check, placement picture, bitstream of seed 1 |
| `make -C flow variants -j6` | seeds 1 to 8 with the trace unit and without it, side by side, each clock's worst path and worst trace path in both, the rank test of each clock's least slack and the trace-taps verdict |
| `make -C flow utilization` | LUT4, FF, DP16KD and MULT18X18D by unit against the estimates |
| `make -C flow ooc-<unit>` | one unit placed and routed alone, a third above its clock (frontend_capture on front end 0's pads, seeds 1 to 4) |
| `make -C tests/top full` | the top-level testbench on full-size frames (2 h 47 min in the release 1.2 run; 13 of its 17 tests in about 3 h 25 min in the release 1.3 run, beside other jobs) |
| `make -C tests/top ci-refusals REFUSALS=burst` | the CI set with burst refusals on both bridge flags |
| `make -C tests/top alone-set ALONE=short` | every test of the CI set alone after the link and case set-up, side by side (`ALONE=full`, `restart` or `aperture` for the other sets; `alone-NAME` runs one test) |
| `make -C tests/top fourstate-icarus` | resets, clock loss and bridge clock stops in Icarus, with every output known after its domain's reset |
| `make -C tests/top coverage` | line coverage of the RTL by the CI set |
| `make -C tests/netlist TESTS=ci` | the CI set on the synthesized netlist |
| `make -C tests/netlist fourstate-icarus` | the four-state set on the synthesized netlist (3 h 45 min in the release 1.3 run, with its netlist build) |
| `python3 -m model.word_widths` | fixed point against floating point at full size; `--apertures off,1.0,1.5,2.0 --phantoms point,cyst,shallow` repeats it with the receive aperture at those F-numbers |
| `python3 -m model.aperture_profile` | lateral profile of a uniform phantom at the shallowest depths with the receive aperture, fixed and float |
| `make -C tests/top ci-aperture` | the receive aperture set on short frames (also in CI) |

Every flow stage keys its output folder on a hash of its inputs, so a rerun
with unchanged inputs does nothing.

## Release 1.3

Release 1.3 mends three faults of release 1.2's RTL, each shown by a
top-level test that fails on release 1.2 and passes now (design review
findings 36 to 38):

- The flush strobe waits while a packet is open, so a line packet whose
  payload is late no longer leaves its header as a short USB packet
  (flush_inside_packet).
- A core reset pads a line or trace packet from a word boundary, and the word
  whose first byte went out goes out whole (core_reset_padding, and core_reset
  now holds every cut line to whole words).
- T returns to the core only after its pulse has ended, a request that meets a
  delivery waits, and an acquisition also waits for the captures of aligned
  front ends outside its set, so every angle has its pulse before its pass even
  with every front end masked, and HISTORY_DATA holds the last capture once the
  sequencer is idle (trigger_per_angle).

The documents also give the frame time with every term (specification, Frame
timing: at most 728.32 us an angle and 5.827 ms a frame) and answer the
register-map and sequencing questions that the interface left open. The
design was placed and routed anew from its RTL, so no ECO of the release 1.2
layout exists.

The release commit is c2a895f. `make full` ran from a clean checkout of it
with an empty HOME (runs/2026-12-25-release-1.3, with a table of release 1.2
against 1.3), every full-size item side by side. Every item but the full-size
set had ended by 04:13, 3 h 45 min after the start. The full-size set had
passed the first 13 of its 17 tests in one sequence, and its last four restart
tests were still running, when the release target's table script
(flow/release.py) was run on the logs at 04:17. That table ends "not met", 38
met, 1 missed and 7 not run:

- The trace-taps rank test finds less slack with the trace unit on capture
  clocks 0, 2 and 3, although every clock meets on every seed of both builds
  (Known issues).
- The five rows that read the full-size set read NOT RUN, because the set had
  not ended. Its 13 tests passed (15 of 17 by 04:43, restart_write_ff and
  restart_repeated not reached), among them the three frame-rate tests at
  171.9 frames/s. They measured the readout at 41.9 MB/s, because the rate was
  taken over frames whose readout shared the link with the test's own STATUS
  polls (10 responses a frame on average). Taken over the frames read out
  before the run stops (9092e79), the readout is 42.0 MB/s, 131,840 bytes a
  frame in 3.139 ms with no response among them and no cycle in which the
  bridge model's host waited for a packet. That run was of frame_rate alone
  at full size, outside the release target.
- The capture floorplan and the host on a board have no item.

Every other target is met, among them the whole design on seeds 1 to 8 with
real I/O, the crossings, the USB budget worked out from the run's own place
and route, the four-state set on the RTL and on the netlist, the CI set on the
netlist, and the host's full-size acquisition and parse rate, which release
1.2's run had not shown.

## Release 1.2

Release 1.2 adds the host software and the bridge flush to release 1.1. The
`host` package (doc/host.rst) brings a board up, programs it from a setup
file through the model's own table generation, takes frames and traces, and
saves them, and the same code runs against the RTL through an external-host
mode of the top-level testbench. The FPGA now strobes usb_siwu_n once every
byte handed to the bridge is taken and nothing more waits, so that a partial
USB packet never waits for the bridge's latency timer (specification, Host
link; design review H1), and the testbench's bridge model has that timer,
SIWU and 1 KB buffers each way. Every test of the full-size set has a limit
of simulated time of its own, and history_sample_zero runs its own frame.

The release commit is fc94d4d. `make full` ran from a clean checkout of it
with an empty HOME (runs/2026-12-24-release-1.2, with a table of release 1.1
against 1.2): every full-size item side by side, then one table of every
target against its result, in 3 h 46 min. The table ends "not met", 40 met, 2 missed, 2
unparsed and 2 not run:

- The trace-taps rank test finds less slack with the trace unit on ref_clock,
  capture clock 2 and osc, although every clock meets on every seed of both
  builds (Known issues).
- The host's full-size acquisition was stopped after 2 h 25 min at 24.9 ms of
  simulated time, because the simulation transport's wait for data ended at
  every byte (design review H5). Stopping it also stopped, by mistake, the first recording
  of the parse-rate item, which therefore had no streams to measure. With the
  wait fixed (7676a89) the acquisition passes in 19.8 minutes, 173.0
  frames/s with every IQ word equal to the model, and the parse rate is met
  in 64 KB reads on all three streams. Both items then passed through the
  release target's own recipes from a clean clone of 56de5a1, outside the
  release run.
- The full-size set measures the readout at the host at 41.8 MB/s against
  42 MB/s (release 1.1 gave 42.1 MB/s), while the frame rate stays at 171.9
  frames/s and the host link unit testbench finds a byte taken at every edge
  with usb_txe_n low. The rate was taken over frames whose readout shared
  the link with the test's own STATUS polls (Release 1.3).
- The two host rows read UNPARSED, since their items were stopped, and the
  capture floorplan and the host on a board have no item.

Every other target is met, among them the full-size set whole in one
sequence (17 passed, each within its own limit), the USB budget worked out
from the run's own place and route, the bridge flush and its planted fault,
and the whole design on seeds 1 to 8 with real I/O.

No RTL, flow or model file changed after the release commit. The later
commits change the testbench's external-host mode (a core_reset action and a
wait that ends after a burst), the host package's command line and
simulation transport, and the tests: every test of four top-level sets was
run alone (runs/2026-12-24-tests-alone), and CI gained the host transport and
command-line tests. CI from a clean clone covers them (Status).

## Release 1.1

Release 1.1 adds the depth-dependent receive aperture to release 1.0: the delay generator
compares each column's lateral distance with a(z) = max(APERTURE_MIN, z x APERTURE_SLOPE), and
the apodization halves the weight of a column at the aperture's edge (specification, Receive
aperture; interface, APERTURE_CONTROL and APERTURE_MIN; bring-up notes, Receive aperture). With
the aperture off the design gives release 1.0's images bit for bit.

The release commit is aec5d29. `make full` ran from a clean checkout of it with an empty HOME
(runs/2026-12-23-release-1.1, with a table of release 1.0 against 1.1): every full-size item side
by side, then one table of every target below against its result, in 3 h 17 min. The table ends
"not met", 32 met, 5 missed and 1 not run:

- The full-size set's last test, restart_repeated, was stopped by the set's limit of 400 ms of
  simulated time, after the other 16 tests had passed, since frame_rate_aperture and the longer
  back-pressure stop had made the set longer. Four rows read that item and show the miss. The
  limit is 600 ms from edbd031, and each test of the set passes at full size in a run of its
  own; the whole set in one sequence has not run again.
- The trace-taps rank test finds less slack with the trace unit on capture clocks 0 to 3 and
  usb_io, although every clock meets on every seed. Three attempts to remove it missed (Known
  issues).
- The capture floorplan row has no item, as in release 1.0.

Every other target is met, among them every aperture target, the whole design on seeds 1 to 8
with real I/O, and the four-state set on the synthesized netlist in one run for the first time.

## Release 1.0

The release commit is 57e40ae. `make full` ran from a clean checkout of it
with an empty HOME (runs/2026-12-23-release): every full-size item side by
side, then one table of every target against its result. The table ended
"not met", for the reasons given in that record. Two items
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

Every figure is from the release 1.3 run at c2a895f (runs/2026-12-25-release-1.3) unless the
row names another commit or record. Release 1.2's figures stand beside them in that record's
table of release 1.2 against 1.3. Where a row names a later commit, the figure comes from a run
of that commit outside the release target, and the row says what the release run gave.

| Item | Target | Result | Record | Commit |
|---|---|---|---|---|
| Fixed point against floating point, point and cyst phantoms at full size | 0.5 dB in CR, CNR and GCNR, one pixel in 6 dB widths | met: 0 full-scale misses; 0.010 dB in CR, 0.008 dB in GCNR, 0.07 px at full scale, 0.29 dB in CR at -40 dB (the model is release 1.2's) | runs/2026-12-25-release-1.3 | c2a895f |
| Receive aperture against floating point, point, cyst and shallow phantoms at full size, F 1.0, 1.5 and 2.0 and off | 0.5 dB in CR, CNR and GCNR, one pixel in 6 dB widths | met: 0 misses in 60 full-scale measures and in the level study at -20 and -40 dB; largest full-scale differences 0.016 dB in CR, 0.003 dB in CNR, 0.063 dB in GCNR, 0.068 px in width; the study over three seeds gave 0 misses of 180 (runs/2026-12-23-aperture-word-widths) | runs/2026-12-25-release-1.3 | c2a895f |
| Receive aperture size, delay generator and interpolation, apodization and channel sum against release 1.0 | under 1,535 LUT4 and 1,778 FF of growth, no EBR, at most 6 MULT18X18D | met: +1,287 LUT4 and +1,698 FF (delay generator +1,063 and +1,570, channels and sum +224 and +128), no EBR or MULT18X18D added | specification, Utilization by unit | c2a895f |
| Receive aperture unit testbenches (delay generator and channel datapath against the model at the limits, planted faults of the rule) | every check passes, every planted fault caught | met: pixel pipeline unit 586,735 passed, 0 failed, with 14 of 14 planted faults of the rule caught | tests/unit/pixel_pipeline | c2a895f |
| Receive aperture top-level set (registers written mid-frame, enable toggled, front end lost and realigned, trace of the column mask) | every IQ word equal to the model | met: 10 passed, 0 failed; with the aperture off the model writes release 1.0's cases bit for bit | sim/top/README.md | c2a895f |
| Receive aperture at full size, F 1.5 with a trace armed | every IQ word equal to the model, at least 170 frames/s | met: frame_rate_aperture passes in the full-size set, 171.9 frames/s, 41.9 MB/s (the set had not ended when the table was written, which reads the row NOT RUN) | runs/2026-12-25-release-1.3 | c2a895f |
| Accumulator pipeline model (Murphi) | no error, under 5 min | met: 1,252,687 states in 47 s; 5 planted bugs caught | runs/2026-12-25-release-1.3 | c2a895f |
| Host link model (Murphi) | no error, under 5 min | met: four configurations of 12,191,794 to 19,063,728 states, 60 to 112 s each on four threads beside the other items, every one of 22 covers hit, 17 planted-bug runs caught | runs/2026-12-25-release-1.3 | c2a895f |
| Unit timing out of context, a third above the clock | 66.7 MHz core, 125 MHz capture, 80 MHz usb | met: delay generator 92.3, channel datapath 125.1, frame backend 78.7, registers 117.2, sequencer 127.6, frontend_monitor 77.4, trace unit 124.5 (HeAP placer), SPI master 238.8, host link 111.1 usb and 118.0 core, capture unit on front end 0's pads 151.1 to 162.4 on seeds 1 to 4 | runs/2026-12-25-release-1.3 | c2a895f |
| Whole design at full size, every clock with real I/O, seeds 1 to 4 | 50, 31.25, 60 and 93.75 MHz, no hold violation | met on all four seeds, and on seeds 5 to 8: core 71.2 to 73.1 MHz, usb_io 79.1 to 95.2 MHz, ref 78.1 to 84.9 MHz, capture 111.3 to 142.8 MHz on seeds 1 to 4; least slack 1.68 ns (capture clock 0, seed 1), every half-cycle path included, 1.07 ns on seeds 1 to 8 (capture clock 2, seed 6); 0 hold violations; router1 716 to 1,683 s a seed | runs/2026-12-25-release-1.3 | c2a895f |
| Trace taps against no taps, same seeds | no clock's worst path in the trace unit or a tap register, and no clock's least slack lower with the trace unit by the rank test on seeds 1 to 8 (5 % over all clocks) | not met: no worst path touches the trace unit or a tap register on any of eight seeds, but the rank test finds less least slack with the trace unit on capture clock 0 (-0.89 ns, p 0.00016), capture clock 2 (-0.59 ns, p 0.0052) and capture clock 3 (-0.70 ns, p 0.00031); every clock meets on every seed of both builds, least 1.07 ns with the trace unit and 2.47 ns without; release 1.2 lost on ref_clock, capture clock 2 and osc, release 1.1 on capture clocks 0 to 3 and usb_io, and release 1.1's three attempts missed | runs/2026-12-25-release-1.3, runs/2026-12-23-trace-taps-tapsfix-a, -tapsfix-b, -tapsfix-c | c2a895f |
| Utilization | within the device | 32,653 LUT4 (39 %), 30,951 FF, 188 of 208 DP16KD, 82 MULT18X18D, 2 PLLs, 9 global nets | runs/2026-12-25-release-1.3 | c2a895f |
| Unit sizes against the estimates | counted by unit, estimates unchanged | 33,735 LUT4 by unit (32,653 placed); delay generator 13,680 against 11,000, channels and sum 2,963 against 11,500, frame store 567 against 300, history 0 against 4,000 (all block RAM), the rest within 25 % | specification, Sizes and margins | c2a895f |
| Clock crossings bounded in the routed delays | every crossing on a listed structure, within its bound | met on seeds 1 to 4: least margin 2.30 ns (1,920 destination pins in 218 groups), usb sample to usb, seed 4 | runs/2026-12-25-release-1.3 | c2a895f |
| Bitstream | packs | met, seed 1, 1,387,143 bytes | runs/2026-12-25-release-1.3 | c2a895f |
| USB FIFO timing budget | closes with the assumed figures | met, worked out by the release target from its own seeds 1 to 4: least margin 1.17 ns (output setup, usb_siwu_n the same), usb_data input setup 1.20 ns (its route from the pad 0.68 to 1.12 ns), usb_rxf_n and usb_txe_n setup 1.89 ns, hold 4.22 ns or more, bridge clock check 7.47 ns setup and 4.98 ns hold; on assumed bridge and PLL figures (Known issues) | doc/timing_budget.rst, runs/2026-12-25-release-1.3 | c2a895f |
| Host link writes and response latency | a byte on every edge the bridge is ready, 42 MB/s; response within one full-rate packet at 42 MB/s | met from 9092e79: the readout at the host is 42.0 MB/s (131,840 bytes a frame in 3.139 ms, no response among them, the bridge model's host never waiting for a packet), frame_rate alone at full size; the host link unit testbench finds a byte taken at every edge with usb_txe_n low. In the release run the readout measured 41.9 MB/s (131,840 bytes a frame in 3.142 ms) over frames whose readout shared the link with the test's STATUS polls, with 0 waits of the host for a packet; 171.9 frames/s; worst read latency 48.8 us against 52.5 us, 73.2 us at the host against 76.9 us | runs/2026-12-25-release-1.3 | c2a895f, 9092e79 |
| Bridge flush (usb_siwu_n after the sender goes idle; link start, restarts and reads with the bridge's 1 ms latency timer and 1 KB buffers) | no partial packet left to the latency timer; a copy with usb_siwu_n held high fails | met: link_idle_flush and flush_inside_packet pass in the CI set and with random and burst refusals, restart set 8 passed, host latency-timer tests pass; siwu-bad fails link_idle_flush as it must (13 partial packets left to the latency timer); host link unit 53 passed, with 24 of 24 mutants caught, seven of them of the flush rule | design review H1 and 36, runs/2026-12-25-release-1.3 | c2a895f |
| Host package codec (every packet type, status and header field, bad and cut headers, commands with no run of seven 0xFF, register table against the register map) | every check passes | met: 49 passed, 0 failed; transports 40 passed, command line 13 passed | tests/host/README.md, runs/2026-12-25-release-1.3 | c2a895f |
| Host package simulation set (link start and restarts, register latency, reset values and access types, programming and read-back, frames equal to the model with the aperture off and on, core and configuration resets with the shadow restored, front-end loss, BUSY table writes, trace dumps, SPI, calibration below the word edge) | every check passes | met: 22 passed, 0 failed | tests/host/README.md, runs/2026-12-25-release-1.3 | c2a895f |
| Host package planted faults (response to the wrong command, padded packet as data, command register replayed, window above the bridge buffer) | every fault caught | met: 4 of 4 caught | tests/host/README.md, runs/2026-12-25-release-1.3 | c2a895f |
| Host full-size acquisition through the simulation | at least 170 frames/s in link time, every IQ word equal to the model | met: five frames at eight angles, all 163,840 IQ words equal to the model, 173.0 frames/s in link time, 34 minutes of wall time beside the other items | runs/2026-12-25-release-1.3 | c2a895f |
| Host parse rate, link reader and frame assembler on recorded streams | 176,000 line packets/s of 268 bytes and 84 MB/s of 2,060-byte packets, twice the worst legal rates | met in 64 KB reads on 15 cores beside the other items: 1,526,893 packets/s (318.8 MB/s) at DECIMATION 0, 2,523,544 packets/s at DECIMATION 3 and 84.2 MB/s on the full-size eight-angle stream. In the reads as the simulation delivered them 29.0 MB/s at DECIMATION 0 and 6.2 MB/s at full size (shown, not judged) | doc/design_review.rst H4, runs/2026-12-25-release-1.3 | c2a895f |
| Full-size set limits per test | each test within a limit of its own, a test at its limit failing by name and the next one starting clean | met for the tests that ran: the full-size set's first 13 tests passed in one sequence, each within its own limit and at most 46 % of it; limit-bad passes in CI; every test of the release 1.2 CI, full-size, restart and aperture sets passed alone (84 of 84, runs/2026-12-24-tests-alone, fc94d4d). The set had not ended when the table was written | runs/2026-12-25-release-1.3 | c2a895f |
| Host software on a board | runs against a board | not run: no board; the board transport has run only against a fake device | doc/host.rst | c2a895f |
| SPI master unit testbench | every check passes, timing mutants caught | met: 211 passed, 0 failed; 5 of 5 mutants caught (f6bc6b7) | tests/unit/spi | c2a895f |
| Trace unit testbench | every check passes, planted faults caught | met: 406 passed, 0 failed, with the trace FIFO bench; 5 of 5 planted faults caught (3753f98) | tests/unit/trace | c2a895f |
| Host link unit testbench | every check passes, mutants caught | met: 53 passed, 0 failed; 24 of 24 mutants caught, seven of them of the flush rule and one of word-boundary padding (`make -C tests/unit/host_link mutants` on the release commit's RTL) | tests/unit/host_link | c2a895f |
| Packet and trigger rules: no flush strobe inside a packet, core-reset padding from a word boundary, a pulse for every angle before its pass and the history of the last capture at idle, with every front end masked | every check passes; each test fails on release 1.2's RTL | met: flush_inside_packet, core_reset_padding and trigger_per_angle pass in the CI set and with random refusals; on release 1.2's RTL (3775a17) each fails by its rule. Host link unit 53 passed and capture unit 453 passed, each with checks of the rules that release 1.2's RTL fails | design review 36 to 38, sim/top/README.md, runs/2026-12-25-release-1.3 | c2a895f |
| Top-level testbench, CI set (short frames, stalls, errors, resets, drifting clocks, word-edge drift, trace and its limits, SPI, realignment, late slip, link flow, bridge clock stops) | every IQ word equal to the model, every check passes | met: 52 passed, 0 failed | runs/2026-12-25-release-1.3 | c2a895f |
| Bridge refusals, CI set with random refusals on both bridge flags | every check passes | met: 52 passed, 0 failed (in CI) | runs/2026-12-25-release-1.3 | c2a895f |
| Bridge refusals, CI set with burst refusals on both bridge flags | every check passes | met: 52 passed, 0 failed | runs/2026-12-25-release-1.3 | c2a895f |
| Host restart tests (mid line packet, mid trace dump, each byte of a write, idle link, write ending in 0xFF, repeated) | every check passes, a whole frame equal to the model after each | met: short case 8 passed, 0 failed; at full size restart_mid_line_packet and restart_mid_trace_dump passed in the full-size set, each with a whole frame equal to the model after it; the other four had not run when the table was written (they passed in the release 1.2 run) | runs/2026-12-25-release-1.3 | c2a895f |
| Word edge rule (specification, Word edges) | FE_OFFSET steps where the rule places it, with both bit-clock polarities, and no mislabel while a skew drifts across it | met: realignment tests and drift_word_edge pass in the CI set; capture unit testbench 453 passed | design review 23 | c2a895f |
| Issue order check of the pixel pipeline | every planted wrong order reported | met: 4 of 4 reported with their exact count (290c158); pixel pipeline unit 586,735 passed, 0 failed | tests/unit/pixel_pipeline | c2a895f |
| CAPTURE_WORDS across a clock loss | at most 3 words sent before the loss missing | met: capture_loss_points passes (19 stops, 2 or 3 missing as the word timing gives) | design review 26 | c2a895f |
| CAPTURE_WORDS labels against the pulser | every label exact through TRIGGER_TIME | met: capture_label_origin passes, 2,048 of 2,048 labels; planted errors of 1 and 64 caught (d23a394) | design review 27 | c2a895f |
| Top-level testbench, full-size set | every IQ word equal to the model, at least 170 frames/s, with a trace armed | met for the tests that ran: 13 of 17 passed, 0 failed, in one sequence of 317.0 ms of simulated time, the last four restart tests still running when the table was written; frame_rate, frame_rate_traced and frame_rate_aperture at 171.9 frames/s; back_pressure_20ms with 7 triggers against 7 allowed | runs/2026-12-25-release-1.3 | c2a895f |
| Four-state Icarus run (resets, clock loss, bridge clock stop) | no unknown control output after its domain's reset | met: 9 passed, 0 failed, 32,458 settled values, 0 unknown; two planted unknown outputs caught (3ee81b5) | runs/2026-12-25-release-1.3 | c2a895f |
| Four-state Icarus run on the synthesized netlist, the whole set in one run | no unknown control output after its domain's reset | met: 9 passed, 0 failed in one run (the item took 3 h 41 min), 32,458 settled values, 0 unknown | runs/2026-12-25-release-1.3 | c2a895f |
| Smoke test on the synthesized netlist, run as the whole CI set | passes | met: the whole CI set, 52 passed, 0 failed, in Verilator as one sequence | runs/2026-12-25-release-1.3 | c2a895f |
| Line coverage of the RTL by the CI set | 90 % | met: 97.5 % (2,577 of 2,643 lines) | runs/2026-12-21-coverage (method), runs/2026-12-25-release-1.3 | c2a895f |
| CI (`make ci` from a clean clone, empty HOME) | passes, about 20 minutes | met: 588,572 passed, 0 failed in 22.4 minutes from a clean clone of 14244a9 through `.ci/run` with an empty HOME, with the release run's last two items beside it; in the release run at c2a895f 588,572 passed in 24 minutes among the other items. The critical path is the CI set with random refusals (52 tests, 21.9 minutes beside the release items) | .ci/run | 14244a9 |
| Hand-off check: FPGA library cells and memory wrappers against their silicon versions, no ECP5 cell in the subsystem RTL | every port and parameter equal, no FPGA cell | met: 55 passed, 0 failed, 12 planted bad inputs caught | tests/handoff | c2a895f |
| Flow report and release checks | a half-cycle path's slack reported against half a period; the release table fails on a miss, a missing item and an unparsable log | met: 5 and 14 passed | tests/report, tests/release | c2a895f |
| Capture logic beside its bank (floorplan) | the architecture's placement | not met after three attempts (release 1.0); RAM-only floorplan kept; not run again for releases 1.1 to 1.3 | runs/2026-12-22-capture-floorplan, runs/2026-12-23-floorplan-reset | 57e40ae |
| Planted faults | every fault caught | met: 5 of 5 (one in the pin constraints) | tests/mutation/faults.tsv | c2a895f |

## Known issues

Each item says what is missing or weak and why.

- **USB FIFO budget rests on assumed figures.** It closes with at least
  1.17 ns on every path on the release 1.3 run's seeds 1 to 4, but the PLL's reference route, static phase
  offset and jitter, the differences between the global branches of the usb
  PLL's two outputs and its feedback, and the bridge's own figures are
  assumed, because nextpnr has no delay figures for the global network and
  the bridge's data sheet figures are not confirmed (doc/timing_budget.rst).
- **The sample-to-usb paths are not timed by nextpnr.** The usb inputs are
  sampled by a second output of the usb PLL, and nextpnr does not relate two
  outputs of one PLL, so it neither times these paths nor draws their logic
  together. The crossing check bounds them from the PLL settings (least
  margin 2.30 ns on seeds 1 to 4 of the release 1.3 run, and 1.38 ns on the
  build without the trace unit).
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
- **Trace taps cost slack by the rank test.** No clock's worst path touches
  the trace unit or a tap register on any of eight seeds, and every clock
  meets on every seed of both builds, but the rank test on seeds 1 to 8 finds
  less least slack with the trace unit. In the release 1.3 run the loss is on
  capture clocks 0, 2 and 3 (-0.59 to -0.89 ns), with a least capture slack
  of 1.07 ns with the trace unit and 2.47 ns without. Release 1.2 lost on
  ref_clock, capture clock 2 and osc, and release 1.1 on capture clocks 0 to
  3 and usb_io. Release 1.0's image showed no loss by the same test, so the
  aperture's growth of the core moved the capture control, which the trace
  FIFO draws towards the die centre, and which clocks lose changes with the
  image. Three attempts on the release 1.1 image missed: the trace FIFO in
  block RAM held beside the bank (loss on capture clocks 1 and 2 and osc, and
  the FIFO's 7-bit full flag became a worst path), the tap taken off the
  label register (loss on capture clock 2, osc and usb_io; the best of the
  three) and the capture checks taken from flops (loss on capture clocks 2
  and 3 and osc). None was merged (runs/2026-12-23-trace-taps-tapsfix-a,
  -tapsfix-b, -tapsfix-c). All three leave the capture logic where the
  placer puts it, since nothing holds it beside its bank (next item).
- **Capture logic is not held beside its bank.** The floorplan constrains
  only the history RAMs, and in the release 1.0 run the capture logic's median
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
  least capture slack of the release 1.3 run is 1.68 ns on seeds 1 to 4
  (capture clock 0, seed 1) and 1.07 ns on seeds 1 to 8 (capture clock 2,
  seed 6); release 1.2 had 1.30 ns, release 1.1 1.12 ns on seeds 1 to 4 and
  release 1.0 1.50 ns.
- **Falling-edge marker reset**: the falling-edge marker synchronizer has a
  reset synchronizer of its own, fed from the capture reset's osc level and
  the ref reset (e2b2b3e), so no reset release is a half-cycle path. The
  flow report now times each path against its own required time, because
  nextpnr's Fmax had hidden such a path (1.44 ns on capture clock 3 before
  the change). The only half-cycle paths left in the release 1.0 run are the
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
- **Delay generator size**: 13,680 LUT4 against the 11,000 estimate
  (`make -C flow utilization`), from the 32 digit-recurrence square roots
  (271 LUT4 each) and the receive aperture (1,063 LUT4). The whole pixel
  pipeline is within its combined estimate.
- **Receive aperture limits.** Its FF growth leaves 80 FF of the 1,778
  allowed, so one more 32-bit stage of edge bits would not fit. An edge column
  takes W >> 1, so a column of weight 1 gives nothing while it is an edge: with
  the model's Hann table, whose end columns have W = 1, lines 0, 1 and 63 are
  black at the shallowest depths (doc/bringup.rst, Receive aperture). The
  top-level aperture tests run on short frames; the limits (APERTURE_SLOPE and
  APERTURE_MIN at their ends, z near 2^15, lines off the array, the wrap case)
  run only in the unit testbenches, and at full size only frame_rate_aperture
  runs with the aperture on. The phantoms have no element directivity or
  attenuation, so the study shows what the aperture costs in width and
  contrast and nothing of what it gains on a probe.
- **Host package not run on hardware.** The board transport (pyftdi in 245
  synchronous FIFO mode, 64 KB reads) has run only against a fake device, and
  whether pyftdi sustains 42 MB/s on a given PC is not measured. The
  calibration's known input on a board (the history address of the pulse's
  first sample) is not established.
- **Bench actions of the external-host mode.** No pin resets the core alone,
  so the testbench's `core_reset` action forces the core reset request inside
  the FPGA for as long as a DOMAIN_RESET write holds it (from 443a5f7; before
  that it was refused and the host test of a dump cut by it was a listed
  miss). It is refused on the synthesized netlist, and `usb_clock` is refused,
  since the bridge model has no clock stop held by the host. The bridge clock
  stop is tested by the top-level CI set instead.
- **Host parse rate in the simulation's reads.** The target is met in 64 KB
  reads, as the board transport reads, but in the reads as the simulation
  delivered them the full-size stream gives 6.2 MB/s against 84 MB/s in
  11,053 reads, and DECIMATION 0 gives 29.0 MB/s (release 1.3 run, beside the
  other items). The figures vary by half or more with the machine's load
  (12.6 and 95.8 MB/s on an idle machine at 56de5a1), and the full-size
  stream's rate is set by the programming's 22,168 short responses.
- **Flush, padding and trigger tests see only the pins.** A strobe inside a
  packet is judged when the packet goes on, so a wrong strobe in a packet
  that a sync or usb reset then cuts would pass, and the one strobe owed
  after a usb reset is not counted exactly. At DECIMATION 2 and 3 the pass
  forms short lines more slowly than the link sends them, so strobes fall
  between the line packets of a frame, which the specification allows
  (Bridge flush); flush_inside_packet forbids them only in its frame of 512
  depths. core_reset_padding places each reset from the command the FPGA
  took, and the cut lands 19 to 22 bytes later with a jitter the pins do not
  show; the trace packet is cut at two points only. A trace packet cut by a
  core reset is padded from a word boundary, so its last entry of data may be
  half zero; the dump is void in any case. trigger_per_angle sees each
  angle's pulse before its pass only as the pulse count and the line packet
  after the last pulse, and its frame started while every front end
  realigns is checked on its header alone, with no history read.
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
- **Host restart** rests on an assumed bridge figure: after the FPGA strobes
  usb_siwu_n the bridge sends its partial buffer to the host within the flush
  time of the USB budget, 51.1 us, which leaves 48.9 us of the host's 100 us
  quiet (specification, Host link). No bridge data sheet figure or board run
  confirms it. At a restart the lines queued in the stream FIFO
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
- **Place and route run time** is 12 to 28 minutes of router1 a seed at full
  size with the release 1.3 run's items side by side (11 to 31 minutes in
  release 1.2), so full-size runs stay outside CI.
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
