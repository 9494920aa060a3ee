# Release 1.0 run

We ran the release target from a clean clone of 57e40ae, with an empty HOME
and an empty build folder, on the 15-core machine:

    git clone <main> release && cd release
    HOME=<empty> make -j14 full

`make full` runs every full-size item side by side and writes each item's log
and exit status to build/release. flow/release.py then reads them into one
table of the README's status targets. Tools: Yosys 0.69+post, nextpnr-ecp5
0.11.1 (static placer, router1), Verilator 5.046, Icarus Verilog 13.0,
rumur from Debian's packages. The run started at 23:35 and its last item,
the full-size set, ended at 02:44.

## Items

| Item | Command | Result | Ended |
|---|---|---|---|
| ci | `python3 tests/ci.py` | 544,329 passed, 0 failed (top-level CI set 48, with random refusals 48, restart set 8) | 23:54 |
| model | `make model` | accumulator and its variants passed, planted bugs caught; host link single run stopped at its 300 s limit (exit 2) | 23:41 |
| flow | `make -C flow full` | seeds 1 to 4 routed, every clock met, 0 hold violations, crossings passed, bitstream of seed 1 | 00:26 |
| variants | `make -C flow variants` | the build without the trace unit on seeds 1 to 4, crossings passed; trace taps not met (exit 2) | 00:41 |
| top-full | `make -C tests/top full` | 16 passed, 0 failed (the ten tests of the earlier set and the six restart tests) | 02:44 |
| coverage | `make -C tests/top coverage` | 97.6 % (2,502 of 2,563 lines) | 00:07 |
| fourstate-top | `make -C tests/top fourstate-icarus` | 9 passed, 0 failed | 00:03 |
| netlist | `make -C tests/netlist TESTS=ci` | 48 passed, 0 failed, as one sequence | 01:18 |
| word-widths | `python3 -m model.word_widths` | 0 full-scale misses | 23:36 |
| utilization | `make -C flow utilization` | 32,360 LUT4 by unit, 31,175 flat | 23:55 |
| ooc-* | `make -C flow ooc-<unit>` | ten units, each met a third above its clock | 23:36 to 23:43 |

## Whole design

Least slack of each clock in ns, whole-cycle and half-cycle paths both taken
against their own required time (flow report):

| Seed | core | usb | ref | cap0 | cap1 | cap2 | cap3 | osc | Router1 (s) |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 5.45 | 5.93 | 18.73 | 2.04 | 3.19 | 2.17 | 3.50 | 27.67 | 1,562 |
| 2 | 6.18 | 5.66 | 19.51 | 1.50 | 3.16 | 2.80 | 3.05 | 27.68 | 578 |
| 3 | 6.14 | 5.55 | 18.52 | 2.60 | 3.10 | 2.98 | 3.06 | 27.98 | 868 |
| 4 | 5.72 | 5.93 | 19.01 | 2.52 | 3.15 | 1.71 | 2.99 | 27.10 | 697 |

    Summary: worst setup slack 2.04 ns (subsystem.capture_clock[0]), 0 hold violations, 31287 LUT4, 188 DP16KD.
    Summary: worst setup slack 1.50 ns (subsystem.capture_clock[0]), 0 hold violations, 31287 LUT4, 188 DP16KD.
    Summary: worst setup slack 2.60 ns (subsystem.capture_clock[0]), 0 hold violations, 31287 LUT4, 188 DP16KD.
    Summary: worst setup slack 1.71 ns (subsystem.capture_clock[2]), 0 hold violations, 31287 LUT4, 188 DP16KD.
    Crossings: PASS, 1920 destination pins in 218 groups, least margin 2.34 ns (usb_sample to usb, (top)).

The worst capture paths are inside the capture unit (start_ahead to
check_failed and sample_aligned, label to sample_aligned, word_state to
word). The only half-cycle paths are the falling-edge marker samples into
the word logic, with 3.21 ns or more, so the reset path of fafddd7 is gone.
Seed 1 routed for 26 minutes while the other items ran beside it.

![placement, seed 1, coloured by unit](placement-seed1.png)

## Trace taps

No clock's worst path touches the trace unit or a tap register on any seed.
The worst trace path of each capture clock is the trace FIFO's write pointer
logic, with 3.35 to 4.75 ns. The spread part of the bar is not met:

    trace taps: not met
    - capture_clock[0] seed 2: least slack 1.500 ns, below the 2.050 to 3.261 ns of the seeds without the trace unit
    - capture_clock[2] seed 4: least slack 1.712 ns, below the 2.404 to 3.371 ns of the seeds without the trace unit
    - osc_domain_clock seed 4: least slack 27.096 ns, below the 27.762 to 28.169 ns of the seeds without the trace unit
    - usb_sample_clock seed 1: least slack 15.837 ns, above the 15.765 to 15.780 ns of the seeds without the trace unit

Ten of the 40 least slacks lie outside the spread: seven below it (capture
clocks 0 and 2 on two seeds each, osc on three) and three above it.

| Run | Worst path in the trace unit | Least capture slack with | Outside the spread |
|---|---|---|---|
| bf7caec (runs/2026-12-23-trace-taps) | capture clocks 0 and 3 on seeds 3 and 4 (FIFO write enable) | 1.44 ns | 16 of 40 |
| 57e40ae, registered full flag | none | 1.50 ns | 10 of 40 |

## Host link model

The release run's model item failed: the single host link run, 57,315,314
states, reached the Makefile's 300 s limit with every other item beside it.
The model was then split into four configurations (7a122ce), and `make model`
at that commit passed (exit 0): 14,960,604, 13,144,762, 12,191,794 and
19,063,728 states in 54, 74, 65 and 87 s on four threads, every one of the 22
covers hit, and every planted bug caught.

## Release table

| Item | Target | Result | Verdict |
|---|---|---|---|
| Fixed point against floating point, point and cyst phantoms at full size | 0.5 dB in CR, CNR and GCNR, one pixel in 6 dB widths | 0 full-scale misses, exit 0 | met |
| Accumulator pipeline model (Murphi) | no error, under 5 min | 3 passed, 0 failed, exit 2 | MISS |
| Host link model (Murphi) | no error, under 5 min | 0 passed, 1 failed, exit 2 | MISS |
| Unit timing out of context, a third above the clock | 66.7 MHz core, 125 MHz capture, 80 MHz usb | least slack delay_generator 4.20 ns, channel_datapath 7.71 ns, frame_backend 2.28 ns, registers 6.22 ns, sequencer 6.79 ns, frontend_monitor 2.48 ns, trace_capture 6.86 ns, frontend_spi 10.80 ns, host_link 3.38 ns, frontend_capture 1.38 ns | met |
| Whole design at full size, every clock with real I/O, seeds 1 to 4 | 50, 31.25, 60 and 93.75 MHz, no hold violation | least slack 1.50 to 2.60 ns on seeds 1 to 4, 0 hold violations | met |
| Trace taps against no taps, same seeds | no clock's worst path in the trace unit or a tap register, and each clock's least slack within the spread of the four seeds without the trace unit | not met, 10 misses | MISS |
| Utilization | within the device | 31287 LUT4, 188 DP16KD | met |
| Unit sizes against the estimates | counted by unit, estimates unchanged | 32,360 LUT4 by unit, exit 0 | met |
| Clock crossings bounded in the routed delays | every crossing on a listed structure, within its bound | PASS on seeds 1 to 4 (1920 destination pins in 218 groups, least margin 2.34 ns (usb_sample to usb, (top)) on seed 1) | met |
| Bitstream | packs | 1360766 bytes, seed 1, flow exit 0 | met |
| USB FIFO timing budget | closes with the assumed figures | pad samples and bridge clock check within their windows on seeds 1 to 4 | met |
| Host link writes and response latency | a byte on every edge the bridge is ready, 42 MB/s; response within one full-rate packet at 42 MB/s | 16 passed, 0 failed, exit 0; 42.1 MB/s | met |
| SPI master unit testbench | every check passes, timing mutants caught | 211 passed | met |
| Trace unit testbench | every check passes, planted faults caught | 406 passed | met |
| Host link unit testbench | every check passes, mutants caught | 50 passed | met |
| Top-level testbench, CI set (short frames, stalls, errors, resets, drifting clocks, word-edge drift, trace and its limits, SPI, realignment, late slip, link flow, bridge clock stops) | every IQ word equal to the model, every check passes | 48 passed | met |
| Bridge refusals, CI set with random refusals on both bridge flags | every check passes | 48 passed | met |
| Host restart tests (mid line packet, mid trace dump, each byte of a write, idle link, write ending in 0xFF, repeated) | every check passes, a whole frame equal to the model after each | 8 passed; 16 passed, 0 failed, exit 0 | met |
| Word edge rule (specification, Word edges) | FE_OFFSET steps where the rule places it, with both bit-clock polarities, and no mislabel while a skew drifts across it | 48 passed; 445 passed | met |
| Issue order check of the pixel pipeline | every planted wrong order reported | 542689 passed | met |
| CAPTURE_WORDS across a clock loss | at most 3 words sent before the loss missing | 48 passed | met |
| CAPTURE_WORDS labels against the pulser | every label exact through TRIGGER_TIME | 48 passed | met |
| Top-level testbench, full-size set | every IQ word equal to the model, at least 170 frames/s, with a trace armed | 16 passed, 0 failed, exit 0; 171.9 frames/s | met |
| Four-state Icarus run (resets, clock loss, bridge clock stop) | no unknown control output after its domain's reset | RTL 9 passed, 0 failed, exit 0 | met |
| Smoke test on the synthesized netlist, run as the whole CI set | passes | 48 passed, 0 failed, exit 0 | met |
| Line coverage of the RTL by the CI set | 90 % | 97.6 %, 2 passed, 0 failed, exit 0 | met |
| CI (`make ci` from a clean clone, empty HOME) | passes, about 20 minutes | 544329 passed, 0 failed, exit 0 | met |
| Hand-off check: FPGA library cells and memory wrappers against their silicon versions, no ECP5 cell in the subsystem RTL | every port and parameter equal, no FPGA cell | 55 passed | met |
| Flow report and release checks | a half-cycle path's slack reported against half a period; the release table fails on a miss, a missing item and an unparsable log | 5 passed; 5 passed | met |
| Capture logic beside its bank (floorplan) | the architecture's placement | no full-size item gives this result | NOT RUN |
| Planted faults | every fault caught | 4 passed | met |

release: not met, 27 met, 3 missed, 1 not run, 0 unparsed

The table was made by flow/release.py with the README as landed, from the
logs of this run. The accumulator row reads MISS because the
model item as a whole exited 2 on the host link time-out, although the
accumulator runs passed. The floorplan row has no item that measures it.

## Not run or not met

- The four-state set on the netlist (about two and a half hours in Icarus) is
  outside the release. Parts of it passed in runs/2026-12-23-netlist-and-fourstate.
- The burst-refusal CI set was not run in the release run (45 passed at
  343a107).
- Trace taps and the capture floorplan are not met, as above and in the
  README's known issues.
