# Line coverage of the top-level testbench

The coverage build is the top-level testbench's own Verilator build with `--coverage-line` added (`--timing` kept), compiled into a folder of its own. `make -C tests/top coverage` runs the CI set on it, converts the coverage data with `verilator_coverage --write-info` and `--annotate`, and totals the lines of every file in the FPGA source list with `flow/coverage.py`. The testbench and the ECP5 primitive models carry coverage points too, but they are not in the source list and are left out of the figure. No line is waived or excluded.

The target fails when the total is below 90 %, when the CI set failed in the coverage run, or when the data cannot be trusted. The script checks that the coverage file is complete against the points compiled into the model, and that the lcov file parses line by line and ends on a closed record. The figure is reported even after a failing CI run, so a shortfall and a test failure are both listed as failed checks.

## Result

The CI set passes in the coverage build (18 passed, 0 failed) and covers 96.7 % of the lines.

    total line coverage: 96.7 % (1792 of 1853 lines)
    PASS line coverage 96.7 % >= 90 %
    PASS CI set in the coverage run, exit status 0
    2 passed, 0 failed

A line is counted when Verilator places a line or branch point on it, which takes in every line of a procedural block or branch. Continuous assignments carry no line point, so purely structural files have no lines to count. The counts of all instances of a module are added, so a line is covered when any one instance executes it. The percentages are rounded down.

| File | Lines | Covered | % | Uncovered lines |
|---|---:|---:|---:|---|
| rtl/lib/lib_synchronizer.v | 7 | 7 | 100.0 | |
| rtl/lib/lib_reset_synchronizer.v | 7 | 7 | 100.0 | |
| fpga/lib/lib_clock_divider.v | 0 | 0 | | structural |
| fpga/lib/lib_clock_gate.v | 0 | 0 | | structural |
| fpga/lib/lib_deserializer.v | 0 | 0 | | structural |
| fpga/lib/lib_input_delay.v | 0 | 0 | | structural |
| fpga/mem/mem_dual_clock.v | 6 | 6 | 100.0 | |
| fpga/mem/mem_simple_dual_port.v | 5 | 5 | 100.0 | |
| rtl/accumulator.v | 58 | 57 | 98.2 | 178 |
| rtl/adder_tree.v | 2 | 2 | 100.0 | |
| rtl/backend_readout.v | 57 | 55 | 96.4 | 117-118 |
| rtl/beamformer.v | 0 | 0 | | structural |
| rtl/channel_datapath.v | 78 | 78 | 100.0 | |
| rtl/delay_generator.v | 138 | 138 | 100.0 | |
| rtl/frame_backend.v | 32 | 32 | 100.0 | |
| rtl/frame_store.v | 7 | 7 | 100.0 | |
| rtl/frontend_capture.v | 233 | 228 | 97.8 | 244-245, 550-552 |
| rtl/frontend_monitor.v | 182 | 167 | 91.7 | 183-184, 249-254, 270-274, 290-291 |
| rtl/host_bridge.v | 71 | 70 | 98.5 | 160 |
| rtl/host_link.v | 210 | 200 | 95.2 | 178-179, 275-278, 316, 382, 447, 536 |
| rtl/iq_demodulator.v | 75 | 71 | 94.6 | 91, 200-201, 203 |
| rtl/pixel_lateral_engine.v | 25 | 25 | 100.0 | |
| rtl/pixel_pipeline.v | 0 | 0 | | structural |
| rtl/pixel_serial_multiplier.v | 8 | 8 | 100.0 | |
| rtl/registers.v | 291 | 268 | 92.0 | 252-253, 255, 261-262, 264, 270-271, 273, 279-280, 282, 287-289, 291, 367-370, 457-459 |
| rtl/reset_controller.v | 48 | 48 | 100.0 | |
| rtl/sample_timebase.v | 78 | 78 | 100.0 | |
| rtl/sequencer.v | 162 | 162 | 100.0 | |
| rtl/square_root.v | 7 | 7 | 100.0 | |
| rtl/stream_fifo.v | 40 | 40 | 100.0 | |
| fpga/fpga_top.v | 26 | 26 | 100.0 | |
| total | 1853 | 1792 | 96.7 | |

The figure moves slightly with the testbench seed, because the seed sets the host timing and the initial contents of unreset registers.

| Seed | Covered | % | CI set |
|---|---:|---:|---|
| 1 | 1792 of 1853 | 96.7 | 18 passed, 0 failed |
| 2 | 1792 of 1853 | 96.7 | 18 passed, 0 failed |
| 3 | 1799 of 1853 | 97.0 | 18 passed, 0 failed |

Seed 3 also reaches host_link.v 178-179 and 275-278 and iq_demodulator.v 91. Counted by point rather than by line (line and branch points of the same files, taken from the coverage file by hand and not by the target), seed 1 reaches 943 of 989 points (95.3 %). The points that the line figure cannot show are untaken implicit else branches and untaken arms of conditional operators.

## Uncovered lines

The least covered files are frontend_monitor.v (91.7 %), registers.v (92.0 %), iq_demodulator.v (94.6 %) and host_link.v (95.2 %). The 61 lines left by seed 1 fall into the groups below. No reset branch is among them, because every reset branch runs at power-on and again in the reset tests.

| Group | Lines | Where |
|---|---:|---|
| Register features the CI set does not use | 29 | registers.v 252-291 (clamping of LINES, DEPTHS, ANGLES, CAPTURE_LENGTH and NOMINAL_PHASE), 457-459 (NOMINAL_PHASE write), frontend_monitor.v 183-184, 252-254, 270-274 (FE_REALIGN) |
| Front-end recovery paths | 7 | frontend_monitor.v 249-251 (capture domain lost during alignment), 290-291 (offset changed at realignment), frontend_capture.v 244-245 (frame check fails during word verification) |
| Link error and reset corners | 11 | host_link.v 178-179 (a byte other than 0xFF while hunting), 275-278 (core reset while a request waits for the register file), 316 (second bad opcode inside the hold-off), 382 (header gathering out of order), 447 (header word where payload is due), 536 (register response dropped because the usb side went down), host_bridge.v 160 (bus turn with the host byte already gone) |
| Saturation | 5 | iq_demodulator.v 91 (mixer, negative), 200-201 and 203 (output rounding), accumulator.v 178 (frame store rounding) |
| Unreachable defaults and guards | 9 | backend_readout.v 117-118 (the unused fourth state code), registers.v 367-370 (history readback time-out), frontend_capture.v 550-552 (trigger too late for the capture start) |

The tests below would cover each group. None was added, because the top-level testbench is not changed by this run.

- **Register clamping.** Extend register_map to write 0 and the maximum plus one to LINES, DEPTHS, ANGLES and CAPTURE_LENGTH, and 6 to each NOMINAL_PHASE, and read back 1 and 64, 16 and 512, 1 and 8, 16 and 2048, and 5. A NOMINAL_PHASE write should then be read back after a core reset, which must leave it unchanged.
- **FE_REALIGN.** Set CONTROL.FE_REALIGN for one front end between frames and check that FE_ALIGNED drops and returns with FE_OFFSET unchanged and the next frame exact. Set it during a RUN frame and check that realignment waits for the acquisition to end. Set it again while that front end is still aligning, for 252-254.
- **Front-end recovery.** Reset a capture domain (DOMAIN_RESET) while its front end is aligning after an earlier loss. In clock_loss the second stop is taken as a lost clock, which the monitor handles before it looks at the state. Delay one front end by a whole sample across a clock loss, so that it realigns to a new offset and FE_OFFSET_CHANGED is set (the phase sweep stays within one sample). Drop a bit-clock edge within the eight words that verify a new frame position.
- **Link corners.** Send non-0xFF bytes before the sync sequence, and two bad opcodes back to back. Add a core reset after the last byte of a HISTORY_DATA read, while the request waits for the register file, and a usb reset while a register read is open. Lines 382 and 447 need a usb-side restart with part of a cut packet left in the stream FIFO. Whether that can happen from the pins was not established, and a formal cover property on host_link would settle it. host_bridge.v 160 needs the host's last byte to be taken in the cycle the bus turns, which a sweep of the bridge model's byte timing would find.
- **Saturation.** Program FIR_COEFF for a gain of several times unity on a full-scale case, so that I and Q saturate at both signs (200-203). The frame store saturation (accumulator.v 178) needs a compounded sum within 32 of 2^23, which a unit test of the accumulator reaches directly and the top-level case does not. The negative mixer saturation (line 91) cannot be reached from table and frame store values, because the most negative product shifted by 17 is -131,071. Seed 3 reaches it only from the random contents of the product register before the first table write. The positive saturation (line 89) is counted as covered, but the CI case's mixer entries (-130,813 to 131,071) and frame store words (-10,863 to 11,681) cannot produce it, so it also comes from the initial register contents. Only a MIXER_COS entry of -131,072 met by a frame store word of -131,072 reaches it.
- **Unreachable defaults and guards.** The default of the readout state machine needs an upset of its state register. By our reading of the RTL the other two cannot be reached from the pins either. The history readback is accepted only while the sequencer is idle, and it is then served within the delay pipeline's latency, so the 48-cycle time-out is a guard. The late-trigger branch needs a capture start that has already passed. That does not occur, because T + START_OFFSET lies at least two samples after the request while the newest word in the capture domain is ADC_LATENCY samples old. A unit test of frontend_capture with a trigger time in the past would cover it. These lines stay in the figure as uncovered.

## Silicon library cells

The FPGA build compiles fpga/lib in place of four cells of rtl/lib (clock divider, clock gate, deserializer, input delay), so those four are not in the figure. In a side run with the rtl/lib cells in place of fpga/lib (the ECP5 models stayed in the compile for the PLL), the CI set again passed 18 to 0 and covered every one of the 22 lines of the three cells that have line points. The input delay is structural. That run used `DUT_SOURCES`, and the coverage target does not repeat it.

## Bad input

The check was run on damaged data, and each run failed:

| Input | Output |
|---|---|
| coverage file cut in mid-line | `FAIL coverage: .../cut_mid.dat: last line is cut off`, `0 passed, 1 failed` |
| coverage file cut after 1,000 lines | `FAIL coverage: 766 points of the model are missing from .../cut_line.dat`, `0 passed, 1 failed` |
| empty coverage file | `FAIL coverage: .../empty.dat: not a coverage file`, `0 passed, 1 failed` |
| missing coverage file | verilator_coverage error, `FAIL coverage: .../missing.dat not readable`, `0 passed, 1 failed` |
| lcov file cut after 800 lines | `FAIL coverage: .../cut.info: last record is cut off`, `0 passed, 1 failed` |
| lcov file with a malformed DA line | `FAIL coverage: .../garbled.info:3: cannot parse`, `0 passed, 1 failed` |
| source list naming a file with procedural code but no data (rtl/lib/lib_clock_gate.v) | `FAIL coverage: no coverage data for rtl/lib/lib_clock_gate.v`, `0 passed, 1 failed` |
| model folder with no build | `FAIL coverage: no coverage points in the model build ...`, `0 passed, 1 failed` |
| minimum raised to 97 % | `FAIL line coverage 96.7 % >= 97 %`, `0 passed, 1 failed` |
| CI run status 1 | `FAIL CI set in the coverage run, exit status 1`, `1 passed, 1 failed` |

verilator_coverage itself accepts the cut and the empty coverage files without an error. These are caught only by the script.

## What was run

    make -C tests/top BUILD=$PWD/build/coverage coverage
    make -C tests/top BUILD=$PWD/build/coverage coverage SEED=2 COVERAGE_DATA=... COVERAGE_INFO=...
    make -C tests/top BUILD=$PWD/build/coverage coverage SEED=3 COVERAGE_DATA=... COVERAGE_INFO=...
    make -C tests/top BUILD=$PWD/build/coverage coverage-report COVERAGE_DATA=<damaged file> ...

The coverage build takes about 3 minutes and the CI set about 80 s on it. The full set, the Icarus smoke test and the netlist were not run with coverage. Toggle, expression and FSM coverage were not measured.

## Weaknesses

- Continuous assignments (about 120 `assign` lines in rtl/ and the whole of beamformer.v and pixel_pipeline.v) are outside line coverage, so the figure says nothing about them.
- Instances are summed, so a line that only one of the four front ends reaches counts as covered for all four.
- A line is covered when any point on it is hit, so an `if` line counts even when one side of the test never occurs.
- Registers without a reset start from random values, and lines reached only from those values in the first cycles count as covered (iq_demodulator.v 89, and 91 with seed 3).
- The point check compares the coverage file with the points found in the generated C++ of the model build. It depends on the form of Verilator 5.046's generated code and must be checked again after a Verilator update.

## With trace capture, SPI, the usb PLL and the arrival reference (commit 36d408c)

`make -C tests/top JOBS=4 coverage` on the CI set of 41 tests: 41 passed, 0
failed, and line coverage 97.5 % (2,434 of 2,496 lines), against 96.7 % (1,792
of 1,853) before. The new units: frontend_spi.v 100 %, trace_fifo.v 100 %,
trace_capture.v 97.8 % (393 to 398 and 419 uncovered), stream_arbiter.v
97.6 % (63), register_router.v 89.4 % (67 and 68, the BAD_ADDRESS answer of a
build without the trace unit, which the CI build never is). registers.v fell
to 91.8 %: the lines uncovered are the clamping of out-of-range frame
parameters and the NOMINAL_PHASE write pulse of an unwritten unit. The
build took 11.8 minutes with eight place-and-route runs beside it.
