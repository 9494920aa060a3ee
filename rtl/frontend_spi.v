// SPI master to the four front ends, with the register slave for 0x0050 to 0x005F.
module frontend_spi (
  input  wire        clock,
  input  wire        reset,

  // REGISTER BUS
  input  wire        reg_request,
  input  wire        reg_write,
  input  wire [15:0] reg_address,
  input  wire [31:0] reg_write_data,
  output reg         reg_response,
  output reg  [7:0]  reg_status,
  output reg  [31:0] reg_read_data,

  // FRONT-END PINS
  output reg  [3:0]  fe_spi_clock,
  output reg  [3:0]  fe_spi_select_n,
  output reg  [3:0]  fe_spi_mosi,
  input  wire [3:0]  fe_spi_miso,
  output reg  [3:0]  fe_power_down
);

  localparam [7:0] STATUS_OK          = 8'd0;
  localparam [7:0] STATUS_BAD_ADDRESS = 8'd1;
  localparam [7:0] STATUS_BUSY        = 8'd2;
  localparam [7:0] STATUS_READ_ONLY   = 8'd3;

  // TRANSACTION STEPS
  // A step is one core cycle counted from the accepted write, and the pin registers take
  // a step's levels at its end. The select falls after step 0 and clock k falls after
  // step 8 + 8k. MISO is shifted in one step after its input register sampled it.
  localparam [7:0] FIRST_READ_STEP = 8'd72;    // sample taken 20 ns before clock 8 falls
  localparam [7:0] CLOCK_END       = 8'd192;   // last falling edge
  localparam [7:0] READ_DONE       = 8'd193;
  localparam [7:0] SELECT_END      = 8'd196;   // select rises 80 ns after the last falling edge
  localparam [7:0] BUSY_LAST       = 8'd202;   // then 160 ns of idle select

  // REGISTER VALUES
  reg  [25:0] command;
  reg  [15:0] read_data;
  reg         busy;

  // TRANSACTION STATE
  reg  [7:0]  step;
  reg  [3:0]  front_end;                       // one-hot
  reg         reading;
  reg  [23:0] shift_out;
  reg  [15:0] shift_in;
  reg  [3:0]  miso_sample;

  // REQUEST DECODE
  wire address_command    = reg_address == 16'h0050;
  wire address_status     = reg_address == 16'h0051;
  wire address_power_down = reg_address == 16'h0052;
  wire start              = reg_request && reg_write && address_command && !busy;

  // REGISTER SLAVE
  always @(posedge clock or posedge reset)
    if (reset) begin
      reg_response  <= 1'b0;
      reg_status    <= STATUS_OK;
      reg_read_data <= 32'd0;
      command       <= 26'd0;
      fe_power_down <= 4'd0;
    end else begin
      reg_response <= reg_request;

      if (reg_request) begin
        reg_status    <= STATUS_OK;
        reg_read_data <= reg_write ? reg_write_data : 32'd0;

        if (address_command) begin
          if (reg_write && busy)
            reg_status <= STATUS_BUSY;
          else if (reg_write)
            command <= reg_write_data[25:0];
          else
            reg_read_data <= {6'd0, command};
        end else if (address_status) begin
          if (reg_write)
            reg_status <= STATUS_READ_ONLY;
          else
            reg_read_data <= {15'd0, busy, read_data};
        end else if (address_power_down) begin
          if (reg_write)
            fe_power_down <= reg_write_data[3:0];
          else
            reg_read_data <= {28'd0, fe_power_down};
        end else begin
          reg_status <= STATUS_BAD_ADDRESS;
        end
      end
    end

  // TRANSACTION SEQUENCE
  wire shift_out_step = step[2:0] == 3'd1 && step != 8'd1 && step < CLOCK_END;
  wire shift_in_step  = step[2:0] == 3'd0 && step >= FIRST_READ_STEP && step <= CLOCK_END;
  wire miso_bit       = |(miso_sample & front_end);

  always @(posedge clock or posedge reset)
    if (reset) begin
      busy      <= 1'b0;
      step      <= 8'd0;
      front_end <= 4'd0;
      reading   <= 1'b0;
      shift_out <= 24'd0;
      shift_in  <= 16'd0;
      read_data <= 16'd0;
    end else if (start) begin
      busy      <= 1'b1;
      step      <= 8'd0;
      front_end <= 4'b0001 << reg_write_data[25:24];
      reading   <= reg_write_data[23];
      shift_out <= reg_write_data[23:0];
    end else if (busy) begin
      step <= step + 8'd1;
      if (step == BUSY_LAST)
        busy <= 1'b0;

      if (shift_out_step)
        shift_out <= {shift_out[22:0], 1'b0};
      if (shift_in_step)
        shift_in <= {shift_in[14:0], miso_bit};
      if (step == READ_DONE && reading)
        read_data <= shift_in;
    end

  // PINS
  // Every pin is a flop output, reset to the idle levels at once.
  wire select_level = busy && step < SELECT_END;
  wire clock_level  = busy && step[2] && step < CLOCK_END;
  wire mosi_level   = select_level && shift_out[23];

  always @(posedge clock or posedge reset)
    if (reset) begin
      fe_spi_clock    <= 4'd0;
      fe_spi_select_n <= 4'hF;
      fe_spi_mosi     <= 4'd0;
      miso_sample     <= 4'd0;
    end else begin
      fe_spi_clock    <= clock_level ? front_end : 4'd0;
      fe_spi_select_n <= select_level ? ~front_end : 4'hF;
      fe_spi_mosi     <= mosi_level ? front_end : 4'd0;
      miso_sample     <= fe_spi_miso;
    end

endmodule
