import argparse
import os
import sys

from host.setup import Setup, SetupError

DESCRIPTION = """\
Saraburi-rca host: bring a board up, program it from a setup, take frames and
traces. The transport is "board" or "board:URL" for the bridge chip,
"sim:CASE_DIR[,+plusarg...]" for the top-level testbench and "replay:FILE"
for a recorded session. Every time given on the command line is link time.
"""

EPILOG = """\
Exit status: 0 done, 1 a check or the device failed, 2 a setup or command line
refused before anything was written.
"""


def number(text):
    return int(text, 0)


def triple(text):
    values = [int(part, 0) for part in text.split(",")]
    if len(values) != 3:
        raise argparse.ArgumentTypeError("three values: angle,line,depth")
    return values


def names(text):
    return [part.strip() for part in text.split(",") if part.strip()]


# DEVICE

class Refused(Exception):
    """A command line refused before anything is sent."""


def check_transport(spec):
    from host.transport import TransportError, parse_transport
    if not spec:
        raise Refused("this command needs --transport")
    try:
        kind, target, _ = parse_transport(spec)
    except TransportError as error:
        raise Refused(error) from None
    if kind == "sim" and not os.path.isdir(target):
        raise Refused(f"transport '{spec}': no case folder {target}")
    if kind == "replay" and not os.path.isfile(target):
        raise Refused(f"transport '{spec}': no recorded stream {target}")


def check_files(options):
    for attribute in ("setup", "case"):
        path = getattr(options, attribute, None)
        if path and not os.path.exists(path):
            raise Refused(f"--{attribute} {path}: no such file")


def check_register(options):
    from host import registers as register_map
    if options.command != "registers":
        return
    if not options.name:
        if options.action != "dump":
            raise Refused(f"registers {options.action} needs a name")
        return
    try:
        register = register_map.by_name(options.name)
    except KeyError as error:
        raise Refused(error.args[0]) from None
    if options.action != "write":
        return
    values = [item for item in options.values if "=" not in item]
    fields = [item.split("=", 1)[0] for item in options.values if "=" in item]
    if len(values) > 1 or (not values and not fields):
        raise Refused("registers write: one value, or FIELD=VALUE items")
    unknown = [field for field in fields if field not in register.fields]
    if unknown:
        raise Refused(f"registers write: {options.name} has no field {', '.join(unknown)}")


def open_device(options, start=True):
    from host.device import Device
    from host.transport import open_transport
    device = Device(open_transport(options.transport))
    if start:
        device.start()
    return device


def frame_registers(device):
    names_read = ("LINES", "DEPTHS", "ANGLES", "CAPTURE_LENGTH", "DECIMATION", "START_OFFSET",
                  "DEPTH_START", "DEPTH_STEP", "LINE_START", "LINE_STEP", "COLUMN_PITCH",
                  "TRIGGER_LEAD", "ADC_LATENCY", "FE_MASK", "APERTURE_CONTROL", "APERTURE_MIN",
                  "FRAME_COUNT", "TRIGGER_TIME", "STATUS", "STICKY")
    values = {name: device.registers.read(name) for name in names_read}
    for name, count in (("ANGLE_WEIGHT", 8), ("NOMINAL_PHASE", 4), ("FE_OFFSET", 4)):
        values[name] = [device.registers.read(name, index) for index in range(count)]
    return values


def print_fields(name, fields):
    text = " ".join(f"{field}={value:#x}" for field, value in fields.items())
    print(f"{name:17s} {text}")


# COMMANDS

def command_status(options):
    device = open_device(options)
    try:
        registers = device.registers
        print(f"{'ID':17s} {registers.read('ID'):#010x}")
        for name in ("STATUS", "STICKY", "CONTROL", "TRACE_STATUS"):
            print_fields(name, registers.read_fields(name))
        print(f"{'FRAME_COUNT':17s} {registers.read('FRAME_COUNT')}")
        print(f"{'FE_OFFSET':17s} " + " ".join(str(registers.read("FE_OFFSET", f)) for f in range(4)))
        print(f"{'NOMINAL_PHASE':17s} "
              + " ".join(str(registers.read("NOMINAL_PHASE", f)) for f in range(4)))
    finally:
        device.close()
    return 0


def command_registers(options):
    from host import registers as register_map
    from host.link import CommandError
    device = open_device(options)
    try:
        registers = device.registers
        if options.action == "dump":
            for register in register_map.TABLE:
                count = register.count or 1
                if count > 8 or str(register.access).split(".")[-1].upper() == "WO":
                    continue
                for index in range(count):
                    label = register.name if count == 1 else f"{register.name}[{index}]"
                    try:
                        value = registers.read(register.name, index)
                    except CommandError as error:
                        print(f"{label:20s} {error.status_name}")
                        continue
                    print(f"{label:20s} {value:#010x}")
        elif options.action == "read":
            print(f"{registers.read(options.name, options.index):#010x}")
        elif options.action == "fields":
            print_fields(options.name, registers.read_fields(options.name, options.index))
        elif options.action == "write":
            # check_register has allowed one value at most
            pairs = [item.split("=", 1) for item in options.values if "=" in item]
            fields = {field: int(text, 0) for field, text in pairs}
            values = [int(item, 0) for item in options.values if "=" not in item]
            registers.write(options.name, values[0] if values else None, options.index, **fields)
        elif options.action == "table":
            values = registers.read_table(options.name, options.count, options.index)
            for offset, value in enumerate(values):
                print(f"{options.index + offset:5d} {value:#010x}")
    finally:
        device.close()
    return 0


def command_bring_up(options):
    device = open_device(options)
    try:
        report = device.bring_up(wait=options.wait * 1e-3)
        print("\n".join(report.lines()))
        if options.clear_sticky:
            cleared = device.clear_sticky()
            print(f"STICKY 0x{cleared:x} cleared")
    finally:
        device.close()
    return 0 if report.ok else 1


def command_spi(options):
    device = open_device(options)
    try:
        if options.action == "read":
            print(f"{device.spi_read(options.front_end, options.address):#06x}")
        elif options.action == "write":
            device.spi_write(options.front_end, options.address, options.value)
        else:
            device.power_down(options.front_end)
    finally:
        device.close()
    return 0


def command_calibrate(options):
    from host.device import KnownInput
    known = None
    if options.case:
        known = KnownInput.from_case(options.case)
    elif options.pulse_at is not None:
        known = KnownInput.pulse(options.pulse_at, options.pulse_length)
    device = open_device(options)
    try:
        if options.setup:
            device.program(Setup.load(options.setup))
        for front_end in options.front_ends:
            calibration = device.calibrate(front_end, known, options.columns)
            print("\n".join(calibration.lines()))
    finally:
        device.close()
    return 0


def command_program(options):
    setup = Setup.load(options.setup)
    warnings = setup.check()
    for warning in warnings:
        print("warning: " + warning, file=sys.stderr)
    if options.check:
        print(f"{options.setup}: {len(setup.writes())} writes, every value within range")
        return 0
    device = open_device(options)
    try:
        report = device.program(setup)
        print(f"{report.writes} writes, {report.compared} entries read back and equal")
    finally:
        device.close()
    return 0


def command_acquire(options):
    from host import bmode, files
    setup = Setup.load(options.setup) if options.setup else None
    if setup is not None:
        for warning in setup.check():
            print("warning: " + warning, file=sys.stderr)
    device = open_device(options)
    try:
        if setup is not None:
            device.program(setup)
        frames = []
        for frame in device.acquire(options.frames, options.timeout):
            frames.append(frame)
            print(repr(frame))
        registers = frame_registers(device)
        statistics = device.statistics()
    finally:
        device.close()
    if options.out:
        files.save_frames(options.out, frames, setup, registers, statistics)
        print(f"{len(frames)} frames saved in {options.out}")
    if options.picture:
        whole = [frame for frame in frames if not frame.marks] or frames
        frame = whole[-1]
        steps = (registers["LINE_STEP"], registers["DEPTH_STEP"])
        line_step = steps[0] - (1 << 16) if steps[0] >= 1 << 15 else steps[0]
        bmode.picture(frame, options.picture, options.dynamic_range, line_step, steps[1])
        print(f"frame {frame.number} drawn in {options.picture}")
    return 0 if all(not frame.marks for frame in frames) else 1


def command_trace(options):
    from host import files
    from host.trace import TRIGGER_ENABLES
    trigger = {name: True for name in options.trigger}
    unknown = [name for name in trigger if name not in TRIGGER_ENABLES]
    if unknown:
        raise SystemExit(f"python3 -m host: no trigger condition {', '.join(unknown)}")
    if options.flags:
        trigger["flags"] = options.flags
    setup = Setup.load(options.setup) if options.setup else None
    device = open_device(options)
    try:
        if setup is not None:
            device.program(setup)
        trace = device.trace
        trace.set_up(int(options.probe) if options.probe.isdigit() else options.probe,
                     options.column, trigger, options.frame, options.position, options.value,
                     options.mask, options.post)
        trace.arm()
        if options.force:
            trace.force()
        if options.frames:
            for frame in device.acquire(options.frames, options.timeout):
                print(repr(frame))
        try:
            trace.wait("DONE", options.timeout)
        except TimeoutError as error:
            print(f"{error}; stopped", file=sys.stderr)
            trace.stop()
            trace.wait("DONE", options.timeout)
        dump = trace.dump()
        print(repr(dump))
        registers = frame_registers(device)
        statistics = device.statistics()
    finally:
        device.close()
    files.save_trace(options.out, dump, setup, registers, statistics)
    print(f"{len(dump.entries)} entries saved in {options.out}")
    return 1 if dump.void else 0


# ARGUMENTS

def parser():
    top = argparse.ArgumentParser(prog="python3 -m host", description=DESCRIPTION, epilog=EPILOG,
                                  formatter_class=argparse.RawDescriptionHelpFormatter)
    top.add_argument("--transport", default=os.environ.get("SARABURI_TRANSPORT"),
                     help="board[:URL], sim:CASE_DIR[,+plusarg...] or replay:FILE "
                          "(default $SARABURI_TRANSPORT)")
    commands = top.add_subparsers(dest="command", required=True, metavar="COMMAND")

    status = commands.add_parser("status", help="ID, STATUS, STICKY, CONTROL and the front ends",
                                 description="Reads ID, STATUS, STICKY, CONTROL, TRACE_STATUS, "
                                             "FRAME_COUNT, FE_OFFSET and NOMINAL_PHASE.")
    status.set_defaults(run=command_status)

    registers = commands.add_parser("registers", help="read and write registers by name",
                                    description="Registers by the names of the register map. "
                                                "write takes one value, or FIELD=VALUE items "
                                                "written by read-modify-write.")
    registers.add_argument("action", choices=("dump", "read", "fields", "write", "table"))
    registers.add_argument("name", nargs="?", help="register name, as in the register map")
    registers.add_argument("values", nargs="*", help="value, or FIELD=VALUE items (write)")
    registers.add_argument("--index", type=number, default=0,
                           help="index of an indexed register, first entry of a table")
    registers.add_argument("--count", type=number, default=16, help="entries of a table to read")
    registers.set_defaults(run=command_registers)

    bring_up = commands.add_parser("bring-up", help="link, ID, PLL lock, front ends, STICKY",
                                   description="Starts the link and reports ID, PLL lock, each "
                                               "front end present, aligned and masked, its "
                                               "FE_OFFSET and NOMINAL_PHASE, and STICKY. Exits 1 "
                                               "on any problem.")
    bring_up.add_argument("--wait", type=float, default=2.0,
                          help="ms of link time allowed for the front ends to align")
    bring_up.add_argument("--clear-sticky", action="store_true", help="clear STICKY after reading it")
    bring_up.set_defaults(run=command_bring_up)

    spi = commands.add_parser("spi", help="front-end SPI registers and power-down",
                              description="read F ADDRESS, write F ADDRESS VALUE, or "
                                          "power-down MASK (SPI_POWER_DOWN).")
    spi.add_argument("action", choices=("read", "write", "power-down"))
    spi.add_argument("front_end", type=number, help="front end 0 to 3, or the mask for power-down")
    spi.add_argument("address", type=number, nargs="?", default=0, help="front-end register")
    spi.add_argument("value", type=number, nargs="?", default=0, help="16-bit value (write)")
    spi.set_defaults(run=command_spi)

    calibrate = commands.add_parser(
        "calibrate", help="NOMINAL_PHASE of front ends from a known input",
        description="Writes each NOMINAL_PHASE, realigns the front end, takes a SINGLE frame and "
                    "compares the history of two of its columns with a known input whose "
                    "instant is known, then writes the phase whose window is best centred on "
                    "the skew and confirms it after FE_REALIGN. In simulation the case's "
                    "channels are the known input.")
    calibrate.add_argument("front_ends", type=number, nargs="+", help="front ends 0 to 3")
    calibrate.add_argument("--case", help="case folder whose first angle is the known input")
    calibrate.add_argument("--pulse-at", type=number,
                           help="known input is a pulse whose first sample is at this history "
                                "address")
    calibrate.add_argument("--pulse-length", type=number, default=8, help="samples of the pulse")
    calibrate.add_argument("--columns", type=lambda text: [int(c, 0) for c in text.split(",")],
                           help="columns compared, default the front end's first and last")
    calibrate.add_argument("--setup", help="program this setup first")
    calibrate.set_defaults(run=command_calibrate)

    program = commands.add_parser("program", help="check a setup and write it",
                                  description="Checks every value of the setup, writes the "
                                              "tables while TABLES_WRITABLE and the frame "
                                              "registers, and reads every entry back.")
    program.add_argument("setup", help="setup file (TOML)")
    program.add_argument("--check", action="store_true",
                         help="check the setup only; needs no transport")
    program.set_defaults(run=command_program)

    acquire = commands.add_parser("acquire", help="frames to an archive and a picture",
                                  description="Programs the setup if one is given, runs frames "
                                              "and saves them. Exits 1 if a frame is marked.")
    acquire.add_argument("setup", nargs="?", help="setup file to program first")
    acquire.add_argument("--frames", type=number, default=1, help="frames to take")
    acquire.add_argument("--out", help="frame archive (.npz)")
    acquire.add_argument("--picture", help="quick-look B-mode picture of the last whole frame (.png)")
    acquire.add_argument("--dynamic-range", type=float, default=60.0, help="dB shown in the picture")
    acquire.add_argument("--timeout", type=float, help="s of link time allowed without a frame")
    acquire.set_defaults(run=command_acquire)

    trace = commands.add_parser("trace", help="set up, arm, wait and dump a trace",
                                description="Sets up the trace, arms it, runs frames, waits for "
                                            "DONE (stopping the trace if the trigger never "
                                            "comes), dumps and saves it. Exits 1 if the dump is "
                                            "void.")
    trace.add_argument("--probe", default="CHANNEL_SUM",
                       help="probe point by name (CAPTURE_WORDS, DELAY, CHANNEL_SUM, "
                            "ACCUMULATOR_INPUT, ACCUMULATOR_OUTPUT, IQ_OUTPUT, EVENTS) or number")
    trace.add_argument("--column", type=number, default=0, help="column of a per-column point")
    trace.add_argument("--trigger", type=names, default=[],
                       help="conditions enabled: frame, angle, line, depth, value, flag")
    trace.add_argument("--flags", type=names, default=[],
                       help="flags of the flag condition: LOST, CHECK_ERROR, OFFSET_CHANGED, "
                            "REF_RESET, CAPTURE_ABORTED")
    trace.add_argument("--frame", type=number, default=0, help="TRACE_FRAME")
    trace.add_argument("--position", type=triple, help="TRACE_POSITION as angle,line,depth")
    trace.add_argument("--value", type=number, default=0, help="TRACE_VALUE")
    trace.add_argument("--mask", type=number, default=0, help="TRACE_VALUE_MASK")
    trace.add_argument("--post", type=number, default=2048, help="TRACE_POST")
    trace.add_argument("--force", action="store_true", help="FORCE after ARM")
    trace.add_argument("--frames", type=number, default=1, help="frames run while armed")
    trace.add_argument("--setup", help="setup file to program first")
    trace.add_argument("--timeout", type=float, default=0.1, help="s of link time for DONE")
    trace.add_argument("--out", required=True, help="trace archive (.npz)")
    trace.set_defaults(run=command_trace)
    return top


def main(arguments=None):
    options = parser().parse_args(arguments)
    # every device command opens its transport, and only program --check runs without one
    try:
        check_files(options)
        check_register(options)
        if options.command != "program" or not options.check:
            check_transport(options.transport)
    except Refused as error:
        print(f"python3 -m host: {error}", file=sys.stderr)
        return 2
    try:
        return options.run(options)
    except SetupError as error:
        print(error, file=sys.stderr)
        return 2
    except Exception as error:
        if not (type(error).__module__.startswith("host.") or isinstance(error, TimeoutError)):
            raise
        print(f"python3 -m host: {type(error).__name__}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
