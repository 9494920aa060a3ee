# CLOCKS
FREQUENCY PORT "osc_clock" 31.25 MHz;
FREQUENCY NET "osc_domain_clock" 31.25 MHz;
FREQUENCY NET "ref_clock" 31.25 MHz;
FREQUENCY NET "core_clock" 50 MHz;
FREQUENCY PORT "usb_clock" 60 MHz;
FREQUENCY NET "usb_io_clock" 60 MHz;
FREQUENCY NET "usb_sample_clock" 60 MHz;
FREQUENCY PORT "fe_bit_clock_p[0]" 187.5 MHz;
FREQUENCY PORT "fe_bit_clock_p[1]" 187.5 MHz;
FREQUENCY PORT "fe_bit_clock_p[2]" 187.5 MHz;
FREQUENCY PORT "fe_bit_clock_p[3]" 187.5 MHz;

# The capture clocks are the CLKDIVF outputs inside the subsystem, so these names must follow
# its hierarchy. nextpnr only warns about a name it cannot find, and the flow report fails on that.
FREQUENCY NET "subsystem.capture_clock[0]" 93.75 MHz;
FREQUENCY NET "subsystem.capture_clock[1]" 93.75 MHz;
FREQUENCY NET "subsystem.capture_clock[2]" 93.75 MHz;
FREQUENCY NET "subsystem.capture_clock[3]" 93.75 MHz;

# OSCILLATOR AND BOARD RESET
LOCATE COMP "osc_clock" SITE "A12";
IOBUF PORT "osc_clock" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "AA22";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# FRONT END 0 LVDS, BANK 6 (LEFT)
LOCATE COMP "fe_bit_clock_p[0]" SITE "H2";
LOCATE COMP "fe_frame_p[0]" SITE "R6";
LOCATE COMP "fe_data_p[0]" SITE "K2";
LOCATE COMP "fe_data_p[1]" SITE "K3";
LOCATE COMP "fe_data_p[2]" SITE "L2";
LOCATE COMP "fe_data_p[3]" SITE "K1";
LOCATE COMP "fe_data_p[4]" SITE "N3";
LOCATE COMP "fe_data_p[5]" SITE "P4";
LOCATE COMP "fe_data_p[6]" SITE "P6";
LOCATE COMP "fe_data_p[7]" SITE "R4";
IOBUF PORT "fe_bit_clock_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_frame_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# FRONT END 1 LVDS, BANK 6 (LEFT)
LOCATE COMP "fe_bit_clock_p[1]" SITE "H3";
LOCATE COMP "fe_frame_p[1]" SITE "V1";
LOCATE COMP "fe_data_p[8]" SITE "V4";
LOCATE COMP "fe_data_p[9]" SITE "U6";
LOCATE COMP "fe_data_p[10]" SITE "W4";
LOCATE COMP "fe_data_p[11]" SITE "W5";
LOCATE COMP "fe_data_p[12]" SITE "T3";
LOCATE COMP "fe_data_p[13]" SITE "R3";
LOCATE COMP "fe_data_p[14]" SITE "P2";
LOCATE COMP "fe_data_p[15]" SITE "T2";
IOBUF PORT "fe_bit_clock_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_frame_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# FRONT END 2 LVDS, BANK 3 (RIGHT)
LOCATE COMP "fe_bit_clock_p[2]" SITE "H25";
LOCATE COMP "fe_frame_p[2]" SITE "R21";
LOCATE COMP "fe_data_p[16]" SITE "K25";
LOCATE COMP "fe_data_p[17]" SITE "K24";
LOCATE COMP "fe_data_p[18]" SITE "L25";
LOCATE COMP "fe_data_p[19]" SITE "K26";
LOCATE COMP "fe_data_p[20]" SITE "N24";
LOCATE COMP "fe_data_p[21]" SITE "P23";
LOCATE COMP "fe_data_p[22]" SITE "P21";
LOCATE COMP "fe_data_p[23]" SITE "R23";
IOBUF PORT "fe_bit_clock_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_frame_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# FRONT END 3 LVDS, BANK 3 (RIGHT)
LOCATE COMP "fe_bit_clock_p[3]" SITE "H24";
LOCATE COMP "fe_frame_p[3]" SITE "V26";
LOCATE COMP "fe_data_p[24]" SITE "V23";
LOCATE COMP "fe_data_p[25]" SITE "U21";
LOCATE COMP "fe_data_p[26]" SITE "W23";
LOCATE COMP "fe_data_p[27]" SITE "W22";
LOCATE COMP "fe_data_p[28]" SITE "T24";
LOCATE COMP "fe_data_p[29]" SITE "R24";
LOCATE COMP "fe_data_p[30]" SITE "P25";
LOCATE COMP "fe_data_p[31]" SITE "T25";
IOBUF PORT "fe_bit_clock_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_frame_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[24]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[25]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[26]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[27]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[28]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[29]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[30]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_data_p[31]" IO_TYPE=LVDS DIFFRESISTOR=100;

# FRONT END 0 AND 1 CONTROL, BANK 7
LOCATE COMP "fe_spi_clock[0]" SITE "D4";
LOCATE COMP "fe_spi_select_n[0]" SITE "D3";
LOCATE COMP "fe_spi_mosi[0]" SITE "B1";
LOCATE COMP "fe_spi_miso[0]" SITE "B3";
LOCATE COMP "fe_power_down[0]" SITE "C4";
LOCATE COMP "fe_spi_clock[1]" SITE "C3";
LOCATE COMP "fe_spi_select_n[1]" SITE "D2";
LOCATE COMP "fe_spi_mosi[1]" SITE "E1";
LOCATE COMP "fe_spi_miso[1]" SITE "E3";
LOCATE COMP "fe_power_down[1]" SITE "D1";
IOBUF PORT "fe_spi_clock[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_select_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_mosi[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_miso[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "fe_power_down[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_clock[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_select_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_mosi[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_miso[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "fe_power_down[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# FRONT END 2 AND 3 CONTROL, BANK 2
LOCATE COMP "fe_spi_clock[2]" SITE "D23";
LOCATE COMP "fe_spi_select_n[2]" SITE "D24";
LOCATE COMP "fe_spi_mosi[2]" SITE "B26";
LOCATE COMP "fe_spi_miso[2]" SITE "B24";
LOCATE COMP "fe_power_down[2]" SITE "C23";
LOCATE COMP "fe_spi_clock[3]" SITE "C24";
LOCATE COMP "fe_spi_select_n[3]" SITE "D25";
LOCATE COMP "fe_spi_mosi[3]" SITE "E26";
LOCATE COMP "fe_spi_miso[3]" SITE "E24";
LOCATE COMP "fe_power_down[3]" SITE "D26";
IOBUF PORT "fe_spi_clock[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_select_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_mosi[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_miso[2]" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "fe_power_down[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_clock[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_select_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_mosi[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "fe_spi_miso[3]" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "fe_power_down[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# USB FIFO, BANK 1
LOCATE COMP "usb_clock" SITE "D13";
LOCATE COMP "usb_data[0]" SITE "B13";
LOCATE COMP "usb_data[1]" SITE "B14";
LOCATE COMP "usb_data[2]" SITE "A14";
LOCATE COMP "usb_data[3]" SITE "A15";
LOCATE COMP "usb_data[4]" SITE "D16";
LOCATE COMP "usb_data[5]" SITE "E16";
LOCATE COMP "usb_data[6]" SITE "B16";
LOCATE COMP "usb_data[7]" SITE "C16";
LOCATE COMP "usb_rxf_n" SITE "A16";
LOCATE COMP "usb_txe_n" SITE "A17";
LOCATE COMP "usb_rd_n" SITE "B17";
LOCATE COMP "usb_wr_n" SITE "C17";
LOCATE COMP "usb_oe_n" SITE "D17";
LOCATE COMP "usb_siwu_n" SITE "E17";
IOBUF PORT "usb_clock" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# PULSER AND STATUS, BANK 4
LOCATE COMP "pulser_trigger" SITE "AB24";
LOCATE COMP "pulser_enable" SITE "AA24";
LOCATE COMP "status_led[0]" SITE "AB25";
LOCATE COMP "status_led[1]" SITE "AA25";
IOBUF PORT "pulser_trigger" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "pulser_enable" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "status_led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "status_led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
