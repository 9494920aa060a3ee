`timescale 1ns / 1ps

module spi_frontend_model #(
  parameter INDEX = 0
) (
  input  wire spi_clock,
  input  wire select_n,
  input  wire mosi,
  output reg  miso
);

  // PIN TIMING, NS
  localparam real SETTLE        = 0.01;
  localparam real TOLERANCE     = 0.001;
  localparam real SELECT_SETUP  = 80.0;    // select fall to the first rising edge
  localparam real HIGH_TIME     = 80.0;
  localparam real LOW_TIME      = 80.0;
  localparam real MOSI_DELAY    = 40.0;    // falling edge to the next bit
  localparam real MOSI_SETUP    = 40.0;
  localparam real MOSI_HOLD     = 120.0;
  localparam real SELECT_HOLD   = 80.0;    // last falling edge to the select rise
  localparam real IDLE_TIME     = 160.0;

  // The read data is driven only from 10 ns before to 10 ns after the stated sample,
  // 140 ns after the falling edge, and is unknown elsewhere, so a sample at any other
  // core edge reads X.
  localparam real MISO_VALID    = 130.0;
  localparam real MISO_INVALID  = 150.0;

  // REGISTERS
  reg  [15:0] registers [0:127];
  integer     address;

  initial begin
    for (address = 0; address < 128; address = address + 1)
      registers[address] = 16'hA5C3 ^ {INDEX[3:0], 5'd0, address[6:0]};
    miso = 1'bz;
  end

  // RECORD
  integer     completed = 0;
  integer     discarded = 0;
  integer     writes    = 0;
  integer     reads     = 0;
  integer     errors    = 0;
  reg  [23:0] last_command = 24'd0;

  task fail(input [8*64-1:0] name);
    begin
      errors = errors + 1;
      $display("FAIL %0t: front end %0d: %0s", $realtime, INDEX, name);
    end
  endtask

  function near(input real value, input real expected);
    near = value > expected - TOLERANCE && value < expected + TOLERANCE;
  endfunction

  // TRANSACTION STATE
  integer     transaction = 0;
  integer     clocks = 0;
  integer     falls  = 0;
  reg  [23:0] received = 24'd0;
  reg         reading  = 1'b0;
  reg  [15:0] read_word = 16'd0;
  real        now;
  real        select_fall_time = 0.0;
  real        select_rise_time = -1000.0;
  real        rise_time = 0.0;
  real        fall_time = 0.0;
  real        mosi_time = 0.0;

  // MISO DRIVER
  event       drive;
  integer     drive_transaction;
  reg         drive_bit;

  always @(drive) begin : driver
    #(MISO_VALID - SETTLE);
    if (transaction == drive_transaction)
      miso = drive_bit;
    #(MISO_INVALID - MISO_VALID);
    if (transaction == drive_transaction)
      miso = 1'bx;
  end

  // PIN EVENTS
  task start_transaction;
    begin
      if (spi_clock)
        fail("clock high at the select fall");
      if (now - select_rise_time < IDLE_TIME - TOLERANCE)
        fail("select high for less than 160 ns");
      transaction      = transaction + 1;
      clocks           = 0;
      falls            = 0;
      received         = 24'd0;
      reading          = 1'b0;
      select_fall_time = now;
      mosi_time        = now;
    end
  endtask

  task finish_transaction;
    begin
      transaction      = transaction + 1;
      select_rise_time = now;
      miso             = 1'bz;
      if (clocks == 24 && falls == 24 && !spi_clock && now - fall_time > SELECT_HOLD - TOLERANCE) begin
        if (!near(now - fall_time, SELECT_HOLD))
          fail("select did not rise 80 ns after the last falling edge");
        completed    = completed + 1;
        last_command = received;
        if (received[23])
          reads = reads + 1;
        else begin
          writes = writes + 1;
          registers[received[22:16]] = received[15:0];
        end
      end else begin
        if (clocks == 24 && falls == 24)
          fail("select rose less than 80 ns after the last falling edge");
        discarded = discarded + 1;
      end
    end
  endtask

  task mosi_change;
    begin
      if (clocks == 0)
        fail("MOSI changed before the first rising edge");
      else begin
        if (now - rise_time < MOSI_HOLD - TOLERANCE)
          fail("MOSI hold after the rising edge");
        if (spi_clock || !near(now - fall_time, MOSI_DELAY))
          fail("MOSI changed other than 40 ns after a falling edge");
      end
      mosi_time = now;
    end
  endtask

  task clock_rise;
    begin
      if (clocks == 0) begin
        if (!near(now - select_fall_time, SELECT_SETUP))
          fail("select fall to the first rising edge not 80 ns");
      end else if (!near(now - fall_time, LOW_TIME))
        fail("clock low time not 80 ns");
      if (now - mosi_time < MOSI_SETUP - TOLERANCE)
        fail("MOSI setup before the rising edge");
      if (mosi !== 1'b0 && mosi !== 1'b1)
        fail("MOSI unknown at the rising edge");
      if (clocks == 24)
        fail("more than 24 clocks");
      received  = {received[22:0], mosi};
      clocks    = clocks + 1;
      rise_time = now;
      if (clocks == 8 && received[7]) begin
        reading   = 1'b1;
        read_word = registers[received[6:0]];
      end
    end
  endtask

  task clock_fall;
    begin
      if (!near(now - rise_time, HIGH_TIME))
        fail("clock high time not 80 ns");
      fall_time = now;
      falls     = falls + 1;
      if (reading && falls >= 8 && falls <= 23) begin
        drive_transaction = transaction;
        drive_bit         = read_word[23 - falls];
        -> drive;
      end
    end
  endtask

  // Every pin change is handled once the pins have settled, so that edges of one core
  // clock edge or of the reset are seen together, whatever their order in the time step.
  reg previous_clock    = 1'b0;
  reg previous_select_n = 1'b1;
  reg previous_mosi     = 1'b0;

  always @(spi_clock or select_n or mosi) begin : settle
    now = $realtime;
    #(SETTLE);
    if (^{spi_clock, select_n, mosi} === 1'bx)
      fail("pin unknown");
    else if (previous_select_n && !select_n)
      start_transaction;
    else if (!previous_select_n && select_n)
      finish_transaction;
    else if (!select_n) begin
      if (mosi !== previous_mosi)
        mosi_change;
      if (spi_clock && !previous_clock)
        clock_rise;
      if (!spi_clock && previous_clock)
        clock_fall;
    end else if (spi_clock || mosi)
      fail("clock or data not idle while deselected");
    previous_clock    = spi_clock;
    previous_select_n = select_n;
    previous_mosi     = mosi;
  end

endmodule
