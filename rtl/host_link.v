// Host link: bridge protocol, command parser, response and stream mux, register requests.
module host_link (
  // USB DOMAIN
  input  wire        usb_clock,
  input  wire        usb_reset,
  input  wire [7:0]  usb_data_in,
  output wire [7:0]  usb_data_out,
  output wire        usb_data_oe,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,
  input  wire        bridge_edge_seen,         // the bridge edge that began the last cycle happened
  output wire        bridge_clock_stopped,     // to the reset controller

  // CORE DOMAIN
  input  wire        core_clock,
  input  wire        core_reset,

  output reg         reg_request,
  output reg         reg_write,
  output reg  [15:0] reg_address,
  output reg  [31:0] reg_write_data,
  input  wire        reg_response,
  input  wire [7:0]  reg_status,
  input  wire [31:0] reg_read_data,

  input  wire        stream_write,
  input  wire [35:0] stream_word,
  output reg  [10:0] stream_free,
  output reg         stream_ready,

  output reg         event_bad_opcode,
  output reg         dump_delivered            // last byte of a trace dump handed to the bridge
);

  localparam [7:0] OPCODE_WRITE = 8'h01;
  localparam [7:0] OPCODE_READ  = 8'h02;

  localparam [7:0] PACKET_SYNC    = 8'hA5;
  localparam [7:0] TYPE_RESPONSE  = 8'd1;
  localparam [7:0] TYPE_TRACE     = 8'd3;
  localparam [7:0] TYPE_READY     = 8'd4;
  localparam [7:0] STATUS_RESET   = 8'd4;

  localparam [3:0] TAG_PAYLOAD = 4'd0;
  localparam [3:0] TAG_HEADER  = 4'd1;
  localparam [3:0] TAG_WORD_A  = 4'd2;
  localparam [3:0] TAG_WORD_B  = 4'd3;

  localparam [1:0] STAGE_IDLE      = 2'd0;
  localparam [1:0] STAGE_RECEIVING = 2'd1;
  localparam [1:0] STAGE_REQUESTED = 2'd2;
  localparam [1:0] STAGE_ANSWERED  = 2'd3;

  localparam [1:0] PACKET_NONE     = 2'd0;
  localparam [1:0] PACKET_RESPONSE = 2'd1;
  localparam [1:0] PACKET_READY    = 2'd2;
  localparam [1:0] PACKET_LINE     = 2'd3;

  localparam [14:0] QUIET_CYCLES = 15'd18000;  // 300 us
  localparam [5:0]  HOLD_CYCLES  = 6'd60;

  // READY LEVELS
  // Each side's crossing state is cleared at once by the far side's reset (held), and the
  // control logic acts on a synchronized copy (ready) that falls two cycles later.
  // hunting is the usb ready level, high in hunt and quiet, so it also drives the reset
  // synchronizer in the core domain
  /* verilator lint_off SYNCASYNCNET */
  reg  hunting;
  /* verilator lint_on SYNCASYNCNET */
  wire core_held;
  wire core_ready_seen;
  wire usb_held;
  wire usb_ready_seen;

  lib_reset_synchronizer core_held_sync (
    .clock     (usb_clock),
    .reset_in  (core_reset),
    .reset_out (core_held)
  );

  lib_synchronizer #(.WIDTH(1)) core_ready_sync (
    .clock    (usb_clock),
    .reset    (usb_reset),
    .data_in  (!core_held),
    .data_out (core_ready_seen)
  );

  lib_reset_synchronizer usb_held_sync (
    .clock     (core_clock),
    .reset_in  (hunting),
    .reset_out (usb_held)
  );

  lib_synchronizer #(.WIDTH(1)) usb_ready_sync (
    .clock    (core_clock),
    .reset    (core_reset),
    .data_in  (!usb_held),
    .data_out (usb_ready_seen)
  );

  wire usb_joint_reset  = usb_reset || core_held;
  wire core_joint_reset = core_reset || usb_held;
  wire core_ready       = core_ready_seen;

  // BRIDGE PINS
  wire       receive_valid;
  wire [7:0] receive_byte;
  wire       receive_ones;
  wire       receive_take;
  wire       send_valid;
  wire [7:0] send_byte;
  wire       send_ready;
  wire       send_waiting;
  wire       send_coming;
  wire       send_empty;

  host_bridge bridge (
    .clock         (usb_clock),
    .reset         (usb_reset),
    .usb_data_in   (usb_data_in),
    .usb_data_out  (usb_data_out),
    .usb_data_oe   (usb_data_oe),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .usb_siwu_n    (usb_siwu_n),
    .receive_valid (receive_valid),
    .receive_byte  (receive_byte),
    .receive_ones  (receive_ones),
    .receive_take  (receive_take),
    .send_valid    (send_valid),
    .send_byte     (send_byte),
    .send_ready    (send_ready),
    .send_waiting  (send_waiting),
    .send_coming   (send_coming),
    .send_empty    (send_empty),
    .edge_seen     (bridge_edge_seen),
    .clock_stopped (bridge_clock_stopped)
  );

  // STREAM FIFO
  wire        fifo_valid;
  wire [35:0] fifo_word;
  wire        fifo_take;
  wire [10:0] fifo_free;
  wire [3:0]  fifo_tag = fifo_word[35:32];

  stream_fifo stream (
    .write_clock      (core_clock),
    .write_reset      (core_joint_reset),
    .write_enable     (stream_write && stream_ready),
    .write_word       (stream_word),
    .write_free       (fifo_free),
    .read_clock       (usb_clock),
    .read_reset       (usb_reset),
    .read_joint_reset (usb_joint_reset),
    .read_flush       (!core_ready || hunting),
    .read_clear       (hunting),
    .read_valid       (fifo_valid),
    .read_word        (fifo_word),
    .read_take        (fifo_take)
  );

  // CROSSING REGISTERS
  // The request fields and the response fields have no reset, so a reset on the far side can
  // never change them while they are being sampled. A toggle change is first registered under
  // the joint reset (arrived), where a reset can only clear it, and then taken by one flop
  // (take) that alone drives the control logic.
  reg         request_toggle;
  reg         bad_opcode_toggle;
  reg         response_toggle;
  reg         dump_toggle;
  reg  [7:0]  response_status;
  reg  [31:0] response_data;
  wire        request_seen;
  wire        bad_opcode_seen;
  wire        dump_seen;
  wire        response_seen;

  // USB DOMAIN: SYNC AND QUIET
  // A run of seven 0xFF host bytes is a sync in every state, and longer runs are the same
  // sync. The quiet restarts at every host byte and while the bridge still holds a byte to
  // send, and the run ends with it, so a host that has sent nothing since its last sync
  // sequence can still start again.
  reg  [2:0]  ones;                      // 0xFF bytes in a row, 7 once the run is a sync
  reg         quiet;
  reg  [14:0] quiet_left;
  wire        byte_taken = receive_valid && receive_take;
  wire        byte_ones  = receive_ones;
  wire        sync_found = byte_taken && byte_ones && ones == 3'd6;
  wire        ready_due  = quiet && quiet_left == 15'd0 && !byte_taken;

  always @(posedge usb_clock or posedge usb_reset)
    if (usb_reset) begin
      hunting    <= 1'b1;
      quiet      <= 1'b0;
      ones       <= 3'd0;
      quiet_left <= QUIET_CYCLES - 15'd1;
    end else begin
      if (byte_taken) begin
        if (!byte_ones)
          ones <= 3'd0;
        else if (ones != 3'd7)
          ones <= ones + 3'd1;
      end

      if (sync_found) begin
        hunting <= 1'b1;
        quiet   <= 1'b1;
      end else if (ready_due) begin
        hunting <= 1'b0;
        quiet   <= 1'b0;
        ones    <= 3'd0;
      end

      if (sync_found || (quiet && byte_taken) || !send_empty)
        quiet_left <= QUIET_CYCLES - 15'd1;
      else if (quiet_left != 15'd0)
        quiet_left <= quiet_left - 15'd1;
    end

  // COMMAND PARSER
  // A command whose core went away while it was received keeps its framing and is answered
  // with RESET when its last byte arrives. A command whose last byte is 0xFF is held (taken
  // is 7) so that a sync sequence run on from it discards it. The hold takes only 0xFF bytes,
  // which are no-operations, and ends at any other byte or after HOLD_CYCLES cycles with no
  // byte in the bridge.
  reg  [1:0]  stage;
  reg  [2:0]  taken;                     // bytes of the open command received
  reg  [5:0]  hold_left;
  reg         cancelled;
  reg         command_write;
  reg  [15:0] command_address;
  reg  [31:0] command_data;
  reg  [7:0]  answer_status;
  reg  [31:0] answer_data;
  reg         core_ready_previous;
  reg  [1:0]  slot;
  reg  [31:0] slot_word_a;
  reg  [31:0] slot_word_b;
  reg         bad_opcode_pending;
  reg  [1:0]  bad_opcode_holdoff;

  wire parsing        = stage == STAGE_IDLE || stage == STAGE_RECEIVING;
  wire held           = stage == STAGE_RECEIVING && taken == 3'd7;
  wire command_byte   = !hunting && parsing && !held && byte_taken;
  wire opcode_known   = receive_byte == OPCODE_WRITE || receive_byte == OPCODE_READ;
  wire command_start  = command_byte && stage == STAGE_IDLE && opcode_known;
  wire command_bad    = command_byte && stage == STAGE_IDLE && !opcode_known
                        && !byte_ones;
  wire command_end    = command_byte && stage == STAGE_RECEIVING && taken == 3'd6;
  wire hold_timed_out = !receive_valid && usb_rxf_n && hold_left == 6'd0;
  wire hold_release   = held && (receive_valid ? !byte_ones : hold_timed_out);
  wire command_done   = (command_end && !byte_ones) || hold_release;
  wire [31:0] last_data = held ? command_data : {receive_byte, command_data[23:0]};
  reg         response_previous;
  reg         response_arrived;
  reg         response_take;
  wire        response_accept = response_arrived && !response_take;
  wire        slot_start;
  wire        line_start;
  wire        dump_sent;

  wire core_fell      = core_ready_previous && !core_ready;
  wire answer_to_slot = stage == STAGE_ANSWERED && slot == PACKET_NONE;

  assign receive_take = hunting || (parsing && !held) || (held && byte_ones);

  always @(posedge usb_clock or posedge usb_reset)
    if (usb_reset)
      core_ready_previous <= 1'b0;
    else
      core_ready_previous <= core_ready;

  always @(posedge usb_clock)
    if (command_byte && stage == STAGE_RECEIVING)
      case (taken)
        3'd1:    command_address[7:0]   <= receive_byte;
        3'd2:    command_address[15:8]  <= receive_byte;
        3'd3:    command_data[7:0]      <= receive_byte;
        3'd4:    command_data[15:8]     <= receive_byte;
        3'd5:    command_data[23:16]    <= receive_byte;
        default: command_data[31:24]    <= receive_byte;
      endcase
    else if (command_start)
      command_write <= receive_byte == OPCODE_WRITE;

  always @(posedge usb_clock or posedge usb_reset)
    if (usb_reset)
      hold_left <= 6'd0;
    else if (command_end)
      hold_left <= HOLD_CYCLES - 6'd1;
    else if (held && !receive_valid && usb_rxf_n && hold_left != 6'd0)
      hold_left <= hold_left - 6'd1;

  always @(posedge usb_clock or posedge usb_reset)
    if (usb_reset) begin
      stage         <= STAGE_IDLE;
      taken         <= 3'd0;
      cancelled     <= 1'b0;
      answer_status <= 8'd0;
      answer_data   <= 32'd0;
    end else begin
      case (stage)
        STAGE_IDLE:
          if (command_start) begin
            stage     <= STAGE_RECEIVING;
            taken     <= 3'd1;
            cancelled <= 1'b0;
          end

        STAGE_RECEIVING:
          if (sync_found) begin
            stage <= STAGE_IDLE;
            taken <= 3'd0;
          end else if (command_done) begin
            taken <= 3'd0;
            if (cancelled || !core_ready) begin
              stage         <= STAGE_ANSWERED;
              answer_status <= STATUS_RESET;
              answer_data   <= command_write ? last_data : 32'd0;
            end else
              stage <= STAGE_REQUESTED;
          end else begin
            if (command_byte)
              taken <= taken + 3'd1;
            if (core_fell)
              cancelled <= 1'b1;
          end

        STAGE_REQUESTED:
          if (!core_ready) begin
            stage         <= STAGE_ANSWERED;
            answer_status <= STATUS_RESET;
            answer_data   <= command_write ? command_data : 32'd0;
          end else if (response_take) begin
            stage         <= STAGE_ANSWERED;
            answer_status <= response_status;
            answer_data   <= command_write ? command_data : response_data;
          end

        default:
          if (answer_to_slot)
            stage <= STAGE_IDLE;
      endcase
    end

  // REQUEST AND EVENT TOGGLES
  // A bad opcode flips its toggle at most once in three cycles, so the core clock sees every
  // flip. Later bad opcodes in that time merge into the same sticky event.
  // The core side is held while the usb side hunts, so the toggles are cleared with it.
  always @(posedge usb_clock or posedge usb_joint_reset)
    if (usb_joint_reset) begin
      request_toggle     <= 1'b0;
      response_previous  <= 1'b0;
      response_arrived   <= 1'b0;
      bad_opcode_toggle  <= 1'b0;
      bad_opcode_pending <= 1'b0;
      bad_opcode_holdoff <= 2'd0;
      dump_toggle        <= 1'b0;
    end else if (hunting) begin
      request_toggle     <= 1'b0;
      response_previous  <= 1'b0;
      response_arrived   <= 1'b0;
      bad_opcode_toggle  <= 1'b0;
      bad_opcode_pending <= 1'b0;
      bad_opcode_holdoff <= 2'd0;
      dump_toggle        <= 1'b0;
    end else begin
      if (stage == STAGE_RECEIVING && command_done && !cancelled && core_ready)
        request_toggle <= !request_toggle;
      if (dump_sent)
        dump_toggle <= !dump_toggle;
      response_arrived <= response_seen != response_previous;
      if (response_accept)
        response_previous <= response_seen;

      if (bad_opcode_holdoff != 2'd0)
        bad_opcode_holdoff <= bad_opcode_holdoff - 2'd1;
      if ((bad_opcode_pending || command_bad) && bad_opcode_holdoff == 2'd0) begin
        bad_opcode_toggle  <= !bad_opcode_toggle;
        bad_opcode_pending <= 1'b0;
        bad_opcode_holdoff <= 2'd3;
      end else if (command_bad)
        bad_opcode_pending <= 1'b1;
    end

  lib_synchronizer #(.WIDTH(1)) response_toggle_sync (
    .clock    (usb_clock),
    .reset    (usb_joint_reset),
    .data_in  (response_toggle),
    .data_out (response_seen)
  );

  // A response that arrives with no request open is taken and dropped.
  always @(posedge usb_clock or posedge usb_reset)
    if (usb_reset)
      response_take <= 1'b0;
    else
      response_take <= response_accept;

  // RESPONSE REGISTER
  always @(posedge usb_clock or posedge usb_reset)
    if (usb_reset) begin
      slot        <= PACKET_NONE;
      slot_word_a <= 32'd0;
      slot_word_b <= 32'd0;
    end else if (sync_found)
      slot <= PACKET_NONE;
    else if (ready_due)
      slot <= PACKET_READY;
    else if (answer_to_slot) begin
      slot        <= PACKET_RESPONSE;
      slot_word_a <= {7'd0, command_write, answer_status, command_address};
      slot_word_b <= answer_data;
    end else if (slot_start)
      slot <= PACKET_NONE;

  // LINE HEADER
  // The three header words of the next line packet are gathered before it starts, so a core
  // reset can only cut a packet inside its payload. Words that do not fit the header order
  // are dropped.
  reg  [1:0]  gathered;                  // header words held
  reg  [23:0] line_type_length;
  reg  [31:0] line_word_a;
  reg  [31:0] line_word_b;
  wire        line_held;
  wire        gathering;

  assign line_held = gathered == 2'd3;

  wire gather_take = gathering && fifo_valid;

  always @(posedge usb_clock or posedge usb_reset)
    if (usb_reset) begin
      gathered         <= 2'd0;
      line_type_length <= 24'd0;
      line_word_a      <= 32'd0;
      line_word_b      <= 32'd0;
    end else if (line_start || !core_ready || hunting)
      gathered <= 2'd0;
    else if (gather_take) begin
      if (fifo_tag == TAG_HEADER) begin
        line_type_length <= fifo_word[23:0];
        gathered         <= 2'd1;
      end else if (fifo_tag == TAG_WORD_A && gathered == 2'd1) begin
        line_word_a <= fifo_word[31:0];
        gathered    <= 2'd2;
      end else if (fifo_tag == TAG_WORD_B && gathered == 2'd2) begin
        line_word_b <= fifo_word[31:0];
        gathered    <= 2'd3;
      end else
        gathered <= 2'd0;
    end

  // PACKET MUX AND SENDER
  // The mux switches only between packets and takes a waiting response first, including an
  // answer still on its way into the response register.
  reg  [1:0]  sender;
  reg  [3:0]  header_left;               // header bytes still to send, 12 to 0
  reg  [87:0] header_bytes;              // TYPE to WORD_B, next byte in the low bits
  reg  [15:0] payload_left;
  reg  [1:0]  byte_index;
  reg  [23:0] word_rest;                 // bytes 1 to 3 of the word being sent
  reg         padding;
  reg         dump_end;                  // the packet is the last of a trace dump

  assign slot_start = sender == PACKET_NONE && slot != PACKET_NONE;
  assign line_start = sender == PACKET_NONE && slot == PACKET_NONE && stage != STAGE_ANSWERED
                    && !hunting && core_ready && line_held;

  assign gathering = !line_held && sender != PACKET_LINE;

  wire in_header     = header_left != 4'd0;
  wire in_payload    = sender == PACKET_LINE && !in_header && payload_left != 16'd0;
  wire payload_stray = fifo_valid && fifo_tag != TAG_PAYLOAD;
  wire payload_word  = fifo_valid && fifo_tag == TAG_PAYLOAD && core_ready;
  wire word_started  = byte_index != 2'd0;
  wire byte_ready    = sender != PACKET_NONE
                       && (in_header || (in_payload && (padding || word_started || payload_word)));
  wire byte_sent     = byte_ready && send_ready;
  wire payload_pop   = byte_sent && !in_header && !padding && !word_started;
  wire line_last     = (header_left == 4'd1 && payload_left == 16'd0)
                       || (!in_header && payload_left == 16'd1);
  assign dump_sent   = byte_sent && sender == PACKET_LINE && line_last && dump_end && !padding;

  assign fifo_take    = gather_take || payload_pop;
  assign send_valid   = byte_ready;
  assign send_byte    = header_left == 4'd12 ? PACKET_SYNC
                      : in_header ? header_bytes[7:0]
                      : word_started ? word_rest[7:0]
                      : padding ? 8'd0
                      : fifo_word[7:0];
  assign send_waiting = byte_ready || slot_start || line_start;
  assign send_coming  = fifo_valid || gathered != 2'd0 || sender != PACKET_NONE;

  always @(posedge usb_clock or posedge usb_reset)
    if (usb_reset) begin
      sender       <= PACKET_NONE;
      header_left  <= 4'd0;
      header_bytes <= 88'd0;
      payload_left <= 16'd0;
      byte_index   <= 2'd0;
      word_rest    <= 24'd0;
      padding      <= 1'b0;
      dump_end     <= 1'b0;
    end else begin
      // A sync cuts the packet being sent. Bytes already in the bridge still go out.
      if (sync_found) begin
        sender       <= PACKET_NONE;
        header_left  <= 4'd0;
        payload_left <= 16'd0;
        padding      <= 1'b0;
      end else if (slot_start) begin
        sender       <= slot;
        header_left  <= 4'd12;
        payload_left <= 16'd0;
        byte_index   <= 2'd0;
        padding      <= 1'b0;
        header_bytes <= slot == PACKET_READY ? {64'd0, 16'd0, TYPE_READY}
                        : {slot_word_b, slot_word_a, 16'd0, TYPE_RESPONSE};
      end else if (line_start) begin
        sender       <= PACKET_LINE;
        header_left  <= 4'd12;
        payload_left <= line_type_length[23:8];
        byte_index   <= 2'd0;
        padding      <= 1'b0;
        header_bytes <= {line_word_b, line_word_a, line_type_length};
        dump_end     <= line_type_length[7:0] == TYPE_TRACE && line_word_a[31];
      end else begin
        // A core reset pads the open line packet with zeros to its length, and so does a
        // header word where payload is due, which stays for the next packet. A word whose
        // first byte has gone out is finished from word_rest, as the reset clears the head.
        if (sender == PACKET_LINE && !core_ready)
          padding <= 1'b1;
        if (in_payload && payload_stray && !word_started)
          padding <= 1'b1;

        if (byte_sent) begin
          if (in_header) begin
            header_left <= header_left - 4'd1;
            if (header_left != 4'd12)
              header_bytes <= header_bytes >> 8;
          end else begin
            payload_left <= payload_left - 16'd1;
            byte_index   <= byte_index + 2'd1;
            if (word_started)
              word_rest <= word_rest >> 8;
            else
              word_rest <= padding ? 24'd0 : fifo_word[31:8];
          end
          if ((header_left == 4'd1 && sender != PACKET_LINE) || line_last)
            sender <= PACKET_NONE;
        end
      end
    end

  // CORE DOMAIN: TOGGLE SYNCHRONIZERS
  lib_synchronizer #(.WIDTH(3)) request_toggle_sync (
    .clock    (core_clock),
    .reset    (core_joint_reset),
    .data_in  ({dump_toggle, bad_opcode_toggle, request_toggle}),
    .data_out ({dump_seen, bad_opcode_seen, request_seen})
  );

  // REGISTER REQUESTS
  // A request whose usb side went away still completes in the registers, and its response is
  // dropped, so busy is cleared only by the core reset and the response.
  reg request_previous;
  reg request_arrived;
  reg request_take;
  reg bad_opcode_previous;
  reg dump_previous;
  reg busy;
  reg dropping;

  wire request_accept = request_arrived && !request_take && !busy && usb_ready_seen;

  always @(posedge core_clock)
    if (request_take) begin
      reg_write      <= command_write;
      reg_address    <= command_address;
      reg_write_data <= command_data;
    end

  always @(posedge core_clock)
    if (reg_response) begin
      response_status <= reg_status;
      response_data   <= reg_read_data;
    end

  always @(posedge core_clock or posedge core_joint_reset)
    if (core_joint_reset) begin
      request_previous    <= 1'b0;
      request_arrived     <= 1'b0;
      bad_opcode_previous <= 1'b0;
      response_toggle     <= 1'b0;
      event_bad_opcode    <= 1'b0;
      dump_previous       <= 1'b0;
      dump_delivered      <= 1'b0;
    end else begin
      request_arrived <= request_seen != request_previous;
      if (request_accept)
        request_previous <= request_seen;
      if (reg_response && busy && !dropping && usb_ready_seen)
        response_toggle <= !response_toggle;
      bad_opcode_previous <= bad_opcode_seen;
      event_bad_opcode    <= bad_opcode_seen != bad_opcode_previous;
      dump_previous       <= dump_seen;
      dump_delivered      <= dump_seen != dump_previous;
    end

  always @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      request_take <= 1'b0;
      reg_request  <= 1'b0;
      busy         <= 1'b0;
      dropping     <= 1'b0;
      stream_ready <= 1'b0;
      stream_free  <= 11'd0;
    end else begin
      request_take <= request_accept;
      reg_request  <= request_take;
      stream_ready <= usb_ready_seen;
      stream_free  <= usb_ready_seen ? fifo_free : 11'd0;
      if (request_take) begin
        busy     <= 1'b1;
        dropping <= 1'b0;
      end else if (reg_response) begin
        busy     <= 1'b0;
        dropping <= 1'b0;
      end else if (busy && !usb_ready_seen)
        dropping <= 1'b1;
    end

endmodule
