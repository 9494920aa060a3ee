// Dual-clock FIFO of 64 trace entries from a capture domain to the core, in block RAM with Gray-coded pointers.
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
  output wire [WIDTH-1:0] read_entry
);

  localparam ADDRESS_WIDTH = 6;
  localparam POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam [POINTER_WIDTH-1:0] ENTRIES = 1 << ADDRESS_WIDTH;

  // POINTER CODES
  function [POINTER_WIDTH-1:0] to_gray;
    input [POINTER_WIDTH-1:0] binary;
    to_gray = binary ^ (binary >> 1);
  endfunction

  function [POINTER_WIDTH-1:0] from_gray;
    input [POINTER_WIDTH-1:0] gray;
    integer bit_index;
    begin
      from_gray[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
      for (bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index = bit_index - 1)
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
  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [POINTER_WIDTH-1:0] write_gray;
  reg  [POINTER_WIDTH-1:0] read_gray;
  wire [POINTER_WIDTH-1:0] read_gray_seen;

  lib_synchronizer #(.WIDTH(POINTER_WIDTH)) read_pointer_sync (
    .clock    (write_clock),
    .reset    (write_joint_reset),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // The full flag is registered, so that the pointer compare stays off the RAM write enable.
  // It is taken from the read pointer of the cycle before, which can only be behind, so the
  // flag can stay set a cycle longer than needed but never lets an entry overwrite another.
  reg                      write_full;
  wire                     write_push = write_enable && !write_full;
  wire [POINTER_WIDTH-1:0] write_pointer_next = write_pointer + {{ADDRESS_WIDTH{1'b0}}, write_push};

  always @(posedge write_clock or posedge write_joint_reset)
    if (write_joint_reset) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      write_gray    <= {POINTER_WIDTH{1'b0}};
      write_full    <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
      write_full    <= write_pointer_next - from_gray(read_gray_seen) == ENTRIES;
    end

  // READ SIDE
  // An entry is read only after its pointer has passed the synchronizer, so its flops have
  // been stable for two read cycles.
  reg  [POINTER_WIDTH-1:0] read_pointer;
  wire [POINTER_WIDTH-1:0] write_gray_seen;

  lib_synchronizer #(.WIDTH(POINTER_WIDTH)) write_pointer_sync (
    .clock    (read_clock),
    .reset    (read_joint_reset),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  wire read_take = read_pointer != from_gray(write_gray_seen);

  always @(posedge read_clock or posedge read_joint_reset)
    if (read_joint_reset) begin
      read_pointer <= {POINTER_WIDTH{1'b0}};
      read_gray    <= {POINTER_WIDTH{1'b0}};
      read_valid   <= 1'b0;
    end else begin
      read_valid <= read_take;
      if (read_take) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
      end
    end

  // STORAGE
  // One block RAM, placed beside the front end's bank so that the write side stays by its pads.
  // An entry is written at least two read cycles before its pointer is seen, more than the two
  // write-clock periods in which the RAM's read of a word being written is undefined.
  mem_dual_clock #(.DEPTH(1 << ADDRESS_WIDTH), .WIDTH(WIDTH)) entries (
    .write_clock   (write_clock),
    .write_enable  (write_push),
    .write_address (write_pointer[ADDRESS_WIDTH-1:0]),
    .write_data    (write_entry),
    .read_clock    (read_clock),
    .read_enable   (read_take),
    .read_address  (read_pointer[ADDRESS_WIDTH-1:0]),
    .read_data     (read_entry)
  );

endmodule
