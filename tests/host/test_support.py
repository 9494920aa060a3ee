import argparse
import concurrent.futures
import faulthandler
import os
import struct
import subprocess
import sys
import time
import traceback
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
# A planted fault runs the tests on a copy of the package
PACKAGE_ROOT = os.path.abspath(os.environ.get("HOST_PACKAGE_ROOT", ROOT))
for path in (ROOT, PACKAGE_ROOT):
    if path in sys.path:
        sys.path.remove(path)
    sys.path.insert(0, path)

SYNC_SEQUENCE = b"\xff" * 7
HEADER_BYTES = 12
HEADER_SYNC = 0xA5
RESPONSE, LINE, TRACE, LINK_READY = 1, 2, 3, 4
STATUS = {"OK": 0, "BAD_ADDRESS": 1, "BUSY": 2, "READ_ONLY": 3, "RESET": 4}


# SPECIFICATION PACKETS
class Split:
    """Packets of the FPGA's byte stream by the interface specification's header."""

    def __init__(self):
        self.buffer = bytearray()
        self.packets = []
        self.errors = []

    def feed(self, data, time=0.0):
        self.buffer += data
        while len(self.buffer) >= HEADER_BYTES:
            sync, kind, length, word_a, word_b = struct.unpack_from("<BBHII", self.buffer)
            if sync != HEADER_SYNC or kind not in (RESPONSE, LINE, TRACE, LINK_READY):
                self.errors.append((time, bytes(self.buffer[:HEADER_BYTES])))
                self.buffer.clear()
                return
            if len(self.buffer) < HEADER_BYTES + length:
                return
            payload = bytes(self.buffer[HEADER_BYTES:HEADER_BYTES + length])
            self.packets.append((time, kind, word_a, word_b, payload))
            del self.buffer[:HEADER_BYTES + length]

    def inside(self):
        """Bytes of the packet in progress, header included."""
        return len(self.buffer)

    def restart(self):
        self.buffer.clear()


def response_fields(word_a):
    return word_a & 0xFFFF, word_a >> 16 & 0xFF, bool(word_a >> 24 & 1)


def line_fields(word_b):
    return {"line": word_b & 0x3F, "decimation": word_b >> 6 & 3, "masked": word_b >> 8 & 0xF,
            "lost": word_b >> 12 & 0xF, "restart": bool(word_b >> 16 & 1), "last": bool(word_b >> 17 & 1),
            "flagged": bool(word_b >> 18 & 1)}


def ff_runs(data):
    """Start and length of every run of 0xFF in data."""
    runs = []
    start = None
    for index, value in enumerate(data):
        if value == 0xFF and start is None:
            start = index
        elif value != 0xFF and start is not None:
            runs.append((start, index - start))
            start = None
    if start is not None:
        runs.append((start, len(data) - start))
    return runs


# TAP
class Tap:
    """A transport that passes everything on and keeps both streams with their link times."""

    def __init__(self, inner):
        self.inner = inner
        self.writes = []
        self.reads = []
        self.events = []
        self.on_write = None
        self.on_read = None
        self.on_wait = None

    def now(self):
        return self.inner.now()

    def write(self, data):
        data = bytes(data)
        self.writes.append((self.inner.now(), data))
        self.events.append(("write", self.inner.now(), data))
        if self.on_write is not None:
            self.on_write(data)
        return self.inner.write(data)

    def read(self, limit=1 << 20):
        data = self.inner.read(limit)
        if data:
            self.reads.append((self.inner.now(), bytes(data)))
            self.events.append(("read", self.inner.now(), bytes(data)))
            if self.on_read is not None:
                self.on_read(data)
        return data

    def wait(self, seconds, until_data=False):
        if self.on_wait is not None:
            self.on_wait()
        return self.inner.wait(seconds, until_data)

    def close(self):
        return self.inner.close()

    def __getattr__(self, name):
        return getattr(self.inner, name)

    def sent(self, since=0.0):
        return b"".join(data for when, data in self.writes if when >= since)

    def received(self, since=0.0):
        return b"".join(data for when, data in self.reads if when >= since)


# RUNNER
class Result(unittest.TestResult):
    def __init__(self):
        super().__init__()
        self.started = {}
        self.lines = []

    def startTest(self, test):
        super().startTest(test)
        self.started[test.id()] = time.time()

    def _line(self, test, verdict, detail=""):
        elapsed = time.time() - self.started.get(test.id(), time.time())
        print("%s %s (%.1f s)%s" % (verdict, test.id().split(".", 1)[1], elapsed, detail), flush=True)

    def addSuccess(self, test):
        super().addSuccess(test)
        self._line(test, "PASS")

    def addFailure(self, test, error):
        super().addFailure(test, error)
        self._line(test, "FAIL")
        print(self._exc_info_to_string(error, test), flush=True)

    def addError(self, test, error):
        super().addError(test, error)
        self._line(test, "FAIL", " error")
        print(self._exc_info_to_string(error, test), flush=True)

    def addSubTest(self, test, subtest, error):
        super().addSubTest(test, subtest, error)
        if error is not None:
            self._line(test, "FAIL", " " + subtest._subDescription())
            print(self._exc_info_to_string(error, test), flush=True)

    def addSkip(self, test, reason):
        super().addSkip(test, reason)
        self.failures.append((test, "skipped: " + reason))
        self._line(test, "FAIL", " skipped: " + reason)

    def addExpectedFailure(self, test, error):
        super().addExpectedFailure(test, error)
        self.failures.append((test, "expected failure"))
        self._line(test, "FAIL", " marked as expected to fail")

    def addUnexpectedSuccess(self, test):
        super().addUnexpectedSuccess(test)
        self.failures.append((test, "unexpected success"))
        self._line(test, "FAIL", " marked as expected to fail")


def test_ids(module):
    suite = unittest.defaultTestLoader.loadTestsFromModule(module)
    found = []

    def walk(item):
        if isinstance(item, unittest.TestSuite):
            for child in item:
                walk(child)
        else:
            found.append(item.id())

    walk(suite)
    return found


def selected(module, names):
    """Tests named whole, by their method, or by their class."""
    def named(test, name):
        return test == name or test.endswith("." + name) or ("." + name + ".") in test
    return [test for test in test_ids(module) if not names or any(named(test, name) for name in names)]


def run_here(module, names, listed=False):
    """Runs the tests in this process. With listed, a listed miss that fails is printed MISS and
    counted neither way, and one that passes fails the set, as in run_apart; run_apart's own
    children run without it, so that their parent judges them."""
    ids = selected(module, names)
    result = Result()
    suite = unittest.defaultTestLoader.loadTestsFromNames(ids)
    try:
        suite.run(result)
    except Exception:
        traceback.print_exc()
        result.errors.append((None, "runner"))
    # a failing subtest counts once, as its test
    bad = sorted(set(getattr(test, "test_case", test).id() if test else None
                     for test, _ in result.failures + result.errors), key=str)
    good = result.testsRun - len([name for name in bad if name])
    missed = set()
    if listed:
        for test in ids:
            short = test.split(".", 1)[1]
            if short not in LISTED_MISSES:
                continue
            if test in bad:
                missed.add(test)
                print("MISS %s (listed: %s)" % (short, LISTED_MISSES[short]), flush=True)
            else:
                good -= 1
                bad.append(test)
                print("FAIL %s: passes, so it leaves the listed misses" % short, flush=True)
    failed = len([name for name in bad if name not in missed])
    return max(good, 0), failed if ids else 1


# LISTED MISSES
# Tests that fail for a known reason, given in the README's known issues. Each still runs, and
# the set fails once one of them passes, so that the list only shrinks.
LISTED_MISSES = {
}


def run_apart(module, script, names, jobs, logs, limit):
    ids = selected(module, names)
    os.makedirs(logs, exist_ok=True)

    def one(test):
        short = test.split(".", 1)[1]
        log = os.path.join(logs, short + ".log")
        started = time.time()
        with open(log, "w") as handle:
            try:
                status = subprocess.run([sys.executable, script, "--here", "--stacks-after", str(limit - 20), test],
                                        stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=limit).returncode
            except subprocess.TimeoutExpired:
                status = "time-out after %d s" % limit
        with open(log, errors="replace") as handle:
            text = handle.read()
        good = status == 0 and ("PASS " + short) in text and "1 passed, 0 failed" in text
        return short, good, status, time.time() - started, log, text

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for short, good, status, elapsed, log, text in pool.map(one, ids):
            if short in LISTED_MISSES and not good:
                print("MISS %s (%.0f s, listed: %s, log %s)" % (short, elapsed, LISTED_MISSES[short],
                                                               os.path.relpath(log, ROOT)), flush=True)
            elif short in LISTED_MISSES:
                failed += 1
                print("FAIL %s: passes, so it leaves the listed misses" % short, flush=True)
            elif good:
                passed += 1
                print("PASS %s (%.0f s)" % (short, elapsed), flush=True)
            else:
                failed += 1
                print("FAIL %s (%.0f s, exit %s, log %s)" % (short, elapsed, status, os.path.relpath(log, ROOT)),
                      flush=True)
                print("".join("    " + line + "\n" for line in text.splitlines()[-30:]), flush=True)
    return passed, failed if ids else 1


def main(module, script, default_jobs=1):
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="run only the tests whose id holds one of these")
    parser.add_argument("--here", action="store_true", help="run in this process, one after another")
    parser.add_argument("--jobs", type=int, default=default_jobs)
    parser.add_argument("--logs", default=os.path.join(ROOT, "build", "host-tests"))
    parser.add_argument("--limit", type=int, default=900, help="wall-clock seconds for each test")
    parser.add_argument("--stacks-after", type=int, help="print every thread's stack after these seconds and end")
    options = parser.parse_args()
    if options.stacks_after:
        faulthandler.dump_traceback_later(max(1, options.stacks_after), file=sys.stdout)
    started = time.time()
    import host
    print("host package: %s" % os.path.dirname(os.path.dirname(os.path.abspath(host.__file__))), flush=True)
    if options.here or options.jobs <= 1:
        passed, failed = run_here(module, options.names, listed=not options.here)
    else:
        passed, failed = run_apart(module, os.path.abspath(script), options.names, options.jobs, options.logs,
                                   options.limit)
    print("%.0f s" % (time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if passed and not failed else 1
