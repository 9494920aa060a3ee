# Top-level testbench

The testbench drives `fpga_top` at its pins only. It models the board oscillator, the four ADC front ends bit by bit, the 245-style bridge chip and the host, and compares every line packet with the bit-exact model's output. Apart from the usb PLL and the domain resets, which the bridge clock stop tests and the output monitor probe inside `fpga_top`, it reads nothing inside the design, so the same testbench runs on the RTL and on a netlist.

## Environment models

| Model | Behaviour |
|---|---|
| Oscillator | 31.25 MHz, rising edge m is sample instant m. `reset_n` is released after 2 us. |
| Front ends | Sample m leaves at (m + ADC_LATENCY) x 32 ns + s, 12 bits MSB first on 8 pairs, two bits per bit-clock period, clock edges mid-bit, frame line high for the first six bits. The skew s of each front end is a triangle of 16 ns +/- 10 ns over 50,000 samples, a quarter period apart between front ends, or a fixed value per front end set by a test (0 to 40 ns are used). A test changes it while that clock is stopped or the board reset is asserted, or ramps it by at most 8 ps a sample with the clock running. |
| Sample values | The trigger instant T is the oscillator edge at which `pulser_trigger` rises. Sample m carries the case's `channels.hex` value of the current angle while m - T - START_OFFSET lies in the capture, and hashed noise otherwise. Angles are counted per frame, and a test that cancels a capture sets the angle to be triggered again. |
| Front-end faults | Per front end: clock and data stopped and restarted, one bit-clock edge dropped (later edges come with the other polarity), or a gap of whole samples (3 samples is 96 ns), placed at a chosen sample. |
| Bridge chip | 60 MHz `usb_clock`. The chip samples `usb_rd_n`, `usb_wr_n`, `usb_oe_n` and `usb_data` at its rising edge and checks 8.0 ns setup and 0 ns hold against their last change. A host byte is taken at an edge with `usb_rd_n` and `usb_rxf_n` low, after `usb_oe_n` was low at the edge before. An FPGA byte is taken at an edge with `usb_wr_n` and `usb_txe_n` low. `usb_rxf_n`, `usb_txe_n` and the read data are unknown from 1.0 ns after the edge and valid from 7.15 ns, and the data pins follow `usb_oe_n` with the same window. A change of any of them outside its window is an error, and so is a `usb_clock` edge that reaches the FPGA pin other than 1.36 ns after the bridge's own. Both sides driving `usb_data` is an error (in Verilator only where the values differ, since the bus has no z there). The chip has a buffer of 1 KB each way. The host's writes queue in front of the receive buffer and move into it at the host rate as room allows, and `usb_rxf_n` shows that buffer. The FPGA's bytes enter the transmit buffer, `usb_txe_n` is high while it is full, and they reach the host at the host rate in USB packets of 512 bytes. A shorter remainder leaves only when `usb_siwu_n` is low at an edge or the latency timer expires, 1 ms after its first byte (`+latency_timer_us=N`, `+latency_trace` notes each release). The chip also checks `usb_siwu_n` against the same setup and hold, and that a strobe lasts one edge, comes at least 60 edges after the last and has `usb_wr_n` high at its edge and the four before. It parses the FPGA's stream as it takes it, and a strobe that falls inside a packet is an error once the next byte of that packet is written. While flush_inside_packet runs, so is one between two line packets of a frame once the frame's next line packet comes without RESTART. A stopped host stops reading, so the transmit buffer fills before `usb_txe_n` rises. |
| Refusals | Each flag refuses by one pattern: none, random (high on a cycle with probability `+txe_percent` / `+rxf_percent`, default 30), burst (high runs of mean `+txe_burst` / `+rxf_burst` cycles, default 16, ready runs twice as long) or rate (42 MB/s behind the chip buffer, so a side that moves a byte every cycle finds 70 % of cycles ready). `+txe_pattern` and `+rxf_pattern` set the default for a run. The tests whose bound is stated at a bridge rate (register_latency, register_latency_full, trace_dump_latency, frame_rate and frame_rate_traced) set both flags to none and the host to 42 MB/s for their own run, because refusals on top of the rate would drain below it, and return to the run's default after. `+drop_from_fpga=N` and `+drop_to_fpga=N` make the chip lose byte N of that direction, to show that the checks catch it. |
| Bridge clock stop | A test arms a condition and a level, and the bridge stops `usb_clock` at that level in the first cycle whose outputs meet it: host byte N shown with `usb_rxf_n` low, or `usb_txe_n` low with `usb_wr_n` low after payload byte N of a line packet. A high stop holds the clock before its falling edge, a low one after it. Every bridge output stays as it was set for the edge that never comes, and the clock restarts on its own grid after the stop (4 us, or 0.8 us, which is shorter than the PLL model's 1.07 us loss time) with the bridge's queue as it was. From 60 ns after the last edge until the restart, `usb_rd_n`, `usb_wr_n` and `usb_siwu_n` must be high. The specification gives 50 ns (three usb cycles), and the PLL model stretches one cycle by up to half a period at the stop. The usb PLL's RST and LOCK and the usb domain reset are probed inside `fpga_top`, since no pin shows them. |
| Front-end SPI | One model per front end on its `fe_spi_*` pins, with 128 registers of 16 bits. Checks mode 0, 80 ns from select to the first rising edge, clock high and low for 80 ns, MOSI changing only while the clock is low and at least 40 ns after the falling edge and 40 ns before the rising edge, 80 ns from the last falling edge to select, 160 ns of idle select and 24 clocks (each to 1 ns). A read drives MISO 25 ns after the falling edge of clock k - 1 for clocks 8 to 23. A transaction whose select rises early is discarded and counted. Every violation counts as a test error. `fe_power_down` high stops that front end's bit clock. |
| Output monitor | Icarus only. Every output pin must be 0 or 1 from the first release of its domain's reset on (usb: `usb_rd_n`, `usb_wr_n`, `usb_oe_n`, `usb_siwu_n`; core: `fe_spi_clock`, `fe_spi_select_n`, `fe_spi_mosi`, `fe_power_down`, `status_led`; ref: `pulser_trigger`, `pulser_enable`), and `usb_data` must hold a known byte or be released on all eight lines while `usb_oe_n` is high and the bridge has let go of it. Each pin is taken 1 ps after it changes, so a zero-time step between two updates of one edge does not count. Every unknown value is a test error. |
| Host | Sync sequence, discard until 100 us of quiet, LINK_READY within 1 ms (up to three tries), commands with up to 2,048 open, every packet parsed by its header, every response matched to the oldest open command by address, write bit and allowed status. After a missing response or lost framing the host resynchronizes before the next test. |

Trace packets are collected into the entries of one dump. The host checks that the first packet starts at index 0, that each packet starts where the last ended and repeats the first packet's point, column and WORD_B, that the dump counter counts up by one, that no entry has bits above 53 and that the payload is whole entries. The last-packet bit closes the dump. For CAPTURE_WORDS the front-end model logs the word it sent for every sample of the traced column, with whether all twelve bits went out.

Line packets are checked against a queue of expected frames. Each entry gives the line count, depths, decimation, the front-end mask of the expected data and the header values allowed for masked, lost, FLAGGED and RESTART. A frame with every front end masked is expected to hold zero words, since no column contributes to any pixel. The frame number must count up by one, and it must restart at the power-on value after a core reset. The expected IQ at a larger decimation than the case's is taken from `iq.hex` by keeping every 2^(d - DECIMATION) word.

A run can load up to three more images beside the case (`+image1=DIR` to `+image3=DIR`), each a case folder with its masked variants. An image must have the case's `case.txt`, `channels.hex` and register writes, apart from the values written to APERTURE_CONTROL and APERTURE_MIN, or setup fails. A test selects an image by writing its two aperture registers, and every frame queued after that is compared with that image. A change written while RUN frames stream names the first frame number that takes the new image.

The restart tests use the restart sequence of a host program that knows nothing of the link before it: the sync sequence as one write, behind any bytes already queued, then read and discard until nothing has arrived for 100 us counted from its own start, then LINK_READY as the first packet within 1 ms. It reports each step that fails. The first line packet after LINK_READY is taken once its header is in, before the scoreboard sees it, and compared with the last line packet the FPGA began before the sync.

## Running

| Target | Content |
|---|---|
| `make -C tests/top` | CI set on the short case (4 lines x 32 depths, 2 angles, 256 samples), Verilator |
| `make -C tests/top ci-aperture` | aperture set on the short case at F = 1.5, with images at the aperture off, at F = 1 with APERTURE_MIN 0 and at F = 0.55 with APERTURE_MIN 1544 |
| `make -C tests/top ci-refusals` | the CI set with both flags refusing at random for the whole run, on seed 2 (`REFUSALS=burst` for burst refusals, `REFUSAL_SEED` for another seed) |
| `make -C tests/top full` | full case (64 x 512, 8 angles, 2,048 samples): frame rate, pass cycles, 20 ms host stop, latency at full-rate packets |
| `make -C tests/top smoke-icarus` | link, programming and two frames in Icarus, four-state |
| `make -C tests/top fourstate-icarus` | four-state set in Icarus: the reset, clock loss and bridge clock stop tests under the output monitor (about 6 minutes) |
| `make -C tests/top fourstate-bad` | smoke set with `status_led[1]` forced to x for 5 ns (`BAD_OUTPUT=usb_data`: `usb_data[3]` during a write), which passes only if the output monitor fails the run |
| `make -C tests/top siwu-bad` | link_idle_flush on a copy of `rtl/host_bridge.v` with `usb_siwu_n` held high, which passes only if the test fails and the bridge model released a packet on its latency timer |
| `make -C tests/top coverage` | CI set on a line-coverage build; fails below 90 % of the RTL's lines |
| `make -C tests/top limit-bad` | single_frames at 1 % of its limit (`LIMIT_PERCENT`) and then history_sample_zero, which passes only if single_frames fails at its limit and history_sample_zero passes after the board reset (also in CI) |
| `make -C tests/top alone-NAME` | test NAME alone after link_sync_id and program_case, on the short case or at full size with `ALONE=full`; log in `build/top/alone-short/` or `alone-full/` |

The Makefile writes the cases with `python3 -m model.write_case` into `build/top/cases/`, once unmasked and once per single masked front end, from the arguments in `tests/cases/top_short.txt` and `tests/cases/top_full.txt`. The aperture cases are written the same way from `tests/cases/top_short_aperture*.txt` and `top_full_aperture.txt`. A case written with the aperture off must match the digests in `tests/cases/top_release.sha256`, which `make -C tests/top release-digests` takes from the model of the release 1.0 commit, so the images of the CI and full sets stay those of release 1.0 bit for bit. `SIM_ARGS` passes plusargs, for example `+only=core_reset` to run one test after link set-up and programming. `+list` names a set's tests and runs none, and `make -C tests/top alone-set ALONE=short|full|restart|aperture` runs every test of that set alone in this way, side by side, with a table of the results in `build/top/alone-*/summary.md`. The design is compiled from the FPGA build's source list `flow/sources.f`, with the ECP5 primitive models of `sim/ecp5`. `DUT_SOURCES` replaces both.

The run prints one PASS or FAIL line per test and ends with `N passed, N failed`. Each test has a limit of simulated time of its own, worked out from its frames, realignments, link starts, programming, trace dumps, commands and stops for the case loaded (TEST LIMITS in the testbench), and a test that ends within it notes the time it took. A test that reaches its limit is stopped and fails as `FAIL <test>: reached its limit of N ms`. The board reset pin is then pulsed, the link and case are set up again, and the set goes on with the next test. `+limit_of=NAME +limit_percent=P` scales one test's limit. A watchdog above the sum of the limits and one set-up after each ends a run that hangs elsewhere, and counts the tests it did not reach as failed (`+timeout_ms=N` only raises it). A test without a limit fails by name. `run_top.sh` fails a run that crashes, exceeds its wall-clock limit, ends without the summary line or prints a line that begins with `%Error` or `ERROR:` (the simulator, the primitive models and the design's own checks, such as the delay generator's issue order check). `ci` and `ci-refusals` can run side by side: the binary and the cases are made under a lock in the build folder.

## Tests

| Test | Checks |
|---|---|
| link_sync_id | LINK_READY after the sync sequence, ID, PLL_LOCK, lock LED, at least one SIWU strobe and no packet released by the bridge's latency timer |
| register_map | reset values (TRIGGER_TIME 0 before the first trigger), STATUS after alignment, READ_ONLY and BAD_ADDRESS answers, a bad opcode sets STICKY.BAD_OPCODE with no response, no-operations, RW1C |
| program_case | every write of `registers.txt` answered OK, read-back of frame parameters and a spread of table entries, FE_OFFSET baseline |
| single_frames | SINGLE frames compared word by word with `iq.hex` and every header field, RESTART on the first packet after power-on, ANGLES triggers per frame of 8 ref cycles each on an oscillator edge, FRAME_COUNT |
| history_sample_zero | a SINGLE frame of its own, then HISTORY_DATA at addresses 0, 1, middle and last of two columns per front end equals the case's samples of the last angle |
| decimation | frames at DECIMATION + 1 and + 2 |
| trigger_per_angle | a frame of the case gives the origin of the ref count (TRIGGER_TIME less the instant of the last pulse). Then frames of one line of 16 depths with every front end masked, at 3 angles with 16 samples and a lead of 150, 8 angles with 64 and 400, and 2 angles with 490 and 300: ANGLES pulses, the line packet begun after the last of them, zero words with masked 0xF, TRIGGER_TIME at the last pulse, and HISTORY_DATA of one column per front end at up to five addresses, read as soon as SEQUENCER_IDLE is set, equal to the last capture. The same frame at 3 angles started after a ref reset while every front end realigns (FE_ALIGNED clear before the start): ANGLES pulses, the line packet after the last, and TRIGGER_TIME at the last pulse against the origin of the next frame of the case |
| back_pressure | host stops for 800 us in a RUN, inside a line packet; frame numbers consecutive, data intact, no more triggers while stopped than the specification's bound for the line the host stopped in (RF frame store and line interlock), and a stop too short to tell a stalled head from a running one fails |
| register_latency | 40 reads, each sent while the FPGA writes a line packet, during RUN frames at 42 MB/s with no refusals; latency to the bridge taking the response within 2,080 bytes at the bridge rate plus 3 us, and to the host within that plus the chip's 1 KB at the bridge rate |
| link_flow_none, link_flow_random, link_flow_burst, link_flow_rate | both flags refusing by the pattern (rate with a transmit buffer of one packet and two bytes and a receive buffer of two bytes): two frames while at least 100 commands per frame stream in, random-data writes of HISTORY_SELECT and reads of 32 registers of known value; every read value, 7 host bytes taken per command, one response per command and exactly 12 bytes per response plus whole line packets from the FPGA, STICKY.BAD_OPCODE clear |
| link_idle_flush | 8 reads of ID, each on an idle link, answered at the host within 52.5 us of the FPGA taking the read; a SINGLE frame on an idle link with no byte longer than that in the bridge; a restart on the idle link at its first attempt and a frame after it; no packet released by the latency timer and a SIWU strobe for every response, frame and LINK_READY |
| flush_inside_packet | the bridge ready at every edge and the host at 60 MB/s, each frame on an idle link: 2 lines of 512 depths with 1 angle and 1,024 samples (header only), then the case at decimation 2 and 3. No strobe inside a packet, none between the line packets of the 512-depth frame, ANGLES triggers and no packet released by the latency timer |
| table_write_busy | table and FIR writes during a frame answered BUSY, HISTORY_DATA BUSY, TABLES_WRITABLE clear, STICKY.TABLE_WRITE_REFUSED, nothing changed, writes accepted once writable |
| smaller_next_frame | frame N (4 lines, front end 2 masked) held in the bridge until frame N+1 (2 lines, unmasked, decimation + 1) has triggered; each frame's packets carry its own size and flags |
| ref_reset | ref reset in mid-capture: the angle is triggered again, every line FLAGGED, data exact, STICKY.REF_RESET, offsets unchanged, sample zero at address 0 |
| cap_reset | cap0 reset in mid-capture: frame matches the model with front end 0 masked and says so in the header, realignment, next frame unmasked |
| clock_loss | front end 1 stopped in mid-capture and across the frame boundary: both frames match the masked model, LOST, STATUS and STICKY; realigned with no host write; next frame unmasked and exact, offset unchanged. Then stopped again during realignment |
| missing_edge, gap_96ns | one bit-clock edge dropped (front end 2) or 96 ns gap (front end 3) in mid-capture: masked, FE_CHECK_ERROR, realigned, sample zero unchanged |
| realign_lower_edge, realign_upper_edge | front end 2 walked in realigned steps of at most 8 ns to 1.5 ns inside its lower (or upper) word edge as the specification's rule places it (4.0 or 36.0 ns with the bit clock as sent, 1.33 or 33.33 ns inverted), then half a step from the edge, half a step across it and back, first with the bit clock as found and then, after inverting it while down, with the other polarity: at every step FE_OFFSET as the rule gives it (so it moves by one exactly at the two steps over the edge), no STICKY.FE_OFFSET_CHANGED, unmasked, next frame exact, sample zero at its address; then back to the drifting skew with the polarity as found |
| realign_ambiguous | front end 2 stopped and brought back 16 ns (half a word) away: STICKY.FE_OFFSET_CHANGED, masked in two frames that match the masked model, then FE_REALIGN: unmasked, exact, sample zero in place |
| realign_board_reset | front end 2 put 1 ns above its lower word edge by the rule, then the board reset pin while its skew steps 2 ns down, past the edge: link and programming again, no STICKY bit, nothing masked, NOMINAL_PHASE 3, sample zero in place, FE_OFFSET of front end 2 one lower, as the rule gives it, and of the others unchanged |
| drift_word_edge | front end 0's skew ramped by 8 ps a sample (1 ns in 4 us) with its bit clock running, with each bit-clock polarity: 1 ns across its lower word edge while RUN frames stream, 1 ns back across it and down again each inside the last capture of a single frame, and 3 ns back up while RUN frames stream. Every frame equal to the unmasked model with LOST and masked clear; STATUS polled every 4 us (every front end aligned, present and unmasked) with FE_OFFSET between the rule's values at the skews of the last two polls; after each drift the history of the last capture, FE_OFFSET by the rule, STATUS and a clear STICKY. The polarity changes only with the clock down, and the test ends back on the drift with the polarity as found and the other offsets unchanged |
| late_slip | the marker phase is found from the slipped history of a mid-capture gap, then a 96 ns gap in front end 3 1 us before the end of the first capture of a frame (or just after its last marker word, if that lies later): LOST names front end 3, FLAGGED clear, data equal to the masked model, STICKY.FE_CHECK_ERROR; the same in the last angle (header only, the model has no frame with one angle masked); realigned and the next frame exact |
| phase_sweep | skew of all front ends stepped from 6 to 26 ns in six steps, with the bit clock as sent and then inverted; at each step every front end loses its clock and realigns, and a frame, FE_OFFSET and sample zero are checked |
| usb_reset | reset while a line packet is sent: host resyncs, the first line after the break has RESTART. Reset with sync bytes streaming from the request on: exactly one LINK_READY |
| core_reset | six resets with reads streaming, each starting one usb cycle later: one response per command in order, the programmed value, then RESET, then the default. Reset during a line packet: the cut packet is the last line packet before the reset's response, which follows at most the packet being sent. Every line packet until that response must equal the model, or equal it word for word up to a word boundary and hold zero words from there on, only the last may hold zeros where the model has data, words whose first byte left before the FPGA had the whole reset command must be data, and no line packet follows the response. A reset that cuts no packet (it fell between two, or after the frame) is repeated with a new frame, up to four times. Registers are then at their defaults, and the next frame has RESTART and restarts the frame number |
| core_reset_padding | the bridge ready at every edge and the host at 60 MB/s. Four core resets, sent 0, 1, 2 and 3 usb cycles after the FPGA wrote payload byte 16 of line 1: each cuts a line packet, which the rule of core_reset holds to whole words, and the FPGA takes the four resets at all four byte positions of a word. Then a CHANNEL_SUM trace of one frame, dumped and reset 1 and then 8 usb cycles after the FPGA wrote payload byte 322, so that one reset falls in the upper and one in the lower word of an entry: the packet holds whole words, each equal to its word of `channel_sum.hex` up to a word boundary and zero from there on, and the words whose first byte left before the FPGA had the reset are data. After each reset the registers below the tables are written again, and the frames after it equal the model with the tables as they were. FE_OFFSET is unchanged at the end |
| usb_clock_stop_command, usb_clock_stop_command_high | HISTORY_SELECT holds 0x1234, and the bridge clock stops low for 4 us while the first data byte (0x3C) of a write of 0x5A3C is on the pins, or high for 0.8 us while its last byte (0x00) is. Strobes high from 61 ns after the last edge to the restart. After the restart nothing comes from the FPGA for 50 us, the sync sequence brings LINK_READY, HISTORY_SELECT still holds 0x1234 (0x3C3C would be the first data byte taken four times, 0x5A3C the last one taken once), STICKY.BAD_OPCODE is clear. In both, the usb PLL is reset after the last edge, LOCK falls before the clock returns, the PLL locks again after its reset, and the usb reset is released, and the first strobe comes, only after that fresh lock |
| usb_clock_stop_packet, usb_clock_stop_packet_high | the bridge clock stops low for 4 us at the first offer of a line packet's payload, or high for 0.8 us after 64 payload bytes, with `usb_txe_n` and `usb_wr_n` low. Every byte the bridge took before the stop reaches the host within 40 us of the restart, flushed by the strobe that follows the FPGA's usb reset, and the payload bytes among them equal the model, strobes are high from 61 ns after the last edge to the restart, nothing comes for 50 us after it, LINK_READY follows the sync sequence, the first line packet after it carries RESTART, every line received is exact, the next frame is exact, STICKY.BAD_OPCODE is clear, and the usb PLL restarts as in the command tests |
| trace_registers | trace register reset values and read-back, READ_ONLY and BAD_ADDRESS, DUMP in IDLE and ARMED and ARM in ARMED answered BUSY, register writes while armed answered BUSY and changing nothing, STOP and FORCE ignored in IDLE, an empty dump is one packet |
| trace_delay | DELAY of column 13, triggered on angle, line and depth, armed before a RUN and dumped while it runs: TRIGGER_AT is the pixel's index, every D equals TX + R computed from the case's registers, both bank addresses agree with n = D >> 4, the column-valid bit is set exactly where n + 1 lies in the capture and the column is inside the aperture of the programmed image (always, with the aperture off), pixels in issue order |
| trace_channel_sum | CHANNEL_SUM triggered on a value: the trigger entry is the first sum equal to it in issue order, every entry equals `channel_sum.hex` |
| trace_accumulator | ACCUMULATOR_OUTPUT armed during a RUN and triggered on the frame number three ahead: the trigger entry is that frame's first write, the entry before it the last write of the frame before, last-angle entries equal `frame_store.hex` and the others the sum of (S x G) >>> 12 |
| trace_iq | IQ_OUTPUT triggered on line and output depth: every entry equals `iq.hex` |
| trace_events_force | EVENTS with a trigger that never fires, FORCE after three frames: capture request, capture done and pass start per angle, the first pixel after the first pass start and frame done after the last, in that order, and capture requests spaced as the pulser triggers to 200 ns |
| trace_stop | CHANNEL_SUM of one SINGLE frame, STOP: TRIGGER_SEEN clear, 256 entries in one packet equal to the model from the frame's first sum, and a second dump identical with the dump counter one higher |
| trace_capture_loss | CAPTURE_WORDS of column 11, armed in the first capture, triggered by LOST from a 5 us stop of front end 1's bit clock: every aligned word equals the word sent at its label plus one offset for the whole trace, labels consecutive with a single gap, marker arrivals on labels B - ADC_LATENCY - 1, frame-line word FC0, at most three words sent whole before the stop missing, words again after realignment; the frame matches the model with front end 1 masked, offsets unchanged |
| trace_dump_latency | CHANNEL_SUM triggered on the last pixel of the tenth frame of a RUN at 42 MB/s with no refusals (buffer wrapped, 16 packets) and dumped while the run goes on, reads sent while the FPGA writes trace packets: latency to the bridge within 2,080 bytes at 42 MB/s plus 3 us and to the host within that plus 1 KB at 42 MB/s, at most 2,072 bytes before a response, never two trace packets between two lines of one frame, every entry equal to `channel_sum.hex` |
| capture_loss_points | CAPTURE_WORDS of column 21 with the labels mapped through TRIGGER_TIME, front end 2 stopped 0.67 ns after the clock edge of bit j of a sample for j = 0 to 11, then at bits 6 and 7 with the restart moved by 7 bits a round until both have been stopped in both divider phases (12 more stops at most): at each stop FE_CLOCK_LOST, every entry aligned, consecutive and equal to the word sent at its label, at most three words sent whole before the stop missing, exactly 3 or 2 as the word timing gives for that bit, FE_OFFSET unchanged after realignment; the bound reached at least once |
| capture_label_origin | CAPTURE_WORDS of column 30 armed with no trigger condition just before a SINGLE frame, 2,048 entries: every label, mapped to an instant through TRIGGER_TIME and the pulser's rising edge with no offset taken from the data, names a sample that front end 3 sent whole with the same data word, labels consecutive, and the trace holds words of the frame's capture windows |
| spi_registers | SPI register reset values, READ_ONLY and BAD_ADDRESS, a power-on value read from every front end, a write and read-back on every front end, SPI_COMMAND read-back, a command while busy answered BUSY while the running one completes |
| spi_imaging | writes and reads of every front end while RUN frames stream; the frames stay exact |
| spi_clock_loss | a write to front end 2 whose bit clock stops in mid-transaction completes; writes and reads while the clock is absent; realigned with the offset unchanged |
| spi_power_down | SPI_POWER_DOWN drives `fe_power_down`, the front end's clock loss is flagged, its SPI port answers, a frame while it is down has it masked, and it realigns after power-up |
| spi_resets | a transaction across a ref reset, a cap reset of its own front end and a usb reset (with resynchronization) completes; a core reset in mid-transaction cuts it short (discarded, register unchanged), clears SPI_POWER_DOWN, and of the commands streaming behind the reset the first one not answered RESET is accepted, each accepted one reaches the front end and the register holds the last |
| aperture_next_frame | images 0, 2 and 3 must differ. A SINGLE frame at image 0 with image 2's registers written in its last capture, one at image 2 with image 3's written in its first capture, one at image 3; then RUN frames at image 3 with image 0's registers written in the last capture of the second frame. Each write is answered before its capture ends, each frame equals the image it was started with and the frame after a change the new one |
| aperture_toggle | images 0 and 1 differ, image 0 has APERTURE_ENABLE set and image 1 clear: SINGLE frames with the enable cleared, set and cleared, each equal to its image |
| aperture_front_end_loss | clock_loss on front end 0 at image 2 (F = 1, where the aperture edge crosses front end 0) and gap_96ns on front end 3 at image 3 (F = 0.55, where the end columns and the virtual columns are inside), each masked frame equal to that image's masked model |
| aperture_trace_delay | trace_delay on the column whose inside bit is set for closest to half the frame's pixels in the programmed image |
| restart_mid_line_packet | RUN frames; the host stops reading in the second half of a line packet's payload (neither the first nor the last line of its frame) and restarts: the payload taken so far equals the model, at most 8 bytes follow the seventh sync byte, LINK_READY is the first packet after the host's 100 us quiet and comes at least 300 us after both the last byte before it and the sync, the next line packet has RESTART and goes on from the last line the FPGA began before the sync without repeating a line or skipping a whole frame, no response follows LINK_READY, a whole frame equal to the model, ID, LINES, HISTORY_SELECT, FE_MASK and STICKY.BAD_OPCODE read back |
| restart_mid_trace_dump | a CHANNEL_SUM trace recorded over three RUN frames is dumped whole, then dumped again and cut in the second half of its second packet: the cut dump carries the count of completed dumps, after LINK_READY the trace reads DONE with the same ENTRIES, the next line goes on from the last one received, a new DUMP is whole, equal to the first and carries the same count as the cut one; then as restart_mid_line_packet |
| restart_mid_command | six restarts in one RUN, each after the host stopped inside a line packet (for even k in the middle of its frame) with the first k bytes of a write of FE_MASK sent (k = 1 to 6), chosen so that the sync bytes would complete it as a write of 0xF (k = 3 to 6) or to an unmapped address (k = 1, 2): FE_MASK still 0, no response after LINK_READY, RESTART and line order as above |
| restart_idle_link | no frames and no byte for 400 us, then the restart: LINK_READY still comes only after the host's quiet; then a DOMAIN_RESET write of the usb bit and the same sequence from hunt state. Registers read back, a SINGLE frame after each |
| restart_write_ff_tail | RUN frames; a write of TRACE_VALUE ending in three 0xFF bytes with nothing after it is executed and answered once, one ending in four 0xFF bytes followed at once by a read is read back, and one ending in 0xFF bytes followed at once by the sync sequence (host stopped inside a line packet) is neither executed nor answered |
| restart_repeated | RUN frames; a second restart 250 us after the first, with nothing but its sync bytes between the two, and then a second restart 250 us after the first with a read before its sync bytes: the second host sequence gets one LINK_READY after its own quiet, at least 300 us after the second sync sequence where a read came before it, and the read is not answered |

Full set: `frame_rate_traced` runs the frame-rate test with a CHANNEL_SUM trace armed on a frame that never comes; the trace must still be armed and wrapped at the end.

`soak` (not in either set, run with `+only=soak +soak_frames=N`) runs frames back to back while the skews drift, checking sample zero after each. `skew_scan` (not in either set, `+only=skew_scan +scan_from_ps=A +scan_to_ps=B +scan_step_ps=C`) realigns front end 2 at each skew of a range and reports whether sample zero stayed in place. On the RTL before the arrival reference it put the lower window edge between 4.0 and 4.1 ns and the upper one between 36.0 and 36.2 ns, one sample above. The capture unit test finds 4.71 ns, because its marker path is 0.7 ns slower.

Four-state set: link_sync_id, program_case, ref_reset, cap_reset, clock_loss, usb_clock_stop_packet, usb_reset, core_reset and output_monitor, which fails if a domain's reset was never released or nothing was checked, and reports the number of values checked. The set needs a four-state simulator and fails setup in Verilator.

Aperture set: link_sync_id, program_case, single_frames (image 0, F = 1.5), aperture_next_frame, aperture_toggle, aperture_front_end_loss, clock_loss and realign_ambiguous at F = 1.5, trace_channel_sum and aperture_trace_delay. CI runs it beside the CI set.

Full set: link_sync_id, program_case, single_frames, history_sample_zero, frame_rate (RUN at 42 MB/s with no refusals, at least 170 frames/s, trigger interval, cycles per pass, and the readout rate in MB/s over the frames read out before the run stops, with the bytes and responses at the host in a readout and the cycles in which the bridge model's host waited for a packet), register_latency_full, back_pressure_20ms, clock_loss_mid_pass (a 5 us stop in the last pass leaves that frame exact), late_slip_full (late_slip on a 2,048-sample capture, first angle only) frame_rate_traced (frame_rate with a CHANNEL_SUM trace armed that never fires), frame_rate_aperture (frame_rate_traced on image 1, the full-size case at F = 1.5, with every frame compared with that image) and the six restart tests. The restart tests also run in a set of their own on the short case, `make -C tests/top ci-restart`, which CI runs beside the CI set, because each restart waits out a quiet of 300 us and the six take about 7 ms of simulated time.

## Choices where the specification is silent

- The frame number of the first frame is taken as found, and later frames must count up by one.
- LINE_START is compared in its low 16 bits only, and table entries under their stored width.
- The masked and lost header fields of a frame in which a front end was lost or reset are accepted as either form, provided together they name exactly the front ends missing from the data.
- A ref reset does not mask the front ends: the repeated angle must give the exact unmasked data.
- Clearing RUN may let the frame under way finish. Every frame that arrives must be complete.
- READOUT_DRAINED may rise while lines still wait in the stream FIFO, so after a run the host waits for the link to fall quiet.
- A dropped bit-clock edge leaves the clock inverted from then on, as a toggling source that misses one toggle would.
- The bridge's 42 MB/s is modelled as its transmit buffer drained evenly at that rate, a byte at a time, once its bytes form a USB packet or a strobe or the latency timer releases them. A packet does not arrive whole, and a strobe releases the bytes at once, without the wait for the host's next request that the timing budget allows for.
- The FPGA's stream is parsed as the bridge takes it, ahead of the host by up to the chip's buffer. The restart tests take the cut from it (the last line packet the FPGA began before the seventh sync byte), because the lines still in the bridge are discarded with the rest, and register_latency and trace_dump_latency time their reads by it.
- At most 8 bytes (the host link's send buffer and the pin stages) may follow the seventh byte of a sync sequence.
- The quiet before LINK_READY is counted from the later of the last byte written and the sync that started it, because a sync starts the quiet and a new sync starts it again. Counted from the last byte written alone, a restart on a link idle for 300 us would bring LINK_READY while the host still discards.
- A trace packet cut by a core reset is held, like a line packet, to whole words of data and then zero words, so the padding may begin at the upper word of an entry and leave that entry half zero (interface, Requests that meet).
- flush_inside_packet fails a strobe between two line packets only in its frame of 2 lines of 512 depths, which is read out at the link's rate. At decimation 2 and 3 the readout forms the short lines more slowly than the link sends them, so a strobe may fall between packets (specification, Bridge flush).
- After a restart that cut no line packet, the next line may carry RESTART or not. After one that cut a line packet it must. Lines after the cut line may be missing if the next line carries RESTART, but the frame numbers may not go back or skip a frame.

- The angle, line, depth and value conditions are tested with the trace armed while idle, so the pre-trigger count is exact. Armed during a run, as for the frame condition, only its bound is checked.
- DELAY entries carry no angle. The angle is counted from the trigger entry, whose angle is known, at every return to line 0 depth 0.
- CAPTURE_WORDS labels are counts of the ref domain, which starts at its own reset, so they differ from the testbench's instants by a constant that the pins do not show. The constant is taken from the first 64 aligned words of each dump, and every other word must fit it, across the clock loss included.
- CAPTURE_WORDS words that the front end finished sending just before its clock stopped may be lost in the deserializer, the tap and the crossing's reset. Eight are allowed.

## Limits

- An access in the first cycle after a ref or capture reset cannot be placed from the pins. Neither can an SPI_COMMAND in the first cycle after a core reset: spi_resets streams commands behind the reset and checks that the first one not answered RESET is accepted. The core-reset sweep covers six command phases only.
- In the CI case a line packet is 140 bytes, so the latency bound is only tested in earnest by the full set.
- The stream FIFO holds a whole CI frame, so smaller_next_frame holds the frame in the bridge. Whether the readout itself ran late is not visible at the pins.
- Loss in mid-pass is tested only in the full set, because a CI pass lasts 2.6 us.
- The FPGA outputs change at the clock edge in an RTL run, without the pad and board delays of the timing budget, so the setup check shows only which edge launches each output. The bridge output window is modelled, the FPGA side of the budget is not.
- Which bytes the FPGA counts as taken or used during a bridge clock stop shows at the pins only through the strobes and the usb reset that must follow. The host link unit test checks the counts themselves.
- A strobe inside a packet is judged only once that packet goes on, so one inside a packet that a sync or a usb reset then cuts passes, the strobe that a usb reset owes among them.
- A strobe with no byte written since the last one sends an empty packet. The FPGA sends one after each usb reset, which the pins do not show, so the bridge model only counts them. The host link unit test checks one after each usb reset and none otherwise.
- The Verilator build has no z on `usb_data`, so an FPGA that drives the bus while the bridge is released, or writes with the bus released, is seen only in the Icarus runs. The output monitor is left out of the Verilator build for the same reason.
- The output monitor watches a pin only from the first release of its domain's reset, and on the netlist it finds the resets by the names synthesis kept (`subsystem.resets.usb_reset` and the like). The cap domains have no output pin. A stopped ref clock or a ref reset leaves the pulser pins as they were (they have no reset), which the monitor accepts as long as the value is known.
- The ref count's origin is not visible at the pins, so late_slip finds the marker phase from the history of a slipped capture, which rests on the capture writing the slipped words up to the marker that catches them. No ref reset may fall between that and the gap.
- The realignment tests move one front end only, and the skew never drifts across a window edge while a front end stays aligned.
- The aperture tests use the pixel grid that `model.write_case` gives. The short images are deep (z from 1,024 to 2,016), so z never reaches 2^15, P never saturates, and at F = 1.5 and F = 1 the aperture never reaches the array ends. Only image 3 reaches the end and virtual columns, through APERTURE_MIN above z / 2F (22 of 32 depths); each end column is inside with its delay in the capture at 122 column-pixels of the two angles, 42 of them with its virtual column inside too. abs(dx) equals a at 44 column-pixels of image 3, 4 of image 0 and none of image 2. The worked cases of the design review (LINE_START -32719 with abs(dx) = 2^15, and a line exactly on a column) are not top-level cases.
- At full size only the frame-rate run has the aperture on, with no mask, no mid-frame change and no DELAY trace.
- The front-end model follows the specification as read here, and the primitive models carry the assumptions of their own note. No hardware has checked either.
