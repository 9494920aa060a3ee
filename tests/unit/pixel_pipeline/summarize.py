import re
import sys

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_log(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle]
    except OSError:
        return None


def closing_line(lines):
    for line in reversed(lines or []):
        match = CLOSING.match(line)
        if match:
            return int(match.group(1)), int(match.group(2))
    return None


def error_lines(lines):
    return [line for line in lines or [] if line.startswith(("ERROR:", "%Error"))]


def main(paths):
    passed = failed = 0
    for path in paths:
        lines = read_log(path)
        counts = closing_line(lines)
        errors = error_lines(lines)
        name = path.rsplit("/", 1)[-1]
        if counts is None:
            # A crash or a time-out leaves no closing line
            print("%s: no result line" % name)
            failed += 1
        elif name.startswith("delay_order_"):
            # An issue order fault passes when the check counted it and printed an error line
            caught = counts == (1, 0) and bool(errors)
            print("%s: %d error lines, order fault %s" % (name, len(errors), "caught" if caught else "missed"))
            passed += caught
            failed += not caught
        elif errors:
            print("%s: %d passed, %d failed, %d error lines: %s" % (name, counts[0], counts[1], len(errors), errors[0]))
            failed += max(counts[1], 1)
            passed += counts[0]
        elif name.endswith("_bad.log"):
            # A case with a planted error passes when its bench reports a failure
            caught = counts[1] > 0
            print("%s: %d passed, %d failed, planted error %s" % (
                name, counts[0], counts[1], "caught" if caught else "missed"))
            passed += caught
            failed += not caught
        else:
            print("%s: %d passed, %d failed" % (name, counts[0], counts[1]))
            passed += counts[0]
            failed += counts[1]
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not paths else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
