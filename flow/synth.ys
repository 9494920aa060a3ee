synth_ecp5 -nowidelut -iopad -top fpga_top

# The osc and bridge clocks reach their registers through the fabric, so that the usb PLL's
# feedback always finds a global network that reaches CLKFB. nextpnr reads the attribute from the
# net on the pad buffer's fabric side, which a port attribute does not reach.
select -assert-min 1 c:osc_clock_TRELLIS_IO_B %co:+[O] w:* %i
setattr -set noglobal 1 c:osc_clock_TRELLIS_IO_B %co:+[O] w:* %i
select -assert-min 1 c:usb_clock_TRELLIS_IO_B %co:+[O] w:* %i
setattr -set noglobal 1 c:usb_clock_TRELLIS_IO_B %co:+[O] w:* %i
check -assert
tee -o stat.txt stat
