# Out-of-context timing of the front-end SPI master

We placed and routed frontend_spi alone in the LFE5U-85F (speed grade 7, CABGA554) against 66.7 MHz, the 50 MHz core clock with a third of margin, with `make -C flow ooc-frontend_spi` (Yosys 0.69, nextpnr-0.11.1, static placer, one seed).

## Result

| Run | Fmax routed | Target | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| First | 238.8 MHz | 66.7 MHz | 169 | 7 | 151 | 0 | 0 |

The LUT4 count is nextpnr's after packing (Yosys reports 155 LUT4 and 7 CCU2C). The worst path runs from the step counter through its compare carry chain into the MOSI pin registers:

```
Info:   clk-to-q  0.46  0.46 Source fe_spi_select_n_TRELLIS_FF_Q_1_DI_LUT4_Z_D_CCU2C_COUT_A1_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.Q
Info:                          Sink fe_spi_mosi_TRELLIS_FF_Q_3.DI
Info: 1.79 ns logic, 2.40 ns routing
Info: Max frequency for clock 'clock': 238.78 MHz (PASS at 66.70 MHz)
```

nextpnr reports no hold violation. The shortest routed hop leaving a register is 0.74 ns.

## Not checked

- The pin paths. Out of context the pins are not placed, so the register-to-pad and pad-to-register delays are not in this run. The timing budget assumes them.
- Other seeds and placers, and placement next to the rest of the design.
