import math
import os
import stat
import struct
import subprocess
import sys
import tempfile
import unittest

import numpy as np

import test_support
from test_support import ROOT, SYNC_SEQUENCE

from host.board import BoardTransport, LEAST_READ_BLOCK, WRITE_PIECE
from host.sim import BenchError, SimTransport, SimulationError
from host.transport import STREAM_FORMAT, Recorder, Replay, Transport, TransportError, open_transport

BINARY = os.environ.get("HOST_TEST_BINARY", os.path.join(ROOT, "build", "top-tests", "verilator", "tb_top"))
CASES = os.environ.get("HOST_TEST_CASES", os.path.join(ROOT, "build", "top-tests", "cases"))
RECORDED = os.path.join(ROOT, "tests", "cases", "host_transport", "link_start.npz")

ID = 0x52430001
LINE_STEP, NOMINAL_PHASE = 0x0019, 0x0028
LINK_READY_HEADER = bytes([0xA5, 4, 0, 0]) + bytes(8)
CYCLE_PS = 16667
ECHO_CYCLES = 60
PACKET_BYTES, PAUSE_PS = 512, 100_000   # a wait for data ends at a USB packet or a 100 ns pause


# RAW LINK
# The start procedure and commands of the interface specification (Host link), in bytes, so that
# the transports are tested apart from the link layer.
def start_link(transport, tries=3):
    for _ in range(tries):
        transport.write(SYNC_SEQUENCE)
        quiet_end = transport.now() + 100e-6
        while transport.now() < quiet_end:
            transport.wait(quiet_end - transport.now(), until_data=True)
            if transport.read():
                quiet_end = transport.now() + 100e-6
        received = b""
        deadline = transport.now() + 1e-3
        while len(received) < 12 and transport.now() < deadline:
            transport.wait(deadline - transport.now(), until_data=True)
            received += transport.read(12 - len(received))
        if received == LINK_READY_HEADER:
            return
    raise AssertionError(f"no LINK_READY after {tries} sync sequences")


def command(transport, opcode, address, data=0, timeout=300e-6):
    transport.write(struct.pack("<BHI", opcode, address, data))
    received = b""
    deadline = transport.now() + timeout
    while len(received) < 12 and transport.now() < deadline:
        transport.wait(deadline - transport.now(), until_data=True)
        received += transport.read(12 - len(received))
    if len(received) < 12:
        raise AssertionError(f"no response to opcode {opcode} at {address:04x} within {timeout * 1e6:g} us")
    sync, kind, length, word_a, word_b = struct.unpack("<BBHII", received)
    return sync, kind, length, word_a & 0xFFFF, word_a >> 16 & 0xFF, word_a >> 24 & 1, word_b


# SCRIPTED PEERS
class ScriptedTransport(Transport):
    def __init__(self, arrivals):
        self.arrivals = list(arrivals)
        self.time = 0.0
        self.written = []

    def now(self):
        return self.time

    def write(self, data):
        self.written.append((self.time, bytes(data)))
        self.time += 1e-6

    def read(self, limit=1 << 20):
        data = b""
        while self.arrivals and self.arrivals[0][0] <= self.time and len(data) < limit:
            when, chunk = self.arrivals.pop(0)
            room = limit - len(data)
            if len(chunk) > room:
                self.arrivals.insert(0, (when, chunk[room:]))
            data += chunk[:room]
        return data

    def wait(self, seconds, until_data=False):
        deadline = self.time + seconds
        if until_data and self.arrivals:
            deadline = min(deadline, max(self.time, self.arrivals[0][0]))
        self.time = deadline


# A stand-in for the testbench binary: it speaks the simulation protocol over the pipes, takes a
# host byte every usb cycle and returns each one ECHO_CYCLES later.
PEER = r'''
import sys
arguments = dict(a[1:].split("=", 1) for a in sys.argv[1:] if "=" in a)
print("argv " + " ".join(sys.argv[1:]), flush=True)
mode = arguments.get("peer", "echo")
if mode == "no_pipes":
    print("FAIL setup: no case")
    print("0 passed, 1 failed")
    sys.exit(1)
host_in = open(arguments["host_in"], "r")
host_out = open(arguments["host_out"], "w")
CYCLE, ECHO = %d, %d
now, queue, pending, delivered, runs = 0, bytearray(), [], bytearray(), 0

def reply():
    global delivered
    shown = 0 if mode == "backwards" and runs > 1 else now
    host_out.write("T %%d %%d %%s\n" %% (shown, len(queue), delivered.hex() or "-"))
    host_out.flush()
    delivered = bytearray()

def burst_over(last):
    return len(delivered) >= %d or (delivered and now - last >= %d)

def run(deadline, stop):
    global now
    last = now
    while not (stop == 1 and delivered) and not (stop == 2 and not queue) and not (stop == 3 and burst_over(last)):
        step = (now // CYCLE + 1) * CYCLE
        if step > deadline:
            now = max(now, deadline)
            return
        now = step
        if queue and mode != "stall":
            pending.append((now + ECHO * CYCLE, queue.pop(0)))
        if pending and pending[0][0] <= now:
            last = now
        while pending and pending[0][0] <= now:
            delivered.append(pending.pop(0)[1])

for line in host_in:
    words = line.split()
    if not words:
        continue
    if words[0] == "W":
        queue += bytes.fromhex(words[1])
    elif words[0] == "S":
        runs += 1
        if mode == "die" and runs == 2:
            print("peer: gone", flush=True)
            sys.exit(3)
        run(int(words[1]), int(words[2]))
        reply()
    elif words[0] == "B":
        if words[1] == "echo_cycles":
            ECHO = int(words[2])
            reply()
        else:
            host_out.write("E unknown action '%%s'\n" %% words[1])
            host_out.flush()
    elif words[0] == "Q":
        reply()
        print("PASS external")
        print("1 passed, 0 failed")
        sys.exit(0)
print("peer: pipe closed without Q")
print("1 passed, 0 failed")
''' % (CYCLE_PS, ECHO_CYCLES, PACKET_BYTES, PAUSE_PS)


class SimTransportProtocolTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.peer = os.path.join(self.folder.name, "peer")
        with open(self.peer, "w") as handle:
            handle.write(f"#!{sys.executable}\n{PEER}")
        os.chmod(self.peer, os.stat(self.peer).st_mode | stat.S_IXUSR)
        self.case = os.path.join(self.folder.name, "case")
        os.mkdir(self.case)
        self.sessions = []

    def tearDown(self):
        for session in self.sessions:
            session.close()
        self.folder.cleanup()

    def session(self, *plusargs, **options):
        options.setdefault("workdir", os.path.join(self.folder.name, f"work{len(self.sessions)}"))
        session = SimTransport(self.case, binary=self.peer, plusargs=plusargs, **options)
        self.sessions.append(session)
        return session

    def log(self, session):
        with open(session.log_path) as handle:
            return handle.read()

    def test_write_returns_once_every_byte_is_taken(self):
        sim = self.session()
        sim.write(bytes(range(10)))
        self.assertEqual(sim.now_ps, 10 * CYCLE_PS)
        self.assertEqual(sim.queued, 0)
        self.assertEqual(sim.read(), b"")

    def test_long_write_goes_in_several_lines(self):
        sim = self.session()
        data = bytes(k % 251 for k in range(150_000))
        sim.write(data)
        self.assertEqual(sim.now_ps, len(data) * CYCLE_PS)
        self.assertGreaterEqual(sim.lines_sent, 3)

    def test_wait_for_data_ends_after_a_burst(self):
        sim = self.session()
        sim.write(b"\x11\x22\x33")
        sim.wait(1e-3, until_data=True)
        last_byte = 3 + ECHO_CYCLES
        self.assertEqual(sim.now_ps, (last_byte + math.ceil(PAUSE_PS / CYCLE_PS)) * CYCLE_PS)
        self.assertEqual(sim.read(), b"\x11\x22\x33")

    def test_wait_for_data_ends_at_a_usb_packet(self):
        sim = self.session()
        sim.bench("echo_cycles", 1000)
        sim.write(bytes(range(256)) * 3)
        sim.wait(1e-3, until_data=True)
        self.assertEqual(sim.read(), bytes(range(256)) * 2)
        sim.wait(1e-3, until_data=True)
        self.assertEqual(sim.read(), bytes(range(256)))

    def test_wait_for_data_returns_at_once_with_bytes_kept(self):
        sim = self.session()
        sim.write(b"\x11\x22\x33")
        sim.wait(10e-6)
        before = sim.now_ps
        sim.wait(1e-3, until_data=True)
        self.assertEqual(sim.now_ps, before)
        self.assertEqual(sim.read(2), b"\x11\x22")
        self.assertEqual(sim.read(), b"\x33")

    def test_wait_runs_to_its_deadline(self):
        sim = self.session()
        sim.wait(5e-6)
        self.assertEqual(sim.now_ps, 5_000_000)
        self.assertAlmostEqual(sim.now(), 5e-6, delta=1e-15)
        sim.wait(0)
        self.assertEqual(sim.now_ps, 5_000_000)
        sim.wait(1e-13)
        self.assertEqual(sim.now_ps, 5_000_001)

    def test_wait_to_an_instant_in_floats_always_moves(self):
        sim = self.session()
        sim.wait(20e-6)
        target = sim.now() + 100e-6
        steps = 0
        while sim.now() < target:
            sim.wait(target - sim.now(), until_data=True)
            steps += 1
            self.assertLess(steps, 5)

    def test_write_that_the_bridge_never_takes_stalls(self):
        sim = self.session("+peer=stall", write_stall=0.001)
        with self.assertRaisesRegex(TransportError, "write stalled"):
            sim.write(b"\x01\x02")

    def test_bench_action_and_its_refusal(self):
        sim = self.session()
        sim.bench("echo_cycles", 2)
        sim.write(b"\x44")
        sim.wait(1e-3, until_data=True)
        self.assertEqual(sim.now_ps, (3 + math.ceil(PAUSE_PS / CYCLE_PS)) * CYCLE_PS)
        with self.assertRaisesRegex(BenchError, "unknown action 'usb_reset'"):
            sim.bench("usb_reset")

    def test_finish_gives_the_summary_and_status(self):
        sim = self.session()
        sim.wait(1e-6)
        lines, status = sim.finish()
        self.assertEqual(lines, ["PASS external", "1 passed, 0 failed"])
        self.assertEqual(status, 0)
        self.assertEqual(sim.finish(), (lines, status))
        with self.assertRaisesRegex(SimulationError, "finished"):
            sim.write(b"\x01")

    def test_testbench_arguments(self):
        sim = self.session("+image1=/x")
        text = self.log(sim)
        for argument in ("+tests=external", f"+case={self.case}", f"+host_in={sim.host_in}",
                         f"+host_out={sim.host_out}", "+image1=/x", "+timeout_ms=1000"):
            self.assertIn(argument, text.split())
        other = self.session("+timeout_ms=5")
        words = self.log(other).split()
        self.assertIn("+timeout_ms=5", words)
        self.assertNotIn("+timeout_ms=1000", words)

    def test_temporary_work_folder_is_removed(self):
        sim = self.session(workdir=None)
        folder = sim.workdir
        self.assertTrue(os.path.isdir(folder))
        sim.close()
        self.assertFalse(os.path.exists(folder))

    def test_testbench_that_never_opens_its_pipes(self):
        with self.assertRaisesRegex(SimulationError, "before opening its pipes(.|\n)*FAIL setup: no case"):
            self.session("+peer=no_pipes")

    def test_testbench_that_ends_in_a_session(self):
        sim = self.session("+peer=die")
        sim.wait(1e-6)
        with self.assertRaisesRegex(SimulationError, "ended without a reply(.|\n)*peer: gone"):
            sim.wait(1e-6)

    def test_time_that_goes_back(self):
        sim = self.session("+peer=backwards")
        sim.wait(1e-6)
        with self.assertRaisesRegex(SimulationError, "went back"):
            sim.wait(1e-6)

    def test_missing_binary_and_case(self):
        with self.assertRaisesRegex(SimulationError, "no testbench binary"):
            SimTransport(self.case, binary=os.path.join(self.folder.name, "absent"))
        with self.assertRaisesRegex(SimulationError, "no case folder"):
            SimTransport(os.path.join(self.folder.name, "absent"), binary=self.peer)


# RECORDING AND REPLAY
class RecorderReplayTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = os.path.join(self.folder.name, "stream.npz")

    def tearDown(self):
        self.folder.cleanup()

    def record(self):
        inner = ScriptedTransport([(10e-6, b"\xa5\x04"), (12e-6, b"\x00\x00"), (50e-6, b"\x01\x02\x03")])
        recorder = Recorder(inner)
        recorder.write(b"\xff" * 7)
        recorder.wait(20e-6)
        self.assertEqual(recorder.read(), b"\xa5\x04\x00\x00")
        recorder.write(b"\x02\x00\x00\x00\x00\x00\x00")
        recorder.wait(1e-3, until_data=True)
        self.assertEqual(recorder.read(), b"\x01\x02\x03")
        recorder.save(self.path)
        return recorder

    def test_saved_arrays(self):
        self.record()
        with np.load(self.path) as archive:
            self.assertEqual(str(archive["format"]), STREAM_FORMAT)
            self.assertEqual(archive["from_fpga"].dtype, np.uint8)
            self.assertEqual(archive["from_fpga"].tobytes(), b"\xa5\x04\x00\x00\x01\x02\x03")
            self.assertEqual(archive["from_fpga_end"].dtype, np.int64)
            self.assertEqual(list(archive["from_fpga_end"]), [4, 7])
            self.assertEqual(archive["from_fpga_time"].dtype, np.float64)
            np.testing.assert_allclose(archive["from_fpga_time"], [21e-6, 50e-6], rtol=0, atol=1e-15)
            self.assertEqual(list(archive["to_fpga_end"]), [7, 14])
            np.testing.assert_allclose(archive["to_fpga_time"], [0.0, 21e-6], rtol=0, atol=1e-15)
            self.assertEqual(archive["to_fpga"].tobytes(), b"\xff" * 7 + b"\x02" + bytes(6))

    def test_recorder_passes_other_calls_on(self):
        inner = ScriptedTransport([])
        inner.bench = lambda *arguments: ("bench",) + arguments
        self.assertEqual(Recorder(inner).bench("host_rate", 42), ("bench", "host_rate", 42))

    def test_replay_follows_the_recorded_times(self):
        self.record()
        replay = Replay(self.path)
        self.assertEqual(replay.now(), 0.0)
        self.assertEqual(replay.read(), b"")
        replay.wait(1e-3, until_data=True)
        self.assertAlmostEqual(replay.now(), 21e-6, delta=1e-15)
        self.assertEqual(replay.read(3), b"\xa5\x04\x00")
        replay.wait(1e-3, until_data=True)
        self.assertAlmostEqual(replay.now(), 21e-6, delta=1e-15)
        self.assertEqual(replay.read(), b"\x00")
        replay.wait(10e-6)
        self.assertAlmostEqual(replay.now(), 31e-6, delta=1e-15)
        self.assertEqual(replay.read(), b"")
        replay.wait(1e-3, until_data=True)
        self.assertEqual(replay.now(), 50e-6)
        self.assertEqual(replay.read(), b"\x01\x02\x03")
        replay.wait(1e-3, until_data=True)
        self.assertAlmostEqual(replay.now(), 1.05e-3, delta=1e-15)
        self.assertEqual(replay.remaining(), 0)

    def test_replay_keeps_what_is_written(self):
        self.record()
        replay = Replay(self.path)
        replay.write(b"\xff" * 7)
        replay.write(b"\x02" + bytes(6))
        self.assertTrue(replay.written_matches())
        replay.write(b"\x00")
        self.assertFalse(replay.written_matches())
        self.assertEqual(bytes(replay.written), b"\xff" * 7 + b"\x02" + bytes(7))

    def test_replay_without_pace(self):
        self.record()
        replay = Replay(self.path, pace=False)
        self.assertEqual(replay.read(5), b"\xa5\x04\x00\x00\x01")
        self.assertEqual(replay.now(), 50e-6)
        self.assertEqual(replay.read(), b"\x02\x03")
        replay.wait(1e-3, until_data=True)
        self.assertAlmostEqual(replay.now(), 1.05e-3, delta=1e-15)

    def save_broken(self, **changes):
        self.record()
        with np.load(self.path) as archive:
            arrays = {name: archive[name] for name in archive.files}
        arrays.update(changes)
        for name in [name for name, value in changes.items() if value is None]:
            del arrays[name]
        np.savez(self.path, **arrays)

    def test_replay_refuses_another_format(self):
        self.save_broken(format=np.array("saraburi-rca frames 1"))
        with self.assertRaisesRegex(TransportError, "not a stream"):
            Replay(self.path)

    def test_replay_refuses_chunks_that_do_not_fit(self):
        self.save_broken(from_fpga_end=np.array([4, 8], dtype=np.int64))
        with self.assertRaisesRegex(TransportError, "do not fit"):
            Replay(self.path)

    def test_replay_refuses_times_that_go_back(self):
        self.save_broken(from_fpga_time=np.array([20e-6, 10e-6]))
        with self.assertRaisesRegex(TransportError, "do not fit"):
            Replay(self.path)

    def test_replay_refuses_a_missing_stream(self):
        self.save_broken(to_fpga_time=None)
        with self.assertRaisesRegex(TransportError, "to_fpga arrays missing"):
            Replay(self.path)

    # A session of the external-host testbench: the start procedure and a read of ID.
    def test_replay_of_a_testbench_session(self):
        replay = Replay(RECORDED)
        start_link(replay)
        sync, kind, length, address, status, write, data = command(replay, 2, 0x0000)
        self.assertEqual((sync, kind, length, address, status, write, data), (0xA5, 1, 0, 0, 0, 0, ID))
        self.assertTrue(replay.written_matches())
        self.assertEqual(replay.remaining(), 0)

    def test_open_transport_kinds(self):
        self.record()
        self.assertIsInstance(open_transport(f"replay:{self.path}"), Replay)
        for spec in ("replay:", "sim:", "tape:x"):
            with self.subTest(spec=spec), self.assertRaises(TransportError):
                open_transport(spec)


# BOARD
class FakeBridge:
    def __init__(self, arrivals=()):
        self.arrivals = list(arrivals)
        self.reads = []
        self.writes = []
        self.short_write = False
        self.closed = 0

    def read_data_bytes(self, size, attempt=1):
        self.reads.append((size, attempt))
        return bytearray(self.arrivals.pop(0)) if self.arrivals else bytearray()

    def write_data(self, data):
        self.writes.append(bytes(data))
        return len(data) - 1 if self.short_write else len(data)

    def close(self):
        self.closed += 1


class FakeClock:
    def __init__(self, step):
        self.time = 100.0
        self.step = step

    def __call__(self):
        self.time += self.step
        return self.time


class BoardTransportTest(unittest.TestCase):
    def test_reads_whole_blocks(self):
        bridge = FakeBridge([b"\x01\x02"])
        board = BoardTransport(device=bridge)
        self.assertEqual(board.read(), b"\x01\x02")
        self.assertEqual(bridge.reads, [(LEAST_READ_BLOCK, 1)])
        larger = FakeBridge()
        BoardTransport(device=larger, read_block=1 << 18).read()
        self.assertEqual(larger.reads, [(1 << 18, 1)])

    def test_small_read_block_refused(self):
        with self.assertRaises(ValueError):
            BoardTransport(device=FakeBridge(), read_block=LEAST_READ_BLOCK - 1)

    def test_write_in_pieces_with_a_read_after_each(self):
        bridge = FakeBridge([b"a", b"", b"bc"])
        board = BoardTransport(device=bridge)
        data = bytes(k % 256 for k in range(2 * WRITE_PIECE + 100))
        board.write(data)
        self.assertEqual([len(piece) for piece in bridge.writes], [WRITE_PIECE, WRITE_PIECE, 100])
        self.assertEqual(b"".join(bridge.writes), data)
        self.assertEqual(len(bridge.reads), 3)
        self.assertEqual(board.read(2), b"ab")
        self.assertEqual(board.read(), b"c")

    def test_short_write_raises(self):
        bridge = FakeBridge()
        bridge.short_write = True
        with self.assertRaisesRegex(TransportError, "part of"):
            BoardTransport(device=bridge).write(b"\x01\x02\x03")

    def test_wait_for_data(self):
        clock = FakeClock(1e-6)
        bridge = FakeBridge([b"", b"", b"\x05"])
        board = BoardTransport(device=bridge, clock=clock)
        start = board.now()
        board.wait(1.0, until_data=True)
        self.assertLess(board.now() - start, 1e-3)
        self.assertEqual(board.read(), b"\x05")

    def test_wait_runs_to_its_deadline(self):
        clock = FakeClock(1e-4)
        bridge = FakeBridge([b"\x07"])
        board = BoardTransport(device=bridge, clock=clock)
        start = board.now()
        board.wait(1e-3)
        self.assertGreaterEqual(board.now() - start, 1e-3)
        self.assertGreater(len(bridge.reads), 3)
        self.assertEqual(board.read(), b"\x07")

    def test_close_once(self):
        bridge = FakeBridge()
        board = BoardTransport(device=bridge)
        board.close()
        board.close()
        self.assertEqual(bridge.closed, 1)

    def test_without_pyftdi(self):
        saved = {name: sys.modules.get(name) for name in ("pyftdi", "pyftdi.ftdi")}
        sys.modules.update({"pyftdi": None, "pyftdi.ftdi": None})
        try:
            with self.assertRaisesRegex(TransportError, "needs pyftdi"):
                BoardTransport()
            with self.assertRaisesRegex(TransportError, "needs pyftdi"):
                open_transport("board:ftdi://ftdi:2232h/1")
        finally:
            for name, module in saved.items():
                if module is None:
                    sys.modules.pop(name, None)
                else:
                    sys.modules[name] = module

    def test_package_does_not_import_pyftdi(self):
        program = ("import sys; import host, host.transport, host.sim, host.board; "
                   "print(sorted(name for name in sys.modules if name.startswith('pyftdi')))")
        result = subprocess.run([sys.executable, "-c", program], cwd=ROOT, capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.strip(), "[]")


# EXTERNAL-HOST TESTBENCH
class ExternalModeTest(unittest.TestCase):
    def setUp(self):
        self.case = os.path.join(CASES, "short")
        for path in (BINARY, os.path.join(self.case, "case.txt")):
            self.assertTrue(os.path.exists(path), f"{path} is missing: make -C tests/host testbench makes it")
        self.folder = tempfile.TemporaryDirectory()
        self.sim = SimTransport(self.case, binary=BINARY, workdir=self.folder.name, plusargs=("+timeout_ms=20",))

    def tearDown(self):
        self.sim.close()
        self.folder.cleanup()

    def finish_passes(self):
        lines, status = self.sim.finish()
        self.assertEqual((lines, status), (["PASS external", "1 passed, 0 failed"], 0))

    def test_link_start_id_and_register(self):
        start_link(self.sim)
        self.assertEqual(command(self.sim, 2, 0x0000), (0xA5, 1, 0, 0x0000, 0, 0, ID))
        self.assertEqual(command(self.sim, 1, LINE_STEP, 0x123), (0xA5, 1, 0, LINE_STEP, 0, 1, 0x123))
        self.assertEqual(command(self.sim, 2, LINE_STEP), (0xA5, 1, 0, LINE_STEP, 0, 0, 0x123))
        self.finish_passes()

    def test_bench_actions(self):
        self.sim.wait(10e-6)
        for action in (("fe_clock", 1, 0), ("fe_skew", 1, 20000), ("fe_clock", 1, 1), ("txe_pattern", "random"),
                       ("rxf_pattern", "burst"), ("txe_pattern", "none"), ("rxf_pattern", "none"),
                       ("host_rate", 42), ("image", 0), ("latency_timer", 1000), ("core_reset",)):
            with self.subTest(action=action):
                before = self.sim.now_ps
                self.sim.bench(*action)
                self.assertEqual(self.sim.now_ps, before)
        for action, message in ((("core_reset",), "still held"), (("usb_clock", 0), "no clock stop"),
                                (("latency_timer", 0), "expected"), (("image", 1), "not loaded"),
                                (("fe_clock", 4, 0), "expected"), (("fe_skew", 2, 30000), "stop its clock"),
                                (("txe_pattern", "sometimes"), "expected"), (("reboot",), "unknown action")):
            with self.subTest(action=action), self.assertRaisesRegex(BenchError, message):
                self.sim.bench(*action)
        self.finish_passes()

    # NOMINAL_PHASE survives the board reset pin and returns to 3 on a configuration reset.
    def test_board_and_configuration_resets(self):
        start_link(self.sim)
        self.assertEqual(command(self.sim, 1, NOMINAL_PHASE, 5)[4], 0)
        self.sim.bench("board_reset")
        self.sim.wait(20e-6)
        start_link(self.sim)
        self.assertEqual(command(self.sim, 2, NOMINAL_PHASE)[6], 5)
        self.sim.bench("configuration_reset")
        self.sim.wait(20e-6)
        start_link(self.sim)
        self.assertEqual(command(self.sim, 2, NOMINAL_PHASE)[6], 3)
        self.finish_passes()

    def test_malformed_line_fails_the_session(self):
        self.sim.wait(1e-6)
        self.sim.send("W 0g\n")
        with self.assertRaises(SimulationError):
            self.sim.wait(1e-6)
        with open(self.sim.log_path) as handle:
            text = handle.read()
        self.assertIn("malformed W line", text)
        self.assertIn("FAIL external (1 errors)", text)


if __name__ == "__main__":
    sys.exit(test_support.main(sys.modules[__name__], __file__))
