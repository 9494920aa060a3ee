#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
BUILD = os.path.join(ROOT, 'build', 'handoff')

# Names that every ECP5 library read must contain, so that a broken read cannot pass as empty.
EXPECTED_PRIMITIVES = {'DP16KD', 'PDPW16KD', 'MULT18X18D', 'ALU54B', 'EHXPLLL', 'DCCA', 'LUT4',
                       'TRELLIS_FF', 'IDDRX2F', 'CLKDIVF', 'ECLKSYNCB', 'DELAYG', 'GSR'}

SUBSYSTEM_TOP = 'beamformer'
TOP_VARIANTS = [{}, {'TRACE_TAPS': 0}]


class CheckError(Exception):
    pass


class Tools:
    def __init__(self, yosys, datdir, work, verilator):
        self.yosys = yosys
        self.verilator = verilator
        self.datdir = datdir
        self.work = work
        self.runs = 0

    def run(self, script, log_name):
        if shutil.which(self.yosys) is None:
            raise CheckError(f'yosys not found ({self.yosys})')
        os.makedirs(self.work, exist_ok=True)
        self.runs += 1
        log = os.path.join(self.work, f'{log_name}.log')
        result = subprocess.run([self.yosys, '-q', '-l', log, '-p', script], cwd=self.work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            tail = ' | '.join(line for line in result.stdout.strip().splitlines()[-3:])
            raise CheckError(f'yosys failed on {log_name}: {tail}')
        return log


def verilog_files(directory):
    if not os.path.isdir(directory):
        raise CheckError(f'missing folder {directory}')
    files = sorted(os.path.join(directory, name) for name in os.listdir(directory) if name.endswith('.v'))
    if not files:
        raise CheckError(f'no Verilog file in {directory}')
    return files


def quoted(path):
    return '"' + path.replace('\\', '/') + '"'


# PRIMITIVE LIST
def primitive_names(tools, models):
    library = [os.path.join(tools.datdir, 'ecp5', name) for name in ('cells_sim.v', 'cells_bb.v')]
    for path in library:
        if not os.path.isfile(path):
            raise CheckError(f'missing ECP5 cell library {path}')
    listing = os.path.join(tools.work, 'ecp5_library.txt')
    tools.run(f'read_verilog -lib -specify {" ".join(quoted(path) for path in library)}; '
              f'tee -q -o {quoted(listing)} select -list =*', 'ecp5_library')
    with open(listing) as handle:
        found = {line.strip().lstrip('\\') for line in handle if line.strip() and '/' not in line}
    names = {name for name in found if not name.startswith('$')}

    # The simulation models use real arithmetic that yosys does not parse, so Verilator lists them.
    if shutil.which(tools.verilator) is None:
        raise CheckError(f'verilator not found ({tools.verilator})')
    output = os.path.join(tools.work, 'ecp5_models.json')
    result = subprocess.run([tools.verilator, '--json-only', '--json-only-output', output, '--timing',
                             '-Wno-fatal', '-Wno-MULTITOP'] + verilog_files(models),
                            cwd=tools.work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CheckError(f'verilator failed on {models}: {result.stdout.strip().splitlines()[-1:]}')
    with open(output) as handle:
        modules = json.load(handle)['modulesp']
    model_names = {module['origName'] for module in modules if module.get('type') == 'MODULE'}
    if not model_names:
        raise CheckError(f'no module read from {models}')
    names |= model_names
    missing = EXPECTED_PRIMITIVES - names
    if missing:
        raise CheckError(f'ECP5 cell list lacks {", ".join(sorted(missing))}')
    return names


# PORTS AND PARAMETERS
def elaborate(tools, path, overrides, label):
    """Modules of one file as {name: (parameters, ports)}, elaborated with the overrides."""
    output = os.path.join(tools.work, f'{label}.json')
    chparam = ''
    for module, values in overrides.items():
        settings = ' '.join(f'-set {name} {value}' for name, value in values.items())
        chparam += f'chparam {settings} {module}; '
    tools.run(f'read_verilog {quoted(path)}; {chparam}proc; write_json {quoted(output)}', label)
    with open(output) as handle:
        modules = json.load(handle)['modules']
    result = {}
    for name, body in modules.items():
        name = body.get('attributes', {}).get('hdlname', name)
        ports = {port: (info['direction'], len(info['bits']), info.get('upto', 0), info.get('offset', 0),
                        info.get('signed', 0))
                 for port, info in body['ports'].items()}
        result[name] = (body.get('parameter_default_values', {}), ports)
    return result


def integer_value(text):
    if isinstance(text, str) and text and set(text) <= set('01'):
        return int(text, 2)
    return None


def describe_port(port):
    direction, width, upto, offset, signed = port
    bits = f'[{offset}:{offset + width - 1}]' if upto else f'[{offset + width - 1}:{offset}]'
    return f'{direction} {bits}{" signed" if signed else ""}'


def compare_ports(fpga, silicon):
    problems = []
    for name in sorted(set(fpga) | set(silicon)):
        if name not in silicon:
            problems.append(f'port {name} only in the FPGA version')
        elif name not in fpga:
            problems.append(f'port {name} missing from the FPGA version')
        elif fpga[name] != silicon[name]:
            problems.append(f'port {name} is {describe_port(fpga[name])} against {describe_port(silicon[name])}')
    return problems


def check_library(tools, fpga_folder, silicon_folder, kind):
    """One result per module in the FPGA folder: its ports and parameters against silicon."""
    results = []
    silicon_modules = {}
    for path in verilog_files(silicon_folder):
        label = f'silicon_{kind}_{os.path.basename(path)[:-2]}'
        for name, body in elaborate(tools, path, {}, label).items():
            silicon_modules[name] = (path, body)

    for path in verilog_files(fpga_folder):
        label = f'fpga_{kind}_{os.path.basename(path)[:-2]}'
        modules = elaborate(tools, path, {}, label)
        if not modules:
            results.append((False, f'{kind} {os.path.basename(path)}: no module'))
        for name, (parameters, ports) in sorted(modules.items()):
            if name not in silicon_modules:
                results.append((False, f'{kind} {name}: no silicon version in {silicon_folder}'))
                continue
            silicon_path, (silicon_parameters, silicon_ports) = silicon_modules[name]
            problems = []
            for parameter in sorted(set(parameters) | set(silicon_parameters)):
                if parameter not in silicon_parameters:
                    problems.append(f'parameter {parameter} only in the FPGA version')
                elif parameter not in parameters:
                    problems.append(f'parameter {parameter} missing from the FPGA version')
                elif parameters[parameter] != silicon_parameters[parameter]:
                    problems.append(f'parameter {parameter} defaults to {integer_value(parameters[parameter])} '
                                    f'against {integer_value(silicon_parameters[parameter])}')
            problems += compare_ports(ports, silicon_ports)

            # A width written as a constant matches at the defaults, so every integer parameter is
            # also moved alone and the ports compared again.
            elaborations = 1
            if not problems:
                for parameter, default in sorted(parameters.items()):
                    value = integer_value(default)
                    if value is None:
                        continue
                    moved = {name: {parameter: 2 * value + 3}}
                    suffix = f'{name}_{parameter}'
                    fpga_moved = elaborate(tools, path, moved, f'fpga_{kind}_{suffix}')[name][1]
                    silicon_moved = elaborate(tools, silicon_path, moved, f'silicon_{kind}_{suffix}')[name][1]
                    elaborations += 1
                    problems += [f'{problem} with {parameter} = {2 * value + 3}'
                                 for problem in compare_ports(fpga_moved, silicon_moved)]
            if problems:
                results.append((False, f'{kind} {name}: ' + '; '.join(problems)))
            else:
                results.append((True, f'{kind} {name}: {len(ports)} ports and {len(parameters)} parameters '
                                      f'match the silicon version ({elaborations} elaborations)'))
    return results


# SUBSYSTEM RTL
def subsystem_files(rtl):
    return verilog_files(rtl) + verilog_files(os.path.join(rtl, 'lib')) + verilog_files(os.path.join(rtl, 'mem'))


def check_closure(tools, rtl):
    """The subsystem must elaborate from rtl/ alone, with no FPGA cell read."""
    results = []
    files = ' '.join(quoted(path) for path in subsystem_files(rtl))
    for variant in TOP_VARIANTS:
        settings = ''.join(f' -chparam {name} {value}' for name, value in variant.items())
        label = 'closure' + ''.join(f'_{name}_{value}' for name, value in variant.items())
        text = ', '.join(f'{name} = {value}' for name, value in variant.items()) or 'default parameters'
        try:
            tools.run(f'read_verilog {files}; hierarchy -check -top {SUBSYSTEM_TOP}{settings}', label)
            results.append((True, f'closure: {SUBSYSTEM_TOP} elaborates from the subsystem RTL alone ({text})'))
        except CheckError as error:
            results.append((False, f'closure: {SUBSYSTEM_TOP} ({text}): {error}'))
    return results


AST_MODULE = re.compile(r"^\s*AST_MODULE\b.*str='\\([^']+)'")
AST_CELLTYPE = re.compile(r"^\s*AST_CELLTYPE\b.*str='\\?([^']+)'")


def check_primitives(tools, rtl, primitives):
    """Instances in every generate branch, read from the AST before elaboration."""
    results = []
    total = 0
    for path in subsystem_files(rtl):
        relative = os.path.relpath(path, os.path.dirname(rtl))
        label = 'ast_' + relative.replace(os.sep, '_')[:-2]
        log = tools.run(f'read_verilog -dump_ast1 {quoted(path)}', label)
        module = None
        instances = []
        with open(log) as handle:
            for line in handle:
                match = AST_MODULE.match(line)
                if match:
                    module = match.group(1)
                match = AST_CELLTYPE.match(line)
                if match:
                    instances.append((module, match.group(1)))
        total += len(instances)
        found = sorted({f'{cell} in {module}' for module, cell in instances if cell in primitives})
        if found:
            results.append((False, f'primitives: {relative} instantiates {", ".join(found)}'))
        else:
            results.append((True, f'primitives: {relative}, {len(instances)} instances, none an ECP5 cell'))
    if total == 0:
        results.append((False, 'primitives: no instance found in the whole subsystem RTL, so the AST was not read'))
    return results


def run_checks(rtl, fpga, models, yosys, datdir, work, verilator=None):
    tools = Tools(yosys, datdir, work, verilator or os.environ.get('VERILATOR', 'verilator'))
    results = []

    def guarded(name, step):
        try:
            results.extend(step())
        except CheckError as error:
            results.append((False, f'{name}: {error}'))

    guarded('lib', lambda: check_library(tools, os.path.join(fpga, 'lib'), os.path.join(rtl, 'lib'), 'lib'))
    guarded('mem', lambda: check_library(tools, os.path.join(fpga, 'mem'), os.path.join(rtl, 'mem'), 'mem'))
    guarded('closure', lambda: check_closure(tools, rtl))
    guarded('primitives', lambda: check_primitives(tools, rtl, primitive_names(tools, models)))
    return results


# NEGATIVE CASES
# Each case plants one fault in a copy of the real files, and the check must fail on it with a
# message that names the fault, so that a case cannot pass through some other failure.
def edit(path, old, new, count=None):
    with open(path) as handle:
        text = handle.read()
    found = text.count(old)
    if found == 0 or (count is not None and found != count):
        raise CheckError(f'case edit found "{old}" {found} times in {path}')
    with open(path, 'w') as handle:
        handle.write(text.replace(old, new))


def insert_before_last_endmodule(path, text):
    with open(path) as handle:
        source = handle.read()
    position = source.rfind('endmodule')
    if position < 0:
        raise CheckError(f'case edit found no endmodule in {path}')
    with open(path, 'w') as handle:
        handle.write(source[:position] + text + source[position:])


def case_port_renamed(tree):
    edit(os.path.join(tree, 'fpga', 'mem', 'mem_dual_clock.v'), 'read_data', 'read_word')
    return 'read_data missing'


def case_port_widened(tree):
    edit(os.path.join(tree, 'fpga', 'lib', 'lib_deserializer.v'), '[3:0] parallel', '[4:0] parallel', 1)
    return 'port parallel is output [4:0]'


def case_width_constant(tree):
    edit(os.path.join(tree, 'fpga', 'mem', 'mem_dual_clock.v'), '[ADDRESS_WIDTH-1:0] read_address',
         '[9:0] read_address', 1)
    return 'port read_address is input [9:0] against input [11:0] with DEPTH = 2051'


def case_parameter_default(tree):
    edit(os.path.join(tree, 'fpga', 'mem', 'mem_simple_dual_port.v'), 'parameter DEPTH = 512',
         'parameter DEPTH = 1024', 1)
    return 'parameter DEPTH defaults to 1024 against 512'


def case_direction(tree):
    edit(os.path.join(tree, 'fpga', 'lib', 'lib_clock_gate.v'), 'input  wire enable', 'inout  wire enable', 1)
    return 'port enable is inout'


def case_silicon_missing(tree):
    os.remove(os.path.join(tree, 'rtl', 'mem', 'mem_dual_clock.v'))
    return 'mem_dual_clock: no silicon version'


def case_rtl_block_ram(tree):
    insert_before_last_endmodule(os.path.join(tree, 'rtl', 'mem', 'mem_simple_dual_port.v'),
                                 '  DP16KD block (.CLKA(clock), .CLKB(clock));\n\n')
    return 'instantiates DP16KD in mem_simple_dual_port'


def case_rtl_block_ram_closure(tree):
    case_rtl_block_ram(tree)
    return "closure: beamformer (default parameters): yosys failed"


def case_rtl_pll_in_generate(tree):
    insert_before_last_endmodule(os.path.join(tree, 'rtl', 'frontend_spi.v'),
                                 '  generate\n    if (0) begin : spare_pll\n      EHXPLLL pll ();\n'
                                 '    end\n  endgenerate\n\n')
    return 'instantiates EHXPLLL in frontend_spi'


CASES = [case_port_renamed, case_port_widened, case_width_constant, case_parameter_default, case_direction,
         case_silicon_missing, case_rtl_block_ram, case_rtl_block_ram_closure, case_rtl_pll_in_generate]


def copy_tree(rtl, fpga, tree):
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(rtl, os.path.join(tree, 'rtl'))
    for kind in ('lib', 'mem'):
        shutil.copytree(os.path.join(fpga, kind), os.path.join(tree, 'fpga', kind))


def run_cases(rtl, fpga, models, yosys, datdir):
    results = []
    for case in CASES:
        name = case.__name__[len('case_'):]
        tree = os.path.join(BUILD, 'cases', name)
        try:
            copy_tree(rtl, fpga, tree)
            expected = case(tree)
        except (CheckError, OSError) as error:
            results.append((False, f'case {name}: could not be planted: {error}'))
            continue
        outcome = run_checks(os.path.join(tree, 'rtl'), os.path.join(tree, 'fpga'), models, yosys, datdir,
                             os.path.join(tree, 'work'))
        failures = [message for passed, message in outcome if not passed]
        caught = [message for message in failures if expected in message]
        if caught:
            results.append((True, f'case {name}: caught ({caught[0]})'))
        else:
            results.append((False, f'case {name}: not caught, expected "{expected}", '
                                   f'failures: {failures or "none"}'))

    # Missing tool and missing library: the check must fail, not skip.
    absent = os.path.join(BUILD, 'absent')
    for name, tool, library, simulator, expected in (
            ('no_yosys', os.path.join(absent, 'yosys'), datdir, None, 'yosys not found'),
            ('no_cell_library', yosys, absent, None, 'missing ECP5 cell library'),
            ('no_verilator', yosys, datdir, os.path.join(absent, 'verilator'), 'verilator not found')):
        outcome = run_checks(rtl, fpga, models, tool, library, os.path.join(BUILD, 'cases', name), simulator)
        failures = [message for passed, message in outcome if not passed]
        if any(expected in message for message in failures):
            results.append((True, f'case {name}: fails ({len(failures)} failures, "{expected}")'))
        else:
            results.append((False, f'case {name}: did not fail with "{expected}": {failures or "no failure"}'))
    return results


def datdir_of(config):
    if shutil.which(config) is None:
        raise CheckError(f'yosys-config not found ({config})')
    result = subprocess.run([config, '--datdir'], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise CheckError(f'{config} --datdir failed: {result.stdout.strip()}')
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description='FPGA cells against silicon cells, and no FPGA cell in the RTL.')
    parser.add_argument('--rtl', default=os.path.join(ROOT, 'rtl'))
    parser.add_argument('--fpga', default=os.path.join(ROOT, 'fpga'))
    parser.add_argument('--models', default=os.path.join(ROOT, 'sim', 'ecp5'))
    parser.add_argument('--yosys', default=os.environ.get('YOSYS', 'yosys'))
    parser.add_argument('--yosys-config', default=os.environ.get('YOSYS_CONFIG', 'yosys-config'))
    parser.add_argument('--no-cases', action='store_true', help='skip the planted faults')
    arguments = parser.parse_args()
    rtl, fpga, models = (os.path.abspath(path) for path in (arguments.rtl, arguments.fpga, arguments.models))

    results = []
    try:
        datdir = datdir_of(arguments.yosys_config)
    except CheckError as error:
        results.append((False, f'setup: {error}'))
        datdir = os.path.join(BUILD, 'absent')
    results += run_checks(rtl, fpga, models, arguments.yosys, datdir, os.path.join(BUILD, 'work'))
    if not arguments.no_cases:
        results += run_cases(rtl, fpga, models, arguments.yosys, datdir)

    for passed, message in results:
        print(f'{"PASS" if passed else "FAIL"} {message}')
    failed = sum(1 for passed, _ in results if not passed)
    print(f'{len(results) - failed} passed, {failed} failed')
    return 1 if failed or not results else 0


if __name__ == '__main__':
    sys.exit(main())
