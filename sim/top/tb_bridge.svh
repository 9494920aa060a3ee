  // USB BRIDGE CHIP
  localparam longint USB_START = 5000;
  localparam longint USB_HALF = 8333;
  localparam longint USB_VALID_EARLY = 1000;          // ps after the edge, bridge outputs may change
  localparam longint USB_VALID_LATE = 7150;           // ps after the edge, bridge outputs valid
  localparam longint USB_SETUP = 8000;                // ps, bridge input setup
  localparam longint USB_HOLD = 0;                    // ps, bridge input hold
  localparam int     USB_PACKET = 512;                // bytes, one bulk packet
  localparam int     USB_BUFFER = 1024;               // bytes, each of the chip's buffers
  localparam longint USB_RATE_FULL = 1000;            // milli-bytes per usb cycle, 60 MB/s
  localparam longint USB_RATE_BRIDGE = 700;           // 42 MB/s
  localparam int     FLUSH_SPACING = 60;              // edges between two SIWU strobes, at least

  localparam int FLOW_NONE = 0;
  localparam int FLOW_RANDOM = 1;
  localparam int FLOW_BURST = 2;
  localparam int FLOW_RATE = 3;

  // The host's writes wait in to_fpga, with a command id on each command's last byte and -1 on
  // every other byte, until the chip's receive buffer has room for them.
  byte unsigned to_fpga [$];
  int           to_fpga_tag [$];
  byte unsigned chip_rx [$];                        // receive buffer, host to FPGA
  int           chip_rx_tag [$];
  byte unsigned chip_tx [$];                        // transmit buffer, FPGA to host
  longint       chip_tx_number [$];                 // each byte's number in the FPGA's stream
  longint       chip_tx_time [$];                   // and the edge that took it
  int           tx_committed = 0;                   // bytes at the head of chip_tx that form packets
  longint       tx_timer_start = -1;                // first byte of the partial packet
  longint       latency_timer = 1000 * US;
  logic [7:0]   chip_data = 8'h00;                  // data output register
  logic [7:0]   chip_bus;
  bit           chip_drive = 0;                     // data pins driven
  bit           chip_settled = 0;                   // driven data valid after usb_oe_n fell
  longint       usb_cycles = 0;
  longint       bytes_to_fpga = 0;                  // host bytes the FPGA has taken
  longint       bytes_from_fpga = 0;                // FPGA bytes the chip has taken
  longint       bytes_to_host = 0;                  // FPGA bytes that have reached the host
  longint       host_byte_number = 0;               // stream number of the byte reaching the host
  longint       host_byte_taken = 0;                // and the edge at which the chip took it
  longint       txe_ready_cycles = 0;
  longint       rxf_ready_cycles = 0;
  longint       tx_credit = USB_RATE_FULL;
  longint       host_waits = 0;                     // usb cycles the host could take a byte but none formed a packet
  longint       tx_rate = USB_RATE_FULL;
  int           tx_capacity = USB_BUFFER;
  longint       rx_credit = USB_RATE_FULL;
  longint       rx_rate = USB_RATE_FULL;
  int           rx_capacity = USB_BUFFER;
  bit           txe_hold = 0;                       // the host reads nothing
  bit           control_unknown_seen = 0;
  int           timing_errors = 0;

  // SIWU strobes and the packets they release
  int           siwu_strobes = 0;
  int           siwu_empty = 0;                     // strobes with no byte written since the last
  int           timer_flushes = 0;                  // partial packets released by the latency timer
  longint       bridge_delay_max = 0;               // longest time a byte spent in the chip, ps
  longint       siwu_edge = -1000;                  // usb_cycles of the last strobe
  longint       siwu_written = 0;                   // bytes_from_fpga at the last strobe
  bit   [4:0]   wr_edges = 0;                       // usb_wr_n low at this edge and the four before
  bit           siwu_last = 0;
  bit           latency_trace = 0;

  // The stream as the FPGA writes it, parsed at the chip's input
  byte unsigned written_header [0:11];
  int           written_position = 0;
  int           written_length = 0;
  bit           written_aligned = 0;
  logic [31:0]  written_line_frame = 0;             // last line packet the FPGA began
  int           written_line = -1;
  longint       written_packet_time = 0;            // edge that took the packet's first byte
  longint       written_first_line_time = 0;        // and that of the last line 0
  logic [31:0]  written_first_line_frame = 0;
  bit           written_frame_open = 0;             // a frame's line packets have begun, its last has not ended
  logic [31:0]  written_frame_number = 0;
  bit           written_frame_last = 0;             // the line packet being written is its frame's last

  // A strobe inside a packet or a frame of the written stream, until it is judged
  longint       flush_inside_time = -1;
  int           flush_inside_position = 0;          // bytes of the packet written before it, 0 between packets
  int           flush_inside_type = 0;
  int           flush_inside_length = 0;
  logic [31:0]  flush_inside_frame = 0;
  int           flush_inside_errors = 0;
  bit           flush_frame_watch = 0;              // strobes between the line packets of a frame count too

  // Refusal patterns, index 0 for usb_txe_n and 1 for usb_rxf_n
  int           flow_pattern [0:1] = '{FLOW_NONE, FLOW_NONE};
  int           flow_default [0:1] = '{FLOW_NONE, FLOW_NONE};
  int           flow_percent [0:1] = '{30, 30};    // FLOW_RANDOM: refused cycles
  int           flow_burst [0:1] = '{16, 16};      // FLOW_BURST: mean refused run, ready runs twice as long
  int           flow_run [0:1] = '{0, 0};
  bit           flow_run_refused [0:1] = '{0, 0};

  // Deliberate faults that the integrity checks must catch
  longint       drop_from_fpga = -1;                // byte number, counted from 1
  longint       drop_to_fpga = -1;

  // Last change of each FPGA output, for the setup and hold checks
  // The time stamps wait in processes of their own, because an always block with a plain
  // sensitivity list is combinational logic to Verilator, which never runs one that reads none
  // of its signals.
  longint       changed_wr_n = 0;
  longint       changed_rd_n = 0;
  longint       changed_oe_n = -1;
  longint       changed_siwu_n = 0;
  longint       changed_data = 0;

  initial forever begin @(usb_wr_n); changed_wr_n = $time; end
  initial forever begin @(usb_rd_n); changed_rd_n = $time; end
  initial forever begin @(usb_oe_n); changed_oe_n = $time; end
  initial forever begin @(usb_siwu_n); changed_siwu_n = $time; end
  initial forever begin @(usb_data); changed_data = $time; end

  function automatic int flow_code(input string name);
    if (name == "none") return FLOW_NONE;
    if (name == "random") return FLOW_RANDOM;
    if (name == "burst") return FLOW_BURST;
    if (name == "rate") return FLOW_RATE;
    return -1;
  endfunction

  function automatic string flow_name(input int code);
    case (code)
      FLOW_RANDOM: return "random";
      FLOW_BURST: return "burst";
      FLOW_RATE: return "rate";
      default: return "none";
    endcase
  endfunction

  initial begin : bridge_options
    string name;
    int    number;
    if ($value$plusargs("txe_pattern=%s", name)) flow_default[0] = flow_code(name);
    if ($value$plusargs("rxf_pattern=%s", name)) flow_default[1] = flow_code(name);
    if ($value$plusargs("txe_percent=%d", number)) flow_percent[0] = number;
    if ($value$plusargs("rxf_percent=%d", number)) flow_percent[1] = number;
    if ($value$plusargs("txe_burst=%d", number)) flow_burst[0] = number;
    if ($value$plusargs("rxf_burst=%d", number)) flow_burst[1] = number;
    void'($value$plusargs("drop_from_fpga=%d", drop_from_fpga));
    void'($value$plusargs("drop_to_fpga=%d", drop_to_fpga));
    if ($value$plusargs("latency_timer_us=%d", number)) bridge_latency_timer(number);
    latency_trace = $test$plusargs("latency_trace");
    if (flow_default[0] < 0 || flow_default[1] < 0) begin
      $display("FAIL setup: unknown refusal pattern in +txe_pattern or +rxf_pattern");
      tests_failed++;
      finish_run();
    end
    bridge_flow(flow_default[0], flow_default[1]);
  end

  // Refusal patterns: usb_txe_n (FPGA to host) and usb_rxf_n (host to FPGA).
  // FLOW_RATE moves bytes between the host and the chip's buffers at 42 MB/s,
  // so a side that moves a byte every cycle finds 70 % of cycles ready once
  // the buffer is spent.
  task automatic bridge_flow(input int transmit, input int receive);
    flow_pattern[0] = transmit;
    flow_pattern[1] = receive;
    flow_run[0] = 0;
    flow_run[1] = 0;
    tx_rate = (transmit == FLOW_RATE) ? USB_RATE_BRIDGE : USB_RATE_FULL;
    rx_rate = (receive == FLOW_RATE) ? USB_RATE_BRIDGE : USB_RATE_FULL;
  endtask

  task automatic bridge_flow_default;
    bridge_flow(flow_default[0], flow_default[1]);
  endtask

  // A target stated at a bridge rate is measured with no refusals on either
  // flag, whatever the run's default, since refusals on top of the rate would
  // drain below it. bridge_flow_default returns to the run's patterns.
  task automatic bridge_pace(input int megabytes_per_second);
    bridge_flow(FLOW_NONE, FLOW_NONE);
    host_rate(megabytes_per_second);
  endtask

  // Host throughput in MB/s, or the default pattern's when zero.
  task automatic host_rate(input int megabytes_per_second);
    if (megabytes_per_second <= 0) tx_rate = (flow_pattern[0] == FLOW_RATE) ? USB_RATE_BRIDGE : USB_RATE_FULL;
    else if (megabytes_per_second >= 60) tx_rate = USB_RATE_FULL;
    else tx_rate = megabytes_per_second * 1000 / 60;
  endtask

  // Time for which the chip holds a partial packet with no SIWU strobe.
  task automatic bridge_latency_timer(input longint microseconds);
    latency_timer = microseconds * US;
  endtask

  // Host bytes not yet in the chip's receive buffer, and those the FPGA has not yet taken.
  function automatic int host_queue_bytes();
    return to_fpga.size();
  endfunction

  function automatic int bytes_for_fpga();
    return to_fpga.size() + chip_rx.size();
  endfunction

  // Waits until the FPGA writes the payload of a packet of the given type, of that line for a line
  // packet when line >= 0, with at least min_left of its bytes still to come, whatever the host
  // has received of it.
  task automatic wait_written_line(input int kind, input int min_left, input int line, input longint timeout,
                                   output bit ok);
    longint deadline;
    deadline = $time + timeout;
    ok = 0;
    while (!ok && $time < deadline) begin
      ok = written_aligned && written_position > 12 && written_header[1] == kind
           && written_position <= 12 + written_length - min_left && (line < 0 || written_line == line);
      if (!ok) #(20 * NS);
    end
  endtask

  task automatic wait_written_packet(input int kind, input int min_left, input longint timeout, output bit ok);
    wait_written_line(kind, min_left, -1, timeout, ok);
  endtask

  function automatic bit flow_refuses(input int side);
    case (flow_pattern[side])
      FLOW_RANDOM: return $urandom_range(99) < flow_percent[side];
      FLOW_BURST: begin
        if (flow_run[side] == 0) begin
          flow_run_refused[side] = !flow_run_refused[side];
          flow_run[side] = flow_run_refused[side] ? $urandom_range(2 * flow_burst[side] - 1, 1)
                                                  : $urandom_range(4 * flow_burst[side] - 1, 1);
        end
        flow_run[side] = flow_run[side] - 1;
        return flow_run_refused[side];
      end
      default: return 0;
    endcase
  endfunction

  function automatic void timing_error(input string message);
    timing_errors++;
    if (timing_errors <= 20) error(message);
  endfunction

  // OUTPUT WINDOW
  // The pin must see the clock USB_PIN_DELAY after the bridge, and every bridge output must
  // change inside the window after the edge that launched it, which is the window of the timing
  // budget. The data pins turn on and off after usb_oe_n instead, in a window of the same size.
  localparam longint USB_PIN_DELAY = 1360;           // ps, bridge clock to the FPGA pin
  longint       bridge_edge_time = -1;
  longint       bridge_clock_change = -1;

  initial forever begin @(posedge usb_clock); bridge_edge_time = $time; end
  initial forever begin @(usb_clock); bridge_clock_change = $time; end

  function automatic void check_window(input string name, input longint launch, input string from);
    longint after;
    if (launch < 0 || $time == 0) return;
    after = $time - launch;
    if (after < USB_VALID_EARLY || after > USB_VALID_LATE)
      timing_error($sformatf("bridge output %s changed %0d ps after %s, outside %0d to %0d ps", name, after, from,
                             USB_VALID_EARLY, USB_VALID_LATE));
  endfunction

  initial forever begin @(usb_rxf_n); check_window("usb_rxf_n", bridge_edge_time, "the bridge edge"); end
  initial forever begin @(usb_txe_n); check_window("usb_txe_n", bridge_edge_time, "the bridge edge"); end
  initial forever begin @(chip_data); check_window("usb_data", bridge_edge_time, "the bridge edge"); end
  initial forever begin @(chip_drive or chip_settled); check_window("usb_data enable", changed_oe_n, "usb_oe_n"); end

  initial forever begin
    @(usb_clock_at_pin);
    if ($time > 0 && bridge_clock_change >= 0 && $time - bridge_clock_change != USB_PIN_DELAY)
      timing_error($sformatf("usb_clock at the pin %0d ps after the bridge, %0d ps expected",
                             $time - bridge_clock_change, USB_PIN_DELAY));
  end

  // Data pins follow usb_oe_n through the bridge's output window, and hold
  // unknown bits while they change.
  always @(usb_oe_n) begin
    chip_drive <= #(USB_VALID_EARLY) 1'b1;
    chip_settled <= #(USB_VALID_EARLY) 1'b0;
    if (usb_oe_n === 1'b0) chip_settled <= #(USB_VALID_LATE) 1'b1;
    else chip_drive <= #(USB_VALID_LATE) 1'b0;
  end

  always @* chip_bus = chip_settled ? chip_data : 8'hxx;
  assign usb_data = chip_drive ? chip_bus : 8'hzz;

  // A driving FPGA shows as a changed value while the bridge drives, and,
  // in a four-state simulator, as a driven bus while the bridge is released.
  // The second check needs z on the bus, which the Verilator build lacks.
  task automatic check_bus(input string when);
    if (!reset_n || $time < 20 * US) return;
    if (chip_drive && usb_data !== chip_bus)
      timing_error($sformatf("usb_data %02h while the bridge drives %02h (%s): both sides drive", usb_data,
                             chip_bus, when));
`ifndef VERILATOR
    if (!chip_drive && usb_oe_n === 1'b0 && usb_data !== 8'hzz)
      timing_error($sformatf("FPGA drives usb_data with usb_oe_n low (%s)", when));
`endif
  endtask

  // The chip samples the FPGA's outputs at its rising edge, before the
  // edge's own updates, and launches its outputs inside its valid window:
  // unknown from USB_VALID_EARLY, the new value from USB_VALID_LATE.
  initial begin : usb_bridge
    longint      edge_time;
    logic        sampled_rd_n;
    logic        sampled_wr_n;
    logic        sampled_oe_n;
    logic        sampled_siwu_n;
    logic [7:0]  sampled_data;
    bit          oe_was_low;
    bit          next_rxf_n;
    bit          next_txe_n;
    logic [7:0]  next_data;
    byte unsigned value;
    int          tag;
    oe_was_low = 0;
    forever begin
      usb_cycles = usb_cycles + 1;
      edge_time = USB_START + usb_cycles * 50000 / 3;
      if (edge_time > $time) #(edge_time - $time);
      sampled_rd_n = usb_rd_n;
      sampled_wr_n = usb_wr_n;
      sampled_oe_n = usb_oe_n;
      sampled_siwu_n = usb_siwu_n;
      sampled_data = usb_data;
      check_bus("at the edge");
      usb_clock = 1'b1;

      // setup at the bridge inputs
      if (reset_n && $time > 20 * US) begin
        if (edge_time - changed_wr_n < USB_SETUP || edge_time - changed_rd_n < USB_SETUP
            || edge_time - changed_oe_n < USB_SETUP || edge_time - changed_siwu_n < USB_SETUP)
          timing_error($sformatf("usb control setup %0d ps before the edge, %0d ps required",
                                 edge_time - last_control_change(), USB_SETUP));
        if (sampled_wr_n === 1'b0 && edge_time - changed_data < USB_SETUP)
          timing_error($sformatf("usb_data setup %0d ps before a write edge, %0d ps required",
                                 edge_time - changed_data, USB_SETUP));
      end

      // unknown control outputs after reset
      if (reset_n && $time > 20 * US && !control_unknown_seen
          && ((^{usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, pulser_trigger, pulser_enable}) === 1'bx)) begin
        control_unknown_seen = 1;
        error("unknown value on a usb or pulser control output after reset");
      end

      // host to FPGA
      if (!usb_rxf_n) rxf_ready_cycles = rxf_ready_cycles + 1;
      if (sampled_rd_n === 1'b0 && usb_rxf_n === 1'b0) begin
        if (sampled_oe_n !== 1'b0 || !oe_was_low)
          error("usb_rd_n asserted without usb_oe_n asserted for a cycle before");
        if (sampled_wr_n === 1'b0)
          error("usb_rd_n and usb_wr_n asserted together");
        if (chip_rx.size() != 0) begin
          value = chip_rx.pop_front();
          tag = chip_rx_tag.pop_front();
          bytes_to_fpga = bytes_to_fpga + 1;
          if (tag >= 0) command_consumed(tag);
        end
      end

      // FPGA to host
      if (!usb_txe_n) txe_ready_cycles = txe_ready_cycles + 1;
      if (sampled_wr_n === 1'b0 && usb_txe_n === 1'b0) begin
        if (sampled_oe_n !== 1'b1)
          error("usb_wr_n asserted while the bridge drives usb_data");
        if ((^sampled_data) === 1'bx)
          error("unknown or released usb_data at a write");
        bytes_from_fpga = bytes_from_fpga + 1;
        track_written(sampled_data);
        if (bytes_from_fpga == drop_from_fpga) note($sformatf("bridge fault: FPGA byte %0d dropped", drop_from_fpga));
        else begin
          chip_tx.push_back(sampled_data);
          chip_tx_number.push_back(bytes_from_fpga);
          chip_tx_time.push_back(edge_time);
        end
      end
      oe_was_low = (sampled_oe_n === 1'b0);

      // SIWU: the partial packet leaves at once
      wr_edges = {wr_edges[3:0], sampled_wr_n === 1'b0};
      if (sampled_siwu_n === 1'b0 && reset_n && $time > 20 * US) begin
        siwu_strobes++;
        if (siwu_last) error("usb_siwu_n low at two edges in a row");
        else if (usb_cycles - siwu_edge < FLUSH_SPACING)
          error($sformatf("SIWU strobes %0d edges apart, at least %0d required", usb_cycles - siwu_edge, FLUSH_SPACING));
        if (wr_edges != 0) error($sformatf("usb_siwu_n low with usb_wr_n low at the same edge or one of the four before (%b)",
                                           wr_edges));
        if (bytes_from_fpga == siwu_written) siwu_empty++;
        flush_strobe_written();
        siwu_edge = usb_cycles;
        siwu_written = bytes_from_fpga;
        tx_committed = chip_tx.size();
      end
      siwu_last = sampled_siwu_n === 1'b0;

      // USB packets to the host, at the host's pace
      while (chip_tx.size() - tx_committed >= USB_PACKET) tx_committed = tx_committed + USB_PACKET;
      if (chip_tx.size() == tx_committed) tx_timer_start = -1;
      else if (tx_timer_start < 0) tx_timer_start = edge_time;
      else if (edge_time - tx_timer_start >= latency_timer) begin
        timer_flushes++;
        if (latency_trace)
          note($sformatf("latency timer: %0d bytes held since %0d ns", chip_tx.size() - tx_committed,
                         tx_timer_start / NS));
        tx_committed = chip_tx.size();
        tx_timer_start = -1;
      end
      // The credit is capped after the byte, so that a rate below one byte a cycle keeps its pace.
      tx_credit = tx_credit + tx_rate;
      if (!txe_hold && tx_committed == 0 && tx_credit >= 1000) begin
        host_waits++;
      end
      if (!txe_hold && tx_committed > 0 && tx_credit >= 1000) begin
        tx_credit = tx_credit - 1000;
        tx_committed = tx_committed - 1;
        value = chip_tx.pop_front();
        host_byte_number = chip_tx_number.pop_front();
        host_byte_taken = chip_tx_time.pop_front();
        bytes_to_host = bytes_to_host + 1;
        if ($time - host_byte_taken > bridge_delay_max) bridge_delay_max = $time - host_byte_taken;
        receive_byte(value);
      end
      if (tx_credit > USB_RATE_FULL) tx_credit = USB_RATE_FULL;

      // host writes into the receive buffer
      rx_credit = rx_credit + rx_rate;
      if (to_fpga.size() != 0 && chip_rx.size() < rx_capacity && rx_credit >= 1000) begin
        rx_credit = rx_credit - 1000;
        chip_rx.push_back(to_fpga.pop_front());
        chip_rx_tag.push_back(to_fpga_tag.pop_front());
      end
      if (rx_credit > USB_RATE_FULL) rx_credit = USB_RATE_FULL;

      // outputs for the next edge
      if (bytes_to_fpga + 1 == drop_to_fpga && chip_rx.size() != 0) begin
        void'(chip_rx.pop_front());
        tag = chip_rx_tag.pop_front();
        bytes_to_fpga = bytes_to_fpga + 1;
        if (tag >= 0) command_consumed(tag);
        note($sformatf("bridge fault: host byte %0d dropped", drop_to_fpga));
      end
      next_txe_n = flow_refuses(0) || chip_tx.size() >= tx_capacity;
      next_rxf_n = flow_refuses(1) || chip_rx.size() == 0;
      next_data = (chip_rx.size() != 0) ? chip_rx[0] : chip_data;

      #(USB_VALID_EARLY / 2);
      check_bus("after the edge");
      #(USB_VALID_EARLY - USB_VALID_EARLY / 2);
      if (USB_HOLD > 0 && last_control_change() > edge_time && last_control_change() < edge_time + USB_HOLD)
        timing_error("usb control changed inside the bridge's hold time");
      if (usb_txe_n !== next_txe_n) usb_txe_n = 1'bx;
      if (usb_rxf_n !== next_rxf_n) usb_rxf_n = 1'bx;
      if (chip_data !== next_data) chip_data = 8'hxx;
      #(USB_VALID_LATE - USB_VALID_EARLY);
      usb_txe_n = next_txe_n;
      usb_rxf_n = next_rxf_n;
      chip_data = next_data;
      #(500);
      check_bus("inside the cycle");
      bridge_clock_stop(edge_time, 1'b1);
      wait_until(edge_time + USB_HALF);
      usb_clock = 1'b0;
      #(500);
      check_bus("after the falling edge");
      bridge_clock_stop(edge_time, 1'b0);
    end
  end

  function automatic longint last_control_change();
    longint latest;
    latest = changed_wr_n;
    if (changed_rd_n > latest) latest = changed_rd_n;
    if (changed_oe_n > latest) latest = changed_oe_n;
    if (changed_siwu_n > latest) latest = changed_siwu_n;
    return latest;
  endfunction

  // WRITTEN STREAM
  // The packets as the FPGA writes them, ahead of the host by the chip's buffer. After a sync the
  // parser looks for LINK_READY, since the FPGA cuts the packet it was sending.
  function automatic void track_written(input byte unsigned value);
    if (!written_aligned) begin
      for (int k = 0; k < 11; k++) written_header[k] = written_header[k + 1];
      written_header[11] = value;
      if (written_header[0] == 8'hA5 && written_header[1] == 8'h04 && written_header[2] == 8'h00
          && written_header[3] == 8'h00 && {written_header[4], written_header[5], written_header[6], written_header[7],
          written_header[8], written_header[9], written_header[10], written_header[11]} == 64'h0) begin
        written_aligned = 1;
        written_position = 0;
        written_line = -1;
      end
      return;
    end
    if (flush_inside_time >= 0 && flush_inside_position != 0) flush_inside_error();
    if (written_position == 0) written_packet_time = $time;
    if (written_position < 12) written_header[written_position] = value;
    written_position = written_position + 1;
    if (written_position == 12) begin
      written_length = {written_header[3], written_header[2]};
      if (written_header[1] == 8'd2) begin
        written_line_frame = {written_header[7], written_header[6], written_header[5], written_header[4]};
        written_line = written_header[8][5:0];
        written_frame_last = written_header[10][1];
        if (written_line == 0) begin
          written_first_line_time = written_packet_time;
          written_first_line_frame = written_line_frame;
        end
        if (flush_inside_time >= 0 && !written_header[10][0] && written_line_frame == flush_inside_frame)
          flush_inside_error();
        flush_inside_time = -1;
        written_frame_open = 1;
        written_frame_number = written_line_frame;
      end
    end
    if (written_position >= 12 && written_position == 12 + written_length) begin
      written_position = 0;
      if (written_header[1] == 8'd2 && written_frame_last) written_frame_open = 0;
    end
  endfunction

  function automatic void written_resync();
    written_aligned = 0;
    written_frame_open = 0;
    flush_inside_time = -1;
    for (int k = 0; k < 12; k++) written_header[k] = 8'h00;
  endfunction

  // FLUSH INSIDE A PACKET OR A FRAME
  // A strobe is judged once the stream goes on: an error if the next byte written continues the packet it fell
  // in, or, while a test watches frames, if the next line packet after a strobe between two packets continues the
  // frame without RESTART. A packet cut by a usb reset or a sync never goes on, so the strobe that a usb reset
  // owes passes.
  function automatic void flush_strobe_written();
    if (!written_aligned || flush_inside_time >= 0) return;
    if (written_position == 0 && !(written_frame_open && flush_frame_watch)) return;
    flush_inside_time = $time;
    flush_inside_position = written_position;
    flush_inside_type = written_position >= 2 ? written_header[1] : -1;
    flush_inside_length = written_position >= 4 ? 12 + {written_header[3], written_header[2]} : -1;
    flush_inside_frame = written_frame_number;
  endfunction

  function automatic void flush_inside_error();
    flush_inside_errors++;
    if (flush_inside_position != 0)
      error($sformatf("SIWU strobe at %0d ns after byte %0d of a packet of type %0d and %0d bytes, which went on",
                      flush_inside_time / NS, flush_inside_position, flush_inside_type, flush_inside_length));
    else
      error($sformatf("SIWU strobe at %0d ns between two line packets of frame %0d", flush_inside_time / NS,
                      flush_inside_frame));
    flush_inside_time = -1;
  endfunction
