# Trace crossing FIFO in block RAM beside the bank

On main at ebb9ab8 the rank test found that the trace unit costs capture clocks 1 and 3 slack
(-0.81 ns, p 0.00108, and -0.54 ns, p 0.00433, seeds 1, 2, 4, 5, 6 and 7). The worst capture
paths with the trace unit start at the label and start_ahead registers and end at sample_aligned
or word, and the placement showed the capture unit's label logic drawn up towards the trace
crossing FIFO, whose 54-bit storage sat in distributed RAM near the die centre.

We moved the FIFO's storage into block RAM and held that RAM beside the front end's bank:

- trace_fifo stores its entries in mem_dual_clock. A 16-entry RAM of 54 bits is mapped to
  distributed RAM, so the FIFO now has 64 entries, the least depth that yosys puts in EBR, with
  7-bit Gray pointers. A 54-bit entry needs two DP16KD (one in the 36-bit mode, one in the
  18-bit mode), since no EBR port is wider than 36 bits. The build has 196 of 208 EBR.
- The full flag, the drop of an entry that finds the FIFO full, the entry order and the read
  latency are as before. The read register is now the RAM's own output.
- flow/floorplan.py constrains the FIFO's two EBRs to the front end's region with its history
  RAMs, and stops when the trace unit is present and a FIFO has no EBR. The region grows by one
  EBR column for the two extra RAMs (capture0 X2..X26 becomes X2..X28, capture1 X2..X37
  becomes X2..X40, capture2 X98 becomes X96, capture3 X87 becomes X84). The build without the
  trace unit keeps the regions of main.
- flow/crossings.py reads the DP16KD in its 36-bit mode as written on port A and read on port B,
  and the trace row accepts the RAM (and, for the small crossing test design, whose FIFO stays
  in distributed RAM, the held read register).

## Run

Both builds were started together by `make -C flow variants -j8` at eaba808 (taps
pnr-f343a92c3f84, notaps pnr-c9de953f1769). The machine ran other place-and-route jobs at the
same time (load about 40 on 15 cores), and router1 took 2,470 to 4,420 s a seed against 650 to
1,870 s in the run on main. Within the time set for the run we stopped the build without the
trace unit after its seed 1, and seed 8 with the trace unit was still routing when it was
stopped.

Seed 1 without the trace unit gives exactly the slacks of main's pnr-1feea8f7e17d seed 1 on all
ten clocks, because the floorplan gives the same regions without the trace unit. We therefore
compared seeds 1 to 7 with the trace unit against main's seeds 1 to 7 without it, read from
that folder and not copied:

    python3 flow/compare_variants.py build/fpga/pnr-f343a92c3f84 \
      /work/main/build/fpga/pnr-1feea8f7e17d --seeds 1 2 3 4 5 6 7

It exits 1, "trace taps: not met".

## Result

Every clock is met on the seven seeds with 0 hold violations (least setup slack 1.24 to
2.34 ns). The crossing check passes on seed 1 of both builds. It was not run again on seeds 2
to 7 after the 36-bit reading was added.

| Clock | Median with ns | Median without ns | Change ns | p | Holm level | Verdict |
|---|---|---|---|---|---|---|
| core_clock | 5.905 | 5.759 | +0.065 | 0.733 | 0.0250 | no loss shown |
| ref_clock | 19.308 | 19.669 | -0.141 | 0.402 | 0.0125 | no loss shown |
| capture_clock[0] | 1.781 | 2.449 | -0.597 | 0.0265 | 0.0083 | no loss shown |
| capture_clock[1] | 2.921 | 3.513 | -0.506 | 0.0035 | 0.0063 | loss |
| capture_clock[2] | 2.229 | 2.968 | -1.177 | 0.000583 | 0.0056 | loss |
| capture_clock[3] | 3.238 | 3.446 | -0.162 | 0.267 | 0.0100 | no loss shown |
| osc_domain_clock | 27.217 | 27.987 | -0.770 | 0.000291 | 0.0050 | loss |
| usb_clock (fabric) | 15.675 | 15.675 | +0.000 | 1 | 0.0500 | no loss shown |
| usb_io_clock | 4.602 | 6.724 | -2.122 | 0.0131 | 0.0071 | no loss shown |
| usb_sample_clock | 15.780 | 15.780 | +0.000 | 0.542 | 0.0167 | no loss shown |

Before and after on the capture clocks, change in ns and p of the same test (before: main,
seeds 1, 2, 4, 5, 6, 7 of both builds; after: seeds 1 to 7 as above):

| Clock | Before | After |
|---|---|---|
| capture_clock[0] | -0.834, p 0.066 | -0.597, p 0.0265 |
| capture_clock[1] | -0.811, p 0.00108, loss | -0.506, p 0.0035, loss |
| capture_clock[2] | -0.904, p 0.013 | -1.177, p 0.000583, loss |
| capture_clock[3] | -0.536, p 0.00433, loss | -0.162, p 0.267 |
| osc_domain_clock | -0.265, p 0.013 | -0.770, p 0.000291, loss |

The first part of the bar fails as well. The FIFO's own full flag is now the worst path of a
capture clock on nine clock-seeds: capture clock 1 on seeds 1, 2, 3, 4 and 6 (2.60 to 3.35 ns),
capture clock 3 on seeds 1, 3 and 6 (2.82 to 3.24 ns) and capture clock 0 on seed 6 (2.89 ns).
The path runs from write_full through write_push, the 7-bit pointer increment, the Gray decode
of the read pointer and the subtraction back into write_full. On main, with 5-bit pointers, the
same path had 3.4 ns or more and was never a worst path.

Least slack per seed with the trace unit, ns (a star marks a worst path in the trace unit):

| Clock | Seed 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| capture_clock[0] | 1.560 | 2.208 | 1.242 | 1.781 | 1.486 | 2.889* | 2.294 |
| capture_clock[1] | 2.820* | 3.354* | 3.007* | 2.901* | 2.921 | 2.598* | 3.296 |
| capture_clock[2] | 2.765 | 1.502 | 2.229 | 2.003 | 2.230 | 2.341 | 1.271 |
| capture_clock[3] | 2.817* | 3.723 | 2.981* | 2.934 | 3.817 | 3.238* | 3.591 |

With the trace paths left out, the worst capture paths on seeds 1 and 2 lie inside the capture
unit at 1.50 to 4.05 ns, most of them from word or label registers to sample_aligned,
words_since_marker or position_first (untraced_paths.py in this folder, not run on the other
seeds).

## Placement

Median tile of front end 0's cells (placement.py in this folder). The label group is every cell
whose name starts with label, start or sample_aligned, so its count differs with the names that
synthesis gives.

| Build | Seed | Label and start logic | Capture unit without taps | Taps | FIFO write side | FIFO storage |
|---|---|---|---|---|---|---|
| main, with | 2 | X63 Y67 | X52 Y67 | X11 Y69 | X62 Y83 | X66 Y76.5 |
| main, with | 1 | X61 Y68 | X53.5 Y66 | X13 Y69 | X62 Y84 | X63.5 Y77 |
| main, without | 2 | X60 Y55 | X38 Y56 | - | - | - |
| main, without | 1 | X57 Y54 | X36 Y55 | - | - | - |
| this branch, with | 2 | X54 Y77 | X30 Y71 | X17 Y64 | X30 Y83 | X29 Y83 |
| this branch, with | 1 | X59 Y61 | X28 Y59 | X14 Y56 | X28 Y85 | X27 Y85 |

The FIFO and most of the capture unit moved towards the bank as intended (capture unit X52 to
X28-30). The label and start logic did not follow: it stays near X54 to X59, as it does without
the trace unit, and on seed 2 it moved further up (Y77).

## Tests

| Check | Result |
|---|---|
| make -C tests/unit/trace | 406 passed, 0 failed |
| make -C tests/unit/trace mutants | 5 of 5 caught (fifo_full: 6 passed, 2 failed) |
| make -C tests/unit/capture | 445 passed, 0 failed |
| make lint | 1 passed, 0 failed |
| make -C tests/handoff | 55 passed, 0 failed |
| make -C tests/unit/crossings | 15 passed, 0 failed |
| make -C tests/top ci JOBS=4 | 48 passed, 0 failed, 904 s |

The FIFO bench was changed in two places for the depth: it now asks for at least 64 entries
from a full FIFO, and it waits 80 slow read cycles, not 40, before the drained phase, because
the leftover 24 entries otherwise counted into the next phase's total (1 failed before the
change). The floorplan's new check was seen to fail on main's netlist, whose FIFO is in
distributed RAM ("floorplan: no block RAM under subsystem.trace.crossing[0].fifo."). Before the
crossing check read the 36-bit mode, it failed seed 2 with 80 errors and the crossing test's good
case with 1 failure.

## Not done

- Seeds 2 to 8 without the trace unit were not placed on this branch, and seed 8 with it did not
  finish. Seed 8 is therefore missing from both sides of the test. The verdict rests on main's seeds without the trace unit, which seed 1 shows to match.
- The crossing check was not run on seeds 2 to 7 after the change.
- The utilization table of the specification still gives the counts at d721ddc.

## Next step

The full flag must come off the critical path before the placement can be judged. Comparing a
registered write_pointer + 1 and a registered binary read pointer for equality of the low six
bits and inequality of the top bit would leave one LUT level and a 7-bit compare. The registered
read pointer only delays the flag's view of reads by a cycle, which is safe.

## Outcome

This was the first of three attempts (runs/2026-12-23-trace-taps-tapsfix-a and -tapsfix-b are
the others). None met the bar, so the branch was not merged and main keeps the trace FIFO in
distributed RAM.
