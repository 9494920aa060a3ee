// Sixteen-entry dual-clock FIFO of trace entries from a capture domain to the core, Gray-coded pointers.
module trace_fifo #(
  parameter WIDTH = 54
) (
  // WRITE SIDE, CAPTURE DOMAIN
  input  wire             write_clock,
  input  wire             write_reset,       // reset of the capture domain alone
  input  wire             write_enable,
  input  wire [WIDTH-1:0] write_entry,

  // READ SIDE, CORE DOMAIN
  input  wire             read_clock,
  input  wire             read_reset,        // reset of the core domain alone
  output reg              read_valid,
  output reg  [WIDTH-1:0] read_entry
);

  localparam [4:0] ENTRIES = 5'd16;

  // POINTER CODES
  function [4:0] to_gray;
    input [4:0] binary;
    to_gray = binary ^ (binary >> 1);
  endfunction

  function [4:0] from_gray;
    input [4:0] gray;
    integer bit_index;
    begin
      from_gray[4] = gray[4];
      for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
        from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  // JOINT RESETS
  // Either side's reset clears both pointers, asserted at once and released in each domain.
  wire read_held;
  wire write_held;

  lib_reset_synchronizer read_held_sync (
    .clock     (write_clock),
    .reset_in  (read_reset),
    .reset_out (read_held)
  );

  lib_reset_synchronizer write_held_sync (
    .clock     (read_clock),
    .reset_in  (write_reset),
    .reset_out (write_held)
  );

  wire write_joint_reset = write_reset | read_held;
  wire read_joint_reset  = read_reset | write_held;

  // WRITE SIDE
  // An entry that finds the FIFO full is dropped. The core drains faster than words arrive,
  // so that happens only around a reset.
  reg  [4:0]       write_pointer;
  reg  [4:0]       write_gray;
  reg  [4:0]       read_gray;
  wire [4:0]       read_gray_seen;
  reg  [WIDTH-1:0] storage [0:15];

  lib_synchronizer #(.WIDTH(5)) read_pointer_sync (
    .clock    (write_clock),
    .reset    (write_joint_reset),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // The full flag is registered, so that the pointer compare stays off the RAM write enable.
  // It is taken from the read pointer of the cycle before, which can only be behind, so the
  // flag can stay set a cycle longer than needed but never lets an entry overwrite another.
  reg        write_full;
  wire       write_push = write_enable && !write_full;
  wire [4:0] write_pointer_next = write_pointer + {4'd0, write_push};

  always @(posedge write_clock or posedge write_joint_reset)
    if (write_joint_reset) begin
      write_pointer <= 5'd0;
      write_gray    <= 5'd0;
      write_full    <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
      write_full    <= write_pointer_next - from_gray(read_gray_seen) == ENTRIES;
    end

  always @(posedge write_clock)
    if (write_push)
      storage[write_pointer[3:0]] <= write_entry;

  // READ SIDE
  // An entry is read only after its pointer has passed the synchronizer, so its flops have
  // been stable for two read cycles.
  reg  [4:0] read_pointer;
  wire [4:0] write_gray_seen;

  lib_synchronizer #(.WIDTH(5)) write_pointer_sync (
    .clock    (read_clock),
    .reset    (read_joint_reset),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  wire read_take = read_pointer != from_gray(write_gray_seen);

  always @(posedge read_clock or posedge read_joint_reset)
    if (read_joint_reset) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
      read_valid   <= 1'b0;
    end else begin
      read_valid <= read_take;
      if (read_take) begin
        read_pointer <= read_pointer + 5'd1;
        read_gray    <= to_gray(read_pointer + 5'd1);
      end
    end

  always @(posedge read_clock)
    if (read_take)
      read_entry <= storage[read_pointer[3:0]];

endmodule
