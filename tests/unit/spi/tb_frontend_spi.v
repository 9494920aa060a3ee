`timescale 1ns / 1ps

module tb_frontend_spi;

  // CLOCK AND RESET
  reg clock = 1'b0;
  reg reset = 1'b1;

  always #10 clock = ~clock;

  // DESIGN
  reg         reg_request    = 1'b0;
  reg         reg_write      = 1'b0;
  reg  [15:0] reg_address    = 16'd0;
  reg  [31:0] reg_write_data = 32'd0;
  wire        reg_response;
  wire [7:0]  reg_status;
  wire [31:0] reg_read_data;

  wire [3:0]  fe_spi_clock;
  wire [3:0]  fe_spi_select_n;
  wire [3:0]  fe_spi_mosi;
  wire [3:0]  fe_spi_miso;
  wire [3:0]  fe_power_down;

  frontend_spi dut (
    .clock           (clock),
    .reset           (reset),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_response    (reg_response),
    .reg_status      (reg_status),
    .reg_read_data   (reg_read_data),
    .fe_spi_clock    (fe_spi_clock),
    .fe_spi_select_n (fe_spi_select_n),
    .fe_spi_mosi     (fe_spi_mosi),
    .fe_spi_miso     (fe_spi_miso),
    .fe_power_down   (fe_power_down)
  );

  // FRONT ENDS
  spi_frontend_model #(.INDEX(0)) frontend0 (
    .spi_clock (fe_spi_clock[0]), .select_n (fe_spi_select_n[0]), .mosi (fe_spi_mosi[0]), .miso (fe_spi_miso[0]));
  spi_frontend_model #(.INDEX(1)) frontend1 (
    .spi_clock (fe_spi_clock[1]), .select_n (fe_spi_select_n[1]), .mosi (fe_spi_mosi[1]), .miso (fe_spi_miso[1]));
  spi_frontend_model #(.INDEX(2)) frontend2 (
    .spi_clock (fe_spi_clock[2]), .select_n (fe_spi_select_n[2]), .mosi (fe_spi_mosi[2]), .miso (fe_spi_miso[2]));
  spi_frontend_model #(.INDEX(3)) frontend3 (
    .spi_clock (fe_spi_clock[3]), .select_n (fe_spi_select_n[3]), .mosi (fe_spi_mosi[3]), .miso (fe_spi_miso[3]));

  function integer completed_of(input integer index);
    case (index)
      0: completed_of = frontend0.completed;
      1: completed_of = frontend1.completed;
      2: completed_of = frontend2.completed;
      default: completed_of = frontend3.completed;
    endcase
  endfunction

  function integer discarded_of(input integer index);
    case (index)
      0: discarded_of = frontend0.discarded;
      1: discarded_of = frontend1.discarded;
      2: discarded_of = frontend2.discarded;
      default: discarded_of = frontend3.discarded;
    endcase
  endfunction

  function [15:0] register_of(input integer index, input [6:0] address);
    case (index)
      0: register_of = frontend0.registers[address];
      1: register_of = frontend1.registers[address];
      2: register_of = frontend2.registers[address];
      default: register_of = frontend3.registers[address];
    endcase
  endfunction

  function [23:0] last_command_of(input integer index);
    case (index)
      0: last_command_of = frontend0.last_command;
      1: last_command_of = frontend1.last_command;
      2: last_command_of = frontend2.last_command;
      default: last_command_of = frontend3.last_command;
    endcase
  endfunction

  // CHECKS
  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [8*96-1:0] name);
    if (condition)
      passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL %0t: %0s", $realtime, name);
    end
  endtask

  integer counts [0:7];                    // completed 0-3, discarded 4-7
  integer index;

  task note_counts;
    for (index = 0; index < 4; index = index + 1) begin
      counts[index]     = completed_of(index);
      counts[index + 4] = discarded_of(index);
    end
  endtask

  // Only front end `target` may have completed `done` and discarded `dropped` transactions
  // since note_counts.
  task check_counts(input integer target, input integer done, input integer dropped,
                    input [8*96-1:0] name);
    reg good;
    begin
      good = 1'b1;
      for (index = 0; index < 4; index = index + 1)
        if (completed_of(index) - counts[index] != (index == target ? done : 0)
            || discarded_of(index) - counts[index + 4] != (index == target ? dropped : 0)) begin
          good = 1'b0;
          $display("     front end %0d completed %0d, discarded %0d", index,
                   completed_of(index) - counts[index], discarded_of(index) - counts[index + 4]);
        end
      check(good, name);
    end
  endtask

  // REGISTER ACCESS
  localparam [7:0] OK = 8'd0, BAD_ADDRESS = 8'd1, BUSY = 8'd2, READ_ONLY = 8'd3;
  localparam [15:0] SPI_COMMAND = 16'h0050, SPI_STATUS = 16'h0051, SPI_POWER_DOWN = 16'h0052;

  reg  [7:0]  response_status;
  reg  [31:0] response_data;
  integer     response_cycles;
  integer     longest_response = 0;
  integer     responses_missing = 0;

  task wait_response;
    begin
      response_cycles = 1;
      while (!reg_response && response_cycles < 64) begin
        @(posedge clock);
        #1;
        response_cycles = response_cycles + 1;
      end
      if (!reg_response) begin
        responses_missing = responses_missing + 1;
        response_status   = 8'hFF;
        response_data     = 32'hDEAD_DEAD;
      end else begin
        response_status = reg_status;
        response_data   = reg_read_data;
      end
      if (response_cycles > longest_response)
        longest_response = response_cycles;
    end
  endtask

  // The request is raised 1 ns after an edge and taken at the next one.
  task request(input write, input [15:0] address, input [31:0] data);
    begin
      reg_request    = 1'b1;
      reg_write      = write;
      reg_address    = address;
      reg_write_data = data;
      @(posedge clock);
      #1;
      reg_request = 1'b0;
      wait_response;
    end
  endtask

  task access(input write, input [15:0] address, input [31:0] data);
    begin
      @(posedge clock);
      #1;
      request(write, address, data);
    end
  endtask

  task write_expect(input [15:0] address, input [31:0] data, input [7:0] status, input [8*96-1:0] name);
    begin
      access(1'b1, address, data);
      if (response_status != status || response_data != data)
        $display("     address %h write %h answered %h status %0d, expected status %0d",
                 address, data, response_data, response_status, status);
      check(response_status == status && response_data == data, name);
    end
  endtask

  task read_expect(input [15:0] address, input [31:0] data, input [7:0] status, input [8*96-1:0] name);
    begin
      access(1'b0, address, 32'd0);
      if (response_status != status || response_data !== data)
        $display("     address %h read %h status %0d, expected %h status %0d",
                 address, response_data, response_status, data, status);
      check(response_status == status && response_data === data, name);
    end
  endtask

  // SPI TRANSACTIONS
  function [31:0] command_word(input integer frontend, input read, input [6:0] address, input [15:0] data);
    command_word = {6'd0, frontend[1:0], read, address, data};
  endfunction

  integer wait_cycles;

  task wait_idle(input [8*96-1:0] name);
    begin
      wait_cycles = 0;
      access(1'b0, SPI_STATUS, 32'd0);
      while (response_data[16] && wait_cycles < 2000) begin
        access(1'b0, SPI_STATUS, 32'd0);
        wait_cycles = wait_cycles + 1;
      end
      check(!response_data[16], name);
    end
  endtask

  task spi_write(input integer frontend, input [6:0] address, input [15:0] data, input [8*96-1:0] name);
    begin
      write_expect(SPI_COMMAND, command_word(frontend, 1'b0, address, data), OK, name);
      wait_idle(name);
    end
  endtask

  task spi_read(input integer frontend, input [6:0] address, input [8*96-1:0] name);
    begin
      write_expect(SPI_COMMAND, command_word(frontend, 1'b1, address, 16'd0), OK, name);
      wait_idle(name);
    end
  endtask

  // TESTS
  task test_registers;
    begin
      read_expect(SPI_COMMAND, 32'd0, OK, "SPI_COMMAND resets to 0");
      read_expect(SPI_STATUS, 32'd0, OK, "SPI_STATUS resets to 0");
      read_expect(SPI_POWER_DOWN, 32'd0, OK, "SPI_POWER_DOWN resets to 0");
      write_expect(SPI_STATUS, 32'h0001_2345, READ_ONLY, "write of SPI_STATUS answers READ_ONLY");
      read_expect(SPI_STATUS, 32'd0, OK, "SPI_STATUS unchanged by a write");
      write_expect(16'h0053, 32'hCAFE_0001, BAD_ADDRESS, "write of 0x0053 answers BAD_ADDRESS");
      read_expect(16'h0053, 32'd0, BAD_ADDRESS, "read of 0x0053 answers BAD_ADDRESS");
      write_expect(16'h005F, 32'hCAFE_0002, BAD_ADDRESS, "write of 0x005F answers BAD_ADDRESS");
      read_expect(16'h005F, 32'd0, BAD_ADDRESS, "read of 0x005F answers BAD_ADDRESS");
      check(fe_spi_select_n == 4'hF && fe_spi_clock == 4'd0 && fe_spi_mosi == 4'd0, "pins idle");
    end
  endtask

  reg [15:0] value;
  reg [15:0] earlier;
  integer    frontend;
  integer    unit;

  task test_write_read;
    for (frontend = 0; frontend < 4; frontend = frontend + 1) begin
      note_counts;
      spi_read(frontend, 7'h33, "read of a register at its initial value");
      read_expect(SPI_STATUS, {16'd0, register_of(frontend, 7'h33)}, OK, "initial value read back");
      check_counts(frontend, 1, 0, "one read, on the addressed front end only");

      for (unit = 0; unit < 3; unit = unit + 1) begin
        value = $random;
        note_counts;
        spi_write(frontend, 7'h10 + unit * 7'h2F, value, "write accepted");
        check_counts(frontend, 1, 0, "one write, on the addressed front end only");
        check(register_of(frontend, 7'h10 + unit * 7'h2F) == value, "front-end register written");
        read_expect(SPI_COMMAND, command_word(frontend, 1'b0, 7'h10 + unit * 7'h2F, value), OK,
                    "SPI_COMMAND reads back the command");

        note_counts;
        spi_read(frontend, 7'h10 + unit * 7'h2F, "read accepted");
        check_counts(frontend, 1, 0, "one read, on the addressed front end only");
        read_expect(SPI_STATUS, {16'd0, value}, OK, "written value read back");
        check(register_of(frontend, 7'h10 + unit * 7'h2F) == value, "read leaves the register");
      end

      // The read data stays until the next read ends.
      earlier = value;
      spi_write(frontend, 7'h7F, ~earlier, "write after a read");
      read_expect(SPI_STATUS, {16'd0, earlier}, OK, "a write leaves the read data");
      write_expect(SPI_COMMAND, command_word(frontend, 1'b1, 7'h7F, 16'hFFFF), OK, "read started");
      repeat (150) @(posedge clock);
      read_expect(SPI_STATUS, {15'd0, 1'b1, earlier}, OK, "read data kept while the next read runs");
      wait_idle("read ends");
      read_expect(SPI_STATUS, {16'd0, ~earlier}, OK, "read data replaced when the read ends");
    end
  endtask

  time    accepted_at;
  integer attempts;

  task test_busy;
    begin
      note_counts;
      write_expect(SPI_COMMAND, command_word(1, 1'b0, 7'h05, 16'h1111), OK, "first write accepted");
      accepted_at = $time;
      write_expect(SPI_COMMAND, command_word(2, 1'b0, 7'h06, 16'h2222), BUSY, "second write refused with BUSY");
      read_expect(SPI_COMMAND, command_word(1, 1'b0, 7'h05, 16'h1111), OK, "refused write leaves SPI_COMMAND");
      read_expect(SPI_STATUS, {15'd0, 1'b1, ~earlier}, OK, "SPI_STATUS shows BUSY");
      write_expect(SPI_COMMAND, command_word(2, 1'b1, 7'h06, 16'h3333), BUSY, "read command refused with BUSY");

      // A write to the same front end is tried in every cycle, so the first accepted one
      // shows where BUSY ends, and the model checks the idle select time.
      attempts = 0;
      response_status = BUSY;
      while (response_status == BUSY && attempts < 400) begin
        request(1'b1, SPI_COMMAND, command_word(1, 1'b0, 7'h07, 16'h4444));
        attempts = attempts + 1;
      end
      check(response_status == OK, "write accepted after BUSY ends");
      check_counts(1, 1, 0, "front end 1 saw the running transaction complete");
      check(frontend1.last_command == {8'h05, 16'h1111}, "running transaction completed unchanged");
      $display("     next write accepted %0d ns after the first", $time - accepted_at);
      check($time - accepted_at >= 4080 && $time - accepted_at <= 4080 + 40,
            "BUSY covers 4.08 us from the accepted write");
      wait_idle("second transaction ends");
      check(register_of(1, 7'h05) == 16'h1111, "running transaction written");
      check(register_of(2, 7'h06) != 16'h2222 && completed_of(2) == counts[2],
            "refused command never sent");
      check(register_of(1, 7'h07) == 16'h4444, "command after BUSY sent");
    end
  endtask

  task test_power_down;
    begin
      write_expect(SPI_POWER_DOWN, 32'h0000_0005, OK, "SPI_POWER_DOWN written");
      @(posedge clock);
      #1;
      check(fe_power_down == 4'h5, "power-down pins follow SPI_POWER_DOWN");
      read_expect(SPI_POWER_DOWN, 32'h0000_0005, OK, "SPI_POWER_DOWN read back");
      write_expect(SPI_POWER_DOWN, 32'hFFFF_FFFA, OK, "SPI_POWER_DOWN written with high bits");
      check(fe_power_down == 4'hA, "power-down pins follow SPI_POWER_DOWN");
      read_expect(SPI_POWER_DOWN, 32'h0000_000A, OK, "unused bits read as zero");

      note_counts;
      value = $random;
      spi_write(1, 7'h21, value, "write to a powered-down front end");
      check_counts(1, 1, 0, "transaction completes while powered down");
      check(register_of(1, 7'h21) == value && fe_power_down == 4'hA,
            "power-down pins unchanged by a transaction");
    end
  endtask

  integer rises;

  task test_reset;
    begin
      earlier = register_of(2, 7'h11);
      note_counts;
      write_expect(SPI_COMMAND, command_word(2, 1'b0, 7'h11, ~earlier), OK, "write started");

      rises = 0;
      while (rises < 10) begin
        @(posedge fe_spi_clock[2]);
        rises = rises + 1;
      end
      #27;
      reset = 1'b1;
      #1;
      check(fe_spi_select_n == 4'hF && fe_spi_clock == 4'd0 && fe_spi_mosi == 4'd0
            && fe_power_down == 4'd0, "pins idle at once on reset");
      // The reset controller holds a core reset for 32 osc cycles, which also gives the
      // front end its idle select time before the next transaction.
      repeat (52) @(posedge clock);
      check(fe_spi_select_n == 4'hF && fe_spi_clock == 4'd0 && fe_spi_mosi == 4'd0,
            "pins idle during reset");
      check_counts(2, 0, 1, "front end discarded the cut transaction");
      check(register_of(2, 7'h11) == earlier, "cut transaction wrote nothing");

      // Release on an edge, as the reset synchronizer does, and write SPI_COMMAND in the
      // first cycle after.
      #1;
      reset = 1'b0;
      note_counts;
      value = $random;
      request(1'b1, SPI_COMMAND, command_word(2, 1'b0, 7'h11, value));
      check(response_status == OK && response_data == command_word(2, 1'b0, 7'h11, value),
            "SPI_COMMAND accepted in the first cycle after the reset");
      read_expect(SPI_POWER_DOWN, 32'd0, OK, "SPI_POWER_DOWN cleared by the reset");
      read_expect(SPI_STATUS, {15'd0, 1'b1, 16'd0}, OK, "read data cleared, BUSY set");
      wait_idle("transaction after the reset ends");
      check_counts(2, 1, 0, "transaction after the reset completed");
      check(register_of(2, 7'h11) == value, "transaction after the reset written");
    end
  endtask

  // SEQUENCE
  integer model_errors;

  initial begin
    $timeformat(-9, 2, " ns", 12);
    repeat (3) @(posedge clock);
    #1;
    reset = 1'b0;

    test_registers;
    test_write_read;
    test_busy;
    test_power_down;
    test_reset;

    model_errors = frontend0.errors + frontend1.errors + frontend2.errors + frontend3.errors;
    check(model_errors == 0, "no pin timing errors in the front-end models");
    check(responses_missing == 0, "every request answered");
    check(longest_response <= 4, "every request answered within 4 cycles");
    $display("longest response %0d cycles, %0d transactions completed, %0d discarded", longest_response,
             frontend0.completed + frontend1.completed + frontend2.completed + frontend3.completed,
             frontend0.discarded + frontend1.discarded + frontend2.discarded + frontend3.discarded);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #2_000_000;
    failed = failed + 1;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
