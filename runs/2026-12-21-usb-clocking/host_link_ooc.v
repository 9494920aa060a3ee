// host_link with the usb I/O registers of the FPGA top, so the half-cycle offer path is timed.
module host_link_ooc (
  input  wire        usb_clock,
  input  wire        usb_reset,
  input  wire [7:0]  usb_data_pin_in,
  output reg  [7:0]  usb_data_pin_out,
  output reg  [7:0]  usb_data_pin_release,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output reg         usb_rd_n,
  output reg         usb_wr_n,
  output reg         usb_oe_n,
  output reg         usb_siwu_n,
  input  wire        core_clock,
  input  wire        core_reset,
  output wire        reg_request,
  output wire        reg_write,
  output wire [15:0] reg_address,
  output wire [31:0] reg_write_data,
  input  wire        reg_response,
  input  wire [7:0]  reg_status,
  input  wire [31:0] reg_read_data,
  input  wire        stream_write,
  input  wire [35:0] stream_word,
  output wire [10:0] stream_free,
  output wire        stream_ready,
  output wire        event_bad_opcode
);

  reg  [7:0] data_in_f;
  reg        rxf_n_f;
  reg  [7:0] data_in_q;
  reg        rxf_n_q;
  reg        txe_n_q;
  wire [7:0] data_out;
  wire       data_oe;
  wire       rd_n;
  wire       wr_n;
  wire       oe_n;
  wire       siwu_n;

  // USB I/O REGISTERS
  always @(negedge usb_clock) begin
    data_in_f <= usb_data_pin_in;
    rxf_n_f   <= usb_rxf_n;
    txe_n_q   <= usb_txe_n;
  end

  always @(posedge usb_clock) begin
    data_in_q            <= data_in_f;
    rxf_n_q              <= rxf_n_f;
    usb_data_pin_out     <= data_out;
    usb_data_pin_release <= {8{!data_oe}};
    usb_rd_n             <= rd_n;
    usb_wr_n             <= wr_n;
    usb_oe_n             <= oe_n;
    usb_siwu_n           <= siwu_n;
  end

  host_link link (
    .usb_clock        (usb_clock),
    .usb_reset        (usb_reset),
    .usb_data_in      (data_in_q),
    .usb_data_out     (data_out),
    .usb_data_oe      (data_oe),
    .usb_rxf_n        (rxf_n_q),
    .usb_txe_n        (txe_n_q),
    .usb_rd_n         (rd_n),
    .usb_wr_n         (wr_n),
    .usb_oe_n         (oe_n),
    .usb_siwu_n       (siwu_n),
    .core_clock       (core_clock),
    .core_reset       (core_reset),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_response     (reg_response),
    .reg_status       (reg_status),
    .reg_read_data    (reg_read_data),
    .stream_write     (stream_write),
    .stream_word      (stream_word),
    .stream_free      (stream_free),
    .stream_ready     (stream_ready),
    .event_bad_opcode (event_bad_opcode)
  );

endmodule
