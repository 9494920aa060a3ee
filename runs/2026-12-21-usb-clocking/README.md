# usb clocking, host link write rate and pulser registers

Three faults were fixed together, because all three change the pins of fpga_top.

The usb I/O registers were clocked by usb_clock through the primary clock network, and with the assumed
insertion of 2 to 3.5 ns the USB FIFO budget failed (hold -2.89 ns on the inputs, setup -0.03 ns on the
outputs). A PLL at EHXPLL_UR now takes usb_clock on its dedicated input from D13. Its CLKOP passes a DCCA
onto the global network as usb_io_clock, which clocks the usb domain and returns to CLKFB, so the tree
insertion is inside the loop. The usb inputs are sampled on the falling edge. The budget closes with
0.30 ns (input setup) and 1.27 ns (output setup) on figures that are partly assumed (timing budget, USB
synchronous FIFO). The usb reset follows the PLL's lock.

The host link offered a byte at most every other cycle, because it learned whether a byte was taken two
cycles after offering it. usb_txe_n is now sampled half a cycle before the edge it applies to. The next pin
values are prepared for both outcomes from registers, and the early usb_txe_n only selects between them, so
a byte goes out on every edge with usb_txe_n low.

pulser_trigger left a fabric register. Its next state now loads an output register in the I/O cell on
ref_clock, and pulser_enable passes a ref-domain synchronizer into an I/O register too.

## Three versions

| Commit | usb clocking | Send buffer | Whole design, seed 1 |
|---|---|---|---|
| b3d44ef | CLKOS to the usb domain, 0.35 ns late; CLKOP through its own DCCA to CLKFB | early usb_txe_n shifts the slots | placement estimate 50.47 MHz on the usb clock, a fail; routing stopped |
| 43cedbf | same | slots follow a retimed usb_txe_n | routed, every clock met, but CLKFB of the usb PLL unrouted |
| 3a95cc8 | CLKOP through a DCCA to the usb domain and CLKFB | same | below |

In the first version the early usb_txe_n also shifted the send slots and counted the bytes, so about 40
fabric registers were half-cycle endpoints, and the placement estimate gave the usb clock 50.47 MHz:

    Info: Max frequency for clock               '$glbnet$usb_io_clock': 50.47 MHz (FAIL at 60.00 MHz)

In the second version the slots learn of a taken byte from a retimed copy one cycle later, and only the
pin outputs and the offer copy see the early flag. Its estimate was 93.25 MHz and it routed at 104.85 MHz
on the usb clock with every other clock met and no hold violation. Its configuration, however, has no
CLKFB arc for the usb PLL (`arc: W1_REFCLK0 W1_JREFCLK0_6` but no `W1_CLKFB`), and the feedback net has an
empty route, so the PLL would never lock. nextpnr 0.11.1 hands out global networks in order and gives a
net with a user that is not a clock input only networks 0 to 7. The feedback net was the design's ninth
global net, so it was skipped without a warning, while the same structure in a small trial design was
routed. The flow report now fails on a PLL whose CLKFB net has no route. Run on the second version's
routed design it reports:

    - PLL usb_pll has no routed feedback to CLKFB

The third version gives up the phase offset and feeds back from the usb clock's own global net, which
leaves eight global nets.

## Host link out of context with the I/O registers

`run.sh` places and routes host_link with the usb registers of the FPGA top as fabric flops (inputs on the
falling edge, `host_link_ooc.v`), at 80 MHz on the usb clock and 66.7 MHz on the core clock, seeds 1 to 3,
with Yosys 0.69 and nextpnr-0.11.1. nextpnr times the falling-edge to rising-edge paths as half cycles
within the usb clock's figure.

| Send buffer | Seed 1 usb / core | Seed 2 usb / core | Seed 3 usb / core |
|---|---|---|---|
| first (b3d44ef) | 116.7 / 121.6 MHz | 122.0 / 115.1 MHz | 114.4 / 130.5 MHz |
| second (43cedbf) | 113.6 / 123.7 MHz | 119.3 / 120.1 MHz | 113.1 / 122.8 MHz |

Out of context both send buffers pass, because host_link alone is placed next to its pins, while in the
whole design only the second kept the half-cycle paths short. The flow target
`make -C flow ooc-host_link` (host_link without the I/O registers, 80 MHz) gave usb 111.27 MHz and core
124.55 MHz (746 LUT4) on the first send buffer, and usb 118.12 MHz and core 123.40 MHz (759 LUT4) on the
second, with no hold violation on either.

## Whole design, seed 1

`make -C flow pnr SEED=1` at commit 3a95cc8 (synthesis synth-472cfa57c9f2, place and route
pnr-b2a0b8ee92f5), nextpnr-0.11.1 with the static placer, 51 minutes after synthesis. Every clock met its
constraint with no hold violation:

| Clock | Source | Target MHz | Fmax MHz | Slack ns |
|---|---|---|---|---|
| core_clock | PLL CLKOS (EHXPLL_UL) | 50.00 | 76.60 | 6.94 |
| osc_clock | pad osc_clock | 31.25 | 221.29 | 27.48 |
| ref_clock | PLL CLKOP (EHXPLL_UL) | 31.25 | 93.05 | 21.25 |
| capture_clock[0] | CLKDIVF X0/Y46/CLKDIV0 | 93.76 | 123.35 | 2.56 |
| capture_clock[1] | CLKDIVF X0/Y46/CLKDIV1 | 93.76 | 136.86 | 3.36 |
| capture_clock[2] | CLKDIVF X126/Y46/CLKDIV0 | 93.76 | 147.78 | 3.90 |
| capture_clock[3] | CLKDIVF X126/Y46/CLKDIV1 | 93.76 | 135.08 | 3.26 |
| usb_io_clock | PLL CLKOP (EHXPLL_UR) | 60.00 | 92.88 | 5.90 |

    Summary: worst setup slack 2.56 ns (subsystem.capture_clock[0]), 0 hold violations, 26229 LUT4, 176 DP16KD.
    PLL usb_pll at X125/Y4/EHXPLL_UR, reference from pad usb_clock (X71/Y0/PIOA) through dedicated input,
    feedback through global buffer X67/Y0/TDCC0 from CLKOP.

usb_io_clock is routed on global 7, and the configuration has both `arc: W1_CLKFB W1_JCLKFB3` and
`arc: W1_REFCLK0 W1_JREFCLK0_6` for the usb PLL. All 13 usb input and output pins and both pulser pins have
their registers in the I/O cell, the usb inputs on the falling edge (usb_siwu_n is constant and folded). The
worst usb path is a full-cycle path inside host_link (10.77 ns), so the half-cycle paths from the
falling-edge registers are shorter than 5.4 ns. The worst ref path (10.75 ns, 31 levels) ends at the
pulser_trigger I/O register, from the trigger time compare, against a 32 ns period.

The report check for the input edge was also run on a copy of the second version's routed design with
usb_txe_n set to the rising edge, and it failed with `usb_txe_n samples on the rising edge`.

## Tests

| Check | Before | After |
|---|---|---|
| Host link unit test | 20 passed | 26 passed, 0 failed, seeds 1 to 3 and core clocks of 66.7 and 38.5 MHz |
| Bytes in 20,000 cycles with txe_n low | 9,000 or more (one every other cycle) | 19,964 |
| Bytes on edges with txe_n low, refusals on 10, 50, 90 % of edges, runs of 1 to 6 and 1 to 40 | - | 5,394 of 5,401, 2,959 of 2,959, 2,000 of 2,000, 3,058 of 3,058, 3,000 of 3,004 |
| 3,000 host bytes read | - | 2,999 cycles |
| Host link mutants | 9 caught | 10 caught (txe-late and no-advance replace every-cycle) |
| Control unit test | - | 262 passed, 0 failed, three of them new (usb PLL unlock holds the usb domain alone) |
| Capture unit test | 159 passed | 159 passed, with the pin register checked against the pulse register |
| Top-level CI set | 18 passed | 18 passed, 0 failed |
| Planted faults | 4 of 4 | 4 of 4 (the anchor of fault 3 follows the changed line) |

The differences from the edges with txe_n low are the few edges at packet starts, where the stream has no
byte ready. A copy of fpga_top with the pulser register one ref cycle late fails the top-level
single_frames test (32 of 32 words differ in every line), so the I/O register keeps instant T.

## Not checked

- Hardware. Every PLL, branch and bridge figure of the budget marked assumed stays open.
- nextpnr has no delay figures for the global network or the PLL reference route, so the difference
  between the usb I/O branch and the CLKFB branch is assumed, not measured.
- The existing top-level bridge model takes bytes at every edge with a 512-byte credit, so it refuses only
  in runs. Random single-edge refusals are covered by the unit test only.
