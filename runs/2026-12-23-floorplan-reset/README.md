# RAM-only floorplan with the whole-cycle marker reset

The falling-edge marker synchronizer got a reset synchronizer of its own at
fafddd7, so its release is a whole-cycle path. The RAM-only floorplan had not
been placed and routed since then, and the capture floorplan choice was left
open between it and the gearbox sites of runs/2026-12-22-capture-floorplan.
This run places and routes the RTL of bf7caec (synthesis folder
synth-99f8ebbe7c46, place and route folder pnr-4cc5b862de2d) on seeds 1 to 4,
and the build without the trace unit (pnr-78a6339cbddb) on the same seeds.
Tools: Yosys 0.69+post and nextpnr-ecp5 0.11.1, static placer, router1.

    make -C flow -j4 pnr-seeds crossings
    make -C flow -j4 pnr-seeds crossings VARIANT=notaps

## Crossing check

The first crossing check failed on seeds 2 to 4 with four errors, one per
front end:

    - ref to cap0 falling, subsystem.capture[0].front_end_capture.marker_fall_reset_sync: reset
      release subsystem.capture[0].front_end_capture.marker_fall_reset_sync from ref to cap is not
      in the crossing table (count 2, ...)
    Crossings: FAIL, 4 errors.

The new reset synchronizer takes the ref reset, a crossing from ref to the
falling edge of each capture clock that the crossing table did not list. The
table now lists it under the marker row (specification, Crossings), and the
check passes on every seed of both builds (813b6d2):

    Crossings: PASS, 1879 destination pins in 213 groups, least margin 2.50 ns (usb_sample to usb, (top)).
    Crossings: PASS, 1611 destination pins in 197 groups, least margin 1.67 ns (usb_sample to usb, (top)).

Least margins with the trace unit are 2.50 to 2.61 ns, and without it 1.67 to
2.44 ns, all usb sample to usb.

## Timing

Every clock meets on every seed, with 0 hold violations. Fmax in MHz, and the
least capture slack over the four capture clocks as the flow report gave it:

| Seed | core (50) | usb (60) | ref (31.25) | cap0 | cap1 | cap2 | cap3 | Least capture slack (ns) | Router1 (s) |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 72.52 | 111.54 | 78.37 | 131.68 | 118.96 | 120.90 | 122.32 | 2.26 | 1,146 |
| 2 | 72.39 | 104.67 | 82.03 | 125.61 | 122.38 | 118.58 | 128.09 | 2.23 | 489 |
| 3 | 74.40 | 107.22 | 80.89 | 127.88 | 129.60 | 119.56 | 133.32 | 2.30 | 550 |
| 4 | 73.22 | 102.50 | 75.96 | 121.54 | 125.71 | 112.04 | 128.17 | 1.74 | 533 |

Seed 1 routed while a second run of the same seed ran beside it, so its router
time is not comparable. The least capture slack above is the flow report's,
from nextpnr's Fmax. nextpnr's Fmax doubles a half-cycle path's delay, so a
half-cycle path can hold less slack than the path that sets Fmax and not show
at all. The corrected report (runs/2026-12-23-trace-taps) finds one: the rising-edge
capture reset release into the falling-edge marker reset synchronizer, which
fafddd7 left in place. With it the true least capture slack is 2.26, 1.44,
2.30 and 1.74 ns on seeds 1 to 4:

    capture_clock[3], seed 2  half   1.44 ns  resets.capture[3].domain_release.stage2 -> marker_fall_reset_sync.stage2 LSR
    capture_clock[2], seed 4  whole  1.74 ns  word_state -> word (gearbox word load)
    capture_clock[0], seed 4  whole  2.44 ns  trace.crossing[0].fifo write push -> fifo.storage WRE

e2b2b3e feeds that reset synchronizer from the capture reset's osc level
instead, so no release into it is a half-cycle path.

## Floorplan choice

| Seed | RAM-only, true (ns) | RAM-only, as reported (ns) | Gearbox sites, as reported (ns) |
|---|---|---|---|
| 1 | 2.26 | 2.26 | 1.45 |
| 2 | 1.44 | 2.23 | 2.33 |
| 3 | 2.30 | 2.30 | 1.88 |
| 4 | 1.74 | 1.74 | 2.58 |

The gearbox attempt ran the same RTL, so its figures can hide the same
half-cycle path and are upper bounds. Its routed designs are not kept, so its
true figures cannot be read. On the figures that are comparable (as reported)
the RAM-only floorplan's worst seed (1.74 ns) is better than the gearbox
sites' (1.45 ns), so the flow keeps the RAM-only floorplan. The capture logic
still sits away from its bank (flow/capture_spread.py): median column 45 to
52 for the left bank and 81 to 86 for the right, and the longest capture net
spans 48 to 80 tiles, mostly the write address to the history RAMs. The
picture (seed 4) is coloured by unit.

![placement, seed 4](placement-seed4.png)

## Not checked

The trace-taps comparison of these runs is in runs/2026-12-23-trace-taps. The
bitstream was not packed from these runs.
