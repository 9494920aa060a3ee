# Release items and the back-pressure bound

A clean `make full` at 57e40ae took 3 h 26 min on 15 cores and left three gaps.
The four-state set on the netlist was not an item, so it had never run whole.
The CI set with burst refusals was not an item either, and its last result (45 of
45) was from 343a107. The model item ran both Murphi models in one make, so the
host link model's time-out marked the accumulator row MISS although every
accumulator run passed. Separately, back_pressure_20ms at full size skipped its
stall check. It allowed 8 x (1 + 2) = 24 triggers and checked only stops longer
than four frame periods (23.3 ms), so its 20 ms stop passed with a note.

We changed the release target and the back-pressure test, and ran the parts
below on the 15-core machine with a load average of 13 to 22 from other runs.
`make full` itself was not run.

## Release target

The new items are `top-burst` (`make -C tests/top ci-refusals REFUSALS=burst`,
after ci), `netlist-build` (synthesis, simulation netlist and cell check),
`netlist-fourstate` (`make -C tests/netlist fourstate-icarus`, after
netlist-build) and seven Murphi items in place of `model`: `model-accumulator`,
one `model-host_link-<configuration>` for each of the four configurations, and
`model-host_link-covers` and `model-host_link-mutants`. The Murphi items run one
after another, each on four threads at most, and each writes its own status.
Both netlist sets wait for netlist-build. Before, they would each have run
synthesis into the same folder, and the cell library rule wrote one shared
temporary file. In 200 pairs of concurrent runs of that rule, one run of each
pair failed (`rm: cannot remove ... cells.v.new`). With the temporary file named
for the shell's process id, 400 runs gave 0 failures.

Threads at `make -j14 full`, with the release run's item times:

| Phase | Items | Threads |
|---|---|---|
| first 20 min | ci (8 workers, one Verilator build of 8 jobs), Murphi items (4), ten units out of context, word widths, netlist-build, then the netlist's Verilator build (4) and Icarus build (1) | about 24, more while ci builds its testbench, and no more than in the release run |
| 20 min to 1 h 10 min | flow, then variants (4 seeds), top-full, top-burst, coverage (4-job build, then 1), fourstate-top, utilization, netlist (1), netlist-fourstate (1) | 14 at most while the coverage build runs, then 8 to 9 |
| 1 h 10 min to 1 h 45 min | top-full, netlist, netlist-fourstate | 3 |
| to the end | top-full, netlist-fourstate | 2 |

The ci item's workers and the Verilator and rumur threads are outside make's
14 tokens. The first phase was already over 15 cores in the release run. Three
changes keep the new items from adding to it. The accumulator model runs on 4
threads (rumur took every core before), and the Verilator builds of the netlist
and coverage runs take 4 jobs (they took 8). The expected wall time is about
3.5 hours, set by top-full (it ended 3 h 9 min after the start in the release
run). The netlist four-state set should end about 2 h 30 min in: 5 min for
netlist-build, a 16 min Icarus build and about 2 h 6 min for the set's 2.2 ms
or so at the 17.5 us a minute measured below. At the slowest rate seen before (10 us a minute), it would
end after top-full, at about 4 h.

## Murphi rows

    make build/release/model-host_link-mutants.status      (whole chain, 526 s)

| Item | Result |
|---|---|
| model-accumulator | accumulator, latency0 and after-done passed in 23, 13 and 63 s on 4 threads, 5 planted bugs caught |
| model-host_link-all, -restarts-usb, -resets, -partial-core | passed, 14,960,604 to 19,063,728 states, 57, 76, 64 and 84 s |
| model-host_link-covers | 22 covers, every one hit |
| model-host_link-mutants | 17 planted bug runs caught, 0 missed |

release.py read these logs into the two rows:

    | Accumulator pipeline model (Murphi) | ... | 3 passed, 5 planted bugs caught, 0 failed, exit 0; 1,252,687 states in 23 s | met |
    | Host link model (Murphi) | ... | all passed, 14,960,604 states in 57 s; restarts-usb passed, ...; 22 covers, every one hit; 17 planted bug runs caught, 0 missed, exit 0 | met |

`make -C tests/release` has four new planted sets: a host link configuration
at its time limit, an accumulator bug not caught, a four-state run of only the
link set-up and the monitor, and a burst run with 45 passed against the CI set's
48. Result: 9 passed, 0 failed. In the first set only the host link row reads
MISS and the accumulator row stays met, and in the second only the accumulator
row reads MISS. Run against main's release.py, the same tests give 4 passed,
5 failed, the good set and all four new ones.

## Burst refusals

    make -C tests/top ci-refusals REFUSALS=burst

| Commit | Result | Run | Build |
|---|---|---|---|
| 1eb910c | 48 passed, 0 failed | 13 min 24 s | 5 min 35 s on 3 jobs |
| 1432aed (main after the aperture RTL) | 48 passed, 0 failed | 9 min 52 s | about 6 min on 2 jobs |

release.py reads the first log as `48 passed, 0 failed, exit 0 | met`. This
branch merges into 1432aed without conflict, and on that merged tree
`+only=back_pressure` on the short case passed with 16 triggers of 16 allowed.

## Four-state set on the netlist, through the release item

    make SIM_ARGS=+only=output_monitor build/release/netlist-build.status build/release/netlist-fourstate.status

netlist-build took 5 min 9 s (synthesis key 061859ecf7b4), the Icarus build
16 min 25 s and the run 28 min 33 s for 0.50 ms of simulated time:

```
PASS link_sync_id
PASS program_case
---- output_monitor at 500800 ns
  note at 500800 ns: usb outputs watched from 9906 ns
  note at 500800 ns: core outputs watched from 7708 ns
  note at 500800 ns: ref outputs watched from 7744 ns
  note at 500800 ns: output monitor: 6307 settled values checked, 0 unknown
PASS output_monitor
3 passed, 0 failed
```

The row reads MISS on this subset, as it must, because it requires every test
of the set: `not passed: ref_reset, cap_reset, clock_loss,
usb_clock_stop_packet, usb_reset, core_reset`.

## Back-pressure bound

The specification (RF frame store and line interlock) now derives the bound.
With the host stopped in line r of frame R, at most floor(1,029 / W) more lines
leave the frame store, and at most (m + 1) x ANGLES triggers follow frame R.
The test takes r and R from the header of the packet the host stopped in. It
fails when the count is higher, and also when the stop is shorter than the
bound plus two passes.

| Test | Before: bound, check | After: bound, needed stop | Seen | Result |
|---|---|---|---|---|
| back_pressure (short, 800 us stop) | 20, ran | 16, about 290 us | 16 | PASS |
| back_pressure_20ms (full size, 20 ms stop) | 24, skipped below 23.3 ms | 8, 7.3 ms | 8 | PASS |

So the 20 ms stop is now long enough, and both stops land exactly on the bound.

    make -C tests/top full SIM_ARGS=+only=back_pressure_20ms     (0c5b7c4)
      note at 20975640 ns: host stops reading for 20000 us in line 0 of frame 2, frame period 5816 us, 8 triggers allowed
      note at 57005240 ns: 8 triggers during the stop, 6 frames in all, none lost
    PASS back_pressure_20ms
    3 passed, 0 failed

The run took 31 min 30 s (37 min 17 s with the build and the cases). With the
changed test, the CI set ran three times side by side at 0c5b7c4 in about
15 min each: with no refusals, with random refusals and with burst refusals,
48 passed, 0 failed in each. Each back_pressure stopped in line 0 of frame 6
and saw 16 triggers with 16 allowed. A copy of
the tree, with the bound lowered by one and the short stop cut to 200 us,
failed both ways:

    error at 57005240 ns in back_pressure_20ms: 8 triggers while the host did not read, 7 allowed: the pipeline head did not stall
    2 passed, 1 failed
    error at 912280 ns in back_pressure: a stop of 200 us is too short to show that the pipeline head stalls, 278 us needed
    2 passed, 1 failed

## Not run

- `make full` as a whole, so the wall time above is an estimate from item
  times.
- The four-state set on the netlist as one whole run. Only the subset above
  went through the item.
- A back-pressure stop in the last two lines of a full-size frame, where the
  bound allows one more frame.
