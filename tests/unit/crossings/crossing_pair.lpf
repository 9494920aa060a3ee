FREQUENCY PORT "core_clock" 50 MHz;
FREQUENCY PORT "ref_clock" 31.25 MHz;
FREQUENCY PORT "capture_clock[0]" 93.75 MHz;
