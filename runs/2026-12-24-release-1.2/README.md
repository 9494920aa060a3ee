# Release 1.2 run

The release target ran from a clean clone of fc94d4d, with an empty HOME and an empty build
folder, on the 15-core machine:

    git clone <main> release && cd release
    env -i PATH=$PATH HOME= make -j15 full

Release 1.2 adds the host software (`host/`, doc/host.rst), the bridge flush on usb_siwu_n
(specification, Bridge flush) and a limit of simulated time for each top-level test to release
1.1 (aec5d29, runs/2026-12-23-release-1.1). Besides release 1.1's items, the target runs the host
package's full-size acquisition and parse rate and the siwu-bad check. Tools: Yosys 0.69+post,
nextpnr-ecp5 0.11.1 (static placer, router1), Verilator 5.046, Icarus Verilog 13.0, rumur
2025.02.02 from Debian's packages. The run started at 03:45 and ended at 07:31 (3 h 46 min). Other jobs ran
niced beside it: every test of four top-level sets alone (runs/2026-12-24-tests-alone), a CI run
from a clean clone of 4afe8f5, and host test runs.

The table ends "release: not met, 40 met, 2 missed, 2 not run, 2 unparsed". The misses:

- **Trace taps.** The rank test finds less least slack with the trace unit on ref_clock
  (-0.93 ns), capture clock 2 (-1.19 ns) and osc (-0.23 ns) over seeds 1 to 8. Every clock meets
  on every seed of both builds, and no clock's worst path touches the trace unit or a tap
  register. Release 1.1 showed the loss on capture clocks 0 to 3 and usb_io, so the clocks that
  lose move from image to image. This stays a known issue after its three attempts.
- **Host full-size acquisition.** The item was stopped by hand at 06:29, after 2 h 25 min, at
  24.9 ms of simulated time of about 45 ms needed. The host's wait for data ended at every
  byte, so a frame streaming at 42 MB/s cost one pipe exchange a byte (0.9 us of simulated time
  a second). The fix, a wait that takes a burst of up to a USB packet, is 7676a89, and the
  acquisition on it is recorded in "After the run" below.
- **Host parse rate.** The item records two one-angle streams and then reads them with the
  full-size stream of the acquisition. Stopping the acquisition also stopped, by mistake, the
  testbench of the first recording, which had started 4 s earlier, so the DECIMATION 0 stream
  is missing; the DECIMATION 3 stream was recorded (320 line packets, 4 frames, 160 s). With
  two of its three streams missing the rate step did not run. The rates on streams recorded at
  7676a89 are in "After the run".
- **Host link writes.** The full-size set measures the readout at the host at 41.8 MB/s
  (131,840 bytes a frame in 3.150 ms), against 42 MB/s; release 1.1 gave 42.1 MB/s. The frame
  rate stays at 171.9 frames/s, and the host link unit testbench, which checks that a byte is
  taken at every edge with usb_txe_n low while the stream FIFO holds data, passes (52 passed). The
  bridge model of this release delivers to the host in 512-byte USB packets and holds a short
  packet for the flush, which release 1.1's did not; 3.150 ms is 11 us above 131,840 bytes at
  42 MB/s, about one packet's time. That the packets alone cause it has not been shown.

The two host rows read UNPARSED, because their items were stopped. The floorplan row and the
board row have no item and read NOT RUN.

## Release table

The release table as flow/release.py wrote it.

| Item | Target | Result | Verdict |
|---|---|---|---|
| Fixed point against floating point, point and cyst phantoms at full size | 0.5 dB in CR, CNR and GCNR, one pixel in 6 dB widths | 0 full-scale misses, exit 0 | met |
| Receive aperture against floating point, point, cyst and shallow phantoms at full size, F 1.0, 1.5 and 2.0 and off | 0.5 dB in CR, CNR and GCNR, one pixel in 6 dB widths | 0 full-scale misses, exit 0 | met |
| Receive aperture size, delay generator and interpolation, apodization and channel sum against release 1.0 | under 1,535 LUT4 and 1,778 FF of growth, no EBR, at most 6 MULT18X18D | +1,287 LUT4, +1,698 FF, +0 DP16KD, +0 MULT18X18D (delay generator +1,063 LUT4 +1,570 FF, channels and sum +224 LUT4 +128 FF), exit 0 | met |
| Receive aperture unit testbenches (delay generator and channel datapath against the model at the limits, planted faults of the rule) | every check passes, every planted fault caught | 586735 passed | met |
| Receive aperture top-level set (registers written mid-frame, enable toggled, front end lost and realigned, trace of the column mask) | every IQ word equal to the model | 10 passed | met |
| Receive aperture at full size, F 1.5 with a trace armed | every IQ word equal to the model, at least 170 frames/s | frame_rate_aperture passed; 17 passed, 0 failed, exit 0; least 171.9 frames/s | met |
| Accumulator pipeline model (Murphi) | no error, under 5 min | 3 passed, 5 planted bugs caught, 0 failed, exit 0; 1,252,687 states in 34 s | met |
| Host link model (Murphi) | no error, under 5 min | all passed, 14,960,604 states in 52 s; restarts-usb passed, 13,144,762 states in 63 s; resets passed, 12,191,794 states in 52 s; partial-core passed, 19,063,728 states in 67 s; 22 covers, every one hit; 17 planted bug runs caught, 0 missed, exit 0 | met |
| Unit timing out of context, a third above the clock | 66.7 MHz core, 125 MHz capture, 80 MHz usb | least slack delay_generator 4.15 ns, channel_datapath 7.00 ns, frame_backend 2.28 ns, registers 6.46 ns, sequencer 7.15 ns, frontend_monitor 2.29 ns, trace_capture 6.96 ns, frontend_spi 10.80 ns, host_link 3.57 ns, frontend_capture 1.38 ns | met |
| Whole design at full size, every clock with real I/O, seeds 1 to 4 | 50, 31.25, 60 and 93.75 MHz, no hold violation | least slack 1.30 to 2.35 ns on seeds 1 to 4, 0 hold violations | met |
| Trace taps against no taps, same seeds | no clock's worst path in the trace unit or a tap register, and no clock's least slack lower with the trace unit by the rank test on seeds 1 to 8 (5 % over all clocks) | not met, 3 misses | MISS |
| Utilization | within the device | 32640 LUT4, 188 DP16KD | met |
| Unit sizes against the estimates | counted by unit, estimates unchanged | 33,705 LUT4 by unit, exit 0 | met |
| Clock crossings bounded in the routed delays | every crossing on a listed structure, within its bound | PASS on seeds 1 to 4 (1920 destination pins in 218 groups, least margin 2.62 ns (usb_sample to usb, (top)) on seed 1) | met |
| Bitstream | packs | 1388564 bytes, seed 1, flow exit 0 | met |
| USB FIFO timing budget | closes with the assumed figures | least margin 1.17 ns (usb_data[0] output setup, seed 1); usb_data input setup 1.36; usb_rxf_n and usb_txe_n input setup 1.89; output setup 1.17; input hold 4.31; output hold 4.22; toggle setup 7.47; toggle hold 4.97; routed on seeds 1 to 4: usb_data pad to register 0.68 to 0.95, usb_rxf_n and usb_txe_n 0.05, register to pad 0.10, usb_clock to the PLL 0.25, toggle clock 0.62 to 0.95, toggle arrival 1.69 to 2.00, sample clock phase 10.42 | met |
| Host link writes and response latency | a byte on every edge the bridge is ready, 42 MB/s; response within one full-rate packet at 42 MB/s | 17 passed, 0 failed, exit 0; 41.8 MB/s | MISS |
| Bridge flush (usb_siwu_n after the sender goes idle; link start, restarts and reads with the bridge's 1 ms latency timer and 1 KB buffers) | no partial packet left to the latency timer; a copy with usb_siwu_n held high fails | 1 passed, 0 failed, exit 0; 8 passed; 52 passed | met |
| Host package codec (every packet type, status and header field, bad and cut headers, commands with no run of seven 0xFF, register table against the register map) | every check passes | 49 passed | met |
| Host package simulation set (link start and restarts, register latency, reset values and access types, programming and read-back, frames equal to the model with the aperture off and on, core and configuration resets with the shadow restored, front-end loss, BUSY table writes, trace dumps, SPI, calibration below the word edge) | every check passes | 21 passed | met |
| Host package planted faults (response to the wrong command, padded packet as data, command register replayed, window above the bridge buffer) | every fault caught | 4 passed | met |
| Host full-size acquisition through the simulation | at least 170 frames/s in link time, every IQ word equal to the model | host-full.log has no "N passed, N failed" line | UNPARSED |
| Host parse rate, link reader and frame assembler on recorded streams | 176,000 line packets/s of 268 bytes and 84 MB/s of 2,060-byte packets, twice the worst legal rates | host-rates.log has 0 rows in 64 KB reads, 3 expected | UNPARSED |
| Full-size set limits per test | each test within a limit of its own, a test at its limit failing by name and the next one starting clean | 1 passed; 17 passed, 0 failed, exit 0 | met |
| Host software on a board | runs against a board | no full-size item gives this result | NOT RUN |
| SPI master unit testbench | every check passes, timing mutants caught | 211 passed | met |
| Trace unit testbench | every check passes, planted faults caught | 406 passed | met |
| Host link unit testbench | every check passes, mutants caught | 52 passed | met |
| Top-level testbench, CI set (short frames, stalls, errors, resets, drifting clocks, word-edge drift, trace and its limits, SPI, realignment, late slip, link flow, bridge clock stops) | every IQ word equal to the model, every check passes | 49 passed | met |
| Bridge refusals, CI set with random refusals on both bridge flags | every check passes | 49 passed | met |
| Bridge refusals, CI set with burst refusals on both bridge flags | every check passes | 49 passed, 0 failed, exit 0 | met |
| Host restart tests (mid line packet, mid trace dump, each byte of a write, idle link, write ending in 0xFF, repeated) | every check passes, a whole frame equal to the model after each | 8 passed; 17 passed, 0 failed, exit 0 | met |
| Word edge rule (specification, Word edges) | FE_OFFSET steps where the rule places it, with both bit-clock polarities, and no mislabel while a skew drifts across it | 49 passed; 445 passed | met |
| Issue order check of the pixel pipeline | every planted wrong order reported | 586735 passed | met |
| CAPTURE_WORDS across a clock loss | at most 3 words sent before the loss missing | 49 passed | met |
| CAPTURE_WORDS labels against the pulser | every label exact through TRIGGER_TIME | 49 passed | met |
| Top-level testbench, full-size set | every IQ word equal to the model, at least 170 frames/s, with a trace armed | 17 passed, 0 failed, exit 0; least 171.9 frames/s | met |
| Four-state Icarus run (resets, clock loss, bridge clock stop) | no unknown control output after its domain's reset | 9 passed, 0 failed, exit 0; 32,473 settled values checked, 0 unknown | met |
| Four-state Icarus run on the synthesized netlist, the whole set in one run | no unknown control output after its domain's reset | 9 passed, 0 failed, exit 0; 32,473 settled values checked, 0 unknown | met |
| Smoke test on the synthesized netlist, run as the whole CI set | passes | 49 passed, 0 failed, exit 0 | met |
| Line coverage of the RTL by the CI set | 90 % | 97.6 %, 2 passed, 0 failed, exit 0 | met |
| CI (`make ci` from a clean clone, empty HOME) | passes, about 20 minutes | 588503 passed, 0 failed, exit 0 | met |
| Hand-off check: FPGA library cells and memory wrappers against their silicon versions, no ECP5 cell in the subsystem RTL | every port and parameter equal, no FPGA cell | 55 passed | met |
| Flow report and release checks | a half-cycle path's slack reported against half a period; the release table fails on a miss, a missing item and an unparsable log | 5 passed; 14 passed | met |
| Capture logic beside its bank (floorplan) | the architecture's placement | no full-size item gives this result | NOT RUN |
| Planted faults | every fault caught | 5 passed | met |

release: not met, 40 met, 2 missed, 2 not run, 2 unparsed

## Items

| Item | Result | Ended |
|---|---|---|
| ci | 588,503 passed, 0 failed in 18.5 minutes; top-level CI set 49, random refusals 49, restart set 8, aperture set 10, host codec 49, host simulation set 21 with its listed miss printed MISS, host planted faults 4 | 04:04 |
| model-* | accumulator 1,252,687 states in 34 s, 5 planted bugs caught; host link in four configurations of 12,191,794 to 19,063,728 states, 52 to 67 s each, 22 covers hit, 17 planted-bug runs caught | 03:47 to 03:56 |
| ooc-* | ten units, each a third above its clock; host link 112.0 MHz usb (3.57 ns at 80 MHz) | 03:45 to 03:48 |
| flow | seeds 1 to 4 routed, every clock met, 0 hold violations, crossings passed, bitstream of seed 1 | 04:40 |
| variants | seeds 1 to 8 of both builds routed, every clock met, 0 hold violations; trace taps not met (exit 2) | 06:15 |
| top-full | 17 passed, 0 failed in one sequence of 416.5 ms of simulated time, every test within its own limit; 171.9 frames/s in all three frame-rate tests, 41.8 MB/s | 06:51 |
| top-burst | 49 passed, 0 failed | 04:16 |
| top-siwu | link_idle_flush fails on the copy with usb_siwu_n held high (13 partial packets left to the latency timer), so the check passes | 04:12 |
| coverage | 97.6 % (2,560 of 2,622 lines) | 04:15 |
| fourstate-top | 9 passed, 0 failed, 32,473 settled values, 0 unknown | 04:11 |
| netlist-build, netlist | 49 passed, 0 failed, as one sequence | 05:03 |
| netlist-fourstate | 9 passed, 0 failed in one run, 32,473 settled values, 0 unknown; the item took 3 h 43 min | 07:31 |
| word-widths, aperture-widths, aperture-profile | 0 full-scale misses; 0 over F 1.0, 1.5, 2.0 and off; largest line excess +1.22 dB against 3.0 dB | 03:45 to 03:46 |
| utilization | 33,705 LUT4 by unit, 32,640 placed | 04:05 |
| host-full | stopped by hand at 24.9 ms of simulated time (exit 143) | 06:29 |
| host-rates | DECIMATION 0 recording stopped with host-full; DECIMATION 3 recorded; rates not measured (exit 1) | 06:32 |

## Release 1.1 against 1.2

| Target | Release 1.1 (aec5d29) | Release 1.2 (fc94d4d) |
|---|---|---|
| Fixed point and receive aperture against float, full size | 0 misses | 0 misses |
| Units out of context | every unit a third above its clock; host link 117.4 MHz usb and 126.8 MHz core | every unit a third above its clock, the others unchanged; host link 112.0 MHz usb and 126.1 MHz core |
| Whole design, seeds 1 to 4 | every clock met, least slack 1.12 ns, 0 hold | every clock met, least slack 1.30 ns (capture clock 0, seed 2), 0 hold |
| Whole design, seeds 1 to 8, with and without the trace unit | every clock met; least 1.10 ns with it | every clock met; least 1.30 ns with it, 1.22 ns without |
| Core clock, seeds 1 to 4 | 70.3 to 74.2 MHz | 69.0 to 72.4 MHz |
| usb_io clock, seeds 1 to 4 | 75.4 to 99.8 MHz | 72.9 to 88.6 MHz |
| Capture clocks, seeds 1 to 4 | 104.8 to 132.3 MHz | 106.8 to 141.3 MHz |
| LUT4 placed, FF, DP16KD, MULT18X18D | 32,546, 30,914, 188, 82 | 32,640, 30,922, 188, 82 |
| Crossings | passed, least margin 2.10 ns | passed, least margin 2.27 ns |
| Bitstream, seed 1 | 1,388,550 bytes | 1,388,564 bytes |
| USB FIFO budget | the release 1.0 routed figures | derived from this run's seeds 1 to 4: least margin 1.17 ns (output setup, usb_siwu_n too), usb_data setup 1.36 ns |
| Trace taps (rank test, seeds 1 to 8) | not met: capture clocks 0 to 3 and usb_io | not met: ref, capture clock 2 and osc |
| CI | 588,421 passed | 588,503 passed, the host set's listed miss printed MISS |
| Top-level CI set, random and burst refusals, restart set, aperture set | 48, 48, 48, 8, 10 | 49, 49, 49, 8, 10 (link_idle_flush added) |
| Full-size set | 16 passed, restart_repeated stopped at the set's 400 ms limit | 17 passed in one sequence, each within its own limit; 171.9 frames/s, 41.8 MB/s |
| Bridge flush | - | siwu-bad caught; link_idle_flush passes |
| Line coverage | 97.6 % (2,546 of 2,607) | 97.6 % (2,560 of 2,622) |
| Four-state set, RTL and netlist | 9 and 9 passed | 9 and 9 passed |
| CI set on the netlist | 48 passed | 49 passed |
| Host link model | four configurations, 54 to 81 s | four configurations, 52 to 67 s |
| Host full-size acquisition and parse rate | - | stopped in the run; after the fix, see below |

## Whole design

Least slack of each clock in ns with the trace unit / without it, whole-cycle and half-cycle
paths each against their own required time (flow reports of the variants item; seeds 1 to 4
with the trace unit are the flow item's own builds):

| Seed | core | usb_io | ref | cap0 | cap1 | cap2 | cap3 | osc |
|---|---|---|---|---|---|---|---|---|
| 1 | 5.51 / 6.16 | 5.19 / 4.49 | 17.98 / 18.69 | 2.69 / 1.82 | 3.59 / 3.23 | 2.35 / 3.22 | 3.04 / 3.60 | 27.62 / 28.01 |
| 2 | 6.19 / 6.05 | 5.13 / 5.50 | 18.25 / 19.42 | 1.30 / 2.05 | 3.02 / 3.10 | 1.95 / 3.41 | 3.21 / 3.37 | 27.95 / 27.96 |
| 3 | 5.57 / 5.82 | 2.95 / 6.26 | 18.06 / 19.54 | 2.06 / 2.90 | 2.52 / 3.16 | 1.85 / 3.21 | 3.05 / 3.62 | 27.90 / 27.96 |
| 4 | 5.58 / 5.95 | 5.38 / 4.27 | 18.49 / 19.59 | 1.89 / 1.22 | 2.93 / 3.16 | 2.16 / 3.53 | 3.07 / 3.37 | 27.61 / 28.02 |
| 5 | 5.79 / 6.19 | 4.61 / 5.57 | 19.08 / 19.30 | 2.01 / 3.19 | 3.22 / 2.47 | 1.91 / 3.45 | 3.23 / 3.99 | 27.95 / 27.84 |
| 6 | 5.84 / 5.58 | 4.72 / 5.91 | 18.57 / 19.21 | 2.75 / 1.76 | 3.03 / 3.32 | 1.99 / 3.37 | 3.40 / 4.01 | 27.39 / 28.13 |
| 7 | 5.82 / 5.98 | 3.22 / 6.46 | 18.62 / 19.09 | 2.37 / 1.67 | 2.80 / 2.64 | 2.41 / 2.73 | 3.03 / 3.15 | 27.66 / 28.18 |
| 8 | 5.95 / 6.08 | 2.51 / 4.70 | 18.41 / 19.52 | 1.81 / 3.40 | 2.65 / 3.39 | 2.36 / 3.32 | 3.02 / 2.97 | 27.92 / 28.04 |

Router1 took 954, 666, 1,866 and 1,543 s on seeds 1 to 4. The flow item's seeds are the same
builds as the integrated image of runs/2026-12-23-bridge-flush-image, since synthesis and place
and route are keyed on their inputs and no RTL file changed since; their figures are equal.

    Summary: worst setup slack 2.35 ns (subsystem.capture_clock[2]), 0 hold violations, 32640 LUT4, 188 DP16KD.
    Summary: worst setup slack 1.30 ns (subsystem.capture_clock[0]), 0 hold violations, 32640 LUT4, 188 DP16KD.
    Summary: worst setup slack 1.85 ns (subsystem.capture_clock[2]), 0 hold violations, 32640 LUT4, 188 DP16KD.
    Summary: worst setup slack 1.89 ns (subsystem.capture_clock[0]), 0 hold violations, 32640 LUT4, 188 DP16KD.
    Crossings: PASS, 1920 destination pins in 218 groups, least margin 2.27 ns (usb_sample to usb, (top)).

The rank test of the variants item:

| Clock | Median with ns | Median without ns | Change ns | p | Holm level | Verdict |
|---|---|---|---|---|---|---|
| core | 5.802 | 6.016 | -0.234 | 0.0524 | 0.0100 | no loss shown |
| ref | 18.450 | 19.361 | -0.926 | 0.000155 | 0.0056 | loss |
| capture 0 | 2.034 | 1.938 | -0.005 | 0.52 | 0.0167 | no loss shown |
| capture 1 | 2.971 | 3.161 | -0.146 | 0.221 | 0.0125 | no loss shown |
| capture 2 | 2.075 | 3.345 | -1.194 | 7.77e-05 | 0.0050 | loss |
| capture 3 | 3.063 | 3.486 | -0.339 | 0.0249 | 0.0071 | no loss shown |
| osc | 27.782 | 28.016 | -0.232 | 0.000932 | 0.0063 | loss |
| usb_io | 4.665 | 5.530 | -1.109 | 0.0325 | 0.0083 | no loss shown |

The placement of seed 1 is in placement-seed1.png.

## Full-size set

The whole set ran in one sequence for the first time since release 1.0, on the limits per test
(sim/top/tb_limits.svh), and every test passed. Each test's own simulated time against its
limit:

| Test | Simulated ms | Limit ms | Figures |
|---|---|---|---|
| link_sync_id | 0.31 | 5.9 | |
| program_case | 3.24 | 15.0 | 7,199 writes |
| single_frames | 8.03 | 58.6 | |
| history_sample_zero | 8.11 | 23.3 | its own frame, 32 samples of each angle compared |
| frame_rate | 43.90 | 103.9 | 171.9 frames/s, 131,840 bytes a frame in 3.15 ms (41.8 MB/s) |
| frame_rate_traced | 32.28 | 80.9 | 171.9 frames/s with a trace armed |
| frame_rate_aperture | 32.29 | 80.9 | 171.9 frames/s at F 1.5 |
| register_latency_full | 26.45 | 58.0 | 60 reads during line packets, worst 48.8 us against 52.5 us, 73.2 us at the host against 76.9 us |
| back_pressure_20ms | 53.48 | 120.8 | 20 ms stop in line 0, 7 triggers of 7 allowed, none lost |
| clock_loss_mid_pass | 16.06 | 40.9 | |
| late_slip_full | 24.31 | 114.6 | |
| restart_mid_line_packet | 25.53 | 81.7 | |
| restart_mid_trace_dump | 42.99 | 109.7 | |
| restart_mid_command | 25.53 | 201.4 | |
| restart_idle_link | 17.13 | 44.1 | |
| restart_write_ff_tail | 25.53 | 81.7 | |
| restart_repeated | 31.34 | 118.8 | |

The most any test used was 46 % of its limit (register_latency_full). The same tests alone, at
67dc1c1, took the same simulated time to within 0.01 ms (runs/2026-12-24-tests-alone).

## After the run

The two host items were run again outside the release target at 7676a89, with the wait for data
that takes a burst (design review H5), each as the target's command gives it:

    python3 tests/host/full.py --case build/top/cases/full --binary build/top/verilator/tb_top \
      --stream build/streams/full_angles8.npz
    python3 -m host.sim record --binary build/top/verilator/tb_top --out build/streams
    python3 -m host.rates --chunking 64k build/streams/angle1_decimation0.npz \
      build/streams/angle1_decimation3.npz build/streams/full_angles8.npz

The full-size acquisition passed in 19.8 minutes of wall time: bring-up, programming from
tests/cases/host_setup_full.toml (22,168 commands, every one answered OK, the window peaking at
1,022 bytes) and five frames at eight angles, every one of 163,840 IQ words equal to the model.

    frame 0: 64 x 512, marks none, 0 IQ words differ, link time 15.755 ms
    frame 4: 64 x 512, marks none, 0 IQ words differ, link time 39.020 ms
    host acquisition: 173.0 frames/s in link time over 3 periods
    1 passed, 0 failed

The recordings took 481 s (DECIMATION 0, 384 line packets) and 161 s (DECIMATION 3, 320 line
packets). The parse rate in 64 KB reads, on the 15-core machine with the release's last item
running beside it:

| Stream | Reads | Packets | Packets/s | MB/s | Target | Result |
|---|---|---|---|---|---|---|
| one angle, DECIMATION 0 | 13 | 3,996 | 1,668,105 | 348.3 | 84 MB/s | met |
| one angle, DECIMATION 3 | 2 | 3,932 | 2,897,899 | 95.2 | 176,000 packets/s | met |
| eight angles, full size | 19 | 22,616 | 1,681,319 | 88.4 | 84 MB/s | met |

The streams hold the programming's responses as well as the line packets, so the full-size
stream's rate in MB/s is set mostly by its 22,168 short responses. In the reads as the
simulation delivered them, which the target shows and does not judge, DECIMATION 0 gives
53.4 MB/s and the full-size stream 6.9 MB/s in 11,061 reads (31.6 MB/s for DECIMATION 0 before
the fix). A board delivers in USB packets into 64 KB reads, so the 64 KB figures are the ones
the target judges.

Both items were then run through the release target's own recipes from a clean clone of 56de5a1
(the code of 7676a89 and later documents), with an empty HOME, after the CI item they wait for:

    env -i PATH=$PATH HOME= make -j15 $PWD/build/release/host-rates.status

The CI item gave 588,557 passed, 0 failed. flow/release.py read the two host items as met:

| Item | Result | Verdict |
|---|---|---|
| Host full-size acquisition through the simulation | 1 passed, 0 failed, exit 0; 173.0 frames/s in link time, 163,840 IQ words compared (15.1 minutes) | met |
| Host parse rate, 64 KB reads | DECIMATION 0 1,926,822 packets/s (402.3 MB/s); DECIMATION 3 3,660,463 packets/s; full size 168.7 MB/s | met |

With the machine otherwise idle, the reads as the simulation delivered them gave 95.8 MB/s at
DECIMATION 0 and 12.6 MB/s on the full-size stream (shown, not judged). These figures come
from 7676a89 and 56de5a1, not from the release commit, so the release table's two host rows
read UNPARSED for release 1.2; the README's status rows give both.
