# Host package tests

Tests of the `host` package written from the interface specification, the specification and the host software note, without the package's own reasoning: every expected value comes from those documents, from the bit-exact model's case files or from the testbench's front-end model.

## Running

| Target | Content | Time on 3 jobs |
|---|---|---|
| `make -C tests/host codec` | codec on byte streams, register table against the register map, link on a scripted FPGA, frame assembly, setups; no simulation | 5 s |
| `make -C tests/host sim` | the simulation set, each test in a testbench run of its own through `host.sim.SimTransport`, three at a time | 4 to 5 minutes |
| `make -C tests/host transport` | the transports: the simulation protocol against a scripted peer, recorder and replay, the board transport on a fake bridge, the external-host testbench end to end | 30 s |
| `make -C tests/host cli` | the command line, `python3 -m host` run against the testbench through the simulation transport, one test per process, three at a time | 2 minutes |
| `make -C tests/host faults` | the planted faults, after the tests that must catch them pass on the package as it is | 3 minutes |
| `make -C tests/host all` | the five, with one total | 10 minutes |
| `make -C tests/host testbench` | the Verilator testbench and the short cases in `build/top-tests`, which `sim`, `transport`, `cli` and `faults` make first, one at a time under a lock | 4 to 6 minutes when the testbench changed |

Each target ends with `N passed, N failed`. `TESTS=Class.test_name` runs part of the simulation set or of the command line, `JOBS` sets the parallel runs and `LIMIT` the wall-clock seconds of each (400). A test that crashes, exceeds its limit, or whose testbench reports an error or a nonzero exit fails; every thread's stack is printed 20 s before the limit. The logs are in `build/host-tests`.

## Codec and quick sets

- **Byte streams** (`tests/cases/host_codec`): `make_streams.py` writes them from the packet formats of the interface specification (Host link, Packets), with `streams.json` listing the packets and fields each must give. Every packet type, every response status with and without the write bit, every line WORD_B field and decimation, trace WORD_A and WORD_B fields at their edges, payloads holding 0xA5 and header-like bytes; a wrong SYNC byte, unknown types 0, 5 and 255, lengths over the limit of each type, headers cut after 1 to 11 bytes with the stream going on, and line packets cut by a restart. Each stream is fed whole, byte by byte, in random chunks of three sizes and, for the mixed stream, split at every byte. A bad header must be counted once, nothing after it passed on until the parser is reset, and the packets after the restart delivered whole. A test checks that the committed streams are what the script writes.
- **Commands**: little-endian encoding, no run of seven 0xFF in any command over edge addresses and 625 data words per address, nor across any pair of edge commands or 20,000 commands in a row; values outside the fields refused.
- **Register table**: `host.registers.TABLE` against the register map table of the interface specification, parsed from its text: names, addresses, counts, access types, reset values (LINE_START in 16 bits), every field named in capitals with its bits, the classes of the host software note (Register table), and the look-ups.
- **Link on a scripted FPGA**: a model of the FPGA's side of the link in whole picoseconds (sync, 300 us quiet, LINK_READY, in-order responses). Start in one write, commands made void by a restart, 600 pipelined writes within the bridge's 1 KB receive buffer and using at least half of it, a window above 1 KB refused, 1,024 pipelined reads each answering its own command, a response to another address never passed on, Device.stop with a byte arriving half a nanosecond before the stream's quiet ends, and a shadow that keeps state only (no DOMAIN_RESET, TRACE_CONTROL, SPI_COMMAND or STICKY; RUN and TRIGGER_ENABLE alone of CONTROL).
- **Frame assembly** on packets given by the test: frames in order with I in the real part, a completed frame held until the next packet or a frame period, the last line before a RESET status or a RESTART line marked padded, a RESTART on a later line marking its frame and one on the first line leaving a whole frame unmarked (host software note, Public API), missing, flagged and lost lines.
- **Setups**: the short setups give the model's `registers.txt` for the short cases with the aperture off and at F = 1.5, and every value outside the range of the register map is refused with every problem listed.

## Transports

`test_transport.py`: the simulation transport against a scripted peer of the protocol (writes
taken byte by byte, long writes split into lines, waits that end at the first byte or run to
their deadline, bench actions and their refusals, the session's summary and exit status, a
testbench that never opens its pipes or ends mid-session, time that goes back, a missing binary
or case); the recorder and replay (saved arrays, recorded times followed or ignored, streams of
another format, chunks that do not fit, times that go back); the board transport on a fake
bridge (whole 64 KB reads, writes in pieces with a read after each, short writes, the package
importing pyftdi only when a board is opened); and the external-host testbench end to end (link
start, ID, a register written and read back, every bench action the testbench takes and each
refusal, and NOMINAL_PHASE across the board and configuration resets).

## Command line

`test_cli.py` runs `python3 -m host` as a subprocess from the package's root, with `SARABURI_TRANSPORT` unset and `SARABURI_SIM_BINARY` naming the testbench in `build/top-tests`. Every invocation starts its own simulation of the short case from power-on. Where a test needs the commands a run sent, `SARABURI_SIM_BINARY` names a relay written into the test's folder under `build/host-tests/cli-work`, which starts the testbench on pipes of its own and keeps the host's lines.

| Test | Checks |
|---|---|
| Help.test_help_of_every_command | `--help` of the top and of every command exits 0, the top lists every command and the exit statuses |
| Refusals.test_missing_or_malformed_transport | `status` with no transport, `bogus`, `sim:` and `replay:` exit 2 with no traceback |
| Refusals.test_setup_out_of_range | a setup with LINES 65 and DEPTHS 40, given to `program --check`, `program`, `acquire` and `trace --setup`: exit 2, both problems listed, no register written and no archive |
| Refusals.test_register_name_outside_the_map | `registers read` and `write` of a name outside the register map exit 2 with no traceback and no write |
| Status.test_status_decoded_by_field | ID, STATUS, STICKY, CONTROL and TRACE_STATUS by field at power-on, FE_OFFSET 9 and NOMINAL_PHASE 3 on every front end |
| BringUp.test_bring_up_with_clear_sticky | exit 0, ID, PLL_LOCK, every front end present, aligned and unmasked, FE_OFFSET 9, NOMINAL_PHASE 3, STICKY reported, no register but STICKY written |
| Registers.test_read_by_name_and_by_field | LINE_STEP and NOMINAL_PHASE 2 at their reset values, the read sent to 0x002A, CONTROL by field |
| Registers.test_write_by_value_and_by_field | the write of LINE_STEP and of NOMINAL_PHASE 2 sent as given, `CONTROL TRIGGER_ENABLE=1` sent as a read then a write of 0x100, a write of ID exits 1 naming READ_ONLY |
| Spi.test_read_and_write_the_front_end_model | `spi read` of front ends 1 and 3 gives the model's power-on value, `spi write` sends SPI_COMMAND with the front end, address and data in the fields of the register map |
| Program.test_program_writes_and_reads_back_the_case | `program --check` runs with no transport, `program` writes exactly the case's `registers.txt` and reads every address back after its write |
| Calibrate.test_calibrate_one_front_end | `calibrate 2` exits 0, reports every NOMINAL_PHASE, and chooses the phase that the rule of the user guide gives for the correct run |
| Acquire.test_two_frames_archive_and_picture | `acquire SETUP --frames 2 --out --picture`: exactly the arrays of the frame archive, both frames equal to the model bit for bit, consecutive numbers, WORD_B of every line, no marks, the setup, the frame registers as the case writes them, and a PNG file |
| Trace.test_iq_output_dump_equals_the_model | an IQ_OUTPUT dump triggered on line 1, depth 0 with TRACE_POST 100: exactly the arrays of the trace archive, WORD_A and WORD_B, TRIGGER_AT, and every entry and field equal to the case's IQ words in stream order |

On the package at 225604b, Refusals.test_missing_or_malformed_transport and Refusals.test_register_name_outside_the_map failed. A missing or malformed `--transport` exited 1 instead of 2, and a register name outside the map ended in a `KeyError` traceback with exit 1, after the simulation and the link had started. The command line now checks the transport, the files named and the register and its fields before it opens anything, and all 13 tests pass (110 s on three jobs). Every check was seen to fail on an edited copy with a wrong expected value or input (27 copies).

## Simulation set

All on the short case (4 lines, 32 depths, 2 angles, 256 samples), programmed from `tests/cases/host_setup_short.toml` or, with the aperture, `tests/cases/host_setup_case_short_aperture.toml`.

| Test | Checks |
|---|---|
| Link.test_start | the sync sequence is the start of the first write, one attempt, LINK_READY at least 300 us after it, ID, no run of seven 0xFF outside a sync |
| Link.test_restart_mid_line_packet | host restart with the stream ending inside a line payload during RUN frames: one attempt, LINK_READY within the interface's bounds, the first line after it has RESTART, only restart, missing_line or padded marks, three or more unmarked frames equal to the model |
| Link.test_restart_mid_line_packet_with_the_latency_timer | the same with the bridge model's 1 ms latency timer |
| Link.test_register_latency_on_an_idle_link | ten reads of ID on an idle link within the 49 us response latency of the specification (Sizes and margins) |
| Link.test_register_latency_with_the_latency_timer | the same with the 1 ms latency timer |
| RegisterMap.test_reset_values | first, middle and last entry of every register with a reset value, through the host's map; FE_OFFSET 8 to 10 after alignment |
| RegisterMap.test_access_types | RO registers answer READ_ONLY to a write and keep their value, the others answer reads, every unlisted address in 0x0000 to 0x00FF and five far ones answer BAD_ADDRESS |
| RegisterMap.test_read_write_by_name | writes by value and by field, indexed registers and tables, READ_ONLY as `CommandError` |
| Programming.test_program_from_setup_equals_the_case | the setup's writes equal the case's, every write sent, every address read back |
| Programming.test_table_load_window_within_the_bridge_buffer | 600 table entries written and read back pipelined, with never more than 1 KB of commands unanswered, in the order the host wrote and read |
| Frames.test_aperture_off, FramesAperture.test_aperture_on | three frames equal to the model bit for bit, unmarked, every line, consecutive numbers |
| CoreReset.test_core_reset_restores_the_shadow | DOMAIN_RESET and SPI_COMMAND, STICKY and TRACE_CONTROL written through the host's map, then a DOMAIN_RESET of the core with reads behind it during RUN frames: a RESET status, no command register or self-clearing bit written by the restore (the test fails at the first), frames after it equal the model, the registers restored |
| CoreReset.test_core_reset_during_the_last_line | DOMAIN_RESET of the core while the FPGA writes the last line of a frame (the testbench's `wait_written` action, since the host sees that line up to a USB packet or a flush later), repeated up to four times until the model shows that line cut (equal, then zeros): that frame delivered marked padded, every unmarked frame equal to the model |
| ConfigurationReset.test_calibrated_phase_restored_and_realigned | front end 2 at 2 ns, below its word edge, labelled one sample early after a configuration reset; calibrated to NOMINAL_PHASE 4 or 5; a second configuration reset: NOMINAL_PHASE written back, FE_REALIGN, the history readback, then RUN, in that order, and frames equal to the model |
| FrontEndLost.test_lost_flagged_masked_and_realigned | front end 1's clock stopped during RUN: frames captured before equal the model, one frame names the loss and is marked lost, the masked frames after it (at least one) equal the masked model (the lost frame keeps the front end's channels up to the loss, specification, Front-end loss and realignment), STICKY.FE_CLOCK_LOST; after the clock returns, unmasked frames equal the model and FE_ALIGNED |
| TableBusy.test_table_write_refused_while_frames_run | TRANSMIT_TABLE and FIR_COEFF writes during RUN answered BUSY, frames unchanged, the table and the shadow keep the programmed value, STICKY.TABLE_WRITE_REFUSED |
| Trace.test_dump_decoded_against_the_model | CHANNEL_SUM triggered on a value: trigger index the first equal sum, every entry and the fields sum, depth, line and angle equal to the model's channel sums in issue order |
| Trace.test_one_packet_dump_cut_by_a_domain_reset_is_void | a 251-entry dump cut by a DOMAIN_RESET of the core, which the link sends while it waits between two reads: the packet ends in zero entries and the dump is void; the next frame equals the model |
| Trace.test_one_packet_dump_cut_by_the_bench_core_reset_is_void | the same cut by the testbench's `core_reset` action, which forces the FPGA's core reset request with no command behind it |
| Spi.test_read_and_write_the_front_end_model | power-on values of the testbench's front-end models, then a write and read-back on each front end |
| Calibration.test_calibration_below_the_word_edge | front end 2 at 2 ns: a frame differs from the model with NOMINAL_PHASE 3, the calibration chooses 4 or 5, frames after it equal the model |

## Planted faults

`faults/plant.py` copies `host/` to `build/host-tests/faults/NAME`, makes one textual edit and runs the tests listed for it on the copy; a fault passes only when one of them fails there and passes on the package as it is, and only when the log shows the copy was imported.

| Fault | Edit | Caught by |
|---|---|---|
| response_to_wrong_command | a response checked against the newest open command | the scripted pipelined reads, the programming read-back |
| padded_packet_as_data | the padded mark dropped | the frame assembly test, the core reset of the last line |
| command_register_replayed | every writable register shadowed | the scripted shadow test, the core reset restore |
| window_above_the_bridge_buffer | the bridge's receive buffer taken as 4 KB | both scripted window tests, the table load (4,088 bytes open against 1,015) |

## Last run

In CI from a clean clone at 4afe8f5: codec 49, transports 39, command line 13, simulation 22 and faults 4 passed, none failed, with no listed miss left (the bench core reset dump test passes since the testbench's `core_reset` action forces the core reset request, 443a5f7). At 7676a89, with the wait for data that takes a burst, `make -C tests/host all` gave codec 49, transports 40, command line 13, simulation 22 and faults 4 passed, none failed. In the release 1.2 run (fc94d4d) the simulation set gave 21 passed with the one listed miss printed MISS. In the release 1.3 run (c2a895f) codec 49, transports 40, command line 13, simulation 22 and faults 4 passed, none failed, and the full-size acquisition passed (173.0 frames/s, every IQ word equal to the model).

The full-size acquisition (`tests/host/full.py`) passed at 7676a89 in 19.8 minutes: five frames at eight angles, every IQ word equal to the model, 173.0 frames/s in link time.

## Not run

The command line on the board and replay transports, `spi power-down`, `registers dump` and `table`, `acquire` without a setup, `calibrate --pulse-at`, a marked frame's exit status of 1, and a void trace dump; a restart during the quiet or with a command partly sent; a ref reset; decimations other than 0 in the simulation set (the parse rate takes a DECIMATION 3 stream); the board transport against a board. The full-size acquisition runs in the release target only (`tests/host/full.py`).
