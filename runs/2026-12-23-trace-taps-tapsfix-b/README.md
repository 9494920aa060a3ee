# Capture unit's label check, marker test and alignment test from flops

Third of three attempts at the trace-taps loss of release 1.1 (runs/2026-12-23-release-1.1).
Where attempt A moved the tap off the label register, this one shortens the capture paths
that the trace unit's placement stretches, so that the same placement leaves more slack.

## Change (826a839 and e94aee1, branch tapsfix-b, not merged)

- The 32-bit label compare of the marker check ran from the label flops through check_failure
  into sample_aligned. It is now two flops loaded from the values that label and marker_label
  take next (label + 1 compared without a carry chain), so no path runs from label to
  sample_aligned.
- The marker test is made as the word loads, the alignment test is registered in the
  seen_first cycle, and the word slice is taken by constant slices in place of a computed index.
- Ports and status bits are unchanged cycle for cycle. A simulation-only monitor reports any
  cycle in which a new term differs from its direct expression, and the capture unit bench
  fails on the design's error lines; a planted late label flag is caught by it (e94aee1).

Capture unit testbench: 445 passed, 0 failed. `make lint`: passed. The change is outside the
trace generate branch, so both builds change, and both were placed.

## Run

    make -C flow -j7 variant-taps variant-notaps
    python3 flow/compare_variants.py build/fpga/pnr-9576ba73aa46 build/fpga/pnr-38fe45f54570 \
      --seeds 1 2 3 4 5 6 7 8

It ran niced beside the release 1.1 run, with the trace unit in pnr-9576ba73aa46 and without it in
pnr-38fe45f54570. It exits 1, "trace taps: not met".

## Result

Every clock met on all 16 seeds with 0 hold violations; with the trace unit the least slack is
1.20 to 2.47 ns (release 1.1: 1.10 to 2.36 ns). The crossing check passed on seeds 1 to 4 of
both builds (least margin 2.17 ns with the trace unit, 1.36 ns without).

| Clock | Median with ns | Median without ns | Change ns | p | Holm level | Verdict |
|---|---|---|---|---|---|---|
| core_clock | 6.268 | 5.992 | +0.330 | 0.986 | 0.0250 | no loss shown |
| ref_clock | 19.144 | 19.417 | -0.384 | 0.0524 | 0.0100 | no loss shown |
| capture_clock[0] | 2.659 | 3.394 | -0.536 | 0.0103 | 0.0071 | no loss shown |
| capture_clock[1] | 3.165 | 3.506 | -0.171 | 0.0652 | 0.0125 | no loss shown |
| capture_clock[2] | 2.340 | 3.046 | -0.923 | 0.000155 | 0.0056 | loss |
| capture_clock[3] | 2.592 | 3.346 | -0.836 | 0.0000777 | 0.0050 | loss |
| osc_domain_clock | 27.782 | 28.067 | -0.289 | 0.000544 | 0.0063 | loss |
| usb_clock (fabric) | 15.675 | 15.675 | +0.000 | 1 | 0.0500 | no loss shown |
| usb_io_clock | 5.707 | 6.085 | -0.496 | 0.0103 | 0.0083 | no loss shown |
| usb_sample_clock | 15.765 | 15.773 | +0.000 | 0.575 | 0.0167 | no loss shown |

Part (a) of the bar fails too: on seed 5 the worst path of capture clock 1 (3.456 ns) is the
trace FIFO's write_push register. Least slack per seed, ns (a star marks a worst path that
touches the trace unit):

| Clock | Build | Seed 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|---|
| capture_clock[0] | with | 3.130 | 2.656 | 2.663 | 2.590 | 2.381 | 3.559 | 2.502 | 3.213 |
|  | without | 3.222 | 3.566 | 3.082 | 3.615 | 4.281 | 2.790 | 3.608 | 3.102 |
| capture_clock[1] | with | 3.534 | 2.874 | 3.486 | 3.776 | 3.456* | 2.263 | 1.424 | 2.862 |
|  | without | 3.488 | 3.088 | 3.553 | 3.492 | 3.218 | 3.585 | 3.575 | 3.519 |
| capture_clock[2] | with | 2.469 | 1.197 | 2.736 | 1.811 | 2.616 | 1.225 | 2.239 | 2.441 |
|  | without | 2.971 | 3.550 | 2.724 | 3.017 | 3.075 | 3.003 | 3.581 | 3.190 |
| capture_clock[3] | with | 2.929 | 2.544 | 1.836 | 2.640 | 2.063 | 2.909 | 1.864 | 2.761 |
|  | without | 3.207 | 3.325 | 3.140 | 3.464 | 3.050 | 3.526 | 3.366 | 3.777 |
| core_clock | with | 6.298 | 6.150 | 6.078 | 6.238 | 6.646 | 6.303 | 5.229 | 6.544 |
|  | without | 6.082 | 5.564 | 5.908 | 5.353 | 6.075 | 5.767 | 6.214 | 6.096 |
| osc_domain_clock | with | 27.690 | 27.822 | 27.796 | 27.769 | 27.383 | 27.850 | 27.844 | 27.352 |
|  | without | 28.068 | 28.066 | 28.072 | 28.137 | 27.929 | 27.806 | 28.045 | 28.113 |
| usb_io_clock | with | 5.876 | 4.561 | 5.994 | 5.403 | 5.702 | 5.939 | 5.713 | 4.761 |
|  | without | 5.771 | 6.023 | 6.359 | 6.386 | 6.603 | 5.934 | 6.146 | 5.565 |

Without the trace unit the change raised capture clock 0's median from 2.49 ns (release run) to
3.39 ns and moved the other capture clocks' medians by -0.14 to -0.01 ns. With the trace unit the
worst paths of capture clocks 0 and 2 run from word_next to marker_seen on 13 of the 16
seed-clocks: the marker test made as the word loads is now the longest capture path, and it is
as far from the bank as the label logic was.

## Not done

The placement was not measured on this branch. Seeds beyond 8 were not run.
