# ============================================================================
# netlist.py  Structural Verilog and LEF readers for the checks
# ============================================================================

import re


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    """Returns {master: {pin: direction}} from the given LEF files."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f'cannot read LEF {path}: {error}')
        for macro in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b', macro.group(2), re.M | re.S):
                direction = re.search(r'DIRECTION\s+(\w+)', pin.group(2))
                use = re.search(r'USE\s+(\w+)', pin.group(2))
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                pins[pin.group(1)] = direction.group(1).lower() if direction else 'input'
            masters[macro.group(1)] = pins
    if not masters:
        raise InputError('no MACRO in the LEF files ' + ' '.join(paths))
    return masters


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.X)


def tokenize(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    position = 0
    tokens = []
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f'unexpected text {text[position:position + 40]!r}')
        value = match.group(0)
        if match.lastgroup == 'escaped':
            value = value[1:]
        tokens.append(value)
        position = match.end()
    return tokens


def constant_bits(literal):
    """Bits of a sized literal, most significant first, as '0', '1' or 'x'."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", literal)
    if not match:
        value = int(literal)
        return [c for c in format(value, '032b')]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace('_', '').lower()
    if base == 'b':
        bits = list(digits)
    elif base == 'h':
        bits = []
        for digit in digits:
            bits += list('xxxx') if digit in 'xz?' else list(format(int(digit, 16), '04b'))
    elif base == 'o':
        bits = []
        for digit in digits:
            bits += list('xxx') if digit in 'xz?' else list(format(int(digit, 8), '03b'))
    else:
        bits = list(format(int(digits), 'b'))
    bits = ['x' if bit in 'xz?' else bit for bit in bits]
    if len(bits) < width:
        bits = ['0'] * (width - len(bits)) + bits
    return bits[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise InputError('unexpected end of netlist')
        if expected is not None and token != expected:
            raise InputError(f'expected {expected!r}, found {token!r}')
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take('[')
        msb = int(self.take())
        self.take(':')
        lsb = int(self.take())
        self.take(']')
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token == '{':
            self.take('{')
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ',':
                    self.take(',')
                    continue
                self.take('}')
                return bits
        if re.match(r"\d", token):
            return ['const:' + bit for bit in constant_bits(self.take())]
        name = self.take()
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)]
            self.take(']')
            return [f'{name}[{high}]']
        return module.bits_of(name)


def read_verilog(paths):
    """Returns {module name: Module} for every module in the files."""
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f'cannot read netlist {path}: {error}')
        parser = Parser(tokenize(text))
        while parser.peek() is not None:
            if parser.take() != 'module':
                continue
            module = Module(parser.take())
            read_module(parser, module)
            modules[module.name] = module
    if not modules:
        raise InputError('no module in ' + ' '.join(paths))
    return modules


def read_module(parser, module):
    if parser.peek() == '(':
        parser.take('(')
        while parser.peek() != ')':
            token = parser.take()
            if token in ('input', 'output', 'inout'):
                direction = token
                if parser.peek() in ('wire', 'reg', 'logic'):
                    parser.take()
                declared = parser.range() if parser.peek() == '[' else None
                name = parser.take()
                module.directions[name] = direction
                if declared:
                    module.ranges[name] = declared
                module.ports.append(name)
            elif token != ',':
                module.ports.append(token)
        parser.take(')')
    parser.take(';')

    while True:
        token = parser.take()
        if token == 'endmodule':
            return
        if token in ('input', 'output', 'inout', 'wire', 'reg', 'logic', 'tri', 'supply0', 'supply1'):
            if parser.peek() in ('wire', 'reg', 'logic'):
                parser.take()
            declared = parser.range() if parser.peek() == '[' else None
            while True:
                name = parser.take()
                if token in ('input', 'output', 'inout'):
                    module.directions[name] = token
                if declared:
                    module.ranges[name] = declared
                if parser.peek() == ',':
                    parser.take(',')
                    continue
                parser.take(';')
                break
        elif token == 'assign':
            left = parser.expression(module)
            parser.take('=')
            right = parser.expression(module)
            parser.take(';')
            if len(left) != len(right):
                right = (['const:0'] * len(left) + right)[-len(left):]
            module.assigns += list(zip(left, right))
        elif re.match(r'[A-Za-z_]', token):
            read_instance(parser, module, token)
        else:
            raise InputError(f'{module.name}: unexpected {token!r}')


def read_instance(parser, module, master):
    if parser.peek() == '#':
        raise InputError(f'{module.name}: parameterized instance of {master}')
    name = parser.take()
    parser.take('(')
    pins = {}
    while parser.peek() != ')':
        if parser.peek() == ',':
            parser.take(',')
            continue
        parser.take('.')
        pin = parser.take()
        parser.take('(')
        bits = [] if parser.peek() == ')' else parser.expression(module)
        parser.take(')')
        pins[pin] = bits
    parser.take(')')
    parser.take(';')
    module.instances.append((master, name, pins))


# ----------------------------------------------------------------------------
# Flat view
# ----------------------------------------------------------------------------

class Flat:
    """Leaf cells of a hierarchy with their pins on flat nets.

    Nets are named by the highest level at which they appear. Constants are
    nets named const:0 and const:1.
    """

    def __init__(self, modules, top, lef_pins):
        if top not in modules:
            raise InputError(f'no module {top} in the netlists')
        self.modules = modules
        self.top = modules[top]
        self.lef_pins = lef_pins
        self.parent = {}
        self.cells = {}
        self.pending = []
        self.walk(self.top, '')
        self.loads = {}
        self.driver = {}
        for instance, (master, pins) in self.cells.items():
            directions = lef_pins.get(master)
            if directions is None:
                raise InputError(f'cell {master} of {instance} has no LEF view')
            for pin, bit in pins.items():
                net = self.find(bit)
                if directions.get(pin, 'input') == 'output':
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_net = {}
        self.net_ports = {}
        for port in self.top.ports:
            for bit in self.top.bits_of(port):
                net = self.find(bit)
                self.port_net[bit] = net
                self.net_ports.setdefault(net, []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, upper, lower):
        upper, lower = self.find(upper), self.find(lower)
        if upper == lower:
            return
        if lower.startswith('const:'):
            upper, lower = lower, upper
        self.parent[lower] = upper

    def walk(self, module, prefix):
        def local(bit):
            return bit if bit.startswith('const:') else prefix + bit

        for left, right in module.assigns:
            self.join(local(right), local(left))
        for master, name, pins in module.instances:
            path = prefix + name
            child = self.modules.get(master)
            if child is None:
                single = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        single[pin] = local(bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            single[f'{pin}[{index}]'] = local(bit)
                self.cells[path] = (master, single)
                continue
            for pin, bits in pins.items():
                inner = child.bits_of(pin)
                if len(inner) != len(bits):
                    raise InputError(f'{path}.{pin}: {len(bits)} bits for a port of {len(inner)}')
                for outer_bit, inner_bit in zip(bits, inner):
                    self.join(local(outer_bit), f'{path}/{inner_bit}')
            self.walk(child, path + '/')
