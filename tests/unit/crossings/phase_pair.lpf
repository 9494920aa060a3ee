FREQUENCY PORT "usb_clock" 60 MHz;
FREQUENCY NET "usb_io_clock" 60 MHz;
FREQUENCY NET "usb_sample_clock" 60 MHz;
LOCATE COMP "usb_clock" SITE "D13";
IOBUF PORT "usb_clock" IO_TYPE=LVCMOS33;
