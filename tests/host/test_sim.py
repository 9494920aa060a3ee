import os
import struct
import sys
import tempfile
import unittest

import numpy as np

import test_support
from test_support import ROOT, SYNC_SEQUENCE, Split, Tap, ff_runs, line_fields, response_fields

from host import codec
from host.device import Device
from host.link import CommandError, LinkError
from host.setup import Setup
from host.sim import BenchError, SimTransport
from model import casefiles

BINARY = os.environ.get("HOST_TEST_BINARY", os.path.join(ROOT, "build", "top-tests", "verilator", "tb_top"))
CASES = os.environ.get("HOST_TEST_CASES", os.path.join(ROOT, "build", "top-tests", "cases"))
WORK = os.environ.get("HOST_TEST_WORK", os.path.join(ROOT, "build", "host-tests", "work"))
SETUPS = {"short": os.path.join(ROOT, "tests", "cases", "host_setup_short.toml"),
          "short_aperture": os.path.join(ROOT, "tests", "cases", "host_setup_case_short_aperture.toml")}

# SPECIFICATION FIGURES
ID = 0x52430001
FPGA_QUIET = 300e-6                     # interface specification, Host link, Commands
HOST_QUIET = 100e-6
LINK_READY_WAIT = 1e-3
RESPONSE_LATENCY = 49e-6                # specification, Sizes and margins, Response latency
BRIDGE_RECEIVE_BUFFER = 1024            # bridge model's receive buffer
LATENCY_TIMER = 1000                    # us, the least a bridge of this kind allows
NOMINAL_PHASE_RESET = 3
WORD_EDGE_PS = 4000                     # specification, Word edges: top level, bit clock as sent
WRITE, READ = 1, 2
CONTROL, DOMAIN_RESET, NOMINAL_PHASE, HISTORY_DATA = 0x0003, 0x0004, 0x0028, 0x0031
COMMAND_ADDRESSES = {0x0002: "STICKY", 0x0004: "DOMAIN_RESET", 0x0050: "SPI_COMMAND", 0x0060: "TRACE_CONTROL"}
CONTROL_COMMAND_BITS = 0x00F2           # SINGLE and FE_REALIGN
POINT_CHANNEL_SUM = 2


# MODEL
def case_folder(name):
    return os.path.join(CASES, name)


def model_iq(name):
    case = casefiles.read_case(case_folder(name))
    return case["i"], case["q"]


# STREAMS THE TAP SAW
def commands_sent(tap, since=0.0):
    return commands_sent_writes(tap.writes, since)


def commands_sent_writes(writes, since=0.0):
    """Register commands in the host's bytes, with the link time of their write."""
    found = []
    pending = b""
    pending_time = 0.0
    for when, data in writes:
        if not pending:
            pending_time = when
        data = pending + data
        index = 0
        while index < len(data):
            if data[index] == 0xFF:
                index += 1
                continue
            if index + 7 > len(data):
                break
            opcode, address, value = struct.unpack_from("<BHI", data, index)
            if pending_time >= since:
                found.append((pending_time, opcode, address, value))
            index += 7
            pending_time = when
        pending = data[index:]
    return found


def packets_received(tap):
    """Packets of the FPGA's stream; after each sync sequence from LINK_READY on."""
    events = sorted([(when, 0, data) for when, data in tap.writes] + [(when, 1, data) for when, data in tap.reads],
                    key=lambda event: (event[0], event[1]))
    split = Split()
    packets = []
    hunting = False
    held = b""
    link_ready = struct.pack("<BBHII", 0xA5, 4, 0, 0, 0)
    for when, kind, data in events:
        if kind == 0:
            if SYNC_SEQUENCE in data:
                hunting = True
                held = b""
                split.restart()
            continue
        if hunting:
            held += data
            at = held.find(link_ready)
            if at < 0:
                continue
            data = held[at:]
            hunting = False
        split.feed(data, when)
        packets.extend(split.packets)
        split.packets.clear()
    return packets, split.errors


def inside_packet(tap, kind, payload_bytes, line=None):
    """Condition for Link.pump: the bytes received so far end inside a packet of that kind,
    at least payload_bytes into its payload and, for a line, of that line."""
    split = Split()
    seen = [len(tap.reads)]

    def condition():
        for when, data in tap.reads[seen[0]:]:
            split.feed(data, when)
        seen[0] = len(tap.reads)
        if split.inside() < 12 + payload_bytes or split.buffer[1] != kind:
            return False
        return line is None or struct.unpack_from("<I", split.buffer, 8)[0] & 0x3F == line
    condition.split = split
    return condition


def open_command_peak(tap, since):
    """Most bytes of commands written since then and not yet answered, in the order the host
    wrote and read, and the number of those commands. The stream is split from its start, since
    a read at the first instant can end a packet begun before it."""
    split = Split()
    answered = written = peak = 0
    for kind, when, data in tap.events:
        if kind == "read":
            split.feed(data, when)
            if when >= since:
                answered += sum(packet[1] == codec.TYPE_RESPONSE for packet in split.packets)
            split.packets.clear()
        elif when >= since:
            written += len(commands_sent_writes([(when, data)]))
            peak = max(peak, (written - answered) * 7)
    return peak, written


def access(register):
    return str(register.access).split(".")[-1].upper()


def max_ff_run_outside_syncs(tap):
    longest = 0
    for _, data in tap.writes:
        body = data[len(SYNC_SEQUENCE):] if data.startswith(SYNC_SEQUENCE) else data
        longest = max([longest] + [length for _, length in ff_runs(body)])
    return longest


def cut_line(tap, since, model_lines):
    """Time, line and frame of the line packet that the first RESET response after since
    followed, if its payload ends in zeros where the model has data."""
    packets, _ = packets_received(tap)
    last_line = None
    for when, kind, word_a, word_b, payload in packets:
        if when < since and kind != codec.TYPE_LINE:
            continue
        if kind == codec.TYPE_LINE:
            last_line = (when, word_a, word_b, payload)
        elif kind == codec.TYPE_RESPONSE and when >= since and response_fields(word_a)[1] == codec.STATUS_RESET:
            if last_line is None or last_line[0] < since - 1e-3:
                return None
            line_time, number, word_b, payload = last_line
            line = word_b & 0x3F
            expected = model_lines[line]
            if payload == expected:
                return None
            first_difference = next(index for index in range(len(payload)) if payload[index] != expected[index])
            if payload[first_difference:].strip(b"\0"):
                return None
            return line_time, line, number
    return None


# FRAMES
def assert_frame_equals(test, frame, name, what):
    i, q = model_iq(name)
    test.assertEqual(frame.iq.dtype, np.complex64, what)
    test.assertEqual(frame.iq.shape, i.shape, what)
    wrong = np.count_nonzero((frame.iq.real.astype(np.int64) != i) | (frame.iq.imag.astype(np.int64) != q))
    test.assertEqual(wrong, 0, "%s: %d of %d IQ words differ from the model (%s)" % (what, wrong, i.size, name))


def frame_equals(frame, name):
    i, q = model_iq(name)
    return frame.iq.shape == i.shape and not np.count_nonzero(
        (frame.iq.real.astype(np.int64) != i) | (frame.iq.imag.astype(np.int64) != q))


def skew_below_the_word_edge(test, front_end):
    """2 ns under the edge, where NOMINAL_PHASE 3 labels one sample early; the configuration
    reset clears the arrival reference, so the next alignment uses the nominal rule."""
    test.bench("fe_clock", front_end, 0)
    test.bench("fe_skew", front_end, WORD_EDGE_PS - 2000)
    test.bench("fe_clock", front_end, 1)
    test.bench("configuration_reset")
    test.device.start()
    report = test.device.bring_up()
    test.assertTrue(report.fe_aligned[front_end], "front end %d not aligned at the new skew" % front_end)
    test.assertEqual(test.registers.read("NOMINAL_PHASE", front_end), NOMINAL_PHASE_RESET)


# BASE
class Simulation(unittest.TestCase):
    case = "short"
    plusargs = ()

    def setUp(self):
        for path, what in ((BINARY, "testbench binary"), (case_folder(self.case), "case folder")):
            if not os.path.exists(path):
                self.fail("%s %s is missing: make -C tests/host testbench" % (what, path))
        os.makedirs(WORK, exist_ok=True)
        self.work = tempfile.mkdtemp(prefix=self.id().split(".")[-1] + "-", dir=WORK)
        self.sim = SimTransport(case_folder(self.case), binary=BINARY, plusargs=tuple(self.plusargs),
                                workdir=self.work)
        self.addCleanup(self.finish)
        self.tap = Tap(self.sim)
        self.device = Device(self.tap)

    def finish(self):
        lines, status = self.sim.finish()
        print("testbench: %s, exit %s" % ("; ".join(lines), status))
        self.assertEqual(status, 0, "the testbench failed")
        self.assertFalse([line for line in lines if line.startswith(("FAIL", "  error"))],
                         "the testbench reported errors")

    def bench(self, action, *arguments):
        return self.sim.bench(action, *arguments)

    @property
    def link(self):
        return self.device.link

    @property
    def registers(self):
        return self.device.registers

    def start(self):
        self.device.start()
        return self.device.bring_up()

    def program(self, case=None):
        setup = Setup.load(SETUPS[case or self.case])
        self.device.program(setup)
        return setup

    def raw(self, opcode, address, data=0):
        return self.link.submit(opcode, address, data).wait()

    def acquire(self, **arguments):
        frames = self.device.acquire(**arguments)
        self.addCleanup(frames.close)
        return frames

    def core_reset(self, reads=8):
        """DOMAIN_RESET of the core with reads of ID right behind it, so that a command is open
        while the core is in reset; the statuses of the write and the reads."""
        commands = [self.link.submit(WRITE, DOMAIN_RESET, 0x2, flush=False)]
        commands += [self.link.submit(READ, 0x0000, 0, flush=False) for _ in range(reads)]
        self.link.flush()
        return [command.wait().status for command in commands]

    def take(self, frames, count):
        return [next(frames) for _ in range(count)]

    def assert_no_sync_in_commands(self):
        self.assertLess(max_ff_run_outside_syncs(self.tap), 7, "a run of seven 0xFF outside a sync sequence")


# LINK
class Link(Simulation):
    def test_start(self):
        self.device.start()
        first_time, first = self.tap.writes[0]
        self.assertTrue(first.startswith(SYNC_SEQUENCE), "the first write does not begin with the sync sequence")
        syncs = [when for when, data in self.tap.writes if SYNC_SEQUENCE in data]
        self.assertEqual(len(syncs), 1, "start took more than one attempt")
        packets, errors = packets_received(self.tap)
        self.assertEqual(errors, [])
        self.assertEqual(packets[0][1], codec.TYPE_LINK_READY)
        ready_time = packets[0][0]
        self.assertGreaterEqual(ready_time - first_time, FPGA_QUIET)
        self.assertLessEqual(ready_time - first_time, FPGA_QUIET + HOST_QUIET + LINK_READY_WAIT)
        self.assertEqual(self.registers.read("ID"), ID)
        statistics = self.device.statistics()
        self.assertEqual(statistics.get("bad_headers", 0), 0)
        self.assert_no_sync_in_commands()

    def check_restart_mid_line_packet(self):
        self.start()
        self.program()
        frames = self.acquire(frames=6)
        first = next(frames)
        assert_frame_equals(self, first, self.case, "frame before the restart")
        self.assertTrue(self.link.pump(0.01, until=inside_packet(self.tap, codec.TYPE_LINE, 8)),
                        "no line packet in 10 ms")
        cut_at = self.tap.now()
        syncs_before = sum(SYNC_SEQUENCE in data for _, data in self.tap.writes)
        self.device.start()
        syncs = sum(SYNC_SEQUENCE in data for _, data in self.tap.writes) - syncs_before
        self.assertEqual(syncs, 1, "the restart took %d attempts" % syncs)
        packets, errors = packets_received(self.tap)
        after = [packet for packet in packets if packet[0] > cut_at]
        self.assertEqual(after[0][1], codec.TYPE_LINK_READY)
        self.assertLess(after[0][0] - cut_at, FPGA_QUIET + HOST_QUIET + LINK_READY_WAIT)
        # The first line may share LINK_READY's USB packet and its arrival time, so the
        # lines after LINK_READY are taken by their place in the stream.
        ready_position = len(packets) - len(after)
        rest = self.take(frames, 5)
        lines = [packet for packet in packets_received(self.tap)[0][ready_position + 1:]
                 if packet[1] == codec.TYPE_LINE]
        self.assertTrue(line_fields(lines[0][3])["restart"], "the first line after LINK_READY lacks RESTART")
        whole = [frame for frame in rest if not frame.marks]
        self.assertGreaterEqual(len(whole), 3, "fewer than three unmarked frames after the restart")
        for frame in rest:
            if frame.marks:
                self.assertLessEqual(frame.marks, {"restart", "missing_line", "padded"}, frame.marks)
            else:
                assert_frame_equals(self, frame, self.case, "frame %d after the restart" % frame.number)
        self.assert_no_sync_in_commands()

    def test_restart_mid_line_packet(self):
        self.check_restart_mid_line_packet()

    def test_restart_mid_line_packet_with_the_latency_timer(self):
        self.bench("latency_timer", LATENCY_TIMER)
        self.check_restart_mid_line_packet()

    def check_register_latency(self):
        self.start()
        latencies = []
        for count in range(10):
            self.tap.wait(100e-6)
            sent = self.tap.now()
            self.assertEqual(self.registers.read("ID"), ID)
            packets, _ = packets_received(self.tap)
            answered = [when for when, kind, word_a, _, _ in packets
                        if kind == codec.TYPE_RESPONSE and when >= sent]
            latencies.append(answered[0] - sent)
        print("read latency on an idle link: %.1f to %.1f us" % (min(latencies) * 1e6, max(latencies) * 1e6))
        self.assertLessEqual(max(latencies), RESPONSE_LATENCY)

    def test_register_latency_on_an_idle_link(self):
        self.check_register_latency()

    def test_register_latency_with_the_latency_timer(self):
        self.bench("latency_timer", LATENCY_TIMER)
        self.check_register_latency()


# REGISTERS
class RegisterMap(Simulation):
    def test_reset_values(self):
        from host.registers import TABLE
        self.start()
        checked = 0
        for register in TABLE:
            if register.reset is None or register.name == "FE_OFFSET":
                continue
            count = register.count or 1
            for index in sorted({0, count // 2, count - 1}):
                with self.subTest(register=register.name, index=index):
                    value = self.registers.read(register.name, index)
                    if register.name == "LINE_START":
                        self.assertEqual(value & 0xFFFF, register.reset & 0xFFFF)
                    else:
                        self.assertEqual(value, register.reset)
                    checked += 1
        self.assertGreaterEqual(checked, 50)
        for f in range(4):
            self.assertIn(self.registers.read("FE_OFFSET", f), (8, 9, 10), "FE_OFFSET %d after alignment" % f)

    def test_access_types(self):
        from host.registers import TABLE
        self.start()
        for register in TABLE:
            count = register.count or 1
            for index in sorted({0, count - 1}):
                address = register.address + index
                with self.subTest(register=register.name, index=index):
                    if access(register) == "RO":
                        before = self.raw(READ, address)
                        response = self.raw(WRITE, address, 0x5A5A5A5A)
                        self.assertEqual(response.status, codec.STATUS_READ_ONLY)
                        self.assertTrue(response.write)
                        if register.name in ("ID", "FRAME_COUNT", "TRIGGER_TIME", "SPI_STATUS", "TRACE_STATUS",
                                             "TRACE_TRIGGER_AT", "FE_OFFSET"):
                            self.assertEqual(self.raw(READ, address).data, before.data)
                    else:
                        response = self.raw(READ, address)
                        self.assertEqual(response.status, codec.STATUS_OK)
                        self.assertFalse(response.write)
                        self.assertEqual(response.address, address)
        unlisted = [address for address in list(range(0x0000, 0x0100)) + [0x0FFF, 0x2C00, 0x3000, 0x8000, 0xFFFF]
                    if not any(register.address <= address < register.address + (register.count or 1)
                               for register in TABLE)]
        self.assertGreater(len(unlisted), 100)
        for address in unlisted:
            with self.subTest(address="0x%04x" % address):
                self.assertEqual(self.raw(READ, address).status, codec.STATUS_BAD_ADDRESS)
        for address in unlisted[::16]:
            with self.subTest(address="0x%04x" % address, write=True):
                self.assertEqual(self.raw(WRITE, address, 1).status, codec.STATUS_BAD_ADDRESS)
        self.assertEqual(self.registers.read("ID"), ID)

    def test_read_write_by_name(self):
        self.start()
        self.registers.write("LINE_STEP", 0x123)
        self.assertEqual(self.registers.read("LINE_STEP") & 0xFFFF, 0x123)
        self.registers.write("APERTURE_CONTROL", APERTURE_ENABLE=1, APERTURE_SLOPE=0x1432)
        self.assertEqual(self.registers.read("APERTURE_CONTROL"), 0x00011432)
        self.assertEqual(self.registers.read_fields("APERTURE_CONTROL")["APERTURE_SLOPE"], 0x1432)
        self.registers.write("ANGLE_WEIGHT", 17, index=7)
        self.assertEqual(self.registers.read("ANGLE_WEIGHT", 7), 17)
        self.registers.write("TRANSMIT_TABLE", 0xBEEF, index=4095)
        self.assertEqual(self.registers.read("TRANSMIT_TABLE", 4095), 0xBEEF)
        with self.assertRaises(CommandError) as caught:
            self.registers.write("ID", 1)
        self.assertEqual(caught.exception.status, codec.STATUS_READ_ONLY)


# PROGRAMMING AND FRAMES
class Programming(Simulation):
    def test_program_from_setup_equals_the_case(self):
        self.start()
        setup = Setup.load(SETUPS[self.case])
        case = casefiles.read_case(case_folder(self.case))
        wanted = dict(case["writes"])
        from_setup = dict((address, data) for address, data in setup.writes())
        self.assertEqual(from_setup, wanted, "the setup's writes differ from the case's registers.txt")
        started = self.tap.now()
        self.device.program(setup)
        sent = {}
        for _, opcode, address, data in commands_sent(self.tap, started):
            if opcode == WRITE and address != CONTROL:
                sent[address] = data
        for address, data in wanted.items():
            self.assertEqual(sent.get(address), data, "0x%04x written as %s" % (address, sent.get(address)))
        for address, data in wanted.items():
            value = self.raw(READ, address).data
            mask = 0xFFFF if address in (0x0018, 0x0019) or 0x1000 <= address < 0x2000 else 0xFFFFFFFF
            if 0x2800 <= address < 0x2C00 or 0x0040 <= address < 0x0047:
                mask = 0x3FFFF
            if 0x2000 <= address < 0x2800:
                mask = 0xFF
            self.assertEqual(value & mask, data & mask, "0x%04x reads 0x%08x" % (address, value))

    def test_table_load_window_within_the_bridge_buffer(self):
        self.start()
        started = self.tap.now()
        values = [(index * 37) & 0xFFFF for index in range(600)]
        self.registers.write_table("TRANSMIT_TABLE", values)
        self.assertEqual([int(value) for value in self.registers.read_table("TRANSMIT_TABLE", 600)], values)
        peak, commands = open_command_peak(self.tap, started)
        print("table load: %d commands, at most %d bytes of them open" % (commands, peak))
        self.assertEqual(commands, 1200)
        self.assertLessEqual(peak, BRIDGE_RECEIVE_BUFFER)
        self.assertGreater(peak, BRIDGE_RECEIVE_BUFFER // 2, "the table load is not pipelined")


def check_frames(test):
    test.start()
    test.program()
    frames = list(test.acquire(frames=3))
    test.assertEqual(len(frames), 3)
    for index, frame in enumerate(frames):
        with test.subTest(frame=index):
            test.assertEqual(frame.marks, set())
            test.assertEqual((frame.masked, frame.lost, frame.decimation), (0, 0, 0))
            test.assertEqual([int(word) & 0x3F for word in frame.lines], list(range(len(frame.lines))))
            assert_frame_equals(test, frame, test.case, "frame %d" % index)
    numbers = [frame.number for frame in frames]
    test.assertEqual(numbers, list(range(numbers[0], numbers[0] + 3)))


class Frames(Simulation):
    def test_aperture_off(self):
        check_frames(self)


class FramesAperture(Simulation):
    case = "short_aperture"

    def test_aperture_on(self):
        check_frames(self)


# RESETS
class CoreReset(Simulation):
    def refuse_command_registers(self, data):
        """Fails at once on a command register written by the restore, which could reset the
        core again without end."""
        for _, opcode, address, value in commands_sent_writes([(0.0, data)]):
            if opcode != WRITE:
                continue
            self.assertNotIn(address, COMMAND_ADDRESSES, "%s written again after the core reset"
                             % COMMAND_ADDRESSES.get(address))
            if address == CONTROL:
                self.assertEqual(value & CONTROL_COMMAND_BITS, 0, "CONTROL written with SINGLE or FE_REALIGN")

    def test_core_reset_restores_the_shadow(self):
        self.start()
        # Command registers written through the host's map before the reset, none of which the
        # restore may write again: a capture reset of front end 0, an SPI read, a STICKY clear
        # and a trace STOP
        self.registers.write("DOMAIN_RESET", 0x10)
        self.device.bring_up()
        self.device.spi_read(0, 0x05)
        self.registers.write("STICKY", 0x4000)
        self.device.trace.stop()
        setup = self.program()
        frames = self.acquire(frames=8)
        self.take(frames, 2)
        reset_at = self.tap.now()
        statuses = self.core_reset()
        print("DOMAIN_RESET and the reads behind it answered %s" % statuses)
        self.assertIn(codec.STATUS_RESET, statuses, "no command answered RESET across the core reset")
        self.assertEqual(set(statuses) - {codec.STATUS_OK, codec.STATUS_RESET}, set())
        self.tap.on_write = self.refuse_command_registers
        rest = self.take(frames, 4)
        self.tap.on_write = None
        packets, errors = packets_received(self.tap)
        self.assertEqual(errors, [])
        resets = [packet for packet in packets if packet[1] == codec.TYPE_RESPONSE and packet[0] >= reset_at
                  and response_fields(packet[2])[1] == codec.STATUS_RESET]
        reset_time = resets[0][0]
        before = [packet for packet in packets if packet[1] == codec.TYPE_LINE and packet[0] <= reset_time]
        marked = [frame for frame in rest if frame.marks]
        for frame in rest:
            if not frame.marks:
                assert_frame_equals(self, frame, self.case, "frame %d after the core reset" % frame.number)
        self.assertGreaterEqual(len(rest) - len(marked), 2, "fewer than two unmarked frames after the restore")
        self.assertGreaterEqual(self.device.statistics()["restores"], 1)
        for address, data in setup.writes():
            if address in (0x0010, 0x0011, 0x0012, 0x0013, 0x001D, 0x001E, 0x001F) or address % 97 == 0:
                self.assertEqual(self.raw(READ, address).data & 0xFFFF, data & 0xFFFF, "0x%04x not restored" % address)
        if before:
            last = before[-1]
            cut = [frame for frame in rest if frame.number == last[2] and abs(frame.time - last[0]) < 1e-9]
            for frame in cut:
                self.assertIn("padded", frame.marks, "frame %d held the last packet before RESET" % frame.number)

    def test_core_reset_during_the_last_line(self):
        self.start()
        self.program()
        case = casefiles.read_case(case_folder(self.case))
        lines = case["frame"].lines
        model_lines = [struct.pack("<%dI" % len(row), *[int(word) & 0xFFFFFFFF for word in row])
                       for row in (case["q"].astype(np.int64) & 0xFFFF) << 16 | (case["i"].astype(np.int64) & 0xFFFF)]
        frames = self.acquire(frames=None)
        delivered = [next(frames)]
        for attempt in range(4):
            # The host sees the FPGA's bytes up to a USB packet or a flush late, so the reset is
            # timed from what the FPGA writes.
            try:
                self.bench("wait_written", codec.TYPE_LINE, len(model_lines[-1]) - 4, 2000, lines - 1)
            except BenchError as refusal:
                self.fail("no last line written in 2 ms, attempt %d: %s" % (attempt, refusal))
            reset_at = self.tap.now()
            statuses = self.core_reset()
            self.assertIn(codec.STATUS_RESET, statuses, "no command answered RESET across the core reset")
            answered_at = self.tap.now()
            while len(delivered) < 40 and delivered[-1].time <= answered_at:
                delivered.append(next(frames))
            delivered.append(next(frames))
            cut = cut_line(self.tap, reset_at, model_lines)
            if cut is not None and cut[1] == lines - 1:
                break
        else:
            self.fail("no core reset of four cut the last line of a frame")
        when, line, number = cut
        print("cut: line %d of frame %d at %.3f us; delivered %s" % (
            line, number, when * 1e6, ["%r at %.3f us" % (frame, frame.time * 1e6) for frame in delivered]))
        held = [frame for frame in delivered if frame.number == number and abs(frame.time - when) < 1e-9]
        self.assertEqual(len(held), 1, "the frame whose last line was cut was not delivered")
        self.assertIn("padded", held[0].marks, "the padded last line was delivered as data")
        for frame in delivered:
            if not frame.marks:
                assert_frame_equals(self, frame, self.case, "frame %d" % frame.number)


class ConfigurationReset(Simulation):
    front_end = 2

    def test_calibrated_phase_restored_and_realigned(self):
        self.start()
        skew_below_the_word_edge(self, self.front_end)
        calibration = self.device.calibrate(self.front_end)
        phase = calibration.phase
        self.assertIn(phase, (4, 5))
        self.assertEqual(self.registers.read("NOMINAL_PHASE", self.front_end), phase)
        self.program()
        assert_frame_equals(self, next(self.acquire(frames=1)), self.case, "frame after calibration")
        self.bench("configuration_reset")
        reset_at = self.tap.now()
        self.device.start()
        self.assertEqual(self.registers.read("NOMINAL_PHASE", self.front_end), phase)
        frames = list(self.acquire(frames=2))
        for frame in frames:
            self.assertEqual(frame.marks, set())
            assert_frame_equals(self, frame, self.case, "frame %d after the configuration reset" % frame.number)
        order = []
        for _, opcode, address, data in commands_sent(self.tap, reset_at):
            if opcode == WRITE and address == NOMINAL_PHASE + self.front_end:
                order.append("phase")
            elif opcode == WRITE and address == CONTROL and data >> (4 + self.front_end) & 1:
                order.append("realign")
            elif opcode == WRITE and address == CONTROL and data & 1:
                order.append("run")
            elif opcode == READ and address == HISTORY_DATA:
                order.append("history")
        self.assertIn("phase", order)
        self.assertLess(order.index("phase"), order.index("realign"))
        self.assertLess(order.index("realign"), order.index("history"))
        self.assertLess(order.index("history"), order.index("run"))


class FrontEndLost(Simulation):
    front_end = 1

    def test_lost_flagged_masked_and_realigned(self):
        self.start()
        self.program()
        frames = self.acquire(frames=None)
        assert_frame_equals(self, next(frames), self.case, "frame before the loss")
        self.bench("fe_clock", self.front_end, 0)
        down = []
        while len(down) < 8 and not any((frame.lost | frame.masked) >> self.front_end & 1 for frame in down):
            down.append(next(frames))
        down += self.take(frames, 2)
        print("while front end %d is stopped: %s" % (self.front_end, down))
        first = next((index for index, frame in enumerate(down)
                      if (frame.lost | frame.masked) >> self.front_end & 1), None)
        self.assertIsNotNone(first, "eight frames after the clock stopped and none masks front end %d" % self.front_end)
        for frame in down[:first]:
            assert_frame_equals(self, frame, self.case, "frame %d captured before the loss" % frame.number)
        self.assertTrue(any(frame.lost >> self.front_end & 1 for frame in down), "no frame names the loss")
        # A frame during which the front end was lost keeps its channels up to the loss
        # (specification, Front-end loss and realignment), so only the frames after it are
        # compared with the masked model.
        for frame in down[first:]:
            self.assertTrue((frame.lost | frame.masked) >> self.front_end & 1,
                            "frame %d while the clock is stopped does not mask front end %d"
                            % (frame.number, self.front_end))
            if frame.lost >> self.front_end & 1:
                self.assertIn("lost", frame.marks)
            else:
                self.assertTrue(frame_equals(frame, "%s_mask%d" % (self.case, 1 << self.front_end)),
                                "frame %d differs from the masked model" % frame.number)
        self.assertTrue(any(not frame.lost >> self.front_end & 1 for frame in down[first:]),
                        "no frame after the loss masks front end %d throughout" % self.front_end)
        sticky = self.registers.read_fields("STICKY")
        self.assertTrue(sticky["FE_CLOCK_LOST"] >> self.front_end & 1)
        self.bench("fe_clock", self.front_end, 1)
        back = self.take(frames, 6)
        print("after its clock returns: %s" % back)
        unmasked = [frame for frame in back if not (frame.lost | frame.masked)]
        self.assertGreaterEqual(len(unmasked), 2, "front end %d not realigned in six frames" % self.front_end)
        for frame in back[back.index(unmasked[0]):]:
            self.assertEqual((frame.lost, frame.masked, frame.marks), (0, 0, set()))
            assert_frame_equals(self, frame, self.case, "frame %d after realignment" % frame.number)
        status = self.registers.read_fields("STATUS")
        self.assertTrue(status["FE_ALIGNED"] >> self.front_end & 1)


class TableBusy(Simulation):
    def test_table_write_refused_while_frames_run(self):
        self.start()
        setup = self.program()
        written = dict(setup.writes())
        frames = self.acquire(frames=4)
        next(frames)
        with self.assertRaises(CommandError) as caught:
            self.registers.write("TRANSMIT_TABLE", 0x0BAD, index=5)
        self.assertEqual(caught.exception.status, codec.STATUS_BUSY)
        with self.assertRaises(CommandError) as caught:
            self.registers.write("FIR_COEFF", 0x155, index=3)
        self.assertEqual(caught.exception.status, codec.STATUS_BUSY)
        for frame in self.take(frames, 3):
            assert_frame_equals(self, frame, self.case, "frame %d after the refused writes" % frame.number)
        self.assertEqual(self.registers.read("TRANSMIT_TABLE", 5), written[0x1005])
        self.assertTrue(self.registers.read_fields("STICKY")["TABLE_WRITE_REFUSED"])
        shadow = self.registers.shadow
        shadow = shadow() if callable(shadow) else shadow
        self.assertNotIn(0x0BAD, [value for key, value in dict(shadow).items()
                                  if "TRANSMIT_TABLE" in str(key) or key == 0x1005])


# TRACE
class Trace(Simulation):
    def test_dump_decoded_against_the_model(self):
        self.start()
        self.program()
        case = casefiles.read_case(case_folder(self.case))
        sums = case["channel_sum"]
        angles, lines, depths = sums.shape
        value = next(int(sums[angles - 1, lines - 1, k]) & 0xFFFFFFFF for k in range(depths // 2, depths)
                     if sums[angles - 1, lines - 1, k])
        order = [(a, l, k) for a in range(angles) for l in range(lines) for k in range(depths)]
        first = next(index for index, (a, l, k) in enumerate(order) if int(sums[a, l, k]) & 0xFFFFFFFF == value)
        post = 200
        trace = self.device.trace
        trace.set_up(POINT_CHANNEL_SUM, column=0, trigger={"value": True}, value=value, mask=0xFFFFFFFF, post=post)
        trace.arm()
        for _ in self.acquire(frames=3):
            pass
        trace.wait("DONE", 0.01)
        dump = trace.dump()
        self.assertFalse(dump.void, dump)
        self.assertTrue(dump.trigger_seen)
        self.assertEqual(dump.probe, POINT_CHANNEL_SUM)
        self.assertEqual(len(dump.entries), first + 1 + post)
        self.assertEqual(dump.trigger_index, first)
        entries = [int(entry) for entry in dump.entries]
        order = [order[index % len(order)] for index in range(len(entries))]
        for index, entry in enumerate(entries):
            a, l, k = order[index]
            with self.subTest(entry=index):
                self.assertEqual((entry >> 47 & 7, entry >> 41 & 0x3F, entry >> 32 & 0x1FF), (a, l, k))
                self.assertEqual(entry & 0xFFFFFFFF, int(sums[a, l, k]) & 0xFFFFFFFF)
                self.assertEqual((entry >> 50 & 1, entry >> 51 & 1), (int(a == 0), int(a == angles - 1)))
        fields = dump.fields
        self.assertEqual(list(fields["sum"]), [int(sums[order[index]]) for index in range(len(entries))])
        self.assertEqual(list(fields["depth"]), [order[index][2] for index in range(len(entries))])
        self.assertEqual(list(fields["line"]), [order[index][1] for index in range(len(entries))])
        self.assertEqual(list(fields["angle"]), [order[index][0] for index in range(len(entries))])

    def one_packet_dump(self):
        self.start()
        self.program()
        trace = self.device.trace
        trace.set_up(POINT_CHANNEL_SUM, column=0, trigger=None, post=250)
        trace.arm()
        for _ in self.acquire(frames=1):
            pass
        trace.wait("DONE", 0.01)
        split = Split()
        state = {"in_flight": False, "reset": None}

        def read(data):
            if not state["in_flight"]:
                split.feed(data)
                state["in_flight"] = split.inside() > 12 + 64 and split.buffer[1] == codec.TYPE_TRACE
        self.tap.on_read = read
        return trace, state

    def check_void(self, trace, state, reset):
        # The reset is made while the link waits, between two of its reads, so the link's
        # own state is whole
        def wait():
            if state["in_flight"] and state["reset"] is None:
                state["reset"] = reset()
        self.tap.on_wait = wait
        try:
            dump = trace.dump()
        except (LinkError, CommandError) as error:
            dump = None
            print("dump raised %r" % error)
        finally:
            self.tap.on_wait = self.tap.on_read = None
        self.assertTrue(state["in_flight"], "the dump's packet was never seen in flight")
        self.assertIsNotNone(state["reset"], "no core reset was made during the dump")
        traces = [packet for packet in packets_received(self.tap)[0] if packet[1] == codec.TYPE_TRACE]
        self.assertTrue(traces and traces[-1][4].endswith(bytes(16)),
                        "the dump's packet did not end in zero entries, so the reset did not cut it")
        if dump is not None:
            self.assertTrue(dump.void, "a dump cut by a core reset was delivered whole: %r" % dump)
        assert_frame_equals(self, next(self.acquire(frames=1)), self.case, "frame after the cut dump")

    def test_one_packet_dump_cut_by_a_domain_reset_is_void(self):
        trace, state = self.one_packet_dump()
        self.check_void(trace, state, lambda: self.link.submit(WRITE, DOMAIN_RESET, 0x2))

    def test_one_packet_dump_cut_by_the_bench_core_reset_is_void(self):
        trace, state = self.one_packet_dump()
        self.check_void(trace, state, lambda: self.bench("core_reset") or True)


# FRONT-END SPI AND CALIBRATION
class Spi(Simulation):
    def test_read_and_write_the_front_end_model(self):
        self.start()
        for f, address in ((0, 0x05), (1, 0x06), (2, 0x7F), (3, 0x00)):
            # the testbench's front-end model gives 0xC35A ^ {f, 5'b0, address} at power-on
            self.assertEqual(self.device.spi_read(f, address), 0xC35A ^ (f << 12) ^ address, (f, address))
        for f in range(4):
            self.device.spi_write(f, 0x10, 0xA50F ^ f)
        for f in range(4):
            self.assertEqual(self.device.spi_read(f, 0x10), 0xA50F ^ f)


class Calibration(Simulation):
    front_end = 2

    def test_calibration_below_the_word_edge(self):
        self.start()
        skew_below_the_word_edge(self, self.front_end)
        self.program()
        uncalibrated = next(self.acquire(frames=1))
        self.assertFalse(frame_equals(uncalibrated, self.case),
                         "the frame at a skew below the word edge with NOMINAL_PHASE 3 equals the model")
        calibration = self.device.calibrate(self.front_end)
        self.assertIn(calibration.phase, (4, 5))
        self.assertEqual(self.registers.read("NOMINAL_PHASE", self.front_end), calibration.phase)
        for frame in self.acquire(frames=2):
            assert_frame_equals(self, frame, self.case, "frame %d after calibration" % frame.number)


if __name__ == "__main__":
    sys.exit(test_support.main(sys.modules[__name__], __file__, default_jobs=3))
