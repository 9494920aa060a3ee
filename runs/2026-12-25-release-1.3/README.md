# Release 1.3 run

The release target ran from a clean clone of c2a895f, with an empty HOME and an empty build
folder, on the 15-core machine:

    git clone <main> release && cd release
    env -i PATH=$PATH HOME= make -j15 full

Release 1.3 mends three faults of release 1.2 (fc94d4d, runs/2026-12-24-release-1.2): a flush
strobe inside a line packet whose payload was late, core-reset padding that began inside a word,
and trigger pulses replaced by the next angle's request when every front end was masked (design
review findings 36 to 38). The RTL changes are in rtl/host_link.v, rtl/sample_timebase.v and
rtl/frontend_monitor.v, and the design was synthesized, placed and routed anew. Tools: Yosys
0.69+post, nextpnr-ecp5 0.11.1 (static placer, router1), Verilator 5.046, Icarus Verilog 13.0,
rumur 2025.02.02 from Debian's packages. The run started at 00:28. Every item but the full-size
set (top-full) had ended by 04:13. The full-size set had passed the first 13 of its 17 tests in one sequence when flow/release.py, the
target's own table script, was run on the logs at 04:17, and its last four restart tests were
still running; the table below is that one. Runs of frame_rate alone at full size and a CI run
from a clean clone of 14244a9 went on beside it.

The table ends "release: not met, 38 met, 1 missed, 7 not run, 0 unparsed". The miss and the
rows not run:

- **Trace taps.** The rank test finds less least slack with the trace unit on capture clocks 0
  (-0.89 ns), 2 (-0.59 ns) and 3 (-0.70 ns) over seeds 1 to 8. Every clock meets on every seed of
  both builds, and no clock's worst path touches the trace unit or a tap register. Release 1.2
  lost on ref_clock, capture clock 2 and osc, and release 1.1 on capture clocks 0 to 3 and usb_io,
  so the clocks that lose move from image to image. This stays a known issue after its three
  attempts.
- **Host link writes.** In the tests that ran, the full-size set measured the readout at the
  host at 41.9 MB/s (131,840 bytes a frame in 3.142 ms) against 42 MB/s, with the frame rate at
  171.9 frames/s. The testbench's new note shows that the bridge model's host never waited for a
  packet in those readouts, and a run of frame_rate alone shows why the rate reads low (Readout
  rate, below): the frames measured included the last ones of the run, whose readout shared the
  link with the test's own STATUS polls. Taken over the frames read out before the run stops
  (9092e79), the readout is 42.0 MB/s. That change came after the release commit, so with the
  set ended this run's row would read 41.9 MB/s as a miss.
- **Full-size set.** The five rows that read top-full (the aperture at full size, host link
  writes, limits per test, host restart tests and the full-size set) read NOT RUN, because the
  set had not ended. Its 13 tests that ran passed. By 04:43, when this record was last written,
  restart_mid_command and restart_idle_link had passed too (15 of 17); restart_write_ff and
  restart_repeated were still running, and the run ended there with the session.

The floorplan row and the board row have no item and read NOT RUN.

## Release table

The release table as flow/release.py wrote it from the logs at 04:17.

| Item | Target | Result | Verdict |
|---|---|---|---|
| Fixed point against floating point, point and cyst phantoms at full size | 0.5 dB in CR, CNR and GCNR, one pixel in 6 dB widths | 0 full-scale misses, exit 0 | met |
| Receive aperture against floating point, point, cyst and shallow phantoms at full size, F 1.0, 1.5 and 2.0 and off | 0.5 dB in CR, CNR and GCNR, one pixel in 6 dB widths | 0 full-scale misses, exit 0 | met |
| Receive aperture size, delay generator and interpolation, apodization and channel sum against release 1.0 | under 1,535 LUT4 and 1,778 FF of growth, no EBR, at most 6 MULT18X18D | +1,287 LUT4, +1,698 FF, +0 DP16KD, +0 MULT18X18D (delay generator +1,063 LUT4 +1,570 FF, channels and sum +224 LUT4 +128 FF), exit 0 | met |
| Receive aperture unit testbenches (delay generator and channel datapath against the model at the limits, planted faults of the rule) | every check passes, every planted fault caught | 586735 passed | met |
| Receive aperture top-level set (registers written mid-frame, enable toggled, front end lost and realigned, trace of the column mask) | every IQ word equal to the model | 10 passed | met |
| Receive aperture at full size, F 1.5 with a trace armed | every IQ word equal to the model, at least 170 frames/s | top-full.status not found | NOT RUN |
| Accumulator pipeline model (Murphi) | no error, under 5 min | 3 passed, 5 planted bugs caught, 0 failed, exit 0; 1,252,687 states in 47 s | met |
| Host link model (Murphi) | no error, under 5 min | all passed, 14,960,604 states in 60 s; restarts-usb passed, 13,144,762 states in 77 s; resets passed, 12,191,794 states in 90 s; partial-core passed, 19,063,728 states in 112 s; 22 covers, every one hit; 17 planted bug runs caught, 0 missed, exit 0 | met |
| Unit timing out of context, a third above the clock | 66.7 MHz core, 125 MHz capture, 80 MHz usb | least slack delay_generator 4.15 ns, channel_datapath 7.00 ns, frame_backend 2.28 ns, registers 6.46 ns, sequencer 7.15 ns, frontend_monitor 2.07 ns, trace_capture 6.96 ns, frontend_spi 10.80 ns, host_link 3.50 ns, frontend_capture 1.38 ns | met |
| Whole design at full size, every clock with real I/O, seeds 1 to 4 | 50, 31.25, 60 and 93.75 MHz, no hold violation | least slack 1.68 to 1.92 ns on seeds 1 to 4, 0 hold violations | met |
| Trace taps against no taps, same seeds | no clock's worst path in the trace unit or a tap register, and no clock's least slack lower with the trace unit by the rank test on seeds 1 to 8 (5 % over all clocks) | not met, 3 misses | MISS |
| Utilization | within the device | 32653 LUT4, 188 DP16KD | met |
| Unit sizes against the estimates | counted by unit, estimates unchanged | 33,735 LUT4 by unit, exit 0 | met |
| Clock crossings bounded in the routed delays | every crossing on a listed structure, within its bound | PASS on seeds 1 to 4 (1920 destination pins in 218 groups, least margin 2.78 ns (usb_sample to usb, (top)) on seed 1) | met |
| Bitstream | packs | 1387143 bytes, seed 1, flow exit 0 | met |
| USB FIFO timing budget | closes with the assumed figures | least margin 1.17 ns (usb_data[0] output setup, seed 1); usb_data input setup 1.20; usb_rxf_n and usb_txe_n input setup 1.89; output setup 1.17; input hold 4.31; output hold 4.22; toggle setup 7.47; toggle hold 4.98; routed on seeds 1 to 4: usb_data pad to register 0.68 to 1.12, usb_rxf_n and usb_txe_n 0.05, register to pad 0.10, usb_clock to the PLL 0.25, toggle clock 0.62 to 0.95, toggle arrival 1.70 to 2.00, sample clock phase 10.42 | met |
| Host link writes and response latency | a byte on every edge the bridge is ready, 42 MB/s; response within one full-rate packet at 42 MB/s | top-full.status not found | NOT RUN |
| Bridge flush (usb_siwu_n after the sender goes idle; link start, restarts and reads with the bridge's 1 ms latency timer and 1 KB buffers) | no partial packet left to the latency timer; a copy with usb_siwu_n held high fails | 1 passed, 0 failed, exit 0; 8 passed; 53 passed | met |
| Host package codec (every packet type, status and header field, bad and cut headers, commands with no run of seven 0xFF, register table against the register map) | every check passes | 49 passed | met |
| Host package simulation set (link start and restarts, register latency, reset values and access types, programming and read-back, frames equal to the model with the aperture off and on, core and configuration resets with the shadow restored, front-end loss, BUSY table writes, trace dumps, SPI, calibration below the word edge) | every check passes | 22 passed | met |
| Host package planted faults (response to the wrong command, padded packet as data, command register replayed, window above the bridge buffer) | every fault caught | 4 passed | met |
| Host full-size acquisition through the simulation | at least 170 frames/s in link time, every IQ word equal to the model | 1 passed, 0 failed, exit 0; 173.0 frames/s in link time, 163,840 IQ words compared | met |
| Host parse rate, link reader and frame assembler on recorded streams | 176,000 line packets/s of 268 bytes and 84 MB/s of 2,060-byte packets, twice the worst legal rates | angle1_decimation0.npz 2,060 B: 1,526,893 packets/s, 318.8 MB/s in 64k reads (met); angle1_decimation3.npz 268 B: 2,523,544 packets/s, 82.9 MB/s in 64k reads (met); full_angles8.npz 2,060 B: 1,602,523 packets/s, 84.2 MB/s in 64k reads (met); angle1_decimation0.npz 2,060 B: 139,093 packets/s, 29.0 MB/s in recorded reads (MISSED); angle1_decimation3.npz 268 B: 269,619 packets/s, 8.9 MB/s in recorded reads (met); exit 0 | met |
| Full-size set limits per test | each test within a limit of its own, a test at its limit failing by name and the next one starting clean | top-full.status not found | NOT RUN |
| Host software on a board | runs against a board | no full-size item gives this result | NOT RUN |
| SPI master unit testbench | every check passes, timing mutants caught | 211 passed | met |
| Trace unit testbench | every check passes, planted faults caught | 406 passed | met |
| Host link unit testbench | every check passes, mutants caught | 53 passed | met |
| Top-level testbench, CI set (short frames, stalls, errors, resets, drifting clocks, word-edge drift, trace and its limits, SPI, realignment, late slip, link flow, bridge clock stops) | every IQ word equal to the model, every check passes | 52 passed | met |
| Bridge refusals, CI set with random refusals on both bridge flags | every check passes | 52 passed | met |
| Bridge refusals, CI set with burst refusals on both bridge flags | every check passes | 52 passed, 0 failed, exit 0 | met |
| Host restart tests (mid line packet, mid trace dump, each byte of a write, idle link, write ending in 0xFF, repeated) | every check passes, a whole frame equal to the model after each | top-full.status not found | NOT RUN |
| Word edge rule (specification, Word edges) | FE_OFFSET steps where the rule places it, with both bit-clock polarities, and no mislabel while a skew drifts across it | 52 passed; 453 passed | met |
| Issue order check of the pixel pipeline | every planted wrong order reported | 586735 passed | met |
| CAPTURE_WORDS across a clock loss | at most 3 words sent before the loss missing | 52 passed | met |
| CAPTURE_WORDS labels against the pulser | every label exact through TRIGGER_TIME | 52 passed | met |
| Top-level testbench, full-size set | every IQ word equal to the model, at least 170 frames/s, with a trace armed | top-full.status not found | NOT RUN |
| Four-state Icarus run (resets, clock loss, bridge clock stop) | no unknown control output after its domain's reset | 9 passed, 0 failed, exit 0; 32,458 settled values checked, 0 unknown | met |
| Four-state Icarus run on the synthesized netlist, the whole set in one run | no unknown control output after its domain's reset | 9 passed, 0 failed, exit 0; 32,458 settled values checked, 0 unknown | met |
| Smoke test on the synthesized netlist, run as the whole CI set | passes | 52 passed, 0 failed, exit 0 | met |
| Line coverage of the RTL by the CI set | 90 % | 97.5 %, 2 passed, 0 failed, exit 0 | met |
| CI (`make ci` from a clean clone, empty HOME) | passes, about 20 minutes | 588572 passed, 0 failed, exit 0 | met |
| Hand-off check: FPGA library cells and memory wrappers against their silicon versions, no ECP5 cell in the subsystem RTL | every port and parameter equal, no FPGA cell | 55 passed | met |
| Flow report and release checks | a half-cycle path's slack reported against half a period; the release table fails on a miss, a missing item and an unparsable log | 5 passed; 14 passed | met |
| Capture logic beside its bank (floorplan) | the architecture's placement | no full-size item gives this result | NOT RUN |
| Planted faults | every fault caught | 5 passed | met |

release: not met, 38 met, 1 missed, 7 not run, 0 unparsed

## Items

| Item | Result | Ended |
|---|---|---|
| ci | 588,572 passed, 0 failed in 24 minutes among the other items; top-level CI set 52, random refusals 52, restart set 8, aperture set 10, host codec 49, transports 40, command line 13, host simulation set 22, host planted faults 4 | 00:52 |
| model-* | accumulator 1,252,687 states in 47 s, 5 planted bugs caught; host link in four configurations of 12,191,794 to 19,063,728 states, 60 to 112 s each, 22 covers hit, 17 planted-bug runs caught | 00:30 to 00:40 |
| ooc-* | ten units, each a third above its clock; host link 111.1 MHz usb and 118.0 MHz core, frontend_monitor 77.4 MHz | 00:28 to 00:32 |
| flow | seeds 1 to 4 routed, every clock met, 0 hold violations, crossings passed, bitstream of seed 1 | 01:27 |
| variants | seeds 1 to 8 of both builds routed, every clock met, 0 hold violations; trace taps not met (exit 2) | 02:07 |
| top-full | 13 of 17 passed, 0 failed, in one sequence of 317.0 ms of simulated time so far, each within its own limit and at most 46 % of it; 171.9 frames/s in all three frame-rate tests, 41.9 MB/s; back_pressure_20ms 7 triggers against 7 allowed; still running at 04:17 | - |
| top-burst | 52 passed, 0 failed | 01:13 |
| top-siwu | link_idle_flush fails on the copy with usb_siwu_n held high (13 partial packets left to the latency timer), so the check passes | 01:04 |
| coverage | 97.5 % (2,577 of 2,643 lines) | 01:15 |
| fourstate-top | 9 passed, 0 failed, 32,458 settled values, 0 unknown | 01:03 |
| netlist-build, netlist | 52 passed, 0 failed, as one sequence | 03:07 |
| netlist-fourstate | 9 passed, 0 failed in one run, 32,458 settled values, 0 unknown; the item took 3 h 41 min | 04:13 |
| word-widths, aperture-widths, aperture-profile | 0 full-scale misses; 0 over F 1.0, 1.5, 2.0 and off; largest line excess +1.22 dB against 3.0 dB | 00:28 to 00:30 |
| utilization | 33,735 LUT4 by unit, 32,653 placed | 00:53 |
| host-full | five frames at eight angles, all 163,840 IQ words equal to the model, 173.0 frames/s in link time, 2,063 s of wall time | 01:27 |
| host-rates | in 64 KB reads 1,526,893 packets/s (318.8 MB/s) at DECIMATION 0, 2,523,544 packets/s at DECIMATION 3, 84.2 MB/s at full size, all met; in the reads as recorded 29.0, 8.9 and 6.2 MB/s (shown) | 01:46 |

## Release 1.2 against 1.3

| Target | Release 1.2 (fc94d4d) | Release 1.3 (c2a895f) |
|---|---|---|
| Units out of context | every unit a third above its clock; host link 112.0 MHz usb and 126.1 MHz core, frontend_monitor 78.7 MHz | every unit a third above its clock; host link 111.1 MHz usb and 118.0 MHz core, frontend_monitor 77.4 MHz |
| Whole design, seeds 1 to 4 | every clock met, least slack 1.30 ns (capture clock 0, seed 2), 0 hold | every clock met, least slack 1.68 ns (capture clock 0, seed 1), 0 hold |
| Whole design, seeds 1 to 8, with and without the trace unit | every clock met; least 1.30 ns with it, 1.22 ns without | every clock met; least 1.07 ns with it (capture clock 2, seed 6), 2.47 ns without |
| Core clock, seeds 1 to 4 | 69.0 to 72.4 MHz | 71.2 to 73.1 MHz |
| usb_io clock, seeds 1 to 4 | 72.9 to 88.6 MHz | 79.1 to 95.2 MHz |
| Capture clocks, seeds 1 to 4 | 106.8 to 141.3 MHz | 111.3 to 142.8 MHz |
| LUT4 placed, FF, DP16KD, MULT18X18D | 32,640, 30,922, 188, 82 | 32,653, 30,951, 188, 82 |
| Crossings | passed, least margin 2.27 ns | passed, least margin 2.30 ns (seed 4) |
| Bitstream, seed 1 | 1,388,564 bytes | 1,387,143 bytes |
| USB FIFO budget | least margin 1.17 ns (output setup) | least margin 1.17 ns (output setup), usb_data input setup 1.20 ns |
| Trace taps (rank test, seeds 1 to 8) | not met: ref, capture clock 2 and osc | not met: capture clocks 0, 2 and 3 |
| CI | 588,503 passed | 588,572 passed |
| Top-level CI set, random and burst refusals, restart set, aperture set | 49, 49, 49, 8, 10 | 52, 52, 52, 8, 10 (flush_inside_packet, core_reset_padding, trigger_per_angle added) |
| Full-size set | 17 passed in one sequence; 171.9 frames/s, 41.8 MB/s | 13 of 17 passed in one sequence when the table was written; 171.9 frames/s, 41.9 MB/s (42.0 MB/s at 9092e79) |
| Line coverage | 97.6 % (2,560 of 2,622) | 97.5 % (2,577 of 2,643) |
| Four-state set, RTL and netlist | 9 and 9 passed | 9 and 9 passed |
| CI set on the netlist | 49 passed | 52 passed |
| Host full-size acquisition | stopped in the run | 173.0 frames/s, every IQ word equal |
| Host parse rate in 64 KB reads | not measured in the run | met on all three streams |

## Whole design

Least slack of each clock in ns with the trace unit / without it, whole-cycle and half-cycle
paths each against their own required time (flow reports of the variants item; seeds 1 to 4
with the trace unit are the flow item's own builds):

| Seed | core | usb_io | ref | cap0 | cap1 | cap2 | cap3 | osc |
|---|---|---|---|---|---|---|---|---|
| 1 | 6.20 / 5.77 | 4.59 / 4.56 | 20.22 / 18.75 | 1.68 / 2.88 | 3.66 / 3.53 | 2.26 / 3.30 | 3.14 / 3.71 | 27.96 / 27.79 |
| 2 | 6.15 / 6.09 | 4.02 / 6.18 | 19.52 / 20.09 | 1.88 / 2.51 | 2.97 / 3.22 | 2.67 / 3.05 | 2.83 / 3.99 | 27.67 / 28.11 |
| 3 | 5.96 / 5.47 | 4.87 / 6.38 | 19.20 / 19.48 | 2.56 / 3.46 | 3.09 / 3.35 | 1.88 / 3.30 | 2.87 / 3.01 | 27.59 / 28.06 |
| 4 | 6.33 / 6.10 | 6.17 / 6.22 | 20.04 / 19.17 | 1.92 / 3.41 | 3.57 / 3.39 | 2.77 / 2.99 | 2.38 / 3.57 | 26.33 / 28.07 |
| 5 | 5.89 / 6.26 | 5.00 / 4.10 | 18.54 / 19.05 | 2.49 / 3.24 | 2.99 / 2.71 | 3.00 / 3.35 | 2.61 / 3.74 | 27.56 / 27.84 |
| 6 | 5.72 / 5.83 | 6.37 / 6.04 | 19.96 / 19.28 | 2.35 / 3.28 | 3.91 / 3.47 | 1.07 / 2.80 | 2.62 / 3.18 | 27.65 / 28.11 |
| 7 | 6.26 / 5.43 | 5.69 / 6.29 | 18.82 / 19.63 | 2.10 / 2.86 | 3.35 / 2.87 | 2.86 / 3.56 | 2.93 / 3.46 | 27.89 / 27.44 |
| 8 | 6.88 / 6.22 | 5.04 / 5.75 | 19.53 / 18.98 | 2.38 / 2.59 | 2.18 / 3.12 | 2.69 / 2.47 | 3.05 / 3.46 | 27.50 / 28.06 |

Router1 took 716, 1,055, 1,683 and 901 s on seeds 1 to 4.

    Summary: worst setup slack 1.68 ns (subsystem.capture_clock[0]), 0 hold violations, 32653 LUT4, 188 DP16KD.
    Summary: worst setup slack 1.88 ns (subsystem.capture_clock[0]), 0 hold violations, 32653 LUT4, 188 DP16KD.
    Summary: worst setup slack 1.88 ns (subsystem.capture_clock[2]), 0 hold violations, 32653 LUT4, 188 DP16KD.
    Summary: worst setup slack 1.92 ns (subsystem.capture_clock[0]), 0 hold violations, 32653 LUT4, 188 DP16KD.
    Crossings: PASS, 1920 destination pins in 218 groups, least margin 2.30 ns (usb_sample to usb, (top)).

The rank test of the variants item:

| Clock | Median with ns | Median without ns | Change ns | p | Holm level | Verdict |
|---|---|---|---|---|---|---|
| core | 6.172 | 5.962 | +0.207 | 0.935 | 0.0250 | no loss shown |
| ref | 19.527 | 19.226 | +0.230 | 0.779 | 0.0167 | no loss shown |
| capture 0 | 2.228 | 3.062 | -0.893 | 0.000155 | 0.0050 | loss |
| capture 1 | 3.219 | 3.284 | +0.099 | 0.64 | 0.0125 | no loss shown |
| capture 2 | 2.681 | 3.177 | -0.587 | 0.00521 | 0.0063 | loss |
| capture 3 | 2.851 | 3.518 | -0.701 | 0.000311 | 0.0056 | loss |
| osc | 27.623 | 28.059 | -0.388 | 0.0141 | 0.0071 | no loss shown |
| usb_io | 5.020 | 6.108 | -0.570 | 0.139 | 0.0083 | no loss shown |

The placement of seed 1 is in placement-seed1.png.

## Readout rate

The full-size set's frame_rate measured the readout as the time from the first byte of a
frame's first line packet at the host to the end of its last, over the frames of the run. The
release 1.2 run gave 41.8 MB/s and this run 41.9 MB/s. The testbench's readout note was then
extended (1fa9bf7, 9092e79) to count, in each readout, the bytes at the host, the responses among
them and the usb cycles in which the bridge model's host could take a byte but held none that
formed a USB packet. frame_rate alone at full size on 1fa9bf7's testbench, beside the release
run:

    readout of 6 frames: 131840 bytes each in 3142016 ns on average, 41.9 MB/s
    in a readout on average: 131966 bytes at the host, 10 responses among them, and 0 usb cycles
    in which the host could take a byte but the bridge held none that formed a packet

So the host took a byte at every credit of the bridge's 42 MB/s, and the link carried 131,966
bytes in 3.142 ms, 42.0 MB/s. The 126 bytes more than the frame are the responses to the STATUS
polls with which the test waits for idle after it stops the run, and they fall in the readout of
the last frames. With the rate taken over the frames read out before the run stops (9092e79):

    readout of 5 frames: 131840 bytes each in 3139016 ns on average, 42.0 MB/s
    in a readout on average: 131840 bytes at the host, 0 responses among them, and 0 usb cycles
    in which the host could take a byte but the bridge held none that formed a packet

The bridge model's 512-byte packets therefore cost nothing while a frame streams, and the
release 1.2 reading of the model (a host idle until a packet fills) does not hold. No run has
measured 9092e79's testbench in a whole release run.
