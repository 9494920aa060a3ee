# Top-level testbench on the whole design

The testbench drives fpga_top at its pins (sim/top): 40 LVDS pairs bit by bit
at 375 Mb/s with per-front-end skews drifting over 16 +/- 10 ns, the 245-style
bridge chip at 60 MHz and a host that parses every packet. Every IQ word and
header field is compared with the bit-exact model's case files. Verilator
5.046 with --timing, two-state with randomized initial values.

## CI set, short frames

Case: 4 lines x 32 depths, 2 angles, 256-sample capture (tests/cases/top_short.txt).
`make -C tests/top` at commit 05c9c62, inside `make ci` from a clean clone:

    PASS link_sync_id
    PASS register_map
    PASS program_case
    PASS single_frames
    PASS history_sample_zero
    PASS decimation
      note at 1785940 ns: 16 triggers during the stop, 13 frames in all, none lost
    PASS back_pressure
      note at 2200120 ns: 40 reads, 40 sent during a line packet, worst latency 4583 ns (bound 72333 ns)
    PASS register_latency
    PASS table_write_busy
    PASS smaller_next_frame
    PASS ref_reset
    PASS cap_reset
    PASS clock_loss
    PASS missing_edge
    PASS gap_96ns
    PASS phase_sweep
    PASS usb_reset
      note at 5785840 ns: 9 reads answered RESET in six core resets
      note at 6037540 ns: open packet padded with 115 zero bytes
    PASS core_reset
    18 passed, 0 failed

It builds in about 2 minutes and runs 6.3 ms of simulated time in about
1 minute.

The first run on the design, before two fixes, gave 17 passed, 1 failed. The
miss was register_map, which expected the ANGLE_WEIGHT reset value of 32 that
the interface specification gave before the word-width study moved it to 255.
The testbench now expects 255.

## Full set, full-size frames

Case: 64 lines x 512 depths, 8 angles, 2,048 samples (tests/cases/top_full.txt).
`make -C tests/top full` at commit 05c9c62, 32 minutes:

    PASS link_sync_id
    PASS program_case
      note at 14489200 ns: 1 frames, numbers from 0, 64 lines checked
    PASS single_frames
    PASS history_sample_zero
      note at 59669600 ns: frame period 5807608 ns, 172.1 frames/s
      note at 59669600 ns: trigger interval 726016 ns; less the capture window that leaves 32908 core cycles per pass for 32768 pixels
    PASS frame_rate
      note at 81545160 ns: 60 reads, 60 sent during a line packet, worst latency 68583 ns (bound 72333 ns), worst 2045 bytes between
    PASS register_latency_full
      note at 139315000 ns: 8 triggers during the stop, 6 frames in all, none lost
    PASS back_pressure_20ms
    PASS clock_loss_mid_pass
    8 passed, 0 failed

The frame rate test runs frames back to back with the bridge modelled at
42 MB/s: 5.808 ms per eight-angle frame, 172.1 frames/s, against the 5.77 ms
of the frame timing arithmetic. A pass takes 32,908 core cycles for 32,768
pixels, the rest being the pass start lead and pipeline drain.

The full set was run again at commit 98a921a, after the word-enable change in
the front-end capture: 8 passed, 0 failed, with the same frame period.

## Runs that failed, and the fixes

| Run | Result | Cause | Fix |
|---|---|---|---|
| full set, commit 00cf3c0 | 3 passed, 5 failed | single frames stopped after 60 of 64 lines at the test's time-out | the testbench budgeted the readout at 42 MB/s, but the host link writes at most 30 MB/s (4.39 ms a frame); the budget now uses 30 MB/s |
| same | clock_loss_mid_pass failed | a front end lost during the last pass did not set LOST in its frame's headers | the sequencer gathers lost and flagged bits until frame_done |
| same | register_latency_full failed at 68.6 us | bound taken at 42 MB/s | bound is one full-rate packet at the host link's 30 MB/s (72.3 us with the crossings) and at most 2,072 bytes between |

## Four-state run

`make -C tests/top smoke-icarus` (Icarus 13, four-state) at commit c8eeb16:
link, programming and two frames, 3 passed, 0 failed, with no unknown value
on a usb or pulser control output after reset. Before that commit Icarus could
not elaborate frontend_capture, which used a register before declaring it.

## Not covered

- The 20 ms host stop is too short to show the pipeline head stalling; it shows
  only that nothing is lost.
- An access in the first cycle after a ref or capture reset cannot be placed
  from the pins. The unit testbenches of the capture side and control make it.
- The skew drifts within 16 +/- 10 ns, not over the full 0 to 32 ns.
- Expected outputs exist for no mask and for each single front end masked.

## CI set at full design size (commit 0c0161a)

The CI set grew to 41 tests with the link-flow tests (every-edge host link
under no, random, burst and 42 MB/s refusals), the realignment and late-slip
tests, and the trace and SPI tests. `bash .ci/run` from a clean clone with an
empty HOME:

    PASS link_sync_id ... PASS core_reset          (the 18 earlier tests)
    PASS link_flow_none, link_flow_random, link_flow_burst, link_flow_rate
    PASS realign_lower_edge, realign_upper_edge, realign_ambiguous, realign_board_reset
    PASS late_slip
    PASS trace_registers, trace_delay, trace_channel_sum, trace_accumulator,
         trace_iq, trace_events_force, trace_stop, trace_capture_loss
      note at 15513428 ns: 16 reads during trace packets, worst latency 48816 ns
        (bound 52523 ns), worst 2045 bytes between, 9 frames during the dump
    PASS trace_dump_latency
    PASS spi_registers, spi_imaging, spi_clock_loss, spi_power_down, spi_resets
    PASS top: 41 passed in 554 s
    544092 passed, 0 failed          (whole CI, 9.5 minutes)

Two testbench faults were found on the way. All the tests had been inlined
into one Verilator coroutine of 240,000 lines, which took over 25 minutes to
compile; each group of tests now runs from an initial block of its own and
the testbench builds in about 4.5 minutes. The test plan held 40 entries, so
the 41st test ran with an empty name; the plan now holds 64 and an overflow
fails setup. The bridge clock also reaches the FPGA pin 1.36 ns after the
bridge's edge, because with the usb PLL fed back from its own global net the
model PLL's edge fell in the bridge model's time step and the bridge saw
usb_rd_n a cycle early.

## Full-size set at the full-size design (commit 36d408c)

`make -C tests/top full`: 64 lines x 512 depths, 8 angles, 2,048-sample
captures, the bridge at 42 MB/s. 10 passed, 0 failed in 87 minutes of wall
time (with place and route beside it):

    PASS frame_rate
      note: readout of 6 frames: 131840 bytes each in 3129869 ns on average, 42.1 MB/s
      note: frame period 5816320 ns, 171.9 frames/s
    PASS frame_rate_traced          (a CHANNEL_SUM trace armed that never fires)
      note: readout of 4 frames: 131840 bytes each in 3131387 ns on average, 42.1 MB/s
      note: frame period 5816325 ns, 171.9 frames/s
    PASS register_latency_full
      note: 60 reads, 60 sent during a line packet, worst latency 48816 ns (bound 52523 ns)
    PASS back_pressure_20ms
    PASS clock_loss_mid_pass
    PASS late_slip_full             (a 96 ns gap in the last marker interval of a
                                     2,048-sample capture: LOST in the header, the
                                     frame equal to the masked model)

Every IQ word equals the model in every test. The frame period grew from
5.808 ms to 5.816 ms with the capture-done check (up to 2.05 us an angle),
and the readout at 42.1 MB/s takes 3.13 ms of the 5.1 ms window, against
4.40 ms at the earlier 30 MB/s.

## Four-state run (commit 2d0c219)

`make -C tests/top smoke-icarus` after the trace and SPI tests were made to
elaborate in Icarus 13 (functions with output arguments became tasks, and
declarations moved ahead of their first use): 3 passed, 0 failed, with no
unknown value on a usb or pulser control output after reset. A copy of
fpga_top with pulser_enable driven to x fails it (1 passed, 2 failed). CI now
checks that Icarus elaborates the testbench.
