# Capture floorplan and router1 run time

At 98a921a, seed 4 of the whole design took 5,996 s in router1, against 1,699
to 2,212 s for seeds 1 to 3. It also had the least capture clock 0 margin of
any seed (0.17 ns). We looked at the logs and routed netlists of that run
(folders synth-d6aab63e5e99 and pnr-91b6af457003) to find out why. The flow now
holds each front end's history RAMs beside its LVDS bank. We checked this in
two ways. First, seed 4 of the 98a921a netlist was placed and routed again with
only the floorplan added. Second, all four seeds of the current design were
run. Tools: Yosys 0.69+post and nextpnr-ecp5 0.11.1 (static placer, router1).
Command:

    make -C flow -j3 full

## Cause

router1's log has no overuse count. In its remaining-arcs column, seed 4 was
still at 10,000 to 17,000 arcs between 4,200 s and 5,600 s, and some batches of
1,000 arcs took 150 s. It routed 129,675 arcs with rip-up, where seed 1 needed
78,895:

    seed 1   250000 |    71901     172141 |  430   570 |     12479|      19.33    2044.84|
    seed 1   274681 |    78895     187715 |   36   505 |         0|       1.57    2212.23|
    seed 4   300000 |    99852     194459 |  247   603 |     19825|      20.65    3946.87|
    seed 4   350000 |   122842     221200 |  519   481 |     10726|      25.90    5500.30|
    seed 4   374064 |   129675     236318 |    3    49 |         0|       0.83    5995.85|

The difference starts in placement. Sixty-four of the 176 DP16KD are history
RAMs, and the static placer's RAM group sits at 84.6 % against its 70 % density
target. When the RAMs are legalised, the half-perimeter wirelength almost
doubles, and seed 4 had the largest jump. At the end of refinement, seed 4 also
had the longest wirelength (383,452, against 362,550 to 380,554):

    Info: Strict legalising 409 cells...
    Info: HPWL after legalise: 466351.281250 (delta: 293062.718750)

Each capture unit shares about 510 nets with the core logic (pixel pipeline
and front-end monitor) and 54 with its nine IOLOGIC lanes. Once its RAMs are
spread, wirelength therefore pulls the capture logic towards the core. On seed
4, front end 0's 16 RAMs ended up between columns 15 and 93, and half of its
logic sat 98 or more columns from its bank at X0. Before routing, capture clock
0 was estimated at 68.3 MHz. After routing, its critical path still crossed the
die twice:

    routing  3.20  7.05 Net cap0.word_due_next_LUT4_Z_B_LUT4_Z_D[1] (16,56) -> (83,56)
    routing  3.24 10.49 Net cap0.word_due_next_LUT4_Z_B_LUT4_Z_D_LUT4_D_Z[2] (83,56) -> (17,57)

Both front ends of the left bank had this on every seed (median logic 75 to 98
columns from the bank). The long capture nets cross the busy middle of the die.
The final routes show no hot spot of their own: every seed ends with 168 to 170
wires in its 99th-percentile tile. The difference is in how many rip-ups
router1 needed to get there.

## Fix

`flow/floorplan.py` runs before placement. For each front end, it places a
region around the rows of its LVDS pads (8 rows either side), starting at the
bank and widened until there are two EBR sites for each history RAM. The EBR
positions come from nextpnr's bel list and the pad rows from the LPF-placed
I/O cells. The script fails if a pad or the `front_end_capture` hierarchy is
missing. We checked this with a copy that named the hierarchy
`frontend_capture`: nextpnr stopped with
`floorplan: no history RAM under subsystem.capture[0].frontend_capture.`

| Region | Columns | Rows | RAMs | EBR sites |
|---|---|---|---|---|
| capture0 | X2..X26 | Y42..Y82 | 16 | 33 |
| capture1 | X2..X37 | Y69..Y93 | 16 | 32 |
| capture2 | X98..X124 | Y42..Y82 | 16 | 33 |
| capture3 | X87..X124 | Y69..Y93 | 16 | 32 |

Only the RAMs are constrained. The static placer is analytic and ignores
regions until legalisation. We also tried constraining the 6,600 capture LUTs
and flops. Their legalisation had not finished after 10 minutes on seed 4 of
the 98a921a netlist, or after 6 minutes on any seed of the current design, so
those runs were stopped. A whole placement normally takes about 5 minutes. With the same regions, the HeAP placer
failed outright (`Unable to find legal placement for cell ... after 10001
attempts`). Held RAMs are enough. The solver draws the capture logic towards
its RAMs and pads itself. The wirelength added by the RAM legalisation falls
from 267,000 to 293,000 on the four old seeds to 160,000 to 168,000.

We also tried router2, with the floorplan, on all four seeds. Its overuse fell
to 1,424 wires by iteration 22 on seed 4 and then rose again to 3,058 at
iteration 51, after 26 minutes. Seeds 1 to 3 were stuck between 1,700 and
2,400 overused wires when they were stopped at iterations 21 to 23. router1
therefore stays.

The Makefile adds `VARIANT`. With `VARIANT=notaps`, the sources are read with
`-DTRACE_TAPS_REMOVED`, and the variant name goes into both folder hashes
(synth-f60acc835f83 and pnr-02eda56451d7, against synth-e6b73f56a73a and
pnr-e23d4b12bf7b for the default). Any other value stops make.

## Results

Same netlist, same seed: the 98a921a netlist, seed 4, with and without the
floorplan.

| | Without floorplan | With floorplan |
|---|---|---|
| wirelength after refinement | 383,452 | 288,152 |
| router1 time (s) | 5,996 | 652 |
| capture clock 0 before routing (MHz) | 68.33 | 100.00 |
| capture clock 0 after routing (MHz) | 95.30 | 127.49 |
| worst setup slack (ns) | 0.17 | 2.54 |
| least crossing margin (ns) | 5.50 | 5.55 |

Current design (e425568 RTL, flow at this commit, synth-e6b73f56a73a,
pnr-e23d4b12bf7b), with 98a921a without the floorplan for comparison. Fmax is
in MHz and slack in ns. The total is the wall time from the synthesized netlist
to the end of the log, with the four seeds running at once on a shared machine.

| | 98a921a seed 1 | 2 | 3 | 4 | floorplan seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|---|---|
| router1 time (s) | 2,212 | 1,699 | 2,181 | 5,996 | 848 | 824 | 1,018 | 526 |
| total (min) | 44 | 34 | 42 | 106 | 24 | 23 | 26 | 18 |
| core_clock (50.00) | 70.05 | 64.60 | 76.24 | 75.23 | 79.83 | 76.20 | 78.55 | 74.60 |
| ref_clock (31.25) | 113.87 | 110.60 | 115.39 | 109.09 | 119.25 | 118.41 | 104.73 | 117.76 |
| usb_clock (60.00) | 102.86 | 112.13 | 96.26 | 73.69 | 98.73 | 94.49 | 87.08 | 101.65 |
| capture_clock[0] (93.75) | 111.17 | 123.92 | 114.89 | 95.30 | 130.24 | 125.19 | 130.51 | 128.06 |
| capture_clock[1] | 136.59 | 133.30 | 126.74 | 126.71 | 139.06 | 132.38 | 141.20 | 134.88 |
| capture_clock[2] | 139.80 | 131.51 | 145.39 | 135.45 | 131.30 | 114.00 | 128.40 | 138.81 |
| capture_clock[3] | 152.37 | 138.50 | 144.22 | 142.41 | 123.61 | 133.60 | 123.59 | 137.67 |
| capture_clock[0] slack | 1.67 | 2.60 | 1.96 | 0.17 | 2.99 | 2.68 | 3.00 | 2.86 |
| worst setup slack | 1.67 | 2.60 | 1.96 | 0.17 | 2.58 | 1.89 | 2.58 | 2.86 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| least crossing margin | 6.13 | 5.56 | 6.33 | 5.50 | 5.52 | 5.44 | 5.73 | 6.20 |

Every clock meets its constraint on all four seeds, the crossing check passes
on all four (1,430 destination pins in 187 groups), and the bitstream of seed 1
packs. The osc_clock (31.25 MHz) runs at 240 MHz or more on every seed. The
report summary of seed 2 reads:

    Summary: worst setup slack 1.89 ns (subsystem.capture_clock[2]), 0 hold violations, 26220 LUT4, 176 DP16KD.

The median distance of the capture logic from its bank, in columns, is now
similar for all four front ends:

| | FE 0 | FE 1 | FE 2 | FE 3 |
|---|---|---|---|---|
| 98a921a seed 1 | 81 | 81 | 15 | 23 |
| 98a921a seed 4 | 98 | 83 | 11 | 24 |
| floorplan seed 1 | 38 | 42 | 42 | 49 |

![placement with the floorplan, seed 1](placement-seed1.png)

## Not checked

- The larger design with the trace capture (about 30,000 LUT4 and 188 of 208
  EBRs) has not been built. The four seeds above use 26,220 LUT4 and 176
  DP16KD. With 12 more RAMs, the static placer's RAM group rises to 90 %.
- `VARIANT=notaps` was checked only as a make dry run and with a bad value,
  because `fpga/fpga_top.v` does not read the define yet.
- The right-hand front ends moved inward, from 11 to 24 columns to 42 to 49.
  Their margin fell (capture clock 2 on seed 2 is at 114.00 MHz, a
  half-cycle path from the capture reset synchronizer to a falling-edge flop),
  but every seed still has 1.89 ns or more.
- router1's time still varies by a factor of two between seeds, and each
  configuration was run once per seed.
- Changing an option of nextpnr in the Makefile also reruns synthesis, because
  the Makefile is part of the synthesis hash.
