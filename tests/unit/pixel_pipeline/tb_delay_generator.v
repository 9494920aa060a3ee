`timescale 1ns / 1ps
module tb_delay_generator;

  reg clock = 1'b0;
  reg reset = 1'b1;
  always #10 clock = ~clock;

  // STIMULUS
  reg        issue_valid = 1'b0;
  reg [5:0]  issue_line = 6'd0;
  reg [8:0]  issue_depth = 9'd0;
  reg [2:0]  issue_angle = 3'd0;
  reg        issue_first = 1'b0;
  reg        issue_last = 1'b0;
  reg        pass_start = 1'b0;
  reg [14:0] depth_start, depth_step, column_pitch;
  reg [15:0] line_start, line_step;
  reg [11:0] capture_length;
  reg [31:0] channel_enable;
  reg        aperture_enable = 1'b0;
  reg [14:0] aperture_slope = 15'd10923;
  reg [14:0] aperture_min = 15'd98;
  reg        transmit_write = 1'b0;
  reg [11:0] transmit_address = 12'd0;
  reg [15:0] transmit_data = 16'd0;
  reg        readback_request = 1'b0;
  reg [4:0]  readback_column = 5'd0;
  reg [10:0] readback_index = 11'd0;

  wire [32*10-1:0] history_address_even, history_address_odd;
  wire [32*4-1:0]  column_fraction;
  wire [31:0]      column_odd, column_valid;
  wire             pixel_valid, pixel_begin, readback_slot;
  wire [19:0]      pixel_side;
  wire [4:0]       readback_slot_column;

  delay_generator dut (
    .clock(clock), .reset(reset),
    .issue_valid(issue_valid), .issue_line(issue_line), .issue_depth(issue_depth),
    .issue_angle(issue_angle), .issue_first(issue_first), .issue_last(issue_last),
    .pass_start(pass_start),
    .depth_start(depth_start), .depth_step(depth_step), .line_start(line_start),
    .line_step(line_step), .column_pitch(column_pitch), .capture_length(capture_length),
    .channel_enable(channel_enable),
    .aperture_enable(aperture_enable), .aperture_slope(aperture_slope), .aperture_min(aperture_min),
    .transmit_write(transmit_write), .transmit_address(transmit_address), .transmit_data(transmit_data),
    .readback_request(readback_request), .readback_column(readback_column), .readback_index(readback_index),
    .history_address_even(history_address_even), .history_address_odd(history_address_odd),
    .column_fraction(column_fraction), .column_odd(column_odd), .column_valid(column_valid),
    .pixel_valid(pixel_valid), .pixel_side(pixel_side), .pixel_begin(pixel_begin),
    .readback_slot(readback_slot), .readback_slot_column(readback_slot_column)
  );

  // CASE FILES
  reg [1023:0] folder;
  reg [15:0]   transmit [0:4095];
  reg [31:0]   parameter_word [0:10];
  integer lines, depths, angles, gap_percent, seed;
  integer file, status, k;

  task read_parameters;
    begin
      file = $fopen({folder, "/parameters.txt"}, "r");
      if (file == 0) begin
        $display("FATAL: no parameters.txt in %0s", folder);
        $display("0 passed, 1 failed");
        $finish;
      end
      for (k = 0; k < 11; k = k + 1) begin
        status = $fscanf(file, "%h\n", parameter_word[k]);
        if (status != 1) begin
          $display("FATAL: parameters.txt line %0d unreadable", k + 1);
          $display("0 passed, 1 failed");
          $finish;
        end
      end
      $fclose(file);
      depth_start    = parameter_word[0][14:0];
      depth_step     = parameter_word[1][14:0];
      line_start     = parameter_word[2][15:0];
      line_step      = parameter_word[3][15:0];
      column_pitch   = parameter_word[4][14:0];
      capture_length = parameter_word[5][11:0];
      channel_enable = parameter_word[6];
      lines          = parameter_word[7];
      depths         = parameter_word[8];
      angles         = parameter_word[9];
      seed           = parameter_word[10];
    end
  endtask

  // ORDER FAULTS
  // A run with +order_fault=NAME issues out of order, and passes only if the
  // delay generator's order check reports exactly the breaks planted.
  localparam FAULT_DESCENDING_LINE = 1;
  localparam FAULT_DEPTH_SKIPPED   = 2;
  localparam FAULT_SHORT_LINES     = 3;
  localparam FAULT_LINE_NOT_ZERO   = 4;

  reg [255:0] fault_name;
  integer     order_fault = 0;
  integer     line_count, depth_count, issued_line, expected_order_errors;

  // CHECKER
  integer passed = 0;
  integer failed = 0;
  integer expected_file;
  integer expected_line = 0, expected_depth = 0, expected_angle = 0;
  integer pixels_seen = 0;
  reg [35:0] expected_word;
  reg        pixel_ok;
  integer column;

  always @(posedge clock)
    if (pixel_valid && !reset && order_fault == 0) begin
      pixel_ok = 1'b1;
      if (pixel_side !== {expected_line[5:0], expected_depth[8:0], expected_angle[2:0],
                          expected_angle == 0, expected_angle == angles - 1}) begin
        pixel_ok = 1'b0;
        $display("pixel %0d: side %h, expected line %0d depth %0d angle %0d",
                 pixels_seen, pixel_side, expected_line, expected_depth, expected_angle);
      end
      if (pixel_begin !== (expected_depth == 0))
        pixel_ok = 1'b0;
      for (column = 0; column < 32; column = column + 1) begin
        status = $fscanf(expected_file, "%h\n", expected_word);
        if (status != 1) begin
          pixel_ok = 1'b0;
          $display("expected.hex ends early at pixel %0d", pixels_seen);
        end else if (column_valid[column] !== expected_word[32]) begin
          pixel_ok = 1'b0;
          if (failed < 10)
            $display("pixel %0d (l %0d k %0d a %0d) column %0d: valid %b, expected %b",
                     pixels_seen, expected_line, expected_depth, expected_angle, column,
                     column_valid[column], expected_word[32]);
        end else if (expected_word[32] &&
                     ({history_address_even[column*10 +: 10], history_address_odd[column*10 +: 10],
                       column_fraction[column*4 +: 4], column_odd[column]}
                      !== {expected_word[29:20], expected_word[17:8], expected_word[7:4], expected_word[0]})) begin
          pixel_ok = 1'b0;
          if (failed < 10)
            $display("pixel %0d (l %0d k %0d a %0d) column %0d: even %h odd %h f %h p %b, expected %h",
                     pixels_seen, expected_line, expected_depth, expected_angle, column,
                     history_address_even[column*10 +: 10], history_address_odd[column*10 +: 10],
                     column_fraction[column*4 +: 4], column_odd[column], expected_word);
        end
      end
      if (pixel_ok) passed = passed + 1; else failed = failed + 1;
      pixels_seen = pixels_seen + 1;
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

  // Readback expectations
  reg [10:0] readback_expected_index;
  reg [4:0]  readback_expected_column;
  integer    readbacks_seen = 0;

  always @(posedge clock)
    if (readback_slot && !reset) begin
      readbacks_seen = readbacks_seen + 1;
      if (readback_slot_column === readback_expected_column &&
          history_address_even[readback_expected_column*10 +: 10] === (readback_expected_index + 11'd1) >> 1 &&
          history_address_odd[readback_expected_column*10 +: 10] === readback_expected_index >> 1 &&
          column_odd[readback_expected_column] === readback_expected_index[0] &&
          column_fraction[readback_expected_column*4 +: 4] === 4'd0)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("readback of column %0d sample %0d: addresses %h %h",
                 readback_expected_column, readback_expected_index,
                 history_address_even[readback_expected_column*10 +: 10],
                 history_address_odd[readback_expected_column*10 +: 10]);
      end
    end

  // SEQUENCE
  integer angle, line, depth, wait_cycles, random_state, request;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FATAL: +case=FOLDER missing");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 0;
    read_parameters;
    if ($value$plusargs("order_fault=%s", fault_name)) begin
      if (fault_name == "descending_line") order_fault = FAULT_DESCENDING_LINE;
      else if (fault_name == "depth_skipped") order_fault = FAULT_DEPTH_SKIPPED;
      else if (fault_name == "short_lines") order_fault = FAULT_SHORT_LINES;
      else if (fault_name == "line_not_zero") order_fault = FAULT_LINE_NOT_ZERO;
      else begin
        $display("FATAL: unknown order fault %0s", fault_name);
        $display("0 passed, 1 failed");
        $finish;
      end
      if (lines < 3 || depths < 16) begin
        $display("FATAL: an order fault needs at least 3 lines of 16 depths");
        $display("0 passed, 1 failed");
        $finish;
      end
    end
    random_state = seed;
    $readmemh({folder, "/transmit.hex"}, transmit);
    expected_file = $fopen({folder, "/expected.hex"}, "r");
    if (expected_file == 0) begin
      $display("FATAL: no expected.hex");
      $display("0 passed, 1 failed");
      $finish;
    end

    repeat (3) @(posedge clock);
    #1 reset = 1'b0;

    // Table through the write port
    for (k = 0; k < 4096; k = k + 1) begin
      @(posedge clock);
      #1 transmit_write = 1'b1;
      transmit_address = k;
      transmit_data = transmit[k];
    end
    @(posedge clock);
    #1 transmit_write = 1'b0;

    for (angle = 0; angle < angles; angle = angle + 1) begin
      @(posedge clock);
      #1 pass_start = 1'b1;
      @(posedge clock);
      #1 pass_start = 1'b0;
      wait_cycles = 63 + ($unsigned($random(random_state)) % 8);
      repeat (wait_cycles) @(posedge clock);
      line_count  = order_fault == FAULT_LINE_NOT_ZERO ? lines - 1 : lines;
      depth_count = order_fault == FAULT_SHORT_LINES ? 8 : depths;
      for (line = 0; line < line_count; line = line + 1)
        for (depth = 0; depth < depth_count; depth = depth + 1) begin
          case (order_fault)
            FAULT_DESCENDING_LINE: issued_line = lines - 1 - line;
            FAULT_LINE_NOT_ZERO:   issued_line = line + 1;
            default:               issued_line = line;
          endcase
          if (order_fault == FAULT_DEPTH_SKIPPED && line == 1 && depth == 5)
            depth = 6;
          while (($unsigned($random(random_state)) % 100) < gap_percent) begin
            #1 issue_valid = 1'b0;
            @(posedge clock);
          end
          #1 issue_valid = 1'b1;
          issue_line  = issued_line;
          issue_depth = depth;
          issue_angle = angle;
          issue_first = angle == 0;
          issue_last  = angle == angles - 1;
          @(posedge clock);
        end
      #1 issue_valid = 1'b0;
      repeat (40) @(posedge clock);
    end

    // Readbacks with no pixel in flight
    for (request = 0; request < 8; request = request + 1) begin
      readback_expected_column = $random(random_state);
      readback_expected_index  = $random(random_state);
      #1 readback_request = 1'b1;
      readback_column = readback_expected_column;
      readback_index  = readback_expected_index;
      @(posedge clock);
      #1 readback_request = 1'b0;
      repeat (20) @(posedge clock);
    end

    // order faults: breaks seen against breaks planted
    if (order_fault != 0) begin
      case (order_fault)
        FAULT_DESCENDING_LINE: expected_order_errors = angles * lines;
        FAULT_SHORT_LINES:     expected_order_errors = angles * (lines - 1) + angles - 1;
        default:               expected_order_errors = angles;
      endcase
      $display("order fault %0s: %0d breaks reported, %0d planted", fault_name, dut.order_errors,
               expected_order_errors);
      if (dut.order_errors == expected_order_errors) $display("1 passed, 0 failed");
      else $display("0 passed, 1 failed");
    end else begin
      if (dut.order_errors != 0) begin
        failed = failed + 1;
        $display("the order check reported %0d breaks in an ordered run", dut.order_errors);
      end
      if (pixels_seen != angles * lines * depths) begin
        failed = failed + 1;
        $display("saw %0d pixels, expected %0d", pixels_seen, angles * lines * depths);
      end
      if (readbacks_seen != 8) begin
        failed = failed + 1;
        $display("saw %0d readbacks, expected 8", readbacks_seen);
      end
      $display("%0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("FATAL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
