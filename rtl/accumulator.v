// Compounding accumulator with a bypassed read-modify-write loop, one line per RAM.
module accumulator #(
  parameter TRACE_TAPS = 1
) (
  input  wire          clock,
  input  wire          reset,

  // CHANNEL SUMS
  input  wire          sum_valid,
  input  wire [25:0]   sum_value,
  input  wire [5:0]    sum_line,
  input  wire [8:0]    sum_depth,
  input  wire [2:0]    sum_angle,
  input  wire          sum_first,
  input  wire          sum_last,
  input  wire [63:0]   angle_weights,

  // FRAME STORE WRITE
  output wire          store_write,
  output wire [5:0]    store_line,
  output wire [8:0]    store_depth,
  output reg  [17:0]   store_data,

  // TRACE TAPS
  // Fields are {last, first, angle, line, depth}.
  output wire          trace_update_valid,
  output wire [23:0]   trace_update_term,
  output wire [19:0]   trace_update_fields,
  output wire          trace_result_valid,
  output wire [23:0]   trace_result_sum,
  output wire [17:0]   trace_result_store,
  output wire [19:0]   trace_result_fields
);

  localparam LINES = 64;

  // ARRIVAL
  reg          arrival_valid;
  reg  [14:0]  arrival_address;              // line and depth
  reg          arrival_first;
  reg          arrival_last;
  reg  [25:0]  arrival_sum;
  reg  [7:0]   arrival_weight;
  reg  [7:0]   weight;
  integer      angle;

  always @* begin
    weight = 8'd0;
    for (angle = 0; angle < 8; angle = angle + 1)
      if (sum_angle == angle[2:0])
        weight = angle_weights[8*angle +: 8];
  end

  always @(posedge clock or posedge reset)
    if (reset)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= sum_valid;

  always @(posedge clock) begin
    arrival_address <= {sum_line, sum_depth};
    arrival_first   <= sum_first;
    arrival_last    <= sum_last;
    arrival_sum     <= sum_value;
    arrival_weight  <= weight;
  end

  // READ STAGE
  // The RAM read is issued in the arrival cycle and its data is taken into the add stage.
  reg          read_valid;
  reg  [14:0]  read_address;
  reg          read_first;
  reg          read_last;

  // The low twelve bits are dropped by the shift of t.
  /* verilator lint_off UNUSEDSIGNAL */
  reg  signed [34:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clock or posedge reset)
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= arrival_valid;

  always @(posedge clock) begin
    read_address <= arrival_address;
    read_first   <= arrival_first;
    read_last    <= arrival_last;
    product      <= $signed(arrival_sum) * $signed({1'b0, arrival_weight});
  end

  // ADD STAGE AND BYPASS
  // Bypass 1 is the write register, bypass 2 and 3 hold the two sums written before it. An
  // update two cycles behind another of its word reads the RAM while that word is written, so
  // the third register is needed, and the youngest match must win when several match. The
  // matches are found a cycle early against the registers that will hold those sums.
  reg          add_valid;
  reg  [14:0]  add_address;
  reg          add_first;
  reg          add_last;
  reg  [23:0]  add_term;
  reg  [23:0]  add_stored;
  reg  [3:1]   add_match;

  reg  [2:1]   bypass_valid;
  reg  [14:0]  bypass_address_1;
  reg  [14:0]  bypass_address_2;
  reg  [23:0]  bypass_sum_1;
  reg  [23:0]  bypass_sum_2;
  reg  [23:0]  bypass_sum_3;
  reg          write_last;

  wire [3:1]   read_match;
  assign read_match[1] = add_valid       && add_address       == read_address;
  assign read_match[2] = bypass_valid[1] && bypass_address_1 == read_address;
  assign read_match[3] = bypass_valid[2] && bypass_address_2 == read_address;

  wire [23:0]  operand = add_match[1] ? bypass_sum_1 :
                         add_match[2] ? bypass_sum_2 :
                         add_match[3] ? bypass_sum_3 : add_stored;
  wire [23:0]  sum = add_first ? add_term : operand + add_term;

  always @(posedge clock or posedge reset)
    if (reset) begin
      add_valid    <= 1'b0;
      add_match    <= 3'd0;
      bypass_valid <= 2'd0;
    end else begin
      add_valid    <= read_valid;
      add_match    <= read_valid ? read_match : 3'd0;
      bypass_valid <= {bypass_valid[1], add_valid};
    end

  // |t| < 2^20, so the 23-bit quotient of the shift is sign-extended to the accumulator word.
  always @(posedge clock) begin
    add_address      <= read_address;
    add_first        <= read_first;
    add_last         <= read_last;
    add_term         <= {product[34], product[34:12]};
    bypass_address_1 <= add_address;
    bypass_address_2 <= bypass_address_1;
    bypass_sum_1     <= sum;
    bypass_sum_2     <= bypass_sum_1;
    bypass_sum_3     <= bypass_sum_2;
    write_last       <= add_last;
  end

  // LINE RAMS
  wire [24*LINES-1:0] line_data;
  wire                accumulator_write = bypass_valid[1] && !write_last;

  genvar line;
  generate
    for (line = 0; line < LINES; line = line + 1) begin : line_ram
      mem_simple_dual_port #(.DEPTH(512), .WIDTH(24)) partial_sums (
        .clock         (clock),
        .write_enable  (accumulator_write && bypass_address_1[14:9] == line),
        .write_address (bypass_address_1[8:0]),
        .write_data    (bypass_sum_1),
        .read_enable   (arrival_valid && arrival_address[14:9] == line),
        .read_address  (arrival_address[8:0]),
        .read_data     (line_data[24*line +: 24])
      );
    end
  endgenerate

  reg  [23:0]  stored;
  integer      index;

  always @* begin
    stored = 24'd0;
    for (index = 0; index < LINES; index = index + 1)
      stored = stored | (line_data[24*index +: 24] & {24{read_address[14:9] == index[5:0]}});
  end

  always @(posedge clock)
    add_stored <= stored;

  // FRAME STORE ROUNDING
  // (A + 32) >>> 6 is A >>> 6 plus bit 5 of A, which can only overflow upwards.
  wire [17:0]  quotient = bypass_sum_1[23:6];

  assign store_write = bypass_valid[1] && write_last;
  assign store_line  = bypass_address_1[14:9];
  assign store_depth = bypass_address_1[8:0];

  always @*
    if (bypass_sum_1[5] && quotient == 18'h1FFFF)
      store_data = 18'h1FFFF;
    else
      store_data = quotient + {17'd0, bypass_sum_1[5]};

  // TRACE TAPS
  // The update is taken at the add stage and the result at the write stage. The angle and the
  // first flag travel beside the loop only for the taps.
  generate
    if (TRACE_TAPS) begin : trace
      reg  [2:0]  arrival_angle;
      reg  [2:0]  read_angle;
      reg  [2:0]  add_angle;
      reg  [2:0]  write_angle;
      reg         write_first;
      reg         update_valid;
      reg  [23:0] update_term;
      reg  [19:0] update_fields;
      reg         result_valid;
      reg  [23:0] result_sum;
      reg  [17:0] result_store;
      reg  [19:0] result_fields;

      always @(posedge clock or posedge reset)
        if (reset) begin
          update_valid <= 1'b0;
          result_valid <= 1'b0;
        end else begin
          update_valid <= add_valid;
          result_valid <= bypass_valid[1];
        end

      always @(posedge clock) begin
        arrival_angle <= sum_angle;
        read_angle    <= arrival_angle;
        add_angle     <= read_angle;
        write_angle   <= add_angle;
        write_first   <= add_first;
        update_term   <= add_term;
        update_fields <= {add_last, add_first, add_angle, add_address};
        result_sum    <= bypass_sum_1;
        result_store  <= store_data;
        result_fields <= {write_last, write_first, write_angle, bypass_address_1};
      end

      assign trace_update_valid  = update_valid;
      assign trace_update_term   = update_term;
      assign trace_update_fields = update_fields;
      assign trace_result_valid  = result_valid;
      assign trace_result_sum    = result_sum;
      assign trace_result_store  = result_store;
      assign trace_result_fields = result_fields;
    end else begin : no_trace
      assign trace_update_valid  = 1'b0;
      assign trace_update_term   = 24'd0;
      assign trace_update_fields = 20'd0;
      assign trace_result_valid  = 1'b0;
      assign trace_result_sum    = 24'd0;
      assign trace_result_store  = 18'd0;
      assign trace_result_fields = 20'd0;
    end
  endgenerate

endmodule
