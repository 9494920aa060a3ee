#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ooc/trace_capture-heap
mkdir -p "$out"

# Synthesis as in the flow's out-of-context target, then the HeAP placer. The flow target
# itself is make -C flow ooc-trace_capture, which uses the static placer.
sources=$(python3 "$root/flow/sources.py" list "$root/flow/sources.f")
(cd "$out" && yosys -q -l yosys.log -p "read_verilog $sources; synth_ecp5 -nowidelut -top trace_capture; tee -o stat.txt stat; write_json trace_capture.json")

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/trace_capture.json" --out-of-context \
  --placer heap --freq 66.7 --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log" -q
