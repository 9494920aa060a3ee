  // SPI REGISTERS
  localparam logic [15:0] REG_SPI_COMMAND = 16'h0050;
  localparam logic [15:0] REG_SPI_STATUS = 16'h0051;
  localparam logic [15:0] REG_SPI_POWER_DOWN = 16'h0052;

  localparam logic [31:0] SPI_BUSY = 32'h1_0000;
  localparam longint SPI_TRANSACTION = 3920 * NS;   // select low
  localparam bit [7:0] ALLOW_OK_RESET_BUSY = 8'b0001_0101;

  function automatic logic [31:0] spi_command(input int front_end, input bit read, input int address,
                                              input logic [15:0] data);
    return (front_end << 24) | (read << 23) | ((address & 7'h7F) << 16) | data;
  endfunction

  task automatic spi_wait_idle(input longint timeout, output bit ok);
    logic [31:0] data;
    int          status;
    longint      deadline;
    deadline = $time + timeout;
    ok = 0;
    while (!ok && $time < deadline) begin
      reg_read_status(REG_SPI_STATUS, ALLOW_OK, data, status);
      if (status != STATUS_OK) break;
      ok = (data & SPI_BUSY) == 0;
      if (!ok) #(500 * NS);
    end
    if (!ok) error($sformatf("SPI_STATUS.SPI_BUSY still set after %0d us", timeout / US));
  endtask

  // Checks the transaction that the front end's model saw last.
  task automatic spi_check_last(input int front_end, input bit read, input int address, input logic [15:0] data,
                                input int complete_before);
    if (spi_complete[front_end] != complete_before + 1) begin
      error($sformatf("front end %0d saw %0d whole transactions, expected 1", front_end,
                      spi_complete[front_end] - complete_before));
      return;
    end
    if (spi_last_read[front_end] != read || spi_last_address[front_end] != address
        || (!read && spi_last_data[front_end] != data))
      error($sformatf("front end %0d saw %s of %02h with %04h, expected %s of %02h with %04h", front_end,
                      spi_last_read[front_end] ? "a read" : "a write", spi_last_address[front_end],
                      spi_last_data[front_end], read ? "a read" : "a write", address, data));
    if (spi_last_end[front_end] - spi_last_start[front_end] < SPI_TRANSACTION - SPI_TOLERANCE
        || spi_last_end[front_end] - spi_last_start[front_end] > SPI_TRANSACTION + SPI_TOLERANCE)
      error($sformatf("front end %0d transaction lasted %0d ps", front_end,
                      spi_last_end[front_end] - spi_last_start[front_end]));
  endtask

  // One transaction, waited for; a read compares SPI_STATUS with the model.
  task automatic spi_transfer(input int front_end, input bit read, input int address, input logic [15:0] data);
    int          complete_before [0:3];
    int          status;
    bit          ok;
    logic [31:0] result;
    for (int f = 0; f < 4; f++) complete_before[f] = spi_complete[f];
    reg_write_status(REG_SPI_COMMAND, spi_command(front_end, read, address, data), ALLOW_OK, status);
    if (status != STATUS_OK) return;
    spi_wait_idle(20 * US, ok);
    if (!ok) return;
    spi_check_last(front_end, read, address, data, complete_before[front_end]);
    for (int f = 0; f < 4; f++)
      if (f != front_end && spi_complete[f] != complete_before[f])
        error($sformatf("a transaction for front end %0d reached front end %0d", front_end, f));
    if (read) begin
      reg_read(REG_SPI_STATUS, result);
      if (result[15:0] !== spi_register[front_end][address])
        error($sformatf("front end %0d register %02h read as %04h, holds %04h", front_end, address, result[15:0],
                        spi_register[front_end][address]));
    end
  endtask

  // A write and a read-back of one register of every front end.
  task automatic spi_write_read_each(input int address, input logic [15:0] seed_value);
    logic [15:0] value;
    for (int f = 0; f < 4; f++) begin
      value = seed_value ^ (16'h1111 * f) ^ {address[7:0], 8'h0};
      spi_transfer(f, 0, address + f, value);
      spi_transfer(f, 1, address + f, 16'h0);
      if (spi_register[f][address + f] !== value)
        error($sformatf("front end %0d register %02h holds %04h after writing %04h", f, address + f,
                        spi_register[f][address + f], value));
    end
  endtask

  function automatic int spi_total(input int front_end);
    return spi_complete[front_end] + spi_cut[front_end];
  endfunction

  // TESTS
  task automatic test_spi_registers;
    int          status;
    int          id;
    int          complete_before;
    bit          ok;
    logic [31:0] data;
    logic [31:0] command;
    reg_expect(REG_SPI_COMMAND, 32'hFFFFFFFF, 32'h0, "SPI_COMMAND after reset");
    reg_expect(REG_SPI_STATUS, 32'hFFFFFFFF, 32'h0, "SPI_STATUS after reset");
    reg_expect(REG_SPI_POWER_DOWN, 32'hFFFFFFFF, 32'h0, "SPI_POWER_DOWN after reset");
    if (fe_power_down !== 4'b0000) error($sformatf("fe_power_down %b after reset", fe_power_down));
    reg_write_status(REG_SPI_STATUS, 32'h1, 8'b0000_1000, status);
    reg_read_status(16'h0053, 8'b0000_0010, data, status);
    reg_read_status(16'h005F, 8'b0000_0010, data, status);

    // a power-on value, then a write and read-back on every front end
    for (int f = 0; f < 4; f++) spi_transfer(f, 1, 7'h05 + f, 16'h0);
    spi_write_read_each(7'h10, 16'hA50F);
    command = spi_command(3, 1, 7'h7F, 16'hBEEF);
    spi_transfer(3, 1, 7'h7F, 16'hBEEF);
    reg_expect(REG_SPI_COMMAND, 32'hFFFFFFFF, command, "SPI_COMMAND read-back");

    // a command while busy is refused and the running one completes
    complete_before = spi_total(2);
    send_command(OPCODE_WRITE, REG_SPI_COMMAND, spi_command(2, 0, 7'h30, 16'h1234), ALLOW_OK, id);
    send_command(OPCODE_WRITE, REG_SPI_COMMAND, spi_command(2, 0, 7'h30, 16'h4321), 8'b0000_0100, id);
    send_command(OPCODE_WRITE, REG_SPI_COMMAND, spi_command(1, 0, 7'h30, 16'h5678), 8'b0000_0100, id);
    wait_command(id, ok);
    reg_expect(REG_SPI_STATUS, SPI_BUSY, SPI_BUSY, "SPI_STATUS.SPI_BUSY during a transaction");
    spi_wait_idle(20 * US, ok);
    if (spi_total(2) != complete_before + 1 || spi_register[2][7'h30] !== 16'h1234)
      error($sformatf("front end 2: %0d transactions, register 30 holds %04h after a refused command",
                      spi_total(2) - complete_before, spi_register[2][7'h30]));
    if (spi_register[1][7'h30] !== spi_power_on_value(1, 7'h30)) error("a refused command reached front end 1");
    reg_expect(REG_SPI_COMMAND, 32'hFFFFFFFF, spi_command(2, 0, 7'h30, 16'h1234), "SPI_COMMAND after a refused write");
    note($sformatf("SPI: %0d %0d %0d %0d whole transactions", spi_complete[0], spi_complete[1], spi_complete[2],
                   spi_complete[3]));
  endtask

  task automatic test_spi_imaging;
    int base;
    int during;
    frames_at_run_start = frames_done;
    base = frames_done;
    start_run();
    wait_frames(base + 1, 2 * frame_budget());
    during = frames_done;
    spi_write_read_each(7'h40, 16'h3C96);
    spi_write_read_each(7'h48, 16'hC369);
    during = frames_done - during;
    wait_frames(frames_done + 1, 2 * frame_budget());
    stop_run(2 * frame_budget());
    if (during == 0) error("no frame arrived during the SPI transactions");
    note($sformatf("%0d frames during 16 SPI transactions", during));
  endtask

  // Front end 2 loses its bit clock in mid-transaction and is written and
  // read while the clock is absent.
  task automatic test_spi_clock_loss;
    int          front_end;
    int          complete_before;
    int          id;
    bit          ok;
    bit [3:0]    fe_bit;
    front_end = 2;
    fe_bit = 4'b1 << front_end;
    complete_before = spi_complete[front_end];
    send_command(OPCODE_WRITE, REG_SPI_COMMAND, spi_command(front_end, 0, 7'h50, 16'h6A6A), ALLOW_OK, id);
    wait_command(id, ok);
    #(1 * US);
    fe_stopped[front_end] = 1;
    spi_wait_idle(20 * US, ok);
    spi_check_last(front_end, 0, 7'h50, 16'h6A6A, complete_before);
    wait_status({16'h0, fe_bit, 12'h0}, 32'h0, 50 * US, "clock absent");
    spi_transfer(front_end, 0, 7'h51, 16'h9595);
    spi_transfer(front_end, 1, 7'h51, 16'h0);
    spi_transfer(front_end, 1, 7'h50, 16'h0);
    fe_stopped[front_end] = 0;
    wait_aligned(4'hF, 500 * US);
    reg_expect(REG_STICKY, fe_bit, fe_bit, "STICKY.FE_CLOCK_LOST");
    check_fe_offsets(4'hF);
    clear_sticky();
  endtask

  // SPI_POWER_DOWN drives the pin, the front end stops its bit clock and is
  // handled as a clock loss, and its SPI port still answers.
  task automatic test_spi_power_down;
    int       front_end;
    bit [3:0] fe_bit;
    front_end = 2;
    fe_bit = 4'b1 << front_end;
    reg_write(REG_SPI_POWER_DOWN, fe_bit);
    #(100 * NS);
    if (fe_power_down !== fe_bit) error($sformatf("fe_power_down %b after writing %b", fe_power_down, fe_bit));
    reg_expect(REG_SPI_POWER_DOWN, 32'hFFFFFFFF, fe_bit, "SPI_POWER_DOWN read-back");
    wait_status({16'h0, fe_bit, 12'h0}, 32'h0, 50 * US, "clock absent while powered down");
    spi_transfer(front_end, 0, 7'h60, 16'h0FF0);
    spi_transfer(front_end, 1, 7'h60, 16'h0);

    // a frame while powered down has that front end masked
    start_frame(fe_bit, only(fe_bit), only(0) | only(fe_bit), 1, ANY);
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(300 * US);

    reg_write(REG_SPI_POWER_DOWN, 0);
    #(100 * NS);
    if (fe_power_down !== 4'b0000) error($sformatf("fe_power_down %b after clearing", fe_power_down));
    wait_aligned(4'hF, 500 * US);
    reg_expect(REG_STICKY, fe_bit, fe_bit, "STICKY.FE_CLOCK_LOST after the power-down");
    check_fe_offsets(4'hF);
    clear_sticky();
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);
  endtask

  // Each reset that reaches the SPI port: ref, cap and usb resets leave a
  // transaction running; a core reset cuts it short, clears SPI_POWER_DOWN,
  // and the first command that follows works.
  task automatic test_spi_resets;
    int          id;
    int          first;
    int          last;
    int          complete_before;
    int          cut_before;
    int          oks;
    int          resets;
    int          busy;
    int          slot;
    int          status;
    bit          ok;
    bit          accepted;
    logic [15:0] last_ok;
    logic [31:0] data;

    // ref reset
    complete_before = spi_complete[0];
    send_command(OPCODE_WRITE, REG_SPI_COMMAND, spi_command(0, 0, 7'h21, 16'h2121), ALLOW_OK, id);
    send_command(OPCODE_WRITE, REG_DOMAIN_RESET, 32'h1, ALLOW_OK, id);
    wait_command(id, ok);
    spi_wait_idle(20 * US, ok);
    spi_check_last(0, 0, 7'h21, 16'h2121, complete_before);
    wait_aligned(4'hF, 500 * US);
    clear_sticky();

    // cap reset of the front end being written
    complete_before = spi_complete[1];
    send_command(OPCODE_WRITE, REG_SPI_COMMAND, spi_command(1, 0, 7'h22, 16'h2222), ALLOW_OK, id);
    send_command(OPCODE_WRITE, REG_DOMAIN_RESET, 32'h20, ALLOW_OK, id);
    wait_command(id, ok);
    spi_wait_idle(20 * US, ok);
    spi_check_last(1, 0, 7'h22, 16'h2222, complete_before);
    wait_aligned(4'hF, 500 * US);
    clear_sticky();

    // usb reset: the link is resynchronized, the transaction completes
    complete_before = spi_complete[3];
    send_command(OPCODE_WRITE, REG_SPI_COMMAND, spi_command(3, 0, 7'h23, 16'h2323), ALLOW_OK, id);
    send_command(OPCODE_WRITE, REG_DOMAIN_RESET, 32'h4, ALLOW_OK, id);
    rx_mode = RX_DISCARD;
    link_sync(ok);
    if (!ok) return;
    restart_pending = 1;
    spi_wait_idle(20 * US, ok);
    spi_check_last(3, 0, 7'h23, 16'h2323, complete_before);

    // core reset in mid-transaction, with commands streaming behind it
    reg_write(REG_SPI_POWER_DOWN, 32'h8);
    complete_before = spi_complete[1];
    cut_before = spi_cut[1];
    send_command(OPCODE_WRITE, REG_SPI_COMMAND, spi_command(1, 0, 7'h24, 16'h2424), ALLOW_OK, id);
    wait_command(id, ok);
    #(1500 * NS);
    send_command(OPCODE_WRITE, REG_DOMAIN_RESET, 32'h2, ALLOW_OK_OR_RESET, first);
    for (int k = 0; k < 30; k++)
      send_command(OPCODE_WRITE, REG_SPI_COMMAND, spi_command(1, 0, 7'h25, 16'h5000 + k), ALLOW_OK_RESET_BUSY, last);
    wait_all_commands(ok);
    if (!ok) return;
    #(10 * US);
    if (spi_cut[1] != cut_before + 1) error($sformatf("%0d transactions cut short by the core reset", spi_cut[1] - cut_before));
    if (spi_register[1][7'h24] !== spi_power_on_value(1, 7'h24))
      error("the transaction cut short by the core reset changed the register");
    oks = 0;
    resets = 0;
    busy = 0;
    accepted = 0;
    for (int k = first + 1; k <= last; k++) begin
      slot = k % CMD_SLOTS;
      status = cmd_status[slot];
      if (status == STATUS_RESET) begin
        resets++;
        if (accepted) error($sformatf("SPI_COMMAND %0d answered RESET after one was accepted", k - first));
      end else if (status == STATUS_OK) begin
        oks++;
        last_ok = cmd_data[slot][15:0];
      end else if (status == STATUS_BUSY) begin
        busy++;
        if (!accepted) error($sformatf("SPI_COMMAND %0d answered BUSY complete_before any was accepted after the reset",
                                       k - first));
      end
      if (status == STATUS_OK) accepted = 1;
    end
    if (oks == 0) error("no SPI_COMMAND accepted after the core reset");
    else begin
      if (spi_complete[1] - complete_before != oks)
        error($sformatf("%0d commands accepted, %0d transactions completed", oks, spi_complete[1] - complete_before));
      if (spi_register[1][7'h25] !== last_ok)
        error($sformatf("register 25 holds %04h, the last accepted command wrote %04h", spi_register[1][7'h25], last_ok));
    end
    note($sformatf("after the core reset: %0d RESET, %0d OK, %0d BUSY", resets, oks, busy));
    if (fe_power_down !== 4'b0000) error($sformatf("fe_power_down %b after a core reset", fe_power_down));
    reg_expect(REG_SPI_POWER_DOWN, 32'hFFFFFFFF, 32'h0, "SPI_POWER_DOWN after a core reset");
    reg_read(REG_SPI_STATUS, data);

    // the core's registers and the trace are back at their defaults
    trace_last_number = -1;
    restart_pending = 1;
    expected_number = first_number;
    frames_since_reset = 0;
    program_registers();
    wait_aligned(4'hF, 500 * US);
    clear_sticky();
    start_normal_frame();
    wait_frames(frames_done + 1, frame_budget());
    wait_idle(200 * US);
  endtask

  // TEST LISTS
  task automatic plan_spi_ci;
    add_test("spi_registers");
    add_test("spi_imaging");
    add_test("spi_clock_loss");
    add_test("spi_power_down");
    add_test("spi_resets");
  endtask

  function automatic bit spi_test_known(input string name);
    return name.substr(0, 3) == "spi_";
  endfunction

  task automatic run_spi_test(input string name);
    if (name == "spi_registers") test_spi_registers();
    else if (name == "spi_imaging") test_spi_imaging();
    else if (name == "spi_clock_loss") test_spi_clock_loss();
    else if (name == "spi_power_down") test_spi_power_down();
    else if (name == "spi_resets") test_spi_resets();
    else error("unknown test");
  endtask
