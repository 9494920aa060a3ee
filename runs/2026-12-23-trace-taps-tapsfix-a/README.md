# Trace tap of the capture unit taken off the label register

Second of three attempts at the trace-taps loss of release 1.1. On the release 1.1 image the
rank test finds less slack with the trace unit on capture clocks 0 to 3 and usb_io
(runs/2026-12-23-release-1.1). The worst capture paths with the trace unit run from the label
and start_ahead registers to sample_aligned, and the label logic of front end 0 sits near the
trace FIFO at the die centre with the trace unit (median tile X63 Y67) and near the bank side
without it (X60 Y56, runs/2026-12-23-trace-taps-tapsfix-c). The capture unit's trace tap read
label[15:0] and the whole 72-bit word directly, so the placer drew both towards the FIFO.

## Change (09d3316, branch tapsfix-a, not merged)

- The tap keeps a copy counter of its own, with the same reset, updates and precedence as
  label[15:0], so the label register drives no tap.
- The marker, frame and chosen sample lanes are picked from the word into the tap register, so
  12 x 3 bits leave the word register for the tap in place of 72.
- One more register stands between the entry and the FIFO; the FIFO still takes an entry four
  capture cycles after the word register.
- A simulation-only check counts every cycle in which the copy differs from the label and
  prints the first ten; the capture unit bench fails on that line.

Capture unit testbench: 445 passed, 0 failed. `make lint`: passed. The notaps netlist of this
branch equals main's apart from generated names, file paths and source lines, because the change
lies inside the TRACE_TAPS generate branch.

## Run

    make -C flow -j5 variant-taps       # seeds 1 to 8 with the trace unit, pnr-f0514b0cc781
    make -C flow VARIANT=notaps VARIANT_SEEDS=1 variant-seeds   # pnr-b46c3b8fd9e5
    python3 flow/compare_variants.py build/fpga/pnr-f0514b0cc781 <release 1.1 notaps folder> \
      --seeds 1 2 3 4 5 6 7 8

The runs were niced beside the release 1.1 run. The build without the trace unit is the release
run's own (pnr-b1eb2496cd6c). Seed 1 of this branch without the trace unit gives the same report
table as the release run's seed 1, so the release run's eight seeds stand for this branch's.

## Result

Every clock met on all eight seeds with 0 hold violations, least slack 1.30 to 2.43 ns
(release 1.1: 1.10 to 2.36 ns). The crossing check passed on seeds 1 to 4 (least margin 2.11
ns). No clock's worst path touches the trace unit or a tap register on any seed, so part (a)
of the bar holds. The rank test ends "trace taps: not met":

| Clock | Median with ns | Median without ns | Change ns | p | Holm level | Verdict |
|---|---|---|---|---|---|---|
| core_clock | 6.017 | 5.781 | +0.243 | 0.997 | 0.0250 | no loss shown |
| ref_clock | 19.146 | 19.678 | -0.489 | 0.0415 | 0.0100 | no loss shown |
| capture_clock[0] | 2.266 | 2.486 | -0.390 | 0.0249 | 0.0071 | no loss shown |
| capture_clock[1] | 3.335 | 3.512 | -0.059 | 0.253 | 0.0125 | no loss shown |
| capture_clock[2] | 2.406 | 3.186 | -0.672 | 0.00233 | 0.0056 | loss |
| capture_clock[3] | 3.063 | 3.423 | -0.411 | 0.0249 | 0.0083 | no loss shown |
| osc_domain_clock | 27.553 | 27.986 | -0.391 | 0.000544 | 0.0050 | loss |
| usb_clock (fabric) | 15.675 | 15.675 | +0.000 | 1 | 0.0500 | no loss shown |
| usb_io_clock | 5.922 | 6.728 | -0.802 | 0.00521 | 0.0063 | loss |
| usb_sample_clock | 15.771 | 15.773 | +0.000 | 0.599 | 0.0167 | no loss shown |

Least slack per seed, ns (no worst path touched the trace unit):

| Clock | Build | Seed 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|---|
| capture_clock[0] | with | 2.460 | 2.468 | 1.297 | 2.303 | 1.675 | 1.315 | 2.425 | 2.228 |
|  | without | 2.362 | 2.151 | 2.630 | 2.449 | 2.523 | 2.378 | 2.803 | 3.092 |
| capture_clock[1] | with | 3.622 | 3.448 | 3.082 | 3.376 | 3.498 | 3.192 | 3.106 | 3.294 |
|  | without | 3.511 | 3.547 | 3.513 | 3.100 | 3.531 | 3.642 | 3.160 | 2.776 |
| capture_clock[2] | with | 2.384 | 1.909 | 2.733 | 1.561 | 2.936 | 2.949 | 2.429 | 2.242 |
|  | without | 2.749 | 2.968 | 2.856 | 3.546 | 2.785 | 3.521 | 3.407 | 3.404 |
| capture_clock[3] | with | 3.244 | 3.688 | 2.713 | 2.865 | 2.499 | 3.202 | 2.969 | 3.157 |
|  | without | 3.774 | 3.630 | 3.595 | 3.399 | 2.980 | 3.446 | 3.400 | 3.100 |
| core_clock | with | 5.788 | 6.344 | 5.908 | 6.671 | 6.051 | 5.933 | 5.983 | 6.357 |
|  | without | 5.857 | 5.831 | 5.711 | 5.759 | 5.497 | 6.176 | 5.745 | 5.803 |
| osc_domain_clock | with | 27.834 | 27.374 | 27.636 | 27.469 | 27.878 | 27.470 | 27.720 | 27.375 |
|  | without | 27.643 | 27.987 | 28.096 | 28.041 | 27.967 | 28.131 | 27.984 | 27.881 |
| usb_io_clock | with | 4.571 | 5.917 | 6.723 | 5.928 | 5.978 | 6.417 | 5.451 | 5.388 |
|  | without | 5.631 | 6.718 | 6.724 | 6.942 | 6.036 | 6.731 | 6.934 | 6.784 |

Against release 1.1, capture clocks 0, 1 and 3 no longer show a loss, but capture clock 2, osc
and usb_io do. With the trace unit, the worst paths of capture clocks 0 and 2 now start at the
word register on 13 of their 16 seed-clocks (11 of them word to word), where on the release run
they start at start_ahead on 7 of 14 (seeds 1 to 7). The label path was relieved, and the word
register, which still feeds the tap's lane choice, became the limit.

## Not done

The placement of the label and word logic was not measured on this branch. Seeds beyond 8
were not run.
