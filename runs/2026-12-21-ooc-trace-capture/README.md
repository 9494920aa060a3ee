# Out-of-context timing of the trace unit

We synthesized trace_capture alone for the LFE5U-85F (speed grade 7, CABGA554) with the flow's out-of-context target and placed and routed it against 66.7 MHz, the 50 MHz core clock with a third of margin. The unit includes the probe select, the trigger, the four 1K x 54 buffer banks and the packet writer. The taps in the pipeline, the four capture-domain FIFOs and the stream arbiter are outside it. `run.sh` repeats the synthesis and the HeAP run with Yosys 0.69 and nextpnr-0.11.1.

## Results

| Run | Placer | Fmax routed | Target | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| `make -C flow ooc-trace_capture` | static | did not finish | 66.7 MHz | 2,410 | 103 | 990 | 12 |
| Same netlist | HeAP, seed 1 | 119.8 MHz | 66.7 MHz | 2,410 | 103 | 990 | 12 |

The resource counts are from the flow run's stat.txt. The twelve DP16KD are the four banks of three 1K x 18 blocks each.

## Static placer

The static placer of the flow target never legalised the block RAMs. It spread the logic in the first few hundred iterations and then stayed at

```
Info: overlap: COMB=0.0%, FF=0.0%, RAM=75.0%, MUL=0.0%
```

for more than 28,000 iterations (28 minutes), so we stopped it. Nine of the twelve DP16KD sat on three positions. The blocks that hold the same slice of the entry in the four banks share every net except their write enable, and with no placed I/O in an out-of-context run nothing pulls them apart. Per-bank read enables in a scratch copy brought the overlap down to 50 % and then stalled again, and a second seed stalled at 50 % as well. The whole-design runs place the same RAMs next to fixed pins, and the flow's other units converge, so we did not change the flow. The HeAP placer on the flow's netlist finishes in under two minutes.

## Critical path

The worst path runs from a buffer bank through the four-to-one bank select into the register that holds the entry being sent. The wrapper has no output register, so the EBR clock-to-output of 5.05 ns comes first:

```
Info:   clk-to-q  5.05  5.05 Source banks[2].entries_bank.storage.0.1.DOB14
Info:      logic  0.21  8.23 Source fetched_data_LUT4_Z_5.F
Info: 5.46 ns logic, 2.89 ns routing
Info: Max frequency for clock 'clock': 119.77 MHz (PASS at 66.70 MHz)
```

The column select of the DELAY point, the trigger comparisons and the register decode all have more slack.

## Not checked

- Timing with the static placer, which the flow uses for every other unit.
- Hold time. The nextpnr log reports setup paths only.
- Other seeds with HeAP.
- The taps and the trace FIFOs in the whole design, and the load they add to the traced registers. No whole-design run has been made with the trace unit.
