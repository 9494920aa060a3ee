// Lateral squares of sixteen columns, one column per step, for the line after the current one.
module pixel_lateral_engine #(
  parameter VIRTUAL_BEFORE = 1              // virtual column before the first column, else after the last
) (
  input  wire           clock,
  input  wire           load_line,          // line start from the initial values
  input  wire           advance_line,       // line start to the next line
  input  wire           load_sweep,         // sweep from the line start
  input  wire           step,               // shift one column into the shadow
  input  wire           virtual_step,       // step beside the virtual column
  input  wire           transfer,           // shadow to current

  input  wire [23:0]    initial_offset,     // dx of the first column
  input  wire [29:0]    initial_square,
  input  wire [29:0]    initial_column_increment,
  input  wire [29:0]    initial_line_increment,

  input  wire [23:0]    line_step,          // LINE_STEP, sign-extended
  input  wire [23:0]    column_pitch,
  input  wire [29:0]    line_increment_step,     // 2 LINE_STEP^2
  input  wire [29:0]    column_increment_drift,  // 2 LINE_STEP COLUMN_PITCH
  input  wire [29:0]    column_increment_step,   // 2 COLUMN_PITCH^2

  output wire [16*30-1:0] current_square,
  output wire [15:0]    current_inside,     // abs(dx) below 2^15
  output wire [16*15-1:0] current_complement,  // ~abs(dx)
  output wire [15:0]    current_side,       // dx below zero
  output wire [14:0]    current_virtual_complement,
  output wire           current_virtual_inside
);

  // Squares are kept modulo 2^30. That is exact for every |dx| below 2^15,
  // and any other column is outside anyway.

  // LINE START
  reg [23:0] line_offset;
  reg [29:0] line_square;
  reg [29:0] line_column_increment;
  reg [29:0] line_increment;

  always @(posedge clock)
    if (load_line) begin
      line_offset           <= initial_offset;
      line_square           <= initial_square;
      line_column_increment <= initial_column_increment;
      line_increment        <= initial_line_increment;
    end else if (advance_line) begin
      line_offset           <= line_offset + line_step;
      line_square           <= line_square + line_increment;
      line_column_increment <= line_column_increment - column_increment_drift;
      line_increment        <= line_increment + line_increment_step;
    end

  // COLUMN SWEEP
  reg [23:0] sweep_offset;
  reg [29:0] sweep_square;
  reg [29:0] sweep_increment;

  wire [23:0] sweep_next = sweep_offset - column_pitch;

  always @(posedge clock)
    if (load_sweep) begin
      sweep_offset    <= line_offset;
      sweep_square    <= line_square;
      sweep_increment <= line_column_increment;
    end else if (step) begin
      sweep_offset    <= sweep_next;
      sweep_square    <= sweep_square + sweep_increment;
      sweep_increment <= sweep_increment + column_increment_step;
    end

  // Inside bit and the complement of abs(dx), exact whenever the bit is set.
  // The complement is kept so that the compares with the aperture are plain
  // carry chains with no inverters in front (~(-x) is x - 1).
  function [15:0] lateral(input [23:0] offset);
    lateral = {(offset[23:15] == 9'h000) || (offset[23:15] == 9'h1FF && offset[14:0] != 15'd0),
               offset[23] ? offset[14:0] - 15'd1 : ~offset[14:0]};
  endfunction

  wire [15:0] sweep_lateral = lateral(sweep_offset);

  // VIRTUAL COLUMN
  // The left engine's virtual column lies one pitch before its first column,
  // the right engine's one pitch after its last.
  wire [23:0] virtual_offset = VIRTUAL_BEFORE ? sweep_offset + column_pitch : sweep_next;

  reg [15:0] shadow_virtual;
  reg [15:0] current_virtual;

  always @(posedge clock) begin
    if (virtual_step)
      shadow_virtual <= lateral(virtual_offset);
    if (transfer)
      current_virtual <= shadow_virtual;
  end

  assign current_virtual_inside     = current_virtual[15];
  assign current_virtual_complement = current_virtual[14:0];

  // SHADOW AND CURRENT
  localparam SLOT = 30 + 16 + 1;            // square, inside and complement, side

  reg [16*SLOT-1:0] shadow;
  reg [16*SLOT-1:0] current;

  always @(posedge clock) begin
    if (step)
      shadow <= {sweep_offset[23], sweep_lateral, sweep_square, shadow[16*SLOT-1:SLOT]};
    if (transfer)
      current <= shadow;
  end

  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : column
      assign current_square[c*30 +: 30]     = current[c*SLOT +: 30];
      assign current_complement[c*15 +: 15] = current[c*SLOT + 30 +: 15];
      assign current_inside[c]              = current[c*SLOT + 45];
      assign current_side[c]                = current[c*SLOT + 46];
    end
  endgenerate

endmodule
