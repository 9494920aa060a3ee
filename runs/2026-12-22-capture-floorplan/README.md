# Capture floorplan attempts and the falling-edge marker reset

The architecture places each front end's capture logic beside its LVDS bank
with its history RAMs. The flow constrains only the history RAMs, and the
capture logic sits far from the banks. On the osc global buffer run (6d75570),
the median column of the capture cells is 41 to 45 for the left bank (pads at
X0) and 73 to 82 for the right bank (pads at X126), and the worst capture path
of seed 4 was a half-cycle path from the capture reset synchronizer to the
reset of the falling-edge marker synchronizer. This run gave that path a whole
cycle and tried two more ways of holding the capture logic to its bank.
Tools: Yosys 0.69+post and nextpnr-ecp5 0.11.1, router1.

## Falling-edge marker reset

The falling-edge marker synchronizer now has a reset synchronizer of its own,
clocked on the falling edge and fed from the capture reset request and the ref
reset. Its release reaches the synchronizer's flops in a whole cycle. The two
marker synchronizers can leave reset a cycle apart, which no alignment sees,
because an alignment needs four regular markers after the release. The capture
unit testbench passed (393 passed, 0 failed) and so did the top-level CI set
(45 passed, 0 failed). On the four seeds of attempt 3 below, no capture clock's
worst path ends on a falling edge.

## Attempts

| Attempt | Method | Placer | Result |
|---|---|---|---|
| 1 (runs/2026-12-21-floorplan) | a region per front end for the capture LUTs and flops | static, HeAP | static legalisation did not finish in 6 minutes; HeAP found no legal site |
| 2 | a second region per side for both front ends' capture logic and trace FIFO write side, sized from their cell count at 35 % of the LUT sites (X2..X17 and X109..X124, rows 42 to 93), with the RAM regions kept | HeAP, seeds 1 to 4 | no placement: `Unable to find legal placement for cell 'subsystem.monitor.front_ends[1].adopt_offset_..._LUT4_Z_4' of type 'TRELLIS_COMB' after 10001 attempts` on all four seeds |
| 2 | the same regions | static, seed 1 | `Strict legalising 35596 cells...` ran from 17:47 to 18:06 without finishing and was stopped |
| 3 | 564 gearbox registers (chunk and stream) fixed in the fabric beside their own pads, nearest column first, with the RAM regions kept (`floorplan-gearbox-sites.py`) | static, seeds 1 to 4 | placed and routed, every clock met, 0 hold violations |

The cell that HeAP could not place in attempt 2 is a front-end monitor cell
outside the regions. It is packed with carry logic whose other half is capture
logic inside a region, so the cluster has no legal site on either side of the
region edge. Both scripts are kept here for the record. The flow keeps the
RAM-only floorplan.

## Attempt 3 against the RAM-only floorplan

Least capture slack over the four capture clocks, and the longest capture net
other than a clock or a reset (Manhattan span from driver to farthest sink,
flow/capture_spread.py). RAM-only is the osc global buffer run at 6d75570,
which did not have the falling-edge reset change.

| Seed | RAM-only least slack (ns) | Gearbox sites least slack (ns) | Gearbox sites longest net (tiles) |
|---|---|---|---|
| 1 | 2.32 | 1.45 | 78 (capture 0 write_address[8]) |
| 2 | 2.48 | 2.33 | 79 (capture 0 write_address[5]) |
| 3 | 2.33 | 1.88 | 81 (capture 0 write_address[1]) |
| 4 | 1.79 | 2.58 | 77 (capture 0 write_address[7]) |

    seed 1  Summary: worst setup slack 1.45 ns (subsystem.capture_clock[0]), 0 hold violations, 31144 LUT4, 188 DP16KD.
    seed 3  Summary: worst setup slack 1.88 ns (subsystem.capture_clock[0]), 0 hold violations, 31144 LUT4, 188 DP16KD.
    seed 1  capture 0 worst path: trace.crossing[0].fifo.write_push -> trace.crossing[0].fifo.storage.0.5$DPRAM_COMB3

Fixing the gearbox did not draw the rest of the capture logic to the bank. The
median capture column stayed at 45 to 52 on the left and 80 to 86 on the
right, and the longest capture net still runs from the write address logic to
the history RAMs, across about 80 tiles. The worst capture paths are now the
trace FIFO write side, the word load from the gearbox and the alignment
compare, all whole-cycle paths. Attempt 3 is worse on the worst seed (1.45 ns
against 1.79 ns), so it is not kept.

## Not done

- The RAM-only floorplan with the falling-edge reset change was not placed and
  routed on four seeds, so its least capture slack is not known.
- The trace FIFO write side was not held beside its front end on its own.
  Its storage is distributed RAM packed with logic, and fixing one half of a
  cluster crashed the placer before (runs/2026-12-22-usb-sample-clock).
- The capture target (the capture logic beside its bank) is not met after the
  three attempts. Every capture clock still meets timing.
