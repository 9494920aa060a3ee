# CLOCKS
# A third above each clock of the subsystem. The bit clock's figure gives the edge clock, which
# drives only I/O cells, and the capture clock is also named so that its target does not rest on
# nextpnr deriving it through CLKDIVF.
FREQUENCY PORT "fe_bit_clock" 250 MHz;
FREQUENCY NET "capture_clock" 125 MHz;
FREQUENCY PORT "core_clock" 66.7 MHz;
FREQUENCY PORT "ref_clock" 41.7 MHz;

# HARNESS PINS
# The sites of the osc clock and of front end 1, which the harness does not use otherwise.
LOCATE COMP "ref_clock" SITE "A12";
IOBUF PORT "ref_clock" IO_TYPE=LVCMOS33;
LOCATE COMP "core_clock" SITE "H3";
LOCATE COMP "serial_in" SITE "V4";
LOCATE COMP "serial_out" SITE "U6";
LOCATE COMP "capture_out" SITE "W4";
IOBUF PORT "core_clock" IO_TYPE=LVCMOS25;
IOBUF PORT "serial_in" IO_TYPE=LVCMOS25;
IOBUF PORT "serial_out" IO_TYPE=LVCMOS25;
IOBUF PORT "capture_out" IO_TYPE=LVCMOS25;
