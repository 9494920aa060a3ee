# Whole design placed and routed, four seeds

This is the first place and route of the whole design with the real pins,
I/O cells, PLL and LPF, at commit 00cf3c0 (synthesis folder synth-6dddcd00eed7,
place and route folder pnr-6a05f7bd7e14). Tools: Yosys 0.69+post with
`synth_ecp5 -nowidelut -iopad`, nextpnr-ecp5 0.11.1 with `--placer static` and
no allow-fail or allow-unconstrained option, ecppack. Command:

    make -C flow -j4 pnr-seeds SEEDS="1 2 3 4"

Every clock met its constraint on all four seeds, with no hold violation that
nextpnr reports, and the clock-crossing check passed on all four. The
bitstream of seed 1 packed (1.27 MB compressed).

## Clocks

Fmax in MHz after routing, against the constraint.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clock | 50.00 | 71.85 | 69.53 | 76.43 | 74.18 |
| ref_clock | 31.25 | 125.23 | 122.71 | 120.61 | 121.77 |
| osc_clock | 31.25 | 249.75 | 250.82 | 276.47 | 249.25 |
| usb_clock | 60.00 | 102.42 | 105.50 | 104.62 | 80.26 |
| capture_clock[0] | 93.75 | 123.12 | 125.30 | 104.38 | 114.80 |
| capture_clock[1] | 93.75 | 135.14 | 139.72 | 138.03 | 105.06 |
| capture_clock[2] | 93.75 | 139.94 | 136.35 | 138.08 | 143.10 |
| capture_clock[3] | 93.75 | 133.73 | 145.56 | 131.96 | 138.81 |
| worst setup slack (ns) | | 2.54 | 2.69 | 1.09 | 1.15 |
| hold violations | | 0 | 0 | 0 | 0 |
| least crossing margin (ns) | | 5.86 | 6.30 | 6.23 | 5.96 |
| wall time after synthesis (min) | | 64 | 63 | 45 | 27 |

The four 187.5 MHz edge clocks drive only the IDDRX2F cells, so nextpnr has no
fabric path to time on them. Their capture at the pins is budgeted in the
timing budget note, not here.

## Utilization (seed 1)

    Info:     Total LUT4s:     26256/83640    31%
    Info:      Total DFFs:     25441/83640    30%
    Info: 	              DP16KD:     176/    208    84%
    Info: 	          MULT18X18D:      82/    156    52%
    Info: 	             CLKDIVF:       4/      4   100%
    Info: 	           ECLKSYNCB:       4/     10    40%
    Info: 	             IOLOGIC:      36/    224    16%

The LUT count is well under the 45,800 estimate because the trace capture is
not built and the SPI port is idle. Every usb register sits in its I/O cell,
and each CLKDIVF takes the edge clock of its own index.

## Worst paths (seed 1)

    13.92 ns core  accumulator line_ram[33] DOB5 -> add_stored (5 levels)
     9.76 ns usb   bridge receive_pop -> answer_status enable (8 levels)
     8.12 ns cap0  marker_seen -> word enable (2 levels)
     7.99 ns ref   request_sync -> pulser_trigger (9 levels)

The core path is the accumulator's 64-to-1 line select from the RAM outputs
into the add stage, the path the out-of-context run had already named as the
thinnest (77.9 MHz alone). In the full device it still leaves 6.1 ns of slack.

## Crossings

`flow/crossings.py` found 1,430 cross-clock destination pins in 187 groups on
each seed, every one on a synchronizer, Gray pointer, held bus, dual-clock RAM
or reset release of the crossing table. The least margin was 5.86 ns (core to
capture 1, the static parameters under align_enable_sync). The first run of the
check failed on TRIGGER_LEAD, which the ref domain samples as a held bus under
the trigger request. The crossing table did not list it, so the table and the
check now do.

## Notes

- Routing dominated the run time (router1 21 to 58 minutes), with four seeds
  and other simulations sharing the machine.
- Later runs on later commits follow below.
- Not checked here: the I/O timing against parts outside the FPGA (see the
  timing budget note, whose USB FIFO budget does not close with the assumed
  bridge figures), and any hardware.


## Second run: commit 05c9c62, capture clock 0 fails on seed 3

The sequencer change (LOST gathered until frame_done) and a moved declaration
in frontend_capture changed the placement. Folder pnr-d46572dacd31.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clock | 50.00 | 72.70 | not finished | 70.74 | 75.79 |
| capture_clock[0] | 93.75 | 98.22 | not finished | **84.73** | 109.03 |
| worst setup slack (ns) | | 0.49 | | failed | 1.49 |

Seed 2 was still routing after 80 minutes when this record was written. Seed 3
failed on capture clock 0:

    ERROR: Max frequency for clock '$glbnet$subsystem.capture_clock[0]': 84.73 MHz (FAIL at 93.76 MHz)
    routing  3.69  7.93 Net ...front_end_capture.word_due_LUT4_Z_D[1] (11,57) -> (83,57)
    routing  3.66 11.80 Net ...front_end_capture.word_due_LUT4_Z_C[2] (83,57) -> (11,57)
    1.71 ns logic, 10.09 ns routing

The word load enable of front end 0 was a LUT chain from the word timer and
state. It drives the clock enables of the 120-bit word register, whose flops
the placer had pulled towards the history RAMs, and one LUT of it sat 72
columns from the bank, so the path crossed the die twice. The enable is now
computed a cycle ahead and comes straight from a flop (commit 98a921a). The
capture unit testbench (159 checks) and the top-level CI set (18 tests) pass
unchanged.

## Third run: commit 98a921a

Folder pnr-91b6af457003, same command. Fmax in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clock | 50.00 | 70.05 | 64.60 | 76.24 | not finished |
| ref_clock | 31.25 | 113.87 | 110.60 | 115.39 | not finished |
| usb_clock | 60.00 | 102.86 | 112.13 | 96.26 | not finished |
| capture_clock[0] | 93.75 | 111.17 | 123.92 | 114.89 | not finished |
| capture_clock[1] | 93.75 | 136.59 | 133.30 | 126.74 | not finished |
| capture_clock[2] | 93.75 | 139.80 | 131.51 | 145.39 | not finished |
| capture_clock[3] | 93.75 | 152.37 | 138.50 | 144.22 | not finished |
| worst setup slack (ns) | | 1.67 | 2.60 | 1.96 | not finished |
| hold violations | | 0 | 0 | 0 | not finished |
| least crossing margin (ns) | | 6.13 | 5.56 | 6.33 | not finished |

Seed 4 was still routing after 63 minutes (23,022 wires overused) when this
record was written, so it has no result. Seeds 1, 2 and 3 meet every clock.
Utilization is 26,219 LUT4, 176 DP16KD and 82 MULT18X18D. The worst capture
path on seed 1 is still the word enable logic (9.00 ns, 5 levels), now ending
at its flop. Capture clock 0 stays the tightest clock on every seed: its
logic is not held near its bank, and the architecture's floorplan (capture
logic and history RAMs beside each bank) is not constrained yet.

![placement, third run, seed 1](placement-run3-seed1.png)

## Crossing check after the usb PLL, pulser enable and trace FIFOs

Two later whole-design runs (folders pnr-6ba0405e5608, without the trace unit,
and pnr-bc6a6c1b2b46, with it) and seed 1 of the usb PLL feedback run
(pnr-b2a0b8ee92f5, which predates the arrival reference) failed the crossing
check:

    - core to ref, subsystem.pulser_enable_sync: synchronizer subsystem.pulser_enable_sync
      from core to ref is not in the crossing table
    - core to usb_io_clock, subsystem.link.stream.write_pointer_sync: Gray pointer ...
      from core to usb_io_clock is not in the crossing table

Every error came from the table and the clock names, none from the design.
The usb domain is now clocked by usb_io_clock, the output of a global buffer
that the design places itself, and the check named it after the buffer's
input (usb_pll_clock) or did not know it as usb. The check now stops at such
a buffer, and the usb kind is usb_io_clock alone, so a register on the pad
clock would fail. The table gained rows for pulser_enable_sync (core to ref),
the PLL locks into osc and core (limited to the lock synchronizers) and the
usb domain reset that follows the usb PLL lock.

| Folder | Seed | Pins | Groups | Result | Least margin ns |
|---|---|---|---|---|---|
| pnr-6ba0405e5608 | 1 | 1,580 | 189 | pass | 3.94 |
| pnr-6ba0405e5608 | 2 | 1,580 | 189 | pass | 4.43 |
| pnr-6ba0405e5608 | 3 | 1,580 | 189 | pass | 3.71 |
| pnr-6ba0405e5608 | 4 | 1,580 | 189 | pass | 4.16 |
| pnr-bc6a6c1b2b46 | 1 | 1,848 | 205 | pass | 3.98 |
| pnr-bc6a6c1b2b46 | 2 | 1,848 | 205 | pass | 4.08 |
| pnr-bc6a6c1b2b46 | 3 | 1,848 | 205 | pass | 4.48 |
| pnr-bc6a6c1b2b46 | 4 | 1,848 | 205 | pass | 3.90 |
| pnr-b2a0b8ee92f5 (usb run) | 1 | 1,432 | 189 | pass | 6.11 |

The least margin is always the core to capture held bus under
align_enable_sync, now 6.2 to 7.0 ns against 10.67 ns. It fell from about
6 ns because the arrival reference adds the reference shift to ADC_LATENCY
in the capture domain (32 logic levels). The trace FIFOs pass on every seed
with the trace unit: Gray pointers 1.1 to 1.9 ns, entries 2.5 to 3.9 ns
from the LUT RAM under write_pointer_sync. Their joint-reset synchronizers
were merged by synthesis with the capture domain's own ready synchronizers,
which have the same clock and input.

## Fourth run: commit 0ae7031, trace capture, SPI and the usb PLL

This is the first run of the whole design at its full size: trace capture
(12 EBRs, 16-entry capture-domain FIFOs and taps), the SPI master, the usb PLL
with falling-edge inputs, the pulser I/O registers, the arrival reference and
the capture-done check, with the history RAM floorplan of
runs/2026-12-21-floorplan. Commands: `make -C flow full` (folder
pnr-bd99f6f36fa5) and `make -C flow variants`, which routes the same seeds
with the trace unit and its taps removed (VARIANT=notaps, folder
pnr-d000b65e44ea) and tables both. Eight runs went side by side.

Fmax in MHz with the trace unit:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clock | 50.00 | 72.61 | 76.85 | 73.32 | 73.74 |
| ref_clock | 31.25 | 77.68 | 74.88 | 80.43 | 77.99 |
| osc_clock | 31.25 | 260.89 | 255.56 | 268.46 | 235.40 |
| usb_io_clock | 60.00 | 100.87 | 101.70 | 95.91 | 99.31 |
| capture_clock[0] | 93.75 | 120.98 | 132.03 | 126.02 | 124.13 |
| capture_clock[1] | 93.75 | 126.06 | 133.07 | 130.89 | 131.67 |
| capture_clock[2] | 93.75 | 118.98 | 126.01 | 123.72 | 120.47 |
| capture_clock[3] | 93.75 | 121.02 | 106.56 | 125.25 | 128.07 |
| worst setup slack (ns) | | 2.26 | 1.28 | 2.58 | 2.37 |
| hold violations | | 0 | 0 | 0 | 0 |
| least crossing margin (ns) | | 3.47 | 3.57 | 3.96 | 3.81 |
| router1 time (s) | | 966 | 1,025 | 1,322 | 1,036 |

Every seed meets every clock with no hold violation, and every crossing is on
a listed structure within its bound (1,848 destination pins in 205 groups).
The four routes took 16 to 22 minutes, against 28 to 100 minutes for the
smaller design before the floorplan. Seed 1's bitstream packs (1,362,226
bytes).

Utilization (seed 1): 31,080 LUT4, 29,049 FF, 188 of 208 DP16KD, 82
MULT18X18D, 2 EHXPLLL, 4 CLKDIVF, 8 DCCA, 36 IOLOGIC and 15 SIOLOGIC. Every
usb and pulser pin has its register in the I/O cell, and the usb inputs take
the falling edge (report section "usb and pulser I/O registers").

Worst paths (seed 1):

    13.77 ns core   18 levels  monitor.front_ends[2].offset_shift -> offset_taken
    12.87 ns ref    37 levels  timebase.request_sync -> pulser_trigger I/O register
     9.91 ns usb     9 levels  link.answer_status -> stream.words CEB
     8.41 ns cap2    5 levels  word_state -> word
     8.27 ns cap0    8 levels  start_ahead -> ...
     8.26 ns cap3   11 levels  trace.crossing[3].fifo.write_push -> fifo storage WRE

### Trace taps against no taps

Least Fmax over the four seeds, each clock, with the trace unit and with it
removed (the per-seed table is build/fpga/pnr-bd99f6f36fa5/variants.md):

| Clock | With taps, MHz (seed) | Without, MHz (seed) | Least slack with / without, ns |
|---|---|---|---|
| core_clock | 72.61 (1) | 67.14 (2) | 6.23 / 5.11 |
| ref_clock | 74.88 (2) | 75.13 (1) | 18.65 / 18.69 |
| osc_clock | 235.40 (4) | 235.29 (1) | 27.75 / 27.75 |
| usb_io_clock | 95.91 (3) | 88.26 (1) | 6.24 / 5.34 |
| capture_clock[0] | 120.98 (1) | 124.94 (3) | 2.40 / 2.66 |
| capture_clock[1] | 126.06 (1) | 129.68 (4) | 2.73 / 2.95 |
| capture_clock[2] | 118.98 (1) | 126.98 (1) | 2.26 / 2.79 |
| capture_clock[3] | 106.56 (2) | 127.78 (4) | 1.28 / 2.84 |

The core, ref, osc and usb clocks move within the seed-to-seed spread, in both
directions, so the core-side taps do not move their timing. The capture
clocks lose 0.3 to 1.6 ns of least slack with the trace unit. Two causes show
in the reports. The write side of each trace FIFO (its LUT RAM, write pointer
and push) is capture-domain logic, and the placer puts all 56 LUT RAM cells
near the centre of the die, so on seed 1 the cap3 path from write_push to the
FIFO's write enable is 8.26 ns. And on seed 2 the worst cap3 path (4.69 ns
against 5.33 ns) is a half-cycle path from the capture reset synchronizer to
the reset of the falling-edge marker synchronizer, routed across 36 rows
because front end 3's logic sits near the centre (X73 to X82, its bank at
X126). The FIFO path exists only with the trace unit; the reset path exists in
both builds and is long here because of where the placer put front end 3's
logic. Both come from placement, not from the tap registers, which load
their sources once each. Every
capture clock still meets with at least 1.28 ns. Holding each front end's
capture logic and FIFO write side beside its bank is the fix; the floorplan
constrains only the history RAMs so far (runs/2026-12-21-floorplan).

Without the trace unit: 27,612 LUT4, 26,002 FF, 176 DP16KD; every clock met
on seeds 1 to 4, worst slack 2.66 to 2.79 ns, no hold violation, crossings
pass with least margin 4.04 to 4.25 ns.

![placement, fourth run, seed 1](placement-run4-seed1.png)

The third run's seed 4 finished after this record's third section was
written: router1 took 5,996 s, capture clock 0 reached 95.30 MHz (0.17 ns of
slack), no hold violation, crossings passed with 5.50 ns.
