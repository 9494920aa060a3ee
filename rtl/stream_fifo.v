// Stream FIFO from the core to the usb domain, 1,024 words of 36 bits with Gray-coded pointers.
module stream_fifo (
  // WRITE SIDE, CORE DOMAIN
  input  wire        write_clock,
  input  wire        write_reset,        // joint reset of the write side, asynchronous assertion
  input  wire        write_enable,
  input  wire [35:0] write_word,
  output wire [10:0] write_free,

  // READ SIDE, USB DOMAIN
  input  wire        read_clock,
  input  wire        read_reset,         // reset of the read domain alone
  input  wire        read_joint_reset,   // joint reset of the read pointer, asynchronous assertion
  input  wire        read_flush,         // synchronous, empties the head and holds it empty
  input  wire        read_clear,         // synchronous, returns the read pointer to zero
  output reg         read_valid,
  output reg  [35:0] read_word,
  input  wire        read_take
);

  localparam [10:0] WORDS = 11'd1024;

  // POINTER CODES
  function [10:0] to_gray;
    input [10:0] binary;
    to_gray = binary ^ (binary >> 1);
  endfunction

  function [10:0] from_gray;
    input [10:0] gray;
    integer bit_index;
    begin
      from_gray[10] = gray[10];
      for (bit_index = 9; bit_index >= 0; bit_index = bit_index - 1)
        from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  // WRITE SIDE
  reg  [10:0] write_pointer;
  reg  [10:0] write_gray;
  reg  [10:0] read_gray;
  wire [10:0] read_gray_seen;

  lib_synchronizer #(.WIDTH(11)) read_pointer_sync (
    .clock    (write_clock),
    .reset    (write_reset),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  wire [10:0] write_used  = write_pointer - from_gray(read_gray_seen);
  wire        write_space = write_used != WORDS;
  wire        write_push  = write_enable && write_space;

  assign write_free = WORDS - write_used;

  // Writes are dropped while the side is held in reset, because the packet writer sees
  // stream_ready fall a few cycles late.
  always @(posedge write_clock or posedge write_reset)
    if (write_reset) begin
      write_pointer <= 11'd0;
      write_gray    <= 11'd0;
    end else if (write_push) begin
      write_pointer <= write_pointer + 11'd1;
      write_gray    <= to_gray(write_pointer + 11'd1);
    end

  // STORAGE
  reg  [10:0] read_pointer;
  wire        read_fetch;
  wire [35:0] fetched_word;

  mem_dual_clock #(.DEPTH(1024), .WIDTH(36)) words (
    .write_clock   (write_clock),
    .write_enable  (write_push),
    .write_address (write_pointer[9:0]),
    .write_data    (write_word),
    .read_clock    (read_clock),
    .read_enable   (read_fetch),
    .read_address  (read_pointer[9:0]),
    .read_data     (fetched_word)
  );

  // READ SIDE
  // A fetched word waits in the RAM output register and then moves to the head register, so
  // the EBR output delay stays off the packet logic. A location is handed back to the writer
  // once it has been fetched. The pointer follows the joint reset, but the head is cleared
  // synchronously by the read domain, so the logic behind it never sees an asynchronous change.
  // read_clear must stay high until the write side has been held in reset and released, as
  // it is through the host link's hunt and quiet.
  wire [10:0] write_gray_seen;
  reg         fetched_valid;

  lib_synchronizer #(.WIDTH(11)) write_pointer_sync (
    .clock    (read_clock),
    .reset    (read_joint_reset),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  wire read_stored = read_pointer != from_gray(write_gray_seen);
  wire head_load   = fetched_valid && !read_flush && (!read_valid || read_take);

  assign read_fetch = read_stored && !read_clear && (!fetched_valid || head_load);

  always @(posedge read_clock or posedge read_joint_reset)
    if (read_joint_reset) begin
      read_pointer  <= 11'd0;
      read_gray     <= 11'd0;
      fetched_valid <= 1'b0;
    end else if (read_clear) begin
      read_pointer  <= 11'd0;
      read_gray     <= 11'd0;
      fetched_valid <= 1'b0;
    end else begin
      if (read_fetch) begin
        read_pointer <= read_pointer + 11'd1;
        read_gray    <= to_gray(read_pointer + 11'd1);
      end
      if (read_fetch)
        fetched_valid <= 1'b1;
      else if (head_load)
        fetched_valid <= 1'b0;
    end

  // HEAD
  always @(posedge read_clock or posedge read_reset)
    if (read_reset)
      read_valid <= 1'b0;
    else if (read_flush)
      read_valid <= 1'b0;
    else if (head_load)
      read_valid <= 1'b1;
    else if (read_take)
      read_valid <= 1'b0;

  always @(posedge read_clock)
    if (head_load)
      read_word <= fetched_word;

endmodule
