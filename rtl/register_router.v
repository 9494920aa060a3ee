// Register bus split between the register file, the SPI master and the trace unit by address.
module register_router #(
  parameter TRACE_PRESENT = 1
) (
  input  wire        clock,
  input  wire        reset,

  // FROM THE HOST LINK
  input  wire        reg_request,
  input  wire        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] reg_address,            // the low bits are decoded by each target
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0] reg_write_data,
  output reg         reg_response,
  output reg  [7:0]  reg_status,
  output reg  [31:0] reg_read_data,

  // REGISTER FILE
  output wire        file_request,
  input  wire        file_response,
  input  wire [7:0]  file_status,
  input  wire [31:0] file_read_data,

  // SPI MASTER, 0x0050 TO 0x005F
  output wire        spi_request,
  input  wire        spi_response,
  input  wire [7:0]  spi_status,
  input  wire [31:0] spi_read_data,

  // TRACE UNIT, 0x0060 TO 0x006F
  output wire        trace_request,
  input  wire        trace_response,
  input  wire [7:0]  trace_status,
  input  wire [31:0] trace_read_data
);

  localparam [7:0] STATUS_BAD_ADDRESS = 8'd1;

  wire to_spi   = reg_address[15:4] == 12'h005;
  wire to_trace = reg_address[15:4] == 12'h006;
  wire absent   = to_trace && TRACE_PRESENT == 0;

  assign spi_request   = reg_request && to_spi;
  assign trace_request = reg_request && to_trace && !absent;
  assign file_request  = reg_request && !to_spi && !to_trace;

  // RESPONSE MERGE
  // One request is open at a time, so at most one target answers in a cycle.
  always @(posedge clock or posedge reset)
    if (reset) begin
      reg_response  <= 1'b0;
      reg_status    <= 8'd0;
      reg_read_data <= 32'd0;
    end else begin
      reg_response <= file_response | spi_response | trace_response | (reg_request && absent);
      if (file_response) begin
        reg_status    <= file_status;
        reg_read_data <= file_read_data;
      end else if (spi_response) begin
        reg_status    <= spi_status;
        reg_read_data <= spi_read_data;
      end else if (trace_response) begin
        reg_status    <= trace_status;
        reg_read_data <= trace_read_data;
      end else if (reg_request && absent) begin
        reg_status    <= STATUS_BAD_ADDRESS;
        reg_read_data <= reg_write ? reg_write_data : 32'd0;
      end
    end

endmodule
