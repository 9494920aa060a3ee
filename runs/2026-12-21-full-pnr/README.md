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
