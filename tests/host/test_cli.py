import json
import os
import re
import shutil
import stat
import struct
import subprocess
import sys
import tempfile
import tomllib
import types
import unittest

import numpy as np

import test_support
from test_support import PACKAGE_ROOT, ROOT
from test_sim import BINARY, assert_frame_equals, case_folder, commands_sent_writes, model_iq

from model import casefiles

WORK = os.environ.get("HOST_TEST_WORK", os.path.join(ROOT, "build", "host-tests", "cli-work"))
CASE = "short"
SETUP = os.path.join(ROOT, "tests", "cases", "host_setup_short.toml")
SIM = "sim:" + case_folder(CASE)
COMMANDS = ("status", "registers", "bring-up", "spi", "calibrate", "program", "acquire", "trace")
RUN_LIMIT = 300

# SPECIFICATION FIGURES
ID = 0x52430001
WRITE, READ = 1, 2
STICKY, CONTROL, LINE_STEP, NOMINAL_PHASE, SPI_COMMAND = 0x0002, 0x0003, 0x0019, 0x0028, 0x0050
LINE_STEP_RESET, NOMINAL_PHASE_RESET = 49, 3
TRIGGER_ENABLE = 1 << 8
STICKY_FIELDS = ("FE_CLOCK_LOST", "FE_OFFSET_CHANGED", "FE_CHECK_ERROR", "REF_RESET", "TABLE_WRITE_REFUSED",
                 "BAD_OPCODE")
FE_OFFSET_SHORT = 9                     # ADC_LATENCY 8 + 1, k = 0
FRAME_ARRAYS = ("format", "iq", "number", "lines", "marks", "decimation", "masked", "lost", "time", "setup",
                "registers", "statistics")
TRACE_ARRAYS = ("format", "entries", "probe", "column", "trigger_index", "trigger_seen", "dumps", "word_a",
                "word_b", "void", "problems", "status", "trigger_at", "trigger_time", "setup", "registers",
                "statistics")
IQ_OUTPUT, IQ_OUTPUT_FIELDS = 5, ("iq", "i", "q", "output_depth", "line")
PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"


def front_end_power_on(front_end, address):
    """The testbench's front-end model answers 0xC35A ^ {f, 5'b0, address} at power-on."""
    return 0xC35A ^ (front_end << 12) ^ address


def spi_command(front_end, address, data=0, read=False):
    return front_end << 24 | int(read) << 23 | address << 16 | data


# A stand-in for the testbench binary that starts the real one on pipes of its own and passes
# every line on, keeping the host's lines, so that a test sees the commands a command line sent.
RELAY = r'''
import os, shutil, subprocess, sys, tempfile, threading
BINARY, LOG = %r, %r
arguments = sys.argv[1:]
pipes = dict(argument[1:].split("=", 1) for argument in arguments
             if argument.startswith(("+host_in=", "+host_out=")))
folder = tempfile.mkdtemp(prefix="relay-")
inner = {name: os.path.join(folder, name) for name in pipes}
for path in inner.values():
    os.mkfifo(path)
changed = []
for argument in arguments:
    name = argument[1:].split("=", 1)[0]
    changed.append("+%%s=%%s" %% (name, inner[name]) if name in inner else argument)
log = open(LOG, "a")

def forward(source, target, keep):
    try:
        with open(source) as reader, open(target, "w") as writer:
            for line in reader:
                if keep:
                    log.write(line)
                    log.flush()
                writer.write(line)
                writer.flush()
    except OSError:
        pass

threads = [threading.Thread(target=forward, args=(pipes["host_in"], inner["host_in"], True), daemon=True),
           threading.Thread(target=forward, args=(inner["host_out"], pipes["host_out"], False), daemon=True)]
for thread in threads:
    thread.start()
bench = subprocess.Popen([BINARY] + changed)
status = bench.wait()
threads[1].join(5)
shutil.rmtree(folder, ignore_errors=True)
sys.stdout.flush()
os._exit(status)
'''


def fields(words):
    """NAME=VALUE items of a report line."""
    return {name: int(value, 0) for name, value in (word.split("=", 1) for word in words if "=" in word)}


def report(text):
    """Report lines by their first word."""
    lines = {}
    for line in text.splitlines():
        words = line.split()
        if words:
            lines.setdefault(words[0], words[1:])
    return lines


def text_array(archive, name):
    value = archive[name]
    return str(value.item() if value.shape == () else value)


# BASE
class Command(unittest.TestCase):
    def setUp(self):
        for path, what in ((BINARY, "testbench binary"), (case_folder(CASE), "case folder")):
            if not os.path.exists(path):
                self.fail("%s %s is missing: make -C tests/host testbench" % (what, path))
        os.makedirs(WORK, exist_ok=True)
        self.work = tempfile.mkdtemp(prefix=self.id().split(".")[-1] + "-", dir=WORK)
        self.addCleanup(shutil.rmtree, self.work, True)
        self.runs = 0

    def path(self, name):
        return os.path.join(self.work, name)

    def host(self, *arguments, relay=False):
        """Runs python3 -m host from the package's root, the repository's unless a planted fault
        gives a copy. With relay, the commands the host sent are returned as (opcode, address, data)."""
        self.runs += 1
        env = dict(os.environ)
        env.pop("SARABURI_TRANSPORT", None)
        env["SARABURI_SIM_BINARY"] = BINARY
        env["PYTHONPATH"] = os.pathsep.join([PACKAGE_ROOT, ROOT] + ([env["PYTHONPATH"]] if env.get("PYTHONPATH")
                                                                     else []))
        log = self.path("relay%d.log" % self.runs)
        if relay:
            script = self.path("relay%d" % self.runs)
            with open(script, "w") as handle:
                handle.write("#!%s\n%s" % (sys.executable, RELAY % (BINARY, log)))
            os.chmod(script, os.stat(script).st_mode | stat.S_IXUSR)
            env["SARABURI_SIM_BINARY"] = script
        command = [sys.executable, "-m", "host"] + [str(argument) for argument in arguments]
        try:
            result = subprocess.run(command, cwd=PACKAGE_ROOT, env=env, capture_output=True, text=True,
                                    timeout=RUN_LIMIT)
        except subprocess.TimeoutExpired as error:
            self.fail("%s: no exit within %d s\n%s" % (" ".join(command[1:]), RUN_LIMIT, error.stdout))
        print("$ python3 -m host %s\nexit %d" % (" ".join(command[3:]), result.returncode))
        print("".join("    " + line + "\n" for line in (result.stdout + result.stderr).splitlines()[-40:]),
              flush=True)
        run = types.SimpleNamespace(status=result.returncode, output=result.stdout, errors=result.stderr,
                                    text=result.stdout + result.stderr, commands=[])
        if relay and os.path.exists(log):
            with open(log) as handle:
                sent = b"".join(bytes.fromhex(line.split()[1]) for line in handle if line.startswith("W "))
            run.commands = [(opcode, address, data) for _, opcode, address, data in
                            commands_sent_writes([(0.0, sent)])]
        return run

    def assertExit(self, run, status, what):
        self.assertEqual(run.status, status, "%s: exit %d, %d expected\n%s" % (what, run.status, status, run.text))

    def writes(self, run):
        return [(address, data) for opcode, address, data in run.commands if opcode == WRITE]


# HELP AND REFUSALS
class Help(Command):
    def test_help_of_every_command(self):
        top = self.host("--help")
        self.assertExit(top, 0, "--help")
        for command in COMMANDS:
            self.assertIn(command, top.output, "the top help does not list %s" % command)
        self.assertIn("Exit status", top.output)
        for command in COMMANDS:
            run = self.host(command, "--help")
            self.assertExit(run, 0, "%s --help" % command)
            self.assertIn("usage: python3 -m host %s" % command, run.output)


class Refusals(Command):
    def test_missing_or_malformed_transport(self):
        for arguments in (("status",), ("--transport", "bogus", "status"), ("--transport", "sim:", "status"),
                          ("--transport", "replay:", "status")):
            with self.subTest(arguments=" ".join(arguments)):
                run = self.host(*arguments)
                self.assertExit(run, 2, " ".join(arguments))
                self.assertNotIn("Traceback", run.errors)

    def test_setup_out_of_range(self):
        with open(SETUP) as handle:
            text = handle.read()
        text, lines = re.subn(r"(?m)^lines = 4$", "lines = 65", text)
        text, depths = re.subn(r"(?m)^depths = 32$", "depths = 40", text)
        self.assertEqual((lines, depths), (1, 1), "the short setup no longer holds lines = 4 and depths = 32")
        bad = self.path("bad.toml")
        with open(bad, "w") as handle:
            handle.write(text)
        archive = self.path("refused.npz")
        for name, arguments in (("program --check", ("program", "--check", bad)),
                                ("program", ("--transport", SIM, "program", bad)),
                                ("acquire", ("--transport", SIM, "acquire", bad, "--frames", 1, "--out", archive)),
                                ("trace", ("--transport", SIM, "trace", "--probe", "IQ_OUTPUT", "--setup", bad,
                                           "--out", archive))):
            with self.subTest(command=name):
                run = self.host(*arguments, relay=True)
                self.assertExit(run, 2, name)
                self.assertIn("frame.lines", run.text, "not every problem is listed")
                self.assertIn("frame.depths", run.text, "not every problem is listed")
                self.assertEqual(self.writes(run), [], "registers written before the setup was refused")
                self.assertFalse(os.path.exists(archive), "an archive was written for a refused setup")

    def test_register_name_outside_the_map(self):
        for action in (("read", "NO_SUCH_REGISTER"), ("write", "NO_SUCH_REGISTER", "1")):
            with self.subTest(action=action[0]):
                run = self.host("--transport", SIM, "registers", *action, relay=True)
                self.assertExit(run, 2, "registers %s" % " ".join(action))
                self.assertNotIn("Traceback", run.errors)
                self.assertEqual(self.writes(run), [])


# REPORTS
class Status(Command):
    def test_status_decoded_by_field(self):
        run = self.host("--transport", SIM, "status")
        self.assertExit(run, 0, "status")
        lines = report(run.output)
        for name in ("ID", "STATUS", "STICKY", "CONTROL", "TRACE_STATUS", "FRAME_COUNT", "FE_OFFSET",
                     "NOMINAL_PHASE"):
            self.assertIn(name, lines, "status does not report %s" % name)
        self.assertEqual(int(lines["ID"][0], 0), ID)
        status = fields(lines["STATUS"])
        self.assertEqual(status, {"SEQUENCER_IDLE": 1, "READOUT_DRAINED": 1, "TABLES_WRITABLE": 1,
                                  "FE_ALIGNED": 0xF, "FE_MASKED": 0, "FE_CLOCK_PRESENT": 0xF, "PLL_LOCK": 1})
        sticky = fields(lines["STICKY"])
        self.assertEqual(sticky, dict.fromkeys(STICKY_FIELDS, 0))
        self.assertEqual(fields(lines["CONTROL"]), {"RUN": 0, "SINGLE": 0, "FE_REALIGN": 0, "TRIGGER_ENABLE": 0})
        self.assertEqual(fields(lines["TRACE_STATUS"]), {"STATE": 0, "TRIGGER_SEEN": 0, "WRAPPED": 0, "ENTRIES": 0})
        self.assertEqual([int(word, 0) for word in lines["FE_OFFSET"]], [FE_OFFSET_SHORT] * 4)
        self.assertEqual([int(word, 0) for word in lines["NOMINAL_PHASE"]], [NOMINAL_PHASE_RESET] * 4)


class BringUp(Command):
    def test_bring_up_with_clear_sticky(self):
        run = self.host("--transport", SIM, "bring-up", "--clear-sticky", relay=True)
        self.assertExit(run, 0, "bring-up")
        lines = report(run.output)
        self.assertEqual(int(lines["ID"][0], 0), ID)
        self.assertEqual([int(word) for word in lines["PLL_LOCK"]], [1])
        for name, value in (("FE_CLOCK_PRESENT", 1), ("FE_ALIGNED", 1), ("FE_MASKED", 0),
                            ("FE_OFFSET", FE_OFFSET_SHORT), ("NOMINAL_PHASE", NOMINAL_PHASE_RESET)):
            self.assertEqual([int(word, 0) for word in lines.get(name, [])], [value] * 4, name)
        self.assertIn("STICKY", lines)
        self.assertEqual([address for address, _ in self.writes(run) if address != STICKY], [],
                         "bring-up wrote registers other than STICKY")


# REGISTERS AND SPI
class Registers(Command):
    def test_read_by_name_and_by_field(self):
        run = self.host("--transport", SIM, "registers", "read", "LINE_STEP")
        self.assertExit(run, 0, "registers read LINE_STEP")
        self.assertEqual(int(run.output.split()[-1], 0), LINE_STEP_RESET)

        run = self.host("--transport", SIM, "registers", "read", "NOMINAL_PHASE", "--index", 2, relay=True)
        self.assertExit(run, 0, "registers read NOMINAL_PHASE --index 2")
        self.assertEqual(int(run.output.split()[-1], 0), NOMINAL_PHASE_RESET)
        self.assertIn((READ, NOMINAL_PHASE + 2), [(opcode, address) for opcode, address, _ in run.commands])

        run = self.host("--transport", SIM, "registers", "fields", "CONTROL")
        self.assertExit(run, 0, "registers fields CONTROL")
        self.assertEqual(fields(run.output.split()), {"RUN": 0, "SINGLE": 0, "FE_REALIGN": 0, "TRIGGER_ENABLE": 0})

    def test_write_by_value_and_by_field(self):
        run = self.host("--transport", SIM, "registers", "write", "LINE_STEP", "0x0123", relay=True)
        self.assertExit(run, 0, "registers write LINE_STEP 0x0123")
        self.assertIn((LINE_STEP, 0x0123), self.writes(run))

        run = self.host("--transport", SIM, "registers", "write", "NOMINAL_PHASE", 4, "--index", 2, relay=True)
        self.assertExit(run, 0, "registers write NOMINAL_PHASE 4 --index 2")
        self.assertIn((NOMINAL_PHASE + 2, 4), self.writes(run))

        # CONTROL is zero after power-on, so the field write must give TRIGGER_ENABLE alone
        run = self.host("--transport", SIM, "registers", "write", "CONTROL", "TRIGGER_ENABLE=1", relay=True)
        self.assertExit(run, 0, "registers write CONTROL TRIGGER_ENABLE=1")
        sent = [(opcode, address, data) for opcode, address, data in run.commands if address == CONTROL]
        self.assertEqual([opcode for opcode, _, _ in sent[:2]], [READ, WRITE], "not a read-modify-write")
        self.assertEqual(sent[1][2], TRIGGER_ENABLE)

        run = self.host("--transport", SIM, "registers", "write", "ID", 5)
        self.assertExit(run, 1, "registers write ID 5")
        self.assertIn("READ_ONLY", run.text)


class Spi(Command):
    def test_read_and_write_the_front_end_model(self):
        for front_end, address in ((1, 0x10), (3, 0x05)):
            run = self.host("--transport", SIM, "spi", "read", front_end, hex(address), relay=True)
            self.assertExit(run, 0, "spi read %d 0x%02x" % (front_end, address))
            self.assertEqual(int(run.output.split()[-1], 0), front_end_power_on(front_end, address))
            self.assertIn((SPI_COMMAND, spi_command(front_end, address, read=True)), self.writes(run))

        run = self.host("--transport", SIM, "spi", "write", 2, "0x10", "0x0003", relay=True)
        self.assertExit(run, 0, "spi write 2 0x10 0x0003")
        self.assertIn((SPI_COMMAND, spi_command(2, 0x10, 0x0003)), self.writes(run))


# PROGRAMMING, CALIBRATION, FRAMES AND TRACE
class Program(Command):
    def test_program_writes_and_reads_back_the_case(self):
        run = self.host("program", "--check", SETUP)
        self.assertExit(run, 0, "program --check without a transport")

        run = self.host("--transport", SIM, "program", SETUP, relay=True)
        self.assertExit(run, 0, "program")
        wanted = dict(casefiles.read_case(case_folder(CASE))["writes"])
        sent = dict((address, data) for address, data in self.writes(run) if address != CONTROL)
        self.assertEqual(sorted(sent), sorted(wanted), "the addresses written differ from registers.txt")
        for address, data in wanted.items():
            self.assertEqual(sent[address], data, "0x%04x written as 0x%08x" % (address, sent[address]))
        last_write = {address: index for index, (opcode, address, _) in enumerate(run.commands) if opcode == WRITE}
        read_after = {address for index, (opcode, address, _) in enumerate(run.commands)
                      if opcode == READ and index > last_write.get(address, len(run.commands))}
        self.assertEqual(sorted(set(wanted) - read_after), [], "entries not read back after their write")


class Calibrate(Command):
    def test_calibrate_one_front_end(self):
        run = self.host("--transport", SIM, "calibrate", 2)
        self.assertExit(run, 0, "calibrate 2")
        table = {}
        for line in run.output.splitlines():
            words = line.split()
            if len(words) == 4 and words[0].isdigit():
                table[int(words[0])] = (int(words[1]), int(words[2]), float(words[3]))
        self.assertEqual(sorted(table), list(range(6)), "not every NOMINAL_PHASE is reported")
        correct = [phase for phase in range(6) if table[phase][1] == 0]
        self.assertTrue(correct, "no phase labels correctly")
        self.assertEqual(correct, list(range(correct[0], correct[-1] + 1)), "the correct phases are not a run")
        if correct[0] > 0:
            expected = min(correct[0] + 3, 5)
        elif correct[-1] < 5:
            expected = max(correct[-1] - 2, 0)
        else:
            expected = 3
        chosen = re.search(r"chosen (\d)", run.output)
        self.assertIsNotNone(chosen, "no chosen phase in the report")
        self.assertEqual(int(chosen.group(1)), expected)


class Acquire(Command):
    def test_two_frames_archive_and_picture(self):
        archive, picture = self.path("frames.npz"), self.path("frame.png")
        run = self.host("--transport", SIM, "acquire", SETUP, "--frames", 2, "--out", archive,
                        "--picture", picture)
        self.assertExit(run, 0, "acquire")

        with np.load(archive, allow_pickle=False) as saved:
            self.assertEqual(sorted(saved.files), sorted(FRAME_ARRAYS))
            self.assertEqual(text_array(saved, "format"), "saraburi-rca frames 1")
            iq = saved["iq"]
            i, q = model_iq(CASE)
            self.assertEqual(iq.dtype, np.complex64)
            self.assertEqual(iq.shape, (2,) + i.shape)
            for index in range(2):
                assert_frame_equals(self, types.SimpleNamespace(iq=iq[index]), CASE, "frame %d" % index)
            number = saved["number"]
            self.assertEqual(number.dtype, np.int64)
            self.assertEqual(list(number), list(range(number[0], number[0] + 2)), "frame numbers not consecutive")
            lines = saved["lines"]
            self.assertEqual((lines.dtype, lines.shape), (np.int64, (2, i.shape[0])))
            self.assertEqual((lines & 0x3F).tolist(), [list(range(i.shape[0]))] * 2, "WORD_B line fields")
            self.assertEqual((lines >> 17 & 1).tolist(), [[0] * (i.shape[0] - 1) + [1]] * 2, "last-line bits")
            for name in ("marks", "decimation", "masked", "lost"):
                self.assertEqual(saved[name].dtype, np.uint8, name)
                self.assertEqual(saved[name].tolist(), [0, 0], name)
            time = saved["time"]
            self.assertEqual(time.dtype, np.float64)
            self.assertTrue(0 < time[0] < time[1], "link times %s" % time)
            with open(SETUP, "rb") as handle:
                self.assertEqual(tomllib.loads(text_array(saved, "setup")), tomllib.load(handle))
            registers = json.loads(text_array(saved, "registers"))
            case = casefiles.read_case(case_folder(CASE))
            for name, value in case["frame"].register_values().items():
                self.assertEqual(registers.get(name), value, "%s read back after the run" % name)
            self.assertIsInstance(json.loads(text_array(saved, "statistics")), dict)

        with open(picture, "rb") as handle:
            head = handle.read(24)
        self.assertEqual(head[:8], PNG_SIGNATURE)
        self.assertEqual(head[12:16], b"IHDR")
        width, height = struct.unpack(">II", head[16:24])
        self.assertGreater(width * height, 0)


class Trace(Command):
    def test_iq_output_dump_equals_the_model(self):
        archive, post, line = self.path("trace.npz"), 100, 1
        run = self.host("--transport", SIM, "trace", "--setup", SETUP, "--probe", "IQ_OUTPUT",
                        "--trigger", "line,depth", "--position", "0,%d,0" % line, "--post", post, "--frames", 2,
                        "--out", archive)
        self.assertExit(run, 0, "trace")

        i, q = model_iq(CASE)
        lines, depths = i.shape
        with np.load(archive, allow_pickle=False) as saved:
            self.assertEqual(sorted(name for name in saved.files if not name.startswith("field_")),
                             sorted(TRACE_ARRAYS))
            self.assertEqual(sorted(saved.files), sorted(TRACE_ARRAYS + tuple("field_" + name
                                                                              for name in IQ_OUTPUT_FIELDS)))
            self.assertEqual(text_array(saved, "format"), "saraburi-rca trace 1")
            self.assertEqual((int(saved["probe"]), int(saved["column"])), (IQ_OUTPUT, 0))
            self.assertFalse(bool(saved["void"]))
            self.assertEqual(json.loads(text_array(saved, "problems")), [])
            self.assertEqual(json.loads(text_array(saved, "status"))["state"], "DONE")
            self.assertTrue(bool(saved["trigger_seen"]))
            trigger = int(saved["trigger_index"])
            self.assertEqual(int(saved["trigger_at"]), trigger)
            self.assertGreaterEqual(int(saved["trigger_time"]), 0, "TRIGGER_TIME not read")
            word_a, word_b = int(saved["word_a"]), int(saved["word_b"])
            self.assertEqual((word_a >> 16 & 7, word_a >> 24 & 0x1F), (IQ_OUTPUT, 0), "WORD_A 0x%08x" % word_a)
            self.assertEqual((word_b & 0x1FFF, bool(word_b >> 13 & 1), word_b >> 16),
                             (trigger, True, int(saved["dumps"])), "WORD_B 0x%08x" % word_b)

            entries = saved["entries"]
            self.assertEqual(entries.dtype, np.uint64)
            self.assertEqual(len(entries), trigger + 1 + post)
            order = [(line_index, depth) for line_index in range(lines) for depth in range(depths)]
            places = [order[(line * depths + index - trigger) % len(order)] for index in range(len(entries))]
            words = [(int(q[place]) & 0xFFFF) << 16 | (int(i[place]) & 0xFFFF) for place in places]
            self.assertEqual([int(entry) & 0xFFFFFFFF for entry in entries], words, "IQ words")
            self.assertEqual([int(entry) >> 32 & 0x1FF for entry in entries], [depth for _, depth in places])
            self.assertEqual([int(entry) >> 41 & 0x3F for entry in entries], [line_index for line_index, _ in places])
            self.assertEqual(saved["field_iq"].tolist(), words)
            self.assertEqual(saved["field_i"].tolist(), [int(i[place]) for place in places])
            self.assertEqual(saved["field_q"].tolist(), [int(q[place]) for place in places])
            self.assertEqual(saved["field_output_depth"].tolist(), [depth for _, depth in places])
            self.assertEqual(saved["field_line"].tolist(), [line_index for line_index, _ in places])


if __name__ == "__main__":
    sys.exit(test_support.main(sys.modules[__name__], __file__, default_jobs=3))
