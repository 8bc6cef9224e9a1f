#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}     # pin or bus name -> input, output, internal
        self.function = {}      # output pin -> expression
        self.clocks = set()
        self.state = None       # (state variable, inverted variable)
        self.next_state = None
        self.clock_gate = False
        self.bus_width = {}

    @property
    def kind(self):
        if self.clock_gate:
            return 'gate'
        if self.state:
            return 'register'
        outputs = [pin for pin, way in self.direction.items() if way == 'output']
        if not outputs:
            return 'empty'
        if all(pin in self.function for pin in outputs):
            return 'logic'
        return 'box'

    def inputs(self):
        return sorted(pin for pin, way in self.direction.items() if way == 'input')

    def outputs(self):
        return sorted(pin for pin, way in self.direction.items() if way == 'output')


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch|type)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        types = {}
        stack = []
        cell = None
        with open_text(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == 'cell':
                        cell = cells.setdefault(name, Cell(name))
                    stack.append([kind, name, len(stack), {}])
                    opened = 1
                else:
                    opened = line.count('{')
                    if opened:
                        stack.append(['other', '', len(stack), {}])
                    match = attribute.match(line)
                    if match and stack:
                        stack[-1][3][match.group(1)] = match.group(2).strip()
                closed = line.count('}')
                for _ in range(closed):
                    if not stack:
                        break
                    kind, name, _, values = stack.pop()
                    if kind == 'type':
                        types[name] = int(values.get('bit_width', '1'))
                    elif kind in ('pin', 'bus') and cell is not None and any(s[0] == 'cell' for s in stack):
                        if 'direction' in values:
                            cell.direction[name] = values['direction']
                        if 'function' in values:
                            cell.function[name] = values['function']
                        if values.get('clock') == 'true':
                            cell.clocks.add(name)
                        if values.get('clock_gate_clock_pin') == 'true':
                            cell.clocks.add(name)
                        if kind == 'bus':
                            cell.bus_width[name] = types.get(values.get('bus_type'), 1)
                    elif kind in ('ff', 'latch') and cell is not None:
                        cell.state = tuple(part.strip() for part in name.split(','))
                        cell.next_state = values.get('next_state', values.get('data_in'))
                        clock = values.get('clocked_on', values.get('enable', ''))
                        cell.clocks.update(re.findall(r'[A-Za-z_]\w*', clock))
                    elif kind == 'cell':
                        if values.get('clock_gating_integrated_cell'):
                            cell.clock_gate = True
                        cell = None
    return cells


# BOOLEAN FUNCTIONS

# An and-inverter graph shared by both netlists. A literal is twice its node,
# plus one where inverted.
class Graph:
    def __init__(self):
        self.fanin = [None]
        self.names = {}
        self.variable_of = {}
        self.table = {}

    def variable(self, name):
        if name not in self.names:
            self.fanin.append(None)
            node = len(self.fanin) - 1
            self.names[name] = node
            self.variable_of[node] = name
        return 2 * self.names[name]

    def leaves(self, literal, found):
        node = literal >> 1
        if literal & 1 or self.fanin[node] is None:
            found.add(literal)
        else:
            for child in self.fanin[node]:
                self.leaves(child, found)

    # Wide ANDs are rebuilt from their sorted leaves, so that any grouping of
    # the same inputs gives the same node.
    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        if a ^ 1 == b:
            return 0
        found = set()
        self.leaves(a, found)
        self.leaves(b, found)
        if any(literal ^ 1 in found for literal in found):
            return 0
        ordered = sorted(found)
        value = ordered[0]
        for literal in ordered[1:]:
            value = self.pair(value, literal)
        return value

    def pair(self, a, b):
        if a > b:
            a, b = b, a
        key = (a, b)
        if key not in self.table:
            self.fanin.append(key)
            self.table[key] = len(self.fanin) - 1
        return 2 * self.table[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))


def parse_function(text, value_of, graph):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return primary() ^ 1
        if token == '(':
            value = expression()
            if take() != ')':
                raise ValueError(f'bad function {text!r}')
        elif token == '0':
            value = 0
        elif token == '1':
            value = 1
        else:
            value = value_of(token)
        while peek() == "'":
            take()
            value ^= 1
        return value

    def term():
        value = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            value = graph.conj(value, primary())
        return value

    def exclusive():
        value = term()
        while peek() == '^':
            take()
            value = graph.xor(value, term())
        return value

    def expression():
        value = exclusive()
        while peek() in ('+', '|'):
            take()
            value = graph.disj(value, exclusive())
        return value

    value = expression()
    if position != len(tokens):
        raise ValueError(f'bad function {text!r}')
    return value


# NETLISTS

def plain(name):
    return name[1:] if name.startswith('\\') else name


def tokens_of(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return re.findall(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.:=]", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []     # (cell, name, {pin: [bits, msb first]})
        self.assigns = []


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace('_', '')
    width = int(width)
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join(f'{int(d, 16):04b}' if d not in 'xXzZ' else 'xxxx' for d in digits)
    else:
        bits = f'{int(digits):b}'
    bits = bits.rjust(width, '0')[-width:]
    return ['1\'b' + bit for bit in bits]


def read_verilog(path):
    tokens = tokens_of(open(path).read())
    modules = {}
    position = 0
    module = None

    def expand(name, module):
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return [name]

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            bits = []
            while tokens[position] != '}':
                if tokens[position] == ',':
                    position += 1
                    continue
                bits.extend(expression(module))
            position += 1
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = plain(token)
        position += 1
        if position < len(tokens) and tokens[position] == '[':
            index = tokens[position + 1]
            if tokens[position + 2] == ':':
                high, low = int(index), int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f'{name}[{i}]' for i in range(high, low + step, step)]
            position += 3
            return [f'{name}[{index}]']
        return expand(name, module)

    while position < len(tokens):
        token = tokens[position]
        if token == 'module':
            module = Module(plain(tokens[position + 1]))
            modules[module.name] = module
            position += 2
            if tokens[position] == '(':
                position += 1
                while tokens[position] != ')':
                    if tokens[position] not in (',', 'input', 'output', 'wire'):
                        module.ports.append(plain(tokens[position]))
                    position += 1
            while tokens[position] != ';':
                position += 1
            position += 1
        elif token == 'endmodule':
            module = None
            position += 1
        elif token in ('input', 'output', 'wire', 'inout'):
            position += 1
            bounds = None
            if tokens[position] == '[':
                bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ';':
                if tokens[position] != ',':
                    name = plain(tokens[position])
                    if bounds:
                        module.ranges[name] = bounds
                    if token != 'wire':
                        module.direction[name] = token
                position += 1
            position += 1
        elif token == 'assign':
            position += 1
            left = expression(module)
            position += 1
            right = expression(module)
            module.assigns.extend(zip(left, right))
            position += 1
        elif module is not None:
            cell = plain(token)
            name = plain(tokens[position + 1])
            position += 2
            if tokens[position] != '(':
                raise ValueError(f'{path}: unexpected {tokens[position]!r} after {cell} {name}')
            position += 1
            pins = {}
            while tokens[position] != ')':
                if tokens[position] == '.':
                    pin = plain(tokens[position + 1])
                    position += 3
                    bits = [] if tokens[position] == ')' else expression(module)
                    pins[pin] = bits
                    position += 1
                else:
                    position += 1
            position += 2
            module.instances.append((cell, name, pins))
        else:
            position += 1
    return modules


# A flat view of a netlist: instances by name, each pin bit on a net, and
# the ports.
class Netlist:
    def __init__(self, path, top, cells):
        self.path = path
        modules = read_verilog(path)
        if top not in modules:
            raise SystemExit(f'{path}: no module {top}')
        self.cells = cells
        self.instances = {}     # name -> (cell, {pin bit: net})
        self.inputs = []
        self.outputs = []
        self.alias = {}
        root = modules[top]
        for port in root.ports:
            bits = self.bits(root, port)
            (self.inputs if root.direction.get(port) == 'input' else self.outputs).extend(bits)
        self.flatten(modules, root, '', {})
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            model = cells.get(cell)
            for pin, net in pins.items():
                base = pin.split('[')[0]
                way = model.direction.get(base) if model else None
                if way == 'output':
                    self.drivers[net] = (name, pin)
                elif way == 'input':
                    self.loads[net].append((name, pin))

    @staticmethod
    def bits(module, name):
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return [name]

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def flatten(self, modules, module, prefix, ports):
        def net_of(bit):
            if bit in ports:
                return ports[bit]
            if bit.startswith("1'b"):
                return bit
            return prefix + bit

        for left, right in module.assigns:
            self.alias[net_of(left)] = net_of(right)
        for cell, name, pins in module.instances:
            if cell in modules:
                inner = modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    for bit, net in zip(self.bits(inner, pin), bits):
                        mapping[bit] = net_of(net)
                self.flatten(modules, inner, prefix + name + '/', mapping)
                continue
            model = self.cells.get(cell)
            flat = {}
            for pin, bits in pins.items():
                width = model.bus_width.get(pin, 0) if model else 0
                if width or len(bits) > 1:
                    for index, net in zip(range(len(bits) - 1, -1, -1), bits):
                        flat[f'{pin}[{index}]'] = net_of(net)
                elif bits:
                    flat[pin] = net_of(bits[0])
            self.instances[prefix + name] = (cell, flat)
        if prefix == '':
            for name, (cell, pins) in self.instances.items():
                for pin in pins:
                    pins[pin] = self.find(pins[pin])


# Registers pair by their RTL name. The suffix only tells the flop's style,
# which a change may alter.
def register_key(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


# CONES

class Cones:
    def __init__(self, netlist, graph, strict=True):
        self.netlist = netlist
        self.graph = graph
        self.literal = {}
        self.registers = {}
        self.boxes = {}
        for name, (cell, pins) in netlist.instances.items():
            kind = netlist.cells[cell].kind if cell in netlist.cells else 'unknown'
            if kind == 'unknown' and strict:
                raise SystemExit(f'{netlist.path}: no Liberty view of {cell} ({name})')
            if kind == 'register':
                self.registers[register_key(name)] = name
            elif kind in ('box', 'gate'):
                self.boxes[name] = cell

    def of(self, net):
        if net in self.literal:
            return self.literal[net]
        graph = self.graph
        if net == "1'b0" or net == "1'bx" or net == "1'bz":
            value = 0
        elif net == "1'b1":
            value = 1
        elif net in self.netlist.drivers:
            name, pin = self.netlist.drivers[net]
            cell, pins = self.netlist.instances[name]
            model = self.netlist.cells[cell]
            kind = model.kind
            if kind == 'logic':
                value = parse_function(model.function[pin], lambda p: self.of(pins.get(p, "1'b0")), graph)
            elif kind == 'register':
                state = graph.variable('register:' + register_key(name))
                variables = {model.state[0]: state, model.state[1]: state ^ 1}
                value = parse_function(model.function[pin], lambda p: variables[p], graph)
            elif kind == 'gate':
                value = graph.variable(f'clock:{name}')
            else:
                value = graph.variable(f'box:{name}/{pin}')
        elif net in self.netlist.inputs:
            value = graph.variable('port:' + net)
        else:
            value = 0
        self.literal[net] = value
        return value

    # Every point that a change must reach: register and macro inputs, and
    # output ports
    def endpoints(self):
        points = {}
        for key, name in self.registers.items():
            cell, pins = self.netlist.instances[name]
            model = self.netlist.cells[cell]
            for pin in model.inputs():
                if pin in model.clocks:
                    continue
                points[('register', key, pin)] = pins.get(pin, "1'b0")
        for name in self.boxes:
            cell, pins = self.netlist.instances[name]
            model = self.netlist.cells[cell]
            for pin, net in pins.items():
                base = pin.split('[')[0]
                if model.direction.get(base) == 'input' and base not in model.clocks:
                    points[('box', name, pin)] = net
        for port in self.netlist.outputs:
            points[('port', port, '')] = port
        return points

    # The port or clock gate that a clock pin follows through buffers and
    # inverters
    def clock_root(self, net, depth=0):
        if net in self.netlist.inputs or depth > 64:
            return net
        if net not in self.netlist.drivers:
            return net
        name, pin = self.netlist.drivers[net]
        cell, pins = self.netlist.instances[name]
        model = self.netlist.cells[cell]
        if model.kind == 'gate':
            return name
        inputs = model.inputs()
        if model.kind == 'logic' and len(inputs) == 1:
            return self.clock_root(pins[inputs[0]], depth + 1)
        return net


# Random values for every node. A third of the bits are uniform, a third
# mostly 1 and a third mostly 0, so that wide ANDs and ORs are seen switching.
def simulate(graph, width, seed):
    rng = random.Random(seed)
    mask = (1 << width) - 1
    part = width // 3

    def draw():
        uniform = rng.getrandbits(width - 2 * part)
        high = ~(rng.getrandbits(part) & rng.getrandbits(part) & rng.getrandbits(part)) & ((1 << part) - 1)
        low = rng.getrandbits(part) & rng.getrandbits(part) & rng.getrandbits(part)
        return uniform | (high << (width - 2 * part)) | (low << (width - part))

    values = [0] * len(graph.fanin)
    for node, fanin in enumerate(graph.fanin):
        if node == 0:
            continue
        if fanin is None:
            values[node] = draw()
        else:
            a, b = fanin
            left = values[a >> 1] ^ (mask if a & 1 else 0)
            right = values[b >> 1] ^ (mask if b & 1 else 0)
            values[node] = left & right
    return values, mask


def signature(values, mask, literal):
    return values[literal >> 1] ^ (mask if literal & 1 else 0)


# For each pair of literals, whether SAT sweeping of their miter proves them
# equal. A constant-0 miter output is a proof.
def prove_equal(graph, pairs, abc, work):
    if not pairs:
        return []
    needed = set()
    stack = [literal >> 1 for pair in pairs for literal in pair]
    while stack:
        node = stack.pop()
        if node == 0 or node in needed:
            continue
        needed.add(node)
        if graph.fanin[node] is not None:
            stack.extend(literal >> 1 for literal in graph.fanin[node])
    inputs = sorted(node for node in needed if graph.fanin[node] is None)
    gates = sorted(node for node in needed if graph.fanin[node] is not None)
    index = {0: 0}
    for position, node in enumerate(inputs + gates):
        index[node] = position + 1

    def mapped(literal):
        return 2 * index[literal >> 1] + (literal & 1)

    ands = [(mapped(graph.fanin[node][0]), mapped(graph.fanin[node][1])) for node in gates]
    outputs = []
    for a, b in pairs:
        a, b = mapped(a), mapped(b)
        ands.append((a, b ^ 1))
        ands.append((a ^ 1, b))
        first = 2 * (len(inputs) + len(ands) - 1)
        ands.append((first ^ 1, (first + 2) ^ 1))
        outputs.append((2 * (len(inputs) + len(ands))) ^ 1)

    def number(value):
        data = bytearray()
        while value & ~0x7f:
            data.append((value & 0x7f) | 0x80)
            value >>= 7
        data.append(value)
        return bytes(data)

    miter = f'{work}/miter.aig'
    with open(miter, 'wb') as out:
        out.write(f'aig {len(inputs) + len(ands)} {len(inputs)} 0 {len(outputs)} {len(ands)}\n'.encode())
        out.write(''.join(f'{literal}\n' for literal in outputs).encode())
        for position, (a, b) in enumerate(ands):
            left = 2 * (len(inputs) + position + 1)
            high, low = max(a, b), min(a, b)
            out.write(number(left - high) + number(high - low))
    swept = f'{work}/swept.blif'
    result = subprocess.run([abc, '-c', f'&r {miter}; &fraig -C 100000; &put; write_blif {swept}'],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f'SAT sweeping failed: {result.stdout[-400:]} {result.stderr[-400:]}')
    constant = set()
    lines = open(swept).read().replace('\\\n', ' ').splitlines()
    for position, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == '.names' and words[1].startswith('po'):
            following = lines[position + 1].strip() if position + 1 < len(lines) else ''
            if following in ('', '0') or following.startswith('.'):
                constant.add(int(words[1][2:]))
    return [position in constant for position in range(len(pairs))]


# PATCH

def tcl_word(text):
    if re.search(r'[{}\\\s"$\[\];]', text) or text == '':
        if '{' in text or '}' in text:
            raise SystemExit(f'name {text!r} cannot be written for the layout script')
        return '{' + text + '}'
    return text


def db_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser(description='Compares the frozen and the patched netlist and writes the ECO patch.')
    parser.add_argument('--frozen', required=True, help='synthesized netlist of the frozen layout')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help='netlist written from the frozen layout')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--abc', default='yosys-abc', help='ABC, for SAT sweeping')
    parser.add_argument('--patch', required=True, help='Tcl patch for the layout script')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    frozen = Netlist(args.frozen, args.top, cells)
    patched = Netlist(args.patched, args.top, cells)
    layout = Netlist(args.layout, args.top, cells)
    graph = Graph()
    old = Cones(frozen, graph)
    new = Cones(patched, graph)

    if sorted(frozen.inputs) != sorted(patched.inputs) or sorted(frozen.outputs) != sorted(patched.outputs):
        raise SystemExit('the patched netlist has other ports than the frozen one; an ECO adds no pins')

    # ENDPOINTS
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    for key in sorted(set(old.registers) & set(new.registers)):
        old_cell = cells[frozen.instances[old.registers[key]][0]]
        new_cell = cells[patched.instances[new.registers[key]][0]]
        if old_cell.inputs() != new_cell.inputs() or old_cell.next_state != new_cell.next_state:
            raise SystemExit(f'register {key} changes from {old_cell.name} to {new_cell.name}, which the ECO does not handle')
    if old.boxes != new.boxes:
        raise SystemExit('macros or clock gates differ between the netlists, which the ECO does not handle')

    reclocked = []
    for key in sorted(set(old.registers) & set(new.registers)):
        old_cell, old_pins = frozen.instances[old.registers[key]]
        new_cell, new_pins = patched.instances[new.registers[key]]
        for pin in cells[new_cell].clocks:
            if pin in cells[new_cell].direction and old.clock_root(old_pins[pin]) != new.clock_root(new_pins[pin]):
                reclocked.append(key)
    if reclocked:
        raise SystemExit(f'registers change clock ({", ".join(reclocked[:5])}), which the ECO does not handle')

    # COMPARISON
    # Resynthesis restructures logic that did not change, so equal structure
    # alone would take most cones for changed. Simulation finds most changed
    # cones, and SAT sweeping proves the rest equal or leaves them changed.
    for net in list(frozen.drivers) + frozen.inputs:
        old.of(net)
    for net in list(patched.drivers) + patched.inputs:
        new.of(net)
    old_points = old.endpoints()
    new_points = new.endpoints()
    values, mask = simulate(graph, 2048, 1)
    work = os.path.dirname(os.path.abspath(args.patch))
    os.makedirs(work, exist_ok=True)

    shared = sorted(set(old_points) & set(new_points), key=str)
    changed = []
    unproved = []
    to_prove = []
    same = 0
    for key in shared:
        a, b = old.of(old_points[key]), new.of(new_points[key])
        if a == b:
            same += 1
        elif signature(values, mask, a) != signature(values, mask, b):
            changed.append(key)
        else:
            to_prove.append((key, a, b))
    proved = prove_equal(graph, [(a, b) for _, a, b in to_prove], args.abc, work)
    for (key, a, b), verdict in zip(to_prove, proved):
        if not verdict:
            unproved.append(key)
            changed.append(key)
    proved_equal = len(to_prove) - len(unproved)
    differing = len(changed) - len(unproved)
    for key in new_points:
        if key[0] == 'register' and key[1] in added:
            changed.append(key)
    changed = sorted(set(changed), key=str)
    unpaired = [key for key in old_points if key not in new_points and key[1] not in removed]
    if unpaired:
        raise SystemExit(f'endpoints without a pair: {unpaired[:5]}')

    # REUSE
    # A net of a changed cone comes from the layout where the frozen netlist
    # has a net of the same function, and the layout still holds its driver
    # with the same function. Equal structure is taken at once, and equal
    # simulation once SAT sweeping proves it.
    def layout_function(name, pin):
        if name not in layout.instances:
            return None
        cell = cells.get(layout.instances[name][0])
        return cell.function.get(pin) if cell else None

    reusable = {}
    for startpoints in (True, False):
        for net, literal in old.literal.items():
            if literal in reusable or literal in (0, 1):
                continue
            if net in frozen.inputs:
                if startpoints:
                    reusable[literal] = ('port', net)
                continue
            if net not in frozen.drivers:
                continue
            name, pin = frozen.drivers[net]
            cell = cells[frozen.instances[name][0]]
            if cell.kind == 'register' and startpoints:
                if register_key(name) not in removed:
                    reusable[literal] = ('register', register_key(name), pin)
            elif cell.kind in ('box', 'gate') and startpoints:
                reusable[literal] = ('pin', name, pin)
            elif cell.kind == 'logic' and not startpoints:
                if layout_function(name, pin) and cell.function.get(pin) == layout_function(name, pin):
                    reusable[literal] = ('pin', name, pin)

    ties = {}
    for cell in cells.values():
        if cell.kind == 'logic' and not cell.inputs() and len(cell.outputs()) == 1:
            value = cell.function[cell.outputs()[0]].strip()
            if value in ('0', '1') and (value not in ties or cell.name.endswith('_R')):
                ties[value] = cell

    def build(reusable):
        patch = {'cells': {}, 'nets': {}, 'connections': [], 'registers': [], 'order': [], 'endpoints': []}
        cone_nets = []

        def net_name(net):
            if net not in patch['nets']:
                patch['nets'][net] = f'eco_net_{len(patch["nets"])}'
            return patch['nets'][net]

        def source(net):
            literal = new.of(net)
            if literal in reusable:
                return reusable[literal]
            if net in patched.drivers:
                name, pin = patched.drivers[net]
                cell = cells[patched.instances[name][0]]
                if cell.kind == 'register' and register_key(name) not in added:
                    return ('register', register_key(name), pin)
                copy(name)
                if net not in patch['nets']:
                    patch['connections'].append((patch['cells'][name][0], pin, ('net', net_name(net))))
                    cone_nets.append(net)
                return ('net', patch['nets'][net])
            if literal in (0, 1):
                name = f'tie{literal}'
                if name not in patch['cells']:
                    patch['cells'][name] = (f'eco_tie_{literal}', ties[str(literal)].name)
                    patch['order'].append(name)
                    pin = ties[str(literal)].outputs()[0]
                    patch['connections'].append((patch['cells'][name][0], pin, ('net', net_name(name))))
                return ('net', patch['nets'][name])
            raise SystemExit(f'{net} of the patched netlist has no source in the layout')

        def copy(name):
            if name in patch['cells']:
                return
            cell, pins = patched.instances[name]
            model = cells[cell]
            if model.kind == 'register':
                patch['cells'][name] = (db_name(name), cell)
                clocks = {pin: new.clock_root(pins[pin]) for pin in model.clocks if pin in pins}
                patch['registers'].append((db_name(name), cell, clocks))
            else:
                patch['cells'][name] = (f'eco_{name.strip("_")}', cell)
            patch['order'].append(name)
            for pin in model.inputs():
                if pin not in model.clocks:
                    patch['connections'].append((patch['cells'][name][0], pin, source(pins.get(pin, "1'b0"))))

        for key in changed:
            if key[0] == 'register' and key[1] in added:
                copy(new.registers[key[1]])
            else:
                patch['endpoints'].append((key, source(new_points[key])))
        return patch, cone_nets

    patch, cone_nets = build(reusable)
    by_signature = {}
    for literal in reusable:
        by_signature.setdefault(signature(values, mask, literal), literal)
    pairs = []
    for net in cone_nets:
        literal = new.of(net)
        match = by_signature.get(signature(values, mask, literal))
        if match is not None and match != literal:
            pairs.append((literal, match))
    reused = 0
    for (literal, match), verdict in zip(pairs, prove_equal(graph, pairs, args.abc, work)):
        if verdict:
            reusable[literal] = reusable[match]
            reused += 1
    if reused:
        patch, cone_nets = build(reusable)

    # A gate of the layout that kept its frozen name must still drive the
    # frozen net's function, since repair may have rebuilt logic around it.
    # A net that fails the check is not reused.
    layout_cones = Cones(layout, graph, strict=False)
    checked = set()
    dropped = 0
    while True:
        origins = {origin for _, _, origin in patch['connections']} | {origin for _, origin in patch['endpoints']}
        pending = sorted(origin for origin in origins if origin[0] == 'pin' and origin not in checked
                         and cells[frozen.instances[origin[1]][0]].kind == 'logic')
        if not pending:
            break
        pairs = []
        for origin in pending:
            name, pin = origin[1], origin[2]
            pairs.append((old.of(frozen.instances[name][1][pin]), layout_cones.of(layout.instances[name][1][pin])))
        to_check = [(origin, pair) for origin, pair in zip(pending, pairs) if pair[0] != pair[1]]
        verdicts = prove_equal(graph, [pair for _, pair in to_check], args.abc, work)
        failed = {origin for (origin, _), verdict in zip(to_check, verdicts) if not verdict}
        checked.update(pending)
        if not failed:
            break
        dropped += len(failed)
        reusable = {literal: origin for literal, origin in reusable.items() if origin not in failed}
        patch, cone_nets = build(reusable)
    endpoints = patch['endpoints']

    # REPORT
    layout_registers = {register_key(name) for name, (cell, _) in layout.instances.items()
                        if cells.get(cell) and cells[cell].kind == 'register'}
    missing = [key for key, _ in endpoints if key[0] == 'register' and key[1] not in layout_registers]
    if missing:
        raise SystemExit(f'changed registers missing from the layout: {missing[:5]}')

    with open(args.report, 'w') as out:
        out.write(f'frozen netlist   {args.frozen}\npatched netlist  {args.patched}\nlayout netlist   {args.layout}\n\n')
        out.write(f'endpoints compared          {len(shared)}\n')
        out.write(f'  same structure            {same}\n')
        out.write(f'  proved equal              {proved_equal}\n')
        out.write(f'  differ in simulation      {differing}\n')
        out.write(f'  not proved, taken changed {len(unproved)}\n')
        out.write(f'registers added             {len(added)}\n')
        out.write(f'registers removed           {len(removed)}\n')
        out.write(f'cells to add                {len(patch["cells"])}\n')
        out.write(f'nets reused by proof        {reused}\n')
        out.write(f'layout nets checked         {len(checked)}, {dropped} found changed\n')
        out.write(f'connections                 {len(patch["connections"])}\n\n')
        for key, origin in endpoints:
            out.write(f'endpoint {key[0]} {key[1]} {key[2]} <- {" ".join(origin)}\n')
        for name in added:
            out.write(f'register added {name}\n')
        for name in removed:
            out.write(f'register removed {name}\n')
        for key in unproved:
            out.write(f'not proved {" ".join(key)}\n')
        counts = defaultdict(int)
        for _, cell in patch['cells'].values():
            counts[cell] += 1
        for cell in sorted(counts):
            out.write(f'cell {cell} {counts[cell]}\n')

    # Records in the order the layout script applies them
    def origin_words(origin):
        if origin[0] == 'register':
            return ['register', db_name(old.registers.get(origin[1], new.registers.get(origin[1]))), origin[2]]
        if origin[0] == 'pin':
            return ['pin', db_name(origin[1]), origin[2]]
        return list(origin)

    with open(args.patch, 'w') as out:
        out.write('set eco_cells {\n')
        for name in patch['order']:
            instance, cell = patch['cells'][name]
            out.write(f'  {{{tcl_word(instance)} {cell}}}\n')
        out.write('}\n\nset eco_registers {\n')
        for instance, cell, clocks in patch['registers']:
            pairs = ' '.join(f'{pin} {tcl_word(root)}' for pin, root in sorted(clocks.items()))
            out.write(f'  {{{tcl_word(instance)} {cell} {{{pairs}}}}}\n')
        out.write('}\n\nset eco_connections {\n')
        for instance, pin, origin in patch['connections']:
            words = ' '.join(tcl_word(word) for word in origin_words(origin))
            out.write(f'  {{{tcl_word(instance)} {tcl_word(pin)} {{{words}}}}}\n')
        out.write('}\n\nset eco_endpoints {\n')
        for key, origin in endpoints:
            kind, name, pin = key
            if kind == 'register':
                name = db_name(old.registers[name])
            elif kind == 'box':
                name = db_name(name)
            words = ' '.join(tcl_word(word) for word in origin_words(origin))
            out.write(f'  {{{kind} {tcl_word(name)} {tcl_word(pin)} {{{words}}}}}\n')
        out.write('}\n\nset eco_removed {\n')
        for key in removed:
            out.write(f'  {tcl_word(db_name(old.registers[key]))}\n')
        out.write('}\n')

    print(f'ECO {len(changed)} changed endpoints ({len(unproved)} of them not proved equal), {len(added)} registers '
          f'added, {len(removed)} removed, {len(patch["cells"])} cells to add')


if __name__ == '__main__':
    main()
