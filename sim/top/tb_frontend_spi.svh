  // FRONT-END SPI PORTS
  // Mode 0, 24 clocks of 160 ns. The edges are registered on the 20 ns core
  // clock, so every interval is checked to 1 ns.
  localparam longint SPI_HALF_PERIOD = 80 * NS;
  localparam longint SPI_SELECT_LEAD = 80 * NS;     // select fall to first rising edge
  localparam longint SPI_SELECT_TAIL = 80 * NS;     // last falling edge to select rise
  localparam longint SPI_SELECT_IDLE = 160 * NS;
  localparam longint SPI_MOSI_CHANGE = 40 * NS;     // after the falling edge
  localparam longint SPI_MISO_DELAY = 25 * NS;      // front-end output delay
  localparam longint SPI_TOLERANCE = 1 * NS;
  localparam longint SPI_CHECK_FROM = 20 * US;

  logic [15:0] spi_register [0:3][0:127];
  int          spi_complete [0:3];
  int          spi_reads [0:3];
  int          spi_writes [0:3];
  int          spi_cut [0:3];
  int          spi_timing_errors [0:3];
  bit          spi_last_read [0:3];
  logic [6:0]  spi_last_address [0:3];
  logic [15:0] spi_last_data [0:3];
  longint      spi_last_end [0:3];
  longint      spi_last_start [0:3];

  function automatic logic [15:0] spi_power_on_value(input int f, input int address);
    return 16'hC35A ^ {f[3:0], 5'b0, address[6:0]};
  endfunction

  initial
    for (int f = 0; f < 4; f++) begin
      for (int a = 0; a < 128; a++) spi_register[f][a] = spi_power_on_value(f, a);
      spi_complete[f] = 0;
      spi_reads[f] = 0;
      spi_writes[f] = 0;
      spi_cut[f] = 0;
      spi_timing_errors[f] = 0;
      spi_last_end[f] = -1;
      spi_last_start[f] = -1;
    end

  function automatic bit frontend_powered_down(input int f);
    return fe_power_down[f] === 1'b1;
  endfunction

  function automatic void spi_error(input int f, input string message);
    spi_timing_errors[f]++;
    error($sformatf("front-end %0d SPI: %s", f, message));
  endfunction

  function automatic bit spi_near(input longint interval, input longint nominal);
    return interval >= nominal - SPI_TOLERANCE && interval <= nominal + SPI_TOLERANCE;
  endfunction

  for (genvar f = 0; f < 4; f++) begin : frontend_spi
    logic        miso = 1'b0;
    bit          active = 0;
    bit          read = 0;
    int          clocks = 0;
    logic [23:0] shift = 24'h0;
    logic [6:0]  address = 7'h0;
    longint      select_fall = -1;
    longint      select_rise = -1;
    longint      rise_time = -1;
    longint      fall_time = -1;
    longint      mosi_change = -1;
    logic        power_down_seen = 1'b0;

    assign fe_spi_miso[f] = miso;

    function automatic bit checking;
      return reset_n === 1'b1 && $time > SPI_CHECK_FROM;
    endfunction

    // select edges
    always @(fe_spi_select_n[f]) if (checking()) begin
      if (fe_spi_select_n[f] === 1'b0) begin
        if (fe_spi_clock[f] !== 1'b0) spi_error(f, "select fell with the clock not low");
        if (select_rise >= 0 && $time - select_rise < SPI_SELECT_IDLE - SPI_TOLERANCE)
          spi_error(f, $sformatf("select high for %0d ps between transactions", $time - select_rise));
        active = 1;
        read = 0;
        clocks = 0;
        shift = 24'h0;
        select_fall = $time;
        spi_last_start[f] = $time;
      end else if (fe_spi_select_n[f] === 1'b1) begin
        select_rise = $time;
        if (active) begin
          // a transaction cut short is discarded, as the front end does
          if (clocks < 24) begin
            spi_cut[f]++;
            note($sformatf("front-end %0d SPI: select rose after %0d clocks, transaction discarded", f, clocks));
          end else begin
            if ($time - fall_time < SPI_SELECT_TAIL - SPI_TOLERANCE)
              spi_error(f, $sformatf("select rose %0d ps after the last falling edge", $time - fall_time));
            if (fe_spi_clock[f] !== 1'b0) spi_error(f, "select rose with the clock not low");
            spi_last_read[f] = shift[23];
            spi_last_address[f] = shift[22:16];
            spi_last_data[f] = shift[23] ? spi_register[f][shift[22:16]] : shift[15:0];
            if (shift[23]) spi_reads[f]++;
            else begin
              spi_register[f][shift[22:16]] = shift[15:0];
              spi_writes[f]++;
            end
            spi_complete[f]++;
            spi_last_end[f] = $time;
          end
        end
        active = 0;
        miso <= #(SPI_MISO_DELAY) 1'b0;
      end else spi_error(f, "select unknown");
    end

    // Clock and data edges are judged a picosecond later, because a core
    // reset moves clock, data and select in the same time step.
    always @(fe_spi_clock[f]) if (checking()) begin : clock_edge
      longint when;
      logic   level;
      logic   data;
      when = $time;
      level = fe_spi_clock[f];
      data = fe_spi_mosi[f];
      #1;
      if (select_rise == when) ;
      else if (level !== 1'b0 && level !== 1'b1) spi_error(f, "clock unknown");
      else if (!active) begin
        if (level === 1'b1) spi_error(f, "clock rose with select high");
      end else if (level === 1'b1) begin
        if (clocks == 0 && !spi_near(when - select_fall, SPI_SELECT_LEAD))
          spi_error(f, $sformatf("first rising edge %0d ps after select fell", when - select_fall));
        if (clocks > 0 && !spi_near(when - fall_time, SPI_HALF_PERIOD))
          spi_error(f, $sformatf("clock %0d low for %0d ps", clocks - 1, when - fall_time));
        if (mosi_change >= select_fall && when - mosi_change < SPI_HALF_PERIOD - SPI_MOSI_CHANGE - SPI_TOLERANCE)
          spi_error(f, $sformatf("MOSI set up %0d ps before clock %0d", when - mosi_change, clocks));
        if (data !== 1'b0 && data !== 1'b1)
          spi_error(f, $sformatf("MOSI unknown at clock %0d", clocks));
        if (clocks >= 24) spi_error(f, "more than 24 clocks in a transaction");
        else begin
          shift = {shift[22:0], data === 1'b1};
          if (clocks == 0) read = data === 1'b1;
          if (clocks == 7) address = shift[6:0];
        end
        clocks++;
        rise_time = when;
      end else begin
        if (!spi_near(when - rise_time, SPI_HALF_PERIOD))
          spi_error(f, $sformatf("clock %0d high for %0d ps", clocks - 1, when - rise_time));
        fall_time = when;
        // read data bit 15 - (k - 8) during clock k, from the falling edge of clock k - 1
        if (read && clocks >= 8 && clocks <= 23)
          miso <= #(SPI_MISO_DELAY) spi_register[f][address][15 - (clocks - 8)];
        else if (read && clocks == 24)
          miso <= #(SPI_MISO_DELAY) 1'b0;
      end
    end

    always @(fe_spi_mosi[f]) if (checking()) begin : mosi_edge
      longint when;
      when = $time;
      mosi_change = when;
      #1;
      if (select_rise == when || !active || select_fall == when) ;
      else if (fe_spi_clock[f] === 1'b1 || rise_time == when)
        spi_error(f, $sformatf("MOSI changed while the clock was high (clock %0d)", clocks - 1));
      else if (clocks > 0 && when - fall_time < SPI_MOSI_CHANGE - SPI_TOLERANCE)
        spi_error(f, $sformatf("MOSI changed %0d ps after the falling edge of clock %0d", when - fall_time,
                               clocks - 1));
    end

    // power-down pin
    always @(fe_power_down[f]) if (checking()) begin
      if (fe_power_down[f] !== 1'b0 && fe_power_down[f] !== 1'b1) spi_error(f, "fe_power_down unknown");
      else if (fe_power_down[f] === 1'b1 && power_down_seen !== 1'b1) note($sformatf("front end %0d powered down", f));
      else if (fe_power_down[f] === 1'b0 && power_down_seen === 1'b1) note($sformatf("front end %0d powered up", f));
      power_down_seen = fe_power_down[f];
    end
  end
