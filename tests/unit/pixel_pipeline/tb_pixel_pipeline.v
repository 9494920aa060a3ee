`timescale 1ns / 1ps
module tb_pixel_pipeline;

  reg clock = 1'b0;
  reg reset = 1'b1;
  always #10 clock = ~clock;

  // DESIGN
  reg        issue_valid = 1'b0;
  reg [5:0]  issue_line = 6'd0;
  reg [8:0]  issue_depth = 9'd0;
  reg [2:0]  issue_angle = 3'd0;
  reg        issue_first = 1'b0;
  reg        issue_last = 1'b0;
  reg        pass_start = 1'b0;
  reg        transmit_write = 1'b0;
  reg [11:0] transmit_address = 12'd0;
  reg [15:0] transmit_data = 16'd0;
  reg        apodization_write = 1'b0;
  reg [10:0] apodization_address = 11'd0;
  reg [7:0]  apodization_data = 8'd0;
  reg        readback_request = 1'b0;
  reg [4:0]  readback_column = 5'd0;
  reg [10:0] readback_index = 11'd0;

  // Register values, reset values until registers.txt writes them
  reg [31:0] lines = 64, depths = 512, angles = 8, capture_length = 2048;
  reg [31:0] depth_start = 0, depth_step = 32, line_start = 32'h0000f9f8, line_step = 49;
  reg [31:0] column_pitch = 98, fe_mask = 0;
  reg        aperture_enable = 1'b0;
  reg [14:0] aperture_slope = 15'd10923, aperture_min = 15'd98;

  wire [31:0] channel_enable = {{8{~fe_mask[3]}}, {8{~fe_mask[2]}}, {8{~fe_mask[1]}}, {8{~fe_mask[0]}}};

  wire             sum_valid, sum_first, sum_last, readback_valid;
  wire [25:0]      sum_value;
  wire [5:0]       sum_line;
  wire [8:0]       sum_depth;
  wire [2:0]       sum_angle;
  wire [11:0]      readback_data;
  wire [32*10-1:0] history_address_even, history_address_odd;
  reg  [32*18-1:0] history_data_even, history_data_odd;

  pixel_pipeline dut (
    .clock(clock), .reset(reset),
    .issue_valid(issue_valid), .issue_line(issue_line), .issue_depth(issue_depth),
    .issue_angle(issue_angle), .issue_first(issue_first), .issue_last(issue_last),
    .pass_start(pass_start),
    .sum_valid(sum_valid), .sum_value(sum_value), .sum_line(sum_line), .sum_depth(sum_depth),
    .sum_angle(sum_angle), .sum_first(sum_first), .sum_last(sum_last),
    .depth_start(depth_start[14:0]), .depth_step(depth_step[14:0]), .line_start(line_start[15:0]),
    .line_step(line_step[15:0]), .column_pitch(column_pitch[14:0]),
    .capture_length(capture_length[11:0]), .channel_enable(channel_enable),
    .aperture_enable(aperture_enable), .aperture_slope(aperture_slope), .aperture_min(aperture_min),
    .transmit_write(transmit_write), .transmit_address(transmit_address), .transmit_data(transmit_data),
    .apodization_write(apodization_write), .apodization_address(apodization_address),
    .apodization_data(apodization_data),
    .readback_request(readback_request), .readback_column(readback_column),
    .readback_index(readback_index), .readback_valid(readback_valid), .readback_data(readback_data),
    .history_address_even(history_address_even), .history_address_odd(history_address_odd),
    .history_data_even(history_data_even), .history_data_odd(history_data_odd)
  );

  // HISTORY RAMS
  // 64 banks of 1K x 18, column j at j * 1024. Data follow the address by one
  // clock, as from the capture unit's dual-clock RAMs.
  reg [17:0] history_even [0:32*1024-1];
  reg [17:0] history_odd  [0:32*1024-1];
  integer column;

  always @(posedge clock)
    for (column = 0; column < 32; column = column + 1) begin
      history_data_even[column*18 +: 18] <= history_even[column*1024 + history_address_even[column*10 +: 10]];
      history_data_odd[column*18 +: 18]  <= history_odd[column*1024 + history_address_odd[column*10 +: 10]];
    end

  // CASE FILES
  reg [1023:0] folder;
  reg [15:0]   channels [0:8*2048*32];      // one spare word to check the length
  reg [31:0]   expected_sum [0:8*64*512];
  integer      file, status, k, noise_state;
  reg [15:0]   register_address;
  reg [31:0]   register_data;
  integer      passed = 0, failed = 0;

  task fail_now;
    input [8*80-1:0] reason;
    begin
      $display("FATAL: %0s", reason);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  endtask

  task write_registers;
    begin
      file = $fopen({folder, "/registers.txt"}, "r");
      if (file == 0)
        fail_now("no registers.txt");
      status = $fscanf(file, "%h %h\n", register_address, register_data);
      while (status == 2) begin
        @(posedge clock);
        #1 transmit_write = 1'b0;
        apodization_write = 1'b0;
        if (register_address >= 16'h1000 && register_address < 16'h2000) begin
          transmit_write   = 1'b1;
          transmit_address = register_address[11:0];
          transmit_data    = register_data[15:0];
        end else if (register_address >= 16'h2000 && register_address < 16'h2800) begin
          apodization_write   = 1'b1;
          apodization_address = register_address[10:0];
          apodization_data    = register_data[7:0];
        end else
          case (register_address)
            16'h0010: lines          = register_data;
            16'h0011: depths         = register_data;
            16'h0012: angles         = register_data;
            16'h0013: capture_length = register_data;
            16'h0016: depth_start    = register_data;
            16'h0017: depth_step     = register_data;
            16'h0018: line_start     = register_data;
            16'h0019: line_step      = register_data;
            16'h001A: column_pitch   = register_data;
            16'h001D: fe_mask        = register_data;
            default:
              // Mixer, FIR, angle weights and timing registers do not reach this unit
              if (!((register_address >= 16'h0010 && register_address < 16'h0030) ||
                    (register_address >= 16'h0040 && register_address < 16'h0047) ||
                    (register_address >= 16'h2800 && register_address < 16'h2C00)))
                fail_now("registers.txt writes an unknown address");
          endcase
        status = $fscanf(file, "%h %h\n", register_address, register_data);
      end
      if (!$feof(file))
        fail_now("registers.txt has a line that does not parse");
      $fclose(file);
      @(posedge clock);
      #1 transmit_write = 1'b0;
      apodization_write = 1'b0;
    end
  endtask

  task load_words;
    begin
      for (k = 0; k <= 8*2048*32; k = k + 1)
        channels[k] = 16'hFFFF;
      for (k = 0; k <= 8*64*512; k = k + 1)
        expected_sum[k] = 32'hFFFFFFFF;
      $readmemh({folder, "/channels.hex"}, channels);
      $readmemh({folder, "/channel_sum.hex"}, expected_sum);
      k = angles * capture_length * 32;
      if (channels[k-1] === 16'hFFFF || channels[k] !== 16'hFFFF)
        fail_now("channels.hex does not hold ANGLES x CAPTURE_LENGTH x 32 words");
      k = angles * lines * depths;
      if (expected_sum[k-1] === 32'hFFFFFFFF || expected_sum[k] !== 32'hFFFFFFFF)
        fail_now("channel_sum.hex does not hold ANGLES x LINES x DEPTHS words");
    end
  endtask

  // Samples outside the capture are noise, which valid columns never read.
  // With +unknown_outside they are left unknown instead, for a four-state run.
  reg unknown_outside;

  task fill_history;
    input integer angle;
    integer index;
    reg [17:0] word;
    begin
      for (column = 0; column < 32; column = column + 1)
        for (index = 0; index < 2048; index = index + 1) begin
          if (index < capture_length)
            word = {{6{channels[(angle * capture_length + index) * 32 + column][11]}},
                    channels[(angle * capture_length + index) * 32 + column][11:0]};
          else if (unknown_outside)
            word = 18'bx;
          else begin
            word[11:0] = $random(noise_state);
            word[17:12] = {6{word[11]}};
          end
          if (index % 2)
            history_odd[column*1024 + (index >> 1)]  = word;
          else
            history_even[column*1024 + (index >> 1)] = word;
        end
    end
  endtask

  // CHECKERS
  // Every sum must leave exactly LATENCY cycles after its pixel was issued,
  // and a readback with no pixel in flight READBACK_LATENCY cycles after its request.
  localparam LATENCY = 22;
  localparam READBACK_LATENCY = 14;

  reg [11:0] readback_expected;
  integer    readbacks_seen = 0, readback_cycle = 0;

  integer sums_seen = 0, issued = 0, cycle = 0;
  integer expected_line = 0, expected_depth = 0, expected_angle = 0;
  integer issue_cycle [0:8*64*512-1];

  always @(posedge clock) begin
    cycle = cycle + 1;
    if (!reset && ^{sum_valid, sum_value, sum_line, sum_depth, sum_angle, sum_first, sum_last,
                    readback_valid, readback_data} === 1'bx) begin
      failed = failed + 1;
      if (failed <= 10)
        $display("unknown on the outputs at cycle %0d", cycle);
    end
    if (issue_valid && !reset) begin
      issue_cycle[issued] = cycle;
      issued = issued + 1;
    end
    if (readback_request && !reset)
      readback_cycle = cycle;
    if (readback_valid && !reset) begin
      readbacks_seen = readbacks_seen + 1;
      if (readback_data === readback_expected && cycle == readback_cycle + READBACK_LATENCY)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("readback: %h, expected %h, latency %0d", readback_data, readback_expected,
                 cycle - readback_cycle);
      end
    end
    if (sum_valid && !reset) begin
      if (sums_seen >= angles * lines * depths) begin
        failed = failed + 1;
        $display("extra channel sum %h", sum_value);
      end else if (sum_value === expected_sum[sums_seen][25:0] &&
                   {sum_line, sum_depth, sum_angle, sum_first, sum_last} ===
                   {expected_line[5:0], expected_depth[8:0], expected_angle[2:0],
                    expected_angle == 0, expected_angle == angles - 1} &&
                   cycle == issue_cycle[sums_seen] + LATENCY)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        if (failed <= 10)
          $display("sum %0d (angle %0d line %0d depth %0d): %h, expected %h; side %0d %0d %0d %b %b; latency %0d",
                   sums_seen, expected_angle, expected_line, expected_depth, sum_value,
                   expected_sum[sums_seen][25:0], sum_line, sum_depth, sum_angle, sum_first, sum_last,
                   cycle - issue_cycle[sums_seen]);
      end
      sums_seen = sums_seen + 1;
      expected_depth = expected_depth + 1;
      if (expected_depth == depths) begin
        expected_depth = 0;
        expected_line = expected_line + 1;
        if (expected_line == lines) begin
          expected_line = 0;
          expected_angle = expected_angle + 1;
        end
      end
    end
  end

  // SEQUENCE
  integer gap_percent, random_state, angle, line, depth, request, wait_cycles;
  reg [4:0]  pick_column;
  reg [10:0] pick_index;

  initial begin
    if (!$value$plusargs("case=%s", folder))
      fail_now("+case=FOLDER missing");
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 0;
    unknown_outside = $test$plusargs("unknown_outside");
    random_state = 7;
    noise_state = 11;

    repeat (3) @(posedge clock);
    #1 reset = 1'b0;
    write_registers;
    load_words;

    for (angle = 0; angle < angles; angle = angle + 1) begin
      fill_history(angle);
      @(posedge clock);
      #1 pass_start = 1'b1;
      @(posedge clock);
      #1 pass_start = 1'b0;
      wait_cycles = 63 + ($unsigned($random(random_state)) % 4);
      repeat (wait_cycles) @(posedge clock);
      for (line = 0; line < lines; line = line + 1)
        for (depth = 0; depth < depths; depth = depth + 1) begin
          while (($unsigned($random(random_state)) % 100) < gap_percent) begin
            #1 issue_valid = 1'b0;
            @(posedge clock);
          end
          #1 issue_valid = 1'b1;
          issue_line  = line;
          issue_depth = depth;
          issue_angle = angle;
          issue_first = angle == 0;
          issue_last  = angle == angles - 1;
          @(posedge clock);
        end
      #1 issue_valid = 1'b0;
      repeat (30) @(posedge clock);
    end

    // Readbacks of the last capture, inside and outside the captured window
    for (request = 0; request < 16; request = request + 1) begin
      pick_column = $random(random_state);
      pick_index  = $random(random_state);
      if (request < 12 || unknown_outside)
        pick_index = pick_index % capture_length;
      readback_expected = pick_index[0] ? history_odd[pick_column*1024 + pick_index[10:1]][11:0]
                                        : history_even[pick_column*1024 + pick_index[10:1]][11:0];
      #1 readback_request = 1'b1;
      readback_column = pick_column;
      readback_index  = pick_index;
      @(posedge clock);
      #1 readback_request = 1'b0;
      repeat (24) @(posedge clock);
    end

    if (sums_seen != angles * lines * depths) begin
      failed = failed + 1;
      $display("saw %0d channel sums, expected %0d", sums_seen, angles * lines * depths);
    end
    if (readbacks_seen != 16) begin
      failed = failed + 1;
      $display("saw %0d readbacks, expected 16", readbacks_seen);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000000;
    fail_now("time-out");
  end

endmodule
