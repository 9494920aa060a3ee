# Top-level testbench on the synthesized netlist

We synthesized the whole design at commit 98a921a as the FPGA flow does (synthesis key
d6aab63e5e99), wrote it out as one flat module of ECP5 cells and ran the top-level testbench against
it. Our netlist JSON is byte for byte the one in the flow's `build/fpga/synth-d6aab63e5e99`, which
place and route reads. The smoke set passes in Verilator and in Icarus, and the whole CI set passes
in Verilator. We found no difference between the RTL and the netlist. `make -C tests/netlist`
repeats the smoke run, and the targets for the other runs are listed in `tests/netlist/README.md`.

The netlist holds 13,465 LUT4, 6,377 CCU2C, 25,446 TRELLIS_FF, 176 DP16KD, 82 MULT18X18D, 81
TRELLIS_IO, 36 IDDRX2F, 36 DELAYG, 4 ECLKSYNCB, 4 CLKDIVF and one EHXPLLL. Tools were yosys 0.69,
Verilator 5.046 and Icarus 13.0 on the 15-core machine.

## Results

| Run | Design | Result | Build | Run | Simulated |
|---|---|---|---|---|---|
| smoke, Verilator | RTL | 3 passed, 0 failed | 2 min 29 s (4 jobs) | 6.6 s | 450 us |
| smoke, Verilator | netlist | 3 passed, 0 failed | 11 min 19 s (8 jobs, 32 CPU min) | 84 s | 450 us |
| smoke, Icarus | netlist | 3 passed, 0 failed | 14 min 10 s | 42 min 39 s | 450 us |
| CI set, Verilator | RTL | 18 passed, 0 failed | as above | 81 s | 6.3 ms |
| CI set, Verilator | netlist | 18 passed, 0 failed | as above | 22 min 38 s | 6.3 ms |

The last smoke run started with no synthesis, cases or cell library in `build/netlist` and took
19 min 27 s: synthesis 4 min 1 s, simulation netlist and cell check 13 s, Verilator build 13 min
46 s and the run 84 s. The build was slower than the 11 min 19 s of the table because place and
route and a full-size simulation shared the machine. It gave the same netlist, byte for byte, as the
earlier runs. The netlist runs about 13 times slower than the RTL in Verilator, and Icarus is about
30 times slower again. Icarus compiles the testbench into a 206 MB file, and its four-state run also
checks that no usb or pulser control output is unknown after reset, which holds on the netlist.

```
---- single_frames at 344800 ns
  note at 449600 ns: 2 frames, numbers from 0, 8 lines checked
PASS single_frames
3 passed, 0 failed
```

In the CI set, event times agree with the RTL run of the same seed up to missing_edge and then lag
by up to 0.8 us. RTL runs that start every register at zero (`+verilator+rand+reset+0`) or use seed
2 give exactly the netlist's event times, so the difference comes from registers without a reset,
which start at random values in the RTL run and at their REGSET value in the netlist. Every check
passes in all of these runs.

## Cell models

The installed yosys has only blackboxes for DP16KD and MULT18X18D, in `cells_sim.v` and
`cells_bb.v`, so we wrote behavioural models of our own in `tests/netlist/models`. They cover the
modes that the yosys mapping emits and stop on any other. The design uses the block RAM at widths
36 (64 blocks), 18 (101), 9 (3) and 4 (8) with the same width on both ports, no initial content,
RSTA and RSTB tied low and port B never written, and the multiplier unregistered only.

Two parts of the yosys library could not be used as they are:

- `cells_sim.v` includes the flip-flop and I/O wrapper cells twice (once through
  `common_sim.vh`), so our cell check reported 33 of them defined twice (FD1P3AX, IB and 31
  others), besides its DP16KD blackbox. We read `common_sim.vh` and `ccu2c_sim.vh` in place with
  `NO_INCLUDES` defined.
- TRELLIS_IO, the I/O cell. Verilator refuses it, first with `ASSIGNIN` errors on all 49 input
  pads and, with those waived, with `Unsupported: tristate in top-level IO: 'T'` on the I/O cells.
  Icarus builds it, but an output cell with T unconnected drives x for ever, because its
  `always @(*)` never runs. The Icarus smoke run on the netlist of the previous commit (key
  6e69549022d6) reported these errors in its first 200 us, which took 37 min, and we stopped it
  there:

```
  error at 20005 ns in link_sync_id: unknown value on a usb or pulser control output after reset
  error at 200000 ns in link_sync_id: no LINK_READY within 100 us of the sync sequence
FAIL link_sync_id (3 errors)
```

The fix maps every TRELLIS_IO to its buffer function when the simulation netlist is written
(`io_buffers.v`), and the cell check fails any output cell that drives T. opt_clean after the
mapping removed 0 cells and 251 unused wires. The failure was in the library model, not in the
design, and the same runs pass with the buffers.

## Bad inputs

With the MULT18X18D model left out (`MODELS=.../DP16KD.v`) the cell check stops the build:

```
      82  MULT18X18D    -
ERROR: MULT18X18D (82 cells) has no simulation model
FAIL build: the netlist testbench could not be built
0 passed, 1 failed
```

`make -C tests/netlist bad-lut` flips bit 0 of the INIT of `usb_wr_n_core_LUT4_Z` (00ff to 00fe),
which holds the bridge write strobe asserted while no byte is offered. The run fails and the target
passes (48 min, most of it waiting for the 10 ms time-out):

```
  error at 7755 ns in link_sync_id: usb_wr_n asserted while the bridge drives usb_data
FAIL link_sync_id: simulation time-out after 10 ms
0 passed, 3 failed
PASS bad-lut: the damaged netlist failed
```

A subtler flip, bit 12 of `usb_data_out_LUT4_Z_3` (f0cc to e0cc), which changes bit 0 of an
outgoing byte for one combination of the mux inputs, also fails the first test:

```
  error at 101600 ns in link_sync_id: ID (0000) reads 52420000, expected 52430001 under mask ffffffff
FAIL link_sync_id (3 errors)
```

## Not checked

- No timing: the simulation has zero delays, so it says nothing about the routed design.
- The full set and the soak test were not run on the netlist.
- The Icarus run covers the smoke set only. The CI set in Icarus would take several hours.
- The DP16KD and MULT18X18D models are our reading of the cells and follow the yosys mapping. No
  vendor model and no hardware has checked them, and a model and a mapping with the same mistake
  would pass here.
- The I/O cells are simulated as buffers, so their own configuration (pull modes, I/O standard)
  is not checked here. The pin check covers the constraints.
- The bad-input runs show that a wrong netlist can fail. They do not measure how many single faults
  the smoke set would catch.

## At the full-size design (RTL of commit 0ae7031)

`make -C tests/netlist` with trace capture, SPI, the usb PLL and the arrival
reference in the netlist: 3 passed, 0 failed (link_sync_id, program_case,
single_frames), 22 minutes including synthesis and the Verilator build. The
CI set was not run on the netlist this time.
