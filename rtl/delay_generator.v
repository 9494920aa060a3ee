// Receive and transmit delay of every column, turned into history read addresses.
module delay_generator #(
  parameter SQUARE_ROOT_STEPS_PER_STAGE = 3,
  parameter TRACE_TAPS = 1
) (
  input  wire            clock,
  input  wire            reset,

  input  wire            issue_valid,
  input  wire [5:0]      issue_line,
  input  wire [8:0]      issue_depth,
  input  wire [2:0]      issue_angle,
  input  wire            issue_first,
  input  wire            issue_last,
  input  wire            pass_start,

  input  wire [14:0]     depth_start,
  input  wire [14:0]     depth_step,
  input  wire [15:0]     line_start,
  input  wire [15:0]     line_step,
  input  wire [14:0]     column_pitch,
  input  wire [11:0]     capture_length,
  input  wire [31:0]     channel_enable,
  input  wire            aperture_enable,
  input  wire [14:0]     aperture_slope,     // u0.15
  input  wire [14:0]     aperture_min,

  input  wire            transmit_write,
  input  wire [11:0]     transmit_address,
  input  wire [15:0]     transmit_data,

  input  wire            readback_request,
  input  wire [4:0]      readback_column,
  input  wire [10:0]     readback_index,

  output reg  [32*10-1:0] history_address_even,
  output reg  [32*10-1:0] history_address_odd,

  output reg  [32*4-1:0] column_fraction,
  output reg  [31:0]     column_odd,         // sample n is odd
  output reg  [31:0]     column_valid,
  output reg  [31:0]     column_edge,        // half weight

  output reg             pixel_valid,
  output reg  [19:0]     pixel_side,         // line, depth, angle, first, last
  output reg             pixel_begin,        // first depth of a line
  output reg             readback_slot,
  output reg  [4:0]      readback_slot_column,

  // TRACE TAPS
  // The sums and TX[15] lead the other fields by one cycle.
  output wire            trace_valid,
  output wire [5:0]      trace_line,
  output wire [8:0]      trace_depth,
  output wire [32*16-1:0] trace_sum,
  output wire            trace_transmit_high,
  output wire [32*10-1:0] trace_address_even,
  output wire [32*10-1:0] trace_address_odd,
  output wire [31:0]     trace_inside
);

  localparam ROOT_LATENCY = (15 + SQUARE_ROOT_STEPS_PER_STAGE - 1) / SQUARE_ROOT_STEPS_PER_STAGE;

  // ISSUE REGISTER
  reg        issue_q_valid;
  reg [19:0] issue_q_side;
  reg        issue_q_begin;
  reg        issue_q_transfer;             // valid and first depth, for the wide fanout

  // The pixel fields are reset all along the pipeline so that the sum
  // outputs are never unknown after a reset.
  always @(posedge clock or posedge reset)
    if (reset) begin
      issue_q_valid    <= 1'b0;
      issue_q_side     <= 20'd0;
      issue_q_begin    <= 1'b0;
      issue_q_transfer <= 1'b0;
    end else begin
      issue_q_valid    <= issue_valid;
      issue_q_side     <= {issue_line, issue_depth, issue_angle, issue_first, issue_last};
      issue_q_begin    <= issue_depth == 9'd0;
      issue_q_transfer <= issue_valid && issue_depth == 9'd0;
    end

  // TRANSMIT TABLE
  wire [15:0] transmit_delay;

  mem_simple_dual_port #(
    .DEPTH(4096),
    .WIDTH(16)
  ) transmit_table (
    .clock         (clock),
    .write_enable  (transmit_write),
    .write_address (transmit_address),
    .write_data    (transmit_data),
    .read_enable   (issue_q_valid),
    .read_address  ({issue_q_side[4:2], issue_q_side[13:5]}),
    .read_data     (transmit_delay)
  );

  // PASS PARAMETERS
  // The frame parameters are copied at the pass start so that every path
  // from the sequencer ends in a flop.
  reg [14:0] pass_depth_start;
  reg [14:0] pass_depth_step;
  reg [15:0] pass_line_start;
  reg [15:0] pass_line_step;
  reg [14:0] pass_column_pitch;
  reg [11:0] pass_last_sample;             // CAPTURE_LENGTH - 1
  reg        pass_aperture_enable;
  reg [14:0] pass_aperture_slope;
  reg [14:0] pass_aperture_min;
  reg [23:0] left_offset;                  // dx of column 0, line 0
  reg [23:0] right_offset;                 // dx of column 16, line 0

  wire [23:0] half_pitch = {10'd0, pass_column_pitch[14:1]};
  wire [23:0] line_start_wide = {{8{pass_line_start[15]}}, pass_line_start};

  always @(posedge clock) begin
    if (pass_start) begin
      pass_depth_start  <= depth_start;
      pass_depth_step   <= depth_step;
      pass_line_start   <= line_start;
      pass_line_step    <= line_step;
      pass_column_pitch <= column_pitch;
      pass_last_sample  <= capture_length - 12'd1;
      pass_aperture_enable <= aperture_enable;
      pass_aperture_slope  <= aperture_slope;
      pass_aperture_min    <= aperture_min;
    end
    left_offset  <= line_start_wide + {half_pitch[18:0], 5'd0} - half_pitch;
    right_offset <= line_start_wide - half_pitch;
  end

  // INITIAL PRODUCTS
  // After the pass start, 30 serial steps form every product that the
  // recurrences start from. The step count below also runs the first sweep.
  reg       init_active;
  reg [5:0] init_count;

  always @(posedge clock or posedge reset)
    if (reset) begin
      init_active <= 1'b0;
      init_count  <= 6'd0;
    end else if (pass_start) begin
      init_active <= 1'b1;
      init_count  <= 6'd1;
    end else if (init_active) begin
      init_active <= init_count != 6'd35;
      init_count  <= init_count + 6'd1;
    end

  wire       multiply_clear      = init_active && init_count == 6'd2;
  wire       multiply_accumulate = init_active && init_count >= 6'd3 && init_count <= 6'd32;
  wire [4:0] multiplier_index    = init_count[4:0] - 5'd2;
  wire       init_load_line      = init_active && init_count == 6'd33;
  wire       init_load_sweep     = init_active && init_count == 6'd34;
  wire       init_sweep_start    = init_active && init_count == 6'd35;

  wire [31:0] left_offset_bits  = {{8{left_offset[23]}}, left_offset};
  wire [31:0] right_offset_bits = {{8{right_offset[23]}}, right_offset};
  wire [31:0] pitch_bits        = {17'd0, pass_column_pitch};
  wire [31:0] line_step_bits    = {{16{pass_line_step[15]}}, pass_line_step};
  wire [31:0] depth_start_bits  = {17'd0, pass_depth_start};
  wire [31:0] depth_step_bits   = {17'd0, pass_depth_step};

  wire [23:0] pitch_wide     = {9'd0, pass_column_pitch};
  wire [23:0] line_step_wide = {{8{pass_line_step[15]}}, pass_line_step};
  wire [17:0] line_step_twice   = {pass_line_step[15], pass_line_step, 1'b0};
  wire [17:0] pitch_twice       = {2'b00, pass_column_pitch, 1'b0};
  wire [17:0] depth_step_twice  = {2'b00, pass_depth_step, 1'b0};
  wire [17:0] depth_step_sum    = {3'b000, pass_depth_step} + {2'b00, pass_depth_start, 1'b0};

  wire [29:0] left_square, right_square;
  wire [29:0] left_column_increment, right_column_increment;
  wire [29:0] left_line_increment, right_line_increment;
  wire [29:0] line_increment_step, column_increment_drift, column_increment_step;
  wire [29:0] depth_square_start, depth_increment_start, depth_increment_step;
  wire [29:0] aperture_product_start, aperture_product_step;

  pixel_serial_multiplier #(.WIDTH(24)) left_square_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(left_offset_bits[multiplier_index]), .multiplicand(left_offset),
    .product(left_square));

  pixel_serial_multiplier #(.WIDTH(24)) right_square_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(right_offset_bits[multiplier_index]), .multiplicand(right_offset),
    .product(right_square));

  // q = P (P - 2 dx) steps the square along the columns
  pixel_serial_multiplier #(.WIDTH(24)) left_column_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(pitch_bits[multiplier_index]),
    .multiplicand(pitch_wide - {left_offset[22:0], 1'b0}),
    .product(left_column_increment));

  pixel_serial_multiplier #(.WIDTH(24)) right_column_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(pitch_bits[multiplier_index]),
    .multiplicand(pitch_wide - {right_offset[22:0], 1'b0}),
    .product(right_column_increment));

  // G = LINE_STEP (LINE_STEP + 2 dx) steps it along the lines
  pixel_serial_multiplier #(.WIDTH(24)) left_line_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(line_step_bits[multiplier_index]),
    .multiplicand(line_step_wide + {left_offset[22:0], 1'b0}),
    .product(left_line_increment));

  pixel_serial_multiplier #(.WIDTH(24)) right_line_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(line_step_bits[multiplier_index]),
    .multiplicand(line_step_wide + {right_offset[22:0], 1'b0}),
    .product(right_line_increment));

  pixel_serial_multiplier #(.WIDTH(18)) line_step_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(line_step_bits[multiplier_index]), .multiplicand(line_step_twice),
    .product(line_increment_step));

  pixel_serial_multiplier #(.WIDTH(18)) drift_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(pitch_bits[multiplier_index]), .multiplicand(line_step_twice),
    .product(column_increment_drift));

  pixel_serial_multiplier #(.WIDTH(18)) pitch_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(pitch_bits[multiplier_index]), .multiplicand(pitch_twice),
    .product(column_increment_step));

  pixel_serial_multiplier #(.WIDTH(18)) depth_square_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(depth_start_bits[multiplier_index]),
    .multiplicand({3'b000, pass_depth_start}),
    .product(depth_square_start));

  pixel_serial_multiplier #(.WIDTH(18)) depth_increment_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(depth_step_bits[multiplier_index]), .multiplicand(depth_step_sum),
    .product(depth_increment_start));

  pixel_serial_multiplier #(.WIDTH(18)) depth_step_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(depth_step_bits[multiplier_index]), .multiplicand(depth_step_twice),
    .product(depth_increment_step));

  // P = z APERTURE_SLOPE is below 2^30 while z is below 2^15
  pixel_serial_multiplier #(.WIDTH(18)) aperture_start_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(depth_start_bits[multiplier_index]), .multiplicand({3'b000, pass_aperture_slope}),
    .product(aperture_product_start));

  pixel_serial_multiplier #(.WIDTH(18)) aperture_step_product (
    .clock(clock), .clear(multiply_clear), .accumulate(multiply_accumulate),
    .multiplier_bit(depth_step_bits[multiplier_index]), .multiplicand({3'b000, pass_aperture_slope}),
    .product(aperture_product_step));

  // COLUMN SWEEP CONTROL
  // A sweep writes the next line into the shadows in 16 steps. It starts when
  // the first pixel of a line takes the current squares, and lines are at
  // least 16 depths long, so a sweep always ends before the next one starts.
  reg       sweep_running;
  reg [3:0] sweep_count;

  wire transfer    = issue_q_transfer;
  wire sweep_start = transfer || init_sweep_start;
  wire sweep_step  = sweep_start || sweep_running;
  wire [3:0] sweep_index = sweep_start ? 4'd0 : sweep_count;
  wire sweep_advance = sweep_step && sweep_index == 4'd0;
  wire sweep_last    = sweep_step && sweep_index == 4'd15;

  always @(posedge clock or posedge reset)
    if (reset) begin
      sweep_running <= 1'b0;
      sweep_count   <= 4'd0;
    end else begin
      sweep_running <= sweep_step && !sweep_last;
      sweep_count   <= sweep_index + 4'd1;
    end

  wire [32*30-1:0] current_square;
  wire [31:0]      current_inside;
  wire [32*15-1:0] current_complement;     // ~abs(dx)
  wire [31:0]      current_side;
  wire [14:0]      left_virtual_complement, right_virtual_complement;
  wire             left_virtual_inside, right_virtual_inside;

  pixel_lateral_engine #(.VIRTUAL_BEFORE(1)) left_engine (
    .clock                    (clock),
    .load_line                (init_load_line),
    .advance_line             (sweep_advance),
    .load_sweep               (init_load_sweep || sweep_last),
    .step                     (sweep_step),
    .virtual_step             (sweep_advance),
    .transfer                 (transfer),
    .initial_offset           (left_offset),
    .initial_square           (left_square),
    .initial_column_increment (left_column_increment),
    .initial_line_increment   (left_line_increment),
    .line_step                (line_step_wide),
    .column_pitch             (pitch_wide),
    .line_increment_step      (line_increment_step),
    .column_increment_drift   (column_increment_drift),
    .column_increment_step    (column_increment_step),
    .current_square           (current_square[16*30-1:0]),
    .current_inside           (current_inside[15:0]),
    .current_complement       (current_complement[16*15-1:0]),
    .current_side             (current_side[15:0]),
    .current_virtual_complement (left_virtual_complement),
    .current_virtual_inside   (left_virtual_inside)
  );

  pixel_lateral_engine #(.VIRTUAL_BEFORE(0)) right_engine (
    .clock                    (clock),
    .load_line                (init_load_line),
    .advance_line             (sweep_advance),
    .load_sweep               (init_load_sweep || sweep_last),
    .step                     (sweep_step),
    .virtual_step             (sweep_last),
    .transfer                 (transfer),
    .initial_offset           (right_offset),
    .initial_square           (right_square),
    .initial_column_increment (right_column_increment),
    .initial_line_increment   (right_line_increment),
    .line_step                (line_step_wide),
    .column_pitch             (pitch_wide),
    .line_increment_step      (line_increment_step),
    .column_increment_drift   (column_increment_drift),
    .column_increment_step    (column_increment_step),
    .current_square           (current_square[32*30-1:16*30]),
    .current_inside           (current_inside[31:16]),
    .current_complement       (current_complement[32*15-1:16*15]),
    .current_side             (current_side[31:16]),
    .current_virtual_complement (right_virtual_complement),
    .current_virtual_inside   (right_virtual_inside)
  );

  // DEPTH RECURRENCE
  reg        square_valid;
  reg [19:0] square_side;
  reg        square_begin;
  reg [29:0] depth_square;                 // z^2 modulo 2^30
  reg [29:0] depth_increment;
  reg [14:0] depth_value;                  // z modulo 2^15
  reg        depth_outside;                // z has reached 2^15
  reg [14:0] aperture_start;               // a at DEPTH_START, for the pass
  reg [14:0] aperture;                     // a
  reg [29:0] aperture_product;             // P of the next pixel, modulo 2^30
  reg        aperture_saturated;           // P of the next pixel has reached 2^30

  wire [15:0] depth_next = {1'b0, depth_value} + {1'b0, pass_depth_step};

  function [14:0] aperture_width(input [14:0] scaled, input [14:0] minimum);
    aperture_width = scaled > minimum ? scaled : minimum;
  endfunction

  // P runs one pixel ahead of a, so that a leaves a flop beside depth_square.
  // Once P reaches 2^30, a is held at 2^15 - 1, which every abs(dx) below
  // 2^15 meets as the true a would, so the rule stays exact beyond z = 2^15.
  wire [29:0] aperture_base = issue_q_begin ? aperture_product_start : aperture_product;
  wire [30:0] aperture_next = {1'b0, aperture_base} + {1'b0, aperture_product_step};

  always @(posedge clock or posedge reset)
    if (reset) begin
      square_valid <= 1'b0;
      square_side  <= 20'd0;
      square_begin <= 1'b0;
    end else begin
      square_valid <= issue_q_valid;
      square_side  <= issue_q_side;
      square_begin <= issue_q_begin;
    end

  always @(posedge clock) begin
    aperture_start <= aperture_width(aperture_product_start[29:15], pass_aperture_min);

    if (issue_q_valid) begin
      if (issue_q_begin) begin
        depth_square    <= depth_square_start;
        depth_increment <= depth_increment_start;
        depth_value     <= pass_depth_start;
        depth_outside   <= 1'b0;
        aperture        <= aperture_start;
      end else begin
        depth_square    <= depth_square + depth_increment;
        depth_increment <= depth_increment + depth_increment_step;
        depth_value     <= depth_next[14:0];
        depth_outside   <= depth_outside | depth_next[15];
        aperture        <= aperture_saturated ? 15'h7FFF
                                              : aperture_width(aperture_product[29:15], pass_aperture_min);
      end
      aperture_product   <= aperture_next[29:0];
      aperture_saturated <= (aperture_saturated && !issue_q_begin) || aperture_next[30];
    end
  end

  // READBACK
  // A readback enters as a pixel with a zero root and a transmit delay of
  // 16 times the sample index, so column n reads sample n as its s0. It waits
  // for a cycle in which no pixel enters the radicand stage.
  reg        readback_pending;
  reg [4:0]  readback_column_q;
  reg [10:0] readback_index_q;

  wire readback_inject = readback_pending && !square_valid;

  always @(posedge clock or posedge reset)
    if (reset)
      readback_pending <= 1'b0;
    else if (readback_request)
      readback_pending <= 1'b1;
    else if (readback_inject)
      readback_pending <= 1'b0;

  always @(posedge clock)
    if (readback_request) begin
      readback_column_q <= readback_column;
      readback_index_q  <= readback_index;
    end

  // RADICAND
  reg        radicand_valid;
  reg [19:0] radicand_side;
  reg        radicand_begin;
  reg        radicand_inside;              // z below 2^15
  reg [15:0] radicand_transmit;
  reg        radicand_readback;
  reg [4:0]  radicand_readback_column;
  reg [32*30-1:0] radicand;
  reg [32*2-1:0] radicand_tag;             // edge, valid

  always @(posedge clock or posedge reset)
    if (reset) begin
      radicand_valid    <= 1'b0;
      radicand_readback <= 1'b0;
      radicand_side     <= 20'd0;
      radicand_begin    <= 1'b0;
    end else begin
      radicand_valid    <= square_valid;
      radicand_readback <= readback_inject;
      radicand_side     <= square_side;
      radicand_begin    <= square_begin;
    end

  always @(posedge clock) begin
    radicand_inside          <= !depth_outside;
    radicand_transmit        <= readback_inject ? {1'b0, readback_index_q, 4'd0} : transmit_delay;
    radicand_readback_column <= readback_column_q;
  end

  // APERTURE
  // Slots 0 and 33 are the virtual columns one pitch beyond each end of the
  // array, and slot j + 1 is column j. These are the only compares against a:
  // a + ~abs(dx) + 1 carries into bit 15 exactly when abs(dx) <= a.
  wire [34*15-1:0] slot_complement = {right_virtual_complement, current_complement, left_virtual_complement};
  wire [33:0]      slot_lateral    = {right_virtual_inside, current_inside, left_virtual_inside};
  wire [33:0]      slot_inside;

  genvar s;
  generate
    for (s = 0; s < 34; s = s + 1) begin : slot
      // Only the carry of the sum is used.
      /* verilator lint_off UNUSEDSIGNAL */
      wire [15:0] reach = {1'b0, aperture} + {1'b0, slot_complement[s*15 +: 15]} + 16'd1;
      /* verilator lint_on UNUSEDSIGNAL */

      assign slot_inside[s] = slot_lateral[s] && reach[15];
    end
  endgenerate

  // SQUARE ROOTS
  wire [32*15-1:0] root;
  wire [32*2-1:0]  root_tag;
  reg  [32*16-1:0] delay;                  // D = TX + R below 2^15, and its carry
  wire [15:0]      root_transmit;

  genvar c;
  generate
    for (c = 0; c < 32; c = c + 1) begin : column
      wire [30:0] total = {1'b0, depth_square} + {1'b0, current_square[c*30 +: 30]};

      // The outer neighbour is one pitch further from the line.
      wire column_inside = slot_inside[c+1];
      wire outer_inside  = current_side[c] ? slot_inside[c+2] : slot_inside[c];

      always @(posedge clock) begin
        radicand[c*30 +: 30]  <= total[29:0];
        radicand_tag[c*2]     <= current_inside[c] & channel_enable[c] & !total[30]
                                 & (column_inside | !pass_aperture_enable);
        radicand_tag[c*2 + 1] <= pass_aperture_enable & column_inside & !outer_inside;
      end

      square_root #(
        .ROOT_WIDTH      (15),
        .STEPS_PER_STAGE (SQUARE_ROOT_STEPS_PER_STAGE),
        .TAG_WIDTH       (2)
      ) root_unit (
        .clock    (clock),
        .radicand (radicand[c*30 +: 30]),
        .tag_in   (radicand_tag[c*2 +: 2]),
        .clear    (radicand_readback),
        .root     (root[c*15 +: 15]),
        .tag_out  (root_tag[c*2 +: 2])
      );

      // A delay of 2^15 or more is beyond any capture, so only its carry is kept.
      always @(posedge clock)
        delay[c*16 +: 16] <= {1'b0, root_transmit[14:0]} + {1'b0, root[c*15 +: 15]};
    end
  endgenerate

  // Pixel fields beside the roots
  localparam COMMON_WIDTH = 20 + 1 + 1 + 16 + 5;

  reg [ROOT_LATENCY-1:0] common_valid;
  reg [ROOT_LATENCY-1:0] common_readback;
  reg [ROOT_LATENCY*COMMON_WIDTH-1:0] common;

  always @(posedge clock or posedge reset)
    if (reset) begin
      common_valid    <= {ROOT_LATENCY{1'b0}};
      common_readback <= {ROOT_LATENCY{1'b0}};
      common          <= {(ROOT_LATENCY*COMMON_WIDTH){1'b0}};
    end else begin
      common_valid    <= {common_valid[ROOT_LATENCY-2:0], radicand_valid};
      common_readback <= {common_readback[ROOT_LATENCY-2:0], radicand_readback};
      common          <= {common[(ROOT_LATENCY-1)*COMMON_WIDTH-1:0],
                          radicand_side, radicand_begin, radicand_inside, radicand_transmit,
                          radicand_readback_column};
    end

  wire [COMMON_WIDTH-1:0] root_common = common[(ROOT_LATENCY-1)*COMMON_WIDTH +: COMMON_WIDTH];

  assign root_transmit = root_common[20:5];

  // TOTAL DELAY
  reg        delay_valid;
  reg        delay_readback;
  reg [19:0] delay_side;
  reg        delay_begin;
  reg        delay_inside;
  reg [4:0]  delay_readback_column;
  reg [32*2-1:0] delay_tag;

  always @(posedge clock or posedge reset)
    if (reset) begin
      delay_valid    <= 1'b0;
      delay_readback <= 1'b0;
      delay_side     <= 20'd0;
      delay_begin    <= 1'b0;
    end else begin
      delay_valid    <= common_valid[ROOT_LATENCY-1];
      delay_readback <= common_readback[ROOT_LATENCY-1];
      delay_side     <= root_common[COMMON_WIDTH-1 -: 20];
      delay_begin    <= root_common[22];
    end

  always @(posedge clock) begin
    delay_inside          <= root_common[21] && !root_transmit[15];
    delay_readback_column <= root_common[4:0];
    delay_tag             <= root_tag;
  end

  // HISTORY ADDRESSES
  // Sample n is in bank n mod 2 at n >> 1, and sample n + 1 in the other
  // bank, so the even bank reads (n + 1) >> 1 and the odd bank n >> 1. A
  // readback marks every column valid so that its samples are not cleared,
  // and no column an edge.
  always @(posedge clock or posedge reset)
    if (reset) begin
      pixel_valid   <= 1'b0;
      readback_slot <= 1'b0;
      pixel_side    <= 20'd0;
      pixel_begin   <= 1'b0;
    end else begin
      pixel_valid   <= delay_valid;
      readback_slot <= delay_readback;
      pixel_side    <= delay_side;
      pixel_begin   <= delay_begin;
    end

  always @(posedge clock)
    readback_slot_column <= delay_readback_column;

  generate
    for (c = 0; c < 32; c = c + 1) begin : address
      wire [15:0] total = delay[c*16 +: 16];

      always @(posedge clock) begin
        history_address_odd[c*10 +: 10]  <= total[14:5];
        history_address_even[c*10 +: 10] <= total[14:5] + {9'd0, total[4]};
        column_fraction[c*4 +: 4]        <= total[3:0];
        column_odd[c]                    <= total[4];
        column_valid[c]                  <= delay_readback ||
                                            (delay_tag[c*2] && delay_inside && !total[15] &&
                                             {1'b0, total[14:4]} < pass_last_sample);
        column_edge[c]                   <= !delay_readback && delay_tag[c*2 + 1];
      end
    end
  endgenerate

  // TRACE TAPS
  // The addresses are taken as presented to the RAMs, and the delays beside them a cycle
  // earlier, when they leave the adders. TX[15] is kept apart from the 15-bit sum.
  generate
    if (TRACE_TAPS) begin : trace
      reg              transmit_high;
      reg              tap_transmit_high;
      reg  [32*16-1:0] tap_sum;
      reg              tap_valid;
      reg  [5:0]       tap_line;
      reg  [8:0]       tap_depth;
      reg  [32*10-1:0] tap_address_even;
      reg  [32*10-1:0] tap_address_odd;
      reg  [31:0]      tap_inside;

      always @(posedge clock or posedge reset)
        if (reset)
          tap_valid <= 1'b0;
        else
          tap_valid <= pixel_valid;

      always @(posedge clock) begin
        transmit_high     <= root_transmit[15];
        tap_transmit_high <= transmit_high;
        tap_sum           <= delay;
        tap_line          <= pixel_side[19:14];
        tap_depth         <= pixel_side[13:5];
        tap_address_even  <= history_address_even;
        tap_address_odd   <= history_address_odd;
        tap_inside        <= column_valid;
      end

      assign trace_valid         = tap_valid;
      assign trace_line          = tap_line;
      assign trace_depth         = tap_depth;
      assign trace_sum           = tap_sum;
      assign trace_transmit_high = tap_transmit_high;
      assign trace_address_even  = tap_address_even;
      assign trace_address_odd   = tap_address_odd;
      assign trace_inside        = tap_inside;
    end else begin : no_trace
      assign trace_valid         = 1'b0;
      assign trace_line          = 6'd0;
      assign trace_depth         = 9'd0;
      assign trace_sum           = {32*16{1'b0}};
      assign trace_transmit_high = 1'b0;
      assign trace_address_even  = {32*10{1'b0}};
      assign trace_address_odd   = {32*10{1'b0}};
      assign trace_inside        = 32'd0;
    end
  endgenerate

`ifndef SYNTHESIS
  // ISSUE ORDER CHECK
  // The depth recurrence and the column sweep step once per pixel, so they
  // rely on lines 0, 1, 2 and on depths 0, 1, 2 within a line after every
  // pass start, with at least 16 depths a line for the sweep. Any other order
  // gives wrong delays with no other sign, so each break is counted and shown.
  // The check is kept out of the line coverage of the design.
  /*verilator coverage_off*/
  integer   order_errors;
  reg       order_open;                    // a pixel of this pass was issued
  reg [5:0] order_line;
  reg [8:0] order_depth;

  always @(posedge clock or posedge reset)
    if (reset) begin
      order_errors <= 0;
      order_open   <= 1'b0;
      order_line   <= 6'd0;
      order_depth  <= 9'd0;
    end else if (pass_start) begin
      if (order_open && order_depth < 9'd15) begin
        order_errors <= order_errors + 1;
        if (order_errors < 10)
          $display("ERROR: %m: line %0d of the pass ended after %0d depths, at least 16 are needed",
                   order_line, order_depth + 9'd1);
      end
      order_open <= 1'b0;
    end else if (issue_valid) begin
      if (!order_open && (issue_line != 6'd0 || issue_depth != 9'd0)) begin
        order_errors <= order_errors + 1;
        if (order_errors < 10)
          $display("ERROR: %m: pass begins at line %0d depth %0d, not at line 0 depth 0",
                   issue_line, issue_depth);
      end else if (order_open && issue_depth == 9'd0
                   && (issue_line != order_line + 6'd1 || order_depth < 9'd15)) begin
        order_errors <= order_errors + 1;
        if (order_errors < 10)
          $display("ERROR: %m: line %0d follows line %0d, which ended after %0d depths",
                   issue_line, order_line, order_depth + 9'd1);
      end else if (order_open && issue_depth != 9'd0
                   && (issue_line != order_line || issue_depth != order_depth + 9'd1)) begin
        order_errors <= order_errors + 1;
        if (order_errors < 10)
          $display("ERROR: %m: line %0d depth %0d follows line %0d depth %0d",
                   issue_line, issue_depth, order_line, order_depth);
      end
      order_open  <= 1'b1;
      order_line  <= issue_line;
      order_depth <= issue_depth;
    end
  /*verilator coverage_on*/
`endif

endmodule
