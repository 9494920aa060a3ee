  // USB BRIDGE CHIP
  localparam longint USB_START = 5000;
  localparam longint USB_HALF = 8333;
  localparam longint USB_VALID_EARLY = 1000;          // ps after the edge, bridge outputs may change
  localparam longint USB_VALID_LATE = 7150;           // ps after the edge, bridge outputs valid
  localparam longint USB_SETUP = 8000;                // ps, bridge input setup
  localparam longint USB_HOLD = 0;                    // ps, bridge input hold
  localparam longint USB_BUFFER = 512 * 1000;         // milli-bytes, one bulk packet
  localparam longint USB_RATE_FULL = 1000;            // milli-bytes per usb cycle, 60 MB/s
  localparam longint USB_RATE_BRIDGE = 700;           // 42 MB/s

  localparam int FLOW_NONE = 0;
  localparam int FLOW_RANDOM = 1;
  localparam int FLOW_BURST = 2;
  localparam int FLOW_RATE = 3;

  byte unsigned to_fpga [$];
  int           to_fpga_tag [$];
  logic [7:0]   chip_data = 8'h00;                  // data output register
  logic [7:0]   chip_bus;
  bit           chip_drive = 0;                     // data pins driven
  bit           chip_settled = 0;                   // driven data valid after usb_oe_n fell
  longint       usb_cycles = 0;
  longint       bytes_to_fpga = 0;
  longint       bytes_from_fpga = 0;
  longint       txe_ready_cycles = 0;
  longint       rxf_ready_cycles = 0;
  longint       tx_credit = USB_BUFFER;
  longint       tx_rate = USB_RATE_FULL;
  longint       tx_buffer = USB_BUFFER;             // bytes the chip takes ahead of its rate
  longint       rx_credit = USB_BUFFER;
  longint       rx_rate = USB_RATE_FULL;
  longint       rx_buffer = USB_BUFFER;
  bit           txe_hold = 0;
  bit           control_unknown_seen = 0;
  int           timing_errors = 0;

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
  longint       changed_data = 0;

  initial forever begin @(usb_wr_n); changed_wr_n = $time; end
  initial forever begin @(usb_rd_n); changed_rd_n = $time; end
  initial forever begin @(usb_oe_n); changed_oe_n = $time; end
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
    if (flow_default[0] < 0 || flow_default[1] < 0) begin
      $display("FAIL setup: unknown refusal pattern in +txe_pattern or +rxf_pattern");
      tests_failed++;
      finish_run();
    end
    bridge_flow(flow_default[0], flow_default[1]);
  end

  // Refusal patterns: usb_txe_n (FPGA to host) and usb_rxf_n (host to FPGA).
  // FLOW_RATE lets each side through at 42 MB/s behind the chip's buffer, so
  // a side that moves a byte every cycle finds 70 % of cycles ready once the
  // buffer is spent. With a buffer of two bytes that holds from the start.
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
      sampled_data = usb_data;
      check_bus("at the edge");
      usb_clock = 1'b1;

      // setup at the bridge inputs
      if (reset_n && $time > 20 * US) begin
        if (edge_time - changed_wr_n < USB_SETUP || edge_time - changed_rd_n < USB_SETUP
            || edge_time - changed_oe_n < USB_SETUP)
          timing_error($sformatf("usb control setup %0d ps before the edge, %0d ps required",
                                 edge_time - max3(changed_wr_n, changed_rd_n, changed_oe_n), USB_SETUP));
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
        if (to_fpga.size() != 0) begin
          value = to_fpga.pop_front();
          tag = to_fpga_tag.pop_front();
          bytes_to_fpga = bytes_to_fpga + 1;
          rx_credit = rx_credit - 1000;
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
        tx_credit = tx_credit - 1000;
        bytes_from_fpga = bytes_from_fpga + 1;
        if (bytes_from_fpga == drop_from_fpga) note($sformatf("bridge fault: FPGA byte %0d dropped", drop_from_fpga));
        else receive_byte(sampled_data);
      end
      oe_was_low = (sampled_oe_n === 1'b0);

      // outputs for the next edge
      if (bytes_to_fpga + 1 == drop_to_fpga && to_fpga.size() != 0) begin
        void'(to_fpga.pop_front());
        tag = to_fpga_tag.pop_front();
        bytes_to_fpga = bytes_to_fpga + 1;
        if (tag >= 0) command_consumed(tag);
        note($sformatf("bridge fault: host byte %0d dropped", drop_to_fpga));
      end
      tx_credit = tx_credit + tx_rate;
      if (tx_credit > tx_buffer) tx_credit = tx_buffer;
      rx_credit = rx_credit + rx_rate;
      if (rx_credit > rx_buffer) rx_credit = rx_buffer;
      next_txe_n = flow_refuses(0) || txe_hold || tx_credit < 1000;
      next_rxf_n = flow_refuses(1) || to_fpga.size() == 0 || rx_credit < 1000;
      next_data = (to_fpga.size() != 0) ? to_fpga[0] : chip_data;

      #(USB_VALID_EARLY / 2);
      check_bus("after the edge");
      #(USB_VALID_EARLY - USB_VALID_EARLY / 2);
      if (USB_HOLD > 0 && max3(changed_wr_n, changed_rd_n, changed_oe_n) > edge_time
          && max3(changed_wr_n, changed_rd_n, changed_oe_n) < edge_time + USB_HOLD)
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

  function automatic longint max3(input longint a, input longint b, input longint c);
    longint m;
    m = (a > b) ? a : b;
    return (m > c) ? m : c;
  endfunction
