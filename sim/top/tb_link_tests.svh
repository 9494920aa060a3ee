  // LINK BYTE STREAM UNDER BRIDGE REFUSALS
  localparam int LINK_FLOW_COMMANDS = 100;           // at least, per frame
  localparam int LINK_FLOW_OPEN = 24;

  logic [31:0] flow_expected [0:CMD_SLOTS-1];
  bit          flow_checked [0:CMD_SLOTS-1];

  // Random-data writes of HISTORY_SELECT and reads of registers whose values
  // are known stream in while two frames are formed and read out, with
  // usb_txe_n and usb_rxf_n refusing by the same pattern. Every byte count
  // must come out exact: 7 bytes per command in, 12 per response and a whole
  // packet per line out.
  task automatic test_link_flow(input int pattern);
    logic [15:0] address [0:31];
    logic [31:0] value [0:31];
    logic [31:0] data;
    logic [31:0] select;
    int          known;
    int          pick;
    int          id;
    int          first_command;
    int          responses_before;
    int          lines_before;
    int          frames_before;
    int          mismatches;
    int          reads;
    int          writes;
    longint      to_before;
    longint      from_before;
    longint      cycles_before;
    longint      txe_before;
    longint      rxf_before;
    longint      line_bytes;
    bit          ok;

    if (pattern < 0) begin
      error("unknown refusal pattern");
      return;
    end

    // values to expect, read with the bridge always ready
    known = 0;
    for (int k = 0; k < 32; k++) begin
      logic [15:0] candidate;
      candidate = (k < 8) ? 16'h0010 + k : (k < 16) ? 16'h0020 + (k - 8) : (k < 20) ? REG_FE_OFFSET + (k - 16)
                  : (k < 27) ? REG_FIR_COEFF + (k - 20) : (k == 27) ? REG_ID : (k < 31) ? 16'h0018 + (k - 28)
                  : 16'h001C;
      reg_read(candidate, data);
      address[known] = candidate;
      value[known] = data;
      known++;
    end
    reg_read(REG_HISTORY_SELECT, select);
    if (test_errors != 0) return;

    // The CI traffic never fills the chip's buffers, so the rate pattern
    // runs with a transmit buffer of one packet and two bytes and a
    // receive buffer of two bytes.
    bridge_flow(pattern, pattern);
    if (pattern == FLOW_RATE) begin
      tx_capacity = USB_PACKET + 2;
      rx_capacity = 2;
    end
    first_command = cmd_next;
    responses_before = responses_seen;
    lines_before = lines_checked;
    frames_before = frames_done;
    to_before = bytes_to_fpga;
    from_before = bytes_from_fpga;
    cycles_before = usb_cycles;
    txe_before = txe_ready_cycles;
    rxf_before = rxf_ready_cycles;
    reads = 0;
    writes = 0;

    for (int frame = 0; frame < 2; frame++) begin
      start_normal_frame();
      for (int k = 0; k < LINK_FLOW_COMMANDS || (frames_done < frames_before + frame + 1 && k < 8 * LINK_FLOW_COMMANDS);
           k++) begin
        while (cmd_next - response_next >= LINK_FLOW_OPEN && rx_mode == RX_NORMAL) #(100 * NS);
        if (rx_mode != RX_NORMAL) break;
        pick = $urandom_range(99);
        if (pick < 40) begin
          data = $urandom;
          send_command(OPCODE_WRITE, REG_HISTORY_SELECT, data, ALLOW_OK, id);
          select = data & 32'h0000FFFF;
          flow_checked[id % CMD_SLOTS] = 0;
          writes++;
        end else if (pick < 55) begin
          send_command(OPCODE_READ, REG_HISTORY_SELECT, $urandom, ALLOW_OK, id);
          flow_expected[id % CMD_SLOTS] = select;
          flow_checked[id % CMD_SLOTS] = 1;
          reads++;
        end else begin
          pick = $urandom_range(known - 1);
          send_command(OPCODE_READ, address[pick], $urandom, ALLOW_OK, id);
          flow_expected[id % CMD_SLOTS] = value[pick];
          flow_checked[id % CMD_SLOTS] = 1;
          reads++;
        end
      end
      wait_all_commands(ok);
      wait_frames(frames_before + frame + 1, frame_budget());
      wait_idle(200 * US);
      if (!ok || rx_mode != RX_NORMAL) break;
    end
    if (rx_mode == RX_NORMAL) wait_all_commands(ok);
    while ($time - last_rx_time < 5 * US) #(1 * US);
    note($sformatf("host bytes %0d to %0d, FPGA bytes %0d to %0d", to_before + 1, bytes_to_fpga, from_before + 1,
                   bytes_from_fpga));

    // contents
    mismatches = 0;
    for (int k = first_command; k < cmd_next; k++)
      if (flow_checked[k % CMD_SLOTS] && cmd_done[k % CMD_SLOTS] && cmd_result[k % CMD_SLOTS] !== flow_expected[k % CMD_SLOTS]) begin
        mismatches++;
        if (mismatches <= 5)
          error($sformatf("command %0d reads %04h as %08h, expected %08h", k, cmd_address[k % CMD_SLOTS],
                          cmd_result[k % CMD_SLOTS], flow_expected[k % CMD_SLOTS]));
      end

    // byte counts in both directions
    line_bytes = (lines_checked - lines_before) * (12 + 4 * (depths >> programmed_decimation));
    if (bytes_to_fpga - to_before != 7 * (cmd_next - first_command))
      error($sformatf("%0d host bytes taken for %0d commands of 7 bytes", bytes_to_fpga - to_before,
                      cmd_next - first_command));
    if (responses_seen - responses_before != cmd_next - first_command)
      error($sformatf("%0d responses to %0d commands", responses_seen - responses_before, cmd_next - first_command));
    if (lines_checked - lines_before != 2 * programmed_lines)
      error($sformatf("%0d line packets, expected %0d", lines_checked - lines_before, 2 * programmed_lines));
    if (bytes_from_fpga - from_before != 12 * (responses_seen - responses_before) + line_bytes)
      error($sformatf("%0d bytes from the FPGA, the packets received hold %0d", bytes_from_fpga - from_before,
                      12 * (responses_seen - responses_before) + line_bytes));
    if (rx_mode != RX_NORMAL || packet_position != 0) error("packet framing lost");
    bridge_flow_default();
    tx_capacity = USB_BUFFER;
    rx_capacity = USB_BUFFER;
    reg_expect(REG_STICKY, STICKY_BAD_OPCODE, 32'h0, "STICKY.BAD_OPCODE after the stream");
    reg_write(REG_HISTORY_SELECT, 32'h0);
    note($sformatf("%s: %0d writes, %0d reads, %0d lines, %0d bytes in, %0d out; txe_n ready %0d %%, rxf_n ready %0d %%",
                   flow_name(pattern), writes, reads, lines_checked - lines_before, bytes_to_fpga - to_before,
                   bytes_from_fpga - from_before, 100 * (txe_ready_cycles - txe_before) / (usb_cycles - cycles_before),
                   100 * (rxf_ready_cycles - rxf_before) / (usb_cycles - cycles_before)));
  endtask

  // IDLE LINK
  // A response, LINK_READY or the end of a frame written to an idle link is a partial USB packet,
  // which the bridge sends only on SIWU or when its latency timer expires. Reads on an idle link
  // must reach the host within the response latency bound, no byte of a frame may stay longer in
  // the bridge, and a restart on the idle link must succeed at its first attempt.
  task automatic wait_bridge_empty(input longint quiet);
    longint deadline;
    deadline = $time + 2000 * US;
    while ((bytes_for_fpga() != 0 || chip_tx.size() != 0 || $time - last_rx_time < quiet) && $time < deadline)
      #(1 * US);
  endtask

  task automatic test_link_idle_flush;
    localparam int READS = 8;
    longint bound;
    longint worst;
    int     id;
    int     strobes_before;
    int     flushes_before;
    bit     ok;

    bound = (2060 + 20) * 1000 * NS / 42 + 3 * US;
    strobes_before = siwu_strobes;
    flushes_before = timer_flushes;

    // reads
    worst = 0;
    for (int k = 0; k < READS; k++) begin
      wait_bridge_empty(20 * US);
      send_command(OPCODE_READ, REG_ID, 32'h0, ALLOW_OK, id);
      wait_command(id, ok);
      if (!ok) break;
      if (cmd_arrival[id % CMD_SLOTS] > worst) worst = cmd_arrival[id % CMD_SLOTS];
    end
    if (worst > bound)
      error($sformatf("a read on an idle link reached the host %0d ns after the FPGA took it, more than %0d ns",
                      worst / NS, bound / NS));
    note($sformatf("%0d reads on an idle link, worst %0d ns from the command to its response at the host", READS,
                   worst / NS));

    // a frame
    wait_bridge_empty(20 * US);
    bridge_delay_max = 0;
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    if (bridge_delay_max > bound)
      error($sformatf("a byte of the frame stayed %0d ns in the bridge, more than %0d ns", bridge_delay_max / NS,
                      bound / NS));
    note($sformatf("frame on an idle link: no byte longer than %0d ns in the bridge", bridge_delay_max / NS));
    wait_idle(200 * US);

    // a restart
    wait_bridge_empty(20 * US);
    host_restart(1, ok);
    if (!ok) return;
    restart_pending = 1;
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);

    if (timer_flushes != flushes_before)
      error($sformatf("%0d partial packets left to the bridge's latency timer", timer_flushes - flushes_before));
    if (siwu_strobes - strobes_before < READS + 2)
      error($sformatf("%0d SIWU strobes for %0d responses, two frames and LINK_READY", siwu_strobes - strobes_before,
                      READS));
    note($sformatf("%0d SIWU strobes, %0d latency timer releases", siwu_strobes - strobes_before,
                   timer_flushes - flushes_before));
  endtask

  // READOUT RATE
  // The time from the first byte of a frame's first line packet to the end
  // of its last, over the frames of a run.
  longint readout_start [0:255];
  longint waits_at_start [0:255];                  // host_waits at the readout's start
  longint waits_at_done [0:255];                   // and when the frame was done
  longint bytes_at_start [0:255];                  // bytes at the host before the readout's first
  longint bytes_at_done [0:255];
  int     responses_at_start [0:255];
  int     responses_at_done [0:255];
  longint bytes_began = 0;
  int     responses_began = 0;
  longint packet_began = 0;
  longint waits_began = 0;
  int     readout_frame = -1;
  int     position_seen = 0;
  int     frames_seen = 0;

  initial begin : readout_monitor
    forever begin
      @(posedge usb_clock);
      if (packet_position != 0 && position_seen == 0) begin
        packet_began = $time;
        waits_began = host_waits;
        bytes_began = bytes_to_host - 1;
        responses_began = responses_seen;
      end
      position_seen = packet_position;
      if (rx_mode == RX_NORMAL && packet_type == 2 && packet_position >= 12 && packet_header[8][5:0] == 0
          && readout_frame != frames_done) begin
        readout_frame = frames_done;
        readout_start[frames_done % 256] = packet_began;
        waits_at_start[frames_done % 256] = waits_began;
        bytes_at_start[frames_done % 256] = bytes_began;
        responses_at_start[frames_done % 256] = responses_began;
      end
      while (frames_seen < frames_done) begin
        waits_at_done[frames_seen % 256] = host_waits;
        bytes_at_done[frames_seen % 256] = bytes_to_host;
        responses_at_done[frames_seen % 256] = responses_seen;
        frames_seen++;
      end
    end
  end

  task automatic report_readout_rate(input int first, input int last);
    longint bytes;
    longint time_sum;
    longint wait_sum;
    longint byte_sum;
    longint response_sum;
    int     count;
    bytes = 0;
    time_sum = 0;
    wait_sum = 0;
    byte_sum = 0;
    response_sum = 0;
    count = 0;
    for (int f = first; f < last; f++) begin
      time_sum = time_sum + frame_done_time[f % 256] - readout_start[f % 256];
      wait_sum = wait_sum + waits_at_done[f % 256] - waits_at_start[f % 256];
      byte_sum = byte_sum + bytes_at_done[f % 256] - bytes_at_start[f % 256];
      response_sum = response_sum + responses_at_done[f % 256] - responses_at_start[f % 256];
      count++;
    end
    if (count == 0) return;
    bytes = count * programmed_lines * (12 + 4 * (depths >> programmed_decimation));
    note($sformatf("readout of %0d frames: %0d bytes each in %0d ns on average, %0d.%0d MB/s", count,
                   bytes / count, time_sum / count / NS, bytes * 1000000 / time_sum,
                   (bytes * 10000000 / time_sum) % 10));
    note($sformatf("in a readout on average: %0d bytes at the host, %0d responses among them, and %0d usb cycles in which the host could take a byte but the bridge held none that formed a packet",
                   byte_sum / count, response_sum / count, wait_sum / count));
  endtask
