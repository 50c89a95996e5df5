#!/usr/bin/env python3
import argparse
import fnmatch
import json
import random
import re
import sys
import time
from collections import Counter, defaultdict


class EcoError(Exception):
    pass


def escape_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def plain_name(name):
    return name.replace('\\[', '[').replace('\\]', ']')


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith('/*') and not token.startswith('//') and token != '\\\n']
    root = Group('root', [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == '}':
            stack.pop()
            index += 1
            continue
        if token == ';':
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < count else ''
        if following == ':':
            # A simple attribute holds one token; some views end it with the line, not a semicolon.
            stack[-1].attrs[name] = unquote(tokens[index + 2])
            index += 3
            if index < count and tokens[index] == ';':
                index += 1
            continue
        if following == '(':
            end = index + 2
            args = []
            current = []
            depth = 1
            while end < count:
                piece = tokens[end]
                if piece == '(':
                    depth += 1
                elif piece == ')':
                    depth -= 1
                    if depth == 0:
                        break
                if piece == ',' and depth == 1:
                    args.append(unquote(''.join(current)))
                    current = []
                else:
                    current.append(piece)
                end += 1
            if current:
                args.append(unquote(''.join(current)))
            end += 1
            if end < count and tokens[end] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attrs.setdefault(name, args)
                index = end
            continue
        raise EcoError(f'{path}: cannot parse Liberty near token {index} ({token!r} {following!r})')
    return root


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'^*&+|])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f'cannot parse Liberty function {text!r}')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    state = {'index': 0}

    def peek():
        return tokens[state['index']] if state['index'] < len(tokens) else None

    def take():
        token = peek()
        state['index'] += 1
        return token

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = parse_or()
            if take() != ')':
                raise EcoError(f'unbalanced function {text!r}')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token and re.match(r'[A-Za-z_]', token):
            node = ('pin', token)
        else:
            raise EcoError(f'cannot parse Liberty function {text!r}')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def parse_xor():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                node = ('and', node, parse_xor())
            elif token is not None and token not in ('+', '|', ')'):
                node = ('and', node, parse_xor())
            else:
                return node

    def parse_or():
        node = parse_and()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_and())
        return node

    tree = parse_or()
    if peek() is not None:
        raise EcoError(f'trailing text in Liberty function {text!r}')
    return tree


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == 'pin':
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            function_pins(child, found)
    return found


def function_source(tree, pins):
    kind = tree[0]
    if kind == 'pin':
        return f'v[{pins.index(tree[1])}]'
    if kind == 'const':
        return 'M' if tree[1] else '0'
    if kind == 'not':
        return f'(M ^ {function_source(tree[1], pins)})'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({function_source(tree[1], pins)} {operator} {function_source(tree[2], pins)})'


class CellModel:
    """A library cell as the patch sees it: pins, kind and functions."""

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.compiled = {}
        self.clock_pins = set()
        self.data_pin = None
        self.scan_pins = set()
        self.reset_pins = set()
        self.enable_pins = []
        self.bus = {}
        self.problem = None

    def evaluate(self, pin, values, mask):
        return self.compiled[pin](values, mask)

    def pin_bits(self, pin):
        if pin in self.bus:
            start, stop = self.bus[pin]
            step = -1 if start >= stop else 1
            return [f'{pin}[{bit}]' for bit in range(start, stop + step, step)]
        return [pin]


PHYSICAL_CELL = re.compile(r'(fill|decap|antenna|tap|endcap)', re.I)
SCAN_NEXT_STATE = re.compile(r'^\(?\s*\(?SCE\s*[*&]\s*SCD\)?\s*[+|]\s*\(?\s*!\s*SCE\s*[*&]\s*D\s*\)?\s*\)?$')


def classify_cell(group, library_types, box):
    model = CellModel(group.args[0])
    entries = []
    for pin in group.find('pin'):
        entries.append((pin.args[0], pin))
    for bus in group.find('bus'):
        bus_type = library_types.get(bus.attrs.get('bus_type', ''))
        if bus_type is None:
            raise EcoError(f'{model.name}: bus {bus.args[0]} has no type')
        start = int(bus_type.attrs['bit_from'])
        stop = int(bus_type.attrs['bit_to'])
        model.bus[bus.args[0]] = (start, stop)
        entries.append((bus.args[0], bus))
    for name, pin in entries:
        direction = pin.attrs.get('direction', '').strip()
        if direction == 'input':
            model.inputs.append(name)
        elif direction == 'output':
            model.outputs.append(name)
        elif direction == 'internal':
            continue
        else:
            model.problem = f'pin {name} has direction {direction or "none"}'
        if pin.attrs.get('clock', '').strip() == 'true':
            model.clock_pins.add(name)
        if 'function' in pin.attrs:
            model.functions[name] = pin.attrs['function']
        if 'three_state' in pin.attrs:
            model.problem = f'pin {name} is three-state'
        if pin.attrs.get('clock_gate_enable_pin', '').strip() == 'true':
            model.enable_pins.append(name)
        if pin.attrs.get('clock_gate_test_pin', '').strip() == 'true':
            model.enable_pins.append(name)
        if pin.attrs.get('clock_gate_clock_pin', '').strip() == 'true':
            model.clock_pins.add(name)
    flops = group.find('ff')
    latches = group.find('latch')
    if box or group.find('memory') or group.attrs.get('is_macro_cell', '').strip() == 'true':
        model.kind = 'box'
        return model
    if 'clock_gating_integrated_cell' in group.attrs:
        model.kind = 'clock_gate'
        if not model.enable_pins or len(model.outputs) != 1 or not model.clock_pins:
            model.problem = 'clock gate without enable, clock or output pins'
        return model
    if flops or latches:
        state = (flops or latches)[0]
        model.kind = 'flop' if flops else 'latch'
        if flops:
            clock = state.attrs.get('clocked_on', '')
            next_state = state.attrs.get('next_state', '').strip()
            if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', next_state):
                model.data_pin = next_state
            elif SCAN_NEXT_STATE.match(next_state):
                model.data_pin = 'D'
                model.scan_pins = {'SCD', 'SCE'}
            else:
                model.problem = f'flop with next state {next_state!r}'
        else:
            clock = state.attrs.get('enable', '')
            model.data_pin = state.attrs.get('data_in', '').strip()
        model.clock_pins |= function_pins(parse_function(clock)) if clock else set()
        for key in ('clear', 'preset'):
            if key in state.attrs:
                model.reset_pins |= function_pins(parse_function(state.attrs[key]))
        for output in model.outputs:
            if model.functions.get(output, '').strip() not in ('IQ', 'IQN'):
                model.problem = f'output {output} is not the state'
        if len(flops) + len(latches) != 1 or group.find('statetable'):
            model.problem = 'more than one state group'
        return model
    if not model.outputs:
        if PHYSICAL_CELL.search(model.name) and model.problem is None:
            model.kind = 'physical'
        else:
            model.kind = 'unknown'
            model.problem = model.problem or 'no output pins and not a fill, decap, tap or antenna cell'
        return model
    if group.find('statetable') or any(output not in model.functions for output in model.outputs):
        model.kind = 'unknown'
        model.problem = model.problem or 'output without a function'
        return model
    model.kind = 'comb'
    for output in model.outputs:
        tree = parse_function(model.functions[output])
        unknown = function_pins(tree) - set(model.inputs)
        if unknown:
            model.problem = f'function of {output} reads {sorted(unknown)}'
            model.kind = 'unknown'
            return model
        source = function_source(tree, model.inputs)
        model.compiled[output] = eval(f'lambda v, M: {source}')
        if tree[0] == 'const':
            model.kind = 'tie'
    return model


def load_libraries(cell_paths, box_paths):
    models = {}
    for path, box in [(path, False) for path in cell_paths] + [(path, True) for path in box_paths]:
        root = parse_liberty(path)
        for library in root.find('library'):
            library_types = {group.args[0]: group for group in library.find('type')}
            for cell in library.find('cell'):
                cell_types = dict(library_types)
                cell_types.update({group.args[0]: group for group in cell.find('type')})
                model = classify_cell(cell, cell_types, box)
                models.setdefault(model.name, model)
    return models


def is_buffer(model):
    return (model.kind == 'comb' and len(model.inputs) == 1 and len(model.outputs) == 1
            and re.fullmatch(r'\(?\s*' + re.escape(model.inputs[0]) + r'\s*\)?', model.functions[model.outputs[0]].strip()))


def is_inverter(model):
    return (model.kind == 'comb' and len(model.inputs) == 1 and len(model.outputs) == 1
            and not is_buffer(model))


# VERILOG

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|([A-Za-z_][A-Za-z0-9_$]*)|([()\[\]{}.,;:=#])",
    re.S)


class Instance:
    __slots__ = ('name', 'master', 'model', 'conns')

    def __init__(self, name, master, model, conns):
        self.name = name
        self.master = master
        self.model = model
        self.conns = conns


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.port_nets = {}


def tokenize_verilog(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, number, identifier, symbol = match.groups()
        if escaped is not None:
            tokens.append(('esc', escaped[1:]))
        elif number is not None:
            tokens.append(('num', number))
        elif identifier is not None:
            tokens.append(('id', identifier))
        elif symbol is not None:
            tokens.append(('sym', symbol))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        width = 32
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    width = int(match.group(1) or 32)
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[match.group(2).lower()]
    digits = match.group(3).replace('_', '')
    if re.search(r'[xXzZ?]', digits):
        raise EcoError(f'constant {text} holds x or z bits')
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def parse_verilog(path, models, top=None):
    with open(path) as handle:
        tokens = tokenize_verilog(handle.read())
    modules = []
    index = 0
    count = len(tokens)

    def expect(value):
        nonlocal index
        if index >= count or tokens[index][1] != value:
            near = tokens[index][1] if index < count else 'end of file'
            raise EcoError(f'{path}: expected {value!r} near {near!r}')
        index += 1

    while index < count:
        kind, value = tokens[index]
        if value != 'module':
            raise EcoError(f'{path}: expected a module, found {value!r}')
        index += 1
        netlist = Netlist(path, tokens[index][1])
        index += 1
        if tokens[index][1] == '#':
            raise EcoError(f'{path}: module parameters are not supported')
        expect('(')
        while tokens[index][1] != ')':
            if tokens[index][1] in ('input', 'output', 'inout'):
                raise EcoError(f'{path}: port declarations in the module header are not supported')
            index += 1
        index += 1
        expect(';')
        ranges = {}
        aliases = []

        def read_range():
            nonlocal index
            if tokens[index][1] != '[':
                return None
            index += 1
            first = int(tokens[index][1])
            index += 1
            expect(':')
            second = int(tokens[index][1])
            index += 1
            expect(']')
            return (first, second)

        def bits_of(name, escaped, selection=None):
            key = escape_name(name) if escaped else name
            if selection is None:
                declared = ranges.get(key)
                if declared is None:
                    return [key]
                start, stop = declared
            else:
                start, stop = selection
            step = -1 if start >= stop else 1
            return [f'{key}[{bit}]' for bit in range(start, stop + step, step)]

        def read_expression():
            nonlocal index
            kind, value = tokens[index]
            if value == '{':
                index += 1
                bits = []
                while True:
                    bits.extend(read_expression())
                    if tokens[index][1] == ',':
                        index += 1
                        continue
                    expect('}')
                    return bits
            if kind == 'num':
                index += 1
                return constant_bits(value)
            if kind in ('id', 'esc'):
                index += 1
                if tokens[index][1] == '[':
                    index += 1
                    first = int(tokens[index][1])
                    index += 1
                    second = first
                    if tokens[index][1] == ':':
                        index += 1
                        second = int(tokens[index][1])
                        index += 1
                    expect(']')
                    return bits_of(value, kind == 'esc', (first, second))
                return bits_of(value, kind == 'esc')
            raise EcoError(f'{path}: cannot read expression at {value!r}')

        while True:
            kind, value = tokens[index]
            if value == 'endmodule':
                index += 1
                break
            if value in ('input', 'output', 'inout', 'wire'):
                index += 1
                declared = read_range()
                while True:
                    kind, name = tokens[index]
                    index += 1
                    key = escape_name(name) if kind == 'esc' else name
                    if declared is not None:
                        ranges[key] = declared
                    if value != 'wire':
                        if value == 'inout':
                            raise EcoError(f'{path}: inout port {name} is not supported')
                        for bit in bits_of(name, kind == 'esc'):
                            netlist.ports[bit] = value
                            netlist.port_order.append(bit)
                    if tokens[index][1] == ',':
                        index += 1
                        continue
                    expect(';')
                    break
                continue
            if value == 'assign':
                index += 1
                left = read_expression()
                expect('=')
                right = read_expression()
                expect(';')
                if len(left) != len(right):
                    raise EcoError(f'{path}: assign of {len(right)} bits to {len(left)}')
                aliases.extend(zip(left, right))
                continue
            if kind not in ('id', 'esc'):
                raise EcoError(f'{path}: unexpected {value!r}')
            master = value
            index += 1
            if tokens[index][1] == '#':
                raise EcoError(f'{path}: instance parameters are not supported ({master})')
            name = escape_name(tokens[index][1]) if tokens[index][0] == 'esc' else tokens[index][1]
            index += 1
            expect('(')
            model = models.get(master)
            conns = {}
            while tokens[index][1] != ')':
                if tokens[index][1] == ',':
                    index += 1
                    continue
                if tokens[index][1] != '.':
                    raise EcoError(f'{path}: {name} connects by position, which is not supported')
                index += 1
                pin = tokens[index][1]
                index += 1
                expect('(')
                bits = [] if tokens[index][1] == ')' else read_expression()
                expect(')')
                if not bits:
                    continue
                pin_bits = model.pin_bits(pin) if model else [pin]
                if model and pin not in model.inputs and pin not in model.outputs:
                    raise EcoError(f'{path}: {name} ({master}) has no pin {pin}')
                if len(pin_bits) != len(bits):
                    raise EcoError(f'{path}: {name}.{pin} takes {len(pin_bits)} bits, given {len(bits)}')
                for pin_bit, net in zip(pin_bits, bits):
                    conns[pin_bit] = net
            index += 1
            expect(';')
            if name in netlist.instances:
                raise EcoError(f'{path}: instance {name} appears twice')
            netlist.instances[name] = Instance(name, master, model, conns)
        netlist.aliases = aliases
        modules.append(netlist)
    if top:
        chosen = [module for module in modules if module.module == top]
    else:
        used = {instance.master for module in modules for instance in module.instances.values()}
        chosen = [module for module in modules if module.module not in used]
    if len(chosen) != 1:
        raise EcoError(f'{path}: cannot tell the top module (give --top)')
    netlist = chosen[0]
    resolve_aliases(netlist)
    return netlist


def resolve_aliases(netlist):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        left_root, right_root = find(left), find(right)
        if left_root == right_root:
            continue
        # The database names an assigned port's net after the internal side.
        if left_root in netlist.ports and right_root not in netlist.ports or right_root.startswith("1'b"):
            parent[left_root] = right_root
        else:
            parent[right_root] = left_root
    for bit in netlist.ports:
        netlist.port_nets[bit] = find(bit)
    if parent:
        for instance in netlist.instances.values():
            for pin, net in instance.conns.items():
                instance.conns[pin] = find(net)


# DESIGN GRAPH

class Design:
    """A flat netlist with its drivers, loads and classified cells."""

    def __init__(self, netlist, models, label):
        self.netlist = netlist
        self.label = label
        self.models = models
        self.driver = {}
        self.loads = defaultdict(list)
        self.states = {}
        self.gates = {}
        self.boxes = {}
        self.combs = {}
        self.physical = {}
        for bit, direction in netlist.ports.items():
            net = netlist.port_nets[bit]
            if direction == 'input':
                self.set_driver(net, ('port', bit))
            else:
                self.loads[net].append(('port', bit))
        for instance in netlist.instances.values():
            model = instance.model
            if model is None:
                raise EcoError(f'{label}: no Liberty view for {instance.master} ({plain_name(instance.name)})')
            if model.problem or model.kind == 'unknown':
                raise EcoError(f'{label}: cannot model {instance.master} ({plain_name(instance.name)}): {model.problem}')
            kind = model.kind
            if kind == 'physical':
                self.physical[instance.name] = instance
                continue
            if kind in ('flop', 'latch'):
                self.states[instance.name] = instance
            elif kind == 'clock_gate':
                self.gates[instance.name] = instance
            elif kind == 'box':
                self.boxes[instance.name] = instance
            else:
                self.combs[instance.name] = instance
            inputs = set(model.inputs)
            for pin, net in instance.conns.items():
                if net.startswith("1'b"):
                    continue
                base = pin.split('[')[0]
                if base in inputs:
                    self.loads[net].append(('cell', instance.name, pin))
                else:
                    self.set_driver(net, ('cell', instance.name, pin))
        self.signatures = {}

    def set_driver(self, net, driver):
        if net.startswith("1'b"):
            raise EcoError(f'{self.label}: constant {net} is driven')
        if net in self.driver and self.driver[net] != driver:
            raise EcoError(f'{self.label}: net {plain_name(net)} has two drivers')
        self.driver[net] = driver

    def instance(self, name):
        return self.netlist.instances[name]

    def describe(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return f'{plain_name(net)} (undriven)'
        if driver[0] == 'port':
            return f'port {plain_name(driver[1])}'
        return f'{plain_name(net)} from {plain_name(driver[1])}/{driver[2]}'


class Simulator:
    """Bit-parallel random simulation; every leaf is a named random word."""

    def __init__(self, patterns, seed):
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.seed = seed
        self.cache = {}

    def leaf(self, key):
        value = self.cache.get(key)
        if value is None:
            value = random.Random(f'{self.seed}:{key}').getrandbits(self.patterns)
            # Pattern 0 holds every leaf low and pattern 1 every leaf high.
            value = (value & ~3) | 2
            self.cache[key] = value
        return value


def leaf_key(design, net, canonical):
    driver = design.driver.get(net)
    if driver is None:
        return None
    if driver[0] == 'port':
        return f'port:{driver[1]}'
    _, name, pin = driver
    instance = design.netlist.instances[name]
    kind = instance.model.kind
    if kind in ('flop', 'latch'):
        return f'state:{canonical.get(name, name)}:{pin}'
    if kind == 'box':
        return f'box:{name}:{pin}'
    if kind == 'clock_gate':
        return f'gate:{name}:{pin}'
    return None


def signature(design, net, simulator, canonical):
    memo = design.signatures
    if net in memo:
        return memo[net]
    if net.startswith("1'b"):
        return simulator.mask if net.endswith('1') else 0
    stack = [net]
    visiting = set()
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current.startswith("1'b"):
            memo[current] = simulator.mask if current.endswith('1') else 0
            stack.pop()
            continue
        driver = design.driver.get(current)
        if driver is None:
            raise EcoError(f'{design.label}: net {plain_name(current)} is undriven but read')
        key = leaf_key(design, current, canonical)
        if key is not None:
            memo[current] = simulator.leaf(key)
            stack.pop()
            continue
        _, name, pin = driver
        instance = design.netlist.instances[name]
        model = instance.model
        inputs = []
        missing = []
        for input_pin in model.inputs:
            input_net = instance.conns.get(input_pin)
            if input_net is None:
                raise EcoError(f'{design.label}: input {input_pin} of {plain_name(name)} ({instance.master}) is open')
            value = memo.get(input_net)
            if value is None and input_net.startswith("1'b"):
                value = simulator.mask if input_net.endswith('1') else 0
            if value is None:
                missing.append(input_net)
            inputs.append(value)
        if missing:
            if current in visiting:
                raise EcoError(f'{design.label}: combinational loop through {plain_name(name)}')
            visiting.add(current)
            stack.extend(missing)
            continue
        visiting.discard(current)
        values = model.evaluate(pin, inputs, simulator.mask)
        for output in model.outputs:
            output_net = instance.conns.get(output)
            if output_net is not None and output_net not in memo:
                memo[output_net] = values if output == pin else model.evaluate(output, inputs, simulator.mask)
        stack.pop()
    return memo[net]


def support(design, net, canonical):
    """Leaves that a net reads, structurally."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("1'b"):
            continue
        seen.add(current)
        key = leaf_key(design, current, canonical)
        if key is not None:
            leaves.add(key)
            continue
        driver = design.driver.get(current)
        if driver is None:
            leaves.add(f'undriven:{current}')
            continue
        instance = design.netlist.instances[driver[1]]
        for input_pin in instance.model.inputs:
            if input_pin in instance.conns:
                stack.append(instance.conns[input_pin])
    return leaves


def trace_source(design, net):
    """Follows buffers and inverters back to a clock gate, port, register or other cell."""
    inversions = 0
    path = []
    while True:
        driver = design.driver.get(net)
        if driver is None:
            return ('open', plain_name(net)), inversions, path
        if driver[0] == 'port':
            return ('port', driver[1]), inversions, path
        instance = design.netlist.instances[driver[1]]
        model = instance.model
        if model.kind == 'comb' and len(model.inputs) == 1 and len(model.outputs) == 1:
            path.append(instance.name)
            if is_inverter(model):
                inversions += 1
            net = instance.conns.get(model.inputs[0])
            if net is None:
                return ('open', plain_name(instance.name)), inversions, path
            continue
        if model.kind == 'clock_gate':
            return ('gate', instance.name), inversions, path
        if model.kind in ('flop', 'latch'):
            return ('state', instance.name), inversions, path
        if model.kind == 'tie':
            return ('tie', model.name), inversions, path
        return ('cell', instance.name), inversions, path


def clock_tree_cells(design):
    """Cells between clock sources and clock pins: buffers, inverters and gates."""
    cells = set()
    stack = []
    for instance in list(design.states.values()) + list(design.gates.values()) + list(design.boxes.values()):
        for pin in instance.model.clock_pins:
            for pin_bit in instance.model.pin_bits(pin):
                net = instance.conns.get(pin_bit)
                if net:
                    stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] == 'port':
            continue
        instance = design.netlist.instances[driver[1]]
        model = instance.model
        if model.kind == 'comb' and len(model.inputs) == 1:
            cells.add(instance.name)
            stack.append(instance.conns.get(model.inputs[0], ''))
        elif model.kind == 'clock_gate':
            for pin in model.clock_pins:
                stack.append(instance.conns.get(pin, ''))
    return cells, seen


def clock_leaves(design, source_net, clock_cells):
    """Nets under a clock source that drive clock pins directly, with their sink counts."""
    leaves = {}
    stack = [source_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = 0
        for load in design.loads.get(net, []):
            if load[0] != 'cell':
                continue
            instance = design.netlist.instances[load[1]]
            if instance.name in clock_cells and instance.model.kind == 'comb':
                stack.append(instance.conns[instance.model.outputs[0]])
            elif load[2].split('[')[0] in instance.model.clock_pins:
                sinks += 1
        if sinks:
            leaves[plain_name(net)] = sinks
    return leaves


# MATCHING

SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')


def match_names(old_names, new_names, what, rules):
    """Exact names first; a synthesis suffix is dropped only where both sides lack an exact partner."""
    pairs = {name: name for name in new_names if name in old_names}
    old_left = [name for name in old_names if name not in pairs]
    new_left = [name for name in new_names if name not in pairs]
    old_base = defaultdict(list)
    new_base = defaultdict(list)
    for name in old_left:
        old_base[SUFFIX.sub('', name)].append(name)
    for name in new_left:
        new_base[SUFFIX.sub('', name)].append(name)
    for base, names in new_base.items():
        if len(names) == 1 and len(old_base.get(base, [])) == 1:
            old_name = old_base[base][0]
            pairs[names[0]] = old_name
            rules.append(f'{what} {plain_name(names[0])} of the new netlist matches {plain_name(old_name)} '
                         'by its name without the synthesis suffix')
    matched_old = set(pairs.values())
    old_only = sorted(name for name in old_names if name not in matched_old)
    new_only = sorted(name for name in new_names if name not in pairs)
    return pairs, old_only, new_only


def group_name(name):
    return re.sub(r'\[\d+\]', '[*]', SUFFIX.sub('', plain_name(name)))


def grouped(names):
    groups = Counter(group_name(name) for name in names)
    return [{'group': group, 'count': count} for group, count in sorted(groups.items())]


def scan_only_states(design, names, ignored_port, ignored_pin):
    """States whose outputs reach, through any logic, only scan pins, ignored points or other such states."""
    candidates = set(names)
    changed = True
    while changed:
        changed = False
        for name in sorted(candidates):
            instance = design.netlist.instances[name]
            good = True
            for output in instance.model.outputs:
                net = instance.conns.get(output)
                if net is None:
                    continue
                stack = [net]
                seen = set()
                while stack and good:
                    current = stack.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    for load in design.loads.get(current, []):
                        if load[0] == 'port':
                            good = ignored_port(load[1])
                        else:
                            load_instance = design.netlist.instances[load[1]]
                            model = load_instance.model
                            if model.kind in ('comb', 'tie'):
                                stack.extend(load_instance.conns[output] for output in model.outputs
                                             if output in load_instance.conns)
                            elif model.kind == 'flop' and load[2] in model.scan_pins:
                                pass
                            elif load[1] in candidates and load[2] == model.data_pin:
                                pass
                            elif model.kind == 'box' and ignored_pin(load[1], load[2]):
                                pass
                            else:
                                good = False
                        if not good:
                            break
                if not good:
                    break
            if not good:
                candidates.discard(name)
                changed = True
    return candidates


class Matching:
    """Pairs the state elements, gates, boxes and ports of two netlists."""

    def __init__(self, old, new, options):
        self.rules = []
        self.states, old_only, self.new_states = match_names(set(old.states), set(new.states), 'register', self.rules)
        self.gates, old_gates, self.new_gates = match_names(set(old.gates), set(new.gates), 'clock gate', self.rules)
        self.boxes = {name: name for name in new.boxes if name in old.boxes}
        problems = []
        for name in sorted(set(old.boxes) ^ set(new.boxes)):
            problems.append(f'box {plain_name(name)} is only in the {"old" if name in old.boxes else "new"} netlist')
        for name in sorted(self.boxes):
            if old.boxes[name].master != new.boxes[name].master:
                problems.append(f'box {plain_name(name)} is {old.boxes[name].master} in old and {new.boxes[name].master} in new')
        if old_gates:
            problems.append('clock gates only in the old netlist: ' + ', '.join(plain_name(name) for name in old_gates))
        for new_name, old_name in self.states.items():
            if old.states[old_name].model.kind != new.states[new_name].model.kind:
                problems.append(f'{plain_name(new_name)} is a {new.states[new_name].model.kind} in new '
                                f'and a {old.states[old_name].model.kind} in old')
        old_ports = old.netlist.ports
        new_ports = new.netlist.ports
        if old_ports != new_ports:
            difference = sorted(set(old_ports.items()) ^ set(new_ports.items()))
            problems.append('ports differ: ' + ', '.join(f'{plain_name(bit)} {direction}' for bit, direction in difference[:10]))
        self.scan_states = scan_only_states(old, old_only, options.ignored_port, options.ignored_pin)
        lost = [name for name in old_only if name not in self.scan_states]
        if lost:
            problems.append('registers only in the old netlist: ' + ', '.join(plain_name(name) for name in lost[:20])
                            + (f' and {len(lost) - 20} more' if len(lost) > 20 else ''))
        if self.scan_states:
            self.rules.append(f'{len(self.scan_states)} state elements only in the old netlist reach nothing but '
                              'scan data pins and ignored points, and are kept as scan cells: '
                              + ', '.join(sorted(plain_name(name) for name in self.scan_states)))
        if problems:
            raise EcoError('; '.join(problems))
        self.canonical_new = {new_name: old_name for new_name, old_name in self.states.items()}
        self.canonical_new.update({new_name: old_name for new_name, old_name in self.gates.items()})


# COMPARISON

class Point:
    """A compared endpoint: a register's data, a gate enable, a box input or an output port."""

    def __init__(self, kind, name, pin, new_net, old_net, old_instance=None):
        self.kind = kind
        self.name = name
        self.pin = pin
        self.new_net = new_net
        self.old_net = old_net
        self.old_instance = old_instance

    def label(self):
        if self.kind == 'port':
            return f'port {plain_name(self.name)}'
        return f'{plain_name(self.name)}/{self.pin}'


def compare_points(old, new, matching, options, simulator):
    points = []
    problems = []
    canonical_new = matching.canonical_new
    for new_name in sorted(matching.states):
        old_name = matching.states[new_name]
        old_instance = old.states[old_name]
        new_instance = new.states[new_name]
        new_pin = new_instance.model.data_pin
        points.append(Point('register', new_name, new_pin, new_instance.conns.get(new_pin),
                            old_instance.conns.get(old_instance.model.data_pin), old_name))
        old_resets = sorted(old_instance.model.reset_pins)
        new_resets = sorted(new_instance.model.reset_pins)
        if old_resets != new_resets:
            problems.append(f'{plain_name(new_name)}: reset pins {new_resets} in new, {old_resets} in old')
        for pin in new_resets:
            new_net = new_instance.conns.get(pin)
            old_net = old_instance.conns.get(pin)
            if new_net is None or old_net is None:
                problems.append(f'{plain_name(new_name)}: reset pin {pin} is open')
            elif signature(new, new_net, simulator, canonical_new) != signature(old, old_net, simulator, {}):
                problems.append(f'{plain_name(new_name)}: reset {pin} changes ({new.describe(new_net)} in new, '
                                f'{old.describe(old_net)} in old), which the patch does not handle')
        for pin in sorted(new_instance.model.clock_pins):
            new_source = trace_source(new, new_instance.conns.get(pin, ''))
            old_source = trace_source(old, old_instance.conns.get(pin, ''))
            if not same_source(new_source, old_source, matching):
                problems.append(f'{plain_name(new_name)}: clock from {describe_source(new_source)} in new, '
                                f'from {describe_source(old_source)} in old')
    for new_name in sorted(matching.gates):
        old_name = matching.gates[new_name]
        for pin in new.gates[new_name].model.enable_pins:
            if options.ignored_pin(new_name, pin):
                continue
            points.append(Point('gate', new_name, pin, new.gates[new_name].conns.get(pin),
                                old.gates[old_name].conns.get(pin), old_name))
    for name in sorted(matching.boxes):
        new_instance = new.boxes[name]
        old_instance = old.boxes[name]
        for pin in new_instance.model.inputs:
            for pin_bit in new_instance.model.pin_bits(pin):
                if options.ignored_pin(name, pin_bit):
                    continue
                if pin in new_instance.model.clock_pins:
                    new_source = trace_source(new, new_instance.conns.get(pin_bit, ''))
                    old_source = trace_source(old, old_instance.conns.get(pin_bit, ''))
                    if not same_source(new_source, old_source, matching):
                        problems.append(f'{plain_name(name)}/{pin_bit}: clock from {describe_source(new_source)} '
                                        f'in new, from {describe_source(old_source)} in old')
                    continue
                points.append(Point('box', name, pin_bit, new_instance.conns.get(pin_bit),
                                    old_instance.conns.get(pin_bit), name))
    for bit, direction in new.netlist.ports.items():
        if direction != 'output' or options.ignored_port(bit):
            continue
        points.append(Point('port', bit, None, new.netlist.port_nets[bit], old.netlist.port_nets[bit]))
    changed = []
    for point in points:
        if point.new_net is None:
            problems.append(f'{point.label()} is open in the new netlist')
            continue
        if point.old_net is None:
            problems.append(f'{point.label()} is open in the old netlist')
            continue
        new_value = signature(new, point.new_net, simulator, canonical_new)
        old_value = signature(old, point.old_net, simulator, {})
        if new_value != old_value:
            changed.append(point)
    if problems:
        raise EcoError('; '.join(problems[:20]) + (f'; and {len(problems) - 20} more' if len(problems) > 20 else ''))
    return points, changed


def same_source(new_source, old_source, matching):
    (new_kind, new_name), new_inversions, _ = new_source
    (old_kind, old_name), old_inversions, _ = old_source
    if new_kind != old_kind or new_inversions % 2 != old_inversions % 2:
        return False
    if new_kind == 'gate':
        return matching.gates.get(new_name) == old_name
    if new_kind == 'state':
        return matching.states.get(new_name) == old_name
    return new_name == old_name


def describe_source(source):
    (kind, name), inversions, _ = source
    text = f'{kind} {plain_name(name)}'
    return text + (' inverted' if inversions % 2 else '')


# PATCH

class Patch:
    """The cells, nets and connections that turn the old netlist into the new one."""

    def __init__(self, old, new, matching, options, simulator):
        self.old = old
        self.new = new
        self.matching = matching
        self.options = options
        self.simulator = simulator
        self.canonical = matching.canonical_new
        self.counters = Counter()
        self.used_names = set(old.netlist.instances) | set(old.driver) | set(old.loads)
        self.nets = []
        self.cells = []
        self.moves = []
        self.port_moves = []
        self.mapped = {}
        self.reused = {}
        self.new_state_names = {}
        self.added_loads = defaultdict(list)
        self.opened_pins = {}
        self.removed = []
        self.removed_nets = []
        self.clock_cells, self.clock_nets = clock_tree_cells(old)
        self.tie_masters = self.find_ties()
        self.build_match_table()
        self.reuse = True
        self.forced = []

    def find_ties(self):
        masters = {}
        for model in self.old.models.values():
            if model.kind == 'tie':
                value = model.evaluate(model.outputs[0], [], 1)
                if value not in masters or model.name < masters[value][0]:
                    masters[value] = (model.name, model.outputs[0])
        return masters

    def build_match_table(self):
        table = defaultdict(list)
        mask = self.simulator.mask
        for net, driver in self.old.driver.items():
            if net in self.clock_nets:
                continue
            value = signature(self.old, net, self.simulator, {})
            if value == 0 or value == mask:
                continue
            table[value].append(net)
        self.match_table = table

    def best_old_net(self, value):
        candidates = self.match_table.get(value)
        if not candidates:
            return None

        # Logic outputs first, then buffered copies, and a port's own net last, since
        # the layout gives every input port a buffer of its own.
        def rank(net):
            driver = self.old.driver[net]
            order = 2
            if driver[0] == 'cell':
                model = self.old.netlist.instances[driver[1]].model
                order = 1 if is_buffer(model) else 0
            return (order, len(self.old.loads.get(net, [])), net)

        return min(candidates, key=rank)

    def fresh(self, prefix):
        while True:
            self.counters[prefix] += 1
            name = f'{prefix}{self.counters[prefix]}'
            if name not in self.used_names:
                self.used_names.add(name)
                return name

    def new_net(self):
        name = self.fresh('eco_net_')
        self.nets.append(name)
        return name

    def tie(self, value):
        master, pin = self.tie_masters.get(value, (None, None))
        if master is None:
            raise EcoError(f'no tie cell for constant {value} in the Liberty files')
        net = self.new_net()
        cell = self.fresh('eco_')
        self.cells.append({'name': cell, 'master': master, 'pins': {pin: net}, 'source': 'constant'})
        return net

    def old_pin_net(self, instance_name, pin):
        """The old net on a pin; a pin that old leaves open gets a net of its own."""
        net = self.old.netlist.instances[instance_name].conns.get(pin)
        if net is not None:
            return net
        key = (instance_name, pin)
        if key not in self.opened_pins:
            self.opened_pins[key] = self.new_net()
        return self.opened_pins[key]

    def map_net(self, root):
        """The old or copied net that carries a new net's function."""
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.mapped:
                stack.pop()
                continue
            if net.startswith("1'b"):
                self.mapped[net] = ('const', int(net[-1]))
                stack.pop()
                continue
            driver = self.new.driver.get(net)
            if driver is None:
                raise EcoError(f'new net {plain_name(net)} is undriven')
            if driver[0] == 'port':
                value = signature(self.new, net, self.simulator, self.canonical)
                reused = self.best_old_net(value) if self.reuse else None
                self.mapped[net] = ('old', reused or self.old.netlist.port_nets[driver[1]])
                stack.pop()
                continue
            name, pin = driver[1], driver[2]
            instance = self.new.netlist.instances[name]
            kind = instance.model.kind
            if kind in ('flop', 'latch', 'clock_gate'):
                old_name = self.canonical.get(name)
                if old_name is not None:
                    self.mapped[net] = ('old', self.old_pin_net(old_name, pin))
                else:
                    self.mapped[net] = ('new', self.state_output(name, pin))
                stack.pop()
                continue
            if kind == 'box':
                self.mapped[net] = ('old', self.old_pin_net(name, pin))
                stack.pop()
                continue
            if kind == 'tie':
                self.mapped[net] = ('const', instance.model.evaluate(pin, [], 1))
                stack.pop()
                continue
            value = signature(self.new, net, self.simulator, self.canonical)
            old_net = self.best_old_net(value) if self.reuse else None
            if old_net is not None:
                self.mapped[net] = ('old', old_net)
                self.reused[old_net] = self.reused.get(old_net, 0) + 1
                stack.pop()
                continue
            pending = [instance.conns[input_pin] for input_pin in instance.model.inputs
                       if instance.conns.get(input_pin) is not None and instance.conns[input_pin] not in self.mapped]
            if any(instance.conns.get(input_pin) is None for input_pin in instance.model.inputs):
                raise EcoError(f'{plain_name(name)} in the new netlist has an open input')
            if pending:
                if len(stack) > 200000:
                    raise EcoError('cone walk does not end (loop in the new netlist?)')
                stack.extend(pending)
                continue
            self.copy_cell(instance)
            stack.pop()
        return self.mapped[root]

    def copy_cell(self, instance):
        cell = self.fresh('eco_')
        pins = {}
        for output in instance.model.outputs:
            output_net = instance.conns.get(output)
            if output_net is None:
                continue
            if output_net in self.mapped:
                continue
            net = self.new_net()
            self.mapped[output_net] = ('new', net)
            pins[output] = net
        entry = {'name': cell, 'master': instance.master, 'pins': pins, 'source': plain_name(instance.name)}
        self.cells.append(entry)
        for input_pin in instance.model.inputs:
            pins[input_pin] = self.connect_target(self.mapped[instance.conns[input_pin]], (cell, input_pin))

    def connect_target(self, mapping, load):
        kind, value = mapping
        if kind == 'const':
            return self.tie(value)
        if kind == 'old':
            self.added_loads[value].append(load)
        return value

    def state_output(self, name, pin):
        key = (name, pin)
        if key not in self.new_state_names:
            self.new_state_names[key] = self.new_net()
        return self.new_state_names[key]

    def build(self, changed):
        self.changed = changed
        for point in changed:
            mapping = self.map_net(point.new_net)
            if point.kind == 'port':
                target = self.connect_target(mapping, ('port', point.name))
                self.port_moves.append((point, target))
            else:
                target = self.connect_target(mapping, (point.old_instance, point.pin))
                self.moves.append((point, target))
        self.new_states = []
        for name in self.matching.new_states + self.matching.new_gates:
            self.new_states.append(self.add_state(name))
        self.sweep()

    def neighbours(self, name):
        """Old registers that feed a new state element or that it feeds, in the new netlist."""
        found = Counter()
        instance = self.new.netlist.instances[name]
        data_pins = [instance.model.data_pin] if instance.model.data_pin else instance.model.enable_pins
        for pin in data_pins:
            net = instance.conns.get(pin)
            if net is None:
                continue
            for key in support(self.new, net, self.canonical):
                if key.startswith('state:'):
                    old_name = key.split(':')[1]
                    if old_name in self.old.states:
                        found[old_name] += 1
        stack = [instance.conns[output] for output in instance.model.outputs if output in instance.conns]
        seen = set()
        while stack and len(seen) < 5000:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.new.loads.get(net, []):
                if load[0] != 'cell':
                    continue
                load_instance = self.new.netlist.instances[load[1]]
                if load_instance.model.kind == 'comb':
                    stack.extend(load_instance.conns[output] for output in load_instance.model.outputs
                                 if output in load_instance.conns)
                elif load_instance.model.kind == 'flop':
                    old_name = self.canonical.get(load[1])
                    if old_name is not None:
                        found[old_name] += 1
        return [name for name, _ in sorted(found.items(), key=lambda item: (-item[1], item[0]))]

    def old_net_like(self, value, neighbours, pin, fallback_pin):
        """An old net with the given function, taken from a neighbour's pin where one has it."""
        for neighbour in neighbours:
            net = self.old.netlist.instances[neighbour].conns.get(pin)
            if net is not None and signature(self.old, net, self.simulator, {}) == value:
                return net, f'as on {plain_name(neighbour)}/{pin}'
        candidates = [net for net in self.match_table.get(value, [])
                      if any(load[0] == 'cell' and load[2] == fallback_pin for load in self.old.loads.get(net, []))]
        if not candidates:
            candidates = self.match_table.get(value, [])
        if not candidates:
            return None, None
        net = min(candidates, key=lambda item: (len(self.old.loads.get(item, [])), item))
        return net, 'by function'

    def add_state(self, name):
        instance = self.new.netlist.instances[name]
        model = instance.model
        master = instance.master
        if model.kind == 'flop' and not model.scan_pins:
            master = self.options.scan_master(master)
            if master not in self.old.models or self.old.models[master].kind != 'flop':
                raise EcoError(f'no scan flop for {instance.master} (tried {master})')
        master_model = self.old.models[master]
        pins = {}
        notes = {}
        clock_pin = sorted(model.clock_pins)
        clock_source = trace_source(self.new, instance.conns.get(clock_pin[0], '')) if clock_pin else None
        neighbours = self.ranked_neighbours(name, clock_source)
        outputs = {}
        for output in model.outputs:
            if output in instance.conns:
                outputs[output] = self.state_output(name, output)
                pins[output] = outputs[output]
        inputs = model.enable_pins if model.kind == 'clock_gate' else [model.data_pin]
        for pin in inputs:
            net = instance.conns.get(pin)
            if net is None:
                raise EcoError(f'{plain_name(name)}/{pin} is open in the new netlist')
            pins[pin] = self.connect_target(self.map_net(net), (name, pin))
        for pin in sorted(model.reset_pins):
            net = instance.conns.get(pin)
            if net is None:
                raise EcoError(f'{plain_name(name)}/{pin} is open in the new netlist')
            value = signature(self.new, net, self.simulator, self.canonical)
            if value in (0, self.simulator.mask):
                pins[pin] = self.tie(1 if value else 0)
                notes[pin] = 'tie cell'
                continue
            old_net, how = self.old_net_like(value, neighbours, pin, pin)
            if old_net is None:
                raise EcoError(f'{plain_name(name)}/{pin}: no net of the old netlist carries its reset')
            pins[pin] = old_net
            notes[pin] = how
            self.added_loads[old_net].append((name, pin))
        scan_enable = None
        if master_model.scan_pins:
            scan_value = signature(self.old, self.old.netlist.port_nets[self.options.scan_enable], self.simulator, {})
            scan_enable, how = self.old_net_like(scan_value, neighbours, 'SCE', 'SCE')
            if scan_enable is None:
                raise EcoError(f'{plain_name(name)}: no net of the old netlist carries {self.options.scan_enable}')
            pins['SCE'] = scan_enable
            notes['SCE'] = how
            self.added_loads[scan_enable].append((name, 'SCE'))
            if 'Q' not in outputs:
                raise EcoError(f'{plain_name(name)}: scan flop without Q')
            pins['SCD'] = outputs['Q']
        reset_source = None
        if model.reset_pins:
            reset_source = trace_source(self.new, instance.conns.get(sorted(model.reset_pins)[0], ''))
        for pin in master_model.inputs + master_model.outputs:
            if pin not in pins and pin not in master_model.clock_pins:
                raise EcoError(f'{plain_name(name)}: pin {pin} of {master} is left open')
        return {'name': name, 'master': master, 'new_master': instance.master, 'pins': pins, 'notes': notes,
                'kind': model.kind, 'clock_source': clock_source, 'reset_source': reset_source,
                'clock_pins': clock_pin, 'leaves': self.neighbour_leaves(clock_source, neighbours)}

    def old_clock_groups(self):
        if not hasattr(self, 'clock_groups'):
            self.clock_groups = defaultdict(list)
            for name, instance in sorted(self.old.states.items()):
                for pin in sorted(instance.model.clock_pins):
                    (kind, source), inversions, _ = trace_source(self.old, instance.conns.get(pin, ''))
                    self.clock_groups[(kind, source, inversions % 2)].append(name)
        return self.clock_groups

    def ranked_neighbours(self, name, clock_source):
        """Logic neighbours on the same clock first, then registers behind the same gate, then the rest."""
        logic = self.neighbours(name)
        if clock_source is None:
            return logic
        same = [neighbour for neighbour in logic if any(
            same_source(clock_source, trace_source(self.old, self.old.netlist.instances[neighbour].conns.get(pin, '')),
                        self.matching)
            for pin in self.old.netlist.instances[neighbour].model.clock_pins)]
        siblings = []
        (kind, source), inversions, _ = clock_source
        if kind != 'port':
            old_source = {'gate': self.matching.gates, 'state': self.matching.states}.get(kind, {}).get(source, source)
            siblings = self.old_clock_groups().get((kind, old_source, inversions % 2), [])
        ranked = []
        for neighbour in same + siblings + logic:
            if neighbour not in ranked:
                ranked.append(neighbour)
        return ranked

    def neighbour_leaves(self, clock_source, neighbours):
        """Clock leaf nets of old neighbours on the same clock source, with their sink counts."""
        leaves = {}
        if clock_source is None:
            return leaves
        for neighbour in neighbours[:64]:
            instance = self.old.netlist.instances[neighbour]
            for pin in instance.model.clock_pins:
                net = instance.conns.get(pin)
                if net is None or plain_name(net) in leaves:
                    continue
                if not same_source(clock_source, trace_source(self.old, net), self.matching):
                    continue
                sinks = sum(1 for load in self.old.loads.get(net, [])
                            if load[0] == 'cell' and load[2] in self.old.netlist.instances[load[1]].model.clock_pins)
                leaves[plain_name(net)] = sinks
        return leaves

    def sweep(self):
        old = self.old
        live = {}
        for net, loads in old.loads.items():
            live[net] = len(loads)
        for net, loads in self.added_loads.items():
            if net in old.driver or net in old.loads:
                live[net] = live.get(net, 0) + len(loads)
        self.touched = set()
        queue = []
        for point, target in self.moves:
            old_net = point.old_net
            live[old_net] -= 1
            self.touched.add(old_net)
            queue.append(old_net)
        for point, target in self.port_moves:
            old_net = point.old_net
            live[old_net] -= 1
            self.touched.add(old_net)
            queue.append(old_net)
        removable = set(old.combs) - self.clock_cells
        removed = set()
        order = []
        while queue:
            net = queue.pop()
            if live.get(net, 0) > 0:
                continue
            driver = old.driver.get(net)
            if driver is None or driver[0] != 'cell' or driver[1] not in removable or driver[1] in removed:
                continue
            instance = old.netlist.instances[driver[1]]
            outputs = [instance.conns[output] for output in instance.model.outputs if output in instance.conns]
            if any(live.get(output, 0) > 0 for output in outputs):
                continue
            removed.add(instance.name)
            order.append(instance.name)
            for input_pin in instance.model.inputs:
                input_net = instance.conns.get(input_pin)
                if input_net is None or input_net.startswith("1'b"):
                    continue
                live[input_net] -= 1
                self.touched.add(input_net)
                queue.append(input_net)
        self.removed = order
        removed_nets = set()
        for name in order:
            instance = old.netlist.instances[name]
            for output in instance.model.outputs:
                net = instance.conns.get(output)
                if net is not None and live.get(net, 0) == 0:
                    removed_nets.add(net)
        self.removed_nets = sorted(removed_nets)
        self.touched |= set(self.added_loads)
        self.touched = sorted((self.touched - removed_nets) & (set(old.driver) | set(old.loads)))
        self.live = live


# TCL

TCL_HEAD = r'''# Functional ECO patch: sourced with ::block and ::db set to the routed database.
# Every variable is global, since flow hooks source their scripts inside a proc.
set ::eco_supply [dict create]
foreach ::eco_net [$::block getNets] {
  if {[$::eco_net isSpecial] && [$::eco_net getSigType] in {POWER GROUND}} {
    dict lappend ::eco_supply [$::eco_net getSigType] $::eco_net
  }
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco_patch: net $name is not in the database" }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco_patch: instance $name is not in the database" }
  return $inst
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco_patch: net $name exists already" }
  odb::dbNet_create $::block $name
  lappend ::eco_created_nets $name
}

proc eco_cell {name master pins} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} { error "eco_patch: no master $master" }
  if {[$::block findInst $name] ne "NULL"} { error "eco_patch: instance $name exists already" }
  set inst [odb::dbInst_create $::block $cell_master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_patch: $master has no pin $pin" }
    $iterm connect [eco_find_net $net]
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [dict exists $::eco_supply $type]
        && [llength [dict get $::eco_supply $type]] == 1} {
      $iterm connect [dict get $::eco_supply $type]
    }
  }
  lappend ::eco_added_insts $name
}

proc eco_move {inst_name pin from to} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_patch: $inst_name has no pin $pin" }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$current ne $from} { error "eco_patch: $inst_name/$pin is on {$current}, expected {$from}" }
  if {$net ne "NULL"} { $iterm disconnect }
  $iterm connect [eco_find_net $to]
}

proc eco_port {port from to} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { error "eco_patch: no port $port" }
  if {[[$bterm getNet] getName] ne $from} { error "eco_patch: port $port is not on {$from}" }
  $bterm disconnect
  $bterm connect [eco_find_net $to]
}

# Every load of a removed cell must itself be removed, or be an antenna diode,
# which the netlist does not show.
proc eco_remove {cells} {
  set removing [dict create]
  foreach {name master} $cells {
    set inst [eco_find_inst $name]
    if {[[$inst getMaster] getName] ne $master} { error "eco_patch: $name is not a $master" }
    dict set removing $name $inst
  }
  dict for {name inst} $removing {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set load_name [$load_inst getName]
        if {$load_name eq $name || [dict exists $removing $load_name]} { continue }
        if {[[$load_inst getMaster] getType] eq "CORE_ANTENNACELL"} { continue }
        error "eco_patch: $name still drives $load_name/[[$load getMTerm] getName]"
      }
      if {[llength [$net getBTerms]] > 0} { error "eco_patch: $name still drives a port" }
    }
  }
  dict for {name inst} $removing {
    odb::dbInst_destroy $inst
    lappend ::eco_removed_insts $name
  }
}

proc eco_drop_nets {names} {
  foreach name $names {
    set net [eco_find_net $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        error "eco_patch: net $name still has [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend ::eco_removed_diodes [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getBTerms]] > 0} { error "eco_patch: net $name still has a port" }
    odb::dbNet_destroy $net
    lappend ::eco_removed_nets $name
  }
}

set ::eco_created_nets {}
set ::eco_added_insts {}
set ::eco_removed_insts {}
set ::eco_removed_nets {}
set ::eco_removed_diodes {}
'''


def tcl_word(text):
    if re.search(r'[{}]|\\$', text) or not text:
        raise EcoError(f'name {text!r} cannot be written to Tcl')
    return '{' + text + '}' if re.search(r'[\s$\[\]\\;"]', text) else text


def emit_tcl(patch, path):
    lines = [TCL_HEAD]
    lines.append('# NETS')
    for net in patch.nets:
        lines.append(f'eco_net {tcl_word(net)}')
    lines.append('')
    lines.append('# COPIED CELLS')
    for cell in patch.cells:
        pins = ' '.join(f'{tcl_word(pin)} {tcl_word(net)}' for pin, net in sorted(cell['pins'].items()))
        lines.append(f'eco_cell {cell["name"]} {cell["master"]} {{{pins}}}')
    lines.append('')
    lines.append('# NEW REGISTERS')
    for state in patch.new_states:
        pins = ' '.join(f'{tcl_word(pin)} {tcl_word(net)}' for pin, net in sorted(state['pins'].items()))
        lines.append(f'eco_cell {tcl_word(state["name"])} {state["master"]} {{{pins}}}')
    lines.append('')
    if patch.opened_pins:
        lines.append('# OPEN PINS OF THE OLD NETLIST')
        for (instance, pin), net in sorted(patch.opened_pins.items()):
            lines.append(f'eco_move {tcl_word(instance)} {tcl_word(pin)} {{}} {tcl_word(net)}')
        lines.append('')
    lines.append('# CHANGED ENDPOINTS')
    for point, target in patch.moves:
        lines.append(f'eco_move {tcl_word(point.old_instance)} {tcl_word(point.pin)} '
                     f'{tcl_word(point.old_net)} {tcl_word(target)}')
    for point, target in patch.port_moves:
        lines.append(f'eco_port {tcl_word(point.name)} {tcl_word(point.old_net)} {tcl_word(target)}')
    lines.append('')
    lines.append('# DEAD CELLS')
    if patch.removed:
        lines.append('eco_remove {')
        for name in patch.removed:
            lines.append(f'  {tcl_word(name)} {patch.old.netlist.instances[name].master}')
        lines.append('}')
    if patch.removed_nets:
        lines.append('eco_drop_nets {')
        for net in patch.removed_nets:
            lines.append(f'  {tcl_word(net)}')
        lines.append('}')
    lines.append('')
    lines.append('set ::eco_touched_nets {')
    for net in patch.touched:
        lines.append(f'  {tcl_word(net)}')
    lines.append('}')
    lines.append('puts "eco_patch: [llength $::eco_added_insts] cells added, [llength $::eco_removed_insts] removed, '
                 '[llength $::eco_created_nets] nets created, [llength $::eco_removed_nets] removed, '
                 '[llength $::eco_removed_diodes] antenna diodes removed"')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# REPORT

def source_text(source):
    if source is None:
        return None
    (kind, name), inversions, path = source
    return {'kind': kind, 'name': plain_name(name), 'inverted': bool(inversions % 2), 'through': len(path)}


def patch_report(patch, points, timings, options):
    old = patch.old
    new = patch.new
    changed = {'register': [], 'gate': [], 'box': [], 'port': []}
    for point in patch.changed:
        changed[point.kind].append(point)
    clock_sources = {}
    new_states = []
    for state in patch.new_states:
        clock = state['clock_source']
        clock_text = source_text(clock)
        if clock is not None:
            (kind, name), _, _ = clock
            key = f'{kind} {plain_name(name)}'
            if key not in clock_sources:
                if kind == 'gate':
                    old_gate = patch.matching.gates.get(name)
                    source_net = old.netlist.instances[old_gate].conns.get(
                        old.netlist.instances[old_gate].model.outputs[0]) if old_gate else None
                elif kind == 'port':
                    source_net = old.netlist.port_nets.get(name)
                elif kind in ('cell', 'state') and name in old.netlist.instances:
                    source_instance = old.netlist.instances[name]
                    source_net = source_instance.conns.get(source_instance.model.outputs[0])
                else:
                    source_net = None
                clock_sources[key] = {'old_leaf_nets': clock_leaves(old, source_net, patch.clock_cells)
                                      if source_net else {},
                                      'new_registers': 0}
            clock_sources[key]['new_registers'] += 1
        pins = state['pins']
        new_states.append({
            'name': plain_name(state['name']),
            'group': group_name(state['name']),
            'kind': state['kind'],
            'master': state['master'],
            'synthesized_master': state['new_master'],
            'clock_source': clock_text,
            'clock_pin_left_open': state['clock_pins'],
            'neighbour_clock_leaves': state['leaves'],
            'reset_source': source_text(state['reset_source']),
            'pins': {pin: plain_name(net) for pin, net in sorted(pins.items())},
            'pin_choice': state['notes'],
        })
    added = [{'name': cell['name'], 'master': cell['master'], 'copy_of': cell['source']} for cell in patch.cells]
    added += [{'name': plain_name(state['name']), 'master': state['master'], 'copy_of': 'new register'}
              for state in patch.new_states]
    removed = [{'name': plain_name(name), 'master': old.netlist.instances[name].master} for name in patch.removed]
    copied = [cell for cell in patch.cells if cell['source'] != 'constant']
    copied_masters = Counter(cell['master'] for cell in copied)
    report = {
        'old_netlist': old.netlist.path,
        'new_netlist': new.netlist.path,
        'patterns': options.patterns,
        'seed': options.seed,
        'rules': patch.matching.rules + options.rules
                 + ([f'old nets are not reused in place of logic'] if not patch.reuse else [])
                 + ([f'{len(patch.forced)} registers patched by name although the random comparison '
                     f'found them unchanged: ' + ', '.join(patch.forced)] if patch.forced else []),
        'forced_registers': patch.forced,
        'compared': dict(Counter(point.kind for point in points)),
        'changed_registers': [{'name': plain_name(point.name), 'old_name': plain_name(point.old_instance),
                               'pin': point.pin} for point in changed['register']],
        'changed_register_groups': grouped([point.name for point in changed['register']]),
        'changed_gate_enables': [point.label() for point in changed['gate']],
        'changed_box_pins': [point.label() for point in changed['box']],
        'changed_ports': [point.label() for point in changed['port']],
        'new_registers': new_states,
        'new_register_groups': grouped([state['name'] for state in patch.new_states]),
        'clock_sources': clock_sources,
        'cells_added': added,
        'cells_copied_by_master': dict(sorted(copied_masters.items())),
        'old_nets_reused': sorted(plain_name(net) for net in patch.reused),
        'old_nets_connected': sorted(plain_name(net) for net in patch.added_loads),
        'old_pins_opened': [{'pin': f'{plain_name(instance)}/{pin}', 'net': net}
                            for (instance, pin), net in sorted(patch.opened_pins.items())],
        'cells_removed': removed,
        'nets_created': patch.nets,
        'nets_removed': [plain_name(net) for net in patch.removed_nets],
        'nets_changed': [plain_name(net) for net in patch.touched],
        'counts': {
            'changed_registers': len(changed['register']),
            'changed_gate_enables': len(changed['gate']),
            'changed_box_pins': len(changed['box']),
            'changed_ports': len(changed['port']),
            'new_registers': sum(1 for state in patch.new_states if state['kind'] != 'clock_gate'),
            'new_clock_gates': sum(1 for state in patch.new_states if state['kind'] == 'clock_gate'),
            'cells_copied': len(copied),
            'tie_cells_added': len(patch.cells) - len(copied),
            'cells_added': len(added),
            'old_nets_reused': len(patch.reused),
            'old_nets_connected': len(patch.added_loads),
            'cells_removed': len(removed),
            'nets_created': len(patch.nets),
            'nets_removed': len(patch.removed_nets),
            'nets_changed': len(patch.touched),
        },
        'seconds': timings,
    }
    return report


# OPTIONS

SCAN_PORTS = ['scan_out*']
SCAN_PINS = ['*/scan_in*', '*/scan_en']


class Options:
    def __init__(self, arguments):
        self.patterns = arguments.patterns
        self.seed = arguments.seed
        self.port_patterns = list(arguments.ignore_port or [])
        self.pin_patterns = list(arguments.ignore_pin or [])
        # Scan insertion drives these in the layout, while synthesis ties them off.
        if not arguments.compare_scan:
            self.port_patterns += [pattern for pattern in SCAN_PORTS if pattern not in self.port_patterns]
            self.pin_patterns += [pattern for pattern in SCAN_PINS if pattern not in self.pin_patterns]
        self.scan_enable = getattr(arguments, 'scan_enable', 'scan_en')
        self.scan_masters = dict(item.split('=', 1) for item in getattr(arguments, 'scan_master', None) or [])
        self.rules = []
        for pattern in self.port_patterns:
            self.rules.append(f'output ports matching {pattern} are not compared')
        for pattern in self.pin_patterns:
            self.rules.append(f'pins matching {pattern} are not compared')

    def ignored_port(self, bit):
        name = plain_name(bit)
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in self.port_patterns)

    def ignored_pin(self, instance, pin):
        name = f'{plain_name(instance)}/{pin}'
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in self.pin_patterns)

    def scan_master(self, master):
        if master in self.scan_masters:
            return self.scan_masters[master]
        return re.sub(r'^sg13g2_df', 'sg13g2_sdf', master)


def load_designs(arguments, old_path, new_path, old_label, new_label):
    models = load_libraries(arguments.lib, arguments.box_lib or [])
    old = Design(parse_verilog(old_path, models, arguments.top), models, old_label)
    new = Design(parse_verilog(new_path, models, arguments.top), models, new_label)
    return models, old, new


def run_patch(arguments):
    options = Options(arguments)
    timings = {}
    start = time.time()
    models, old, new = load_designs(arguments, arguments.old, arguments.new, 'old', 'new')
    timings['read'] = round(time.time() - start, 1)
    if options.scan_enable not in old.netlist.ports:
        raise EcoError(f'no port {options.scan_enable} in the old netlist (give --scan-enable)')
    step = time.time()
    matching = Matching(old, new, options)
    simulator = Simulator(options.patterns, options.seed)
    points, changed = compare_points(old, new, matching, options, simulator)

    # Random patterns cannot reach a function that differs only on a rare
    # input, such as one address decoded with a 33-bit value at zero. Such
    # registers are named here, from an equivalence check of an earlier
    # patch, and patched with the rest.
    forced = [point for point in points if point.kind == 'register' and point not in changed
              and any(fnmatch.fnmatchcase(plain_name(point.name), pattern) for pattern in arguments.force_changed)]
    for pattern in arguments.force_changed:
        if not any(fnmatch.fnmatchcase(plain_name(point.name), pattern) for point in points if point.kind == 'register'):
            raise EcoError(f'--force-changed {pattern} matches no register')
    changed = changed + forced
    timings['compare'] = round(time.time() - step, 1)
    step = time.time()
    patch = Patch(old, new, matching, options, simulator)
    patch.reuse = not arguments.no_reuse
    patch.forced = [plain_name(point.name) for point in forced]
    patch.build(changed)
    timings['patch'] = round(time.time() - step, 1)
    emit_tcl(patch, arguments.tcl)
    timings['total'] = round(time.time() - start, 1)
    report = patch_report(patch, points, timings, options)
    with open(arguments.json, 'w') as handle:
        json.dump(report, handle, indent=1)
        handle.write('\n')
    counts = report['counts']
    print(f'eco_patch: {len(points)} points compared, {counts["changed_registers"]} registers, '
          f'{counts["changed_gate_enables"]} gate enables, {counts["changed_box_pins"]} box pins and '
          f'{counts["changed_ports"]} ports changed, {counts["new_registers"]} new registers, '
          f'{counts["new_clock_gates"]} new clock gates')
    print(f'eco_patch: {counts["cells_copied"]} cells copied, {counts["tie_cells_added"]} tie cells added, '
          f'{counts["old_nets_reused"]} old nets reused in place of logic, '
          f'{counts["old_nets_connected"]} old nets take new loads, '
          f'{counts["cells_removed"]} cells removed, {counts["nets_created"]} nets created, '
          f'{counts["nets_removed"]} removed, {counts["nets_changed"]} changed')
    for rule in report['rules']:
        print(f'eco_patch: rule: {rule}')
    print(f'eco_patch: wrote {arguments.tcl} and {arguments.json} in {timings["total"]} s')
    return 0


# CHECK

def run_check(arguments):
    options = Options(arguments)
    start = time.time()
    models, eco, new = load_designs(arguments, arguments.eco, arguments.new, 'eco', 'new')
    failures = []
    matching = Matching(eco, new, options)
    simulator = Simulator(options.patterns, options.seed)
    open_clocks = []
    points = []
    for new_name in sorted(matching.states):
        eco_name = matching.states[new_name]
        eco_instance = eco.states[eco_name]
        new_instance = new.states[new_name]
        points.append(Point('register', new_name, new_instance.model.data_pin,
                            new_instance.conns.get(new_instance.model.data_pin),
                            eco_instance.conns.get(eco_instance.model.data_pin), eco_name))
        for pin in sorted(new_instance.model.reset_pins):
            points.append(Point('reset', new_name, pin, new_instance.conns.get(pin), eco_instance.conns.get(pin),
                                eco_name))
        for pin in sorted(new_instance.model.clock_pins):
            eco_net = eco_instance.conns.get(pin)
            if eco_net is None:
                open_clocks.append(plain_name(eco_name))
                continue
            new_source = trace_source(new, new_instance.conns.get(pin, ''))
            eco_source = trace_source(eco, eco_net)
            if not same_source(new_source, eco_source, matching):
                failures.append(f'{plain_name(eco_name)}: clock from {describe_source(eco_source)}, '
                                f'new has {describe_source(new_source)}')
    for new_name in sorted(matching.gates):
        eco_name = matching.gates[new_name]
        for pin in new.gates[new_name].model.enable_pins:
            if options.ignored_pin(new_name, pin):
                continue
            points.append(Point('gate', new_name, pin, new.gates[new_name].conns.get(pin),
                                eco.gates[eco_name].conns.get(pin), eco_name))
    for name in sorted(matching.boxes):
        for pin in new.boxes[name].model.inputs:
            if pin in new.boxes[name].model.clock_pins:
                continue
            for pin_bit in new.boxes[name].model.pin_bits(pin):
                if not options.ignored_pin(name, pin_bit):
                    points.append(Point('box', name, pin_bit, new.boxes[name].conns.get(pin_bit),
                                        eco.boxes[name].conns.get(pin_bit), name))
    for bit, direction in new.netlist.ports.items():
        if direction == 'output' and not options.ignored_port(bit):
            points.append(Point('port', bit, None, new.netlist.port_nets[bit], eco.netlist.port_nets[bit]))
    removed = set()
    if arguments.report:
        with open(arguments.report) as handle:
            removed = {escape_name(item['name']) for item in json.load(handle)['cells_removed']}
    new_keys = set()
    for name in new.states:
        for output in new.states[name].model.outputs:
            new_keys.add(f'state:{matching.canonical_new.get(name, name)}:{output}')
    for name in new.gates:
        new_keys.add(f'gate:{matching.canonical_new.get(name, name)}:{new.gates[name].model.outputs[0]}')
    for name in new.boxes:
        for output in new.boxes[name].model.outputs:
            for pin_bit in new.boxes[name].model.pin_bits(output):
                new_keys.add(f'box:{name}:{pin_bit}')
    for bit, direction in new.netlist.ports.items():
        if direction == 'input':
            new_keys.add(f'port:{bit}')
    differing = 0
    for point in points:
        if point.new_net is None or point.old_net is None:
            if point.new_net is not None or point.old_net is not None:
                failures.append(f'{point.label()} is open on one side')
            continue
        try:
            eco_value = signature(eco, point.old_net, simulator, {})
        except EcoError as error:
            failures.append(f'{point.label()}: {error}')
            continue
        new_value = signature(new, point.new_net, simulator, matching.canonical_new)
        if eco_value != new_value:
            differing += 1
            failures.append(f'{point.label()} differs from the new netlist '
                            f'({eco.describe(point.old_net)} against {new.describe(point.new_net)})')
        extra = {key for key in support(eco, point.old_net, {}) if key not in new_keys}
        stale = sorted(key for key in extra
                       if not (key.startswith('state:') and key[6:].rsplit(':', 1)[0] in matching.scan_states))
        if stale:
            failures.append(f'{point.label()} reads leaves that the new netlist lacks: {", ".join(stale[:5])}')
    added_dead = []
    for name, instance in eco.combs.items():
        if not name.startswith('eco_'):
            continue
        if all(not eco.loads.get(instance.conns.get(output, ''), []) for output in instance.model.outputs):
            added_dead.append(name)
    if added_dead:
        failures.append(f'{len(added_dead)} added cells drive nothing: {", ".join(added_dead[:10])}')
    still_there = sorted(name for name in removed if name in eco.netlist.instances)
    if still_there:
        failures.append(f'{len(still_there)} cells meant to be removed are still there: {", ".join(still_there[:10])}')
    kinds = Counter(point.kind for point in points)
    print(f'eco_check: {len(points)} points compared ({", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))}) '
          f'on {options.patterns} patterns of seed {options.seed}, {differing} differ, {len(failures)} failures')
    for rule in matching.rules + options.rules:
        print(f'eco_check: rule: {rule}')
    if open_clocks:
        print(f'eco_check: {len(open_clocks)} registers with an open clock pin, left for the clock tree: '
              + ', '.join(open_clocks[:40]))
    for failure in failures[:50]:
        print(f'eco_check: FAIL {failure}')
    if len(failures) > 50:
        print(f'eco_check: and {len(failures) - 50} more failures')
    print(f'eco_check: {"PASS" if not failures else "FAIL"} in {time.time() - start:.1f} s')
    if arguments.json:
        with open(arguments.json, 'w') as handle:
            json.dump({'points': dict(kinds), 'differ': differing, 'failures': failures,
                       'open_clocks': open_clocks, 'rules': matching.rules + options.rules,
                       'result': 'pass' if not failures else 'fail'}, handle, indent=1)
            handle.write('\n')
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(
        description='Functional ECO patch by register-matched cone copy.',
        epilog='Without a command, the options are those of patch, or of check where --check ECO.v stands for --eco.')
    commands = parser.add_subparsers(dest='command', required=True)
    for name in ('patch', 'check'):
        command = commands.add_parser(name)
        command.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
        command.add_argument('--lib', action='append', required=True, help='standard-cell Liberty')
        command.add_argument('--box-lib', action='append',
                             help='Liberty of a macro or partition, read for its pins (a view with a memory group or '
                                  'is_macro_cell is taken as one from --lib too)')
        command.add_argument('--top', help='top module name')
        command.add_argument('--ignore-port', action='append', help='output ports left out of the comparison (glob)')
        command.add_argument('--ignore-pin', action='append', help='INSTANCE/PIN left out of the comparison (glob)')
        command.add_argument('--compare-scan', action='store_true',
                             help='compare scan_out ports and the scan_in and scan_en pins of macros too')
        command.add_argument('--patterns', type=int, default=16384)
        command.add_argument('--json', help='report file')
    patch = commands.choices['patch']
    patch.add_argument('--old', required=True, help='netlist of the routed database')
    patch.add_argument('--tcl', required=True, help='odb script to write')
    patch.add_argument('--seed', type=int, default=1)
    patch.add_argument('--scan-enable', default='scan_en', help='scan enable port of the old netlist')
    patch.add_argument('--scan-master', action='append', help='MASTER=SCAN_MASTER for new registers')
    patch.add_argument('--force-changed', action='append', default=[],
                       help='registers (glob on the plain name) to patch even where the random comparison finds their '
                            'next state unchanged')
    patch.add_argument('--no-reuse', action='store_true',
                       help='copy every cone back to registers, ports and boxes, reusing no old net by its signature')
    check = commands.choices['check']
    check.add_argument('--eco', required=True, help='netlist written from the patched database')
    check.add_argument('--report', help='the patch report, for the removed cells')
    check.add_argument('--seed', type=int, default=2)
    words = sys.argv[1:]
    if words and words[0] not in commands.choices and words[0] not in ('-h', '--help'):
        if '--check' in words:
            position = words.index('--check')
            words[position] = '--eco'
            words.insert(0, 'check')
        else:
            words.insert(0, 'patch')
    arguments = parser.parse_args(words)
    if arguments.command == 'patch' and not arguments.json:
        parser.error('patch needs --json')
    try:
        if arguments.command == 'patch':
            return run_patch(arguments)
        return run_check(arguments)
    except EcoError as error:
        print(f'eco_patch: error: {error}', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
