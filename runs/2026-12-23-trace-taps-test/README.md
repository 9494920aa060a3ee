# Trace taps against no taps, by a rank test on eight seeds

We placed and routed the release 1.0 design (RTL, FPGA top level, LPF, floorplan and synthesis
script as at 57e40ae) on seeds 1 to 8 with the trace unit (pnr-fd2e8c539fe7) and without it
(VARIANT=notaps, pnr-fdd46eb79f18) by one command, from an empty build folder:

    make -C flow variants -j6

It ran at dae8117 with yosys 0.69 and nextpnr-ecp5 0.11.1, six jobs at a time, and took
47 min 40 s, with 9 to 25 min of place and route a seed (router1 258 to 1,170 s). The same
command runs the bar on a later image. Every seed routed, and every clock met in both builds with 0 hold
violations. The crossing check passed on seeds 1 to 4 of both builds. Seeds 1 to 4 with the
trace unit give exactly the least slacks of the release run. An earlier run of the same flow,
one commit before, gave identical slacks on all 16 seeds (69 min 11 s on a busier machine). It
ended in exit 2 because the seed list was passed ahead of the folders, which dae8117 fixes.

## The bar

The first part of the bar is unchanged: no clock's worst path may start or end in the trace unit
or a tap register, on any seed. It holds on all eight seeds, and the worst trace path of each
capture clock has 3.35 ns or more.

The second part used to ask that each seed's least slack with the trace unit lie within the range
of four seeds without it. With no effect at all, a fifth sample falls outside the range of four
with probability 2/5, so about 16 of 40 comparisons missed by chance. It is replaced by a test:

- Each clock's eight least slacks with the trace unit are tested against its eight without by a
  one-sided Wilcoxon rank-sum test. The alternative is less slack with the trace unit, so a gain
  is no longer a miss.
- The p value is exact. It counts all 12,870 ways to split the 16 slacks into two sets of eight,
  with mid-ranks for ties, so no normal approximation or tie correction enters. The usb clock
  through the fabric has 15.675 ns on every seed and gets p = 1.
- Holm's correction over the ten clocks keeps the chance of any false miss, with no effect on
  any clock, at 5 % or less. The smallest p is held against 0.005, the next against 0.0056,
  and so on up to 0.05 for the largest. A clock misses if its p is within its level and every
  smaller p was within its own.
- The seeds are taken as two independent samples. The same seed number on two different
  netlists gives unrelated placements, so pairing by seed would add nothing.

The least p of eight against eight seeds is 1/12,870 (0.000078). Four against four can reach
only 1/70 (0.014), which is above the first level, so the comparison refuses fewer seeds than
that level needs.

## Detectable loss

The rank test's level holds for any distribution of seed noise. Its power depends on the spread
of that noise, which we measured as the standard deviation of each clock's seeds about their own
build's mean, pooled over both builds (14 degrees of freedom). For normal noise, the test at
the first Holm level (0.005) finds a loss of 2.11 spreads on eight seeds with 80 % power, and a
loss of 1.59 spreads with 50 % power. Reversed Gumbel noise, the usual shape of a minimum over
many paths, gives 2.1 spreads at 80 % as well. The loss at 80 % power is 0.92 ns on capture
clock 0 and 0.47 to 0.99 ns on the other capture clocks, as the table below gives.

## Result

Least slack in ns, each clock's worst whole-cycle or half-cycle path:

| Clock | Build | Seed 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|---|
| core_clock | with | 5.448 | 6.178 | 6.136 | 5.717 | 5.619 | 5.965 | 5.973 | 5.660 |
| | without | 6.025 | 6.379 | 5.915 | 5.447 | 6.642 | 6.558 | 6.207 | 6.065 |
| ref_clock | with | 18.734 | 19.515 | 18.516 | 19.012 | 19.173 | 18.172 | 19.243 | 19.263 |
| | without | 19.079 | 18.297 | 20.142 | 18.855 | 19.610 | 19.888 | 18.571 | 19.294 |
| capture_clock[0] | with | 2.043 | 1.500 | 2.596 | 2.517 | 2.010 | 2.042 | 1.875 | 1.796 |
| | without | 2.746 | 2.050 | 2.188 | 3.261 | 2.911 | 2.951 | 2.744 | 1.858 |
| capture_clock[1] | with | 3.191 | 3.159 | 3.104 | 3.153 | 3.143 | 3.285 | 3.141 | 3.460 |
| | without | 2.545 | 2.873 | 2.855 | 3.273 | 3.083 | 2.751 | 3.471 | 3.046 |
| capture_clock[2] | with | 2.169 | 2.796 | 2.982 | 1.712 | 2.686 | 2.129 | 1.588 | 2.881 |
| | without | 3.371 | 2.632 | 2.404 | 2.981 | 2.339 | 2.947 | 3.283 | 2.604 |
| capture_clock[3] | with | 3.500 | 3.051 | 3.064 | 2.992 | 2.758 | 3.132 | 2.860 | 2.969 |
| | without | 3.434 | 3.082 | 3.249 | 2.542 | 3.373 | 3.002 | 3.497 | 2.811 |
| osc_domain_clock | with | 27.670 | 27.682 | 27.977 | 27.096 | 27.874 | 27.478 | 27.870 | 27.367 |
| | without | 27.936 | 27.762 | 28.008 | 28.169 | 26.764 | 28.122 | 27.771 | 27.789 |
| usb_clock (fabric) | with | 15.675 | 15.675 | 15.675 | 15.675 | 15.675 | 15.675 | 15.675 | 15.675 |
| | without | 15.675 | 15.675 | 15.675 | 15.675 | 15.675 | 15.675 | 15.675 | 15.675 |
| usb_io_clock | with | 5.929 | 5.657 | 5.548 | 5.933 | 5.327 | 5.141 | 6.076 | 6.344 |
| | without | 5.433 | 5.308 | 5.923 | 5.944 | 6.621 | 5.219 | 6.970 | 4.632 |
| usb_sample_clock | with | 15.837 | 15.837 | 15.780 | 15.765 | 15.765 | 15.837 | 15.771 | 15.739 |
| | without | 15.765 | 15.765 | 15.780 | 15.771 | 15.765 | 15.771 | 15.771 | 15.765 |

The test, with the change as the median of the 64 differences between the builds (Hodges-Lehmann):

| Clock | Change ns | Spread ns | Rank sum | p | Holm level | Loss found at 80 % ns | Verdict |
|---|---|---|---|---|---|---|---|
| core_clock | -0.373 | 0.330 | 52 | 0.0524 | 0.0056 | 0.70 | no loss shown |
| ref_clock | -0.311 | 0.553 | 59 | 0.191 | 0.0083 | 1.17 | no loss shown |
| capture_clock[0] | -0.677 | 0.434 | 46 | 0.0103 | 0.0050 | 0.92 | no loss shown |
| capture_clock[1] | +0.258 | 0.224 | 86 | 0.975 | 0.0250 | 0.47 | no loss shown |
| capture_clock[2] | -0.449 | 0.471 | 54 | 0.0803 | 0.0063 | 0.99 | no loss shown |
| capture_clock[3] | -0.115 | 0.281 | 61 | 0.253 | 0.0100 | 0.59 | no loss shown |
| osc_domain_clock | -0.250 | 0.378 | 54 | 0.0803 | 0.0071 | 0.80 | no loss shown |
| usb_clock (fabric) | +0.000 | 0.000 | 68 | 1 | 0.0500 | - | no loss shown |
| usb_io_clock | +0.014 | 0.613 | 70 | 0.601 | 0.0125 | 1.29 | no loss shown |
| usb_sample_clock | +0.006 | 0.028 | 77 | 0.833 | 0.0167 | - | no loss shown |

    trace taps: met

No clock shows a loss, so the trace unit's moved paths were not traced further. The normal-noise
figure means nothing for the two usb clocks whose slack takes only a few routed values. For those,
any loss of one routing step on every seed would give p = 0.000078 and be found.

## Capture clock 0

Capture clock 0 comes closest. All eight of its slacks with the trace unit lie below the median
without it (2.745 ns), the change is -0.68 ns, and p = 0.0103 would be a miss at 5 % for a single
clock. Its worst
path is inside the capture unit in both builds (start_ahead or label to sample_aligned, once to
check_failed), and its worst trace path, the trace FIFO's write push register, has 3.42 ns or
more, so any loss is in the placement of the capture unit beside the trace unit, not on a trace
path. A loss of this size (1.56 spreads) is found with about 48 % power on eight seeds. Twelve
seeds of each build would raise that to about 79 %. The core clock, capture clock 2 and osc lean
the same way with p from 0.05 to 0.08.

## Limits

- The family holds all ten clocks, so the capture clocks share the 5 % with clocks that have 15
  to 28 ns of slack. Over the five clocks below 10 ns alone the first level would be 0.01, and
  capture clock 0 (p 0.0103) would still not be found to lose.
- The spread behind the detectable loss is itself measured on 16 seeds (14 degrees of freedom),
  so its 90 % interval runs from about a quarter below to half above the figure given.
- The test asks whether the least slack drops, not why. A loss spread over many paths that leaves
  the least slack alone is not seen.

## Release 1.0

The release run's trace-taps row (runs/2026-12-23-release, Trace taps) reads the old bar on four
seeds, "not met, 10 misses", and it stays as it is in that record. This run does not change it.

## Tests

The statistics and the comparison are tested by `make -C tests/variants`, which CI runs: 17
passed, 0 failed in 26 s. The cases are built at run time in the build folder: no effect passes,
a planted loss of 1.2 ns on one capture clock fails with that one miss, a gain passes, a worst
path in the trace unit fails, and a text slack, a NaN slack, a missing clock, a missing seed, a
truncated JSON file, a path without its edges, four seeds and a repeated seed each end in "not
decided" (exit 2). The exact p is checked against enumeration on 40 small cases with ties. In
1,500 families of ten clocks with no effect, the false-miss rate is 3.0 % for normal, 3.8 % for
reversed Gumbel and 3.9 % for coarsely quantised noise (the test allows up to 6.7 %), and a loss
of 2.11 spreads on one clock is found in 79 % of families (at least 77 % allowed). Broken copies of the code were caught: without Holm's correction the
false-miss rate was 0.327 (2 tests failed), with the upper tail in place of the lower 5 tests
failed, and without the seed checks the four-seed and repeated-seed cases failed.

## Not run

The full release target was not run. The rest of CI was not run on this branch, only its report,
release and trace-taps tests (27 passed, 0 failed). Seeds beyond 8 were not run, so capture
clock 0 stays undecided at the power given above.
