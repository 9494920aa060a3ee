#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
run=$root/runs/2026-12-21-usb-clocking
out=$root/build/ooc/host_link_io
mkdir -p "$out"

sources="$root/rtl/lib/lib_synchronizer.v $root/rtl/lib/lib_reset_synchronizer.v $root/rtl/mem/mem_dual_clock.v \
  $root/rtl/stream_fifo.v $root/rtl/host_bridge.v $root/rtl/host_link.v"

yosys -q -l "$out/synth_io.log" -p "read_verilog $sources $run/host_link_ooc.v; synth_ecp5 -nowidelut -top host_link_ooc -json $out/host_link_ooc.json; stat"

for seed in 1 2 3; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/host_link_ooc.json" --out-of-context \
    --placer static --seed "$seed" --freq 80 --pre-pack "$run/clocks.py" \
    --report "$out/report_io_seed$seed.json" --log "$out/nextpnr_io_seed$seed.log" >/dev/null 2>&1
  echo "seed $seed"
  grep -E "Max frequency for clock" "$out/nextpnr_io_seed$seed.log" | tail -2
done
