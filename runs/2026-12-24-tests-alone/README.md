# Tests alone at the release 1.2 testbench

Every test of the CI set, the full-size set, the restart set and the aperture set was run once
on its own, after link_sync_id and program_case, to show that no test's result depends on a test
before it (the specification's rule that a test passes alone and in its set). The runs used
`make -C tests/top alone-set`, which takes the names of a set's tests from the testbench itself
(`+list`) and runs each with `+only=NAME` in a simulation of its own:

    make -C tests/top alone-set ALONE=short    ALONE_JOBS=6   # CI set, short case
    make -C tests/top alone-set ALONE=full     ALONE_JOBS=9   # full-size set, with the aperture image
    make -C tests/top alone-set ALONE=restart  ALONE_JOBS=4   # restart set, short case
    make -C tests/top alone-set ALONE=aperture ALONE_JOBS=4   # aperture set, its case and three images

The Verilator binary was built at 67dc1c1, whose testbench is the release 1.2 commit's
(fc94d4d) with `+list` added, and every run used seed 1. They ran niced beside the release 1.2
run on the 15-core machine at a load of 20 to 25, so the wall times are only a guide.

## Result

All 84 runs passed: 49 of 49 in the CI set, 17 of 17 in the full-size set, 8 of 8 in the restart
set and 10 of 10 in the aperture set. Each run ended "3 passed, 0 failed" (link_sync_id,
program_case and the test). The full-size tests took 5 to 46 % of their limits of simulated time
alone; on the short sets the largest share was register_latency's, 1.42 ms of its 5.6 ms (25 %).

The check fails on a bad input: with a test name the testbench does not know,

    make -C tests/top alone-set ALONE=short ALONE_ONLY=no_such_test
    FAIL no_such_test alone (49 s): error at 531700 ns in no_such_test: unknown test
    0 passed, 1 failed

By its code (tests/top/alone.py) it also fails when the testbench lists no test for the set or a
run gives no summary line; those two paths were not run.

The release 1.1 record's finding, history_sample_zero failing alone with 32 errors, is gone: it
runs a frame of its own and passed alone at full size (8.1 ms) and on the short case. The
earlier record of these runs (runs/2026-12-23-tests-alone) was made at dba234f, before the
bridge flush and the bridge model's latency timer, and found register_map depending on its place;
it passes alone here too.

| Test | Set | Result | Simulated ms | Limit ms | Wall s |
|---|---|---|---|---|---|
| link_sync_id | full-size set | PASS | 0.303 | 5.900 | 331 |
| program_case | full-size set | PASS | 3.243 | 15.000 | 461 |
| single_frames | full-size set | PASS | 8.028 | 58.600 | 596 |
| history_sample_zero | full-size set | PASS | 8.106 | 23.300 | 604 |
| frame_rate | full-size set | PASS | 43.899 | 103.900 | 1931 |
| frame_rate_traced | full-size set | PASS | 32.280 | 80.900 | 1675 |
| frame_rate_aperture | full-size set | PASS | 32.289 | 80.900 | 1672 |
| register_latency_full | full-size set | PASS | 26.449 | 58.000 | 1490 |
| back_pressure_20ms | full-size set | PASS | 53.478 | 120.800 | 2165 |
| clock_loss_mid_pass | full-size set | PASS | 16.059 | 40.900 | 960 |
| late_slip_full | full-size set | PASS | 24.312 | 114.600 | 1175 |
| restart_mid_line_packet | full-size set | PASS | 25.528 | 81.700 | 1233 |
| restart_mid_trace_dump | full-size set | PASS | 42.985 | 109.700 | 1555 |
| restart_mid_command | full-size set | PASS | 25.528 | 201.400 | 752 |
| restart_idle_link | full-size set | PASS | 17.134 | 44.100 | 499 |
| restart_write_ff_tail | full-size set | PASS | 25.528 | 81.700 | 653 |
| restart_repeated | full-size set | PASS | 31.345 | 118.800 | 743 |
| register_map | CI set, short case | PASS | 0.502 | 6.800 | 192 |
| single_frames | CI set, short case | PASS | 0.108 | 5.300 | 150 |
| history_sample_zero | CI set, short case | PASS | 0.133 | 5.500 | 152 |
| decimation | CI set, short case | PASS | 0.086 | 5.300 | 148 |
| back_pressure | CI set, short case | PASS | 1.040 | 7.000 | 134 |
| register_latency | CI set, short case | PASS | 1.419 | 5.600 | 138 |
| link_flow_none | CI set, short case | PASS | 0.173 | 14.800 | 69 |
| link_flow_random | CI set, short case | PASS | 0.204 | 14.800 | 64 |
| link_flow_burst | CI set, short case | PASS | 0.191 | 14.800 | 60 |
| link_flow_rate | CI set, short case | PASS | 0.189 | 14.800 | 49 |
| link_idle_flush | CI set, short case | PASS | 0.614 | 10.400 | 63 |
| table_write_busy | CI set, short case | PASS | 0.077 | 5.400 | 38 |
| smaller_next_frame | CI set, short case | PASS | 0.483 | 5.400 | 50 |
| ref_reset | CI set, short case | PASS | 0.210 | 5.400 | 35 |
| cap_reset | CI set, short case | PASS | 0.194 | 5.800 | 27 |
| clock_loss | CI set, short case | PASS | 0.337 | 6.100 | 37 |
| missing_edge | CI set, short case | PASS | 0.193 | 5.800 | 27 |
| gap_96ns | CI set, short case | PASS | 0.193 | 5.800 | 34 |
| realign_lower_edge | CI set, short case | PASS | 1.775 | 14.700 | 94 |
| realign_upper_edge | CI set, short case | PASS | 2.261 | 14.700 | 103 |
| realign_ambiguous | CI set, short case | PASS | 0.868 | 6.700 | 62 |
| realign_board_reset | CI set, short case | PASS | 1.385 | 11.700 | 81 |
| drift_word_edge | CI set, short case | PASS | 1.834 | 8.600 | 87 |
| late_slip | CI set, short case | PASS | 0.504 | 9.700 | 39 |
| phase_sweep | CI set, short case | PASS | 2.126 | 12.300 | 107 |
| usb_reset | CI set, short case | PASS | 0.831 | 8.200 | 58 |
| core_reset | CI set, short case | PASS | 0.607 | 9.200 | 46 |
| usb_clock_stop_command | CI set, short case | PASS | 0.363 | 7.200 | 39 |
| usb_clock_stop_command_high | CI set, short case | PASS | 0.360 | 7.200 | 36 |
| usb_clock_stop_packet | CI set, short case | PASS | 0.543 | 7.200 | 46 |
| usb_clock_stop_packet_high | CI set, short case | PASS | 0.541 | 7.200 | 53 |
| trace_registers | CI set, short case | PASS | 0.074 | 6.900 | 29 |
| trace_delay | CI set, short case | PASS | 0.246 | 6.900 | 39 |
| trace_channel_sum | CI set, short case | PASS | 0.248 | 6.900 | 38 |
| trace_accumulator | CI set, short case | PASS | 0.410 | 6.900 | 42 |
| trace_iq | CI set, short case | PASS | 0.279 | 6.900 | 36 |
| trace_events_force | CI set, short case | PASS | 0.347 | 7.000 | 41 |
| trace_stop | CI set, short case | PASS | 0.157 | 8.400 | 30 |
| trace_capture_loss | CI set, short case | PASS | 0.245 | 7.100 | 33 |
| trace_dump_latency | CI set, short case | PASS | 1.566 | 7.500 | 71 |
| capture_loss_points | CI set, short case | PASS | 0.907 | 45.300 | 46 |
| capture_label_origin | CI set, short case | PASS | 0.366 | 6.800 | 33 |
| spi_registers | CI set, short case | PASS | 0.095 | 5.900 | 21 |
| spi_imaging | CI set, short case | PASS | 0.301 | 5.800 | 24 |
| spi_clock_loss | CI set, short case | PASS | 0.051 | 5.400 | 18 |
| spi_power_down | CI set, short case | PASS | 0.147 | 5.600 | 20 |
| spi_resets | CI set, short case | PASS | 0.546 | 7.200 | 26 |
| restart_mid_line_packet | restart set, short case | PASS | 0.503 | 6.300 | 140 |
| restart_mid_trace_dump | restart set, short case | PASS | 1.028 | 11.300 | 204 |
| restart_mid_command | restart set, short case | PASS | 2.318 | 10.900 | 234 |
| restart_idle_link | restart set, short case | PASS | 1.183 | 8.600 | 182 |
| restart_write_ff_tail | restart set, short case | PASS | 0.565 | 6.300 | 125 |
| restart_repeated | restart set, short case | PASS | 1.351 | 8.900 | 125 |
| single_frames | aperture set, short case and images | PASS | 0.108 | 5.300 | 90 |
| aperture_next_frame | aperture set, short case and images | PASS | 0.364 | 5.700 | 119 |
| aperture_toggle | aperture set, short case and images | PASS | 0.176 | 5.400 | 95 |
| aperture_front_end_loss | aperture set, short case and images | PASS | 0.544 | 7.100 | 142 |
| clock_loss | aperture set, short case and images | PASS | 0.337 | 6.100 | 111 |
| realign_ambiguous | aperture set, short case and images | PASS | 0.868 | 6.700 | 133 |
| trace_channel_sum | aperture set, short case and images | PASS | 0.248 | 6.900 | 72 |
| aperture_trace_delay | aperture set, short case and images | PASS | 0.246 | 6.900 | 52 |

Simulated time is the test's own, as the testbench notes it ("took ... of its limit"). On the
short sets link_sync_id and program_case run first in every run and are listed once, under the
full-size set for the full case; on the short case they took 0.30 and 0.22 ms.

## Not run alone

- The four-state set's output_monitor, which judges the resets of the tests before it.
- soak and skew_scan, which are in no set.
- The CI set with bridge refusals and on the synthesized netlist: their tests are the CI set's,
  run alone here without refusals on the RTL only.
