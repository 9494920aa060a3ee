FREQUENCY PORT "reference_clock" 60 MHz;
FREQUENCY NET "usb_io_clock" 60 MHz;
FREQUENCY NET "usb_sample_clock" 60 MHz;
LOCATE COMP "reference_clock" SITE "D13";
IOBUF PORT "reference_clock" IO_TYPE=LVCMOS33;
