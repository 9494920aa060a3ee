# CI set on the netlist and the four-state set

We ran the four-state set of the top-level testbench on the RTL in Icarus, and the CI set and parts
of the four-state set on the synthesized netlist (synthesis key 86fc4802deb2, commit bf7caec of the
RTL). The four-state set runs link set-up, programming, ref_reset, cap_reset, clock_loss,
usb_clock_stop_packet, usb_reset and core_reset under the output monitor, which counts as an error
every output pin of `fpga_top` that is x or z once its domain has left reset, and every unknown
`usb_data` line while `usb_oe_n` is high and the bridge has released the bus. On the RTL every test
passes and no output is unknown. On the netlist every test that ran passes, apart from two output_monitor
failures that came from the monitor itself and are fixed below, but neither set ran to its end as
one run: the CI run was stopped after 26 tests by a stop meant for another run, and the four-state set in
Icarus takes longer than the time we had. Tools were yosys 0.69, Verilator 5.046 and Icarus 13.0, on
the 15-core machine with a load average of 13 to 23 from other runs.

## Four-state set on the RTL

    make -C tests/top fourstate-icarus

| Run | Result | Wall time | Simulated |
|---|---|---|---|
| four-state set, Icarus, RTL | 9 passed, 0 failed | 6 min 14 s with the Icarus build | 2.0 ms |

```
---- usb_clock_stop_packet at 891492 ns
  note at 925097 ns: bridge clock stopped low after the edge at 925088 ns for 4000 ns, usb_rxf_n 1, usb_txe_n 0, data 00
PASS usb_clock_stop_packet
---- output_monitor at 2006481 ns
  note at 2006481 ns: usb outputs watched from 9906 ns
  note at 2006481 ns: core outputs watched from 7708 ns
  note at 2006481 ns: ref outputs watched from 7744 ns
  note at 2006481 ns: output monitor: 31201 settled values checked, 0 unknown
PASS output_monitor
9 passed, 0 failed
```

The monitor is left out of the Verilator build, and the CI set there (`make -C tests/top`) passes
with the new testbench, 45 passed, 0 failed, in 11 min 27 s with its build.

The monitor was seen to fail on two bad inputs, each built by `make -C tests/top fourstate-bad`
into a testbench of its own with a define that forces one pin in the testbench for 5 ns. The RTL is
not changed. Each run fails the smoke set with the monitor's error and no other.

| Bad input | Define | Result |
|---|---|---|
| `status_led[1]` x, 20 us after the core reset | FOURSTATE_BAD_OUTPUT | link_sync_id failed, 2 passed, 1 failed |
| `usb_data[3]` x during an FPGA write (`BAD_OUTPUT=usb_data`) | FOURSTATE_BAD_BUS | link_sync_id failed, 2 passed, 1 failed |

```
  error at 27708 ns in link_sync_id: output monitor: status_led[1] is x, core domain out of reset
  error at 100223 ns in link_sync_id: output monitor: usb_data is 1010x101 with usb_oe_n high, driven by the FPGA alone
```

## CI set on the netlist

    make -C tests/netlist TESTS=ci JOBS=4

Synthesis took 2 min 18 s, the simulation netlist and cell check 7 s, and the Verilator build
14 min 22 s on 4 jobs. The netlist holds 17,250 LUT4, 6,779 CCU2C, 29,088 TRELLIS_FF, 56
TRELLIS_DPR16X4, 188 DP16KD, 82 MULT18X18D, 81 TRELLIS_IO and the same ECP5 clock and I/O cells as
the RTL. The run passed the first 26 tests of the CI set in 58 min of simulation (11.8 of the 17.2 ms
that the RTL run simulates). At 22:34 the simulator was ended by a SIGTERM from a command that
stopped every process named tb_top on the machine, meant for another top-level run: neither the
run's wall-clock limit (2 h) nor its simulated-time limit had been reached, and the log ends without
the run script's time-out line.

```
PASS phase_sweep
---- usb_reset at 11523502 ns
PASS usb_reset
make: *** [Makefile:121: smoke] Terminated
```

The 19 tests after usb_reset were then run on the same netlist testbench in pairs, each pair after
its own link set-up and programming (`+only=A +then=B`), so they start from a fresh device and not
from the state the CI sequence leaves. Every one passed, so all 45 tests of the CI set pass on the
netlist, though not in one sequence.

```
---- core_reset at 290900 ns
  note at 363300 ns: 18 reads answered RESET in six core resets
  note at 575640 ns: open packet padded with 104 zero bytes
---- trace_dump_latency at 519872 ns
  note at 2068812 ns: 16 reads during trace packets, worst latency 48816 ns (bound 52523 ns), worst 2045 bytes between, 9 frames during the dump
  note at 2070412 ns: 4096 CHANNEL_SUM entries compared, 0 differ
```

| Tests | Netlist, Verilator |
|---|---|
| link_sync_id to usb_reset (26 tests, CI sequence) | 26 passed, 0 failed |
| core_reset, usb_clock_stop_command | passed (pair run, 274 s) |
| usb_clock_stop_command_high, usb_clock_stop_packet | passed (pair run, 177 s) |
| usb_clock_stop_packet_high, trace_registers | passed (pair run, 137 s) |
| trace_delay, trace_channel_sum | passed (pair run, 188 s) |
| trace_accumulator, trace_iq | passed (pair run, 277 s) |
| trace_events_force, trace_stop | passed (pair run, 196 s) |
| trace_capture_loss, trace_dump_latency | passed (pair run, 538 s) |
| spi_registers, spi_imaging | passed (pair run, 143 s) |
| spi_clock_loss | passed (run, 69 s) |
| spi_power_down, spi_resets | passed (pair run, 271 s) |

## Four-state set on the netlist

    make -C tests/netlist fourstate-icarus

The Icarus build of the netlist testbench takes 15 to 16.5 min and the simulation runs at 10 to
16 us of simulated time a minute, so the whole set (2.0 ms) needs about 2 h 20 min after the build.
That did not fit, so we ran the set from its start with a wall-clock limit of 85 min and, beside it,
single tests after link set-up and programming, each followed by output_monitor.

| Run | Result | Wall time |
|---|---|---|
| four-state set from the start | link_sync_id, program_case, ref_reset and cap_reset passed; ended by us in clock_loss to free a core for the pair runs of the CI set | 48 min |
| `+only=usb_clock_stop_packet +then=output_monitor` | 3 passed, output_monitor failed (core domain not watched) | 38 min 56 s |
| `+only=usb_reset +then=output_monitor` | 3 passed, output_monitor failed (core domain not watched) | 39 min 17 s |
| `+only=clock_loss +then=output_monitor`, after the fix below | 4 passed, 0 failed: all three domains watched, 9,988 values checked, 0 unknown | 34 min 53 s |
| `+only=output_monitor`, after the fix below | 3 passed, 0 failed: usb, core and ref outputs watched from 9,906, 7,708 and 7,744 ns, 6,307 values checked, 0 unknown | 18 min 12 s |

In the first three runs the usb and ref outputs were watched from the same instants as on the RTL
(9,906 and 7,744 ns), with no unknown value, but output_monitor found the core domain never watched:

```
  note at 570671 ns: usb outputs watched from 9906 ns
  error at 570671 ns in output_monitor: core reset never released, its outputs were not watched
  note at 570671 ns: ref outputs watched from 7744 ns
  note at 570671 ns: output monitor: 7346 settled values checked, 0 unknown
```

The monitor arms a domain when its reset falls after it was seen high. A netlist flip-flop takes its
reset value in an initial statement at time 0, and the core reset's only high level began there,
before the monitor's process first waited on it. The monitor now looks at the reset's value before
its first wait (3ee81b5). The RTL four-state set passes as before with the fix, and on the netlist
the core outputs are now watched from 7,708 ns, the same instant as on the RTL:

```
---- output_monitor at 290900 ns
  note at 290900 ns: usb outputs watched from 9906 ns
  note at 290900 ns: core outputs watched from 7708 ns
  note at 290900 ns: ref outputs watched from 7744 ns
  note at 290900 ns: output monitor: 6307 settled values checked, 0 unknown
PASS output_monitor
```

## Not run or not checked

- The CI set on the netlist did not run as one sequence after usb_reset. The pair runs start each
  test from a fresh device.
- The four-state set did not run as one sequence on the netlist. ref_reset and cap_reset ran with
  the core outputs unwatched, usb_clock_stop_packet and usb_reset likewise in runs of their own,
  and core_reset was not run on the netlist in Icarus. clock_loss passed there with every domain
  watched.
- The netlist CI run was ended by a stop meant for another run, so the CI set has not passed on the
  netlist as one sequence.
