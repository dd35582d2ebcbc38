#!/usr/bin/env python3
"""Functional patch of a routed netlist: which registers the new RTL changes, and the cells that bring their
new next-state logic into the routed database.

eco_patch.py --old ROUTED.v --new SYNTH.v --lib CELLS.lib --out DIR [--scan-twin PLAIN=SCAN ...]

Both netlists are cut at their registers, ports and macros, which are matched by name, and turned into one
and-inverter graph. ABC's SAT sweeping then merges every pair of nodes that it proves equal. A register of
the new netlist whose next state (data under its clock-gate enables) or reset has no equal in the routed one
is changed, and a register that the routed one lacks is new. The patch copies the new netlist's fan-in cone
of each changed register and clock-gate enable, and stops at every net that has a proved equal in the routed
netlist. Writes DIR/patch.tcl for the ECO stage and DIR/patch_report.txt.
"""
import argparse
import collections
import json
import re
import subprocess
import sys
import pathlib

sys.setrecursionlimit(200000)


# Liberty: pin directions and functions, flops and clock gates

def read_liberty(path):
    cells = {}
    text = pathlib.Path(path).read_text()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r'[{}]').search(text, index)
            depth += 1 if brace.group() == '{' else -1
            index = brace.end()
        body = text[start:index]
        cell = {'inputs': [], 'outputs': {}, 'flop': None, 'gate': 'clock_gating_integrated_cell' in body}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():pin.end() + 4000]
            pin_body = pin_body[:re.search(r'\n\s*(pin|ff|statetable|latch)\s*\(', pin_body).start()] \
                if re.search(r'\n\s*(pin|ff|statetable|latch)\s*\(', pin_body) else pin_body
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == 'input':
                cell['inputs'].append(pin.group(1))
            elif direction and direction.group(1) == 'output':
                cell['outputs'][pin.group(1)] = function.group(1) if function else None
        for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?direction\s*:\s*"?(\w+)"?', body):
            if bus.group(2) == 'output':
                cell['outputs'][bus.group(1)] = None
            else:
                cell['inputs'].append(bus.group(1))
        flop = re.search(r'\n\s*ff\s*\(([^)]*)\)\s*\{([^}]*)\}', body)
        if flop:
            fields = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', flop.group(2)))
            cell['flop'] = fields
        cells[name] = cell
    return cells


def parse_function(text):
    """Liberty boolean function to a tree: ('and'|'or'|'xor', a, b), ('not', a), ('pin', name), ('const', v)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'()*&|+^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == '!':
            node = ('not', parse_unary())
        elif token == '(':
            node = parse_or()
            take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    return parse_or()


# Flat gate-level Verilog

def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    body = text[text.index(');') + 2:text.rindex('endmodule')]
    ports = {}
    instances = {}
    aliases = []
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r'(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
        if head:
            if head.group(1) in ('input', 'output', 'inout'):
                for name in head.group(5).split(','):
                    name = unescape(name.strip())
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f'{name}[{bit}]'] = head.group(1)
                    else:
                        ports[name] = head.group(1)
            continue
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=', 1)
            aliases.append((net_name(left), net_name(right)))
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit(f'eco_patch: unread statement in {path}: {statement[:80]}')
        cell, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)', connections):
            value = pin.group(2).strip()
            if value.startswith('{'):
                bits = [item for item in re.split(r',\s*', value.strip('{} ')) if item]
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin.group(1)}[{index}]'] = net_name(bit)
            elif value:
                pins[pin.group(1)] = net_name(value)
        instances[name] = (cell, pins)
    return ports, instances, aliases


def split_statements(body):
    statement = []
    escaped = False
    for character in body:
        if escaped:
            statement.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == '\\':
            escaped = True
        if character == ';':
            yield ''.join(statement)
            statement = []
        else:
            statement.append(character)


def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        ESCAPED.add(name[1:].strip())
        return name[1:].strip()
    return name


ESCAPED = set()


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        ESCAPED.add(text[1:].strip())
        return text[1:].strip()
    constant = re.fullmatch(r"1'b([01])", text)
    if constant:
        return 'const' + constant.group(1)
    return re.sub(r'\s+', '', text)


def register_key(instance):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', instance)


# One design: drivers, loads, sources and the graph nodes of its nets

class Design:
    def __init__(self, tag, path, cells, leave_out=(), register_names=None):
        self.tag = tag
        self.cells = cells
        self.ports, self.instances, aliases = read_netlist(path)
        # Spare cells carry no function until an ECO wires them: tied inputs, open outputs
        self.left_out = sorted(name for name in self.instances
                               if any(re.fullmatch(pattern, name) for pattern in leave_out))
        for name in self.left_out:
            del self.instances[name]
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('port', name)
            else:
                self.loads[name].append(('port', name))
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if library and pin.split('[')[0] in library['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # A spare flop that an earlier ECO wired as a register keeps its spare name in the routed netlist
        self.register_names = register_names or {}
        self.registers = {self.key(name): name
                          for name, (cell, _) in self.instances.items() if cells.get(cell, {}).get('flop')}
        self.gates = [name for name, (cell, _) in self.instances.items() if cells.get(cell, {}).get('gate')]

    def key(self, instance):
        return register_key(self.register_names.get(instance, instance))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    def pin_net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def is_buffer(self, instance):
        library = self.cells.get(self.instances[instance][0])
        if not library or len(library['outputs']) != 1 or len(library['inputs']) != 1:
            return None
        function = next(iter(library['outputs'].values()))
        pin = library['inputs'][0]
        if function == pin:
            return 'buf'
        if function in (f'!{pin}', f'!({pin})', f"{pin}'"):
            return 'inv'
        return None

    def clock_path(self, instance, pin='CLK'):
        """Clock gates from a clock pin back to its root, innermost first, and the root."""
        gates = []
        net = self.pin_net(instance, pin)
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return gates, None
            if driver[0] == 'port':
                return gates, driver[1]
            kind = self.is_buffer(driver[0])
            if kind:
                net = self.pin_net(driver[0], self.cell(driver[0])['inputs'][0])
                continue
            if self.cell(driver[0])['gate']:
                gates.append(driver[0])
                net = self.pin_net(driver[0], 'CLK')
                continue
            return gates, None
        return gates, None


class Graph:
    """And-inverter graph with structural hashing; literal = 2 * node + complement, node 0 is false."""

    def __init__(self):
        self.inputs = {}
        self.ands = []
        self.table = {}

    def source(self, key):
        if key not in self.inputs:
            self.inputs[key] = None
        return key

    def finish_inputs(self):
        for index, key in enumerate(self.inputs):
            self.inputs[key] = 2 * (index + 1)
        self.first_and = len(self.inputs) + 1

    def literal(self, key):
        return self.inputs[key]

    def conj(self, a, b):
        if a == 0 or b == 0:
            return 0
        if a == 1:
            return b
        if b == 1:
            return a
        if a == b:
            return a
        if a == b ^ 1:
            return 0
        if a > b:
            a, b = b, a
        key = (a, b)
        if key not in self.table:
            self.table[key] = 2 * (self.first_and + len(self.ands))
            self.ands.append(key)
        return self.table[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def mux(self, select, high, low):
        return self.disj(self.conj(select, high), self.conj(select ^ 1, low))

    def write(self, path, outputs):
        """Binary AIGER: inputs implicit, outputs as text, gates as encoded differences."""
        data = bytearray()
        total = len(self.inputs) + len(self.ands)
        data += f'aig {total} {len(self.inputs)} 0 {len(outputs)} {len(self.ands)}\n'.encode()
        for literal in outputs:
            data += f'{literal}\n'.encode()
        for index, (a, b) in enumerate(self.ands):
            left = 2 * (self.first_and + index)
            for delta in (left - b, b - a):
                while delta >= 0x80:
                    data.append((delta & 0x7f) | 0x80)
                    delta >>= 7
                data.append(delta)
        pathlib.Path(path).write_bytes(bytes(data))


def source_key(design, net):
    """Name of the graph input behind a net, or None where the net is logic."""
    driver = design.driver.get(net)
    if net in ('const0', 'const1'):
        return None
    if driver is None:
        return f'undriven:{design.tag}:{net}'
    instance, pin = driver
    if instance == 'port':
        return f'port:{pin}'
    library = design.cell(instance)
    if library['flop']:
        return f'reg:{design.key(instance)}:{pin}'
    if library['gate']:
        return f'clock:{design.tag}:{instance}'
    if library['outputs'].get(pin.split('[')[0]) is None:
        return f'macro:{instance}/{pin}'
    return None


class Builder:
    """Graph nodes of one design's nets, with scan_en and test_mode held at 0."""

    def __init__(self, design, graph, constants):
        self.design = design
        self.graph = graph
        self.constants = constants
        self.memo = {}
        self.functions = {}

    def sources(self):
        for net in list(self.design.driver) + list(self.design.loads):
            key = source_key(self.design, net)
            if key:
                self.graph.source(key)

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current == 'const0':
                self.memo[current] = 0
                stack.pop()
                continue
            if current == 'const1':
                self.memo[current] = 1
                stack.pop()
                continue
            key = source_key(self.design, current)
            if key:
                port = key[5:] if key.startswith('port:') else None
                self.memo[current] = 0 if port in self.constants else self.graph.literal(key)
                stack.pop()
                continue
            instance, pin = self.design.driver[current]
            cell, pins = self.design.instances[instance]
            inputs = [pins.get(name, 'const0') for name in self.design.cells[cell]['inputs']]
            waiting = [item for item in inputs if item not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            tree = self.function(cell, pin)
            values = {name: self.memo[pins.get(name, 'const0')] for name in self.design.cells[cell]['inputs']}
            self.memo[current] = self.evaluate(tree, values)
            stack.pop()
        return self.memo[net]

    def function(self, cell, pin):
        if (cell, pin) not in self.functions:
            self.functions[(cell, pin)] = parse_function(self.design.cells[cell]['outputs'][pin])
        return self.functions[(cell, pin)]

    def evaluate(self, tree, values):
        kind = tree[0]
        if kind == 'pin':
            return values[tree[1]]
        if kind == 'const':
            return tree[1]
        if kind == 'not':
            return self.evaluate(tree[1], values) ^ 1
        left = self.evaluate(tree[1], values)
        right = self.evaluate(tree[2], values)
        if kind == 'and':
            return self.graph.conj(left, right)
        if kind == 'or':
            return self.graph.disj(left, right)
        return self.graph.xor(left, right)

    def enable(self, instance):
        """Product of the clock-gate enables on a register's or gate's clock path."""
        gates, root = self.design.clock_path(instance)
        literal = 1
        for gate in gates:
            gate_enable = self.graph.disj(self.net(self.design.pin_net(gate, 'GATE')),
                                          self.net(self.design.pin_net(gate, 'SCE')))
            literal = self.graph.conj(literal, gate_enable)
        return literal, gates, root

    def next_state(self, instance):
        cell = self.design.cell(instance)
        data = self.net(self.design.pin_net(instance, 'D'))
        enable, gates, root = self.enable(instance)
        output = self.graph.literal(f'reg:{self.design.key(instance)}:Q')
        return self.graph.mux(enable, data, output), gates, root


def run_abc(graph, outputs, folder):
    """ABC's SAT sweeping on the graph; the output literals after it, equal where proved equal."""
    source = folder / 'patch_graph.aig'
    swept = folder / 'patch_graph_swept.aig'
    graph.write(source, outputs)
    command = f'read_aiger {source}; strash; fraig -C 2000; write_aiger {swept}'
    result = subprocess.run(['yosys-abc', '-c', command], capture_output=True, text=True)
    (folder / 'patch_abc.log').write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not swept.exists():
        raise SystemExit(f'eco_patch: ABC failed, see {folder / "patch_abc.log"}')
    data = swept.read_bytes()
    header_end = data.index(b'\n')
    fields = data[:header_end].split()
    if fields[0] != b'aig' or int(fields[3]) != 0:
        raise SystemExit('eco_patch: unexpected graph from ABC')
    count = int(fields[4])
    lines = data[header_end + 1:].split(b'\n', count)
    swept_outputs = [int(line) for line in lines[:count]]
    if len(swept_outputs) != len(outputs):
        raise SystemExit('eco_patch: ABC changed the number of outputs')
    return swept_outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lib', required=True, action='append')
    parser.add_argument('--out', required=True)
    parser.add_argument('--scan-twin', action='append', default=[])
    parser.add_argument('--hold', action='append', default=['scan_en', 'test_mode'])
    parser.add_argument('--inserted-port', action='append', default=['scan_out'])
    parser.add_argument('--expect', help='the changed and added registers, gates and macro pins, one a line')
    parser.add_argument('--leave-out', action='append', default=[],
                        help='a regular expression of routed instances that carry no function (spare cells)')
    parser.add_argument('--name-prefix', default='eco',
                        help='the start of the names of new cells and nets, which must be new to the routed database')
    parser.add_argument('--register-name', action='append', default=[],
                        help='INSTANCE=REGISTER: a routed spare flop and the register that it holds')
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    cells = {}
    for path in arguments.lib:
        cells.update(read_liberty(path))
    scan_twin = dict(item.split('=') for item in arguments.scan_twin)
    register_names = dict(item.split('=', 1) for item in arguments.register_name)
    old = Design('old', arguments.old, cells, arguments.leave_out, register_names)
    if old.left_out:
        print(f'eco_patch: {len(old.left_out)} routed instances left out as spare cells')
    new = Design('new', arguments.new, cells)

    graph = Graph()
    old_builder = Builder(old, graph, set(arguments.hold))
    new_builder = Builder(new, graph, set(arguments.hold))
    old_builder.sources()
    new_builder.sources()
    for key in new.registers:
        graph.source(f'reg:{key}:Q')
    for key in old.registers:
        graph.source(f'reg:{key}:Q')
    graph.finish_inputs()

    # Compared points: next state and reset of each register, enable of each gate, each output port
    points = []

    def point(label, literal):
        points.append((label, literal))
        return len(points) - 1

    register_points = {}
    for design, builder in ((old, old_builder), (new, new_builder)):
        for key, instance in design.registers.items():
            state, gates, root = builder.next_state(instance)
            reset = builder.net(design.pin_net(instance, 'RESET_B')) if 'RESET_B' in design.instances[instance][1] else 1
            register_points[(design.tag, key)] = (point(('next', design.tag, key), state),
                                                  point(('reset', design.tag, key), reset), gates, root)
        for name, direction in design.ports.items():
            if direction == 'output':
                point(('port', design.tag, name), builder.net(name))

    # Every logic net of both designs, for the cut points of the patch
    net_points = {}
    for design, builder in ((old, old_builder), (new, new_builder)):
        for net in design.driver:
            net_points[(design.tag, net)] = point(('net', design.tag, net), builder.net(net))

    swept = run_abc(graph, [literal for _, literal in points], folder)

    # Changed and new registers
    changed = []
    added = []
    for key, instance in sorted(new.registers.items()):
        next_new, reset_new, _, root_new = register_points[('new', key)]
        if ('old', key) not in register_points:
            added.append(key)
            continue
        next_old, reset_old, _, root_old = register_points[('old', key)]
        if swept[next_new] != swept[next_old] or swept[reset_new] != swept[reset_old] or root_new != root_old:
            changed.append(key)
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        raise SystemExit(f'eco_patch: the new netlist lacks registers of the routed one: {removed[:5]}')
    ports_changed = []
    for name, direction in new.ports.items():
        if direction == 'output' and name.split('[')[0] not in arguments.inserted_port:
            index_new = [i for i, (label, _) in enumerate(points) if label == ('port', 'new', name)]
            index_old = [i for i, (label, _) in enumerate(points) if label == ('port', 'old', name)]
            if not index_old or swept[index_new[0]] != swept[index_old[0]]:
                ports_changed.append(name)

    # Proved equals in the routed netlist of each swept literal, logic nets before register outputs
    equal = collections.defaultdict(list)
    for (tag, net), index in net_points.items():
        if tag != 'old':
            continue
        literal = swept[index]
        if literal in (0, 1):
            continue
        equal[literal].append(net)

    patch = Patch(old, new, equal, swept, net_points, scan_twin)
    patch.name_prefix = arguments.name_prefix

    # Clock gates of the new netlist matched to routed ones by the registers that they clock
    gate_map, gate_patches = patch.match_gates(register_points, points)

    for key in added:
        patch.add_register(key, register_points, gate_map)
    for key in changed:
        patch.change_register(key, register_points, gate_map)
    for gate in gate_patches:
        patch.change_gate(gate, gate_map)
    macro_pins = patch.change_macro_inputs()
    for name in ports_changed:
        raise SystemExit(f'eco_patch: output {name} changes outside a register, which this patch does not handle')

    found = sorted([f'changed {key}' for key in changed] + [f'added {key}' for key in added] +
                   [f'gate {old_gate}' for _, old_gate in gate_patches] + [f'macro {pin}' for pin in macro_pins])
    if arguments.expect:
        expected = sorted(line.strip() for line in open(arguments.expect)
                          if line.strip() and not line.startswith('#'))
        extra = sorted(set(found) - set(expected))
        missing = sorted(set(expected) - set(found))
        print(f'FIGURE eco_changes_unexpected {len(extra) + len(missing)}')
        if extra or missing:
            raise SystemExit(f'eco_patch: the changes differ from {arguments.expect}: not expected {extra[:20]}, '
                             f'not found {missing[:20]}')
        print(f'eco_patch: the {len(found)} changes are those of {arguments.expect}')

    patch.write(folder / 'patch.tcl')
    report = [
        f'registers changed: {len(changed)}',
        *[f'  {key}' for key in changed],
        f'registers added: {len(added)}',
        *[f'  {key}' for key in added],
        f'clock gates changed: {len(gate_patches)}',
        *[f'  {old_gate} ({new_gate})' for new_gate, old_gate in gate_patches],
        f'clock gates added: {len(patch.new_gates)}',
        f'gates inferred over registers that the routed netlist holds by multiplexer: {len(patch.extra_gates)}',
        *[f'  {gate}' for gate in patch.extra_gates],
        f'cells added: {len(patch.new_instances)}',
        *[f'  {cell} {count}' for cell, count in sorted(collections.Counter(
            cell for cell, _ in patch.new_instances.values()).items())],
        f'cut points reused from the routed netlist: {len(patch.reused)}',
        f'macro input pins changed: {len(macro_pins)}',
        f'output ports changed: {len(ports_changed)}',
    ]
    (folder / 'patch_report.txt').write_text('\n'.join(report) + '\n')
    print('\n'.join(report))


class Patch:
    def __init__(self, old, new, equal, swept, net_points, scan_twin):
        self.old = old
        self.new = new
        self.equal = equal
        self.swept = swept
        self.net_points = net_points
        self.scan_twin = scan_twin
        self.new_instances = {}
        self.connections = []
        self.disconnect = []
        self.new_nets = []
        self.memo = {}
        self.reused = set()
        self.new_gates = {}
        self.clock_sinks = []
        self.scan_flops = []
        self.choices = {}
        self.count = 0

    def name(self, prefix):
        self.count += 1
        return f'{self.name_prefix}_{prefix}_{self.count}'

    def match_gates(self, register_points, points):
        """Each new gate to the routed gate that clocks most of its registers; gates whose enable changed."""
        sinks_old = collections.defaultdict(set)
        for key, instance in self.old.registers.items():
            gates, _ = self.old.clock_path(instance)
            if gates:
                sinks_old[gates[0]].add(key)
        sinks_new = collections.defaultdict(set)
        for key, instance in self.new.registers.items():
            gates, _ = self.new.clock_path(instance)
            if gates:
                sinks_new[gates[0]].add(key)
        owner = {key: gate for gate, keys in sinks_old.items() for key in keys}
        gate_map = {}
        patches = []
        self.extra_gates = []
        for new_gate, members in sinks_new.items():
            votes = collections.Counter(owner[key] for key in members if key in owner)
            gate_map[new_gate] = votes.most_common(1)[0][0] if votes else None
            # Synthesis may infer a gate for registers that the routed netlist clocks from the gate above with a
            # hold multiplexer. Their next state is the same, so that gate is no change and has no routed twin.
            outer, _ = self.new.clock_path(new_gate)
            if gate_map[new_gate] is not None and outer and gate_map[new_gate] == outer[0]:
                self.extra_gates.append(new_gate)
                gate_map[new_gate] = None
        for new_gate, old_gate in list(gate_map.items()):
            if old_gate is None:
                continue
            new_literal = self.literal('new', self.new.pin_net(new_gate, 'GATE'))
            old_literal = self.literal('old', self.old.pin_net(old_gate, 'GATE'))
            if new_literal is None or new_literal != old_literal:
                patches.append((new_gate, old_gate))
        # Outer gates (a page gate ahead of inferred ones) by the gates that they clock
        for new_gate in list(gate_map):
            self.map_outer(new_gate, gate_map, patches)
        return gate_map, patches

    def map_outer(self, new_gate, gate_map, patches):
        new_path, _ = self.new.clock_path(new_gate)
        old_gate = gate_map.get(new_gate)
        if old_gate is None:
            return
        old_path, _ = self.old.clock_path(old_gate)
        for new_outer, old_outer in zip(new_path, old_path):
            if new_outer in gate_map:
                continue
            gate_map[new_outer] = old_outer
            new_literal = self.literal('new', self.new.pin_net(new_outer, 'GATE'))
            old_literal = self.literal('old', self.old.pin_net(old_outer, 'GATE'))
            if new_literal is None or new_literal != old_literal:
                patches.append((new_outer, old_outer))

    def literal(self, tag, net):
        index = self.net_points.get((tag, net))
        return None if index is None else self.swept[index]

    def net(self, net):
        """A net of the routed database that carries the new netlist's net, made where none exists."""
        if net in self.memo:
            return self.memo[net]
        if net in ('const0', 'const1'):
            result = self.tie(net == 'const1')
            self.memo[net] = result
            return result
        driver = self.new.driver.get(net)
        literal = self.literal('new', net)
        if literal in (0, 1):
            result = self.tie(literal == 1)
            self.memo[net] = result
            return result
        if literal is not None and literal in self.equal:
            result = self.equal[literal][0]
            self.reused.add(result)
            self.choices[result] = self.equal[literal]
            self.memo[net] = result
            return result
        if literal is not None and literal ^ 1 in self.equal:
            source = self.equal[literal ^ 1][0]
            self.reused.add(source)
            self.choices[source] = self.equal[literal ^ 1]
            result = self.cell('sg13g2_inv_1', {'A': source}, 'Y')
            self.memo[net] = result
            return result
        if driver and driver[0] == 'port':
            result = self.old_port_net(driver[1])
            self.memo[net] = result
            return result
        if driver and self.new.cell(driver[0])['flop']:
            key = register_key(driver[0])
            if key in self.old.registers:
                result = self.old.pin_net(self.old.registers[key], driver[1])
            else:
                result = self.memo.setdefault(net, self.name('net'))
                self.new_nets.append(result)
            self.memo[net] = result
            return result
        if driver is None:
            raise SystemExit(f'eco_patch: new net {net} has no driver')
        instance, pin = driver
        cell, pins = self.new.instances[instance]
        if self.new.cells[cell]['flop'] or self.new.cells[cell]['gate']:
            raise SystemExit(f'eco_patch: new net {net} comes from {instance}, which the patch cannot copy')
        output = self.name('net')
        self.new_nets.append(output)
        self.memo[net] = output
        inputs = {name: self.net(pins[name]) for name in self.new.cells[cell]['inputs'] if name in pins}
        self.place_cell(cell, inputs, {pin: output})
        return output

    def old_port_net(self, port):
        for net, driver in self.old.driver.items():
            if driver == ('port', port):
                return net
        raise SystemExit(f'eco_patch: port {port} not found in the routed netlist')

    def tie(self, high):
        return self.cell('sg13g2_tiehi' if high else 'sg13g2_tielo', {}, 'L_HI' if high else 'L_LO')

    def cell(self, cell, inputs, output_pin):
        output = self.name('net')
        self.new_nets.append(output)
        self.place_cell(cell, inputs, {output_pin: output})
        return output

    def place_cell(self, cell, inputs, outputs):
        instance = self.name('cell')
        self.new_instances[instance] = (cell, {**inputs, **outputs})
        return instance

    def add_register(self, key, register_points, gate_map):
        instance = self.new.registers[key]
        cell, pins = self.new.instances[instance]
        scan_cell = self.scan_twin.get(cell)
        if scan_cell is None:
            raise SystemExit(f'eco_patch: {cell} has no scan twin')
        output = self.net(pins['Q'])
        connections = {'D': self.net(pins['D']), 'RESET_B': self.net(pins['RESET_B']), 'Q': output}
        self.new_instances[instance] = (scan_cell, connections)
        gates, root = self.new.clock_path(instance)
        self.clock_sinks.append((instance, 'CLK', self.clock_of(gates, root, gate_map)))
        self.scan_flops.append(instance)

    def change_register(self, key, register_points, gate_map):
        instance = self.old.registers[key]
        new_instance = self.new.registers[key]
        pins = self.new.instances[new_instance][1]
        self.disconnect.append((instance, 'D'))
        self.connections.append((instance, 'D', self.net(pins['D'])))
        if self.literal('new', pins['RESET_B']) != self.literal('old', self.old.pin_net(instance, 'RESET_B')):
            self.disconnect.append((instance, 'RESET_B'))
            self.connections.append((instance, 'RESET_B', self.net(pins['RESET_B'])))
        new_gates, new_root = self.new.clock_path(new_instance)
        old_gates, old_root = self.old.clock_path(instance)
        mapped = [gate_map.get(gate) for gate in new_gates]
        if mapped != old_gates or new_root != old_root:
            self.disconnect.append((instance, 'CLK'))
            self.clock_sinks.append((instance, 'CLK', self.clock_of(new_gates, new_root, gate_map)))

    def change_macro_inputs(self):
        """Macro input pins whose net changed get the new net like a register's data pin."""
        changed = []
        for instance, (cell, pins) in sorted(self.new.instances.items()):
            library = self.new.cells.get(cell)
            if not library or not library['outputs'] or library['flop'] or library['gate'] or \
                    any(library['outputs'].values()):
                continue
            if instance not in self.old.instances:
                raise SystemExit(f'eco_patch: macro {instance} is new')
            for pin, net in sorted(pins.items()):
                # clock pins belong to the clock tree
                if pin.split('[')[0] not in library['inputs'] or pin.endswith('CLK'):
                    continue
                old_net = self.old.pin_net(instance, pin)
                if self.literal('new', net) == self.literal('old', old_net):
                    continue
                changed.append(f'{instance}/{pin}')
                self.disconnect.append((instance, pin))
                self.connections.append((instance, pin, self.net(net)))
        return changed

    def change_gate(self, gate, gate_map):
        new_gate, old_gate = gate
        self.disconnect.append((old_gate, 'GATE'))
        self.connections.append((old_gate, 'GATE', self.net(self.new.pin_net(new_gate, 'GATE'))))

    def clock_of(self, gates, root, gate_map):
        """The routed clock that a new sink hangs on: the output of a matched gate, or of a gate made here."""
        if not gates:
            return ('root', root)
        gate = gates[0]
        if gate_map.get(gate):
            return ('gate', gate_map[gate])
        if gate not in self.new_gates:
            cell, pins = self.new.instances[gate]
            instance = self.name('gate')
            self.new_gates[gate] = instance
            self.new_instances[instance] = (cell, {'GATE': self.net(pins['GATE']), 'SCE': None})
            self.clock_sinks.append((instance, 'CLK', self.clock_of(gates[1:], root, gate_map)))
        return ('new', self.new_gates[gate])

    def write(self, path):
        def quote(name):
            return '{' + escape_odb(name) + '}'

        lines = ['# Generated by flow/eco_patch.py from the routed and the new netlist; do not edit']
        for net in self.new_nets:
            lines.append(f'eco_net {quote(net)}')
        for instance, (cell, pins) in self.new_instances.items():
            lines.append(f'eco_instance {quote(instance)} {cell}')
        def connect(instance, pin, net):
            if self.choices.get(net):
                names = ' '.join(quote(name) for name in self.choices[net])
                return f'eco_connect_near {quote(instance)} {pin} {{{names}}}'
            return f'eco_connect {quote(instance)} {pin} {quote(net)}'

        for instance, (cell, pins) in self.new_instances.items():
            for pin, net in pins.items():
                if net is not None:
                    lines.append(connect(instance, pin, net))
        for instance, pin in self.disconnect:
            lines.append(f'eco_disconnect {quote(instance)} {pin}')
        for instance, pin, net in self.connections:
            lines.append(connect(instance, pin, net))
        for instance, pin, (kind, source) in self.clock_sinks:
            name = self.new_gates.get(source, source) if kind == 'new' else source
            lines.append(f'eco_clock {quote(instance)} {pin} {kind} {quote(name)}')
        for instance in self.scan_flops:
            lines.append(f'eco_scan_flop {quote(instance)}')
        for gate in self.new_gates.values():
            lines.append(f'eco_test_pin {quote(gate)}')
        pathlib.Path(path).write_text('\n'.join(lines) + '\n')
        record = {
            'nets': self.new_nets,
            'cells': {instance: [cell, pins] for instance, (cell, pins) in self.new_instances.items()},
            'disconnect': self.disconnect,
            'connect': self.connections,
            'choices': self.choices,
            'clock_sinks': [[instance, pin, kind, source] for instance, pin, (kind, source) in self.clock_sinks],
            'scan_flops': self.scan_flops,
            'new_gates': self.new_gates,
        }
        pathlib.Path(path).with_suffix('.json').write_text(json.dumps(record, indent=1) + '\n')


def escape_odb(name):
    """Verilog's escaped names as the database keeps them, with their brackets escaped; a bus bit keeps its own."""
    if name in ESCAPED:
        return name.replace('[', '\\[').replace(']', '\\]')
    return name


if __name__ == '__main__':
    main()
