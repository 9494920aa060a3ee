import re
import sys

silicon_log, fpga_log, models_log, models_status = sys.argv[1:5]
summary = re.compile(r"^(\d+) passed, (\d+) failed$")
passed = 0
failed = 0

for name, path in (("silicon cells", silicon_log), ("fpga cells on ECP5 models", fpga_log)):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        lines = []
    counts = [summary.match(line) for line in lines if summary.match(line)]
    for line in lines:
        if line.startswith("FAIL"):
            print(f"{name}: {line}")

    # error lines of the design's own checks fail the run, as in the top-level runs
    errors = [line for line in lines if line.startswith("ERROR:")]
    if errors:
        failed += 1
        print(f"{name}: FAIL {len(errors)} error line(s) from the design's checks, the first: {errors[0]}")

    if counts:
        passed += int(counts[-1].group(1))
        failed += int(counts[-1].group(2))
        print(f"{name}: {counts[-1].group(0)}")
    else:
        failed += 1
        print(f"{name}: no result line, the run crashed or timed out (see {path})")

status = open(models_status).read().strip()
if status == "0":
    passed += 1
    print("ECP5 models: compile in Icarus and Verilator")
else:
    failed += 1
    print(f"ECP5 models: compile failed (see {models_log})")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
