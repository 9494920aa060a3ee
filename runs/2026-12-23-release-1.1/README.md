# Release 1.1 run

We ran the release target from a clean clone of aec5d29, with an empty HOME and an empty build
folder, on the 15-core machine:

    git clone <main> release && cd release
    HOME=<empty> make -j14 full

Release 1.1 adds the depth-dependent receive aperture (specification, Receive aperture) to
release 1.0 (57e40ae, runs/2026-12-23-release). Besides release 1.0's items, the target now runs
the aperture's word-width study and its shallow lateral profile, the four-state set on the
synthesized netlist, the CI set with burst refusals, each Murphi configuration as an item, and
the trace-taps comparison on eight seeds of each build. Tools: Yosys 0.69+post, nextpnr-ecp5
0.11.1 (static placer, router1), Verilator 5.046, Icarus Verilog 13.0, rumur from Debian's
packages. The run started at 11:54 and ended at 15:11 (3 h 17 min). Two other place-and-route
jobs ran niced beside it (runs/2026-12-23-trace-taps-tapsfix-a and -tapsfix-b).

The table ends "release: not met, 32 met, 5 missed, 1 not run". Two causes:

- The full-size set stopped at its limit of 400 ms of simulated time in its last test,
  restart_repeated, which had started at 371 ms; the other 16 tests passed. The set grew by
  frame_rate_aperture and by the longer back-pressure stop, and the limit was not raised with
  them. Four rows read that item, so all four show MISS: the full-size set, the host link
  writes, the host restart tests and the aperture at full size. The limit is 600 ms from edbd031;
  restart_repeated alone at full size is in "After the run" below.
- Trace taps: the rank test finds a loss on capture clocks 0 to 3 and usb_io (below).

The floorplan row has no item, as in release 1.0.

## Release table

The release table as flow/release.py wrote it. The accumulator row gives the state count of the
first planted bug in the log; from 13a5363 it gives the model's own (1,252,687 states in 38 s).

| Item | Target | Result | Verdict |
|---|---|---|---|
| Fixed point against floating point, point and cyst phantoms at full size | 0.5 dB in CR, CNR and GCNR, one pixel in 6 dB widths | 0 full-scale misses, exit 0 | met |
| Receive aperture against floating point, point, cyst and shallow phantoms at full size, F 1.0, 1.5 and 2.0 and off | 0.5 dB in CR, CNR and GCNR, one pixel in 6 dB widths | 0 full-scale misses, exit 0 | met |
| Receive aperture size, delay generator and interpolation, apodization and channel sum against release 1.0 | under 1,535 LUT4 and 1,778 FF of growth, no EBR, at most 6 MULT18X18D | +1,287 LUT4, +1,698 FF, +0 DP16KD, +0 MULT18X18D (delay generator +1,063 LUT4 +1,570 FF, channels and sum +224 LUT4 +128 FF), exit 0 | met |
| Receive aperture unit testbenches (delay generator and channel datapath against the model at the limits, planted faults of the rule) | every check passes, every planted fault caught | 586735 passed | met |
| Receive aperture top-level set (registers written mid-frame, enable toggled, front end lost and realigned, trace of the column mask) | every IQ word equal to the model | 10 passed | met |
| Receive aperture at full size, F 1.5 with a trace armed | every IQ word equal to the model, at least 170 frames/s | frame_rate_aperture passed; 16 passed, 1 failed, exit 2; least 171.9 frames/s | MISS |
| Accumulator pipeline model (Murphi) | no error, under 5 min | 3 passed, 5 planted bugs caught, 0 failed, exit 0; 1,166 states in 0 s | met |
| Host link model (Murphi) | no error, under 5 min | all passed, 14,960,604 states in 54 s; restarts-usb passed, 13,144,762 states in 73 s; resets passed, 12,191,794 states in 60 s; partial-core passed, 19,063,728 states in 81 s; 22 covers, every one hit; 17 planted bug runs caught, 0 missed, exit 0 | met |
| Unit timing out of context, a third above the clock | 66.7 MHz core, 125 MHz capture, 80 MHz usb | least slack delay_generator 4.15 ns, channel_datapath 7.00 ns, frame_backend 2.28 ns, registers 6.46 ns, sequencer 7.15 ns, frontend_monitor 2.29 ns, trace_capture 6.96 ns, frontend_spi 10.80 ns, host_link 3.98 ns, frontend_capture 1.38 ns | met |
| Whole design at full size, every clock with real I/O, seeds 1 to 4 | 50, 31.25, 60 and 93.75 MHz, no hold violation | least slack 1.12 to 2.36 ns on seeds 1 to 4, 0 hold violations | met |
| Trace taps against no taps, same seeds | no clock's worst path in the trace unit or a tap register, and each clock's least slack within the spread of the four seeds without the trace unit | not met, 5 misses | MISS |
| Utilization | within the device | 32546 LUT4, 188 DP16KD | met |
| Unit sizes against the estimates | counted by unit, estimates unchanged | 33,677 LUT4 by unit, exit 0 | met |
| Clock crossings bounded in the routed delays | every crossing on a listed structure, within its bound | PASS on seeds 1 to 4 (1920 destination pins in 218 groups, least margin 2.64 ns (usb_sample to usb, (top)) on seed 1) | met |
| Bitstream | packs | 1388550 bytes, seed 1, flow exit 0 | met |
| USB FIFO timing budget | closes with the assumed figures | pad samples and bridge clock check within their windows on seeds 1 to 4 | met |
| Host link writes and response latency | a byte on every edge the bridge is ready, 42 MB/s; response within one full-rate packet at 42 MB/s | 16 passed, 1 failed, exit 2; 42.1 MB/s | MISS |
| SPI master unit testbench | every check passes, timing mutants caught | 211 passed | met |
| Trace unit testbench | every check passes, planted faults caught | 406 passed | met |
| Host link unit testbench | every check passes, mutants caught | 50 passed | met |
| Top-level testbench, CI set (short frames, stalls, errors, resets, drifting clocks, word-edge drift, trace and its limits, SPI, realignment, late slip, link flow, bridge clock stops) | every IQ word equal to the model, every check passes | 48 passed | met |
| Bridge refusals, CI set with random refusals on both bridge flags | every check passes | 48 passed | met |
| Bridge refusals, CI set with burst refusals on both bridge flags | every check passes | 48 passed, 0 failed, exit 0 | met |
| Host restart tests (mid line packet, mid trace dump, each byte of a write, idle link, write ending in 0xFF, repeated) | every check passes, a whole frame equal to the model after each | 8 passed; 16 passed, 1 failed, exit 2 | MISS |
| Word edge rule (specification, Word edges) | FE_OFFSET steps where the rule places it, with both bit-clock polarities, and no mislabel while a skew drifts across it | 48 passed; 445 passed | met |
| Issue order check of the pixel pipeline | every planted wrong order reported | 586735 passed | met |
| CAPTURE_WORDS across a clock loss | at most 3 words sent before the loss missing | 48 passed | met |
| CAPTURE_WORDS labels against the pulser | every label exact through TRIGGER_TIME | 48 passed | met |
| Top-level testbench, full-size set | every IQ word equal to the model, at least 170 frames/s, with a trace armed | 16 passed, 1 failed, exit 2; least 171.9 frames/s | MISS |
| Four-state Icarus run (resets, clock loss, bridge clock stop) | no unknown control output after its domain's reset | 9 passed, 0 failed, exit 0; 31,077 settled values checked, 0 unknown | met |
| Four-state Icarus run on the synthesized netlist, the whole set in one run | no unknown control output after its domain's reset | 9 passed, 0 failed, exit 0; 31,077 settled values checked, 0 unknown | met |
| Smoke test on the synthesized netlist, run as the whole CI set | passes | 48 passed, 0 failed, exit 0 | met |
| Line coverage of the RTL by the CI set | 90 % | 97.6 %, 2 passed, 0 failed, exit 0 | met |
| CI (`make ci` from a clean clone, empty HOME) | passes, about 20 minutes | 588421 passed, 0 failed, exit 0 | met |
| Hand-off check: FPGA library cells and memory wrappers against their silicon versions, no ECP5 cell in the subsystem RTL | every port and parameter equal, no FPGA cell | 55 passed | met |
| Flow report and release checks | a half-cycle path's slack reported against half a period; the release table fails on a miss, a missing item and an unparsable log | 5 passed; 12 passed | met |
| Capture logic beside its bank (floorplan) | the architecture's placement | no full-size item gives this result | NOT RUN |
| Planted faults | every fault caught | 4 passed | met |

release: not met, 32 met, 5 missed, 1 not run, 0 unparsed

## Items

| Item | Result | Ended |
|---|---|---|
| ci | 588,421 passed, 0 failed; top-level CI set 48, random refusals 48, restart set 8, aperture set 10 | 12:09 |
| model-* | accumulator and its variants passed, 5 planted bugs caught; host link in four configurations, 54 to 81 s each, 22 covers hit, 17 planted-bug runs caught | 11:56 to 12:04 |
| flow | seeds 1 to 4 routed, every clock met, 0 hold violations, crossings passed, bitstream of seed 1 | 14:02 |
| variants | seeds 1 to 8 of both builds routed, every clock met; trace taps not met (exit 2) | 15:11 |
| top-full | 16 passed, 1 failed (restart_repeated at the 400 ms limit) | 14:55 |
| top-burst | 48 passed, 0 failed | 12:19 |
| coverage | 97.6 % (2,546 of 2,607 lines) | 12:23 |
| fourstate-top | 9 passed, 0 failed, 31,077 settled values, 0 unknown | 12:15 |
| netlist-build, netlist | 48 passed, 0 failed, as one sequence | 13:29 |
| netlist-fourstate | 9 passed, 0 failed, 31,077 settled values, 0 unknown: the whole set in one run, for the first time | 14:34 |
| word-widths | 0 full-scale misses | 11:55 |
| aperture-widths | 0 full-scale misses over F 1.0, 1.5, 2.0 and off, point, cyst and shallow phantoms, both input levels | 11:56 |
| aperture-profile | largest line excess +1.22 dB fixed, +1.13 dB float (Hann apodization), against 3.0 dB | 11:54 |
| utilization | 33,677 LUT4 by unit, 32,434 flat | 12:09 |
| ooc-* | ten units, each met a third above its clock | 11:55 to 11:58 |

## Release 1.0 against 1.1

| Target | Release 1.0 (57e40ae) | Release 1.1 (aec5d29) |
|---|---|---|
| Fixed point against float, full size | 0 misses | 0 misses |
| Receive aperture against float | - | 0 misses |
| Aperture growth of the delay generator and channels | - | +1,287 LUT4 (limit 1,535), +1,698 FF (limit 1,778), no EBR or MULT18X18D |
| Delay generator out of context | 92.7 MHz | 92.3 MHz |
| Channel datapath out of context | 137.3 MHz | 125.1 MHz |
| Other units out of context | frame backend 78.7, registers 114.0, sequencer 122.0, frontend_monitor 79.9, trace unit 123.0, SPI 238.8, host link 109.6 usb and 118.7 core, capture 151.1 to 162.4 MHz | frame backend 78.7, registers 117.2, sequencer 127.6, frontend_monitor 78.7, trace unit 124.5, SPI 238.8, host link 117.4 usb and 126.8 core, capture 151.1 to 162.4 MHz |
| Whole design, seeds 1 to 4 | every clock met, least slack 1.50 ns, 0 hold | every clock met, least slack 1.12 ns, 0 hold |
| Core clock, seeds 1 to 4 | 68.7 to 72.4 MHz | 70.3 to 74.2 MHz |
| Capture clocks, seeds 1 to 4 | 109.1 to 139.6 MHz | 104.8 to 132.3 MHz |
| LUT4 placed, DP16KD, MULT18X18D | 31,287, 188, 82 | 32,546, 188, 82 |
| LUT4 by unit, flat | 32,360, 31,175 | 33,677, 32,434 |
| Crossings | passed, least margin 2.34 ns | passed, least margin 2.10 ns with the trace unit, 1.19 ns without |
| Bitstream, seed 1 | 1,360,766 bytes | 1,388,550 bytes |
| Trace taps | old bar: not met, 10 of 40 outside the spread; rank test on 8 seeds: met (runs/2026-12-23-trace-taps-test) | rank test on 8 seeds: not met, loss on capture clocks 0 to 3 and usb_io |
| CI | 544,329 passed | 588,421 passed |
| Top-level CI set, random refusals, restart set | 48, 48, 8 | 48, 48, 8, and the aperture set 10 |
| Burst refusals | outside the release | 48 passed |
| Full-size set | 16 passed, 171.9 frames/s, 42.1 MB/s | 16 passed, 1 stopped at the set's limit; 171.9 frames/s in all three frame-rate tests, 42.1 MB/s |
| Line coverage | 97.6 % (2,502 of 2,563) | 97.6 % (2,546 of 2,607) |
| Four-state set, RTL | 9 passed | 9 passed |
| Four-state set, netlist | outside the release | 9 passed, whole |
| CI set on the netlist | 48 passed | 48 passed |
| Host link model | single run at its 300 s limit | four configurations passed, 54 to 81 s each |

## Whole design

Least slack of each clock in ns, whole-cycle and half-cycle paths both taken against their own
required time (flow report), with the trace unit:

| Seed | core | usb | ref | cap0 | cap1 | cap2 | cap3 | osc | Router1 (s) |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 6.46 | 6.65 | 19.69 | 2.51 | 2.36 | 2.96 | 3.07 | 27.52 | 840 |
| 2 | 6.53 | 5.93 | 19.69 | 1.29 | 2.84 | 2.25 | 3.11 | 27.98 | 459 |
| 3 | 5.78 | 3.40 | 18.93 | 1.12 | 2.28 | 1.83 | 2.61 | 27.76 | 6,539 |
| 4 | 6.22 | 3.58 | 18.96 | 1.72 | 2.46 | 2.80 | 2.85 | 27.86 | 1,540 |
| 5 | 6.82 | 2.42 | 19.60 | 1.42 | 3.01 | 1.81 | 2.79 | 27.62 | 561 |
| 6 | 6.22 | 6.19 | 19.21 | 2.51 | 2.69 | 2.10 | 2.95 | 27.78 | 541 |
| 7 | 7.24 | 5.21 | 19.81 | 1.10 | 2.09 | 1.27 | 2.88 | 27.35 | 661 |
| 8 | 6.33 | 5.92 | 19.49 | 1.98 | 2.32 | 1.47 | 3.02 | 27.99 | 3,890 |

    Summary: worst setup slack 2.36 ns (subsystem.capture_clock[1]), 0 hold violations, 32546 LUT4, 188 DP16KD.
    Summary: worst setup slack 1.29 ns (subsystem.capture_clock[0]), 0 hold violations, 32546 LUT4, 188 DP16KD.
    Summary: worst setup slack 1.12 ns (subsystem.capture_clock[0]), 0 hold violations, 32546 LUT4, 188 DP16KD.
    Summary: worst setup slack 1.72 ns (subsystem.capture_clock[0]), 0 hold violations, 32546 LUT4, 188 DP16KD.
    Crossings: PASS, 1920 destination pins in 218 groups, least margin 2.64 ns (usb_sample to usb, (top)).
    Crossings: PASS, 1920 destination pins in 218 groups, least margin 2.10 ns (usb_sample to usb, (top)).

The core clock's worst path is the accumulator's stored partial sum into its adder (seed 1,
6.46 ns); the aperture's paths in the delay generator and channel datapath are not among the
worst. Seeds 3 and 8 routed for 6,539 and 3,890 s, against 459 to 1,540 s for the others.

![placement, seed 1, coloured by unit](placement-seed1.png)

## Trace taps

Seeds 1 to 8 with the trace unit (pnr-afd45d62a1c8) and without it (pnr-b1eb2496cd6c), by
`make -C flow variants` inside the release target. No clock's worst path touches the trace unit
or a tap register on any seed, so part (a) of the bar holds. The rank test finds a loss:

| Clock | Median with ns | Median without ns | Change ns | p | Holm level | Loss found at 80 % ns | Verdict |
|---|---|---|---|---|---|---|---|
| core_clock | 6.393 | 5.781 | +0.622 | 0.999 | 0.0250 | 0.71 | no loss shown |
| ref_clock | 19.547 | 19.678 | -0.169 | 0.221 | 0.0125 | 0.86 | no loss shown |
| capture_clock[0] | 1.571 | 2.486 | -0.950 | 0.00521 | 0.0083 | 0.97 | loss |
| capture_clock[1] | 2.409 | 3.512 | -0.830 | 0.000311 | 0.0050 | 0.65 | loss |
| capture_clock[2] | 1.968 | 3.186 | -1.157 | 0.00148 | 0.0063 | 1.02 | loss |
| capture_clock[3] | 2.917 | 3.423 | -0.522 | 0.000932 | 0.0056 | 0.47 | loss |
| osc_domain_clock | 27.774 | 27.986 | -0.212 | 0.0141 | 0.0100 | 0.40 | no loss shown |
| usb_clock (fabric) | 15.675 | 15.675 | +0.000 | 1 | 0.0500 | 0.10 | no loss shown |
| usb_io_clock | 5.566 | 6.728 | -1.016 | 0.00233 | 0.0071 | 2.43 | loss |
| usb_sample_clock | 15.776 | 15.773 | +0.000 | 0.483 | 0.0167 | 0.08 | no loss shown |

    trace taps: not met

Least slack per seed, ns:

| Clock | Build | Seed 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|---|
| capture_clock[0] | with | 2.511 | 1.285 | 1.121 | 1.721 | 1.420 | 2.509 | 1.100 | 1.981 |
|  | without | 2.362 | 2.151 | 2.630 | 2.449 | 2.523 | 2.378 | 2.803 | 3.092 |
| capture_clock[1] | with | 2.360 | 2.838 | 2.279 | 2.459 | 3.006 | 2.693 | 2.089 | 2.316 |
|  | without | 3.511 | 3.547 | 3.513 | 3.100 | 3.531 | 3.642 | 3.160 | 2.776 |
| capture_clock[2] | with | 2.955 | 2.248 | 1.831 | 2.799 | 1.805 | 2.104 | 1.273 | 1.474 |
|  | without | 2.749 | 2.968 | 2.856 | 3.546 | 2.785 | 3.521 | 3.407 | 3.404 |
| capture_clock[3] | with | 3.072 | 3.109 | 2.611 | 2.848 | 2.787 | 2.951 | 2.883 | 3.024 |
|  | without | 3.774 | 3.630 | 3.595 | 3.399 | 2.980 | 3.446 | 3.400 | 3.100 |
| core_clock | with | 6.455 | 6.528 | 5.781 | 6.217 | 6.816 | 6.221 | 7.243 | 6.331 |
|  | without | 5.857 | 5.831 | 5.711 | 5.759 | 5.497 | 6.176 | 5.745 | 5.803 |
| osc_domain_clock | with | 27.525 | 27.979 | 27.763 | 27.856 | 27.618 | 27.785 | 27.348 | 27.991 |
|  | without | 27.643 | 27.987 | 28.096 | 28.041 | 27.967 | 28.131 | 27.984 | 27.881 |
| usb_io_clock | with | 6.648 | 5.925 | 3.401 | 3.584 | 2.421 | 6.193 | 5.213 | 5.920 |
|  | without | 5.631 | 6.718 | 6.724 | 6.942 | 6.036 | 6.731 | 6.934 | 6.784 |

The worst capture paths with the trace unit start at start_ahead or label and end at
sample_aligned or check_failed on 7 of the 14 capture clock 0 and 2 seed-clocks of seeds 1 to 7,
and at the word register on 5; without the trace unit the worst capture paths lie inside the
capture unit too, with more slack. Release 1.0's image, with the same capture unit and trace unit,
showed no loss by the same test (runs/2026-12-23-trace-taps-test), so the aperture's 1,287 LUT4
in the core changed where the placer puts the capture control beside the trace FIFO. Three
attempts to remove the loss missed: the trace FIFO in block RAM held beside the bank
(runs/2026-12-23-trace-taps-tapsfix-c), the tap taken off the label register
(runs/2026-12-23-trace-taps-tapsfix-a) and the capture checks taken from flops
(runs/2026-12-23-trace-taps-tapsfix-b). The best of them, attempt A, leaves a loss on capture
clock 2 (-0.67 ns), osc (-0.39 ns) and usb_io (-0.80 ns). Every clock meets on every seed of
every build, with 1.10 ns or more.

## After the run

restart_repeated alone at full size, with the release binary and a limit of 600 ms
(`+only=restart_repeated`, after link_sync_id and program_case): 3 passed, 0 failed in 15 min 13 s.
Both restarts got LINK_READY 550 us after the first sync sequence, and the first line after each
was frame 1 or 2, line 1, with RESTART set. The whole full-size set was not run again with the
new limit.

Each other test of the full-size set was then run once at full size on its own, side by side
with the same binary and a limit of 600 ms, after link_sync_id and program_case
(`+only=<test>`): single_frames, frame_rate, frame_rate_traced, frame_rate_aperture,
register_latency_full, back_pressure_20ms, clock_loss_mid_pass, late_slip_full and the five
other restart tests all passed (338 to 1,581 s each; frame_rate 171.9 frames/s; back_pressure_20ms
8 triggers against 8 allowed, none lost). history_sample_zero failed alone (32 errors), because it
reads the history that an earlier test's frames leave; after single_frames
(`+only=single_frames +then=history_sample_zero`) it passed. These runs are not the set in one
sequence, which remains to be run with the new limit.

## Not run

The capture floorplan row has no item. The timing budget's figures (doc/timing_budget.rst) were
not derived again from this run's routed delays; the report's pad-sample and bridge-clock checks
passed on seeds 1 to 4.
