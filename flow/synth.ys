synth_ecp5 -nowidelut -iopad -top fpga_top

# The bridge clock's pad drives one toggle register through the fabric and stays off the global
# networks, which the usb PLL's outputs need. nextpnr reads the attribute from the net on the pad
# buffer's fabric side, which a port attribute does not reach.
select -assert-min 1 c:usb_clock_TRELLIS_IO_B %co:+[O] w:* %i
setattr -set noglobal 1 c:usb_clock_TRELLIS_IO_B %co:+[O] w:* %i
check -assert
tee -o stat.txt stat
