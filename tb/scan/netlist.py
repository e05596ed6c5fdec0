"""Reader and writer of structural Verilog as written by OpenROAD and Yosys."""

import re
from pathlib import Path


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    \\\S+                                   # escaped identifier
  | \d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+   # based constant
  | [A-Za-z_][A-Za-z0-9_$]*                 # identifier
  | \d+                                     # number
  | [()\[\]{},;.:=\#]                       # punctuation
""", re.X)

SIMPLE_NAME = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')


def tokens_of(text):
    text = re.sub(r'/\*.*?\*/|\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f'cannot read "{skipped.strip()[:40]}"')
        position = match.end()
        yield match.group(0)


def constant_bits(token):
    size, _, value = token.replace(' ', '').partition("'")
    value = value.lstrip('sS')
    base, digits = value[0].lower(), value[1:].replace('_', '')
    width = int(size) if size else 32
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join(c * 4 if c in 'xXzZ' else f'{int(c, 16):04b}' for c in digits)
    elif base == 'o':
        bits = ''.join(c * 3 if c in 'xXzZ' else f'{int(c, 8):03b}' for c in digits)
    else:
        bits = f'{int(digits):b}'
    bits = bits.lower().rjust(width, '0')[-width:]
    return ["'" + bit for bit in bits]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}          # pin name -> list of bits, most significant first

    def bit(self, pin):
        bits = self.pins.get(pin)
        return bits[0] if bits and len(bits) == 1 else None


# Nets are kept as single bits: "name" for a scalar, "name[3]" for a bit of a
# declared bus, "\\name[3]" for an escaped scalar, and "'0", "'1", "'x" or
# "'z" for a constant.
class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}         # name -> (direction, msb, lsb) with msb/lsb None for a scalar
        self.ranges = {}        # declared buses, name -> (msb, lsb)
        self.instances = []
        self.aliases = []       # (bit, bit) from assign statements

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]

    def bits_of(self, name):
        if name.startswith('\\'):
            plain = name[1:]
            return [plain] if SIMPLE_NAME.match(plain) else [name]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError('unexpected end of file')
        if expected is not None and token != expected:
            raise NetlistError(f'expected "{expected}", found "{token}" near token {self.position}')
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == 'module':
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take('[')
        msb = int(self.take())
        self.take(':')
        lsb = int(self.take())
        self.take(']')
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == '#':
            self.skip_parameters()
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                token = self.take()
                if token in ('input', 'output', 'inout'):
                    raise NetlistError(f'{module.name}: ANSI port lists are not read')
                if token != ',':
                    module.port_order.append(token)
            self.take(')')
        self.take(';')

        while True:
            token = self.take()
            if token == 'endmodule':
                return module
            if token in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'):
                self.declaration(module, token)
            elif token == 'assign':
                self.assignment(module)
            elif token in ('parameter', 'localparam', 'specify'):
                raise NetlistError(f'{module.name}: "{token}" is not read')
            else:
                self.instance(module, token)

    def skip_parameters(self):
        self.take('#')
        self.take('(')
        depth = 1
        while depth:
            token = self.take()
            depth += {'(': 1, ')': -1}.get(token, 0)

    def declaration(self, module, kind):
        if self.peek() == 'wire':
            self.take()
        msb = lsb = None
        if self.peek() == '[':
            msb, lsb = self.range()
        while True:
            name = self.take()
            name = name[1:] if name.startswith('\\') and SIMPLE_NAME.match(name[1:]) else name
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if kind in ('input', 'output', 'inout'):
                module.ports[name] = (kind, msb, lsb)
            if kind in ('supply0', 'supply1'):
                module.aliases.append((name, "'0" if kind == 'supply0' else "'1"))
            if self.take() == ';':
                return

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take('=')
            right = self.expression(module)
            if len(right) < len(left):
                right = ["'0"] * (len(left) - len(right)) + right
            module.aliases += list(zip(left, right[-len(left):]))
            if self.take() == ';':
                return

    def expression(self, module):
        token = self.take()
        if token == '{':
            bits = []
            while True:
                bits += self.expression(module)
                token = self.take()
                if token == '}':
                    return bits
                if token != ',':
                    raise NetlistError(f'unexpected "{token}" in a concatenation')
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if self.peek() == '[':
            self.take('[')
            first = int(self.take())
            name = token[1:] if token.startswith('\\') else token
            if self.peek() == ':':
                self.take(':')
                second = int(self.take())
                self.take(']')
                step = -1 if first >= second else 1
                return [f'{name}[{index}]' for index in range(first, second + step, step)]
            self.take(']')
            return [f'{name}[{first}]']
        return module.bits_of(token)

    def instance(self, module, master):
        if self.peek() == '#':
            self.skip_parameters()
        instance = Instance(master, self.take())
        if instance.name.startswith('\\'):
            instance.name = instance.name[1:]
        self.take('(')
        while self.peek() != ')':
            token = self.take()
            if token == ',':
                continue
            if token != '.':
                raise NetlistError(f'{module.name}/{instance.name}: only named connections are read')
            pin = self.take()
            self.take('(')
            instance.pins[pin] = [] if self.peek() == ')' else self.expression(module)
            self.take(')')
        self.take(')')
        self.take(';')
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            found = Parser(Path(path).read_text(errors='replace')).modules()
        except NetlistError as error:
            raise NetlistError(f'{path}: {error}') from None
        modules.update(found)
    return modules


def verilog_bit(module, bit):
    """Verilog reference to a bit, as written back by write_module."""
    if bit.startswith("'"):
        return f"1'b{bit[1:]}"
    name, _, index = bit.partition('[')
    if name in module.ports and (index or module.ports[name][1] is None):
        return bit
    return '\\' + bit.lstrip('\\') + ' '


def write_module(module, instances, pin_width):
    """Verilog text of a module with only the instances given, every net as a scalar."""
    lines = [f'module {module.name} (' + ', '.join(module.port_order) + ');']
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        size = f' [{msb}:{lsb}]' if msb is not None else ''
        lines.append(f' {direction}{size} {name};')

    nets = set()
    body = []
    for instance in instances:
        connections = []
        for pin, bits in instance.pins.items():
            nets.update(bits)
            if len(bits) == 1 and pin_width(instance, pin) is None:
                connections.append(f'.{pin}({verilog_bit(module, bits[0])})')
            else:
                connections.append(f'.{pin}({{' + ', '.join(verilog_bit(module, bit) for bit in bits) + '})')
        name = instance.name if re.match(r'^[A-Za-z_][A-Za-z0-9_$]*$', instance.name) else '\\' + instance.name + ' '
        body.append(f' {instance.master} {name} (' + ', '.join(connections) + ');')
    for left, right in module.aliases:
        nets.update((left, right))
        body.append(f' assign {verilog_bit(module, left)} = {verilog_bit(module, right)};')

    written = {}
    for bit in sorted(nets):
        reference = verilog_bit(module, bit)
        if reference.startswith('\\'):
            if reference in written and written[reference] != bit:
                raise NetlistError(f'{module.name}: nets {bit} and {written[reference]} would share a name')
            written[reference] = bit
    lines += [f' wire {reference};' for reference in sorted(written)]
    lines += body
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'
