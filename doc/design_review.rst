Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading added
findings 9 to 12, and the first placement of the pin plan added finding 13,
which changed the bank plan. Each finding holds for the plan as first written,
except findings 14 and 15, which hold for the first complete build, where
they were listed as known issues, finding 16, which a review of the fix for
findings 14 and 15 added, findings 17 to 19, which the first external
timing budget and the host link rate it forced added, and finding 20, which
a review of the usb clocking added.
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
       Top-level trace_dump_latency: 16 reads during the trace packets of a
       4,096-entry dump while frames stream, at most 2,045 bytes and 68.6 us
       before the response (passes).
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
       (pass; 16 of these checks fail on the previous RTL). The top-level
       tests are listed separately. The existing phase_sweep moves the skew
       by up to 20 ns with the clock down and now fails (README, known
       issues).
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
       gap checks fail on the previous RTL). Top-level frame_rate at full
       size: 171.9 frames/s (passes). The top-level tests of the gap are
       listed separately.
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
       never taking the nominal rule). The top-level phase_sweep still fails
       (README, known issues).
   * - 17
     - usb_clock reaches the usb I/O registers through the primary clock
       network, 2 to 3.5 ns after the pin (assumed). With the bridge's assumed
       figures the inputs miss hold by 2.89 ns and the outputs miss the
       bridge's setup by 0.03 ns.
     - critical
     - A PLL at EHXPLL_UR takes usb_clock on its dedicated input (D13). Its
       CLKOP drives the usb domain through a global buffer whose net is also
       the feedback, which takes the tree out of the clock at the I/O
       registers. Inputs are sampled on its falling edge. The usb reset follows
       the PLL's lock.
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
     - usb_txe_n is sampled on the falling edge before the edge it applies to,
       and the byte for the edge after is chosen in the same half cycle, so a
       byte is offered on every edge and a refused byte is offered again
       before any later one. Reads were already every edge.
     - Host link unit test: a byte on 19,964 of 20,000 edges with txe_n low;
       single refusals on 10, 50 and 90 % of edges and runs of 1 to 6 and 1 to
       40 edges, a byte on every edge with txe_n low and every payload byte
       checked; 3,000 host bytes read in 2,999 cycles (pass, seeds 1 to 3 and
       two core clock ratios). Mutants with usb_txe_n a cycle late, or with
       no advance after a taken byte, fail it. Top-level CI set 18 of 18.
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
     - When the bridge clock stops (cable pulled, bridge suspended), the usb
       PLL keeps running and the bridge's outputs hold their last levels.
       The usb reset came only after the PLL's lock fell and passed the reset
       controller (at least 96 to 128 ns, and the lock's own delay unbudgeted).
       Stopped mid-command on the first data byte of a write to FE_MASK with
       usb_rxf_n low, the FPGA read 0x0F four times, wrote FE_MASK =
       0x0F0F0F0F and lost the response in the reset. With usb_txe_n frozen
       low every cycle counted a byte as taken, so a line's tail could be lost
       with no flag.
     - major
     - The usb_clock pad is sampled on both edges of the usb clock, and a
       host byte is used, or a written byte counted as taken, only after the
       check of its own edge has passed. A failed check holds usb_rd_n and
       usb_wr_n high from three cycles after the last edge and raises a stop
       level that asserts the usb reset within three osc cycles and holds it
       32 osc cycles after it falls. The check needs a pad route of 4.26 to
       6.82 ns, which the next whole-design run must confirm.
     - Host link unit test: bridge clock stopped mid-command with usb_rxf_n
       low and inside a line packet with usb_txe_n low; no byte used after
       the stop, no register request, strobes high from the third cycle,
       stop level in that cycle (pass, 28 of 28, seeds 1 to 3 and two core
       clock ratios; the old RTL fails both, 26 passed, 2 failed, with the
       FE_MASK write executed). Mutants without the check on either side
       fail it. Control unit test: the stop level resets the usb domain alone
       in 82 ns and for 32 osc cycles after (272 passed).
