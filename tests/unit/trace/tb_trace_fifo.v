// Trace FIFO bench: one entry a word, in order, none twice, none lost while drained.
`timescale 1ns / 1ps

module tb_trace_fifo;

  reg write_clock = 1'b0;
  reg read_clock  = 1'b0;
  reg write_reset = 1'b1;
  reg read_reset  = 1'b1;

  real read_half_period = 10.0;

  always #5.333 write_clock = !write_clock;
  always #(read_half_period) read_clock = !read_clock;

  reg         write_enable = 1'b0;
  reg  [15:0] write_entry  = 16'd0;
  wire        read_valid;
  wire [15:0] read_entry;

  trace_fifo #(.WIDTH(16)) fifo (
    .write_clock  (write_clock),
    .write_reset  (write_reset),
    .write_enable (write_enable),
    .write_entry  (write_entry),
    .read_clock   (read_clock),
    .read_reset   (read_reset),
    .read_valid   (read_valid),
    .read_entry   (read_entry)
  );

  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [8*64-1:0] name);
    if (condition) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL %0s", name);
    end
  endtask

  // SCOREBOARD
  // Each entry carries its sequence number, so a read must be later than the one before
  // and must be an entry that was offered.
  integer offered      = 0;
  integer received     = 0;
  integer last_seen    = -1;
  integer order_errors = 0;
  integer phantom      = 0;
  integer entry_number;

  always @(posedge read_clock)
    if (read_valid) begin
      received = received + 1;
      entry_number = read_entry;
      if (entry_number <= last_seen) order_errors = order_errors + 1;
      if (entry_number >= offered) phantom = phantom + 1;
      last_seen = entry_number;
    end

  task offer(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
      @(posedge write_clock);
      write_enable <= 1'b1;
      write_entry  <= offered;
      offered = offered + 1;
      @(posedge write_clock);
      write_enable <= 1'b0;
      @(posedge write_clock);
    end
    @(posedge write_clock);
    write_enable <= 1'b0;
    end
  endtask

  integer before;

  initial begin
    #100;
    write_reset = 1'b0;
    read_reset  = 1'b0;
    repeat (10) @(posedge read_clock);

    // DRAINED: a 50 MHz read clock keeps up with one entry every three write cycles
    read_half_period = 10.0;
    offer(200);
    repeat (20) @(posedge read_clock);
    check(received == 200, "every entry read while drained");
    check(order_errors == 0 && phantom == 0, "drained entries in order");

    // FULL: a 5 MHz read clock, so most entries find the FIFO full
    read_half_period = 100.0;
    before = received;
    offer(400);
    repeat (80) @(posedge read_clock);
    check(received - before >= 64, "a full FIFO still hands on its 64 entries");
    check(received - before < 400, "entries dropped while full");
    check(order_errors == 0, "no entry read twice or out of order");
    check(phantom == 0, "no entry read that was not offered");

    // BACK TO DRAINED
    read_half_period = 10.0;
    repeat (10) @(posedge read_clock);
    before = received;
    offer(100);
    repeat (20) @(posedge read_clock);
    check(received - before == 100, "every entry read once drained again");
    check(order_errors == 0 && phantom == 0, "entries in order after the full spell");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
