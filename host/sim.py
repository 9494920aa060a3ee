import argparse
import errno
import fcntl
import os
import re
import select
import shutil
import subprocess
import sys
import tempfile
import time

from host.transport import ByteQueue, Recorder, Transport, TransportError

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DEFAULT_BUILD = os.path.join(ROOT, "build", "top")
DEFAULT_BINARY = os.path.join(DEFAULT_BUILD, "verilator", "tb_top")
PS = 1e-12

# Simulated time limit of the testbench's watchdog when the host gives none.
DEFAULT_TIMEOUT_MS = 1000
# Bytes of one W line, and of one read of the reply pipe, which allocates the whole size each time.
WRITE_LINE = 1 << 16
REPLY_READ = 1 << 16
# A write runs the simulation in steps of this much until the host queue is empty, and gives
# up when the queue has not shrunk for write_stall seconds of link time.
WRITE_STEP_PS = 100_000_000
SUMMARY_LINE = re.compile(r"^(PASS |FAIL |\d+ passed, \d+ failed$|  error )")


class SimulationError(TransportError):
    pass


class BenchError(TransportError):
    pass


def build_binary(build=DEFAULT_BUILD, jobs=3):
    binary = os.path.join(build, "verilator", "tb_top")
    subprocess.run(["make", "-C", os.path.join(ROOT, "tests", "top"), f"BUILD={build}", f"JOBS={jobs}", binary],
                   check=True)
    return binary


class SimTransport(Transport):
    def __init__(self, case_dir, binary=None, plusargs=(), workdir=None, start_limit=120.0, write_stall=0.05):
        self.binary = os.path.abspath(binary or DEFAULT_BINARY)
        if not os.access(self.binary, os.X_OK):
            build = os.path.dirname(os.path.dirname(self.binary))
            raise SimulationError(f"no testbench binary at {self.binary}: make -C tests/top BUILD={build} {self.binary}"
                                  f" builds it")
        if not os.path.isdir(case_dir):
            raise SimulationError(f"no case folder {case_dir}")
        self.case_dir = os.path.abspath(case_dir)
        self.own_workdir = workdir is None
        self.workdir = tempfile.mkdtemp(prefix="saraburi-sim-") if workdir is None else os.path.abspath(workdir)
        os.makedirs(self.workdir, exist_ok=True)
        self.write_stall = write_stall
        self.now_ps = 0
        self.queued = 0
        self.received = ByteQueue()
        self.replies = bytearray()
        self.lines_sent = 0
        self.result = None
        self.host_in = os.path.join(self.workdir, "host_in")
        self.host_out = os.path.join(self.workdir, "host_out")
        for path in (self.host_in, self.host_out):
            if os.path.exists(path):
                os.unlink(path)
            os.mkfifo(path)
        arguments = [self.binary, "+tests=external", f"+case={os.path.abspath(case_dir)}",
                     f"+host_in={self.host_in}", f"+host_out={self.host_out}", *plusargs]
        if not any(argument.startswith("+timeout_ms=") for argument in plusargs):
            arguments.append(f"+timeout_ms={DEFAULT_TIMEOUT_MS}")
        self.log_path = os.path.join(self.workdir, "testbench.log")
        self.log = open(self.log_path, "wb")
        self.process = subprocess.Popen(arguments, stdout=self.log, stderr=subprocess.STDOUT, cwd=self.workdir)
        self.reader = None
        self.writer = None
        try:
            self.connect(start_limit)
        except BaseException:
            self.abandon()
            raise

    # The testbench opens host_in and then host_out. The reading end is opened first without
    # waiting, so that neither side blocks in open on a testbench that never got that far.
    def connect(self, start_limit):
        self.reader = os.open(self.host_out, os.O_RDONLY | os.O_NONBLOCK)
        deadline = time.monotonic() + start_limit
        while self.writer is None:
            try:
                self.writer = os.open(self.host_in, os.O_WRONLY | os.O_NONBLOCK)
            except OSError as error:
                if error.errno != errno.ENXIO:
                    raise
                if self.process.poll() is not None:
                    raise SimulationError(f"testbench ended before opening its pipes{self.log_tail()}")
                if time.monotonic() > deadline:
                    raise SimulationError(f"testbench did not open its pipes within {start_limit} s")
                time.sleep(0.002)
        flags = fcntl.fcntl(self.writer, fcntl.F_GETFL)
        fcntl.fcntl(self.writer, fcntl.F_SETFL, flags & ~os.O_NONBLOCK)

    def log_tail(self, count=12):
        self.log.flush()
        try:
            with open(self.log_path, errors="replace") as handle:
                lines = handle.readlines()[-count:]
        except OSError:
            return ""
        return ":\n" + "".join(lines) if lines else ""

    # PROTOCOL
    def send(self, text):
        if self.result is not None:
            raise SimulationError("the simulation has finished")
        data = text.encode("ascii")
        try:
            while data:
                data = data[os.write(self.writer, data):]
        except BrokenPipeError:
            raise SimulationError(f"testbench closed its input{self.log_tail()}") from None
        self.lines_sent += text.count("\n")

    def reply_line(self):
        poller = select.poll()
        poller.register(self.reader, select.POLLIN)
        while True:
            end = self.replies.find(b"\n")
            if end >= 0:
                line = bytes(self.replies[:end])
                del self.replies[:end + 1]
                return line.decode("ascii")
            if not poller.poll(1000):
                if self.process.poll() is not None:
                    raise SimulationError(f"testbench ended without a reply{self.log_tail()}")
                continue
            try:
                chunk = os.read(self.reader, REPLY_READ)
            except BlockingIOError:
                continue
            if not chunk:
                self.process.wait()
                raise SimulationError(f"testbench ended without a reply (status {self.process.returncode})"
                                      f"{self.log_tail()}")
            self.replies += chunk

    def exchange(self, text):
        self.send(text)
        reply = self.reply_line()
        if reply.startswith("E "):
            return reply[2:]
        fields = reply.split(" ")
        if len(fields) != 4 or fields[0] != "T":
            raise SimulationError(f"reply '{reply[:60]}' is not 'T <now_ps> <queued> <hex>'")
        now_ps, queued = int(fields[1]), int(fields[2])
        if now_ps < self.now_ps:
            raise SimulationError(f"simulated time went back from {self.now_ps} to {now_ps} ps")
        self.now_ps, self.queued = now_ps, queued
        if fields[3] != "-":
            self.received.put(bytes.fromhex(fields[3]))
        return None

    def run(self, until_ps, stop):
        refused = self.exchange(f"S {until_ps} {stop}\n")
        if refused is not None:
            raise SimulationError(f"S refused: {refused}")

    # TRANSPORT
    def now(self):
        return self.now_ps * PS

    def write(self, data):
        data = bytes(data)
        if not data:
            return
        lines = [f"W {data[k:k + WRITE_LINE].hex()}\n" for k in range(0, len(data), WRITE_LINE)]
        self.send("".join(lines))
        least = None
        since = self.now_ps
        while True:
            self.run(self.now_ps + WRITE_STEP_PS, 2)
            if self.queued == 0:
                return
            if least is None or self.queued < least:
                least, since = self.queued, self.now_ps
            elif (self.now_ps - since) * PS > self.write_stall:
                raise TransportError(f"write stalled: {self.queued} bytes not taken by the bridge in "
                                     f"{self.write_stall * 1e3:g} ms")

    def read(self, limit=1 << 20):
        return self.received.take(limit)

    def wait(self, seconds, until_data=False):
        if until_data and len(self.received):
            return
        # A wait of any length moves by at least a picosecond, so that a wait to an instant
        # computed in floats, which may fall a rounding short of it, is never a step of nothing.
        steps = round(seconds / PS) if seconds > 0 else 0
        # A wait for data takes a burst at a time, up to a USB packet, as a board read would.
        self.run(self.now_ps + (max(1, steps) if seconds > 0 else 0), 3 if until_data else 0)

    def bench(self, action, *arguments):
        refused = self.exchange(" ".join(["B", action, *(str(argument) for argument in arguments)]) + "\n")
        if refused is not None:
            raise BenchError(refused)

    def finish(self):
        if self.result is not None:
            return self.result
        self.exchange("Q\n")
        self.result = self.end(60.0)
        return self.result

    def end(self, limit):
        try:
            self.process.wait(limit)
        except subprocess.TimeoutExpired:
            self.process.kill()
            self.process.wait()
        self.close_pipes()
        self.log.close()
        with open(self.log_path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle if SUMMARY_LINE.match(line)]
        return lines, self.process.returncode

    def close_pipes(self):
        for descriptor in (self.writer, self.reader):
            if descriptor is not None:
                os.close(descriptor)
        self.writer = self.reader = None

    def abandon(self):
        if self.process.poll() is None:
            self.process.kill()
            self.process.wait()
        self.close_pipes()
        self.log.close()
        self.result = ([], self.process.returncode)
        self.remove_workdir()

    def remove_workdir(self):
        if self.own_workdir:
            shutil.rmtree(self.workdir, ignore_errors=True)

    def close(self):
        if self.result is None:
            try:
                self.finish()
            except TransportError:
                self.abandon()
        self.remove_workdir()


# RECORDING FOR RATES
# A minimal host in raw bytes of the interface specification (Host link): the start procedure, the
# case's register writes, RUN, and line packets until the frames are in. It needs nothing of the
# package above the transport, so that the streams can be recorded before the link layer exists.
SYNC = b"\xff" * 7
LINK_READY = bytes([0xA5, 4, 0, 0]) + bytes(8)
OPCODE_WRITE, OPCODE_READ = 1, 2
STATUS, CONTROL = 0x0001, 0x0003
CONTROL_RUN, CONTROL_TRIGGER_ENABLE = 0x001, 0x100
ID = 0x52430001
WINDOW = 64                      # open commands, 448 bytes, below the bridge's receive buffer
# Reads take what arrived in a slice of link time, as a board read takes a block, rather than
# stopping at each byte, which would record a stream of one-byte reads.
RECEIVE_SLICE = 50e-6
RESPONSE_SLICE = 5e-6
STREAMS = os.path.join(ROOT, "build", "streams")


class RawHost:
    def __init__(self, transport):
        self.transport = transport
        self.buffer = bytearray()
        self.responses = []
        self.lines = []

    def start(self, tries=3):
        transport = self.transport
        for _ in range(tries):
            transport.write(SYNC)
            quiet_end = transport.now() + 100e-6
            while transport.now() < quiet_end:
                transport.wait(quiet_end - transport.now(), until_data=True)
                if transport.read():
                    quiet_end = transport.now() + 100e-6
            deadline = transport.now() + 1e-3
            received = b""
            while len(received) < len(LINK_READY) and transport.now() < deadline:
                transport.wait(deadline - transport.now(), until_data=True)
                received += transport.read(len(LINK_READY) - len(received))
            if received == LINK_READY:
                self.buffer.clear()
                return
        raise TransportError(f"no LINK_READY after {tries} sync sequences")

    def receive(self, seconds, until_data=False):
        self.transport.wait(seconds, until_data)
        self.buffer += self.transport.read()
        while len(self.buffer) >= 12:
            sync, kind, length = self.buffer[0], self.buffer[1], self.buffer[2] | self.buffer[3] << 8
            if sync != 0xA5 or kind not in (1, 2, 3):
                raise TransportError(f"packet header {bytes(self.buffer[:12]).hex()}: framing lost")
            if len(self.buffer) < 12 + length:
                break
            word_a = int.from_bytes(self.buffer[4:8], "little")
            word_b = int.from_bytes(self.buffer[8:12], "little")
            if kind == 1:
                self.responses.append((word_a, word_b))
            elif kind == 2:
                self.lines.append((self.transport.now(), time.monotonic(), word_a, word_b))
            del self.buffer[:12 + length]

    # Commands pipelined up to WINDOW open, each answered OK in order.
    def commands(self, commands, timeout=1e-3):
        answered = len(self.responses)
        results = []
        sent = 0
        while sent < len(commands):
            room = WINDOW - (sent - (len(self.responses) - answered))
            if room <= 0:
                self.await_responses(answered + sent - WINDOW + 1, timeout)
                continue
            batch = commands[sent:sent + room]
            self.transport.write(b"".join(bytes([opcode]) + address.to_bytes(2, "little") + data.to_bytes(4, "little")
                                          for opcode, address, data in batch))
            sent += len(batch)
        self.await_responses(answered + len(commands), timeout)
        for (opcode, address, data), (word_a, word_b) in zip(commands, self.responses[answered:]):
            if word_a & 0xFFFF != address or word_a >> 16 & 0xFF != 0 or word_a >> 24 & 1 != (opcode == OPCODE_WRITE):
                raise TransportError(f"response {word_a:08x} to opcode {opcode} at {address:04x}")
            results.append(word_b)
        return results

    def await_responses(self, count, timeout):
        deadline = self.transport.now() + timeout
        while len(self.responses) < count:
            if self.transport.now() >= deadline:
                raise TransportError(f"{count - len(self.responses)} responses missing after {timeout * 1e6:g} us")
            self.receive(min(RESPONSE_SLICE, deadline - self.transport.now()))


def write_stream_case(folder, decimation, frames):
    arguments = ["--lines", "64", "--depths", "512", "--angles", "1", "--capture-length", "2048",
                 "--decimation", str(decimation), "--phantom", "point", "--seed", "2", "--frames", str(frames)]
    # The testbench loads each single-front-end masked variant beside the case.
    for mask in (None, 1, 2, 4, 8):
        out = folder if mask is None else f"{folder}_mask{mask}"
        extra = [] if mask is None else ["--masked-front-ends", str(mask)]
        subprocess.run([sys.executable, "-m", "model.write_case", "--out", out, *arguments, *extra], cwd=ROOT,
                       check=True, stdout=subprocess.DEVNULL)


def record_stream(decimation, frames, binary=None, folder=STREAMS, rate=42):
    case = os.path.join(folder, "cases", f"angle1_decimation{decimation}")
    write_stream_case(case, decimation, frames)
    with open(os.path.join(case, "registers.txt")) as handle:
        writes = [tuple(int(word, 16) for word in line.split()) for line in handle if line.strip()]
    # Ten frame periods of a full-size angle at the link's rate, and the set-up, as the watchdog's limit.
    limit_ms = 20 + 10 * frames
    sim = SimTransport(case, binary=binary, plusargs=(f"+timeout_ms={limit_ms}",))
    recorder = Recorder(sim)
    host = RawHost(recorder)
    wall_start = time.monotonic()
    try:
        sim.bench("host_rate", rate)
        host.start()
        identity, = host.commands([(OPCODE_READ, 0x0000, 0)])
        if identity != ID:
            raise TransportError(f"ID reads {identity:08x}")
        host.commands([(OPCODE_WRITE, address, data) for address, data in writes])
        aligned_by = recorder.now() + 1e-3
        while host.commands([(OPCODE_READ, STATUS, 0)])[0] >> 4 & 0xF != 0xF:
            if recorder.now() > aligned_by:
                raise TransportError("front ends not aligned within 1 ms of the writes")
            host.receive(10e-6)
        link_run, wall_run = recorder.now(), time.monotonic()
        host.commands([(OPCODE_WRITE, CONTROL, CONTROL_RUN | CONTROL_TRIGGER_ENABLE)])
        ends = []
        while len(ends) < frames:
            before = len(host.lines)
            host.receive(RECEIVE_SLICE)
            ends += [line for line in host.lines[before:] if line[3] >> 17 & 1]
            if recorder.now() - link_run > 10e-3 * frames:
                raise TransportError(f"{len(ends)} of {frames} frames in {10 * frames} ms")
        host.commands([(OPCODE_WRITE, CONTROL, CONTROL_TRIGGER_ENABLE)], timeout=10e-3)
        quiet_end = recorder.now() + 200e-6
        while recorder.now() < quiet_end:
            received = len(host.lines) + len(host.buffer)
            host.receive(min(RECEIVE_SLICE, quiet_end - recorder.now()))
            if len(host.lines) + len(host.buffer) != received:
                quiet_end = recorder.now() + 200e-6
        summary, status = sim.finish()
    finally:
        sim.close()
    if status != 0 or "PASS external" not in summary:
        raise TransportError(f"testbench: {' / '.join(summary)} (status {status})")
    path = os.path.join(folder, f"angle1_decimation{decimation}.npz")
    recorder.save(path)
    link_times = [link_run] + [end[0] for end in ends]
    wall_times = [wall_run] + [end[1] for end in ends]
    return {"path": path, "decimation": decimation, "frames": frames, "line_packets": len(host.lines),
            "bytes": int(recorder.arrays()["from_fpga"].size),
            "link_frame_ms": [round((b - a) * 1e3, 3) for a, b in zip(link_times, link_times[1:])],
            "wall_frame_s": [round(b - a, 1) for a, b in zip(wall_times, wall_times[1:])],
            "wall_setup_s": round(wall_run - wall_start, 1), "wall_total_s": round(time.monotonic() - wall_start, 1),
            "simulated_ms": round(recorder.now() * 1e3, 3), "exchanges": sim.lines_sent}


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m host.sim")
    commands = parser.add_subparsers(dest="command", required=True)
    record = commands.add_parser("record", help="record the byte stream of full-size frames at one angle")
    record.add_argument("--frames", type=int, default=4)
    record.add_argument("--decimation", type=int, action="append", choices=range(4),
                        help="DECIMATION of one stream, given once for each (default 0 and 3)")
    record.add_argument("--binary", default=DEFAULT_BINARY)
    record.add_argument("--out", default=STREAMS)
    options = parser.parse_args(arguments)
    failed = 0
    for decimation in options.decimation or (0, 3):
        try:
            result = record_stream(decimation, options.frames, options.binary, options.out)
        except (TransportError, subprocess.CalledProcessError) as error:
            print(f"FAIL record decimation {decimation}: {error}", flush=True)
            failed += 1
            continue
        print(f"PASS record decimation {decimation}: " + ", ".join(f"{key} {value}" for key, value in result.items()),
              flush=True)
    count = len(options.decimation or (0, 3))
    print(f"{count - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
