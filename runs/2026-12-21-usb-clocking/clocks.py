ctx.addClock("usb_clock", 80)
ctx.addClock("core_clock", 66.7)
