`timescale 1ns / 1ps

module tb_host_link;

  // CLOCKS
  reg usb_clock  = 1'b0;
  reg core_clock = 1'b0;

  real core_half = 10.0;

  always #8.333 usb_clock = ~usb_clock;
  initial begin
    if (!$value$plusargs("core_half=%f", core_half))
      core_half = 10.0;
    #3 forever #(core_half) core_clock = ~core_clock;
  end

  integer usb_cycle  = 0;
  integer core_cycle = 0;

  always @(posedge usb_clock)  usb_cycle  <= usb_cycle + 1;
  always @(posedge core_clock) core_cycle <= core_cycle + 1;

  // RESETS
  // Asserted at any time, released at a clock edge of their own domain.
  reg usb_reset  = 1'b1;
  reg core_reset = 1'b1;

  // RESULTS
  integer passed = 0;
  integer failed = 0;
  integer errors = 0;

  task error(input [8*72-1:0] text);
    begin
      errors = errors + 1;
      if (errors <= 40)
        $display("  error at %0t ns: %0s", $time, text);
    end
  endtask

  // DESIGN
  wire [7:0]  link_data_out;
  wire        link_data_oe;
  wire        link_rd_n;
  wire        link_wr_n;
  wire        link_oe_n;
  wire        link_siwu_n;
  wire        reg_request;
  wire        reg_write;
  wire [15:0] reg_address;
  wire [31:0] reg_write_data;
  reg         reg_response  = 1'b0;
  reg  [7:0]  reg_status    = 8'd0;
  reg  [31:0] reg_read_data = 32'd0;
  reg         stream_write  = 1'b0;
  reg  [35:0] stream_word   = 36'd0;
  wire [10:0] stream_free;
  wire        stream_ready;
  wire        event_bad_opcode;
  wire        dump_delivered;

  reg  [7:0]  data_in_q;
  reg         rxf_n_q = 1'b1;
  reg         txe_n_q = 1'b1;
  wire        link_clock_stopped;

  // BRIDGE CLOCK PAD
  // usb_clock stands for the usb PLL's clock, which keeps running when the bridge stops its own.
  // The pad reaches the sampling flops a quarter cycle late, as the FPGA's route must place it.
  reg  bridge_running = 1'b1;
  reg  pad_clock      = 1'b0;
  reg  pad_rise       = 1'b0;
  reg  pad_fall       = 1'b0;
  reg  edge_seen      = 1'b0;

  always @(usb_clock)
    if (bridge_running)
      pad_clock <= #4.2 usb_clock;

  always @(posedge usb_clock) begin
    pad_rise  <= pad_clock;
    edge_seen <= !pad_rise && pad_fall;
  end

  always @(negedge usb_clock)
    pad_fall <= pad_clock;

  host_link link (
    .usb_clock        (usb_clock),
    .usb_reset        (usb_reset),
    .usb_data_in      (data_in_q),
    .usb_data_out     (link_data_out),
    .usb_data_oe      (link_data_oe),
    .usb_rxf_n        (rxf_n_q),
    .usb_txe_n        (txe_n_q),
    .usb_rd_n         (link_rd_n),
    .usb_wr_n         (link_wr_n),
    .usb_oe_n         (link_oe_n),
    .usb_siwu_n       (link_siwu_n),
    .bridge_edge_seen     (edge_seen),
    .bridge_clock_stopped (link_clock_stopped),
    .core_clock       (core_clock),
    .core_reset       (core_reset),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_response     (reg_response),
    .reg_status       (reg_status),
    .reg_read_data    (reg_read_data),
    .stream_write     (stream_write),
    .stream_word      (stream_word),
    .stream_free      (stream_free),
    .stream_ready     (stream_ready),
    .event_bad_opcode (event_bad_opcode),
    .dump_delivered   (dump_delivered)
  );

  // I/O REGISTERS
  // One register each way, as in the FPGA I/O cells. The inputs are sampled on the falling edge,
  // usb_data and usb_rxf_n retimed to the rising edge, usb_txe_n passed on half a cycle early.
  reg  [7:0] pin_data    = 8'h00;
  reg        pin_data_oe = 1'b0;
  reg        pin_rd_n    = 1'b1;
  reg        pin_wr_n    = 1'b1;
  reg        pin_oe_n    = 1'b1;
  reg        pin_siwu_n  = 1'b1;
  reg        chip_rxf_n  = 1'b1;
  reg        chip_txe_n  = 1'b1;
  reg  [7:0] chip_data   = 8'h00;

  wire [7:0] bus = (!pin_oe_n && pin_data_oe) ? 8'hxx
                 : !pin_oe_n ? chip_data
                 : pin_data_oe ? pin_data : 8'hzz;

  reg  [7:0] data_in_f;
  reg        rxf_n_f = 1'b1;

  always @(negedge usb_clock) begin
    data_in_f <= bus;
    rxf_n_f   <= chip_rxf_n;
    txe_n_q   <= chip_txe_n;
  end

  always @(posedge usb_clock) begin
    data_in_q   <= data_in_f;
    rxf_n_q     <= rxf_n_f;
    pin_data    <= link_data_out;
    pin_data_oe <= link_data_oe;
    pin_rd_n    <= link_rd_n;
    pin_wr_n    <= link_wr_n;
    pin_oe_n    <= link_oe_n;
    pin_siwu_n  <= link_siwu_n;
  end

  // ================================================================================
  // BRIDGE CHIP
  // ================================================================================
  localparam QUEUE = 65536;

  reg  [7:0] to_fpga [0:QUEUE-1];
  integer    to_head = 0;             // next byte the chip hands over
  integer    to_tail = 0;             // next free place
  integer    rx_gate = -1;            // bytes the chip may still hand over, -1 for no limit
  integer    rx_stall_percent = 0;    // cycles with rxf_n high although bytes wait
  integer    tx_gate = -1;            // bytes the chip may still take
  integer    txe_mode = 0;            // 0 ready, 1 random, 2 long stretches, 3 blocked, 4 random runs
  integer    txe_percent = 50;        // high cycles in random mode
  integer    txe_low_run = 400;
  integer    txe_high_run = 3000;
  integer    txe_phase = 0;
  integer    txe_run_max = 6;         // longest run of either level in mode 4
  integer    txe_run_left = 0;
  reg        txe_run_level = 1'b0;
  integer    txe_low_cycles = 0;      // edges with txe_n low, counted while txe_counting
  reg        txe_counting = 1'b0;
  integer    bytes_to_fpga = 0;
  integer    bytes_from_fpga = 0;
  integer    last_activity = 0;
  integer    last_read = 0;              // cycle of the last byte handed to the FPGA
  integer    last_written = 0;           // cycle of the last byte taken from the FPGA
  integer    written_gap = 0;            // cycles between that byte and the one before
  integer    seed = 1;
  reg        oe_was_low = 1'b0;
  reg        next_txe_n;
  reg        next_rxf_n;

  // Flush strobes: usb_siwu_n low at one edge, usb_wr_n high at that edge and the four before,
  // at least 60 edges apart, never while a byte handed to the bridge side waits, and only for
  // bytes written since the last strobe, but for one strobe after each usb reset.
  localparam FLUSH_SPACING = 60;
  localparam FLUSH_IDLE    = 72;           // cycles idle after which the strobe is overdue

  integer    strobes = 0;
  integer    strobe_cycle = -1000;
  integer    strobe_written = 0;           // bytes_from_fpga at the last strobe
  integer    handed = 0;                   // bytes handed to the bridge side
  integer    handed_1 = 0;                 // the same one cycle earlier
  integer    idle_owed = 0;
  reg  [4:0] write_edges = 5'd0;           // usb_wr_n low at this edge and the four before
  reg        strobe_last = 1'b0;
  reg        strobe_reset = 1'b0;          // a usb reset since the last strobe
  integer    reset_strobes = 0;

  always @(posedge usb_clock) begin
    if (usb_reset)
      handed <= bytes_from_fpga;
    else if (link.bridge.send_push === 1'b1)
      handed <= handed + 1;
    handed_1 <= handed;
  end

  // A strobe must follow within FLUSH_IDLE cycles once the link holds nothing more to send.
  always @(posedge usb_clock) begin
    if (usb_reset) begin
      strobe_written = bytes_from_fpga;
      strobe_reset   = 1'b1;
    end
    if (usb_reset || !bridge_running || (bytes_from_fpga == strobe_written && !strobe_reset)
        || link.bridge.send_count != 3'd0 || link.bridge.send_waiting || link.bridge.send_coming)
      idle_owed = 0;
    else begin
      idle_owed = idle_owed + 1;
      if (idle_owed == FLUSH_IDLE)
        error("no flush strobe after the link went idle with bytes written");
    end
  end

  always @(posedge usb_clock) if (bridge_running) begin : bridge_chip
    // host to FPGA
    if (!pin_rd_n && !chip_rxf_n) begin
      if (pin_oe_n || !oe_was_low)
        error("read strobe without usb_oe_n low the cycle before");
      if (chip_data !== to_fpga[to_head % QUEUE])
        error("bridge model out of step");
      to_head       = to_head + 1;
      bytes_to_fpga = bytes_to_fpga + 1;
      last_activity = usb_cycle;
      last_read     = usb_cycle;
      if (rx_gate > 0)
        rx_gate = rx_gate - 1;
    end

    if (txe_counting && !chip_txe_n)
      txe_low_cycles = txe_low_cycles + 1;

    // FPGA to host
    if (!pin_wr_n && !chip_txe_n) begin
      if (!pin_oe_n || !pin_data_oe)
        error("write strobe while the FPGA does not drive the bus");
      if (^pin_data === 1'bx)
        error("unknown byte written");
      bytes_from_fpga = bytes_from_fpga + 1;
      last_activity   = usb_cycle;
      written_gap     = usb_cycle - last_written;
      last_written    = usb_cycle;
      if (tx_gate > 0)
        tx_gate = tx_gate - 1;
      host_receive(pin_data);
    end

    if (!pin_rd_n && !pin_wr_n)
      error("usb_rd_n and usb_wr_n low together");
    if (!pin_oe_n && pin_data_oe)
      error("both sides drive the data bus");
    if (pin_data_oe && ^pin_data === 1'bx && usb_cycle > 40)
      error("undefined bits on the driven data bus");
    if (usb_cycle > 40 && (^{pin_rd_n, pin_wr_n, pin_oe_n, pin_data_oe, pin_siwu_n} === 1'bx))
      error("unknown usb control output");
    oe_was_low = !pin_oe_n;

    // flush strobes
    write_edges = {write_edges[3:0], pin_wr_n === 1'b0};
    if (pin_siwu_n === 1'b0) begin
      strobes = strobes + 1;
      if (write_edges != 5'd0)
        error("usb_siwu_n low within four edges of usb_wr_n low");
      if (strobe_last)
        error("usb_siwu_n low at two edges in a row");
      else if (usb_cycle - strobe_cycle < FLUSH_SPACING)
        error("two flush strobes less than 60 edges apart");
      if (bytes_from_fpga == strobe_written && !strobe_reset)
        error("flush strobe with no byte written since the last");
      if (strobe_reset)
        reset_strobes = reset_strobes + 1;
      check_strobe_framing;
      strobe_reset   = 1'b0;
      if (bytes_from_fpga < handed_1)
        error("flush strobe while a byte handed to the bridge side waits");
      strobe_cycle   = usb_cycle;
      strobe_written = bytes_from_fpga;
    end
    strobe_last = pin_siwu_n === 1'b0;

    // outputs for the next edge
    next_rxf_n = !(to_head != to_tail && rx_gate != 0);
    if (rx_stall_percent > 0 && ($unsigned($random(seed)) % 100) < rx_stall_percent)
      next_rxf_n = 1'b1;
    case (txe_mode)
      0: next_txe_n = 1'b0;
      1: next_txe_n = ($unsigned($random(seed)) % 100) < txe_percent;
      2: begin
           txe_phase  = txe_phase + 1;
           if (txe_phase >= txe_low_run + txe_high_run)
             txe_phase = 0;
           next_txe_n = txe_phase >= txe_low_run;
         end
      4: begin
           if (txe_run_left == 0) begin
             txe_run_level = !txe_run_level;
             txe_run_left  = 1 + $unsigned($random(seed)) % txe_run_max;
           end
           txe_run_left = txe_run_left - 1;
           next_txe_n   = txe_run_level;
         end
      default: next_txe_n = 1'b1;
    endcase
    if (tx_gate == 0)
      next_txe_n = 1'b1;
    chip_rxf_n <= next_rxf_n;
    chip_txe_n <= next_txe_n;
    chip_data  <= to_fpga[to_head % QUEUE];
  end

  task push_byte(input [7:0] value);
    begin
      to_fpga[to_tail % QUEUE] = value;
      to_tail = to_tail + 1;
    end
  endtask

  // ================================================================================
  // HOST
  // ================================================================================
  localparam HOST_DISCARDING = 0;
  localparam HOST_AWAITING   = 1;
  localparam HOST_UP         = 2;

  localparam EXPECT_NORMAL   = 0;   // status from the address map
  localparam EXPECT_RESET    = 1;
  localparam EXPECT_EITHER   = 2;   // address map or RESET
  localparam EXPECT_LOST     = 3;   // never answered

  localparam COMMANDS = 4096;

  reg         command_write   [0:COMMANDS-1];
  reg  [15:0] command_address [0:COMMANDS-1];
  reg  [31:0] command_data    [0:COMMANDS-1];
  integer     command_expect  [0:COMMANDS-1];
  integer     command_answers [0:COMMANDS-1];
  integer     command_runs    [0:COMMANDS-1];
  reg  [7:0]  command_status  [0:COMMANDS-1];
  integer     command_lines   [0:COMMANDS-1];   // line headers seen when the command was sent
  integer     command_bytes   [0:COMMANDS-1];
  integer     next_id = 1;

  integer     outstanding [0:COMMANDS-1];
  integer     outstanding_head = 0;
  integer     outstanding_tail = 0;

  integer     host_state = HOST_DISCARDING;
  integer     host_position = 0;
  reg  [7:0]  host_type;
  reg  [15:0] host_length;
  reg  [31:0] host_word_a;
  reg  [31:0] host_word_b;
  integer     host_payload = 0;
  reg  [7:0]  payload [0:65535];

  integer     ready_count = 0;
  integer     response_count = 0;
  integer     line_count = 0;
  integer     line_headers = 0;
  integer     padded_count = 0;
  integer     restart_count = 0;
  integer     last_restart_sequence = -1;
  integer     padded_sequence = -1;
  integer     last_sequence = -1;
  reg         last_padded = 1'b0;
  reg         ready_allowed = 1'b0;
  reg         padding_allowed = 1'b0;
  reg         restart_after_padding = 1'b1;
  integer     last_response_id = 0;
  integer     last_response_lines = 0;
  integer     last_response_bytes = 0;
  integer     bad_frame_seen = 0;
  integer     trace_count = 0;
  integer     packet_gap = 0;             // cycles without a byte before the packet's SYNC
  integer     packet_after_read = 0;      // cycles from the last host byte read to that SYNC
  integer     ready_gap = 0;
  integer     ready_after_read = 0;

  function [7:0] expected_status(input write, input [15:0] address);
    begin
      case (address[15:12])
        4'h1:    expected_status = 8'd1;
        4'h2:    expected_status = write ? 8'd3 : 8'd0;
        4'h3:    expected_status = 8'd2;
        4'hF:    expected_status = write ? 8'd3 : 8'd0;
        default: expected_status = 8'd0;
      endcase
    end
  endfunction

  function [31:0] read_value(input [15:0] address);
    read_value = {address ^ 16'h5A5A, ~address};
  endfunction

  function [31:0] payload_word(input integer sequence, input integer index);
    payload_word = {sequence[11:0], 4'hA, index[15:0]} ^ 32'h3C00_0000;
  endfunction

  task check_response;
    integer id;
    reg [7:0]  status;
    reg [31:0] data;
    begin
      response_count = response_count + 1;
      if (host_state != HOST_UP)
        error("response before LINK_READY");
      if (host_length != 16'd0)
        error("response with a payload");
      if (outstanding_head == outstanding_tail)
        error("response with no command outstanding");
      else begin
        id = outstanding[outstanding_head];
        outstanding_head = outstanding_head + 1;
        status = host_word_a[23:16];
        command_answers[id] = command_answers[id] + 1;
        command_status[id]  = status;
        last_response_id    = id;
        last_response_lines = line_headers;
        last_response_bytes = bytes_from_fpga;
        if (host_word_a[24] !== command_write[id] || host_word_a[15:0] !== command_address[id]
            || host_word_a[31:25] !== 7'd0)
          error("response fields differ from the command");
        case (command_expect[id])
          EXPECT_NORMAL:
            if (status !== expected_status(command_write[id], command_address[id]))
              error("response status differs from the address map");
          EXPECT_RESET:
            if (status !== 8'd4)
              error("response status is not RESET");
          EXPECT_EITHER:
            if (status !== 8'd4 && status !== expected_status(command_write[id], command_address[id]))
              error("response status neither RESET nor from the address map");
          default:
            error("response to a command lost with the link");
        endcase
        if (command_write[id])
          data = command_data[id];
        else if (status == 8'd0)
          data = read_value(command_address[id]);
        else
          data = 32'd0;
        if (host_word_b !== data)
          error("response data wrong");
        if (command_write[id] && status == 8'd0 && command_runs[id] != 1)
          error("write answered OK but not executed once");
        if (status == 8'd4 && command_runs[id] != 0)
          $display("  note: write %0d answered RESET after it was executed", id);
      end
    end
  endtask

  task check_line;
    integer sequence;
    integer index;
    integer cut;
    reg [31:0] word;
    reg [31:0] received;
    begin
      line_count = line_count + 1;
      sequence = host_word_a * 64 + host_word_b[5:0];
      if (host_word_a == 32'h0BAD)
        bad_frame_seen = bad_frame_seen + 1;
      if (host_state != HOST_UP)
        error("line packet before LINK_READY");
      if (host_word_b[16]) begin
        restart_count = restart_count + 1;
        last_restart_sequence = sequence;
      end
      if (sequence <= last_sequence)
        error("line packets out of order");
      if ((sequence != last_sequence + 1 || (last_padded && restart_after_padding))
          && !host_word_b[16] && last_sequence >= 0)
        error("line after a loss without RESTART");
      // Padding replaces whole words only.
      cut = -1;
      for (index = 0; index < host_length; index = index + 4) begin
        word = payload_word(sequence, index / 4);
        received = {payload[index + 3], payload[index + 2], payload[index + 1], payload[index]};
        if (cut < 0 && received !== word)
          cut = index;
        if (cut >= 0 && received !== 32'd0)
          error("line payload wrong");
      end
      last_padded = cut >= 0;
      if (cut >= 0) begin
        padded_count = padded_count + 1;
        padded_sequence = sequence;
        $display("  line %0d padded with zeros from payload byte %0d of %0d", sequence, cut, host_length);
        if (!padding_allowed)
          error("line packet padded with no core reset");
      end
      last_sequence = sequence;
    end
  endtask

  // A strobe owed to a usb reset may fall inside the cut packet.
  task check_strobe_framing;
    if (host_state != HOST_DISCARDING && host_position != 0 && !strobe_reset)
      error("flush strobe inside a packet");
  endtask

  task host_receive(input [7:0] value);
    begin
      if (host_state != HOST_DISCARDING) begin
        if (host_position >= 12) begin
          payload[host_position - 12] = value;
          host_position = host_position + 1;
          if (host_position == 12 + host_length) begin
            if (host_type == 8'd3)
              trace_count = trace_count + 1;
            else
              check_line;
            host_position = 0;
          end
        end else begin
          case (host_position)
            0:  begin
                  if (value !== 8'hA5) error("packet does not start with SYNC");
                  packet_gap        = written_gap;
                  packet_after_read = usb_cycle - last_read;
                end
            1:  host_type = value;
            2:  host_length[7:0] = value;
            3:  host_length[15:8] = value;
            4, 5, 6, 7:   host_word_a[8 * (host_position - 4) +: 8] = value;
            default:      host_word_b[8 * (host_position - 8) +: 8] = value;
          endcase
          host_position = host_position + 1;
          if (host_position == 12) begin
            case (host_type)
              8'd4: begin
                ready_count = ready_count + 1;
                if (host_state != HOST_AWAITING && !ready_allowed)
                  error("LINK_READY while the link is up");
                if (host_length != 16'd0 || host_word_a != 32'd0 || host_word_b != 32'd0)
                  error("LINK_READY fields not zero");
                host_state = HOST_UP;
                host_position = 0;
                ready_gap = packet_gap;
                ready_after_read = packet_after_read;
              end
              8'd1: begin
                check_response;
                host_position = 0;
              end
              8'd2: begin
                line_headers = line_headers + 1;
                if (host_length > 16'd2048 || host_length[1:0] != 2'd0)
                  error("line packet of a wrong length");
                if (host_length == 16'd0) begin
                  check_line;
                  host_position = 0;
                end
              end
              8'd3: begin
                if (host_state != HOST_UP)
                  error("trace packet before LINK_READY");
                if (host_length == 16'd0) begin
                  trace_count = trace_count + 1;
                  host_position = 0;
                end
              end
              default: begin
                error("unknown packet TYPE");
                host_position = 0;
              end
            endcase
          end
        end
      end
    end
  endtask

  task send_command(input write, input [15:0] address, input integer expect_mode, output integer id);
    reg [31:0] data;
    integer index;
    begin
      id = next_id;
      next_id = next_id + 1;
      data = {id[15:0], $random(seed)};
      data[31:16] = id[15:0];
      command_write[id]   = write;
      command_address[id] = address;
      command_data[id]    = data;
      command_expect[id]  = expect_mode;
      command_answers[id] = 0;
      command_runs[id]    = 0;
      command_lines[id]   = line_headers;
      command_bytes[id]   = bytes_from_fpga;
      outstanding[outstanding_tail] = id;
      outstanding_tail = outstanding_tail + 1;
      push_byte(write ? 8'h01 : 8'h02);
      push_byte(address[7:0]);
      push_byte(address[15:8]);
      for (index = 0; index < 4; index = index + 1)
        push_byte(data[8 * index +: 8]);
    end
  endtask

  task send_command_data(input write, input [15:0] address, input [31:0] data,
                         input integer expect_mode, output integer id);
    integer index;
    begin
      send_command(write, address, expect_mode, id);
      command_data[id] = data;
      for (index = 0; index < 4; index = index + 1)
        to_fpga[(to_tail - 4 + index) % QUEUE] = data[8 * index +: 8];
    end
  endtask

  task send_sync;
    integer index;
    begin
      for (index = 0; index < 7; index = index + 1)
        push_byte(8'hFF);
    end
  endtask

  // Outstanding commands are given up, as a host does after its time-out.
  task forget_outstanding;
    integer id;
    begin
      while (outstanding_head != outstanding_tail) begin
        id = outstanding[outstanding_head];
        command_expect[id] = EXPECT_LOST;
        outstanding_head = outstanding_head + 1;
      end
    end
  endtask

  // ================================================================================
  // CORE SIDE: REGISTER RESPONDER
  // ================================================================================
  integer responder_latency_max = 24;
  integer responder_latency_fixed = -1;
  integer responder_left = 0;
  integer request_count = 0;
  integer request_after_read = 0;        // usb cycles from the last host byte read to a request
  reg     responder_busy = 1'b0;
  reg         pending_write;
  reg  [15:0] pending_address;
  reg  [31:0] pending_data;
  integer     write_id;

  always @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      responder_busy = 1'b0;
      reg_response  <= 1'b0;
    end else begin
      reg_response <= 1'b0;
      if (reg_request) begin
        request_count = request_count + 1;
        request_after_read = usb_cycle - last_read;
        if (responder_busy)
          error("register request while another is open");
        responder_busy  = 1'b1;
        responder_left  = responder_latency_fixed >= 0 ? responder_latency_fixed
                          : $unsigned($random(seed)) % responder_latency_max;
        pending_write   = reg_write;
        pending_address = reg_address;
        pending_data    = reg_write_data;
      end else if (responder_busy) begin
        if (responder_left > 0)
          responder_left = responder_left - 1;
        else begin
          responder_busy = 1'b0;
          reg_response  <= 1'b1;
          reg_status    <= expected_status(pending_write, pending_address);
          reg_read_data <= pending_write ? pending_data
                           : expected_status(1'b0, pending_address) == 8'd0
                             ? read_value(pending_address) : 32'd0;
          if (pending_write && expected_status(1'b1, pending_address) == 8'd0) begin
            write_id = pending_data[31:16];
            if (write_id <= 0 || write_id >= next_id)
              error("write from no command");
            else if (!command_write[write_id] || command_address[write_id] !== pending_address
                     || command_data[write_id] !== pending_data)
              error("write differs from every command sent");
            else begin
              if (command_runs[write_id] != 0)
                error("write executed twice");
              command_runs[write_id] = command_runs[write_id] + 1;
            end
          end
        end
      end
    end

  integer bad_opcode_events = 0;
  integer dumps_delivered = 0;

  always @(posedge core_clock)
    if (dump_delivered === 1'b1)
      dumps_delivered = dumps_delivered + 1;

  always @(posedge core_clock)
    if (event_bad_opcode === 1'b1)
      bad_opcode_events = bad_opcode_events + 1;

  // ================================================================================
  // CORE SIDE: STREAM WRITER
  // ================================================================================
  // It behaves as the packet writer of the backend: it starts a line only with room for all of
  // it, writes one cycle after it decides, and abandons the open line when stream_ready falls.
  integer writer_lines = 0;        // lines still to write
  integer writer_words = 16;       // payload words per line
  integer writer_short = -1;       // payload words actually written, -1 for all
  integer writer_gap_percent = 0;
  integer writer_header_gap = 0;   // cycles before WORD_A and before WORD_B
  integer writer_payload_gap = 0;  // cycles between WORD_B and the payload
  integer writer_pause = 0;
  integer writer_state = 0;
  integer writer_index = 0;
  integer writer_sequence = 0;
  integer writer_settle = 0;
  integer writer_stray = 0;        // words written in the first cycles after the core reset
  reg [7:0] writer_type = 8'd2;    // 3 writes each packet as the last of a trace dump
  reg     writer_restart_pending = 1'b1;
  reg     writer_restart_sent = 1'b0;
  reg     writer_abandoned = 1'b0;
  reg     writer_stray_orphan = 1'b0;
  reg [31:0] writer_frame;

  always @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      if (writer_state != 0) begin
        writer_sequence = writer_sequence + 1;
        writer_lines    = writer_lines - 1;
      end
      writer_state           = 0;
      writer_settle          = 0;
      writer_restart_pending = 1'b1;
      stream_write          <= 1'b0;
    end else begin
      stream_write <= 1'b0;
      if (!stream_ready)
        writer_restart_pending = 1'b1;
      if (writer_state != 0 && !stream_ready)
        writer_abandoned = 1'b1;

      if (writer_stray > 0) begin
        // header, WORD_A and WORD_B of a line that must never reach the host
        stream_write <= 1'b1;
        case (writer_stray)
          3: stream_word <= {4'd1, 8'd0, 16'd0, 8'd2};
          2: stream_word <= {4'd2, 32'h0000_0BAD};
          default: stream_word <= {4'd3, 32'd0};
        endcase
        writer_stray = writer_stray - 1;
      end else if (writer_stray_orphan) begin
        stream_write <= stream_ready;
        stream_word  <= {4'd0, 32'hDEAD_BEEF};
        writer_stray_orphan = 1'b0;
      end else
        case (writer_state)
          0:
            if (writer_settle > 0)
              writer_settle = writer_settle - 1;
            else if (writer_lines > 0 && stream_ready && stream_free >= writer_words + 3) begin
              stream_write          <= 1'b1;
              stream_word           <= {4'd1, 8'd0, writer_words[13:0], 2'b00, writer_type};
              writer_restart_sent    = writer_restart_pending;
              writer_restart_pending = 1'b0;
              writer_abandoned       = 1'b0;
              writer_state           = 1;
              writer_pause           = writer_header_gap;
            end
          1:
            if (writer_pause > 0)
              writer_pause = writer_pause - 1;
            else begin
              stream_write <= stream_ready && !writer_abandoned;
              writer_frame  = writer_sequence / 64;
              stream_word  <= writer_type == 8'd3 ? {4'd2, 1'b1, 31'd0} : {4'd2, writer_frame};
              writer_state  = 2;
              writer_pause  = writer_header_gap;
            end
          2:
            if (writer_pause > 0)
              writer_pause = writer_pause - 1;
            else begin
              stream_write <= stream_ready && !writer_abandoned;
              stream_word  <= {4'd3, 15'd0, writer_restart_sent, 10'd0, writer_sequence[5:0]};
              writer_state  = 3;
              writer_index  = 0;
              writer_pause  = writer_payload_gap;
            end
          default:
            if (writer_pause > 0)
              writer_pause = writer_pause - 1;
            else if (writer_index == (writer_short >= 0 ? writer_short : writer_words)) begin
              writer_state    = 0;
              writer_settle   = 2;
              writer_sequence = writer_sequence + 1;
              writer_lines    = writer_lines - 1;
            end else if (writer_gap_percent == 0
                         || ($unsigned($random(seed)) % 100) >= writer_gap_percent) begin
              stream_write <= stream_ready && !writer_abandoned;
              stream_word  <= {4'd0, payload_word(writer_sequence, writer_index)};
              writer_index  = writer_index + 1;
            end
        endcase
    end

  // LINK COUNTS
  // Bytes that the link commits each way, from its own transfer signals, to set against the
  // bridge's counts.
  integer link_received = 0;
  integer link_taken    = 0;

  always @(posedge usb_clock) begin
    if (link.bridge.byte_received === 1'b1)
      link_received = link_received + 1;
    if (link.bridge.byte_taken === 1'b1)
      link_taken = link_taken + 1;
  end

  // ================================================================================
  // TEST TASKS
  // ================================================================================
  integer test_errors;
  integer test_checks_failed;
  reg [8*72-1:0] test_name;

  task test_begin(input [8*72-1:0] name);
    begin
      test_name = name;
      test_errors = errors;
      test_checks_failed = 0;
      $display("test: %0s", name);
    end
  endtask

  task check(input condition, input [8*72-1:0] text);
    if (!condition) begin
      test_checks_failed = test_checks_failed + 1;
      $display("  check failed: %0s", text);
    end
  endtask

  task test_end;
    begin
      if (errors == test_errors && test_checks_failed == 0) begin
        passed = passed + 1;
        $display("  passed");
      end else begin
        failed = failed + 1;
        $display("  FAILED: %0s", test_name);
      end
    end
  endtask

  task wait_usb(input integer cycles);
    repeat (cycles) @(posedge usb_clock);
  endtask

  task wait_core(input integer cycles);
    repeat (cycles) @(posedge core_clock);
  endtask

  // Waits until every command is answered, the writer is idle and the link has been quiet.
  task wait_settled(input integer limit);
    integer start;
    begin
      start = usb_cycle;
      while ((outstanding_head != outstanding_tail || writer_lines > 0 || writer_state != 0
              || usb_cycle - last_activity < 400 || host_position != 0)
             && usb_cycle - start < limit)
        @(posedge usb_clock);
      if (usb_cycle - start >= limit)
        error("traffic did not settle in time");
    end
  endtask

  task assert_core_reset(input integer nanoseconds);
    begin
      #(3.7);
      core_reset = 1'b1;
      #(nanoseconds);
      @(posedge core_clock);
      core_reset <= 1'b0;
      @(posedge core_clock);
    end
  endtask

  task assert_usb_reset(input integer nanoseconds);
    begin
      #(2.9);
      usb_reset = 1'b1;
      #(nanoseconds);
      @(posedge usb_clock);
      usb_reset <= 1'b0;
      @(posedge usb_clock);
    end
  endtask

  // The bridge has stopped after its edge in cycle stop_cycle. The pins must be inactive from
  // cycle stop_cycle + 3 and the link must ask for the usb reset in that cycle. The testbench then
  // resets the usb side as the reset controller does, restarts the bridge clock and resyncs.
  integer stop_cycle;
  integer stop_flag_cycle;
  integer stop_late_strobes;
  integer stop_phantom_strobes;

  task watch_stop;
    begin
      stop_flag_cycle = -1;
      stop_late_strobes = 0;
      stop_phantom_strobes = 0;
      repeat (60) begin
        @(negedge usb_clock);
        if (usb_cycle >= stop_cycle + 3 && (pin_rd_n !== 1'b1 || pin_wr_n !== 1'b1 || pin_siwu_n !== 1'b1))
          stop_late_strobes = stop_late_strobes + 1;
        if (usb_cycle < stop_cycle + 3 && (!pin_rd_n || !pin_wr_n || !pin_siwu_n))
          stop_phantom_strobes = stop_phantom_strobes + 1;
        if (link_clock_stopped === 1'b1 && stop_flag_cycle < 0)
          stop_flag_cycle = usb_cycle;
      end
      $display("  strobes low for %0d edges after the last one, stop flagged %0d cycles after it",
               stop_phantom_strobes, stop_flag_cycle - stop_cycle);
      check(stop_late_strobes == 0, "usb_rd_n, usb_wr_n and usb_siwu_n high from the third cycle after the last edge");
      check(stop_flag_cycle >= 0 && stop_flag_cycle <= stop_cycle + 3, "usb reset requested in that cycle");
    end
  endtask

  task restart_bridge;
    begin
      #(2.9);
      usb_reset = 1'b1;
      #1;
      check(link_clock_stopped === 1'b0, "stop flag cleared by the usb reset");
      wait_usb(50);
      @(negedge usb_clock);
      #1;
      bridge_running = 1'b1;
      wait_usb(10);
      @(posedge usb_clock) usb_reset <= 1'b0;
      @(posedge usb_clock);
    end
  endtask

  // Host start and restart: the sync sequence first, then discard until no byte has come for
  // 100 us, and LINK_READY must follow within 1 ms.
  localparam HOST_QUIET   = 6000;
  localparam HOST_TIMEOUT = 60000;
  localparam LINK_QUIET   = 18000;

  task wait_link_ready;
    integer start;
    begin
      while (usb_cycle - last_written < HOST_QUIET || to_head != to_tail)
        @(posedge usb_clock);
      host_position = 0;
      host_state = HOST_AWAITING;
      start = usb_cycle;
      while (host_state != HOST_UP && usb_cycle - start < HOST_TIMEOUT)
        @(posedge usb_clock);
      if (host_state != HOST_UP)
        error("no LINK_READY within 1 ms of the quiet");
    end
  endtask

  task host_discard;
    begin
      host_state = HOST_DISCARDING;
      forget_outstanding;
    end
  endtask

  task host_resync;
    begin
      host_discard;
      send_sync;
      wait_link_ready;
    end
  endtask

  task wait_to_fpga(input integer count, input integer limit);
    integer start;
    begin
      start = usb_cycle;
      while (to_head < count && usb_cycle - start < limit)
        @(posedge usb_clock);
      if (to_head < count)
        error("bridge bytes not taken in time");
    end
  endtask

  task wait_from_fpga(input integer count, input integer limit);
    integer start;
    begin
      start = usb_cycle;
      while (bytes_from_fpga < count && usb_cycle - start < limit)
        @(posedge usb_clock);
      if (bytes_from_fpga < count)
        error("FPGA bytes not sent in time");
    end
  endtask

  task wait_request(input integer count, input integer limit);
    integer start;
    begin
      start = usb_cycle;
      while (request_count < count && usb_cycle - start < limit)
        @(posedge usb_clock);
      if (request_count < count)
        error("register request not seen in time");
    end
  endtask

  // ================================================================================
  // TESTS
  // ================================================================================
  integer id;
  integer id_a;
  integer id_b;
  integer id_c;
  integer count;
  integer index;
  integer events_before;
  integer lines_before;
  integer ready_before;
  integer bytes_before;
  integer cycles_before;
  integer sequence_before;
  integer restart_before;
  integer start_cycle;
  integer requests_before;
  integer expected_events;
  reg     write_flag;
  reg [15:0] address;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("seed %0d, core clock half period %0.3f ns", seed, core_half);

    // POWER-ON
    #100;
    @(posedge core_clock) core_reset <= 1'b0;
    @(posedge usb_clock)  usb_reset  <= 1'b0;
    wait_usb(20);

    // HUNT
    test_begin("power-on hunt discards bytes before the sync sequence");
    push_byte(8'h01); push_byte(8'h34); push_byte(8'h12);
    for (index = 0; index < 6; index = index + 1) push_byte(8'hFF);
    push_byte(8'h00);
    push_byte(8'h02);
    wait_to_fpga(to_tail, 2000);
    wait_usb(200);
    check(ready_count == 0, "no LINK_READY before the sync sequence");
    check(bytes_from_fpga == 0, "nothing sent while hunting");
    host_resync;
    check(ready_count == 1, "one LINK_READY after the sync sequence");
    check(host_state == HOST_UP, "host up");
    check(ready_after_read >= LINK_QUIET, "LINK_READY after 300 us without a host byte");
    check(reset_strobes == 1, "one flush strobe after the usb reset, before any byte");
    check(request_count == 0, "no register request from discarded bytes");
    check(bad_opcode_events == 0, "no bad opcode while hunting");
    test_end;

    // COMMANDS
    test_begin("commands and responses in order, bridge flags toggling");
    txe_mode = 1;
    rx_stall_percent = 30;
    for (count = 0; count < 60; count = count + 1) begin
      write_flag = $random(seed);
      case ($unsigned($random(seed)) % 5)
        0: address = 16'h1000 | ($random(seed) & 16'h0FFF);
        1: address = 16'h2000 | ($random(seed) & 16'h0FFF);
        2: address = 16'h3000 | ($random(seed) & 16'h0FFF);
        default: address = $random(seed) & 16'h0FFF;
      endcase
      send_command(write_flag, address, EXPECT_NORMAL, id);
    end
    wait_settled(100000);
    check(response_count == 60, "60 responses");
    check(request_count == 60, "60 register requests");
    txe_mode = 0;
    rx_stall_percent = 0;
    test_end;

    test_begin("no-operations and bad opcodes");
    events_before = bad_opcode_events;
    count = response_count;
    expected_events = 0;
    for (index = 0; index < 4; index = index + 1) begin
      push_byte(8'hFF);
      push_byte(index == 0 ? 8'h00 : index == 1 ? 8'h03 : index == 2 ? 8'h7E : 8'hFE);
      expected_events = expected_events + 1;
      send_command(1'b1, 16'h0010 + index, EXPECT_NORMAL, id);
      push_byte(8'hFF);
      wait_settled(20000);
    end
    check(bad_opcode_events - events_before == expected_events, "one event per spaced bad opcode");
    events_before = bad_opcode_events;
    for (index = 0; index < 5; index = index + 1)
      push_byte(8'h80 + index);
    send_command(1'b0, 16'h0020, EXPECT_NORMAL, id);
    wait_settled(20000);
    check(bad_opcode_events - events_before >= 1 && bad_opcode_events - events_before <= 5,
          "a burst of bad opcodes raises the event");
    check(response_count - count == 5, "only the commands are answered");
    test_end;

    // RESTART
    test_begin("restart while idle: LINK_READY after the quiet");
    ready_before = ready_count;
    requests_before = request_count;
    host_resync;
    check(ready_count == ready_before + 1, "one LINK_READY");
    check(ready_after_read >= LINK_QUIET, "LINK_READY 300 us after the last host byte");
    check(request_count == requests_before, "no register request from the sync sequence");
    send_command(1'b0, 16'h0001, EXPECT_NORMAL, id);
    wait_settled(20000);
    check(command_answers[id] == 1, "command after LINK_READY answered");
    test_end;

    // The second sync sequence continues the 0xFF run of the first.
    test_begin("restart again with nothing sent since the last sync sequence");
    ready_before = ready_count;
    host_resync;
    host_resync;
    check(ready_count == ready_before + 2, "a LINK_READY for each restart");
    send_command(1'b0, 16'h0002, EXPECT_NORMAL, id);
    wait_settled(20000);
    check(command_answers[id] == 1, "command after LINK_READY answered");
    test_end;

    // Part of a write, then the sync sequence. Its 0xFF bytes complete the write, which must
    // be held and then discarded. The second pass has 0xFF address and data bytes.
    for (index = 1; index <= 12; index = index + 1) begin
      count = index > 6 ? index - 6 : index;
      test_name = "restart inside a command";
      $display("test: restart after byte %0d of a write%0s", count, index > 6 ? ", 0xFF fields" : "");
      test_errors = errors;
      test_checks_failed = 0;
      requests_before = request_count;
      ready_before = ready_count;
      id_a = response_count;
      push_byte(8'h01);
      for (id = 1; id < count; id = id + 1)
        push_byte(index > 6 ? 8'hFF : 8'h10 + id);
      wait_to_fpga(to_tail, 2000);
      wait_usb(100);
      host_resync;
      check(request_count == requests_before, "no register request");
      check(response_count == id_a, "no response");
      check(ready_count == ready_before + 1, "one LINK_READY");
      test_end;
    end
    send_command(1'b1, 16'h0003, EXPECT_NORMAL, id);
    wait_settled(20000);
    check(command_answers[id] == 1, "link works after them");

    // A whole write ending in 0xFF just before the sync sequence contains bytes of the run.
    test_begin("restart just after a write ending in 0xFF: write discarded");
    requests_before = request_count;
    ready_before = ready_count;
    send_command_data(1'b1, 16'h2021, 32'hFFFF_0000, EXPECT_LOST, id);
    host_discard;
    send_sync;
    wait_link_ready;
    check(request_count == requests_before, "no register request");
    check(ready_count == ready_before + 1, "one LINK_READY");
    test_end;

    test_begin("write ending in 0xFF with nothing after it: executed after the hold");
    requests_before = request_count;
    send_command_data(1'b1, 16'h20FF, 32'hFFFF_FFFF, EXPECT_NORMAL, id);
    wait_settled(20000);
    check(request_count == requests_before + 1, "one register request");
    check(command_answers[id] == 1 && command_status[id] == 8'd3, "answered");
    $display("  request %0d usb cycles after the last byte", request_after_read);
    check(request_after_read >= 60 && request_after_read <= 80, "request after 60 cycles without a byte");
    test_end;

    test_begin("write ending in 0xFF, the next command right after it: no wait");
    requests_before = request_count;
    rx_gate = 0;
    send_command_data(1'b1, 16'hFFFF, 32'hFFFF_FFFF, EXPECT_NORMAL, id_a);
    send_command_data(1'b0, 16'h0004, 32'hFFFF_FFFF, EXPECT_NORMAL, id_b);
    send_command(1'b0, 16'h0005, EXPECT_NORMAL, id_c);
    rx_gate = -1;
    wait_request(requests_before + 1, 2000);
    check(request_after_read < 20, "first request as soon as the next opcode is read");
    wait_settled(20000);
    check(command_answers[id_a] == 1 && command_answers[id_b] == 1 && command_answers[id_c] == 1,
          "all three answered in order");
    check(request_count == requests_before + 3, "three register requests");
    test_end;

    test_begin("new sync sequence during the quiet starts it again");
    ready_before = ready_count;
    host_discard;
    send_sync;
    wait_usb(9000);
    push_byte(8'h00);
    send_sync;
    wait_link_ready;
    check(ready_count == ready_before + 1, "one LINK_READY");
    $display("  LINK_READY %0d usb cycles after the last host byte", ready_after_read);
    check(ready_after_read >= LINK_QUIET, "LINK_READY 300 us after the second sync sequence");
    test_end;

    test_begin("restart during the quiet with only 0xFF bytes: quiet starts again");
    ready_before = ready_count;
    host_discard;
    send_sync;
    wait_usb(9000);
    send_sync;
    wait_link_ready;
    check(ready_count == ready_before + 1, "one LINK_READY");
    check(ready_after_read >= LINK_QUIET, "LINK_READY 300 us after the second sync sequence");
    send_command(1'b0, 16'h0006, EXPECT_NORMAL, id);
    wait_settled(20000);
    check(command_answers[id] == 1, "command after LINK_READY answered");
    test_end;

    // The host reads nothing while the response waits, so its first bytes sit in the bridge
    // side of the link when the sync is read.
    test_begin("restart inside a response: stale bytes, quiet from the last byte written");
    ready_before = ready_count;
    tx_gate = 0;
    send_command(1'b0, 16'h0007, EXPECT_LOST, id);
    wait_usb(400);
    host_discard;
    send_sync;
    wait_to_fpga(to_tail, 2000);
    wait_usb(50);
    bytes_before = bytes_from_fpga;
    tx_gate = -1;
    count = strobes;
    wait_link_ready;
    $display("  %0d bytes written after the sync, LINK_READY %0d cycles after the last",
             bytes_from_fpga - bytes_before - 12, ready_gap);
    check(bytes_from_fpga - bytes_before - 12 <= 5, "only the bytes in the pin stages go out");
    check(ready_gap >= LINK_QUIET, "quiet counted from the last byte written");
    check(ready_count == ready_before + 1, "one LINK_READY");
    check(strobes == count + 1, "the bytes cut by the sync flushed before LINK_READY");
    wait_usb(100);
    check(strobes == count + 2, "LINK_READY flushed");
    check(command_answers[id] == 0, "the response is not sent after LINK_READY");
    test_end;

    test_begin("restart inside a line packet: next line carries RESTART");
    restart_before = restart_count;
    ready_before = ready_count;
    lines_before = line_count;
    tx_gate = 0;
    writer_words = 512;
    writer_lines = 3;
    wait_core(2000);
    tx_gate = 12 + 900;
    wait_from_fpga(bytes_from_fpga + 12 + 900, 10000);
    host_discard;
    send_sync;
    wait_usb(500);
    tx_gate = -1;
    wait_link_ready;
    writer_lines = writer_lines + 1;
    wait_settled(200000);
    check(ready_count == ready_before + 1, "one LINK_READY");
    check(restart_count - restart_before >= 1, "line after LINK_READY carries RESTART");
    check(line_count > lines_before, "lines follow LINK_READY");
    test_end;

    test_begin("restart sent while up, usb reset before it is read: LINK_READY");
    ready_before = ready_count;
    rx_gate = 0;
    host_discard;
    send_sync;
    wait_usb(50);
    assert_usb_reset(1000);
    rx_gate = -1;
    wait_link_ready;
    check(ready_count == ready_before + 1, "one LINK_READY");
    send_command(1'b1, 16'h0030, EXPECT_NORMAL, id);
    wait_settled(20000);
    check(command_answers[id] == 1, "link works after it");
    test_end;

    test_begin("trace packets: one delivery per last packet of a dump");
    count = dumps_delivered;
    id_a = trace_count;
    writer_type = 8'd3;
    writer_words = 64;
    writer_lines = 3;
    wait_settled(100000);
    wait_core(10);
    check(trace_count - id_a == 3, "three trace packets");
    check(dumps_delivered - count == 3, "three deliveries");
    test_end;

    test_begin("restart inside a trace packet: the dump is not delivered");
    count = dumps_delivered;
    id_a = trace_count;
    tx_gate = 0;
    writer_words = 512;
    writer_lines = 1;
    wait_core(2000);
    tx_gate = 12 + 300;
    wait_from_fpga(bytes_from_fpga + 12 + 300, 10000);
    host_discard;
    send_sync;
    wait_usb(500);
    tx_gate = -1;
    wait_link_ready;
    wait_usb(100);
    check(dumps_delivered == count, "no delivery for the cut packet");
    writer_lines = writer_lines + 1;
    wait_settled(200000);
    wait_core(10);
    check(trace_count - id_a == 1 && dumps_delivered - count == 1, "the next dump delivered once");
    writer_type = 8'd2;
    last_sequence = writer_sequence - 1;
    test_end;

    // LINE PACKETS
    test_begin("payload late after the header and in gaps: no strobe inside a packet");
    lines_before = line_count;
    count = strobes;
    writer_words = 64;
    writer_payload_gap = 300;
    writer_gap_percent = 90;
    writer_lines = 4;
    wait_settled(400000);
    check(line_count - lines_before == 4, "4 line packets");
    check(strobes - count <= 4, "at most one strobe a packet");
    check(padded_count == 0, "no padding");
    writer_payload_gap = 0;
    writer_gap_percent = 0;
    test_end;

    test_begin("line packets from stream words, random txe_n");
    lines_before = line_count;
    txe_mode = 1;
    txe_percent = 50;
    writer_words = 64;
    writer_gap_percent = 30;
    writer_lines = 24;
    wait_settled(400000);
    check(line_count - lines_before == 24, "24 line packets");
    check(padded_count == 0, "no padding");
    test_end;

    test_begin("line packets, txe_n high for long stretches, commands between");
    lines_before = line_count;
    count = response_count;
    txe_mode = 2;
    txe_low_run = 300;
    txe_high_run = 3000;
    writer_words = 512;
    writer_gap_percent = 0;
    writer_lines = 6;
    for (index = 0; index < 10; index = index + 1) begin
      wait_usb(2500);
      send_command(index[0], 16'h0100 + index, EXPECT_NORMAL, id);
    end
    wait_settled(600000);
    check(line_count - lines_before == 6, "6 full-length line packets");
    check(response_count - count == 10, "10 responses");
    txe_mode = 0;
    test_end;

    test_begin("response during a full-length line packet follows it");
    txe_mode = 0;
    writer_words = 512;
    writer_lines = 4;
    lines_before = line_headers;
    while (line_headers < lines_before + 2) @(posedge usb_clock);
    wait_from_fpga(bytes_from_fpga + 300, 10000);
    send_command(1'b0, 16'h0042, EXPECT_NORMAL, id);
    bytes_before = bytes_from_fpga;
    wait_settled(200000);
    check(command_answers[id] == 1, "answered");
    check(last_response_lines - command_lines[id] == 0, "no line packet started ahead of it");
    check(last_response_bytes - bytes_before <= 2060 + 12, "within one full-rate packet");
    $display("  response after %0d bytes of the open packet", last_response_bytes - bytes_before);
    test_end;

    test_begin("throughput with txe_n low: one byte every cycle");
    writer_words = 512;
    writer_lines = 16;
    while (line_headers == 0 || writer_state == 0) @(posedge usb_clock);
    wait_usb(200);
    bytes_before = bytes_from_fpga;
    cycles_before = usb_cycle;
    wait_usb(20000);
    $display("  %0d bytes in 20000 usb cycles", bytes_from_fpga - bytes_before);
    check(bytes_from_fpga - bytes_before >= 9000, "at least 0.45 byte per cycle");
    check(bytes_from_fpga - bytes_before >= 19900, "a byte on every cycle but at packet starts");
    wait_settled(200000);
    test_end;

    // Every edge with txe_n low must take a byte while the stream FIFO holds data, and the host
    // checks every payload byte, so a lost, repeated or reordered byte fails the packet.
    for (index = 0; index < 5; index = index + 1) begin
      case (index)
        0: begin test_begin("single refusals on 10 % of edges"); txe_mode = 1; txe_percent = 10; end
        1: begin test_begin("single refusals on 50 % of edges"); txe_mode = 1; txe_percent = 50; end
        2: begin test_begin("single refusals on 90 % of edges"); txe_mode = 1; txe_percent = 90; end
        3: begin test_begin("refusals in random runs of 1 to 6 edges"); txe_mode = 4; txe_run_max = 6; end
        default: begin test_begin("refusals in random runs of 1 to 40 edges"); txe_mode = 4; txe_run_max = 40; end
      endcase
      lines_before = line_count;
      writer_words = 512;
      writer_gap_percent = 0;
      writer_lines = index == 2 ? 4 : 8;
      while (line_headers == lines_before || writer_state == 0) @(posedge usb_clock);
      wait_usb(100);
      bytes_before = bytes_from_fpga;
      txe_low_cycles = 0;
      txe_counting = 1'b1;
      wait_usb(index == 2 ? 20000 : 6000);
      txe_counting = 1'b0;
      $display("  %0d bytes on %0d edges with txe_n low", bytes_from_fpga - bytes_before, txe_low_cycles);
      check(bytes_from_fpga - bytes_before >= txe_low_cycles - 30, "a byte taken on every edge with txe_n low");
      wait_settled(400000);
      check(line_count - lines_before == (index == 2 ? 4 : 8), "every line packet intact");
      check(padded_count == 0, "no padding");
      txe_mode = 0;
      test_end;
    end

    test_begin("a long 0xFF run: read at a byte per cycle, one LINK_READY");
    count = response_count;
    ready_before = ready_count;
    host_discard;
    index = to_tail;
    for (id = 0; id < 3000; id = id + 1)
      push_byte(8'hFF);
    while (to_head == index) @(posedge usb_clock);
    start_cycle = usb_cycle;
    while (to_head < index + 3000) @(posedge usb_clock);
    $display("  3000 0xFF bytes read in %0d usb cycles", usb_cycle - start_cycle);
    check(usb_cycle - start_cycle <= 3010, "one host byte per cycle");
    wait_link_ready;
    check(ready_count == ready_before + 1, "one LINK_READY");
    send_command(1'b0, 16'h0044, EXPECT_NORMAL, id);
    wait_settled(20000);
    check(response_count - count == 1, "the command after LINK_READY answered");
    test_end;

    // MODEL COUNTEREXAMPLE: OPEN COMMAND NOT DISCARDED
    test_begin("core reset after opcode and address byte: RESET once");
    requests_before = request_count;
    rx_gate = 2;
    index = to_tail;
    // A write whose remaining bytes parse as another write if the framing slips
    send_command(1'b1, 16'h0101, EXPECT_RESET, id_a);
    send_command(1'b1, 16'h0055, EXPECT_NORMAL, id_b);
    wait_to_fpga(index + 2, 2000);
    wait_usb(20);
    assert_core_reset(1000);
    wait_usb(60);
    rx_gate = -1;
    wait_settled(20000);
    check(command_answers[id_a] == 1 && command_status[id_a] == 8'd4, "open command answered RESET once");
    check(command_runs[id_a] == 0, "open command not executed");
    check(command_answers[id_b] == 1 && command_runs[id_b] == 1, "next command executed and answered");
    check(request_count - requests_before == 1, "one register request");
    test_end;

    test_begin("core reset with a request in the core: answered RESET");
    responder_latency_max = 60;
    requests_before = request_count;
    send_command(1'b1, 16'h0066, EXPECT_EITHER, id_a);
    wait_request(requests_before + 1, 5000);
    assert_core_reset(1000);
    responder_latency_max = 24;
    send_command(1'b0, 16'h0067, EXPECT_NORMAL, id_b);
    wait_settled(20000);
    check(command_answers[id_a] == 1 && command_status[id_a] == 8'd4, "answered RESET");
    check(command_answers[id_b] == 1, "next command answered");
    test_end;

    test_begin("commands received while the core is in reset: RESET");
    requests_before = request_count;
    #(3.7);
    core_reset = 1'b1;
    wait_usb(10);
    send_command(1'b1, 16'h0070, EXPECT_RESET, id_a);
    send_command(1'b0, 16'h0071, EXPECT_RESET, id_b);
    wait_to_fpga(to_tail, 2000);
    wait_usb(100);
    @(posedge core_clock) core_reset <= 1'b0;
    wait_settled(20000);
    check(command_answers[id_a] == 1 && command_answers[id_b] == 1, "both answered once");
    check(command_runs[id_a] == 0, "write not executed");
    check(request_count == requests_before, "no register request");
    test_end;

    // MODEL COUNTEREXAMPLE: OPEN PACKET NOT PADDED
    test_begin("core reset inside a line header: packet completed and padded");
    padding_allowed = 1'b1;
    padded_count = 0;
    restart_before = restart_count;
    lines_before = line_count;
    tx_gate = 0;
    writer_words = 64;
    writer_lines = 3;
    wait_core(400);
    tx_gate = 1;
    wait_from_fpga(bytes_from_fpga + 1, 2000);
    wait_usb(20);
    assert_core_reset(1000);
    tx_gate = -1;
    writer_lines = 2;
    wait_settled(100000);
    check(padded_count == 1, "one packet padded");
    check(line_count - lines_before == 3, "the padded packet and two new lines");
    check(last_restart_sequence > padded_sequence, "a line after the padded one carries RESTART");
    test_end;

    test_begin("core reset after 900 payload bytes: padded, FIFO dropped");
    padded_count = 0;
    restart_before = restart_count;
    lines_before = line_count;
    sequence_before = writer_sequence;
    tx_gate = 0;
    writer_words = 512;
    writer_lines = 3;
    wait_core(2000);
    tx_gate = 12 + 900;
    wait_from_fpga(bytes_from_fpga + 12 + 900, 10000);
    wait_usb(20);
    assert_core_reset(1000);
    tx_gate = -1;
    writer_lines = 1;
    wait_settled(100000);
    check(padded_count == 1, "one packet padded");
    check(line_count - lines_before == 2, "the padded packet and one new line");
    check(last_restart_sequence > padded_sequence, "next line carries RESTART");
    check(last_sequence > sequence_before + 1, "lines held in the FIFO dropped");
    padding_allowed = 1'b0;
    test_end;

    // USB RESET
    test_begin("usb reset inside a line packet: hunt and resync");
    responder_latency_max = 60;
    restart_before = restart_count;
    ready_before = ready_count;
    requests_before = request_count;
    tx_gate = 0;
    writer_words = 512;
    writer_lines = 3;
    wait_core(2000);
    tx_gate = 12 + 900;
    wait_from_fpga(bytes_from_fpga + 12 + 900, 10000);
    send_command(1'b1, 16'h0080, EXPECT_LOST, id_a);
    wait_request(requests_before + 1, 5000);
    assert_usb_reset(1000);
    tx_gate = -1;
    responder_latency_max = 24;
    host_resync;
    check(ready_count == ready_before + 1, "LINK_READY after the sync sequence");
    writer_lines = writer_lines + 1;
    send_command(1'b0, 16'h0081, EXPECT_NORMAL, id_b);
    wait_settled(200000);
    check(command_answers[id_a] == 0, "response of the lost command dropped");
    check(command_runs[id_a] <= 1, "lost write executed at most once");
    check(command_answers[id_b] == 1, "next command answered");
    check(restart_count - restart_before >= 1, "line after the reset carries RESTART");
    test_end;

    // FIRST CYCLE AFTER EACH RESET
    test_begin("sync in the first cycles after usb reset");
    ready_before = ready_count;
    #(2.9);
    usb_reset = 1'b1;
    host_discard;
    wait_usb(10);
    send_sync;
    start_cycle = usb_cycle;
    wait_usb(30);
    @(posedge usb_clock) usb_reset <= 1'b0;
    wait_link_ready;
    send_command(1'b1, 16'h0090, EXPECT_NORMAL, id_a);
    wait_settled(20000);
    check(ready_count == ready_before + 1, "one LINK_READY");
    check(command_answers[id_a] == 1 && command_runs[id_a] == 1, "command executed and answered");
    test_end;

    test_begin("stream writes and commands in the first cycles after core reset");
    count = bad_frame_seen;
    rx_gate = 0;
    send_command(1'b1, 16'h00A0, EXPECT_EITHER, id_a);
    #(3.7);
    core_reset = 1'b1;
    wait_core(40);
    @(posedge core_clock) begin
      core_reset <= 1'b0;
      writer_stray = 3;
    end
    rx_gate = -1;
    while (!stream_ready) @(posedge core_clock);
    check(stream_free == 11'd1024, "FIFO empty when stream_ready rises");
    writer_lines = 2;
    writer_words = 16;
    wait_settled(40000);
    check(bad_frame_seen == count, "writes before stream_ready dropped");
    check(command_answers[id_a] == 1, "command answered once");
    check(command_status[id_a] == 8'd4 ? command_runs[id_a] == 0 : command_runs[id_a] == 1,
          "executed exactly when answered OK");
    test_end;

    // The old response comes long after the link is back, as a late register unit would answer.
    test_begin("usb reset while the core answers: late response dropped");
    responder_latency_fixed = 40000;
    requests_before = request_count;
    send_command(1'b1, 16'h00B0, EXPECT_LOST, id_a);
    wait_request(requests_before + 1, 5000);
    assert_usb_reset(200);
    host_resync;
    responder_latency_fixed = 1000;
    send_command(1'b1, 16'h00B1, EXPECT_NORMAL, id_b);
    wait_usb(200);
    check(request_count == requests_before + 1, "new request held while the old one runs");
    wait_request(requests_before + 2, 60000);
    responder_latency_fixed = -1;
    send_command(1'b0, 16'h00B2, EXPECT_NORMAL, id_c);
    wait_settled(40000);
    check(command_answers[id_a] == 0, "old command not answered");
    check(command_answers[id_b] == 1 && command_answers[id_c] == 1, "new commands answered");
    check(command_runs[id_a] == 1 && command_runs[id_b] == 1, "both writes executed");
    test_end;

    // STRAY STREAM WORDS
    // The writer does not know its line was short, so the line after it has no RESTART.
    test_begin("payload word with no header dropped, short line padded");
    padding_allowed = 1'b1;
    restart_after_padding = 1'b0;
    padded_count = 0;
    lines_before = line_count;
    writer_stray_orphan = 1'b1;
    wait_core(10);
    writer_words = 16;
    writer_short = 8;
    writer_lines = 1;
    while (writer_lines > 0) @(posedge core_clock);
    writer_short = -1;
    writer_lines = 1;
    wait_settled(40000);
    check(line_count - lines_before == 2, "two line packets");
    check(padded_count == 1, "short line padded to its length");
    padding_allowed = 1'b0;
    restart_after_padding = 1'b1;
    test_end;

    // FLUSH STROBES
    test_begin("flush strobe when idle, none while bytes wait or packets follow");
    wait_settled(20000);
    txe_mode = 0;
    count = strobes;
    send_command(1'b0, 16'h0010, EXPECT_NORMAL, id);
    wait_settled(20000);
    check(command_answers[id] == 1, "read answered");
    check(strobes == count + 1, "one strobe after a response on an idle link");
    check(strobe_cycle > last_written && strobe_cycle - last_written <= 8, "strobe within 8 cycles of the last byte");
    count = strobes;
    bytes_before = bytes_from_fpga;
    tx_gate = 5;
    send_command(1'b0, 16'h0011, EXPECT_NORMAL, id);
    wait_usb(3000);
    check(bytes_from_fpga == bytes_before + 5, "five bytes taken before usb_txe_n stays high");
    check(strobes == count, "no strobe while the response waits at usb_txe_n");
    tx_gate = -1;
    wait_settled(20000);
    check(command_answers[id] == 1, "read answered");
    check(strobes == count + 1, "one strobe once the last byte is taken");
    count = strobes;
    lines_before = line_count;
    writer_words = 64;
    writer_lines = 6;
    wait_settled(40000);
    check(line_count - lines_before == 6, "six line packets");
    check(strobes == count + 1, "one strobe after six line packets in a row");
    count = strobes;
    lines_before = line_count;
    writer_words = 4;
    writer_header_gap = 100;
    writer_lines = 3;
    wait_settled(40000);
    writer_header_gap = 0;
    check(line_count - lines_before == 3, "three line packets");
    check(strobes == count + 1, "no strobe while a header is gathered");
    count = strobes;
    for (index = 0; index < 4; index = index + 1)
      send_command(1'b0, 16'h0010, EXPECT_NORMAL, id);
    wait_settled(20000);
    check(strobes >= count + 1 && strobes <= count + 4, "strobes for responses in a row");
    test_end;

    // The bridge stops 0 to 5 edges after the last byte of a response, so that the strobe for it
    // falls due in every cycle around the stop.
    test_begin("bridge clock stops around a flush strobe: no strobe after the stop");
    for (index = 0; index < 6; index = index + 1) begin
      wait_settled(20000);
      bytes_before = bytes_from_fpga;
      send_command(1'b0, 16'h0012, EXPECT_NORMAL, id);
      while (bytes_from_fpga < bytes_before + 12)
        @(posedge usb_clock);
      repeat (index) @(posedge usb_clock);
      #1;
      stop_cycle = usb_cycle;
      @(negedge usb_clock);
      #1;
      bridge_running = 1'b0;
      watch_stop;
      restart_bridge;
      host_resync;
    end
    test_end;

    // BRIDGE CLOCK STOPPED
    // The bridge stops after the edge that takes the address's high byte, showing the first data
    // byte with usb_rxf_n low from then on. Read four times, the frozen byte would write
    // FE_MASK = 0x0F0F0F0F and mask every front end.
    test_begin("bridge clock stops mid-command, rxf_n low: nothing committed after it");
    wait_settled(20000);
    requests_before = request_count;
    count = bytes_to_fpga - link_received;
    index = to_tail;
    send_command(1'b1, 16'h001D, EXPECT_LOST, id);
    command_data[id] = 32'h0F0F_0F0F;
    for (id_a = 3; id_a < 7; id_a = id_a + 1)
      to_fpga[(index + id_a) % QUEUE] = 8'h0F;
    while (to_head < index + 3) begin
      @(posedge usb_clock);
      #1;
    end
    stop_cycle = usb_cycle;
    bridge_running = 1'b0;
    check(chip_rxf_n === 1'b0 && chip_data === 8'h0F, "bridge frozen on the first data byte");
    watch_stop;
    check(bytes_to_fpga - link_received == count, "host bytes committed equal the bytes the bridge gave");
    check(link.taken == 3'd3, "parser holds opcode and address only");
    wait_core(40);
    check(request_count == requests_before, "no register request from the frozen byte");
    restart_bridge;
    host_resync;
    check(command_runs[id] == 0, "FE_MASK not written");
    send_command(1'b0, 16'h001D, EXPECT_NORMAL, id_b);
    wait_settled(20000);
    check(command_answers[id_b] == 1, "link works after the bridge clock returns");
    check(command_answers[id] == 0, "the cut command is not answered");
    test_end;

    // The bridge stops inside the payload with usb_txe_n low and its clock low.
    test_begin("bridge clock stops in a line packet, txe_n low: nothing counted after it");
    txe_mode = 0;
    restart_before = restart_count;
    lines_before = line_headers;
    count = bytes_from_fpga - link_taken;
    writer_words = 512;
    writer_lines = 2;
    while (line_headers == lines_before) @(posedge usb_clock);
    wait_from_fpga(bytes_from_fpga + 500, 10000);
    @(posedge usb_clock);
    #1;
    stop_cycle = usb_cycle;
    @(negedge usb_clock);
    #1;
    bridge_running = 1'b0;
    check(chip_txe_n === 1'b0, "bridge frozen with txe_n low");
    watch_stop;
    check(bytes_from_fpga - link_taken == count, "bytes counted as taken equal the bytes the bridge took");
    restart_bridge;
    host_resync;
    writer_lines = writer_lines + 1;
    wait_settled(200000);
    check(restart_count - restart_before >= 1, "line after the stop carries RESTART");
    test_end;

    // SUMMARY OF EVERY COMMAND
    test_begin("every command answered once, writes run at most once");
    count = 0;
    for (index = 1; index < next_id; index = index + 1)
      if (command_expect[index] == EXPECT_LOST ? command_answers[index] != 0
          : command_answers[index] != 1)
        count = count + 1;
    check(count == 0, "answer counts");
    check(outstanding_head == outstanding_tail, "nothing outstanding");
    test_end;

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #80_000_000;
    $display("  error: simulation time limit reached in %0s", test_name);
    failed = failed + 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
