#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan chain trace and shift simulation
# ============================================================================
# Usage: tests/scan/scan_flush.py [database.odb | netlist.v]   (from the project root)
# Without an argument the newest placed or routed database of the flow is read.

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
TOP  = 'erodium_bin'

# Test mode and shift enable are held, both resets released
HELD_INPUTS = {'test_mode': 1, 'scan_en': 1, 'grst_n': 1, 'frst_n': 1}

# Chains 0 to 6 on gclk, chain 7 on fclk, shifted at 25 MHz
CHAIN_CLOCKS = ['gclk'] * 7 + ['fclk']
SHIFT_PERIOD = 40
EXTRA_CYCLES = 64
SEED         = 20250101

# Spare cells for metal-only changes, kept off every chain and clock
SPARE_PREFIX = 'spare_'

TIMEOUT_NETLIST    = 600
TIMEOUT_BUILD      = 900
TIMEOUT_SIMULATION = 300

FLOW_WORK    = os.path.abspath(os.environ.get('FLOW_WORK', os.path.join(ROOT, 'build', 'flow')))
FLOW_RESULTS = os.path.join(FLOW_WORK, 'results', 'ihp-sg13g2', TOP, 'base')
FLOW_REPORT  = os.path.join(FLOW_WORK, 'reports', 'ihp-sg13g2', TOP, 'base', 'scan_chains.txt')

# Databases written after the chains are stitched
DATABASE_PATTERNS = ['3_3_place_gp.odb', '3_4_*.odb', '3_5_*.odb', '3_place.odb',
                     '4_*.odb', '5_*.odb', '6_*.odb']


class ScanFailure(Exception):
    def __init__(self, message, details=()):
        super().__init__(message)
        self.details = list(details)


# ----------------------------------------------------------------------------
# Input
# ----------------------------------------------------------------------------
def newest_database():
    candidates = []
    for pattern in DATABASE_PATTERNS:
        candidates += glob.glob(os.path.join(FLOW_RESULTS, pattern))
    candidates += glob.glob(os.path.join(FLOW_WORK, 'run*_place.odb'))
    if not candidates:
        raise ScanFailure(f'no placed database under {os.path.relpath(FLOW_WORK, ROOT)}')
    rank = {path: order for order, path in enumerate(candidates)}
    return max(candidates, key=lambda path: (os.path.getmtime(path), rank[path]))


def write_netlist(database, netlist):
    environment = dict(os.environ, SCAN_DATABASE=database, SCAN_NETLIST=netlist)
    script = os.path.join(ROOT, 'tests', 'scan', 'write_netlist.tcl')
    log = netlist + '.log'
    if os.path.exists(netlist):
        os.remove(netlist)
    run(['openroad', '-no_init', '-exit', '-threads', '1', script], log, TIMEOUT_NETLIST,
        'write_verilog', environment)
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise ScanFailure(f'openroad wrote no netlist (see {os.path.relpath(log, ROOT)})')


def run(command, log, timeout, step, environment=None, directory=None):
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment, cwd=directory)
        except subprocess.TimeoutExpired:
            raise ScanFailure(f'{step} timed out after {timeout} s (see {os.path.relpath(log, ROOT)})')
        except OSError as error:
            raise ScanFailure(f'{step} did not start: {error}')
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise ScanFailure(f'{step} exited with {result.returncode} (see {os.path.relpath(log, ROOT)})',
                          [line.rstrip() for line in tail])


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                           r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;.:=#])", re.S)


class Instance:
    def __init__(self, cell, name, token):
        self.cell = cell
        self.name = name
        self.token = token
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def netlist_tokens(text):
    tokens = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            raise ScanFailure(f'netlist: unreadable text at offset {position}')
        position = match.end()
        escaped, word, number, punctuation = match.groups()
        if escaped is not None:
            tokens.append(escaped + ' ')
        elif word is not None:
            tokens.append(word)
        elif number is not None:
            tokens.append(number)
        elif punctuation is not None:
            tokens.append(punctuation)
    if position != len(text):
        raise ScanFailure(f'netlist: unreadable text at offset {position}')
    return tokens


def identifier(token):
    return token[1:-1] if token.startswith('\\') else token


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    if not match:
        return [(None, int(token) & 1)]
    width = int(match.group(1) or 32)
    digits = match.group(3).replace('_', '').lower()
    base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[match.group(2).lower()]
    value = int(re.sub('[xz?]', '0', digits), base)
    return [(None, (value >> bit) & 1) for bit in reversed(range(width))]


def parse_netlist(path):
    with open(path) as handle:
        tokens = netlist_tokens(handle.read())
    netlist = Netlist()
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise ScanFailure(f'netlist: expected {token!r}, found {tokens[position]!r}')
        position += 1

    def parse_range():
        nonlocal position
        if tokens[position] != '[':
            return None
        msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
        position += 5
        return (msb, lsb)

    def parse_expression():
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            bits = parse_expression()
            while tokens[position] == ',':
                position += 1
                bits += parse_expression()
            expect('}')
            return bits
        if token[0].isdigit() or token[0] == "'":
            position += 1
            return constant_bits(token)
        name = identifier(token)
        position += 1
        if tokens[position] == '[':
            high = int(tokens[position + 1])
            if tokens[position + 2] == ':':
                low = int(tokens[position + 3])
                position += 5
                step = 1 if low >= high else -1
                return [(name, bit) for bit in range(high, low + step, step)]
            position += 3
            return [(name, high)]
        if name in netlist.widths:
            msb, lsb = netlist.widths[name]
            step = 1 if lsb >= msb else -1
            return [(name, bit) for bit in range(msb, lsb + step, step)]
        return [(name, None)]

    while tokens[position] != 'module':
        position += 1
    netlist.module = identifier(tokens[position + 1])
    while tokens[position] != ';':
        position += 1
    position += 1

    while tokens[position] != 'endmodule':
        keyword = tokens[position]
        if keyword in ('input', 'output', 'inout', 'wire'):
            position += 1
            width = parse_range()
            while True:
                name = identifier(tokens[position])
                position += 1
                if width:
                    netlist.widths[name] = width
                if keyword != 'wire':
                    netlist.ports[name] = (keyword, width)
                if tokens[position] != ',':
                    break
                position += 1
            expect(';')
        elif keyword == 'assign':
            position += 1
            target = parse_expression()
            expect('=')
            source = parse_expression()
            expect(';')
            netlist.assigns.append((target, source))
        else:
            instance = Instance(keyword, identifier(tokens[position + 1]), tokens[position + 1])
            position += 2
            if tokens[position] == '#':
                raise ScanFailure(f'netlist: parameters on {instance.name} are not supported')
            expect('(')
            while tokens[position] != ')':
                if tokens[position] == ',':
                    position += 1
                    continue
                expect('.')
                pin = tokens[position]
                position += 1
                expect('(')
                bits = [] if tokens[position] == ')' else parse_expression()
                expect(')')
                instance.pins[pin] = bits
            position += 1
            expect(';')
            netlist.instances.append(instance)
    return netlist


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.roles = {}

        missing = sorted({instance.cell for instance in netlist.instances} - set(cells))
        if missing:
            raise ScanFailure('no Liberty cell for: ' + ', '.join(missing))
        for name in {instance.cell for instance in netlist.instances}:
            self.roles[name] = cell_role(cells[name])

        for name, (direction, width) in netlist.ports.items():
            for bit in port_bits(name, width):
                if direction == 'input':
                    self.drivers[bit] = ('port', name)
                else:
                    self.loads.setdefault(bit, []).append(('port', name))
        for target, source in netlist.assigns:
            for lhs, rhs in zip(target, source):
                self.drivers[lhs] = ('assign', rhs)
                self.loads.setdefault(rhs, []).append(('assign', lhs))
        for instance in netlist.instances:
            cell = cells[instance.cell]
            for pin, bits in instance.pins.items():
                if pin not in cell.pins:
                    raise ScanFailure(f'{instance.name}: {instance.cell} has no pin {pin}')
                output = cell.pins[pin].direction in ('output', 'inout')
                for bit in bits:
                    if bit[0] is None:
                        continue
                    if output:
                        if bit in self.drivers:
                            raise ScanFailure(f'net {bit[0]} has two drivers, one is {instance.name}')
                        self.drivers[bit] = (instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))

    def output_bit(self, instance, pin):
        bits = instance.pins.get(pin) or []
        return bits[0] if len(bits) == 1 and bits[0][0] is not None else None

    # Scan inputs and scan_out bits reached through buffers and inverters
    def scan_loads(self, start, polarity):
        flops = []
        ports = []
        stack = [(start, polarity)]
        seen = set()
        while stack:
            bit, inverted = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for load, pin in self.loads.get(bit, []):
                if load == 'port':
                    if bit[0] == 'scan_out':
                        ports.append((bit, inverted))
                elif load == 'assign':
                    stack.append((pin, inverted))
                else:
                    role = self.roles[load.cell]
                    if role[0] == 'scan' and pin == role[1]:
                        flops.append((load, inverted))
                    elif role[0] in ('buffer', 'inverter') and pin == role[1]:
                        following = self.output_bit(load, role[2])
                        if following is not None:
                            stack.append((following, inverted ^ (role[0] == 'inverter')))
        return flops, ports

    # The net behind buffers, inverters and assignments
    def source_bit(self, bit):
        for _ in range(256):
            driver = self.drivers.get(bit)
            if driver is None or driver[0] == 'port':
                return bit
            if driver[0] == 'assign':
                bit = driver[1]
                continue
            instance = driver[0]
            role = self.roles[instance.cell]
            if role[0] not in ('buffer', 'inverter'):
                return bit
            following = self.output_bit(instance, role[1])
            if following is None:
                return bit
            bit = following
        return bit

    # The clock port behind a register's clock pin
    def clock_source(self, bit, cache):
        path = []
        source = None
        for _ in range(256):
            if bit in cache:
                source = cache[bit]
                break
            path.append(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                source = 'undriven'
                break
            if driver[0] == 'port':
                source = driver[1] if bit[1] is None else f'{bit[0]}[{bit[1]}]'
                break
            if driver[0] == 'assign':
                bit = driver[1]
                continue
            instance = driver[0]
            role = self.roles[instance.cell]
            if role[0] in ('buffer', 'inverter', 'clock_gate'):
                following = self.output_bit(instance, role[1])
                if following is None:
                    source = f'unconnected {instance.cell}'
                    break
                bit = following
            else:
                source = f'logic ({instance.cell} {instance.name})'
                break
        for visited in path:
            cache[visited] = source
        return source


def port_bits(name, width):
    if not width:
        return [(name, None)]
    msb, lsb = width
    step = 1 if lsb >= msb else -1
    return [(name, bit) for bit in range(msb, lsb + step, step)]


def cell_role(cell):
    data_pin = cell.scan_data_pin()
    if cell.is_register():
        clock = re.findall(r'[A-Za-z_]\w*', cell.sequential[0].get('clocked_on'))[0]
        if data_pin:
            return ('scan', data_pin, clock)
        return ('register', None, clock)
    if cell.is_clock_gate():
        clock = [pin.name for pin in cell.inputs() if pin.clock_gate_clock]
        return ('clock_gate', clock[0] if clock else 'CLK')
    if cell.sequential:
        return ('latch',)
    inputs = cell.inputs()
    outputs = cell.outputs()
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0].function and not outputs[0].three_state:
        function = cell_models.to_verilog(outputs[0].function)
        if function == inputs[0].name:
            return ('buffer', inputs[0].name, outputs[0].name)
        if function == '~' + inputs[0].name:
            return ('inverter', inputs[0].name, outputs[0].name)
    return ('logic',)


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
class Stage:
    def __init__(self, instance, polarity, output_pin, output_inverted):
        self.instance = instance
        # Inversions from scan_in to the scan input, and to the output pin used
        self.polarity = polarity
        self.output_pin = output_pin
        self.output_polarity = polarity ^ output_inverted


class Chain:
    def __init__(self, index):
        self.index = index
        self.stages = []
        self.clock = None
        self.out_polarity = 0


def flop_outputs(cell):
    outputs = []
    for pin in cell.outputs():
        function = (pin.function or '').strip()
        state = cell.sequential[0].args
        if function == state[0]:
            outputs.append((pin.name, 0))
        elif len(state) > 1 and function == state[1]:
            outputs.append((pin.name, 1))
    return outputs


def trace_chains(design, count):
    netlist = design.netlist
    for port in ['scan_in', 'scan_out'] + list(HELD_INPUTS) + CHAIN_CLOCKS:
        if port not in netlist.ports:
            raise ScanFailure(f'netlist has no port {port}')

    chains = []
    errors = []
    owner = {}
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        flops, ports = design.scan_loads(('scan_in', index), 0)
        while True:
            where = chain.stages[-1].instance.name if chain.stages else f'scan_in[{index}]'
            if len(flops) == 1 and not ports:
                instance, polarity = flops[0]
                if instance.name in owner:
                    errors.append(f'chain {index}: {where} leads back to {instance.name} '
                                  f'(chain {owner[instance.name]})')
                    break
                owner[instance.name] = index
                found_flops, found_ports = [], []
                used = None
                for pin, inverted in flop_outputs(design.cells[instance.cell]):
                    bit = design.output_bit(instance, pin)
                    if bit is None:
                        continue
                    more_flops, more_ports = design.scan_loads(bit, polarity ^ inverted)
                    if more_flops or more_ports:
                        used = (pin, inverted)
                    found_flops += more_flops
                    found_ports += more_ports
                if used is None:
                    chain.stages.append(Stage(instance, polarity, None, 0))
                    errors.append(f'chain {index}: ends at {instance.name}, which reaches no scan input or port')
                    break
                chain.stages.append(Stage(instance, polarity, used[0], used[1]))
                flops, ports = found_flops, found_ports
                continue
            if not flops and len(ports) == 1:
                bit, polarity = ports[0]
                if bit != ('scan_out', index):
                    errors.append(f'chain {index}: scan_in[{index}] reaches {bit[0]}[{bit[1]}]')
                chain.out_polarity = polarity
                break
            names = [instance.name for instance, _ in flops[:3]] + [f'{bit[0]}[{bit[1]}]' for bit, _ in ports[:3]]
            errors.append(f'chain {index}: after {where} the path reaches {len(flops)} scan inputs '
                          f'and {len(ports)} ports ({", ".join(names)})')
            break

    # Clock of every stage
    cache = {}
    for chain in chains:
        clocks = {}
        for stage in chain.stages:
            role = design.roles[stage.instance.cell]
            bit = design.output_bit(stage.instance, role[2])
            source = design.clock_source(bit, cache) if bit else 'unconnected'
            clocks.setdefault(source, []).append(stage.instance.name)
        if len(clocks) == 1:
            chain.clock = next(iter(clocks))
        elif clocks:
            chain.clock = '+'.join(sorted(clocks))
            errors.append(f'chain {chain.index}: flops on {len(clocks)} clocks: ' +
                          ', '.join(f'{len(names)} on {source}' for source, names in clocks.items()))
        if chain.clock and chain.clock != CHAIN_CLOCKS[chain.index]:
            errors.append(f'chain {chain.index}: clocked by {chain.clock}, '
                          f'the design places it on {CHAIN_CLOCKS[chain.index]}')

    scan_flops = [instance for instance in design.netlist.instances if design.roles[instance.cell][0] == 'scan']
    spares = [instance for instance in scan_flops if instance.name.startswith(SPARE_PREFIX)]
    scan_flops = [instance for instance in scan_flops if not instance.name.startswith(SPARE_PREFIX)]
    outside = [instance.name for instance in scan_flops if instance.name not in owner]
    if outside:
        errors.append(f'{len(outside)} scan flops of the design lie in no chain, first {outside[0]}')
    errors += spare_errors(design, chains, scan_flops, spares, owner)
    plain = [instance for instance in design.netlist.instances if design.roles[instance.cell][0] == 'register']
    return chains, errors, len(scan_flops), len(spares), len(plain)


def spare_errors(design, chains, scan_flops, spares, owner):
    chain_bits = {('scan_in', chain.index): chain.index for chain in chains}
    for chain in chains:
        for stage in chain.stages:
            for pin, _ in flop_outputs(design.cells[stage.instance.cell]):
                bit = design.output_bit(stage.instance, pin)
                if bit is not None:
                    chain_bits[design.source_bit(bit)] = chain.index
    enable_bits = set()
    for instance in scan_flops:
        pin = design.cells[instance.cell].scan_enable_pin()
        bit = design.output_bit(instance, pin) if pin else None
        if bit is not None:
            enable_bits.add(design.source_bit(bit))

    errors = []
    cache = {}
    for instance in spares:
        cell = design.cells[instance.cell]
        role = design.roles[instance.cell]
        joined = []
        if instance.name in owner:
            joined.append(f'lies on chain {owner[instance.name]}')
        bit = design.output_bit(instance, role[1])
        if bit is not None and design.source_bit(bit) in chain_bits:
            joined.append(f'{role[1]} on chain {chain_bits[design.source_bit(bit)]}')
        pin = cell.scan_enable_pin()
        bit = design.output_bit(instance, pin) if pin else None
        if bit is not None and design.source_bit(bit) in enable_bits:
            joined.append(f'{pin} on the scan enable')
        for pin, inverted in flop_outputs(cell):
            bit = design.output_bit(instance, pin)
            if bit is None:
                continue
            flops, ports = design.scan_loads(bit, inverted)
            if flops or ports:
                joined.append(f'{pin} reaches {len(flops)} scan inputs and {len(ports)} scan outputs')
        bit = design.output_bit(instance, role[2])
        source = design.clock_source(bit, cache) if bit else 'unconnected'
        if source in CHAIN_CLOCKS:
            joined.append(f'{role[2]} on {source}')
        if joined:
            errors.append(f'spare flop {instance.name}: ' + ', '.join(joined))
    return errors


def compare_report(chains):
    if not os.path.isfile(FLOW_REPORT):
        return 'flow chain report: none found'
    listed = {}
    with open(FLOW_REPORT) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) == 2:
                listed.setdefault(int(fields[0]), []).append(fields[1].strip().replace('\\', ''))
    differing = [chain.index for chain in chains
                 if listed.get(chain.index) != [stage.instance.name for stage in chain.stages]]
    if not differing:
        return 'flow chain report: same order in every chain'
    return 'flow chain report: order differs in chains ' + ' '.join(map(str, differing)) + \
           ' (the report may belong to a later run)'


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_testbench(path, netlist, chains, phases):
    total = sum(length for _, length in phases)
    lines = ['// Generated by tests/scan/scan_flush.py; do not edit.',
             '`timescale 1ns/1ps', '', 'module scan_tb;']
    for name, (direction, width) in netlist.ports.items():
        declared = f' [{width[0]}:{width[1]}]' if width else ''
        if direction == 'input':
            lines.append(f"  logic{declared} {name} = '{HELD_INPUTS.get(name, 0)};")
        else:
            lines.append(f'  wire{declared} {name};')
    lines.append('')
    connections = ',\n    '.join(f'.{name}({name})' for name in netlist.ports)
    lines.append(f'  {netlist.module} dut (\n    {connections});')
    lines.append('')
    lines.append(f'  logic [7:0] stimulus [0:{total - 1}];')
    lines.append('  integer samples;')
    lines.append('')

    # Shift cycle
    half = SHIFT_PERIOD // 2
    lines.append('  task automatic shift(input integer index, input integer fabric);')
    lines.append(f'    #5 $fwrite(samples, "out %0d %b\\n", index, scan_out);')
    lines.append('    scan_in = stimulus[index];')
    lines.append(f'    #{half - 5};')
    lines.append("    if (fabric != 0) fclk = 1'b1;")
    lines.append("    else gclk = 1'b1;")
    lines.append(f'    #{half};')
    lines.append("    gclk = 1'b0;")
    lines.append("    fclk = 1'b0;")
    lines.append('  endtask')
    lines.append('')

    # Flop states in chain order
    lines.append('  task automatic dump(input integer phase);')
    for chain in chains:
        references = [f'dut.{stage.instance.token}.{stage.output_pin}' for stage in chain.stages]
        for start in range(0, len(references), 256):
            group = ',\n      '.join(references[start:start + 256])
            lines.append(f'    $fwrite(samples, "state %0d {chain.index} {start} %b\\n", phase, {{\n      {group}}});')
    lines.append('  endtask')
    lines.append('')

    lines.append('  initial begin')
    lines.append('    $readmemb("stimulus.mem", stimulus);')
    lines.append('    samples = $fopen("samples.txt", "w");')
    lines.append(f'    #{SHIFT_PERIOD * 2};')
    start = 0
    for phase, (clock, length) in enumerate(phases):
        lines.append(f'    for (int k = {start}; k < {start + length}; k++) shift(k, {int(clock == "fclk")});')
        lines.append(f'    #5 dump({phase});')
        start += length
    lines.append('    $fclose(samples);')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# ----------------------------------------------------------------------------
# Result check
# ----------------------------------------------------------------------------
def read_samples(path, chains):
    outputs = {}
    states = {}
    if not os.path.isfile(path):
        raise ScanFailure('the simulation wrote no samples')
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == 'out':
                outputs[int(fields[1])] = fields[2]
            elif fields[0] == 'state':
                key = (int(fields[1]), int(fields[2]))
                states.setdefault(key, {})[int(fields[3])] = fields[4]
            else:
                raise ScanFailure(f'unexpected sample line: {line.strip()}')
    joined = {key: ''.join(parts[offset] for offset in sorted(parts)) for key, parts in states.items()}
    return outputs, joined


def check_chain(chain, phases, stimulus, outputs, states):
    length = len(chain.stages)
    problems = []
    start = 0
    for phase, (clock, cycles) in enumerate(phases):
        bits_in = [stimulus[start + k][7 - chain.index] for k in range(cycles)]
        bits_out = []
        for k in range(cycles):
            sample = outputs.get(start + k)
            if sample is None or len(sample) != 8:
                problems.append(f'phase {phase}: sample {k} missing')
                return problems
            bits_out.append(sample[7 - chain.index])
        state = states.get((phase, chain.index), '')

        if clock == chain.clock:
            expected = [str(int(bits_in[k - length]) ^ chain.out_polarity) for k in range(length, cycles)]
            wrong = sum(1 for got, want in zip(bits_out[length:], expected) if got != want)
            if wrong:
                delay = measured_delay(bits_in, bits_out, chain.out_polarity)
                seen = f'bits arrive after {delay} cycles' if delay else 'no delay fits'
                problems.append(f'{wrong} of {len(expected)} bits wrong at scan_out[{chain.index}], {seen}')
            if len(state) != length:
                problems.append(f'state dump holds {len(state)} bits for {length} flops')
            else:
                misplaced = [position for position, stage in enumerate(chain.stages)
                             if state[position] != str(int(bits_in[cycles - 1 - position]) ^ stage.output_polarity)]
                if misplaced:
                    first = chain.stages[misplaced[0]].instance.name
                    problems.append(f'{len(misplaced)} flops hold the wrong bit, first at position '
                                    f'{misplaced[0]} ({first})')
        else:
            if len(set(bits_out)) > 1:
                problems.append(f'scan_out[{chain.index}] moves while only {clock} runs')
            if phase > 0 and state != states.get((phase - 1, chain.index), ''):
                problems.append(f'flops change while only {clock} runs')
        start += cycles
    return problems


def measured_delay(bits_in, bits_out, polarity):
    for delay in range(1, len(bits_in) - EXTRA_CYCLES // 2):
        if all(bits_out[k] == str(int(bits_in[k - delay]) ^ polarity) for k in range(delay, len(bits_in))):
            return delay
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def flush(arguments, started):
    source = os.path.abspath(arguments.input) if arguments.input else newest_database()
    if not os.path.isfile(source):
        raise ScanFailure(f'no such file: {source}')
    label = os.path.splitext(os.path.basename(source))[0]
    work = os.path.join(ROOT, 'build', 'scan', label)
    os.makedirs(work, exist_ok=True)
    print(f'input    {os.path.relpath(source, ROOT)}')

    if source.endswith('.odb'):
        netlist_path = os.path.join(work, f'{label}.v')
        write_netlist(source, netlist_path)
    else:
        netlist_path = source
    netlist = parse_netlist(netlist_path)
    if netlist.module != TOP:
        raise ScanFailure(f'netlist top is {netlist.module}, not {TOP}')

    # Liberty of the cells and macros in use
    pdk = os.environ.get('PDK_ROOT')
    if not pdk:
        raise ScanFailure('PDK_ROOT is not set')
    libraries = [os.path.join(pdk, 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'lib',
                              'sg13g2_stdcell_slow_1p08V_125C.lib')]
    used = sorted({instance.cell for instance in netlist.instances})
    for name in used:
        if not name.startswith('sg13g2_'):
            libraries += glob.glob(os.path.join(pdk, 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'lib',
                                                f'{name}_slow_1p08V_125C.lib'))
    for library in libraries:
        if not os.path.isfile(library):
            raise ScanFailure(f'missing Liberty file {library}')
    cells = cell_models.collect_cells(libraries)
    design = Design(netlist, cells)

    chains, errors, scan_count, spare_count, plain_count = trace_chains(design, len(CHAIN_CLOCKS))
    print(f'netlist  {len(netlist.instances)} cells, {scan_count} scan flops, {spare_count} spare flops, '
          f'{plain_count} other flops')
    print(compare_report(chains))
    if errors:
        raise ScanFailure('the traced chains are broken', errors)

    # Stimulus, one phase a clock
    phases = []
    for clock in sorted(set(CHAIN_CLOCKS), key=CHAIN_CLOCKS.index):
        longest = max(len(chain.stages) for chain in chains if chain.clock == clock)
        phases.append((clock, longest + EXTRA_CYCLES))
    generator = random.Random(SEED)
    stimulus = [format(generator.getrandbits(8), '08b') for _ in range(sum(length for _, length in phases))]
    with open(os.path.join(work, 'stimulus.mem'), 'w') as handle:
        handle.write('\n'.join(stimulus) + '\n')

    # Models, testbench and build
    models = os.path.join(work, 'cell_models.v')
    cell_models.write_models(cells, used, models, libraries)
    testbench = os.path.join(work, 'scan_tb.sv')
    write_testbench(testbench, netlist, chains, phases)
    objects = os.path.join(work, 'obj')
    command = ['verilator', '--binary', '--timing', '-O2', '-j', '2', '--top-module', 'scan_tb',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-MULTIDRIVEN',
               '--Mdir', objects, '-o', 'scan_sim', models, netlist_path, testbench]
    run(command, os.path.join(work, 'build.log'), TIMEOUT_BUILD, 'verilator build')
    print(f'build    done after {time.time() - started:.0f} s')

    # Simulation
    samples = os.path.join(work, 'samples.txt')
    if os.path.exists(samples):
        os.remove(samples)
    run([os.path.join(objects, 'scan_sim')], os.path.join(work, 'simulation.log'), TIMEOUT_SIMULATION,
        'simulation', directory=work)
    outputs, states = read_samples(samples, chains)

    print(f'{"chain":<7}{"length":>7}   {"clock":<8}result')
    failed = False
    for chain in chains:
        problems = check_chain(chain, phases, stimulus, outputs, states)
        result = 'shifts in order' if not problems else 'FAIL'
        print(f'{chain.index:<7}{len(chain.stages):>7}   {chain.clock:<8}{result}')
        for problem in problems:
            print(f'         {problem}')
        failed = failed or bool(problems)
    if failed:
        raise ScanFailure('the shift does not match the traced chains')


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a database or netlist and shift them.')
    parser.add_argument('input', nargs='?', help='database (.odb) or netlist (.v); default: newest flow database')
    arguments = parser.parse_args()
    started = time.time()
    try:
        flush(arguments, started)
    except ScanFailure as failure:
        for line in failure.details:
            print(f'  {line}')
        print(f'SCAN FAIL: {failure} ({time.time() - started:.0f} s)')
        return 1
    except Exception as error:
        print(f'SCAN FAIL: {type(error).__name__}: {error} ({time.time() - started:.0f} s)')
        return 1
    print(f'SCAN PASS ({time.time() - started:.0f} s)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
