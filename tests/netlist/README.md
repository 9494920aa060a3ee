# Netlist simulation

The top-level testbench of `sim/top` runs its smoke set (link set-up, programming of the case and two single frames), its CI set or its four-state set on the synthesized netlist instead of the RTL. The netlist is synthesized from the FPGA build's source list `flow/sources.f` with `flow/synth.ys`, by the same yosys command as the flow's `synth` target, and it is kept under the same content hash in `build/netlist/synth-<hash>/`, so the folder name can be compared with the flow's `build/fpga/synth-<hash>/`. `write_verilog -noattr` turns it into one flat module of ECP5 cells, and the testbench is built from that module and the cell models below with `DUT_SOURCES`.

## Running

| Command | Content | Time from scratch |
|---|---|---|
| `make -C tests/netlist` | smoke set on the netlist in Verilator | about 18 min |
| `make -C tests/netlist TESTS=ci` | the CI set of `sim/top` on the netlist in Verilator | about 1.5 hours more on a loaded machine (26 of 45 tests in 58 min) |
| `make -C tests/netlist smoke-icarus` | smoke set in Icarus, four-state | about 57 min more |
| `make -C tests/netlist fourstate-icarus` | the four-state set of `sim/top` (resets, clock loss and a bridge clock stop under the output monitor) in Icarus | about 16 min to build and, from the rate of partial runs, about 2.5 hours to run |
| `make -C tests/netlist netlist` | synthesis, simulation netlist and the cell check only | about 5 min |
| `make -C tests/netlist bad-lut` | smoke set on a copy of the netlist with one LUT INIT bit flipped, which passes only if that run fails | about 50 min more |

Synthesis takes about 4 min and the Verilator build about 11 min on 8 jobs, and both are reused while their inputs are unchanged. `SIM_ARGS` passes plusargs, for example `SIM_ARGS=+only=decimation` to run link set-up, programming and one more test. `WALL_SECONDS` limits the run (7,200 s for the smoke set, 14,400 s for the CI set and 28,800 s for the four-state set), and `NETLIST_JSON` names another synthesized netlist, which is then simulated in a `sim` folder beside it. `BAD_LUT` and `BAD_LUT_BIT` choose the damaged LUT, by default bit 0 of the one in front of the bridge write strobe. The run prints one PASS or FAIL line per test and ends with `N passed, N failed`. A synthesis or build failure ends in `0 passed, 1 failed`.

## Cell models

| Cells | Model |
|---|---|
| LUT4, CCU2C, TRELLIS_FF | `common_sim.vh` and `ccu2c_sim.vh` of the installed yosys (`yosys-config --datdir`/ecp5), read in place |
| TRELLIS_IO | mapped to plain buffers when the netlist is written (`io_buffers.v`) |
| DP16KD, MULT18X18D | `models/` here |
| IDDRX2F, ECLKSYNCB, CLKDIVF, DELAYG, DCCA, EHXPLLL | `sim/ecp5`, the same models as the RTL testbenches |

`cell_models.py` lists every cell type of the netlist with the file that models it, and fails the build when a type has no model, only a blackbox, or more than one definition among the files read. Its table is written to `cells.txt` in the simulation folder.

The yosys `cells_sim.v` is not read. It includes the flip-flop and I/O wrapper cells twice, so each of them would be defined twice, and it adds only a DP16KD blackbox. Its two included parts with the LUT, carry and flip-flop cells are read through a small generated file that defines `NO_INCLUDES`, so the wrappers are left out.

The yosys TRELLIS_IO model cannot be used in either simulator. Verilator 5.046 does not build its comparison of T with z ("Unsupported: tristate in top-level IO"), and in Icarus an output cell whose T is unconnected drives x for ever, because the `always @(*)` that resolves T never runs. The netlist is therefore written with each TRELLIS_IO replaced by its function: an input buffer, an output buffer, or a tristate driver released by T for BIDIR cells. The check fails any OUTPUT cell that drives T, which the buffer ignores. No other cell is changed by the mapping.

The installed yosys has no simulation model of DP16KD or MULT18X18D, so `models/` holds our own. They follow the port conventions of the yosys ECP5 block RAM and multiplier mapping, and stop the simulation on any mode they do not model:

- DP16KD: data widths 1, 2, 4, 9, 18 and 36, with unregistered outputs (REGMODE NOREG) only. Write modes NORMAL, WRITETHROUGH and READBEFOREWRITE on a port's own write. A read from the other port in the same clock edge returns the old data. Byte enables are ADA1 to ADA0 at 18 bits and ADA3 to ADA0 at 36 bits. A 36-bit port A writes {DIB, DIA}, and a 36-bit port B reads onto {DOB, DOA}. RSTA and RSTB clear the output, at once in ASYNC mode and at the clock in SYNC mode, where they also block the port's write. The outputs start at zero and the content starts at INITVAL.
- MULT18X18D: the unregistered 18 x 18 product of A and B, each sign-extended when its SIGNED input is high. The C input, the shift chain and every register are not modelled.

These models have been checked only by the smoke and CI sets passing on the netlist. The bit order of narrow widths (1, 2 and 4 bits) within a stored word is our assumption, and it matters only for a memory with initial content or with ports of different widths, of which the design has neither.

## Limits

- The simulation has no timing. It shows that synthesis kept the logic of the RTL, not that the placed design meets its clocks.
- The smoke set runs three tests, so a fault in logic they do not reach passes. `TESTS=ci` reaches much more of the design.
- The output monitor of the four-state set finds the domain resets by the names synthesis kept in the flat netlist (`subsystem.resets.usb_reset`, `core_reset` and `ref_reset`). If synthesis renames them, the Icarus build fails. The bridge clock stop tests still leave out their usb reset checks on the netlist.
- The flip-flops start at their reset value (REGSET), as the device does after configuration, where the RTL simulation in Verilator starts from random values. Event times in the log can therefore differ a little from an RTL run with the same seed.
- The bad-input target flips one chosen bit. It shows that the run can fail, not how many single faults the smoke set would find.
