#!/usr/bin/env python3
"""The functional patch of flow/eco_patch.py rewritten in the cell kinds that the spare islands hold.

eco_map.py --old ROUTED.v --new SYNTH.v --lib CELLS.lib --patch DIR/patch.json --out DIR
"""
import argparse
import collections
import hashlib
import itertools
import json
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import eco_patch  # noqa: E402

# Kinds of an island, by the kit's cell
SPARE_KINDS = {
    'sg13g2_nand2_1': 'nand2', 'sg13g2_nor2_1': 'nor2', 'sg13g2_inv_1': 'inv', 'sg13g2_a21oi_1': 'aoi21',
    'sg13g2_o21ai_1': 'oai21', 'sg13g2_mux2_1': 'mux2', 'sg13g2_xor2_1': 'xor2', 'sg13g2_buf_2': 'buf2',
    'sg13g2_sdfrbpq_1': 'flop',
}
KIND_CELL = {kind: cell for cell, kind in SPARE_KINDS.items()}
WORDS = 256
HELD_LOW = ('scan_en', 'test_mode')


# Random simulation of a netlist cut at registers, ports and macros

class Simulator:
    def __init__(self, design, sources):
        self.design = design
        self.sources = sources
        self.values = {}
        self.trees = {}

    def source(self, key):
        if key not in self.sources:
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
            generator = numpy.random.default_rng(seed)
            self.sources[key] = generator.integers(0, 2 ** 64, WORDS, dtype=numpy.uint64)
        return self.sources[key]

    def tree(self, cell, pin):
        if (cell, pin) not in self.trees:
            self.trees[(cell, pin)] = eco_patch.parse_function(self.design.cells[cell]['outputs'][pin])
        return self.trees[(cell, pin)]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net in ('const0', 'const1'):
            return numpy.full(WORDS, 0 if net == 'const0' else 2 ** 64 - 1, dtype=numpy.uint64)
        driver = self.design.driver.get(net)
        if driver is None:
            raise SystemExit(f'eco_map: net {net} of the {self.design.tag} netlist has no driver')
        if driver[0] == 'port':
            if driver[1] in HELD_LOW:
                value = numpy.zeros(WORDS, dtype=numpy.uint64)
            else:
                value = self.source(f'port:{driver[1]}')
        else:
            instance, pin = driver
            cell = self.design.cell(instance)
            if cell['flop']:
                value = self.source(f'reg:{eco_patch.register_key(instance)}')
                if pin != 'Q':
                    value = ~value
            elif cell['gate'] or cell['outputs'].get(pin) is None:
                value = self.source(f'out:{instance}:{pin}')
            else:
                cell_name = self.design.instances[instance][0]
                pins = self.design.instances[instance][1]
                value = evaluate(self.tree(cell_name, pin), lambda name: self.net(pins[name]))
        self.values[net] = value
        return value

    def enable(self, instance):
        """Where the register's clock runs: the AND of the enables of its gates."""
        gates, _ = self.design.clock_path(instance)
        value = numpy.full(WORDS, 2 ** 64 - 1, dtype=numpy.uint64)
        for gate in gates:
            value = value & self.net(self.design.pin_net(gate, 'GATE'))
        return value


def evaluate(tree, pin_value):
    kind = tree[0]
    if kind == 'pin':
        return pin_value(tree[1])
    if kind == 'const':
        return numpy.full(WORDS, 0 if tree[1] == 0 else 2 ** 64 - 1, dtype=numpy.uint64)
    if kind == 'not':
        return ~evaluate(tree[1], pin_value)
    left = evaluate(tree[1], pin_value)
    right = evaluate(tree[2], pin_value)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


# The patch's own nets on top of the routed netlist

class PatchNets:
    def __init__(self, patch, old_sim, new_registers):
        self.patch = patch
        self.old = old_sim
        self.drivers = {}
        for instance, (cell, pins) in patch['cells'].items():
            for pin, net in pins.items():
                if net is not None and pin in old_sim.design.cells[cell]['outputs']:
                    self.drivers[net] = (instance, pin)
        self.registers = new_registers
        self.values = {}

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.drivers:
            instance, pin = self.drivers[net]
            cell, pins = self.patch['cells'][instance]
            if instance in self.registers:
                value = self.old.source(f'reg:{eco_patch.register_key(instance)}')
            else:
                tree = eco_patch.parse_function(self.old.design.cells[cell]['outputs'][pin])
                value = evaluate(tree, lambda name: self.net(pins[name]))
        else:
            value = self.old.net(net)
        self.values[net] = value
        return value


def fan_in(design, net, depth):
    """Logic nets up to depth cells behind a net, the net included."""
    found = {net}
    frontier = [net]
    for _ in range(depth):
        following = []
        for item in frontier:
            driver = design.driver.get(item)
            if driver is None or driver[0] == 'port':
                continue
            cell = design.cell(driver[0])
            if cell['flop'] or cell['gate'] or cell['outputs'].get(driver[1]) is None:
                continue
            for pin in cell['inputs']:
                source = design.instances[driver[0]][1].get(pin)
                if source and source not in found and source not in ('const0', 'const1'):
                    found.add(source)
                    following.append(source)
        frontier = following
    return found


def cone_leaves(patch, net, drivers, cells, registers):
    """Routed nets and new registers' outputs at which the patch's copied cone of a net stops, and its cells."""
    leaves = set()
    copied = []
    pending = [net]
    seen = set()
    while pending:
        item = pending.pop()
        if item in seen:
            continue
        seen.add(item)
        if item in drivers and drivers[item][0] not in registers:
            instance = drivers[item][0]
            copied.append(instance)
            cell, pins = patch['cells'][instance]
            pending.extend(source for pin, source in pins.items() if pin in cells[cell]['inputs'] and source)
        else:
            leaves.add(item)
    return leaves, copied


# Cells of an island's kinds over a cone's leaves, as (kind, pins, function of the pin values)
GATES = {
    'inv': (('A',), lambda a: ~a),
    'nand2': (('A', 'B'), lambda a, b: ~(a & b)),
    'nor2': (('A', 'B'), lambda a, b: ~(a | b)),
    'xor2': (('A', 'B'), lambda a, b: a ^ b),
    'aoi21': (('A1', 'A2', 'B1'), lambda a, b, c: ~((a & b) | c)),
    'oai21': (('A1', 'A2', 'B1'), lambda a, b, c: ~((a | b) & c)),
    'mux2': (('A0', 'A1', 'S'), lambda a, b, s: (s & b) | (~s & a)),
}
SYMMETRIC = {'nand2', 'nor2', 'xor2'}


def one_cell(names, values, want, care):
    """Every single cell over the leaves that gives the wanted value."""
    found = []
    for kind, (pins, function) in GATES.items():
        for chosen in itertools.permutations(range(len(names)), len(pins)):
            if kind in SYMMETRIC and list(chosen) != sorted(chosen):
                continue
            if kind in ('aoi21', 'oai21') and chosen[0] > chosen[1]:
                continue
            value = function(*[values[index] for index in chosen])
            if not numpy.any((value ^ want) & care):
                found.append([(kind, {pin: names[index] for pin, index in zip(pins, chosen)})])
    return found


def two_cells(names, values, want, care):
    """A two-input cell over the leaves whose output joins the leaves of one more cell."""
    found = []
    for kind in ('nand2', 'nor2', 'inv'):
        pins, function = GATES[kind]
        for chosen in itertools.combinations(range(len(names)), len(pins)):
            inner = function(*[values[index] for index in chosen])
            for outer in one_cell(names + ['@0'], values + [inner], want, care):
                if '@0' in outer[0][1].values():
                    found.append([(kind, {pin: names[index] for pin, index in zip(pins, chosen)})] + outer)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lib', required=True, action='append')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--leave-out', action='append', default=[])
    parser.add_argument('--hold', action='append', default=list(HELD_LOW))
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    cells = {}
    for path in arguments.lib:
        cells.update(eco_patch.read_liberty(path))
    old = eco_patch.Design('old', arguments.old, cells, arguments.leave_out)
    new = eco_patch.Design('new', arguments.new, cells)
    patch = json.loads(pathlib.Path(arguments.patch).read_text())
    added = {instance for instance in patch['cells'] if cells[patch['cells'][instance][0]]['flop']}
    sources = {}
    patch_nets = PatchNets(patch, Simulator(old, sources), added)
    drivers = patch_nets.drivers
    new_q = {patch['cells'][flop][1]['Q']: flop for flop in added}

    # The proof: both netlists in one graph, as flow/eco_patch.py builds it
    graph = eco_patch.Graph()
    old_builder = eco_patch.Builder(old, graph, set(arguments.hold))
    new_builder = eco_patch.Builder(new, graph, set(arguments.hold))
    old_builder.sources()
    new_builder.sources()
    for design in (old, new):
        for key in design.registers:
            graph.source(f'reg:{key}:Q')
    graph.finish_inputs()

    def literal(net, made):
        if net.startswith('@'):
            return made[int(net[1:])]
        if net in new_q:
            return graph.literal(f'reg:{eco_patch.register_key(new_q[net])}:Q')
        return old_builder.net(net)

    def build(cells_of_form):
        made = []
        for kind, pins in cells_of_form:
            _, function = GATES[kind]
            values = [literal(pins[pin], made) for pin in GATES[kind][0]]
            made.append(aig_gate(graph, kind, values))
        return made[-1]

    # The registers that the patch drives: changed data pins first, then the new registers
    targets = [(instance, net) for instance, pin, net in patch['connect'] if pin == 'D']
    targets += [(instance, patch['cells'][instance][1]['D']) for instance in sorted(added)]
    outputs = []
    forms = []
    for instance, patch_net in targets:
        key = eco_patch.register_key(instance)
        new_instance = new.registers[key]
        wanted = new_builder.next_state(new_instance)[0]
        enable = new_builder.enable(new_instance)[0]
        state = graph.literal(f'reg:{key}:Q')
        leaves, copied = cone_leaves(patch, patch_net, drivers, cells, added)
        names = sorted(leaves)
        if len(names) > 12:
            values = [patch_nets.net(name) for name in names]
        else:
            values = [exhaustive(index, len(names)) for index in range(len(names))]
            patch_nets.values.update(dict(zip(names, values)))
        want = patch_nets.net(patch_net)
        care = numpy.full(WORDS, 2 ** 64 - 1, dtype=numpy.uint64)

        # Candidates: the new value from the old data and a new register; cells over the cone's leaves
        candidates = []
        if instance not in added:
            old_data = old.pin_net(instance, 'D')
            for q in sorted(new_q):
                candidates.append([('xor2', {'A': old_data, 'B': q})])
                routed = [leaf for leaf in names if leaf not in new_q]
                for leaf in routed:
                    candidates.append([('aoi21', {'A1': q, 'A2': leaf, 'B1': old_data}), ('inv', {'A': '@0'})])
                for first, second in itertools.combinations(routed, 2):
                    candidates.append([('nand2', {'A': first, 'B': second}), ('inv', {'A': '@0'}),
                                       ('aoi21', {'A1': q, 'A2': '@1', 'B1': old_data}), ('inv', {'A': '@2'})])
        candidates += one_cell(names, values, want, care)
        if len(names) <= 6:
            candidates += two_cells(names, values, want, care)
        if all(patch['cells'][cell][0] in SPARE_KINDS for cell in copied) and len(copied) <= 3:
            candidates.append(copied_form(patch, copied, cells))
        candidates.sort(key=len)
        for form in candidates:
            outputs.append(wanted)
            outputs.append(graph.mux(enable, build(form), state))
            forms.append((instance, key, form))

    swept = eco_patch.run_abc(graph, outputs, folder)
    mapped_cells = []
    mapped_connect = []
    report = []
    count = collections.Counter()
    chosen = {}
    for index, (instance, key, form) in enumerate(forms):
        if instance in chosen:
            continue
        if swept[2 * index] == swept[2 * index + 1]:
            chosen[instance] = (key, form)
    for instance, _ in targets:
        if instance not in chosen:
            raise SystemExit(f'eco_map: no proved mapping onto the islands\' kinds for {instance}')
        key, form = chosen[instance]
        made = []
        for kind, pins in form:
            count[kind] += 1
            name = f'{kind}_{count[kind]}'
            output_pin = 'X' if kind in ('xor2', 'mux2', 'buf2') else 'Y'
            output = f'eco_{name}_{output_pin}'
            mapped_cells.append({'name': name, 'kind': kind, 'cell': KIND_CELL[kind], 'output': [output_pin, output],
                                 'inputs': {pin: made[int(net[1:])] if net.startswith('@') else net
                                            for pin, net in pins.items()}, 'for': key})
            made.append(output)
        mapped_connect.append([instance, 'D', made[-1]])
        report.append(f'{key}: {len(form)} cells ({" ".join(kind for kind, _ in form)})')

    registers = [{'name': instance, 'key': eco_patch.register_key(instance), 'cell': 'sg13g2_sdfrbpq_1',
                  'q': patch['cells'][instance][1]['Q'], 'reset': patch['cells'][instance][1]['RESET_B']}
                 for instance in sorted(added)]
    if patch.get('new_gates'):
        raise SystemExit('eco_map: the patch needs a new clock gate, which no island holds')
    other = [item for item in patch['disconnect'] if item[1] != 'D']
    if other:
        raise SystemExit(f'eco_map: the patch rewires pins other than register data: {other}')
    used = {net for cell in mapped_cells for net in cell['inputs'].values()} | {item['reset'] for item in registers}
    record = {
        'cells': mapped_cells,
        'registers': registers,
        'disconnect': [[instance, pin] for instance, pin in patch['disconnect']],
        'connect': mapped_connect,
        'choices': {net: names for net, names in patch['choices'].items() if net in used},
        'clock_sinks': patch['clock_sinks'],
        'scan_flops': patch['scan_flops'],
    }
    (folder / 'mapped.json').write_text(json.dumps(record, indent=1) + '\n')
    write_tcl(folder / 'mapped.tcl', record)
    kinds = collections.Counter(cell['kind'] for cell in mapped_cells)
    lines = ['# Generated by flow/eco_map.py from the patch of flow/eco_patch.py; do not edit', *report,
             f'logic cells: {len(mapped_cells)} ({", ".join(f"{kind} {n}" for kind, n in sorted(kinds.items()))})',
             f'registers: {len(registers)}', f'candidates proved or refuted: {len(forms)}']
    (folder / 'mapped_report.txt').write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))


def write_tcl(path, record):
    """The mapped patch as commands of the ECO stage, names as the database keeps them."""
    def quote(name):
        return '{' + eco_patch.escape_odb(name) + '}'

    def nets(name):
        return '{' + ' '.join(quote(item) for item in record['choices'].get(name, [name])) + '}'

    lines = ['# Generated by flow/eco_map.py from the mapped patch; do not edit']
    for cell in record['cells']:
        pin, output = cell['output']
        lines.append(f'eco_cell {cell["name"]} {cell["cell"]} {pin} {quote(output)}')
        for input_pin, net in cell['inputs'].items():
            lines.append(f'eco_input {cell["name"]} {input_pin} {nets(net)}')
    for register in record['registers']:
        lines.append(f'eco_register {quote(register["name"])} {register["cell"]} {quote(register["q"])} '
                     f'{nets(register["reset"])}')
    for instance, pin in record['disconnect']:
        lines.append(f'eco_disconnect {quote(instance)} {pin}')
    for instance, pin, net in record['connect']:
        lines.append(f'eco_drive {quote(instance)} {pin} {quote(net)}')
    for instance, pin, kind, source in record['clock_sinks']:
        lines.append(f'eco_clock {quote(instance)} {pin} {kind} {quote(source)}')
    pathlib.Path(path).write_text('\n'.join(lines) + '\n')


def exhaustive(index, count):
    """Leaf index's column of the truth table over count leaves, repeated to fill the patterns."""
    patterns = numpy.arange(WORDS * 64, dtype=numpy.uint64)
    bits = ((patterns >> numpy.uint64(index)) & numpy.uint64(1)).reshape(WORDS, 64)
    return (bits << numpy.arange(64, dtype=numpy.uint64)).sum(axis=1, dtype=numpy.uint64)


def copied_form(patch, copied, cells):
    """The copied cone's cells in the order that builds it, as a form."""
    order = []
    outputs = {}
    pending = list(copied)
    while pending:
        for instance in list(pending):
            cell, pins = patch['cells'][instance]
            inputs = {pin: net for pin, net in pins.items() if pin in cells[cell]['inputs']}
            if all(net not in {pins_out for pins_out in
                               (patch['cells'][other][1][p] for other in pending if other != instance
                                for p in patch['cells'][other][1] if p in cells[patch['cells'][other][0]]['outputs'])}
                   for net in inputs.values()):
                output = next(net for pin, net in pins.items() if pin in cells[cell]['outputs'])
                outputs[output] = len(order)
                order.append((SPARE_KINDS[cell], inputs))
                pending.remove(instance)
    return [(kind, {pin: f'@{outputs[net]}' if net in outputs else net for pin, net in pins.items()})
            for kind, pins in order]


def aig_gate(graph, kind, values):
    if kind == 'inv':
        return values[0] ^ 1
    if kind == 'nand2':
        return graph.conj(values[0], values[1]) ^ 1
    if kind == 'nor2':
        return graph.disj(values[0], values[1]) ^ 1
    if kind == 'xor2':
        return graph.xor(values[0], values[1])
    if kind == 'aoi21':
        return graph.disj(graph.conj(values[0], values[1]), values[2]) ^ 1
    if kind == 'oai21':
        return graph.conj(graph.disj(values[0], values[1]), values[2]) ^ 1
    if kind == 'mux2':
        return graph.mux(values[2], values[1], values[0])
    raise SystemExit(f'eco_map: no graph for {kind}')


if __name__ == '__main__':
    main()
