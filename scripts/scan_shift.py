#!/usr/bin/env python3
"""Scan shift check of a gate netlist: trace every chain, then shift it in Icarus."""

import argparse
import collections
import re
import subprocess
import sys
import time
from pathlib import Path

# Keep tb/scan free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'tb' / 'scan'))

from cell_models import read_cells, verilog_model, defined_modules  # noqa: E402
from netlist import Instance, read_netlists, write_module, NetlistError  # noqa: E402

TESTBENCH = Path(__file__).resolve().parent.parent / 'tb' / 'scan' / 'scan_shift_tb.sv'


class ChainBreak(Exception):
    pass


class Segment:
    """Path from an input port bit to a net, through scan flops and buffers."""

    def __init__(self):
        self.start = None
        self.flops = 0
        self.inverters = 0
        self.inversions = 0
        self.clocks = collections.Counter()     # clock root -> flops
        self.parts = []                         # flops, and (block, output pin bit)

    def add(self, other):
        self.flops += other.flops
        self.inverters += other.inverters
        self.inversions += other.inversions


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.index = {}
        self.segments = {}
        self.roots = {}
        self.used = collections.defaultdict(dict)
        self.by_name = {}

    # Connectivity

    def module_index(self, name):
        if name in self.index:
            return self.index[name]
        module = self.modules[name]
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            first, second = find(left), find(right)
            if first != second:
                if second.startswith("'"):
                    first, second = second, first
                parent[second] = first

        drivers = collections.defaultdict(list)
        for port in module.ports:
            if module.ports[port][0] == 'input':
                for bit in module.port_bits(port):
                    drivers[find(bit)].append(('port', bit))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for pin_bit, net in zip(self.pin_bits(instance, pin, len(bits)), bits):
                    if self.direction(instance.master, pin) == 'output':
                        drivers[find(net)].append(('pin', instance, pin_bit))
        self.index[name] = (find, drivers)
        return self.index[name]

    def pin_bits(self, instance, pin, count):
        if instance.master in self.modules:
            module = self.modules[instance.master]
            if pin not in module.ports:
                raise ChainBreak(f'{instance.master} has no port {pin}')
            return module.port_bits(pin)
        if count == 1:
            return [pin]
        return [f'{pin}[{index}]' for index in range(count - 1, -1, -1)]

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports[pin][0]
        cell = self.cells.get(master)
        if cell is None or pin not in cell.pins:
            raise ChainBreak(f'no view of {master} pin {pin}')
        return cell.pins[pin].direction

    def driver(self, module_name, net):
        find, drivers = self.module_index(module_name)
        root = find(net)
        if root.startswith("'"):
            return ('constant', root[1:])
        found = drivers.get(root, [])
        if not found:
            return ('undriven', root)
        if len(found) > 1:
            return ('multiple', root)
        return found[0]

    # Chains

    def segment(self, module_name, pin_bit):
        """Segment that ends at an output port bit of a module."""
        key = (module_name, pin_bit)
        if key not in self.segments:
            self.segments[key] = self.trace(module_name, pin_bit)
            for part in self.segments[key].parts:
                if part in self.used[module_name]:
                    raise ChainBreak(f'{module_name}/{" ".join(part)} is on the chains to both '
                                     f'{self.used[module_name][part]} and {pin_bit}')
                self.used[module_name][part] = pin_bit
        return self.segments[key]

    def trace(self, module_name, net):
        segment = Segment()
        seen = set()
        while True:
            if net in seen:
                raise ChainBreak(f'{module_name}: loop at {net}')
            seen.add(net)
            driver = self.driver(module_name, net)
            kind = driver[0]
            if kind == 'port':
                segment.start = driver[1]
                return segment
            if kind != 'pin':
                raise ChainBreak(f'{module_name}: {net} is {kind} ({driver[1]})')
            _, instance, pin = driver
            where = f'{module_name}/{instance.name} ({instance.master})'

            if instance.master in self.modules:
                inner = self.segment(instance.master, pin)
                segment.add(inner)
                for root, count in inner.clocks.items():
                    segment.clocks[self.lift_clock(module_name, instance, root)] += count
                segment.parts.append((instance.name, pin))
                net = self.net_of(instance, inner.start)
                continue

            cell = self.cells.get(instance.master)
            if cell is None:
                raise ChainBreak(f'no view of {instance.master}')
            if cell.is_scan_flop():
                output, inverts = cell.scan_output()
                if pin != output:
                    raise ChainBreak(f'{where}: the chain leaves through {pin}, not {output}')
                segment.flops += 1
                segment.inversions += inverts
                segment.parts.append((instance.name,))
                segment.clocks[self.clock_root(module_name, self.net_of(instance, cell.clock_pin()))] += 1
                net = self.net_of(instance, 'SI')
                continue
            inverts = cell.buffer_inversion()
            if inverts is None:
                raise ChainBreak(f'{where}: the chain passes through a logic cell')
            segment.inverters += inverts
            segment.inversions += inverts
            net = self.net_of(instance, cell.inputs()[0].name)

    def net_of(self, instance, pin_bit):
        name, _, index = pin_bit.partition('[')
        bits = instance.pins.get(name)
        if not bits:
            raise ChainBreak(f'{instance.name} ({instance.master}) pin {pin_bit} is open')
        if not index:
            return bits[0]
        positions = self.pin_bits(instance, name, len(bits))
        return bits[positions.index(pin_bit)]

    # Clocks

    def clock_root(self, module_name, net):
        """Clock source of a net: ('port', bit) or ('cell', description), and inversion."""
        key = (module_name, net)
        if key in self.roots:
            return self.roots[key]
        inverted = 0
        result = None
        for _ in range(256):
            driver = self.driver(module_name, net)
            if driver[0] == 'port':
                result = (('port', driver[1]), inverted)
                break
            if driver[0] != 'pin':
                result = (('net', f'{module_name}/{net} {driver[0]}'), inverted)
                break
            _, instance, pin = driver
            if instance.master in self.modules:
                result = self.lift_clock(module_name, instance, self.clock_root(instance.master, pin))
                result = (result[0], result[1] ^ inverted)
                break
            cell = self.cells.get(instance.master)
            inverts = cell.buffer_inversion() if cell else None
            if cell is not None and cell.gating:
                net = self.net_of(instance, cell.gate_clock_pin())
            elif inverts is not None:
                inverted ^= inverts
                net = self.net_of(instance, cell.inputs()[0].name)
            else:
                result = (('cell', f'{module_name}/{instance.name} {pin}'), inverted)
                break
        else:
            result = (('net', f'{module_name}/{net} too deep'), inverted)
        self.roots[key] = result
        return result

    def lift_clock(self, module_name, instance, root):
        (kind, name), inverted = root
        if kind != 'port':
            return ((kind, f'{instance.name}/{name}'), inverted)
        outer = self.clock_root(module_name, self.net_of(instance, name))
        return (outer[0], outer[1] ^ inverted)

    # Cells that can affect shifting

    def shift_cone(self, outputs):
        """Instances kept in each module for the shift simulation.

        A scan flop needs only its SI, SE and clock, and a clock gate only its
        clock and test enable. Logic that reaches nothing else is left out, so
        that D and ENA pins float and anything that is not in shift mode turns
        the chain to X.
        """
        self.needed = collections.defaultdict(set)
        self.needed[self.top] |= set(outputs)
        self.dependency = {}
        self.own_inputs = {}
        depth = {self.top: 0}
        pending = [self.top]
        while pending:
            name = pending.pop()
            for instance in self.modules[name].instances:
                if instance.master in self.modules and depth.get(instance.master, -1) < depth[name] + 1:
                    depth[instance.master] = depth[name] + 1
                    pending.append(instance.master)

        kept = {}
        for name in sorted(depth, key=depth.get):
            starts = self.roots_of(name) + sorted(self.needed[name])
            for instance in self.modules[name].instances:
                if instance.master in self.modules:
                    starts += [self.net_of(instance, bit) for bit in self.inputs_of(instance.master)]
            chosen, _ = self.cone(name, starts)
            kept[name] = [self.shift_view(instance) for instance in self.modules[name].instances
                          if id(instance) in chosen or instance.master in self.modules]
        return kept

    def shift_view(self, instance):
        """Copy of an instance with the inputs that shifting does not use left open."""
        cell = self.cells.get(instance.master)
        if cell is None or not (cell.is_scan_flop() or cell.gating):
            return instance
        view = Instance(instance.master, instance.name)
        used = set(self.shift_pins(instance)) | {pin.name for pin in cell.outputs()}
        view.pins = {pin: bits for pin, bits in instance.pins.items() if pin in used}
        return view

    def shift_condition(self, module_name, segment):
        """Input ports, other than clocks, that reach the SE pins and clock paths of a segment."""
        nets = []
        clocks = set()
        for part in segment.parts:
            if len(part) != 1:
                raise SystemExit(f'scan shift: FAIL {module_name} holds lower blocks and has no abstract')
            instance = self.instance_named(module_name, part[0])
            cell = self.cells[instance.master]
            nets += instance.pins['SE'] + instance.pins[cell.clock_pin()]
        for root in segment.clocks:
            clocks.add(root[0][1])
        return sorted(self.cone(module_name, nets)[1] - clocks)

    def instance_named(self, module_name, name):
        if module_name not in self.by_name:
            self.by_name[module_name] = {instance.name: instance for instance in self.modules[module_name].instances}
        return self.by_name[module_name][name]

    def shift_pins(self, instance):
        cell = self.cells.get(instance.master)
        if cell is None:
            return list(instance.pins)
        if cell.is_scan_flop():
            return ['SI', 'SE', cell.clock_pin()]
        if cell.gating:
            return [cell.gate_clock_pin(), cell.pin_with('clock_gate_test_pin')]
        return [pin.name for pin in cell.inputs()]

    def roots_of(self, module_name):
        nets = []
        for instance in self.modules[module_name].instances:
            cell = self.cells.get(instance.master)
            if cell is not None and (cell.flop is not None or cell.latch is not None or cell.gating):
                for pin in self.shift_pins(instance):
                    nets += instance.pins.get(pin, [])
        return nets

    def inputs_of(self, module_name):
        if module_name not in self.own_inputs:
            self.own_inputs[module_name] = self.cone(module_name, self.roots_of(module_name))[1]
        return self.own_inputs[module_name]

    def cone(self, module_name, starts):
        find, drivers = self.module_index(module_name)
        chosen = set()
        inputs = set()
        seen = set()
        stack = list(starts)
        while stack:
            net = find(stack.pop())
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            for driver in drivers.get(net, []):
                if driver[0] == 'port':
                    inputs.add(driver[1])
                    continue
                _, instance, pin = driver
                if instance.master in self.modules:
                    self.needed[instance.master].add(pin)
                    key = (instance.master, pin)
                    if key not in self.dependency:
                        self.dependency[key] = self.cone(instance.master, [pin])[1]
                    stack += [self.net_of(instance, bit) for bit in self.dependency[key]]
                elif id(instance) not in chosen:
                    chosen.add(id(instance))
                    for name in self.shift_pins(instance):
                        stack += instance.pins.get(name, [])
        return chosen, inputs

    # Whole design

    def scan_flops(self, module_name=None, seen=None):
        """Scan flops below a module, and its other sequential cells."""
        module = self.modules[module_name or self.top]
        scan = 0
        other = collections.Counter()
        for instance in module.instances:
            if instance.master in self.modules:
                inner_scan, inner_other = self.scan_flops(instance.master)
                scan += inner_scan
                other.update(inner_other)
                continue
            cell = self.cells.get(instance.master)
            if cell is None:
                continue
            if cell.is_scan_flop():
                scan += 1
            elif cell.flop is not None or (cell.latch is not None and not cell.gating):
                other[instance.master] += 1
        return scan, other


def clock_name(root):
    (kind, name), inverted = root
    text = name if kind == 'port' else f'{kind} {name}'
    return ('~' if inverted else '') + text


# Simulation

def write_testbench(work, design, arguments, chains):
    top = design.modules[design.top]
    lengths = ', '.join(f"32'd{chain['flops']}" for chain in reversed(chains))
    inverted = ''.join(str(chain['inversions'] % 2) for chain in reversed(chains))
    longest = max(chain['flops'] for chain in chains)
    cycles = 2 * longest + arguments.margin
    setup = [
        f'localparam int CHAINS = {len(chains)};',
        f'localparam int CYCLES = {cycles};',
        f'localparam bit [32*CHAINS-1:0] LENGTHS = {{{lengths}}};',
        f"localparam bit [CHAINS-1:0] INVERTED = {len(chains)}'b{inverted};",
        f'localparam int SEED = {arguments.seed};',
    ]
    (work / 'scan_shift_setup.svh').write_text('\n'.join(setup) + '\n')

    held = dict(item.split('=', 1) for item in arguments.hold)
    if any(value not in ('0', '1') for value in held.values()):
        raise SystemExit(f'scan shift: FAIL held values must be 0 or 1: {" ".join(arguments.hold)}')
    connections = []
    for port in top.port_order:
        direction = top.ports[port][0]
        if port in arguments.clock:
            connections.append(f'  .{port}(shift_clock)')
        elif port == arguments.scan_in:
            connections.append(f'  .{port}(scan_in)')
        elif port == arguments.scan_out:
            connections.append(f'  .{port}(scan_out)')
        elif port in held:
            connections.append(f"  .{port}(1'b{held.pop(port)})")
        elif direction == 'input':
            connections.append(f'  .{port}()')
    if held:
        raise SystemExit(f'scan shift: FAIL {design.top} has no port {", ".join(held)}')
    instance = f'{design.top} dut (\n' + ',\n'.join(connections) + '\n);\n'
    (work / 'scan_shift_dut.svh').write_text(instance)
    return cycles


def abstract_model(design, name):
    """Shift register model of a lower block, built from its traced chains.

    Each chain becomes a register of the traced length on the traced clock
    port. It shifts only while every port that reaches its flops' SE pins and
    its clock gates' test pins is 1, and turns to X otherwise.
    """
    module = design.modules[name]
    lines = [f'module {name} (' + ', '.join(module.port_order) + ');']
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        size = f' [{msb}:{lsb}]' if msb is not None else ''
        lines.append(f'  {direction}{size} {port};')

    chains = sorted((bit, segment) for (owner, bit), segment in design.segments.items() if owner == name)
    if not chains:
        raise SystemExit(f'scan shift: FAIL no chain of {name} was traced, so it has no abstract')
    for index, (output, segment) in enumerate(chains):
        roots = list(segment.clocks)
        if len(roots) != 1 or roots[0][0][0] != 'port':
            raise SystemExit(f'scan shift: FAIL {name} {output} has no single clock port')
        (_, clock), inverted = roots[0]
        enables = design.shift_condition(name, segment)
        condition = ' & '.join(enables) if enables else "1'b1"
        register = f'chain_{index}'
        length = segment.flops
        shifted = f'{{{register}[{length - 2}:0], {segment.start}}}' if length > 1 else segment.start
        lines += [
            f'  reg [{length - 1}:0] {register};',
            f'  always @({"negedge" if inverted else "posedge"} {clock})',
            f"    {register} <= ({condition}) === 1'b1 ? {shifted} : {{{length}{{1'bx}}}};",
            f"  assign {output} = {register}[{length - 1}] ^ 1'b{segment.inversions % 2};",
        ]
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def shift_netlist(work, design, arguments, outputs):
    if arguments.whole:
        return arguments.netlist
    kept = design.shift_cone(outputs)

    def pin_width(instance, pin):
        if instance.master in design.modules:
            return design.modules[instance.master].ports[pin][1]
        cell = design.cells.get(instance.master)
        return cell.pins[pin].width if cell and pin in cell.pins else None

    path = work / 'shift_netlist.v'
    texts = []
    summary = []
    for name, instances in kept.items():
        if name in arguments.abstract:
            texts.append(abstract_model(design, name))
            summary.append(f'{name} abstract')
        else:
            texts.append(write_module(design.modules[name], instances, pin_width))
            summary.append(f'{name} {len(instances)} of {len(design.modules[name].instances)} instances')
    path.write_text('\n'.join(texts))
    print('shift netlist: ' + ', '.join(summary))
    return [str(path)]


def simulate(work, design, arguments, chains, outputs):
    cycles = write_testbench(work, design, arguments, chains)
    netlists = shift_netlist(work, design, arguments, outputs)
    masters = set()
    for module in design.modules.values():
        masters |= {instance.master for instance in module.instances}
    defined = defined_modules(arguments.models) | set(design.modules)
    models = work / 'cells.v'
    text = ''.join(verilog_model(design.cells[name]) + '\n' for name in sorted(masters - defined))
    models.write_text('`timescale 1ns/1ps\n\n' + text)

    binary = work / 'scan_shift.vvp'
    compile_command = ['iverilog', '-g2012', '-o', str(binary), '-s', 'scan_shift_tb',
                       '-I', str(work), str(models), *arguments.models, *netlists, str(TESTBENCH)]
    started = time.time()
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (work / 'compile.log').write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        return {}, f'iverilog failed, see {work}/compile.log'
    compiled = time.time() - started

    started = time.time()
    result = subprocess.run(['vvp', '-n', str(binary)], capture_output=True, text=True, cwd=work)
    (work / 'simulation.log').write_text(result.stdout + result.stderr)
    ran = time.time() - started
    print(f'simulation: {cycles} shift cycles, compile {compiled:.0f} s, run {ran:.0f} s')

    results = {}
    for match in re.finditer(r'^chain (\d+) first (-?\d+) compared (\d+) mismatches (\d+)', result.stdout, re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if result.returncode != 0 or not re.search(r'^shift done$', result.stdout, re.M):
        return results, f'simulation did not finish, see {work}/simulation.log'
    return results, None


def package_value(text):
    """An int, or FILE:NAME for an integer localparam of a SystemVerilog package."""
    if text.isdigit():
        return int(text)
    path, _, wanted = text.rpartition(':')
    values = {}
    for name, expression in re.findall(r'localparam\s+int\s+(\w+)\s*=\s*([^;]+);', Path(path).read_text()):
        if not re.fullmatch(r'[\w\s()*+-]+', expression):
            continue
        try:
            values[name] = int(eval(expression, {'__builtins__': {}}, dict(values)))
        except NameError:
            continue
    if wanted not in values:
        raise argparse.ArgumentTypeError(f'no integer {wanted} in {path}')
    return values[wanted]


# Command

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--clock', nargs='+', required=True, help='clock ports, all driven by the shift clock')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--chains', type=package_value, required=True, help='count, or PACKAGE_FILE:NAME')
    parser.add_argument('--limit', type=int, default=2500, help='most flops in one chain')
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=0|1 held through the shift')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--models', nargs='*', default=[], help='own models of macros and cells')
    parser.add_argument('--work', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--margin', type=int, default=64, help='extra shift cycles')
    parser.add_argument('--no-simulation', action='store_true')
    parser.add_argument('--whole', action='store_true', help='simulate every cell, not only the shift paths')
    parser.add_argument('--abstract', nargs='*', default=[], help='lower blocks simulated as their traced chains')
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    started = time.time()
    try:
        modules = read_netlists(arguments.netlist)
    except NetlistError as error:
        sys.exit(f'scan shift: FAIL netlist: {error}')
    if arguments.top not in modules:
        sys.exit(f'scan shift: FAIL no module {arguments.top} in the netlist')
    masters = set()
    for module in modules.values():
        masters |= {instance.master for instance in module.instances}
    cells = read_cells(arguments.liberty, sorted(masters - set(modules)))
    design = Design(modules, cells, arguments.top)
    unknown = sorted(masters - set(modules) - set(cells) - defined_modules(arguments.models))
    if unknown:
        failures.append(f'no view of {", ".join(unknown)}')

    top = modules[arguments.top]
    for port in (arguments.scan_in, arguments.scan_out):
        if port not in top.ports or len(top.port_bits(port)) != arguments.chains:
            sys.exit(f'scan shift: FAIL {arguments.top} has no {arguments.chains}-bit port {port}')
    ins = top.port_bits(arguments.scan_in)[::-1]
    outs = top.port_bits(arguments.scan_out)[::-1]

    # Trace
    chains = []
    for index, out in enumerate(outs):
        chain = {'index': index, 'out': out, 'flops': 0, 'inversions': 0, 'inverters': 0,
                 'clocks': collections.Counter(), 'problems': []}
        try:
            segment = design.segment(arguments.top, out)
            chain.update(start=segment.start, flops=segment.flops, inversions=segment.inversions,
                         inverters=segment.inverters, clocks=segment.clocks)
            if segment.start != ins[index]:
                chain['problems'].append(f'starts at {segment.start}, not {ins[index]}')
        except ChainBreak as error:
            chain['start'] = None
            chain['problems'].append(f'broken: {error}')
        if chain['flops'] > arguments.limit:
            chain['problems'].append(f'{chain["flops"]} flops, over {arguments.limit}')
        if chain['flops'] == 0 and not chain['problems']:
            chain['problems'].append('no flops')
        roots = [clock_name(root) for root in chain['clocks']]
        if len(roots) > 1:
            chain['problems'].append('mixes clocks ' + ', '.join(roots))
        for root in chain['clocks']:
            if root[0][0] != 'port' or root[0][1] not in arguments.clock or root[1]:
                chain['problems'].append(f'clock {clock_name(root)} is not a named clock port')
        chains.append(chain)
    traced = time.time() - started

    total, others = design.scan_flops()
    on_chains = sum(chain['flops'] for chain in chains)
    if others:
        failures.append('flops without scan: ' + ', '.join(f'{count} {name}' for name, count in others.items()))
    if on_chains != total and all(chain['start'] for chain in chains):
        failures.append(f'{total - on_chains} of {total} scan flops are on no chain')
    print(f'trace: {len(chains)} chains, {on_chains} of {total} scan flops, {traced:.0f} s')

    # Shift
    results = {}
    runnable = [chain for chain in chains if chain['start'] and chain['flops']]
    if arguments.no_simulation:
        print('simulation: not run')
    elif len(runnable) != len(chains) or unknown:
        failures.append('simulation not run on broken chains or unknown cells')
    else:
        results, error = simulate(work, design, arguments, chains, outs)
        if error:
            failures.append(error)

    # Table
    print(f'{"chain":>5}  {"in":<14}{"out":<14}{"flops":>6}{"inverters":>10}  {"polarity":<9}{"clock":<12}'
          f'{"first":>6}{"compared":>9}{"errors":>7}  result')
    for chain in chains:
        roots = ', '.join(clock_name(root) for root in chain['clocks']) or '-'
        polarity = 'inverted' if chain['inversions'] % 2 else 'true'
        problems = list(chain['problems'])
        first = compared = errors = '-'
        if chain['index'] in results:
            first, compared, errors = results[chain['index']]
            if first < 0:
                problems.append('the output is never known')
            elif first != chain['flops']:
                problems.append(f'data arrives after {first} shifts, traced {chain["flops"]}')
            if errors:
                problems.append(f'{errors} of {compared} bits wrong')
            if compared <= chain['flops']:
                problems.append(f'only {compared} bits compared')
        elif results or not arguments.no_simulation:
            problems.append('not simulated')
        chain['problems'] = problems
        result = 'ok' if not problems else 'FAIL ' + '; '.join(problems)
        print(f'{chain["index"]:>5}  {chain.get("start") or "-":<14}{chain["out"]:<14}{chain["flops"]:>6}'
              f'{chain["inverters"]:>10}  {polarity:<9}{roots:<12}{first:>6}{compared:>9}{errors:>7}  {result}')

    failed = [chain['index'] for chain in chains if chain['problems']]
    if failed:
        failures.insert(0, f'chains {", ".join(map(str, failed))}')
    if failures:
        print('scan shift: FAIL ' + '; '.join(failures))
        sys.exit(1)
    print(f'scan shift: PASS {len(chains)} chains')


if __name__ == '__main__':
    main()
