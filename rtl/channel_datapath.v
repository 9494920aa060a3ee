// Interpolation, apodization and channel sum of the 32 columns.
module channel_datapath (
  input  wire             clock,
  input  wire             reset,
  input  wire             pass_start,

  input  wire             apodization_write,
  input  wire [10:0]      apodization_address,
  input  wire [7:0]       apodization_data,

  // Bits 17:12 of each word are sign copies of the sample.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [32*18-1:0] history_data_even,
  input  wire [32*18-1:0] history_data_odd,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire [32*4-1:0]  column_fraction,
  input  wire [31:0]      column_odd,
  input  wire [31:0]      column_valid,
  input  wire [31:0]      column_edge,        // half weight
  input  wire             pixel_valid,
  input  wire [19:0]      pixel_side,
  input  wire             pixel_begin,
  input  wire             readback_slot,
  input  wire [4:0]       readback_slot_column,

  output reg              sum_valid,
  output reg  [25:0]      sum_value,
  output wire [5:0]       sum_line,
  output wire [8:0]       sum_depth,
  output wire [2:0]       sum_angle,
  output wire             sum_first,
  output wire             sum_last,

  output reg              readback_valid,
  output reg  [11:0]      readback_data
);

  // Stages count from the history address register (stage 0). The history
  // data for it arrive after stage 1 and are registered at stage 2.
  localparam SUM_STAGE = 12;

  // PIXEL FIELDS
  reg [SUM_STAGE:1]    side_valid;
  reg [SUM_STAGE*20-1:0] side;             // line, depth, angle, first, last
  reg [3:1]            side_begin;
  reg [4:1]            readback_stage;
  reg [3*5-1:0]        readback_column_stage;

  always @(posedge clock or posedge reset)
    if (reset) begin
      side_valid     <= {SUM_STAGE{1'b0}};
      side           <= {(SUM_STAGE*20){1'b0}};
      side_begin     <= 3'd0;
      readback_stage <= 4'd0;
    end else begin
      side_valid     <= {side_valid[SUM_STAGE-1:1], pixel_valid};
      side           <= {side[(SUM_STAGE-1)*20-1:0], pixel_side};
      side_begin     <= {side_begin[2:1], pixel_begin};
      readback_stage <= {readback_stage[3:1], readback_slot};
    end

  always @(posedge clock)
    readback_column_stage <= {readback_column_stage[2*5-1:0], readback_slot_column};

  wire       line_transfer = side_valid[3] && side_begin[3];      // first depth at stage 3
  wire [4:0] readback_column_3 = readback_column_stage[2*5 +: 5];

  // APODIZATION WEIGHTS
  // Each half of the array has its own table, 64 lines by 16 columns. The
  // weights of the next line are read into a shadow, one column of each half
  // per cycle, while the current line runs, and the shadow becomes current
  // when the line's first pixel reaches stage 3. The read data hold between
  // reads, so the first weight of the next line waits in the memory output.
  reg       fetch_prime;
  reg       fetch_init;
  reg       fetch_running;
  reg [3:0] fetch_count;
  reg [9:0] fetch_address;                 // line, column within the half

  wire       fetch_start = line_transfer || fetch_init;
  wire       fetch_step  = fetch_start || fetch_running;
  wire [3:0] fetch_index = fetch_start ? 4'd0 : fetch_count;
  wire       fetch_read  = fetch_prime || fetch_step;

  always @(posedge clock or posedge reset)
    if (reset) begin
      fetch_prime   <= 1'b0;
      fetch_init    <= 1'b0;
      fetch_running <= 1'b0;
      fetch_count   <= 4'd0;
      fetch_address <= 10'd0;
    end else begin
      fetch_prime   <= pass_start;
      fetch_init    <= fetch_prime;
      fetch_running <= fetch_step && fetch_index != 4'd15;
      fetch_count   <= fetch_index + 4'd1;
      if (pass_start)
        fetch_address <= 10'd0;
      else if (fetch_read)
        fetch_address <= fetch_address + 10'd1;
    end

  wire [7:0] left_weight, right_weight;

  mem_simple_dual_port #(
    .DEPTH(1024),
    .WIDTH(8)
  ) left_apodization (
    .clock         (clock),
    .write_enable  (apodization_write && !apodization_address[4]),
    .write_address ({apodization_address[10:5], apodization_address[3:0]}),
    .write_data    (apodization_data),
    .read_enable   (fetch_read),
    .read_address  (fetch_address),
    .read_data     (left_weight)
  );

  mem_simple_dual_port #(
    .DEPTH(1024),
    .WIDTH(8)
  ) right_apodization (
    .clock         (clock),
    .write_enable  (apodization_write && apodization_address[4]),
    .write_address ({apodization_address[10:5], apodization_address[3:0]}),
    .write_data    (apodization_data),
    .read_enable   (fetch_read),
    .read_address  (fetch_address),
    .read_data     (right_weight)
  );

  reg [16*8-1:0] left_shadow, right_shadow;
  reg [32*8-1:0] weight;

  always @(posedge clock) begin
    if (fetch_step) begin
      left_shadow  <= {left_weight, left_shadow[16*8-1:8]};
      right_shadow <= {right_weight, right_shadow[16*8-1:8]};
    end
    if (line_transfer)
      weight <= {right_shadow, left_shadow};
  end

  // COLUMNS
  // An invalid column clears its samples and fraction as they arrive, so its
  // product is zero. The history beyond the capture may hold anything, and
  // an unknown there never reaches the sum in simulation either.
  wire [32*21-1:0] product;              // p = (v W) >>> 4
  wire [11:0]      first_sample [0:31];

  genvar c;
  generate
    for (c = 0; c < 32; c = c + 1) begin : column
      reg        valid_1;
      reg        edge_1, edge_2, edge_3, edge_4;
      reg [3:0]  fraction_1, fraction_2, fraction_3;
      reg        odd_1, odd_2;
      reg [11:0] even_2, odd_sample_2;
      reg signed [11:0] sample_3, sample_4;  // s0
      reg signed [12:0] slope_3;             // s1 - s0
      reg signed [16:0] ramp_4;              // f (s1 - s0)
      reg signed [16:0] interpolated_5;      // v
      reg signed [8:0]  weight_5;            // W, unsigned
      // The low four bits of v W fall away in the shift.
      /* verilator lint_off UNUSEDSIGNAL */
      reg signed [24:0] product_6;           // v W
      /* verilator lint_on UNUSEDSIGNAL */

      wire [11:0] first  = odd_2 ? odd_sample_2 : even_2;
      wire [11:0] second = odd_2 ? even_2 : odd_sample_2;

      always @(posedge clock) begin
        valid_1    <= column_valid[c];
        edge_1     <= column_edge[c];
        fraction_1 <= column_fraction[c*4 +: 4];
        odd_1      <= column_odd[c];

        fraction_2   <= valid_1 ? fraction_1 : 4'd0;
        odd_2        <= odd_1;
        edge_2       <= edge_1;
        even_2       <= valid_1 ? history_data_even[c*18 +: 12] : 12'd0;
        odd_sample_2 <= valid_1 ? history_data_odd[c*18 +: 12] : 12'd0;

        fraction_3 <= fraction_2;
        edge_3     <= edge_2;
        sample_3   <= first;
        slope_3    <= {second[11], second} - {first[11], first};

        sample_4 <= sample_3;
        edge_4   <= edge_3;
        ramp_4   <= $signed({1'b0, fraction_3}) * slope_3;

        interpolated_5 <= {sample_4[11], sample_4, 4'd0} + ramp_4;
        weight_5       <= edge_4 ? {2'b00, weight[c*8+1 +: 7]} : {1'b0, weight[c*8 +: 8]};

        product_6 <= interpolated_5 * weight_5;
      end

      assign product[c*21 +: 21]      = product_6[24:4];
      assign first_sample[c]          = sample_3;
    end
  endgenerate

  // CHANNEL SUM
  // Each half is summed on its own side, and the two half sums meet at a
  // register in the middle.
  wire [16*21-1:0] left_products  = product[16*21-1:0];
  wire [16*21-1:0] right_products = product[32*21-1:16*21];
  wire [24:0]      left_sum, right_sum;

  adder_tree #(.INPUTS(16), .WIDTH(21)) left_tree (
    .clock    (clock),
    .operands (left_products),
    .sum      (left_sum)
  );

  adder_tree #(.INPUTS(16), .WIDTH(21)) right_tree (
    .clock    (clock),
    .operands (right_products),
    .sum      (right_sum)
  );

  reg [24:0] left_sum_middle, right_sum_middle;

  always @(posedge clock) begin
    left_sum_middle  <= left_sum;
    right_sum_middle <= right_sum;
  end

  always @(posedge clock or posedge reset)
    if (reset) begin
      sum_valid <= 1'b0;
      sum_value <= 26'd0;
    end else begin
      sum_valid <= side_valid[SUM_STAGE-1];
      if (side_valid[SUM_STAGE-1])
        sum_value <= {left_sum_middle[24], left_sum_middle} + {right_sum_middle[24], right_sum_middle};
    end

  assign {sum_line, sum_depth, sum_angle, sum_first, sum_last} = side[(SUM_STAGE-1)*20 +: 20];

  // HISTORY READBACK
  // Sample s0 of the chosen column is picked in two steps, half then column.
  reg [11:0] readback_left, readback_right;
  reg        readback_upper;

  always @(posedge clock) begin
    readback_left  <= first_sample[{1'b0, readback_column_3[3:0]}];
    readback_right <= first_sample[{1'b1, readback_column_3[3:0]}];
    readback_upper <= readback_column_3[4];
  end

  always @(posedge clock or posedge reset)
    if (reset) begin
      readback_valid <= 1'b0;
      readback_data  <= 12'd0;
    end else begin
      readback_valid <= readback_stage[4];
      if (readback_stage[4])
        readback_data <= readback_upper ? readback_right : readback_left;
    end

endmodule
