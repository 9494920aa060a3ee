// Register map with status, sticky flags, table write ports and the register bus slave.
module registers (
  input  wire         clock,
  input  wire         reset,
  input  wire         configuration_reset,

  // REGISTER BUS
  input  wire         reg_request,
  input  wire         reg_write,
  input  wire [15:0]  reg_address,
  input  wire [31:0]  reg_write_data,
  output reg          reg_response,
  output reg  [7:0]   reg_status,
  output reg  [31:0]  reg_read_data,

  // STATUS AND EVENTS
  input  wire         sequencer_idle,
  input  wire         readout_drained,
  input  wire [3:0]   fe_aligned,
  input  wire [3:0]   fe_clock_present,
  input  wire [3:0]   fe_masked,
  input  wire         pll_lock,              // asynchronous
  input  wire [3:0]   event_clock_lost,
  input  wire [3:0]   event_offset_changed,
  input  wire [3:0]   event_check_error,
  input  wire         event_ref_reset,
  input  wire         event_bad_opcode,
  input  wire [63:0]  fe_offset,
  input  wire         frame_done,
  input  wire [31:0]  trigger_time,          // T of the last trigger, held until the next

  // CONTROL
  output reg          run,
  output reg          single,
  output reg  [3:0]   fe_realign,
  output reg          trigger_enable,
  output wire         reset_request_ref,
  output wire         reset_request_core,
  output wire         reset_request_usb,
  output wire [3:0]   reset_request_capture,

  // FRAME PARAMETERS TO THE SEQUENCER SHADOW
  output reg  [6:0]   register_lines,
  output reg  [9:0]   register_depths,
  output reg  [3:0]   register_angles,
  output reg  [11:0]  register_capture_length,
  output reg  [1:0]   register_decimation,
  output reg  [15:0]  register_start_offset,
  output reg  [14:0]  register_depth_start,
  output reg  [14:0]  register_depth_step,
  output reg  [15:0]  register_line_start,
  output reg  [15:0]  register_line_step,
  output reg  [14:0]  register_column_pitch,
  output reg  [15:0]  register_trigger_lead,
  output reg  [7:0]   register_adc_latency,
  output reg  [3:0]   register_fe_mask,
  output reg  [63:0]  register_angle_weights,
  output reg          register_aperture_enable,
  output reg  [14:0]  register_aperture_slope,
  output reg  [14:0]  register_aperture_min,
  output reg  [11:0]  register_nominal_phase,
  output reg  [3:0]   nominal_phase_write,

  // TABLE WRITE PORTS
  output reg          transmit_write,
  output reg  [11:0]  transmit_address,
  output reg  [15:0]  transmit_data,
  output reg          apodization_write,
  output reg  [10:0]  apodization_address,
  output reg  [7:0]   apodization_data,
  output reg          mixer_cos_write,
  output reg          mixer_sin_write,
  output reg  [8:0]   mixer_address,
  output reg  [17:0]  mixer_data,
  output reg  [125:0] fir_coefficients,

  // HISTORY READBACK
  output reg          readback_request,
  output wire [4:0]   readback_column,
  output wire [10:0]  readback_index,
  input  wire         readback_valid,
  input  wire [11:0]  readback_data
);

  localparam [31:0] IDENTIFICATION = 32'h5243_0001;

  localparam [7:0] STATUS_OK          = 8'd0;
  localparam [7:0] STATUS_BAD_ADDRESS = 8'd1;
  localparam [7:0] STATUS_BUSY        = 8'd2;
  localparam [7:0] STATUS_READ_ONLY   = 8'd3;

  localparam [1:0] STATE_IDLE    = 2'd0;
  localparam [1:0] STATE_DECODE  = 2'd1;
  localparam [1:0] STATE_MIRROR  = 2'd2;
  localparam [1:0] STATE_HISTORY = 2'd3;

  // The readback gives up after this many cycles, so every request is answered within 64.
  localparam [5:0] READBACK_LIMIT = 6'd48;

  // REGISTER VALUES
  reg  [14:0] sticky;
  reg  [31:0] frame_count;
  reg  [15:0] history_select;
  reg  [6:0]  reset_request;                     // {cap3..cap0, usb, core, ref}
  reg  [2:0]  reset_request_hold;

  wire        pll_lock_sync;
  wire        tables_writable = sequencer_idle & readout_drained;

  lib_synchronizer #(.WIDTH(1)) pll_lock_synchronizer (
    .clock    (clock),
    .reset    (reset),
    .data_in  (pll_lock),
    .data_out (pll_lock_sync)
  );

  assign reset_request_ref     = reset_request[0];
  assign reset_request_core    = reset_request[1];
  assign reset_request_usb     = reset_request[2];
  assign reset_request_capture = reset_request[6:3];

  assign readback_column = history_select[4:0];
  assign readback_index  = history_select[15:5];

  // REQUEST CAPTURE
  reg  [1:0]  state;
  reg         request_write;
  reg  [15:0] request_address;
  reg  [31:0] request_data;
  reg  [5:0]  readback_wait;

  // MIRROR READ DATA
  reg  [1:0]  mirror_select;
  reg  [31:0] mirror_value;
  wire [15:0] transmit_mirror_data;
  wire [7:0]  apodization_mirror_data;
  wire [17:0] mixer_mirror_data;

  // ADDRESS DECODE
  reg         decode_valid;
  reg         decode_read_only;
  reg         decode_table;
  reg         decode_mirror;
  reg         decode_history;
  reg  [31:0] decode_value;

  wire [2:0]  field_index = request_address[2:0];
  wire [1:0]  unit_index  = request_address[1:0];

  // FIELD SELECTION
  // Fields are picked by constant loops, so no index multiplier is built.
  reg  [7:0]  selected_weight;
  reg  [2:0]  selected_phase;
  reg  [15:0] selected_offset;
  reg  [17:0] selected_coefficient;
  integer     select_entry;

  always @* begin
    selected_weight      = 8'd0;
    selected_phase       = 3'd0;
    selected_offset      = 16'd0;
    selected_coefficient = 18'd0;
    for (select_entry = 0; select_entry < 8; select_entry = select_entry + 1)
      if (field_index == select_entry[2:0])
        selected_weight = register_angle_weights[select_entry*8 +: 8];
    for (select_entry = 0; select_entry < 4; select_entry = select_entry + 1)
      if (unit_index == select_entry[1:0]) begin
        selected_phase  = register_nominal_phase[select_entry*3 +: 3];
        selected_offset = fe_offset[select_entry*16 +: 16];
      end
    for (select_entry = 0; select_entry < 7; select_entry = select_entry + 1)
      if (field_index == select_entry[2:0])
        selected_coefficient = fir_coefficients[select_entry*18 +: 18];
  end

  always @* begin
    decode_valid     = 1'b1;
    decode_read_only = 1'b0;
    decode_table     = 1'b0;
    decode_mirror    = 1'b0;
    decode_history   = 1'b0;
    decode_value     = 32'd0;

    if (request_address[15:12] == 4'h1 || request_address[15:11] == 5'b00100
        || request_address[15:10] == 6'b001010) begin
      decode_table  = 1'b1;
      decode_mirror = 1'b1;
    end else if (request_address[15:8] != 8'h00) begin
      decode_valid = 1'b0;
    end else begin
      casez (request_address[7:0])
        8'h00: begin
          decode_read_only = 1'b1;
          decode_value     = IDENTIFICATION;
        end
        8'h01: begin
          decode_read_only = 1'b1;
          decode_value     = {15'd0, pll_lock_sync, fe_clock_present, fe_masked, fe_aligned,
                              1'b0, tables_writable, readout_drained, sequencer_idle};
        end
        8'h02: decode_value = {17'd0, sticky};
        8'h03: decode_value = {23'd0, trigger_enable, 7'd0, run};
        8'h04: decode_value = 32'd0;
        8'h05: begin
          decode_read_only = 1'b1;
          decode_value     = frame_count;
        end
        8'h07: begin
          decode_read_only = 1'b1;
          decode_value     = trigger_time;
        end
        8'h10: decode_value = {25'd0, register_lines};
        8'h11: decode_value = {22'd0, register_depths};
        8'h12: decode_value = {28'd0, register_angles};
        8'h13: decode_value = {20'd0, register_capture_length};
        8'h14: decode_value = {30'd0, register_decimation};
        8'h15: decode_value = {16'd0, register_start_offset};
        8'h16: decode_value = {17'd0, register_depth_start};
        8'h17: decode_value = {17'd0, register_depth_step};
        8'h18: decode_value = {16'd0, register_line_start};
        8'h19: decode_value = {16'd0, register_line_step};
        8'h1A: decode_value = {17'd0, register_column_pitch};
        8'h1B: decode_value = {16'd0, register_trigger_lead};
        8'h1C: decode_value = {24'd0, register_adc_latency};
        8'h1D: decode_value = {28'd0, register_fe_mask};
        8'h1E: decode_value = {15'd0, register_aperture_enable, 1'b0, register_aperture_slope};
        8'h1F: decode_value = {17'd0, register_aperture_min};
        8'b0010_0???: decode_value = {24'd0, selected_weight};
        8'b0010_10??: decode_value = {29'd0, selected_phase};
        8'b0010_11??: begin
          decode_read_only = 1'b1;
          decode_value     = {16'd0, selected_offset};
        end
        8'h30: decode_value = {16'd0, history_select};
        8'h31: begin
          decode_read_only = 1'b1;
          decode_history   = 1'b1;
        end
        8'b0100_0???: begin
          if (field_index == 3'd7)
            decode_valid = 1'b0;
          else begin
            decode_table = 1'b1;
            decode_value = {14'd0, selected_coefficient};
          end
        end
        default: decode_valid = 1'b0;
      endcase
    end
  end

  wire decode_refused  = decode_table & ~tables_writable;
  wire write_accepted  = state == STATE_DECODE && request_write && decode_valid
                         && !decode_read_only && !decode_refused;
  wire table_refused   = state == STATE_DECODE && request_write && decode_valid
                         && !decode_read_only && decode_refused;
  wire write_low_page  = write_accepted && request_address[15:8] == 8'h00;

  // LEGAL FIELD VALUES
  // Out-of-range frame parameters are clamped as they are written, so the sequencer
  // never sees a size it cannot loop over. A read returns the clamped value.
  function [6:0] legal_lines(input [31:0] value);
    if (value == 32'd0)
      legal_lines = 7'd1;
    else if (value > 32'd64)
      legal_lines = 7'd64;
    else
      legal_lines = value[6:0];
  endfunction

  function [9:0] legal_depths(input [31:0] value);
    if (value < 32'd16)
      legal_depths = 10'd16;
    else if (value > 32'd512)
      legal_depths = 10'd512;
    else
      legal_depths = {value[9:4], 4'd0};
  endfunction

  function [3:0] legal_angles(input [31:0] value);
    if (value == 32'd0)
      legal_angles = 4'd1;
    else if (value > 32'd8)
      legal_angles = 4'd8;
    else
      legal_angles = value[3:0];
  endfunction

  function [11:0] legal_capture_length(input [31:0] value);
    if (value < 32'd16)
      legal_capture_length = 12'd16;
    else if (value > 32'd2048)
      legal_capture_length = 12'd2048;
    else
      legal_capture_length = {value[11:1], 1'b0};
  endfunction

  function [2:0] legal_phase(input [31:0] value);
    if (value > 32'd5)
      legal_phase = 3'd5;
    else
      legal_phase = value[2:0];
  endfunction

  // REQUEST SEQUENCE
  always @(posedge clock or posedge reset)
    if (reset) begin
      state            <= STATE_IDLE;
      request_write    <= 1'b0;
      request_address  <= 16'd0;
      request_data     <= 32'd0;
      readback_wait    <= 6'd0;
      readback_request <= 1'b0;
      reg_response     <= 1'b0;
      reg_status       <= STATUS_OK;
      reg_read_data    <= 32'd0;
    end else begin
      reg_response     <= 1'b0;
      readback_request <= 1'b0;

      case (state)
        STATE_IDLE:
          if (reg_request) begin
            request_write   <= reg_write;
            request_address <= reg_address;
            request_data    <= reg_write_data;
            state           <= STATE_DECODE;
          end

        STATE_DECODE: begin
          if (!decode_valid) begin
            reg_response  <= 1'b1;
            reg_status    <= STATUS_BAD_ADDRESS;
            reg_read_data <= request_write ? request_data : 32'd0;
            state         <= STATE_IDLE;
          end else if (request_write) begin
            reg_response  <= 1'b1;
            reg_status    <= decode_read_only ? STATUS_READ_ONLY
                           : decode_refused   ? STATUS_BUSY : STATUS_OK;
            reg_read_data <= request_data;
            state         <= STATE_IDLE;
          end else if (decode_mirror) begin
            state <= STATE_MIRROR;
          end else if (decode_history) begin
            if (sequencer_idle) begin
              readback_request <= 1'b1;
              readback_wait    <= 6'd0;
              state            <= STATE_HISTORY;
            end else begin
              reg_response  <= 1'b1;
              reg_status    <= STATUS_BUSY;
              reg_read_data <= 32'd0;
              state         <= STATE_IDLE;
            end
          end else begin
            reg_response  <= 1'b1;
            reg_status    <= STATUS_OK;
            reg_read_data <= decode_value;
            state         <= STATE_IDLE;
          end
        end

        STATE_MIRROR: begin
          reg_response  <= 1'b1;
          reg_status    <= STATUS_OK;
          reg_read_data <= mirror_value;
          state         <= STATE_IDLE;
        end

        default: begin
          readback_wait <= readback_wait + 6'd1;
          if (readback_valid) begin
            reg_response  <= 1'b1;
            reg_status    <= STATUS_OK;
            reg_read_data <= {{20{readback_data[11]}}, readback_data};
            state         <= STATE_IDLE;
          end else if (readback_wait == READBACK_LIMIT) begin
            reg_response  <= 1'b1;
            reg_status    <= STATUS_BUSY;
            reg_read_data <= 32'd0;
            state         <= STATE_IDLE;
          end
        end
      endcase
    end

  // CONTROL AND FRAME PARAMETERS
  integer weight_entry;

  always @(posedge clock or posedge reset)
    if (reset) begin
      run                     <= 1'b0;
      single                  <= 1'b0;
      fe_realign              <= 4'd0;
      nominal_phase_write     <= 4'd0;
      trigger_enable          <= 1'b0;
      reset_request           <= 7'd0;
      reset_request_hold      <= 3'd0;
      register_lines          <= 7'd64;
      register_depths         <= 10'd512;
      register_angles         <= 4'd8;
      register_capture_length <= 12'd2048;
      register_decimation     <= 2'd0;
      register_start_offset   <= 16'd0;
      register_depth_start    <= 15'd0;
      register_depth_step     <= 15'd32;
      register_line_start     <= -16'sd1544;
      register_line_step      <= 16'd49;
      register_column_pitch   <= 15'd98;
      register_trigger_lead   <= 16'd64;
      register_adc_latency    <= 8'd8;
      register_fe_mask        <= 4'd0;
      register_angle_weights  <= {8{8'd255}};
      register_aperture_enable <= 1'b0;
      register_aperture_slope  <= 15'd10923;
      register_aperture_min    <= 15'd98;
      history_select          <= 16'd0;
    end else begin
      single              <= 1'b0;
      fe_realign          <= 4'd0;
      nominal_phase_write <= 4'd0;

      // The request is held for eight cycles to be seen by the slower osc clock.
      if (reset_request_hold != 3'd0)
        reset_request_hold <= reset_request_hold - 3'd1;
      else
        reset_request <= 7'd0;

      if (write_low_page)
        casez (request_address[7:0])
          8'h03: begin
            run            <= request_data[0];
            single         <= request_data[1];
            fe_realign     <= request_data[7:4];
            trigger_enable <= request_data[8];
          end
          8'h04:
            if (request_data[7:4] != 4'd0 || request_data[2:0] != 3'd0) begin
              reset_request      <= reset_request | {request_data[7:4], request_data[2:0]};
              reset_request_hold <= 3'd7;
            end
          8'h10: register_lines          <= legal_lines(request_data);
          8'h11: register_depths         <= legal_depths(request_data);
          8'h12: register_angles         <= legal_angles(request_data);
          8'h13: register_capture_length <= legal_capture_length(request_data);
          8'h14: register_decimation     <= request_data[1:0];
          8'h15: register_start_offset   <= request_data[15:0];
          8'h16: register_depth_start    <= request_data[14:0];
          8'h17: register_depth_step     <= request_data[14:0];
          8'h18: register_line_start     <= request_data[15:0];
          8'h19: register_line_step      <= request_data[15:0];
          8'h1A: register_column_pitch   <= {request_data[14:1], 1'b0};
          8'h1B: register_trigger_lead   <= request_data[15:0];
          8'h1C: register_adc_latency    <= request_data[7:0];
          8'h1D: register_fe_mask        <= request_data[3:0];
          8'h1E: begin
            register_aperture_enable <= request_data[16];
            register_aperture_slope  <= request_data[14:0];
          end
          8'h1F: register_aperture_min   <= request_data[14:0];
          8'b0010_0???:
            for (weight_entry = 0; weight_entry < 8; weight_entry = weight_entry + 1)
              if (field_index == weight_entry[2:0])
                register_angle_weights[weight_entry*8 +: 8] <= request_data[7:0];
          8'b0010_10??: nominal_phase_write[unit_index] <= 1'b1;
          8'h30: history_select          <= request_data[15:0];
          default: ;
        endcase
    end

  // NOMINAL PHASES
  // These survive a core reset and the board pin, and return to their defaults only
  // from the configuration reset.
  integer phase_entry;

  always @(posedge clock or posedge configuration_reset)
    if (configuration_reset)
      register_nominal_phase <= {4{3'd3}};
    else if (write_low_page && request_address[7:2] == 6'b0010_10)
      for (phase_entry = 0; phase_entry < 4; phase_entry = phase_entry + 1)
        if (unit_index == phase_entry[1:0])
          register_nominal_phase[phase_entry*3 +: 3] <= legal_phase(request_data);

  // STICKY FLAGS AND FRAME COUNT
  // An event in the cycle of a clearing write stays set.
  wire [14:0] sticky_events = {event_bad_opcode, table_refused, event_ref_reset,
                               event_check_error, event_offset_changed, event_clock_lost};
  wire [14:0] sticky_clear  = (write_low_page && request_address[7:0] == 8'h02)
                              ? request_data[14:0] : 15'd0;

  always @(posedge clock or posedge reset)
    if (reset) begin
      sticky      <= 15'd0;
      frame_count <= 32'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_events;
      if (frame_done)
        frame_count <= frame_count + 32'd1;
    end

  // TABLE WRITES
  integer tap_entry;

  always @(posedge clock or posedge reset)
    if (reset) begin
      transmit_write      <= 1'b0;
      transmit_address    <= 12'd0;
      transmit_data       <= 16'd0;
      apodization_write   <= 1'b0;
      apodization_address <= 11'd0;
      apodization_data    <= 8'd0;
      mixer_cos_write     <= 1'b0;
      mixer_sin_write     <= 1'b0;
      mixer_address       <= 9'd0;
      mixer_data          <= 18'd0;
      fir_coefficients    <= 126'd0;
    end else begin
      transmit_write    <= 1'b0;
      apodization_write <= 1'b0;
      mixer_cos_write   <= 1'b0;
      mixer_sin_write   <= 1'b0;

      if (write_accepted && decode_table) begin
        if (request_address[15:12] == 4'h1) begin
          transmit_write   <= 1'b1;
          transmit_address <= request_address[11:0];
          transmit_data    <= request_data[15:0];
        end else if (request_address[15:11] == 5'b00100) begin
          apodization_write   <= 1'b1;
          apodization_address <= request_address[10:0];
          apodization_data    <= request_data[7:0];
        end else if (request_address[15:10] == 6'b001010) begin
          mixer_cos_write <= ~request_address[9];
          mixer_sin_write <= request_address[9];
          mixer_address   <= request_address[8:0];
          mixer_data      <= request_data[17:0];
        end else begin
          for (tap_entry = 0; tap_entry < 7; tap_entry = tap_entry + 1)
            if (field_index == tap_entry[2:0])
              fir_coefficients[tap_entry*18 +: 18] <= request_data[17:0];
        end
      end
    end

  // TABLE MIRRORS
  // The table RAMs of the pipeline and the backend have no read path to this unit, so
  // reads are served from copies written by the same accepted writes.
  wire        read_transmit    = state == STATE_DECODE && !request_write && request_address[15:12] == 4'h1;
  wire        read_apodization = state == STATE_DECODE && !request_write && request_address[15:11] == 5'b00100;
  wire        read_mixer       = state == STATE_DECODE && !request_write && request_address[15:10] == 6'b001010;

  always @(posedge clock or posedge reset)
    if (reset)
      mirror_select <= 2'd0;
    else if (state == STATE_DECODE)
      mirror_select <= request_address[13] ? (request_address[11] ? 2'd2 : 2'd1) : 2'd0;

  always @* begin
    case (mirror_select)
      2'd0:    mirror_value = {16'd0, transmit_mirror_data};
      2'd1:    mirror_value = {24'd0, apodization_mirror_data};
      default: mirror_value = {14'd0, mixer_mirror_data};
    endcase
  end

  mem_simple_dual_port #(.DEPTH(4096), .WIDTH(16)) transmit_mirror (
    .clock         (clock),
    .write_enable  (transmit_write),
    .write_address (transmit_address),
    .write_data    (transmit_data),
    .read_enable   (read_transmit),
    .read_address  (request_address[11:0]),
    .read_data     (transmit_mirror_data)
  );

  mem_simple_dual_port #(.DEPTH(2048), .WIDTH(8)) apodization_mirror (
    .clock         (clock),
    .write_enable  (apodization_write),
    .write_address (apodization_address),
    .write_data    (apodization_data),
    .read_enable   (read_apodization),
    .read_address  (request_address[10:0]),
    .read_data     (apodization_mirror_data)
  );

  mem_simple_dual_port #(.DEPTH(1024), .WIDTH(18)) mixer_mirror (
    .clock         (clock),
    .write_enable  (mixer_cos_write | mixer_sin_write),
    .write_address ({mixer_sin_write, mixer_address}),
    .write_data    (mixer_data),
    .read_enable   (read_mixer),
    .read_address  (request_address[9:0]),
    .read_data     (mixer_mirror_data)
  );

endmodule
