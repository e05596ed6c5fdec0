"""Liberty reader and zero-delay Verilog models of the cells a netlist uses."""

import re
from pathlib import Path


class LibertyError(Exception):
    pass


# Liberty groups

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\[\]]+|[(){}:;,]', re.S)


# A simple attribute may end at the line end without its semicolon
UNTERMINATED = re.compile(r'^(\s*[A-Za-z_]\w*\s*:\s*[^;{}\n]*[^;{}\s\\,])[ \t]*$', re.M)


def tokens_of(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = UNTERMINATED.sub(r'\1 ;', text)
    text = text.replace('\\\n', ' ').replace('\\\r\n', ' ')
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith('"'):
            token = token[1:-1].replace('\\\n', ' ')
        yield token


class Tokens:
    def __init__(self, text):
        self.items = list(tokens_of(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token


def parse_group_body(tokens, group):
    while True:
        token = tokens.take()
        if token is None or token == '}':
            return
        if token == ';':
            continue
        name = token
        token = tokens.take()
        if token == ':':
            value = []
            while tokens.peek() not in (';', None):
                value.append(tokens.take())
            tokens.take()
            group.attributes[name] = ' '.join(value)
        elif token == '(':
            args = []
            while tokens.peek() not in (')', None):
                token = tokens.take()
                if token != ',':
                    args.append(token)
            tokens.take()
            if tokens.peek() == '{':
                tokens.take()
                child = Group(name, args)
                parse_group_body(tokens, child)
                group.groups.append(child)
            else:
                group.attributes[name] = args
        else:
            raise LibertyError(f'unexpected "{token}" after "{name}"')


CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.M)


def cell_text(text, start):
    depth = 0
    for position in range(start, len(text)):
        character = text[position]
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise LibertyError('cell group not closed')


def read_cells(liberty_files, names):
    """Parsed cell groups for the names found, with the library's bus types."""
    wanted = set(names)
    cells = {}
    for path in liberty_files:
        if not wanted - set(cells):
            break
        text = Path(path).read_text(errors='replace')
        matches = [match for match in CELL_START.finditer(text)
                   if match.group(1) in wanted and match.group(1) not in cells]
        if not matches:
            continue
        library = Group('library', [])
        header = text[:CELL_START.search(text).start()]
        parse_group_body(Tokens(header.split('{', 1)[1]), library)
        bus_types = {group.args[0]: group for group in library.find('type')}
        for match in matches:
            body = cell_text(text, match.start())
            group = Group('cell', [match.group(1)])
            parse_group_body(Tokens(body.split('{', 1)[1]), group)
            cells[match.group(1)] = Cell(group, bus_types)
    return cells


# Boolean functions

class Function:
    """A Liberty boolean function as a small tree of tuples."""

    def __init__(self, text):
        self.text = text
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
        if ''.join(self.items) != re.sub(r'\s+', '', text):
            raise LibertyError(f'cannot read function "{text}"')
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.items):
            raise LibertyError(f'cannot read function "{text}"')

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        self.position += 1
        return self.items[self.position - 1]

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in ('+', '|'):
            self.take()
            tree = ('|', tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == '^':
            self.take()
            tree = ('^', tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_not()
        while True:
            if self.peek() in ('*', '&'):
                self.take()
            elif self.peek() is None or self.peek() in (')', '+', '|', '^'):
                return tree
            tree = ('&', tree, self.parse_not())

    def parse_not(self):
        if self.peek() == '!':
            self.take()
            return ('!', self.parse_not())
        tree = self.parse_atom()
        while self.peek() == "'":
            self.take()
            tree = ('!', tree)
        return tree

    def parse_atom(self):
        item = self.take() if self.peek() is not None else None
        if item == '(':
            tree = self.parse_or()
            if self.take() != ')':
                raise LibertyError(f'unbalanced "{self.text}"')
            return tree
        if item in ('0', '1'):
            return ('const', int(item))
        if item is None or not re.match(r'[A-Za-z_]', item):
            raise LibertyError(f'cannot read function "{self.text}"')
        return ('name', item)

    def names(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == 'name':
            return {tree[1]}
        if tree[0] == 'const':
            return set()
        return set().union(*(self.names(child) for child in tree[1:]))

    def verilog(self, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == 'name':
            return tree[1]
        if kind == 'const':
            return f"1'b{tree[1]}"
        if kind == '!':
            return '~' + self.verilog(tree[1])
        return f'({self.verilog(tree[1])} {kind} {self.verilog(tree[2])})'

    def settle(self, values):
        """Value with some inputs unknown ('x'): 0 or 1 if every completion agrees, else 'x'."""
        unknown = [name for name, value in values.items() if value == 'x']
        results = set()
        for completion in range(1 << len(unknown)):
            trial = dict(values)
            trial.update({name: (completion >> position) & 1 for position, name in enumerate(unknown)})
            results.add(self.evaluate(trial))
        return results.pop() if len(results) == 1 else 'x'

    def evaluate(self, values, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == 'name':
            return values[tree[1]]
        if kind == 'const':
            return tree[1]
        if kind == '!':
            return 1 - self.evaluate(values, tree[1])
        left = self.evaluate(values, tree[1])
        right = self.evaluate(values, tree[2])
        return {'&': left & right, '|': left | right, '^': left ^ right}[kind]


# Cells

class Pin:
    def __init__(self, group, width):
        self.name = group.args[0]
        self.direction = group.get('direction', 'input')
        self.width = width
        self.function = group.get('function') or group.get('state_function')
        self.group = group


class Cell:
    def __init__(self, group, bus_types):
        self.name = group.args[0]
        self.group = group
        self.pins = {}
        for pin_group in group.find('pin'):
            if pin_group.get('direction') == 'internal':
                continue
            self.pins[pin_group.args[0]] = Pin(pin_group, None)
        for bus_group in group.find('bus'):
            bus_type = bus_types.get(bus_group.get('bus_type'))
            if bus_type is None:
                raise LibertyError(f'{self.name}: bus {bus_group.args[0]} has no type')
            width = abs(int(bus_type.get('bit_from')) - int(bus_type.get('bit_to'))) + 1
            self.pins[bus_group.args[0]] = Pin(bus_group, width)
        self.flop = (group.find('ff') or [None])[0]
        self.latch = (group.find('latch') or [None])[0]
        self.gating = group.get('clock_gating_integrated_cell')
        self.is_macro = group.get('is_macro_cell') == 'true' or bool(group.find('memory'))

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == 'input']

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == 'output']

    def is_scan_flop(self):
        return self.flop is not None and {'SI', 'SE'} <= set(self.pins)

    def clock_pin(self):
        names = Function(self.flop.get('clocked_on')).names()
        if len(names) != 1:
            raise LibertyError(f'{self.name}: clocked on {self.flop.get("clocked_on")}')
        return names.pop()

    def pin_with(self, attribute):
        for pin in self.pins.values():
            if pin.group.get(attribute) == 'true':
                return pin.name
        return None

    def gate_clock_pin(self):
        return self.pin_with('clock_gate_clock_pin')

    def scan_output(self):
        """Output pin and whether it inverts SI, with SE high and D either way."""
        state, state_inverse = self.flop.args[:2]
        next_state = Function(self.flop.get('next_state'))
        results = {}
        for pin in self.outputs():
            if pin.function is None:
                continue
            output = Function(pin.function)
            relation = set()
            for scan_value in (0, 1):
                for data_value in (0, 1):
                    values = {name: 0 for name in self.pins}
                    values.update(SE=1, SI=scan_value, D=data_value)
                    stored = next_state.evaluate(values)
                    values.update({state: stored, state_inverse: 1 - stored})
                    relation.add(output.evaluate(values) ^ scan_value)
            if len(relation) == 1:
                results[pin.name] = relation.pop()
        if len(results) != 1:
            raise LibertyError(f'{self.name}: no single scan output')
        return next(iter(results.items()))

    def buffer_inversion(self):
        """For a one-input, one-output cell: 0 for a buffer, 1 for an inverter, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0].function is None:
            return None
        if self.flop or self.latch or self.gating:
            return None
        function = Function(outputs[0].function)
        name = inputs[0].name
        low = function.evaluate({name: 0})
        high = function.evaluate({name: 1})
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        return None


# Verilog models

def port_list(cell):
    lines = []
    for pin in sorted(cell.pins.values(), key=lambda item: (item.direction != 'output', item.name)):
        direction = 'output' if pin.direction == 'output' else 'input'
        kind = 'reg' if direction == 'output' and pin.function is None else 'wire'
        size = f' [{pin.width - 1}:0]' if pin.width else ''
        lines.append(f'  {direction} {kind}{size} {pin.name}')
    return ',\n'.join(lines)


def flop_primitive(cell):
    """Table model of a plain edge-triggered flop, which Icarus runs several times faster."""
    if cell.flop.get('clear') or cell.flop.get('preset'):
        return None
    clock = Function(cell.flop.get('clocked_on'))
    if len(clock.names()) != 1 or clock.tree[0] not in ('name', '!'):
        return None
    clock_pin = clock.names().pop()
    falling = clock.tree[0] == '!'
    state = cell.flop.args[0]
    next_state = Function(cell.flop.get('next_state'))
    data = [pin.name for pin in cell.inputs() if pin.name != clock_pin]
    if len(data) > 8:
        return None

    name = f'{cell.name}_state'
    rows = []
    active, into_x, out_of_x = ('(10)', '(1x)', '(x0)') if falling else ('(01)', '(0x)', '(x1)')
    for combination in range(3 ** len(data)):
        levels = [('0', '1', 'x')[(combination // 3 ** position) % 3] for position in range(len(data))]
        values = {pin: (int(level) if level != 'x' else 'x') for pin, level in zip(data, levels)}
        value = str(next_state.settle(values))
        rows.append(f'    {active} {" ".join(levels)} : ? : {value};')
        if value != 'x':
            rows.append(f'    {into_x} {" ".join(levels)} : {value} : {value};')
            rows.append(f'    {out_of_x} {" ".join(levels)} : {value} : {value};')
    idle = ['(?1)', '(0x)'] if falling else ['(?0)', '(1x)']
    for edge in idle:
        rows.append(f'    {edge} {" ".join("?" * len(data))} : ? : -;')
    for position in range(len(data)):
        levels = ['?'] * len(data)
        levels[position] = '*'
        rows.append(f'    ? {" ".join(levels)} : ? : -;')

    lines = [f'primitive {name} ({state}, {clock_pin}, {", ".join(data)});',
             f'  output {state};', f'  reg {state};', f'  input {clock_pin}, {", ".join(data)};',
             '  table'] + rows + ['  endtable', 'endprimitive', '']
    return name, clock_pin, data, '\n'.join(lines)


def flop_model(cell):
    state, state_inverse = cell.flop.args[:2]
    clock = Function(cell.flop.get('clocked_on')).verilog()
    next_state = Function(cell.flop.get('next_state')).verilog()
    lines = [f'  reg {state};', f'  wire {state_inverse} = ~{state};',
             f'  wire clock_edge = {clock};']
    events = ['posedge clock_edge']
    branches = []
    clear = cell.flop.get('clear')
    preset = cell.flop.get('preset')
    if clear:
        lines.append(f'  wire clear_active = {Function(clear).verilog()};')
        events.append('posedge clear_active')
    if preset:
        lines.append(f'  wire preset_active = {Function(preset).verilog()};')
        events.append('posedge preset_active')
    if clear and preset:
        both = {'L': "1'b0", 'H': "1'b1"}.get(cell.flop.get('clear_preset_var1'), "1'bx")
        branches.append(('clear_active && preset_active', both))
    if clear:
        branches.append(('clear_active', "1'b0"))
    if preset:
        branches.append(('preset_active', "1'b1"))

    lines.append(f'  always @({" or ".join(events)})')
    keyword = 'if'
    for condition, value in branches:
        lines += [f'    {keyword} ({condition})', f'      {state} <= {value};']
        keyword = 'else if'
    if branches:
        lines += ['    else', f'      {state} <= {next_state};']
    else:
        lines.append(f'    {state} <= {next_state};')
    return lines


def latch_model(cell):
    state, state_inverse = cell.latch.args[:2]
    if cell.latch.get('clear') or cell.latch.get('preset'):
        raise LibertyError(f'{cell.name}: latch with clear or preset is not modelled')
    enable = Function(cell.latch.get('enable')).verilog()
    data = Function(cell.latch.get('data_in')).verilog()
    return [f'  reg {state};', f'  wire {state_inverse} = ~{state};',
            f'  always @*', f'    if ({enable})', f'      {state} <= {data};']


def gate_model(cell):
    # Latch-based gates only. The enable is taken while the clock is low.
    if cell.gating not in ('latch_posedge', 'latch_posedge_precontrol'):
        raise LibertyError(f'{cell.name}: clock gate type {cell.gating} is not modelled')
    clock = cell.gate_clock_pin()
    enables = [cell.pin_with('clock_gate_enable_pin'), cell.pin_with('clock_gate_test_pin')]
    enables = [name for name in enables if name]
    statetable = cell.group.find('statetable')
    state = statetable[0].args[1] if statetable else 'IQ'
    return [f'  reg {state};', f'  always @*', f'    if (!{clock})',
            f'      {state} = {" | ".join(enables)};']


def verilog_model(cell):
    lines = [f'module {cell.name} (', port_list(cell), ');']
    outputs = cell.outputs()
    primitive = flop_primitive(cell) if cell.flop is not None else None
    if primitive:
        # The table drives an output that is the state itself, to save a net
        name, clock_pin, data, text = primitive
        state, state_inverse = cell.flop.args[:2]
        direct = next((pin for pin in outputs if (pin.function or '').strip() == state), None)
        referenced = set().union(*(Function(pin.function).names() for pin in outputs
                                   if pin is not direct and pin.function))
        lines.insert(0, text)
        if direct is None:
            lines.append(f'  wire {state};')
        # A table output changes in the same step as the clock, so it is
        # delayed by 1 ps to keep zero-delay clock trees free of races.
        lines.append(f'  {name} #0.001 state_flop ({direct.name if direct else state}, {clock_pin}, '
                     f'{", ".join(data)});')
        if direct is not None and state in referenced:
            lines.append(f'  wire {state} = {direct.name};')
        if state_inverse in referenced:
            lines.append(f'  wire {state_inverse} = ~{state};')
        outputs = [pin for pin in outputs if pin is not direct]
    elif cell.flop is not None:
        lines += flop_model(cell)
    elif cell.latch is not None:
        lines += latch_model(cell)
    elif cell.gating:
        lines += gate_model(cell)
    elif cell.is_macro:
        raise LibertyError(f'{cell.name}: a macro needs its own model')
    for pin in outputs:
        if pin.function is None:
            raise LibertyError(f'{cell.name}: output {pin.name} has no function')
        lines.append(f'  assign {pin.name} = {Function(pin.function).verilog()};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


MODULE = re.compile(r'^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)', re.M)


def defined_modules(paths):
    names = set()
    for path in paths:
        names |= set(MODULE.findall(Path(path).read_text(errors='replace')))
    return names
