Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading added
findings 9 to 12, and the first placement of the pin plan added finding 13,
which changed the bank plan. Each finding holds for the plan as first written,
except findings 14 and 15, which hold for the first complete build, where
they were listed as known issues, finding 16, which a review of the fix for
findings 14 and 15 added, and findings 17 to 19, which the first external
timing budget and the host link rate it forced added, and finding 21,
which the independent readings and the first whole-design run of the fix for
finding 20 added. Findings 23 to 25 hold for the testbench and the pixel
pipeline of the build of finding 22, findings 26 and 27, which hold for
the complete build, came from a reading of the trace unit's limits, and
finding 28 came from a reading of the host link at a host restart.
Findings 29 to 32 come from a reading of release 1.0 and one run of its
release target from a clean checkout, findings 33 to 35 from a review of
release 1.1 and its release run, and findings 36 to 38 from top-level runs of
release 1.2 read against the interface and the specification. Findings A1 to A4 come from a review of the
receive aperture plan of release 1.1, on the default grid, before its RTL was
written, and findings H1 to H4 from a review of the host software plan of
release 1.2, before the package was written. Findings H5 and H6 come from the
release 1.2 run and from the tests of the host command line.
The table gives the fix that the specification now carries and the test or
run that covers it, with its result.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With the accumulator as the only frame copy, frame N must leave over
       the 42 MB/s bridge (3.12 ms at decimation 1) before frame N+1's first
       pass overwrites it. The period becomes 8.23 ms, or 121 frames/s.
     - critical
     - RF frame store of 32 x 1Kx18 written by the last pass, read during the
       next frame, with a line interlock.
     - Top-level full set, frame_rate: 172.1 frames/s at decimation 1 with
       the bridge at 42 MB/s (passes); back_pressure_20ms: host stopped for
       20 ms, no frame lost (passes, though too short to show the head
       stalling). The frame_backend unit test stalls the stream for 30,000
       cycles and loses nothing (passes).
   * - 2
     - The activity divider of a lost front end sits in its held capture
       domain, so a returning clock is never seen and the channels stay
       masked.
     - critical
     - Activity divider and clock divider on power-on reset only; a clock is
       present after 64 toggles with no gap over 1 us.
     - Capture unit test: 5 us clock stop in mid-capture (passes).
       Top-level clock_loss (mid-capture, across the frame boundary and
       during realignment) and clock_loss_mid_pass: realigned with no host
       access, unmasked at the next frame, other channels exact (pass).
   * - 3
     - A reset of one domain leaves its crossings out of step: a ref reset
       fires a trigger with nothing armed, a core reset replays or drops a
       command, a usb reset leaves the host reading stale bytes.
     - critical
     - Joint reset on every crossing with ready levels; a broken stream
       restarts at the next line with RESTART.
     - Unit tests of control, capture and host link: each domain reset alone
       with an access in the first cycle after it ends (pass). Top-level
       ref_reset, cap_reset, usb_reset and core_reset in mid-traffic (pass).
   * - 4
     - A ref reset restarts the ref count while capture counts run on; a
       missing bit-clock edge slips a word with no flag; a marker every 64
       samples sets only the low count bits.
     - critical
     - Marker carries the full count; every marker and frame-line word is
       checked after alignment; a ref reset realigns all front ends and flags
       the frame.
     - Capture unit test and top-level ref_reset, missing_edge and gap_96ns:
       each flagged and realigned, sample zero unchanged (pass).
   * - 5
     - The arrival-phase guard re-samples half a cycle later and can land on
       the marker edge itself, giving sample s or s + 1.
     - major
     - Both-edge marker sampling over four markers; offsets kept per front
       end; a changed offset is flagged and masked.
     - Capture unit test: marker phase swept across a sample in 0.5 ns steps
       with divider restarts in both phases at each step (passes); top-level
       phase_sweep (passes).
   * - 6
     - A 27,648-byte trace dump in one packet delays a register response by
       0.66 ms.
     - minor
     - No packet is longer than a full-rate line packet (12 + 2,048 bytes).
     - Host link unit test: response during a line packet (passes).
       Top-level register_latency_full: 60 reads during full-rate packets,
       at most 2,045 bytes and 68.6 us before the response (passes).
       With the every-edge host link, top-level trace_dump_latency: 16 reads
       during the trace packets of a 4,096-entry dump while frames stream at
       42 MB/s, at most 2,045 bytes and 48.8 us before the response, against
       52.5 us (passes).
   * - 7
     - The crossing table did not list the ref-to-core and ref-to-cap
       handshakes that the sample-zero scheme uses.
     - minor
     - Crossing table completed; the ref-to-cap latency is bounded below the
       trigger lead.
     - Capture unit test assertion that T reaches every capture domain
       before its capture start (passes). Crossing check of the routed design
       on four seeds (passes).
   * - 8
     - A frame read out after the next frame's parameters are set carries the
       new mask flags and line count.
     - minor
     - Readout parameters copied when a frame's last pass ends.
     - Frame backend unit test: a 16-line frame queued behind a 64-line frame
       keeps each frame's size and flags (passes). Top-level
       smaller_next_frame: a masked 4-line frame then an unmasked 2-line
       frame, each with its own header (passes).
   * - 9
     - A marker midway between two capture edges is steady on both edge
       polarities. A clock divider that restarts in the other phase swaps
       them, so a fixed edge preference loads counts one sample apart and
       eight columns are silently one sample out after a full reset.
     - critical
     - Marker placed to a sixth of a sample against the pin-referenced word
       boundary using both edges, and the count taken nearest a nominal phase
       held per front end from power-on, with half a sample of tolerance.
     - Capture unit test: phase sweep with restarts in both divider phases;
       a planted rising-edge-only copy fails it with labels one sample apart
       (passes).
   * - 10
     - A smaller next frame (64 lines, then 16 lines of eight angles) ends its
       last pass after 1.83 ms while frame N is still being read at line 37.
       A single parameter copy is replaced and the rest of frame N goes out
       with N+1's size and flags, or is dropped.
     - major
     - Two-entry readout parameter queue; the readout advances only after its
       frame's last line has left. Line busy bits cover lines that the
       smaller frame does not write.
     - Accumulator pipeline model with frames of different line counts
       (passes); frame backend unit test of the 64/16-line case (passes);
       top-level smaller_next_frame with the host held (passes).
   * - 11
     - A core reset in mid-command lets the usb side take a data byte as an
       opcode, so later bytes can write any register. A stream restarted in
       mid-packet is read as payload by a host still counting bytes.
     - critical
     - After a core reset the usb side answers the open command with RESET,
       discards its remaining bytes and pads the open packet to its length.
       After a usb reset the link is in hunt state until the sync sequence.
     - Host link model with resets of either side at any byte (passes);
       host link unit test of each model counterexample (passes); top-level
       core_reset and usb_reset (pass).
   * - 12
     - Table writes land at once while the frame parameters that must match
       them are shadowed, so a frame mixes new transmit delays with the old
       depth grid. The demodulator tables are still in use during readout.
     - major
     - Table and FIR writes accepted only while the sequencer is idle and the
       readout has drained (STATUS.TABLES_WRITABLE); otherwise BUSY.
     - Control unit test and top-level table_write_busy: table and FIR
       writes refused with BUSY during a frame and accepted when idle and
       drained (pass).
   * - 13
     - With one front end per bank, nextpnr gives every bank's first
       edge-clock user edge clock 0, so the two front ends of a side both ask
       for CLKDIVF 0 and packing fails.
     - major
     - Both front ends of a side take their LVDS pairs in one bank (6 on the
       left, 3 on the right) and get edge clocks 0 and 1. Their control pins
       move to banks 7 and 2.
     - Pin check against the Trellis database and a full place and route
       with the real I/O (pin plan run, passes).
   * - 14
     - With the default nominal phase the offset is always ADC_LATENCY + 1,
       so the offset check never fires. A front end whose skew moves past an
       edge of the nominal window while its clock is down (below 4.7 ns at
       P = 3) realigns one sample off, unmasked and unflagged.
     - critical
     - The word shift is chosen nearest the arrival u = q - 12k of the last
       accepted marker, held in the core from power-on and followed at every
       marker. A move of half a word or more is flagged
       (STICKY.FE_OFFSET_CHANGED) and the front end stays lost until
       FE_REALIGN. The nominal phase is used only after power-on and
       FE_REALIGN.
     - Capture unit test: steps across the window edges of P = 3 and P = 5
       with the clock down, then a ref reset, a drift across an edge then a
       ref reset, a step then a full reset, each with sample zero at address
       0 and no flag; a 16 ns step flagged and masked until FE_REALIGN
       (pass; 16 of these checks fail on the previous RTL). Top-level
       realign_lower_edge and realign_upper_edge (front end 2 stepped 1 ns at
       a time across each word edge with its clock down: sample zero in place,
       no flag, frames exact), realign_ambiguous (a 16 ns jump flagged and
       masked until FE_REALIGN) and realign_board_reset (the pin pulsed while
       the skew steps across the edge) pass; at a commit before the fix
       realign_lower_edge gave every IQ word one sample off. phase_sweep now
       walks the skew in steps of at most 3 ns, since its jumps of up to
       20 ns lie outside the tolerance of finding 16, and passes.
   * - 15
     - A gap in a bit clock is caught at the next marker, up to 2 us later,
       so a capture that ends inside that window keeps the slipped data and
       is beamformed unflagged.
     - major
     - A front end reports its capture done only after the marker check
       that follows its last sample has passed. A failed check drops it from
       the pass as a clock loss (LOST in the header). Up to 2.05 us per
       angle, 16.4 us per frame.
     - Capture unit test: 96 ns gap 1 us before the end of 2,048 samples and
       0.5 us before the end of 64, each with no marker between gap and end:
       front end 0 left out before capture_done with a check error, front
       end 1 exact; capture_done within 1.7 us of the last sample (pass; the
       gap checks fail on the previous RTL). Top-level late_slip (short
       capture, CI set) and late_slip_full (a 96 ns gap in the last marker
       interval of a 2,048-sample capture): LOST in the header and the frame
       equal to the masked model (pass). Top-level frame_rate at full size:
       171.9 frames/s (passes).
   * - 16
     - The fix for findings 14 and 15 left three faults. The board reset pin
       drove the power-on level that cleared the arrival references and
       NOMINAL_PHASE, so a pin pulse after the skew had drifted out of the
       window of P realigned one sample off with no flag. FE_REALIGN always
       dropped a valid reference for the nominal phase, the first alignment
       used P = 3 before the host could write NOMINAL_PHASE, and a later
       write had no effect. With the shift nearest the reference alone, a
       move of 13.3 to 16 ns could come back one sample off with no flag and
       a larger one slipped silently, where the nominal rule labels any skew
       inside its window.
     - major
     - The references and NOMINAL_PHASE take the configuration reset alone
       (the FPGA's power-on reset from its PLL lock counter), and the pin
       resets every domain and the dividers. FE_REALIGN keeps a valid
       reference and realigns a flagged front end by the nominal rule. A
       write of NOMINAL_PHASE invalidates the reference, so bring-up is a
       NOMINAL_PHASE write, then FE_REALIGN, and the monitor takes the
       register unshadowed. The offset check takes a measured move of 4 or 5
       positions only where the nominal rule gives the same shift. A silent
       slip then needs a move of more than 13.3 ns to a skew outside the
       nominal window, or more than 18.7 ns.
     - Control unit test: the pin leaves the configuration reset and
       NOMINAL_PHASE alone, the configuration reset returns it to 3, and each
       write gives one pulse (pass; 4 checks fail on the previous RTL).
       Capture unit test: bring-up at 2.0 ns with P = 3, FE_REALIGN alone,
       a NOMINAL_PHASE write then a clock loss; a drift out of the window
       then FE_REALIGN, a ref reset and the pin; measured moves of 2 to 5
       positions across the lower edge of P = 3 and the upper edge of P = 5,
       the nominal rule agreeing and disagreeing; steps of 17 and 19.5 ns
       whose nearest shift is one word off, flagged; a half-word move
       released by FE_REALIGN alone (pass; 14 checks fail on the previous
       RTL, 16 with the cross-check applied to every move, 2 with FE_REALIGN
       never taking the nominal rule). Top-level CI set with these tests
       and the stepped phase_sweep: 41 passed, 0 failed.
   * - 17
     - usb_clock reaches the usb I/O registers through the primary clock
       network, 2 to 3.5 ns after the pin (assumed). With the bridge's assumed
       figures the inputs miss hold by 2.89 ns and the outputs miss the
       bridge's setup by 0.03 ns.
     - critical
     - A PLL at EHXPLL_UR takes usb_clock on its dedicated input (D13). Its
       CLKOP drives the usb domain through a global buffer whose net is also
       the feedback, which takes the tree out of the clock at the I/O
       registers. Inputs were sampled on its falling edge, which finding 21
       replaced by a second output of the PLL. The usb reset follows the PLL's
       lock.
     - Timing budget: least margin 0.30 ns (input setup) and 1.27 ns (output
       setup), on assumed PLL and routing figures. Whole-design place and route
       of seed 1 (run record of the usb clocking); a first version with a
       separate feedback net routed without error but left CLKFB unconnected,
       which the flow report now fails. Control unit test: usb PLL unlock holds
       the usb domain alone (passes).
   * - 18
     - With usb_txe_n registered at the rising edge, the host link learns
       whether the bridge took a byte two cycles after offering it, so it
       offers at most every other cycle: writes peak at 30 MB/s against the
       bridge's 42 MB/s and a response can wait 69 us behind a full-rate
       packet.
     - major
     - usb_txe_n is sampled before the edge it applies to (on the falling edge,
       and since finding 21 by the usb PLL's sample clock 10.42 ns after the
       previous edge), and the byte for the edge after is chosen in time, so a
       byte is offered on every edge and a refused byte is offered again
       before any later one. Reads were already every edge.
     - Host link unit test: a byte on 19,964 of 20,000 edges with txe_n low;
       single refusals on 10, 50 and 90 % of edges and runs of 1 to 6 and 1 to
       40 edges, a byte on every edge with txe_n low and every payload byte
       checked; 3,000 host bytes read in 2,999 cycles (pass, seeds 1 to 3 and
       two core clock ratios). Mutants with usb_txe_n a cycle late, or with
       no advance after a taken byte, fail it. Top-level link_flow tests
       under no, random, burst and 42 MB/s refusals pass, and full-size
       frame_rate at 42 MB/s gives 42.1 MB/s of readout and 172.1 frames/s
       (runs/2026-12-21-top-testbench).
   * - 19
     - pulser_trigger leaves a fabric register, so its delay after the ref
       edge includes a routed path that changes with every build.
     - minor
     - The pulse register's next state loads an output register in the I/O
       cell on ref_clock, so the pin still rises at instant T. pulser_enable
       passes a ref-domain synchronizer into an I/O register too.
     - Timing budget: 3.01 to 3.54 ns from the ref edge at the I/O cell, cell
       timing only. Place and route report: both pulser pins have their output
       register in the I/O cell. Top-level CI set: every trigger on an
       oscillator edge and 8 ref cycles long (passes).
   * - 20
     - The fix for findings 17 to 19 left these faults. When the bridge clock
       stops, the usb PLL keeps clocking the usb domain while the bridge's
       outputs are frozen, and the usb reset follows only when LOCK falls and
       passes the reset synchronizers, 6 or more usb cycles later. A frozen
       host data byte of 0x0F with usb_rxf_n low is read four times, so a
       write to FE_MASK becomes 0x0F0F0F0F and masks every front end, and its
       response is dropped. A frozen usb_txe_n low counts bytes as sent that
       never left. The crossing table had no rows for the new pulser enable
       synchronizer and the usb PLL lock. At a 45 % PLL duty cycle the input
       setup margin of the usb budget is -0.33 ns.
     - major
     - Crossing rows added for pulser_enable_sync (core to ref), the PLL
       locks (into osc and core) and the usb release, and the check names the
       usb domain by its own global buffer. The stopped clock and the duty
       cycle were first left open. Both are fixed with finding 21: a second
       output of the usb PLL samples the inputs on its rising edge, a toggle on
       the bridge clock pad shows every bridge edge at that sample, and a host
       byte is used, or a written byte counted as taken, only after the check
       of its own edge has passed. A failed check holds usb_rd_n and usb_wr_n
       high from three cycles after the last edge, resets the usb domain and
       resets the usb PLL, which must then lock again.
     - Crossing check: every crossing on a listed structure (run record of
       the usb sample clock). Host link unit test: bridge clock stopped
       mid-command with usb_rxf_n low and inside a line packet with usb_txe_n
       low, no byte used after the stop, no register request, strobes high
       from the third cycle (28 passed; mutants without the check fail it).
       Top-level CI set: usb_clock_stop_command, usb_clock_stop_command_high,
       usb_clock_stop_packet and usb_clock_stop_packet_high stop the bridge
       clock low for 4 us and high for 0.8 us in a command and in a line
       packet; no frozen byte is used, the strobes are high from 60 ns, the
       PLL is reset and the link runs again only after a fresh lock (45 of 45
       passed at dbfcaae). With usb_clock_seen forced high all four fail.
   * - 21
     - Two independent readings of the usb change against the requirements,
       and its first place and route, found these faults. With a third global
       net for a check clock (ten in all), nextpnr 0.11.1 left usb_io_clock
       off the global network without an error, because it gives a net with a
       CLKFB user only networks 0 to 7 and hands them out in an order the
       design does not control. The crossing check stopped on the ref PLL's
       outputs of unequal dividers, and the report's feedback check failed
       the ref PLL. The stop level's crossing from usb to osc was in no table.
       A bridge clock that came back at another phase while LOCK was still
       high passed the check, with usb_rxf_n and usb_txe_n then missing setup
       by 0.31 ns. A falling-to-rising path of the check clock and the
       dedicated reference route were not checked by the flow. A stretched
       bridge cycle later than the inputs' setup margin but earlier than the
       check's is not seen.
     - major
     - The check clock is gone: a register on the bridge clock pad toggles at
       every edge and the sample clock takes it, with no falling edge and
       9.47 ns of reach. The osc clock reaches its registers through the
       fabric, so the design has eight global nets and the report fails
       above eight or when usb_io_clock is not on networks 0 to 7. The stop
       level resets the usb PLL, so a returning clock is used only after a
       fresh lock. Unequal dividers are ordinary crossings, the feedback check
       applies to a buffered CLKFB, the usb to osc row is in both tables, and
       the report checks the dedicated reference route and its delay. The
       stretched-cycle limit is an assumed bridge figure in the timing budget.
     - Crossing check unit cases: 15 passed, among them unequal dividers, a
       late sample phase, a falling-edge capture and an early toggle sample,
       each failing as it should. The report fails the previous routed design
       (usb_data with an input register on the falling edge). Whole design on
       seeds 1 to 4 at commit 670d22c: every clock met, no hold violation,
       worst slack 2.24 ns, crossings passed with a least margin of 2.07 ns
       (usb sample to usb against 5.85 ns), the usb_data samples 0.86 to 1.12
       ns from their pads inside the -3.78 to 1.82 ns window, the toggle
       sample 7.47 ns setup and 5.07 ns hold, eight global nets with
       usb_io_clock on network 7, and the bitstream of seed 1 packed (place
       and route run of the usb sample clock). Unit test of the usb PLL phases
       and its reset, and the control unit test of the PLL reset: 2 of 2 and
       277 passed, with 4 and 6 planted faults caught. A first version of the
       PLL reset held a stop level over the usb reset and, with random initial
       values, held the PLL in reset for good; the top-level CI set failed 45
       of 45 and the stop level now counts only outside the usb reset.
   * - 22
     - The build without the trace unit, which the flow routes to compare
       timing, failed nextpnr's hold check on seed 4 by 0.05 ns in the osc
       domain. The osc clock reached its registers through the fabric, and
       between two registers of a synchronizer in adjacent tiles its skew was
       0.87 ns, more than the register-to-register path had, inside the block
       that the floorplan keeps the osc registers in. Any rebuild could fail
       the same way.
     - major
     - The osc domain takes a global buffer of its own, the ninth global net,
       and the floorplan's osc block is gone. Only networks 0 to 7 reach a
       CLKFB, so the buffers are named such that usb_io_clock takes its
       network before the osc and sample clocks (nextpnr hands out the
       design's own buffers in the reverse order of their names, as seen),
       and the flow report fails a global buffer that got no network as well
       as a usb PLL feedback off networks 0 to 7.
     - Place and route run of the osc global buffer, at commit 6d75570:
       seeds 1 to 4 of the design and of the build without the trace unit,
       every clock met, 0 hold violations in all eight, osc_domain_clock on
       network 8 and usb_io_clock on network 6 reaching CLKFB in all eight,
       crossings passed (least margin 2.13 ns and 1.57 ns). The report fails
       the routed design of seed 1 with the osc buffer's network removed
       from its log (global buffer osc_clock_buffer was given no global
       network). Top-level CI set 45 passed and netlist smoke 3 passed on
       the new top level. This replaces the eight-net rule of finding 21.
   * - 23
     - With the arrival reference, the realignment tests found FE_OFFSET of
       front end 2 stepping between 1.05 and 2.05 ns and between 33.05 and
       34.05 ns of skew, where an earlier build stepped at 4.0 to 4.1 and
       36.0 to 36.2 ns, and no rule said where the step belongs. The tests
       only recorded where FE_OFFSET moved, so a moved alignment edge, which
       can be a sample-zero error, would have passed. The cause is the test
       order: missing_edge, which runs before them, drops one bit-clock edge
       of front end 2 and leaves its bit clock inverted. The marker is then
       sampled at the centres of the odd bits, and the edge lies 2.67 ns
       lower. Run alone, the same tests step at 3.05 to 4.05 and 35.05 to
       36.05 ns, and after missing_edge at 1.05 to 2.05 and 33.05 to 34.05 ns.
     - minor
     - The specification gives the word edge, 4.0 ns + d with the bit clock
       as sent and 1.33 ns + d inverted, d being the marker's delay from its
       ref edge, with FE_OFFSET = ADC_LATENCY + 1 + floor((s - e) / 32 ns)
       for a front end that labels correctly, whatever NOMINAL_PHASE is
       (specification, Word edges). The realignment tests and the capture
       unit testbench check FE_OFFSET against it, with both polarities.
     - Top-level realign_lower_edge and realign_upper_edge check FE_OFFSET at
       every step, cross each edge half a nanosecond either side with the
       bit clock as found and then inverted, and pass alone and after
       missing_edge (edges at 4.001, 1.334, 36.001 and 33.334 ns by the
       rule). drift_word_edge ramps front end 0 across its lower word edge
       and back four times with each polarity, its clock running, while
       frames stream and inside a capture: no flag, every frame exact, sample
       zero in place, FE_OFFSET as the rule gives it (passes, so no
       mislabel across the edge was found). Capture unit test: FE_OFFSET at
       0.25 ns either side of 4.71 and 2.04 ns during a drift, and at every
       step of the tracking sweep (445 passed). Top-level CI set 46 passed,
       0 failed. A rule that ignores the polarity fails one unit check, and
       realign_lower_edge after missing_edge at 3.5 ns (FE_OFFSET 9 where it
       gives 8). A capture that keeps the nominal label where the arrival
       moved a word later fails drift_word_edge at the first upward crossing
       in a capture (check error, LOST, 29 of 32 words of each line differ).
   * - 24
     - The top-level core_reset test took the line packet being received when
       it sent the DOMAIN_RESET write as the packet the reset would cut. With
       random refusals on both bridge flags for the whole run, that packet can
       end before the write reaches the core, and the scoreboard then compared
       the packet the reset did cut with the model. core_reset alone failed on
       4 of seeds 1 to 12 (seed 2: line 1 of frame 0, 24 of 32 words differ,
       while the full line 0 was taken as padded with 1 zero byte). With burst
       refusals the CI set's trace_dump_latency exceeded its bound (54,166 ns
       against 52,523 ns), because refusals on top of the 42 MB/s drain leave
       the bridge slower than the rate the bound is stated at.
     - minor
     - The scoreboard finds the cut packet from the pins. The reset's response
       follows at most the packet that was being sent when the reset landed
       (interface, Requests that meet), so the cut packet is the last line
       packet before that response. Every line packet until then must equal
       the model, or equal it up to a point and be zero after it, only the
       last may hold zeros where the model has data, bytes that left before
       the FPGA had the whole reset command must be data, and no line packet
       may follow the response. A reset that cuts no packet is repeated with
       a new frame, up to four times. The tests whose bound is stated at
       42 MB/s (register_latency, register_latency_full, trace_dump_latency,
       frame_rate, frame_rate_traced) run at that rate with no refusals
       whatever the run's pattern, and keep their bounds. CI runs the CI set
       a second time with random refusals on both flags
       (`make -C tests/top ci-refusals`, seed 2), beside the plain set and
       from the same binary, which is built under a lock.
     - core_reset alone with random refusals passes on seeds 1 to 14 (the cut
       packet is line 0 or line 1), with burst refusals on seeds 1 to 6, and
       with host bytes refused in runs of mean 1,000 cycles on seeds 1 and 2,
       where seed 1's first reset fell after the frame and was repeated. CI
       set: 45 passed, 0 failed with no refusals (seed 1), with random
       refusals (seed 2) and with burst refusals (seed 2), 722, 774 and
       758 s side by side on a loaded machine. Through the CI runner from an
       empty build folder, one of the two built the binary and the cases and
       the other found them made, and the refusal set ended 39 s after the
       plain one (587 and 626 s, both 45 passed). A host link that pads with
       0x5A in place of zeros fails core_reset on seeds 1 and 2 (frame 0
       line 0 byte 106 is 5a, neither 5e nor padding).
   * - 25
     - The delay generator's depth recurrence and column sweep step once per
       issued pixel, so they hold only if every pass starts at line 0 depth 0,
       each line and depth follows the last by one and a line has at least 16
       depths. The sequencer issues that order, but nothing checked it, and a
       pipeline fed in another order gives wrong delays with no other sign.
     - minor
     - In simulation only, the delay generator counts every break of the
       order at its issue input and prints an error line. The check is left
       out of synthesis and of the line coverage of the design. The top-level
       run script fails a run that prints an ERROR: or %Error line, and so
       does the pixel pipeline unit summary for an ordered run.
     - Pixel pipeline unit testbench: 542,689 passed, 0 failed, with no error
       line in any ordered run. Four planted orders on the five-line,
       two-angle case are each reported with exactly the planted count: lines
       descending (10), depth 5 of line 1 skipped (2), lines of 8 depths (9)
       and passes starting at line 1 (2). No error line in the three CI set
       runs of finding 24. The run script fails a run that prints an ERROR:
       or %Error line and passes the same run without it.
   * - 26
     - A CAPTURE_WORDS trace across a front-end clock loss lacks the last
       words sent before the loss, and the specification gave no number. The
       top-level check allowed 8 missing words, more than the RTL can lose, so
       a trace tap one capture cycle longer passed it.
     - minor
     - The bound is 3 words. Word m enters the trace FIFO at the capture edge
       on bit 8 of sample m + 3 (bit 6 in the other divider phase), so a stop
       strands two or three whole words in the capture domain, and the loss
       is declared 1 us after the last edge, long after the core has read
       every entry that entered the FIFO. The specification (Probe points)
       gives the bound and its reason, and trace_capture_loss checks it.
     - Top-level capture_loss_points: 19 stops of front end 2, 0.67 ns after
       the clock edge of each bit of a sample, then bits 6 and 7 again until
       each had been stopped in both divider phases. 3 words missing at bits
       0 to 5 and 11, 2 at bits 8 to 10, and 2 or 3 at bits 6 and 7 by the
       phase, as derived, and every traced word equal to the word sent
       (passes). With one more capture cycle planted in the trace tap, by a
       temporary edit of a copy of frontend_capture.v, it fails with 4 words
       missing at bit 11, and trace_capture_loss, with its single stop, still
       passes. CI set 47 passed, 0 failed.
   * - 27
     - CAPTURE_WORDS labels were compared with the front-end model through an
       offset fitted to the data, because the origin of the ref count was not
       visible at the pins. A constant label error that is a multiple of 64
       passed every check, since the marker-arrival check sees labels only
       modulo the marker spacing.
     - minor
     - Read-only register TRIGGER_TIME (0x0007) holds T of the last trigger,
       the ref count at the rising edge of pulser_trigger, so the host maps a
       label to a sample exactly.
     - Top-level capture_label_origin: 2,048 entries of a trace armed just
       before a SINGLE frame, every label mapped through TRIGGER_TIME names
       the word sent whole with the same data, 512 of them in capture windows
       (passes). With constant errors of 1 and of 64 planted in the tap's
       label, by temporary edits of a copy of frontend_capture.v, it fails
       with 1,993 and 2,011 of 2,048 entries differing, while
       trace_capture_loss fails the error of 1 through its marker-arrival
       check only and passes the error of 64. Control unit test 281 passed,
       0 failed, with TRIGGER_TIME read, refused and unchanged; register_map
       at the top level passes.
   * - 28
     - A host program restarted while the link is up receives no LINK_READY,
       because in normal state the sync sequence is seven no-operations, so
       such a host has to reset the usb side first. A trace dump whose last
       packet is already in the stream FIFO counts as completed in WORD_B even
       when a reset then cuts it.
     - major
     - A run of seven 0xFF host bytes is a sync in every state. It discards
       the command holding bytes of the run, cuts the packet being sent, drops
       queued responses, holds the core side as in hunt and starts a 300 us
       quiet, and LINK_READY follows it. A command ending in 0xFF is held
       until the next byte or 1 us without one. Every host byte restarts the
       quiet and the run ends with it, because a host that has sent only 0xFF
       bytes since its last sync sequence would otherwise never be seen again.
       A dump counts once the link has handed its last byte to the bridge.
     - Host link model with restarts at any point: no error in 57,315,314
       states, 490 s on four threads, which is over the 300 s allowed, and the
       six planted configurations caught, four of them new. Host link
       unit testbench: 50 passed, 0 failed, with 17 of 17 mutants caught,
       six of them new (no hold, quiet not restarted, LINK_READY after
       3,000 cycles, run not ended, packet not cut, FIFO not cleared). Trace
       unit testbench 398 passed, 0 failed. Top-level CI set with the new
       start procedure: 45 passed, 0 failed. Split into four configurations
       (specification, Host link model), the model passes with 12,191,794 to
       19,063,728 states and 54 to 95 s each on four threads, every cover is
       hit and each planted configuration is caught in two to four of them.
       An independent reading of the model change against the requirements
       found two faults: the single run took longer than the five minutes
       allowed (fixed by the split), and the interface said that a dump cut
       by a restart is never counted in WORD_B, although the link counts it
       once its last byte is in the bridge, which the host may still discard
       (the interface now says so). Its own variants, a quiet counted only
       from the last byte written (a deadlock at 28,074 states, which the
       RTL's rule avoids) and reads with 0xFF data and partial writes with a
       0x00 address (13,665,108 states, no error), showed no other fault.
       Top-level restart tests (restart_mid_line_packet,
       restart_mid_trace_dump, restart_mid_command, restart_idle_link,
       restart_write_ff_tail, restart_repeated) pass 6 of 6 beside the CI
       set on the short case, and all six fail on the RTL before the change.
   * - 29
     - The trace-taps bar asked each seed's least slack with the trace unit to
       lie within the range of four seeds without it. With no effect at all a
       fifth sample falls outside the range of four with probability 2/5, so
       about 16 of 40 comparisons missed by chance, and release 1.0's 16 and
       10 misses of 40 could not tell an effect from seed noise.
     - major
     - Eight seeds of each build, the same seed numbers, and a one-sided exact
       Wilcoxon rank-sum test of each clock's least slack with Holm's
       correction over the clocks at 5 % in all. The worst-path part of the
       bar is kept. The smallest loss found with 80 % power is 2.11 times the
       pooled seed spread.
     - Comparison tests (tests/variants): 17 passed, with no effect passing,
       a planted 1.2 ns loss failing, eight malformed inputs undecided, the
       exact p checked against enumeration and 3.0 to 3.9 % false misses in
       1,500 simulated families. Release 1.0 on seeds 1 to 8: no loss shown
       on any clock, capture clock 0 the nearest (-0.68 ns, p 0.0103 against
       0.005) (runs/2026-12-23-trace-taps-test). Release 1.1 on seeds 1 to 8:
       loss on capture clocks 0 to 3 (-0.52 to -1.16 ns) and usb_io
       (-1.02 ns), no worst path in the trace unit (runs/2026-12-23-release-1.1).
       Three attempts missed and none was merged: the trace FIFO in block RAM,
       the tap off the label register (best: loss on capture clock 2, osc and
       usb_io) and the capture checks from flops
       (runs/2026-12-23-trace-taps-tapsfix-c, -tapsfix-a, -tapsfix-b).
   * - 30
     - The four-state set on the synthesized netlist (about 2.5 h in Icarus)
       had never run whole and was not in the release target, nor was the
       CI set with burst refusals on both bridge flags. The two netlist sets
       would also have synthesized into one folder side by side, and the
       cell-library rule wrote one shared temporary file, which failed 200
       of 400 concurrent runs.
     - major
     - Items netlist-build, netlist-fourstate and top-burst in ``make full``,
       each with its own row; the four-state row needs all nine tests and the
       output monitor's line, the burst row at least the CI set's count. Both
       netlist sets wait for one synthesis and the temporary file is named
       per process.
     - Burst-refusal CI set 48 passed, 0 failed at 1eb910c and at 1432aed.
       Netlist four-state through the item on the output monitor test only:
       3 passed, 0 failed, and the row reads MISS on that subset as it must.
       Release tests fourstate-subset-fails and burst-short-fails pass. The
       cell-library rule: 0 of 400 concurrent runs failed. In the release
       1.1 run the whole four-state set on the netlist passed in one run
       (9 passed, 0 failed, 31,077 settled values, 0 unknown) and the burst
       set passed 48 of 48 (runs/2026-12-23-release-1.1).
   * - 31
     - The release table's accumulator pipeline model row read MISS in the
       release run because the model item as a whole failed on the host
       link model's time-out.
     - minor
     - Each Murphi configuration is an item with its own status, and each row
       reads only its own items.
     - Release tests host-link-model-own-row and accumulator-model-own-row
       pass (9 passed, 0 failed in all); the Murphi chain through the items
       ran in 526 s with both rows met (runs/2026-12-23-release-items).
   * - 32
     - The full-size back_pressure_20ms allowed 8 x (1 + 2) = 24 triggers
       while the host did not read and checked only a stop longer than four
       frame periods (23.3 ms), so with its 20 ms stop it noted that the stop
       was too short and passed. The run saw 8 triggers.
     - major
     - The bound is derived in the specification (RF frame store and line
       interlock) from the stream FIFO, the line interlock and the line the
       host stopped in, and the test takes that line from the packet header.
       A stop too short to show the stall fails the test.
     - Full size: back_pressure_20ms passes with 8 triggers against 8 allowed
       (31 min 30 s). The short case passes with 16 of 16. The bound less one,
       in a copy, fails with "the pipeline head did not stall", and a 200 us
       stop fails as too short (runs/2026-12-23-release-items).
   * - 33
     - The full-size set had one limit of simulated time for all 17 tests, so
       each test added took time from the last. In the release 1.1 run
       restart_repeated started at 371 ms and was stopped at the 400 ms limit,
       and a test stopped by the limit left every test after it unrun.
     - major
     - Each test has a limit of its own, twice the time that its frames,
       realignments, link starts, programming, trace dumps, commands and
       stops take by the frame timing of the specification, plus 5 ms. A test
       at its limit fails by name ("reached its limit of N ms"), the board
       reset pin is pulsed and the link and case are set up again, and the
       set goes on. The CI sets use the same limits, and the watchdog stays
       as a backstop above their sum.
     - limit-bad (in CI): single_frames at 1 % of its limit fails as
       "reached its limit of 0.053 ms", the board is reset, and
       history_sample_zero passes after it; at 100 % the check fails. Every
       full-size test alone took 5 to 45 % of its limit, and less than its
       derived time, and the limits add up to 1,340 ms
       (runs/2026-12-23-tests-alone).
   * - 34
     - history_sample_zero read the history that an earlier test's frames
       left. Alone it failed with 32 errors, and it passed only after
       single_frames.
     - minor
     - The test runs a SINGLE frame of its own before it reads the history.
       Every test of the full-size set and of the CI set was run alone once.
     - Every test of the full-size set (15) and of the CI set (46) and the
       restart set on the short case (6) ran alone: all passed but
       register_map, which checked reset values after program_case. It now
       resets the board first when any test but link_sync_id ran before it,
       and passes alone. history_sample_zero passes alone at full size in
       8.1 ms of 23.3 ms (runs/2026-12-23-tests-alone).
   * - 35
     - The USB FIFO timing budget carried release 1.0's routed figures, and the
       release table's row only checked that the pad samples and the bridge
       clock check lay inside their windows, so no release run worked out the
       budget's margins from its own place and route. The output path left out
       the route from the I/O register to the pad, and usb_siwu_n had no figure.
     - major
     - The flow report lists the routed figures of every usb pin (pad to
       register, register to pad, the release of usb_data), the usb_clock
       routes to the PLL and the toggle, the toggle's arrival and the sample
       clock's phase. The release target works out every setup and hold
       margin of the budget on seeds 1 to 4 from them and from the assumed and
       cell-timing figures, which it reads from the timing budget itself, and
       the row fails on a negative margin or a missing figure. The flow
       report's windows come from the same figures.
     - Release tests usb-figure-missing-fails (a seed without usb_data[5]'s
       route: UNPARSED) and usb-negative-margin-fails (usb_wr_n 1.40 ns to its
       pad: MISS at -0.13 ns) pass, 14 passed in all. On the release 1.1 place
       and route the check stops at usb_siwu_n, which has no output register
       in that build; with usb_wr_n's route for it the least margin is
       1.17 ns, output setup, against 1.20 ns before
       (runs/2026-12-23-usb-budget). ``make full`` was not run.
   * - 36
     - The flush strobe fell inside a line packet. With the bridge ready at
       every edge, a frame of 2 lines of 512 depths sent the 12 header bytes
       of line 0, found no payload word in the stream FIFO yet and strobed
       usb_siwu_n, so the bridge sent the header alone as a short USB packet.
       Short lines at DECIMATION 2 and 3 did the same after every header. The
       strobe's conditions left out an open packet whose next payload word
       had not reached the stream FIFO.
     - minor
     - An open packet holds the strobe back (specification, Bridge flush).
     - Host link unit test 53 passed, with a check that no strobe falls
       inside a packet and a test with the payload late after the header;
       mutant flush-open caught. Top-level flush_inside_packet passes; on
       release 1.2's RTL it fails with a strobe after byte 12 of a 2,060-byte
       packet and after every header at DECIMATION 2 and 3. The bridge model
       now fails a strobe inside a packet in every top-level test.
   * - 37
     - A core reset padded a packet from inside a word. The sender took each
       payload byte from the stream FIFO's head and popped the word after its
       fourth byte, and the reset cleared the head, so word 316 of a line
       reached the host as 0x0000fffb for 0xffc8fffb, neither data nor
       padding. A trace packet was cut the same way.
     - minor
     - The sender pops a word at its first byte and sends the other three
       from a copy, so the word whose first byte went out goes out whole and
       the zeros start at a word boundary (specification, Host link model;
       interface, Requests that meet).
     - Host link unit test: padding checked word by word, mutant pad-midword
       caught. Top-level core_reset_padding passes, with resets at all four
       byte positions of a word and two in a trace packet, and core_reset
       holds every cut line to whole words; on release 1.2's RTL both fail.
   * - 38
     - Pulses lost with every front end masked. The acquisition ended at the
       trigger report, which came up to TRIGGER_LEAD ref cycles before instant
       T, so the sequencer ran its pass and requested the next angle while
       the pulse was still armed, and the new request replaced it. A
       three-angle frame had one pulse, its line packet left before any
       pulse, TRIGGER_TIME could name a pulse that never came, and
       HISTORY_DATA was served while the last capture still ran.
     - major
     - T returns to the core once its pulse has ended, a request that meets a
       delivery waits, and an acquisition also waits for the captures of the
       aligned front ends outside the set (specification, Trigger; Frame
       sequencing and parameters).
     - Capture unit test 453 passed, with checks that every report follows
       its pulse and that an acquisition with no front end in its set ends
       after its last sample with the history exact; release 1.2's RTL fails
       all three. Top-level trigger_per_angle passes (3, 8 and 2 angles with
       every front end masked, a frame started while every front end
       realigns: ANGLES pulses, the line packet after the last pulse,
       TRIGGER_TIME and the history of the last capture); on release 1.2's
       RTL it fails.
   * - H1
     - The bridge holds short data for its latency timer, so restarts fail on
       the board. A restart while frames stream: the bridge sends a partial
       USB packet only when its latency timer (at least 1 ms) expires or SIWU
       is strobed, and the FPGA held usb_siwu_n high. The tail of the cut
       packet reaches the host up to 1 ms after the sync, after the host's
       100 us quiet, so the host sees bytes that are not LINK_READY and starts
       again, and on an idle link LINK_READY comes after the host's wait. The
       same timer adds up to 1 ms to a register read on an idle link.
     - critical
     - The bridge side of the link strobes usb_siwu_n for one cycle when its
       sender goes idle with bytes written since the last strobe, never
       within four edges of a write or 60 edges of the last strobe, once after
       each usb reset, and never after a failed bridge clock check. The
       quiets and the LINK_READY wait are derived again against a flush time
       of 51.1 us, an assumed figure of the USB budget, and stay at 100 us,
       300 us and 1 ms. The testbench's bridge model has 1 KB buffers each
       way, 512-byte USB packets and a 1 ms latency timer.
     - Host link unit test 52 passed, 0 failed (strobe after an idle
       response, none while bytes wait at usb_txe_n or a header is gathered,
       one after six packets in a row and after each usb reset, none after a
       bridge clock stop around a strobe, the pin rule throughout); mutants
       siwu-high, flush-early, flush-halted, flush-between and flush-reset
       caught, and planted fault 5 of the flush rule caught in CI.
       Top-level link_idle_flush: reads on an idle link answered at the host
       within 833 ns, no byte of a frame longer than 8.7 us in the bridge, a
       restart at its first attempt, no packet left to the latency timer
       (passes). On a copy with usb_siwu_n held high and the timer at 200 us
       (siwu-bad) the reads take 200.6 us against 52.5 us and 13 packets wait
       for the timer (fails, as it must). CI set, random and burst refusals
       49 passed, 0 failed each; restart set 8 passed, aperture set 10
       passed. A board run has not been made. Host set: the restart in mid line
       packet and the reads on an idle link with the 1 ms latency timer pass
       (1.0 us), the table load keeps at most the bridge's 1 KB of commands
       open, and the planted window of 4 KB is caught.
   * - H2
     - Restore by "read back and rewrite what differs". A front end
       calibrated to NOMINAL_PHASE 4 returns to 3 after a configuration; the
       restore writes 4, which only invalidates the reference, and sets RUN,
       so eight channels image one sample early with no flag. A DOMAIN_RESET
       of the core left in the shadow resets the core again at every restore,
       and STICKY, TRACE_CONTROL, SPI_COMMAND and the self-clearing bits of
       CONTROL are replayed too.
     - major
     - The shadow holds state registers only (host software notes, Register
       table). A changed NOMINAL_PHASE is restored with RUN clear, then
       FE_REALIGN, FE_ALIGNED and a sample-zero check by the history readback
       before RUN.
     - Host set: CoreReset.test_core_reset_restores_the_shadow passes (no
       command register or self-clearing bit sent again),
       ConfigurationReset.test_calibrated_phase_restored_and_realigned passes
       (NOMINAL_PHASE, FE_REALIGN, readback and RUN in that order, frames equal
       to the model). The planted fault that shadows every writable register is
       caught.
   * - H3
     - A core reset while line 63 of frame N is sent. The header is out and
       the payload is padded with zeros, and the next line packet, with
       RESTART, belongs to a later frame, so frame N arrives whole and
       unmarked with a zeroed tail. A one-packet trace dump decodes zeros as
       entries.
     - minor
     - The packet received last before a RESET status or a RESTART line is
       taken as padded, its frame marked and its dump void, and a completed
       frame is held until the next packet or one frame period of quiet.
     - Frame assembly tests on packets (7 passed). Host set:
       Trace.test_one_packet_dump_cut_by_a_domain_reset_is_void passes. The
       planted fault that drops the padded mark is caught by the frame
       assembly test and by CoreReset.test_core_reset_during_the_last_line,
       which times its DOMAIN_RESET by the packet the FPGA is writing and
       passes (line 3 of frame 7 cut and delivered marked padded).
   * - H4
     - The plan gave 42 MB/s as 11,000 line packets a second, which is
       22.7 MB/s. One angle at DECIMATION 3 sends 88,000 packets of 268 bytes
       a second, where the cost per packet dominates, and in simulation the
       host cannot slow the link, so a full-size acquisition shows nothing of
       the host's rate.
     - minor
     - The parse target is twice the worst legal rate, 176,000 packets a
       second of 268 bytes and 84 MB/s of 2,060-byte packets, measured on
       streams recorded by the testbench at one angle with DECIMATION 0 and 3.
     - ``python3 -m host.rates`` on streams of four frames each, 64 KB reads:
       861,000 packets a second (180 MB/s) at DECIMATION 0 and 1,403,000 at
       DECIMATION 3 on a 15-core machine, one process, under load; in the
       reads as the simulation delivered them DECIMATION 0 gives 31.6 MB/s
       (listed in the README's known issues).
   * - H5
     - The simulation transport's wait for data ended at the first byte
       delivered, so a frame streaming at 42 MB/s cost one exchange over the
       pipes a byte. The full-size acquisition through the host reached
       24.9 ms of simulated time in 2 h 25 min (0.9 us a second) and was
       stopped in the release 1.2 run.
     - major
     - The simulation protocol has a stop that ends a wait once bytes have
       come and paused for 100 ns or reached 512, a USB packet, and the
       transport waits for data with it (7676a89). A register response still
       ends its wait within 100 ns of its last byte.
     - Transport tests of the burst and of the 512-byte packet against a
       scripted peer: 40 passed. Host sets at 7676a89: codec 49, transports
       40, command line 13, simulation set 22, planted faults 4, all passed.
       The full-size acquisition through the host at 7676a89: five frames at
       eight angles, every IQ word equal to the model, 173.0 frames/s in link
       time, in 19.8 minutes of wall time (passes; runs/2026-12-24-release-1.2,
       After the run).
   * - H6
     - A command line refused before anything was sent must exit 2, but a
       missing or malformed transport exited 1, and a register name outside
       the map started the simulation and the link and ended in a traceback
       with exit 1.
     - minor
     - The command line checks the transport, the files it names and the
       register and its fields before it opens anything (4afe8f5).
     - Command-line tests, written from the user guide: 13 passed, of which
       the two refusal tests failed on the package before the fix.
   * - A1
     - A 16-bit magnitude compare maps onto eight CCU2C, which the
       utilization count takes as 16 LUT4. The plan's two compares per column
       (inside and an edge band) come to 1,024 LUT4 and the change to about
       1,520 LUT4 against the limit of 1,535.
     - major
     - One compare per column and per virtual column. The edge bit is a
       four-input function of a column's inside bit, its side and its
       neighbours' inside bits, so the taper is one column wide.
     - ``make -C flow utilization`` on main and with the aperture: the delay
       generator grows from 12,617 to 13,680 LUT4 and the interpolation,
       apodization and channel sum from 2,739 to 2,963, 1,287 LUT4 together
       against 1,535, with no EBR or multiplier added (passes). The first
       RTL, with each compare written as abs(dx) <= a, grew by 1,697 LUT4 and
       missed, because every compare had 15 inverters ahead of its carry
       chain. The shadows now hold the complement of abs(dx).
   * - A2
     - F = 1, APERTURE_MIN 0, line 1 at x = -1495, depths 2 to 4. Only
       column 0 is inside, and with its outer neighbour beyond the array
       counted as inside it kept its full W while lines 0, 2 and 3 took W/2,
       so line 1 sat 6 dB above its neighbours. A column exactly under the
       line had no side.
     - major
     - A virtual column one pitch beyond each end is compared like a real
       neighbour. A column under the line has both neighbours at one
       distance, so its side does not matter.
     - Delay generator unit runs delay_end_columns (lines 0, 1, 62 and 63 at
       shallow depths), delay_on_column (a line on column 0 and on column 31)
       and delay_off_left/right, every inside and edge bit equal to the
       testbench's reference (pass). The planted fault with the virtual
       columns inside is caught by 12 of 29 delay runs. Lateral profile of a
       uniform phantom at depths 2 to 4, F = 1, APERTURE_MIN 0, flat
       apodization: the largest line excess over its neighbours is +0.79 dB
       fixed and +0.84 dB float, and without the virtual columns line 1 sits
       +5.72 dB above both neighbours.
   * - A3
     - LINE_START -32719, COLUMN_PITCH 98, APERTURE_MIN 32767. Column 16 at
       dx = -32768 has a 15-bit abs(dx) of 0 and counted as inside, so column
       15 kept W where the rule gives W/2.
     - minor
     - The inside bit also needs abs(dx) < 2^15, in the rule and in the RTL.
     - Delay generator unit runs delay_wrap_left and delay_wrap_right with
       that case (pass). The planted fault that drops the 2^15 condition is
       caught by 5 of 29 delay runs.
   * - A4
     - The edge bit travels 12 stages of 32 bits (384 FF) to the weight
       register and the side bits take 64 more, so the change needs about
       1,530 to 1,600 FF, not 1,300.
     - minor
     - The budget restated with this breakdown. Each root stage added later
       costs 32 FF.
     - ``make -C flow utilization``: the delay generator grows from 11,687 to
       13,257 FF and the channel datapath from 6,094 to 6,222, 1,698 FF
       together against 1,778 (passes, 80 FF of margin). The complement of
       abs(dx) and the side bits in the shadow and current registers take
       1,088 of them.