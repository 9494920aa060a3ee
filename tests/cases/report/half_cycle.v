// Multiply-accumulate on the rising edge beside a falling-edge register that a rising-edge register samples.
module half_cycle (
  input  wire        clock,
  input  wire [15:0] a,
  input  wire [15:0] b,
  input  wire        level,
  output reg  [31:0] total,
  output reg         sampled
);

  reg [15:0] a_held;
  reg [15:0] b_held;
  reg        level_fall;

  always @(posedge clock) begin
    a_held  <= a;
    b_held  <= b;
    total   <= total + a_held * b_held;
    sampled <= level_fall;
  end

  // LONG_HALF gives the falling-edge register the product, so that the half-cycle path limits Fmax.
  always @(negedge clock)
`ifdef LONG_HALF
    level_fall <= ^(a_held * b_held);
`else
    level_fall <= level;
`endif

endmodule
