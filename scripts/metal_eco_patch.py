#!/usr/bin/env python3
import argparse
import fnmatch
import json
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import REGISTER_SUFFIX, Netlist, base_cell, compile_function, read_liberty, simulate  # noqa: E402


# check points: register data, clock-gate enables, output ports and macro inputs
def clock_gate_of(netlist, instance):
    net = netlist.instances[instance][1].get('CLK', [None])[0]
    for _ in range(100):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        name = driver[0]
        kind = netlist.kind(name)
        if kind is None:
            return None
        if base_cell(netlist.instances[name][0]).startswith('ICG'):
            return name
        if kind['sequential'] or len(kind['inputs']) != 1:
            return None
        net = netlist.instances[name][1][kind['inputs'][0]][0]
    return None


def check_points(netlist):
    points = {}
    for key, name in netlist.registers.items():
        pins = netlist.instances[name][1]
        points[('D', key)] = (name, 'D', pins['D'][0])
        gate = clock_gate_of(netlist, name)
        if gate is not None:
            gate_pins = netlist.instances[gate][1]
            for pin in ('ENA', 'SE'):
                if gate_pins.get(pin):
                    points[(pin, key)] = (gate, pin, gate_pins[pin][0])
    for port, direction in netlist.ports.items():
        if direction == 'output':
            points[('port', port)] = (None, port, port)
    for name, (cell, pins) in netlist.instances.items():
        if netlist.kind(name) is not None:
            continue
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                if netlist.driver.get(net, (None,))[0] != name:
                    points[('macro', f'{name}/{pin}[{len(bits) - 1 - position}]')] = (name, pin, net)
    return points


def point_id(key):
    return ':'.join(key)


# a net that no gate drives, by the name that both netlists share
def source_of(netlist, net):
    if netlist.ports.get(net) == 'input':
        return f'port:{net}', False
    driver = netlist.driver.get(net)
    if driver is None:
        return f'undriven:{net}', False
    name, pin = driver
    kind = netlist.kind(name)
    if kind is None:
        return f'macro:{name}:{pin}', False
    if not kind['sequential']:
        return None
    if pin in ('Q', 'QN'):
        return f'register:{REGISTER_SUFFIX.sub("", name)}', pin == 'QN'
    return f'clock:{name}:{pin}', False


# covers of cell functions
def variable_table(index, count):
    table = 0
    for minterm in range(1 << count):
        if (minterm >> index) & 1:
            table |= 1 << minterm
    return table


def irredundant_cover(table, count):
    full = (1 << (1 << count)) - 1
    variables = [variable_table(index, count) for index in range(count)]

    def cofactors(function, index):
        shift = 1 << index
        low = function & ~variables[index] & full
        high = function & variables[index]
        return low | (low << shift), high | (high >> shift)

    def cover(lower, upper, index):
        if lower == 0:
            return [], 0
        if upper == full:
            return [{}], full
        index -= 1
        while index >= 0:
            if len({*cofactors(lower, index)}) > 1 or len({*cofactors(upper, index)}) > 1:
                break
            index -= 1
        lower0, lower1 = cofactors(lower, index)
        upper0, upper1 = cofactors(upper, index)
        cubes0, function0 = cover(lower0 & ~upper1 & full, upper0, index)
        cubes1, function1 = cover(lower1 & ~upper0 & full, upper1, index)
        rest = ((lower0 & ~function0) | (lower1 & ~function1)) & full
        cubes2, function2 = cover(rest, upper0 & upper1, index)
        literal = variables[index]
        function = ((function0 & ~literal) | (function1 & literal) | function2) & full
        cubes = [{**cube, index: 0} for cube in cubes0] + [{**cube, index: 1} for cube in cubes1] + cubes2
        return cubes, function

    return cover(table, table, count)[0]


class Covers:
    def __init__(self, cells):
        self.cells = cells
        self.known = {}

    def rows(self, cell, pin):
        key = (base_cell(cell), pin)
        if key not in self.known:
            kind = self.cells[key[0]]
            count = len(kind['inputs'])
            patterns = {name: variable_table(index, count) for index, name in enumerate(kind['inputs'])}
            full = (1 << (1 << count)) - 1
            table = compile_function(kind['outputs'][pin])(patterns, full) & full
            cubes = irredundant_cover(table, count)
            self.known[key] = [''.join(str(cube[index]) if index in cube else '-' for index in range(count))
                               + ' 1' for cube in cubes]
        return self.known[key]


# combinational logic as BLIF, cut at the shared sources
def cone_gates(netlist, roots):
    gates = []
    visited = set()
    sources = set()
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        source = source_of(netlist, net)
        if source is not None:
            sources.add(source[0])
            continue
        name = netlist.driver[net][0]
        if name in visited:
            continue
        visited.add(name)
        gates.append(name)
        kind = netlist.kind(name)
        pins = netlist.instances[name][1]
        for pin in kind['inputs']:
            if pins.get(pin):
                stack.append(pins[pin][0])
        for pin in kind['outputs']:
            if pins.get(pin):
                seen.add(pins[pin][0])
    return gates, sources


class Blif:
    def __init__(self, source_names, covers):
        self.source_names = source_names
        self.covers = covers
        self.lines = ['.names const0', '.names const1', '1']
        self.outputs = []

    # one netlist's gates; returns the BLIF name of any of its nets
    def add(self, netlist, gates, tag):
        names = {"1'b0": 'const0', "1'b1": 'const1'}
        driven = set()

        def local(net):
            if net not in names:
                names[net] = f'{tag}{len(names)}'
                source = source_of(netlist, net) if net not in driven else None
                if source is not None:
                    self.lines.append(f'.names {self.source_names[source[0]]} {names[net]}')
                    self.lines.append('0 1' if source[1] else '1 1')
            return names[net]

        for gate in gates:
            kind = netlist.kind(gate)
            pins = netlist.instances[gate][1]
            driven.update(pins[pin][0] for pin in kind['outputs'] if pins.get(pin))
        for gate in gates:
            cell, pins = netlist.instances[gate]
            kind = netlist.kind(gate)
            inputs = [local(pins[pin][0]) if pins.get(pin) else 'const0' for pin in kind['inputs']]
            for pin in kind['outputs']:
                if pins.get(pin):
                    self.lines.append(f'.names {" ".join(inputs)} {local(pins[pin][0])}')
                    self.lines.extend(self.covers.rows(cell, pin))
        return local

    def output(self, name, *nets):
        self.outputs.append(name)
        self.lines.append(f'.names {" ".join(nets)} {name}')
        self.lines.extend(['1 1'] if len(nets) == 1 else ['10 1', '01 1'])

    def write(self, path):
        inputs = [name for name in self.source_names.values() if not name.startswith('const')]
        with open(path, 'w') as stream:
            stream.write('.model top\n.inputs ' + ' '.join(inputs) + '\n.outputs ' + ' '.join(self.outputs) + '\n')
            stream.write('\n'.join(self.lines) + '\n.end\n')
        return inputs


# proofs: every output of a miter is the exclusive or of two nets and must be constant zero
class Prover:
    def __init__(self, abc, folder, cells, hold):
        self.abc = abc
        self.folder = Path(folder)
        self.folder.mkdir(parents=True, exist_ok=True)
        self.covers = Covers(cells)
        self.hold = hold

    def run(self, commands):
        result = subprocess.run([self.abc, '-c', commands], cwd=self.folder, capture_output=True, text=True)
        if result.returncode != 0 or re.search(r'^(Error|Cannot|.*[Ff]ailed to)', result.stdout, re.M):
            raise SystemExit(f'{self.abc} failed on "{commands}":\n{result.stdout[-2000:]}{result.stderr[-2000:]}')
        return result.stdout

    # pairs: (label, (netlist, net), (netlist, net)); returns the labels that differ, each with a
    # counterexample by source name
    def miter(self, name, pairs):
        netlists = []
        roots = {}
        for _, *sides in pairs:
            for netlist, net in sides:
                if all(netlist is not known for known in netlists):
                    netlists.append(netlist)
                roots.setdefault(id(netlist), []).append(net)
        parts = []
        sources = set()
        for netlist in netlists:
            gates, found = cone_gates(netlist, roots[id(netlist)])
            parts.append((netlist, gates))
            sources |= found
        source_names = {source: f's{index}' for index, source in enumerate(sorted(sources))}
        for source in self.hold:
            if source in source_names:
                source_names[source] = 'const' + str(self.hold[source])
        blif = Blif(source_names, self.covers)
        locals_by_netlist = {id(netlist): blif.add(netlist, gates, f'n{index}_')
                             for index, (netlist, gates) in enumerate(parts)}
        for index, (_, (first, first_net), (second, second_net)) in enumerate(pairs):
            blif.output(f'p{index}', locals_by_netlist[id(first)](first_net),
                        locals_by_netlist[id(second)](second_net))
        inputs = blif.write(self.folder / f'{name}.blif')
        self.run(f'read_blif {name}.blif; strash; &get; &fraig; &put; write_blif {name}_swept.blif')
        (self.folder / f'{name}.blif').unlink()

        text = (self.folder / f'{name}_swept.blif').read_text().replace('\\\n', ' ').split('\n')
        open_outputs = []
        for index, line in enumerate(text):
            words = line.split()
            if words[:1] == ['.names'] and re.fullmatch(r'po\d+', words[-1]):
                if len(words) > 2 or text[index + 1].strip() == '1':
                    open_outputs.append(int(words[-1][2:]))
        differ = {}
        for output in sorted(open_outputs):
            cex = self.folder / f'{name}_{output}.cex'
            cex.unlink(missing_ok=True)
            log = self.run(f'read_blif {name}_swept.blif; strash; cone -O {output}; sat; write_cex -n {cex.name}')
            if 'UNSATISFIABLE' in log:
                continue
            if 'SATISFIABLE' not in log or not cex.exists():
                raise SystemExit(f'miter {name}: output {output} is undecided')
            pattern = {}
            for word in cex.read_text().split():
                match = re.fullmatch(r'pi(\d+)=([01])', word)
                if match:
                    pattern[inputs[int(match.group(1))]] = int(match.group(2))
            by_source = {source: pattern[local] for source, local in source_names.items() if local in pattern}
            differ[pairs[output][0]] = by_source
        return differ


# simulation leaves. Half of the columns lie near the counterexamples, each a counterexample with a few
# leaves flipped; the rest hold whole buses near all zeros or all ones, since terms such as a counter's
# all-ones value are never seen in uniform patterns.
BUS_INDEX = re.compile(r'\[\d+\]$')


def biased_leaf(seed, width, patterns):
    mask = (1 << width) - 1
    block = width // 2 // max(len(patterns), 1)
    blocks = [((1 << block) - 1) << (index * block) for index in range(len(patterns))]
    exact = sum(1 << (index * block) for index in range(len(patterns)))
    buses = {}

    def leaf(key):
        generator = random.Random(f'{seed}:{key}')
        bus = BUS_INDEX.sub('', key)
        if bus not in buses:
            bus_generator = random.Random(f'{seed}:bus:{bus}')
            held = bus_generator.getrandbits(width) | bus_generator.getrandbits(width)
            buses[bus] = (held, bus_generator.getrandbits(width))
        held, level = buses[bus]
        flips = mask
        for _ in range(4):
            flips &= generator.getrandbits(width)
        value = (held & (level ^ flips)) | (~held & mask & generator.getrandbits(width))
        present = ones = 0
        for index, pattern in enumerate(patterns):
            if key in pattern:
                present |= blocks[index]
                ones |= blocks[index] if pattern[key] else 0
        flips &= generator.getrandbits(width) & ~exact
        return (value & ~present) | ((ones ^ flips) & present)

    return leaf


# spare functions
SPARE_FUNCTIONS = {
    'INV': (('A',), lambda mask, a: mask ^ a),
    'BUF': (('A',), lambda mask, a: a),
    'NAND2': (('A', 'B'), lambda mask, a, b: mask ^ (a & b)),
    'NOR2': (('A', 'B'), lambda mask, a, b: mask ^ (a | b)),
    'XOR2': (('A', 'B'), lambda mask, a, b: a ^ b),
    'AOI22': (('A1', 'A2', 'B1', 'B2'), lambda mask, a1, a2, b1, b2: mask ^ ((a1 & a2) | (b1 & b2))),
    'OAI22': (('A1', 'A2', 'B1', 'B2'), lambda mask, a1, a2, b1, b2: mask ^ ((a1 | a2) & (b1 | b2))),
}
SPARE_ROLES = {'inv0': 'INV', 'inv1': 'INV', 'nand0': 'NAND2', 'nand1': 'NAND2', 'nor0': 'NOR2', 'nor1': 'NOR2',
               'aoi22': 'AOI22', 'oai22': 'OAI22', 'xor': 'XOR2', 'buf': 'BUF'}


# the routed netlist with its simulated values, for rewired regions
class Logic:
    def __init__(self, netlist, values, mask):
        self.netlist = netlist
        self.values = values
        self.mask = mask
        self.functions = {}

    def function(self, cell, pin):
        key = (base_cell(cell), pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.netlist.cells[key[0]]['outputs'][pin])
        return self.functions[key]

    def combinational(self, instance):
        kind = self.netlist.kind(instance)
        return kind is not None and not kind['sequential']

    def outputs(self, instance):
        pins = self.netlist.instances[instance][1]
        return [pins[pin][0] for pin in self.netlist.kind(instance)['outputs'] if pins.get(pin)]

    # gates in the fan-out of a gate, in order, and the pins of registers, macros and ports they reach
    def fanout(self, gate, limit):
        gates = {gate}
        sinks = set()
        stack = self.outputs(gate)
        nets = set(stack)
        while stack:
            net = stack.pop()
            if self.netlist.ports.get(net) == 'output':
                sinks.add((None, net, net))
            for instance, pin in self.netlist.loads.get(net, []):
                if not self.combinational(instance):
                    sinks.add((instance, pin, net))
                elif instance not in gates:
                    gates.add(instance)
                    if len(gates) > limit:
                        return None
                    for output in self.outputs(instance):
                        nets.add(output)
                        stack.append(output)
        order = []
        placed = set()

        def visit(instance):
            if instance in placed:
                return
            placed.add(instance)
            pins = self.netlist.instances[instance][1]
            for pin in self.netlist.kind(instance)['inputs']:
                driver = self.netlist.driver.get(pins[pin][0]) if pins.get(pin) else None
                if driver is not None and driver[0] in gates and driver[0] != gate:
                    visit(driver[0])
            order.append(instance)

        visit(gate)
        for instance in sorted(gates):
            visit(instance)
        return order, sinks, nets

    def evaluate(self, order, cut, value):
        local = {}
        for instance in order:
            cell, pins = self.netlist.instances[instance]
            kind = self.netlist.kind(instance)
            inputs = {}
            for pin in kind['inputs']:
                if not pins.get(pin):
                    continue
                net = pins[pin][0]
                inputs[pin] = value if (instance, pin) == cut else local.get(net, self.values.get(net, 0))
            for pin in kind['outputs']:
                if pins.get(pin) and kind['outputs'][pin] is not None:
                    local[pins[pin][0]] = self.function(cell, pin)(inputs, self.mask) & self.mask
        return local


# the smallest circuit of spare functions over existing nets that gives a required value
# wherever it is cared for; refs are ('net', name), ('tie', 0 or 1) or ('gate', index)
class Resynthesis:
    def __init__(self, pool, pairs_pool, mask):
        self.pool = pool
        self.mask = mask
        self.single = []
        self.products = []
        self.sums = []
        self.near = []
        for index, (first, first_value) in enumerate(pairs_pool):
            if index == 60:
                self.near = list(self.single)
            self.single.append((mask ^ first_value, ('INV', (first,))))
            self.products.append((first_value, (first, first)))
            self.sums.append((first_value, (first, first)))
            for second, second_value in pairs_pool[index + 1:]:
                both = first_value & second_value
                either = first_value | second_value
                self.single.append((mask ^ both, ('NAND2', (first, second))))
                self.single.append((mask ^ either, ('NOR2', (first, second))))
                self.single.append((first_value ^ second_value, ('XOR2', (first, second))))
                self.products.append((both, (first, second)))
                self.sums.append((either, (first, second)))

    @staticmethod
    def allowed(refs, excluded):
        return all(ref[0] != 'net' or ref[1] not in excluded for ref in refs)

    def solve(self, required, care, excluded, budget):
        mask = self.mask
        inverse = mask ^ required
        if required & care == 0:
            return [], ('tie', 0)
        if inverse & care == 0:
            return [], ('tie', 1)
        for ref, value in self.pool:
            if (value ^ required) & care == 0 and ref[1] not in excluded:
                return [], ref
        if budget < 1:
            return None
        found = self.one_gate(required, care, excluded)
        if found is not None:
            return [found], ('gate', 0)
        if budget < 2:
            return None
        found = self.one_gate(inverse, care, excluded)
        if found is not None:
            return [found, ('INV', (('gate', 0),))], ('gate', 1)
        found = self.two_gates(required, care, excluded)
        if found is not None:
            return found, ('gate', 1)
        return None

    def one_gate(self, required, care, excluded):
        for value, gate in self.single:
            if (value ^ required) & care == 0 and self.allowed(gate[1], excluded):
                return gate
        inverse = self.mask ^ required
        ones = required & care
        zeros = inverse & care

        # AOI22: both products low where the output is high, one high elsewhere
        products = [(value, refs) for value, refs in self.products
                    if value & ones == 0 and value & zeros and self.allowed(refs, excluded)]
        products.sort(key=lambda item: -bin(item[0] & zeros).count('1'))
        for index, (first, first_refs) in enumerate(products[:300]):
            rest = zeros & ~first
            for second, second_refs in products[index:300]:
                if rest & ~second == 0:
                    return ('AOI22', first_refs + second_refs)

        # OAI22: both sums high where the output is low, one low elsewhere
        sums = [(value, refs) for value, refs in self.sums
                if zeros & ~value == 0 and ones & ~value and self.allowed(refs, excluded)]
        sums.sort(key=lambda item: -bin(ones & ~item[0]).count('1'))
        for index, (first, first_refs) in enumerate(sums[:300]):
            for second, second_refs in sums[index:300]:
                if first & second & ones == 0:
                    return ('OAI22', first_refs + second_refs)
        return None

    # a NAND2, NOR2 or XOR2 of one gate and an existing net
    def two_gates(self, required, care, excluded):
        mask = self.mask
        inverse = mask ^ required
        for top in ('NAND2', 'NOR2'):
            tried = 0
            for ref, value in self.pool:
                if ref[1] in excluded:
                    continue
                if top == 'NAND2':
                    if inverse & care & ~value:
                        continue
                    window = value & care
                else:
                    if value & required & care:
                        continue
                    window = ~value & care & mask
                wanted = inverse & window
                tried += 1
                if tried > 20:
                    break
                for gate_value, gate in self.near or self.single:
                    if gate_value & window == wanted and self.allowed(gate[1], excluded) and ref not in gate[1]:
                        return [gate, (top, (('gate', 0), ref))]
        if care != mask:
            return None
        exact = {}
        for gate_value, gate in self.near or self.single:
            exact.setdefault(gate_value, gate)
        for ref, value in self.pool:
            gate = exact.get(required ^ value)
            if gate is not None and ref[1] not in excluded and self.allowed(gate[1], excluded) and ref not in gate[1]:
                return [gate, ('XOR2', (('gate', 0), ref))]
        return None


# a new net's cone, down to nets that the routed netlist has, mapped by ABC onto the spare functions
GENLIB = '''GATE ZERO 1 Y=CONST0;
GATE ONE 1 Y=CONST1;
GATE INV 1 Y=!A; PIN * INV 1 999 1 0 1 0
GATE BUF 1 Y=A; PIN * NONINV 1 999 1 0 1 0
GATE NAND2 1 Y=!(A*B); PIN * INV 1 999 1 0 1 0
GATE NOR2 1 Y=!(A+B); PIN * INV 1 999 1 0 1 0
GATE XOR2 1 Y=A*!B+!A*B; PIN * UNKNOWN 1 999 1 0 1 0
GATE AOI22 1 Y=!(A1*A2+B1*B2); PIN * INV 1 999 1 0 1 0
GATE OAI22 1 Y=!((A1+A2)*(B1+B2)); PIN * INV 1 999 1 0 1 0
'''


def map_cone(prover, new, net, new_values, lookup, mask, name):
    frontier = {}
    gates = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        value = new_values[current]
        if current != net or new.driver.get(current) is None:
            if value in (0, mask):
                frontier[current] = ('tie', int(value == mask))
                continue
            for polarity, wanted in ((True, value), (False, mask ^ value)):
                match = lookup(wanted)
                if match is not None:
                    frontier[current] = ('net', match, polarity)
                    break
            if current in frontier:
                continue
        driver = new.driver.get(current)
        kind = new.kind(driver[0]) if driver else None
        if kind is None or kind['sequential']:
            return None
        gates.append(driver[0])
        pins = new.instances[driver[0]][1]
        stack.extend(pins[pin][0] for pin in kind['inputs'] if pins.get(pin))

    names = {}
    inputs = []
    lines = []
    for index, (current, entry) in enumerate(sorted(frontier.items())):
        names[current] = f'f{index}'
        if entry[0] == 'tie':
            lines += [f'.names f{index}'] + (['1'] if entry[1] else [])
        else:
            inputs.append((f'i{index}', entry[1]))
            lines += [f'.names i{index} f{index}', '1 1' if entry[2] else '0 1']

    def local(current):
        return names.setdefault(current, f'w{len(names)}')

    for gate in gates:
        cell, pins = new.instances[gate]
        kind = new.kind(gate)
        ins = [local(pins[pin][0]) for pin in kind['inputs'] if pins.get(pin)]
        for pin in kind['outputs']:
            if pins.get(pin):
                lines.append(f'.names {" ".join(ins)} {local(pins[pin][0])}')
                lines.extend(prover.covers.rows(cell, pin))
    lines += [f'.names {local(net)} out', '1 1']
    (prover.folder / 'spares.genlib').write_text(GENLIB)
    (prover.folder / f'{name}.blif').write_text(
        '.model cone\n.inputs ' + ' '.join(local_name for local_name, _ in inputs) + '\n.outputs out\n'
        + '\n'.join(lines) + '\n.end\n')
    prover.run(f'read_library spares.genlib; read_blif {name}.blif; strash; dch; map -a; '
               f'write_blif {name}_mapped.blif')

    by_input = dict(inputs)
    refs = {}
    result = []
    text = (prover.folder / f'{name}_mapped.blif').read_text().replace('\\\n', ' ')
    for line in text.split('\n'):
        words = line.split()
        if words[:1] != ['.gate']:
            continue
        connections = dict(word.split('=', 1) for word in words[2:])
        output = connections.pop('Y')
        if words[1] in ('ZERO', 'ONE'):
            refs[output] = ('tie', int(words[1] == 'ONE'))
            continue
        pins = SPARE_FUNCTIONS[words[1]][0]
        result.append((words[1], tuple(connections[pin] for pin in pins)))
        refs[output] = ('gate', len(result) - 1)
    aliases = {target: source for source, target in re.findall(r'\.names (\S+) (\S+)\n1 1', text)}

    def resolve(local_name):
        while local_name in aliases:
            local_name = aliases[local_name]
        if local_name in by_input:
            return ('net', by_input[local_name])
        return refs[local_name]

    gates_out = [(kind, tuple(resolve(item) for item in items)) for kind, items in result]
    return gates_out, resolve('out')


# places of cells and pins
def read_lef(paths):
    macros = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = {'size': (0.0, 0.0), 'pins': {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == 'SIZE':
                    macro['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'RECT' and pin is not None:
                    x1, y1, x2, y2 = (float(word) for word in words[-5:-1])
                    box = macro['pins'].get(pin, (x1, y1, x2, y2))
                    macro['pins'][pin] = (min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2))
    return macros


def read_def(path):
    units = 1000.0
    components = {}
    ports = {}
    section = None
    statement = ''
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = float(line.split()[3])
                elif line.startswith('COMPONENTS '):
                    section = 'components'
                elif line.startswith('PINS '):
                    section = 'pins'
                elif line.startswith('NETS ') or line.startswith('SPECIALNETS '):
                    break
                continue
            if line.startswith('END '):
                section = None
                continue
            statement += line
            if ';' not in line:
                continue
            words = statement.replace('(', ' ').replace(')', ' ').split()
            statement = ''
            place = next((index for index, word in enumerate(words) if word in ('PLACED', 'FIXED')), None)
            if place is None:
                continue
            name = words[1].replace('\\', '')
            x, y = float(words[place + 1]) / units, float(words[place + 2]) / units
            if section == 'components':
                components[name] = (words[2], x, y, words[place + 3])
            else:
                ports[name] = (x, y)
    return components, ports


class Placement:
    def __init__(self, netlist, components, ports, macros):
        self.netlist = netlist
        self.components = components
        self.ports = ports
        self.macros = macros

    def pin(self, instance, pin):
        if instance is None:
            return self.ports.get(pin)
        if instance not in self.components:
            return None
        master, x, y, orientation = self.components[instance]
        macro = self.macros.get(master)
        if macro is None:
            return (x, y)
        width, height = macro['size']
        box = macro['pins'].get(pin)
        px, py = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else (width / 2, height / 2)
        if orientation in ('S', 'FN'):
            px = width - px
        if orientation in ('S', 'FS'):
            py = height - py
        return (round(x + px, 3), round(y + py, 3))

    def net_pins(self, net):
        places = []
        driver = self.netlist.driver.get(net)
        if driver is not None:
            places.append(self.pin(*driver))
        places += [self.pin(instance, pin) for instance, pin in self.netlist.loads.get(net, [])]
        if net in self.netlist.ports:
            places.append(self.ports.get(net))
        return [place for place in places if place is not None]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def read_spares(path, netlist):
    spares = []
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != ['cluster', 'kind', 'x_um', 'y_um', 'cells']:
            raise SystemExit(f'{path}: unexpected header {header}')
        for line in stream:
            if not line.strip():
                continue
            cluster, kind, x, y, cells = line.rstrip('\n').split('\t')
            ties = {0: f'{cluster}_lo', 1: f'{cluster}_hi'}
            for name in cells.split(','):
                role = name[len(cluster) + 1:]
                if role not in SPARE_ROLES:
                    continue
                if name not in netlist.instances:
                    raise SystemExit(f'spare {name} of the map is not in the netlist')
                cell, pins = netlist.instances[name]
                function = SPARE_ROLES[role]
                if not base_cell(cell).startswith(function):
                    raise SystemExit(f'spare {name} is a {cell}, not a {function}')
                kind = netlist.kind(name)
                inputs = [pins.get(pin, [None])[0] for pin in SPARE_FUNCTIONS[function][0]]
                free = all(net in ties.values() for net in inputs) \
                    and not any(pins.get(pin) for pin in kind['outputs'])
                spares.append({'instance': name, 'cluster': cluster, 'role': role, 'function': function,
                               'master': cell, 'centre': (float(x), float(y)), 'ties': ties, 'free': free})
    return spares


# cuts: a pin of the changed logic takes a new source, so that every register, macro and port pin
# behind it gets its new value and all others keep theirs
def cut_candidates(logic, sink, depth):
    instance, _, net = sink
    found = [] if instance is None else [('sink', sink)]
    levels = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop(0)
        driver = logic.netlist.driver.get(current)
        if driver is None or not logic.combinational(driver[0]):
            continue
        gate = driver[0]
        pins = logic.netlist.instances[gate][1]
        for pin in logic.netlist.kind(gate)['inputs']:
            if not pins.get(pin):
                continue
            found.append(('pin', (gate, pin, pins[pin][0])))
            if levels[current] + 1 < depth and pins[pin][0] not in levels:
                levels[pins[pin][0]] = levels[current] + 1
                queue.append(pins[pin][0])
    return found


def requirement(logic, candidate, targets, limit):
    mask = logic.mask
    kind, item = candidate
    if kind == 'sink':
        gates, sinks, nets = [], {item}, set()
        low, high = {item[2]: 0}, {item[2]: mask}
    else:
        region = logic.fanout(item[0], limit)
        if region is None:
            return None
        gates, sinks, nets = region
        low = logic.evaluate(gates, item[:2], 0)
        high = logic.evaluate(gates, item[:2], mask)
    required = care = 0
    for sink in sinks:
        net = sink[2]
        original = logic.values.get(net, 0)
        target = targets.get(sink, original)
        wrong_low = low.get(net, original) ^ target
        wrong_high = high.get(net, original) ^ target
        if wrong_low & wrong_high:
            return None
        need_high = wrong_low & ~wrong_high & mask
        need_low = wrong_high & ~wrong_low & mask
        if need_high & care & ~required or need_low & required:
            return None
        required |= need_high
        care |= need_high | need_low
    return {'required': required, 'care': care, 'sinks': sinks, 'gates': set(gates), 'nets': nets}


def fanin_nets(netlist, net, depth):
    levels = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop(0)
        driver = netlist.driver.get(current)
        kind = netlist.kind(driver[0]) if driver else None
        if kind is None or kind['sequential'] or levels[current] >= depth:
            continue
        pins = netlist.instances[driver[0]][1]
        for pin in kind['inputs']:
            if pins.get(pin) and pins[pin][0] not in levels:
                levels[pins[pin][0]] = levels[current] + 1
                queue.append(pins[pin][0])
    return levels


def ranked_pool(logic, new, new_values, changed, old_points, new_points, value_index):
    mask = logic.mask
    ranks = {}

    def add(net, rank):
        value = logic.values.get(net)
        if net.startswith("1'b") or value is None or value in (0, mask):
            return
        if ranks.get(net, rank + 1) > rank:
            ranks[net] = rank

    # cones of the changed pins, the next-state logic of their buses and the routed nets that
    # the new cones hold
    for sink in changed:
        for net, level in fanin_nets(logic.netlist, sink[2], 8).items():
            add(net, level)
    buses = {BUS_INDEX.sub('', key[1]) for sink in changed for key in changed[sink]['keys']}
    for key, point in old_points.items():
        if key[0] in ('D', 'ENA') and BUS_INDEX.sub('', key[1]) in buses:
            for net, level in fanin_nets(logic.netlist, point[2], 4).items():
                add(net, level)
    for sink in changed:
        for key in changed[sink]['keys']:
            for net in fanin_nets(new, new_points[key][2], 10):
                for match in value_index.get(new_values[net], [])[:1]:
                    add(match, 1)

    pool = []
    values = set()
    for net in sorted(ranks, key=lambda item: (ranks[item], item)):
        if logic.values[net] not in values:
            values.add(logic.values[net])
            pool.append((('net', net), logic.values[net]))
    return pool


SPARE_CELLS = {'INV': 'INVx2', 'BUF': 'BUFx2', 'NAND2': 'NAND2x1', 'NOR2': 'NOR2x1', 'XOR2': 'XOR2x1',
               'AOI22': 'AOI22x1', 'OAI22': 'OAI22x1'}


# the routed netlist with patch gates and cut pins, sharing all that the patch leaves alone
class PatchedView:
    def __init__(self, netlist, gates, cuts):
        self.cells = netlist.cells
        self.ports = netlist.ports
        self.loads = netlist.loads
        self.instances = dict(netlist.instances)
        self.driver = dict(netlist.driver)
        for index, gate in enumerate(gates):
            pins = {pin: [self.net(ref)] for pin, ref in zip(SPARE_FUNCTIONS[gate['function']][0], gate['inputs'])}
            pins['Y'] = [f'patch{index}']
            self.instances[f'patch{index}'] = (SPARE_CELLS[gate['function']], pins)
            self.driver[f'patch{index}'] = (f'patch{index}', 'Y')
        for cut in cuts:
            instance, pin = cut['sink']
            cell, pins = self.instances[instance]
            self.instances[instance] = (cell, {**pins, pin: [self.net(cut['source'])]})

    @staticmethod
    def net(ref):
        if ref[0] == 'net':
            return ref[1]
        if ref[0] == 'tie':
            return f"1'b{ref[1]}"
        return f'patch{ref[1]}'

    def kind(self, instance):
        return self.cells.get(base_cell(self.instances[instance][0]))

    def sink_net(self, sink):
        instance, pin, net = sink
        if instance is None or self.kind(instance) is None:
            return net
        return self.instances[instance][1][pin][0]


def derive_patch(logic, new, new_values, changed, old_points, new_points, value_index, prover, limit):
    mask = logic.mask
    engines = {}
    for sink in changed:
        pool = ranked_pool(logic, new, new_values, {sink: changed[sink]}, old_points, new_points, value_index)
        engines[sink] = Resynthesis(pool[:800], pool[:150], mask)
    targets = {sink: item['target'] for sink, item in changed.items()}
    gates = []
    cuts = []
    blocked = set()
    taken_gates = set()
    taken_sinks = set()
    protected = set()
    remaining = set(changed)
    rejected = set()

    def value_of(ref, extra=()):
        if ref[0] == 'net':
            return logic.values[ref[1]]
        if ref[0] == 'tie':
            return mask if ref[1] else 0
        return (gates + list(extra))[ref[1]]['value']

    def prepare(solution, output):
        start = len(gates)
        added = []

        def place(ref):
            return ('patch', start + ref[1]) if ref[0] == 'gate' else ref

        for function, refs in solution:
            refs = tuple(place(ref) for ref in refs)
            value = SPARE_FUNCTIONS[function][1](mask, *(value_of(ref, added) for ref in refs)) & mask
            added.append({'function': function, 'inputs': refs, 'value': value})
        return added, place(output)

    # a cut is taken only once its region is proved: simulation alone cannot rule out a match by chance
    def proved(candidate, need, added, source):
        cut = {'sink': candidate[1][:2], 'source': source}
        view = PatchedView(logic.netlist, gates + added, cuts + [cut])
        pairs = [(sink, (view, view.sink_net(sink)),
                  (new, changed[sink]['new_net']) if sink in changed else (logic.netlist, sink[2]))
                 for sink in sorted(need['sinks'], key=str)]
        return not prover.miter(f'cut{len(cuts)}', pairs)

    while remaining:
        options = []
        seen = set()
        for sink in sorted(remaining, key=str):
            for depth_rank, candidate in enumerate(cut_candidates(logic, sink, 4)):
                if candidate in seen or candidate in rejected \
                        or (candidate[0] == 'sink' and logic.netlist.kind(candidate[1][0]) is None):
                    continue
                seen.add(candidate)
                need = requirement(logic, candidate, targets, limit)
                if need is None or need['care'] == 0:
                    continue
                fixes = need['sinks'] & remaining
                if not fixes or need['gates'] & taken_gates or need['sinks'] & taken_sinks \
                        or need['nets'] & protected:
                    continue
                current = logic.values.get(candidate[1][2], 0)
                if (current ^ need['required']) & need['care'] == 0:
                    continue
                found = engines[sink].solve(need['required'], need['care'], need['nets'] | blocked, 2)
                if found is not None:
                    cost = len(found[0]) + 1
                    options.append(((cost / len(fixes), cost, -bin(need['care']).count('1'), depth_rank),
                                    candidate, need, found))

        # the new cone of a changed pin, mapped onto spares
        for sink in sorted(remaining, key=str):
            if logic.netlist.kind(sink[0]) is None or ('sink', sink) in rejected:
                continue
            candidate = ('sink', sink)
            need = requirement(logic, candidate, targets, limit)
            if need['sinks'] & taken_sinks:
                continue

            def lookup(value):
                return next((net for net in value_index.get(value, []) if net not in blocked), None)

            mapped = map_cone(prover, new, changed[sink]['new_net'], new_values, lookup, mask, f'cone{len(cuts)}')
            if mapped is not None:
                cost = len(mapped[0]) + 1
                options.append(((cost, cost, 0, 0), candidate, need, mapped))

        options.sort(key=lambda option: (option[0], str(option[1])))
        for _, candidate, need, (solution, output) in options:
            added, source = prepare(solution, output)
            if (value_of(source, added) ^ need['required']) & need['care']:
                raise SystemExit(f'patch for {candidate} does not give the required value')
            if proved(candidate, need, added, source):
                break
            rejected.add(candidate)
        else:
            raise SystemExit(f'no proved cut for {len(remaining)} changed pins, '
                             f'such as {sorted(remaining, key=str)[0]}')

        gates.extend(added)
        protected.update(ref[1] for gate in added for ref in gate['inputs'] if ref[0] == 'net')
        cuts.append({'sink': candidate[1][:2], 'old_net': candidate[1][2], 'source': source,
                     'fixes': sorted(need['sinks'] & remaining, key=str), 'region': need['nets']})
        print(f'cut {candidate[1][0]}/{candidate[1][1]} with {len(added)} gates, '
              f'for {len(need["sinks"] & remaining)} changed pins, after {len(rejected)} rejected')
        remaining -= need['sinks']
        taken_gates |= need['gates']
        taken_sinks |= need['sinks']
        blocked |= need['nets']
        if source[0] == 'patch':
            for engine in engines.values():
                engine.pool.insert(0, (source, value_of(source)))
    return gates, cuts, blocked


# each patch gate on a free spare of its function, the sum of distances to the pins it reads and
# drives made small; an input may take any routed net of the same value
def assign_spares(gates, cuts, spares, placement, alternatives):
    free = {}
    for spare in spares:
        if spare['free']:
            spare['place'] = placement.pin(spare['instance'], 'Y') or spare['centre']
            free.setdefault(spare['function'], []).append(spare)
    consumers = {index: [] for index in range(len(gates))}
    driven = {index: [] for index in range(len(gates))}
    for index, gate in enumerate(gates):
        for ref in gate['inputs']:
            if ref[0] == 'patch':
                consumers[ref[1]].append(index)
    for cut in cuts:
        if cut['source'][0] == 'patch':
            driven[cut['source'][1]].append(placement.pin(*cut['sink']))
    net_places = {}

    def reach(net, place):
        if net not in net_places:
            net_places[net] = placement.net_pins(net)
        return min((distance(place, other) for other in net_places[net]), default=0.0)

    def cost(index, spare, assigned):
        place = spare['place']
        total = 0.0
        for ref in gates[index]['inputs']:
            if ref[0] == 'net':
                total += min(reach(net, place) for net in alternatives[ref[1]])
            elif ref[0] == 'patch' and ref[1] in assigned:
                total += distance(place, assigned[ref[1]]['place'])
        total += sum(distance(place, other) for other in driven[index] if other is not None)
        total += sum(distance(place, assigned[other]['place']) for other in consumers[index] if other in assigned)
        return total

    assigned = {}
    for index in reversed(range(len(gates))):
        options = [spare for spare in free.get(gates[index]['function'], []) if spare not in assigned.values()]
        if not options:
            raise SystemExit(f'no free spare {gates[index]["function"]} left')
        assigned[index] = min(options, key=lambda spare: cost(index, spare, assigned))

    # moves and swaps while they shorten the wiring
    for _ in range(20):
        improved = False
        for index in range(len(gates)):
            function = gates[index]['function']
            current = cost(index, assigned[index], assigned)
            nearby = sorted(free[function], key=lambda item: distance(item['place'], assigned[index]['place']))
            for spare in nearby[:60]:
                holder = next((other for other, taken in assigned.items() if taken is spare), None)
                if holder == index:
                    continue
                before = current + (cost(holder, spare, assigned) if holder is not None else 0.0)
                trial = dict(assigned)
                trial[index] = spare
                if holder is not None:
                    trial[holder] = assigned[index]
                after = cost(index, spare, trial) + (cost(holder, trial[holder], trial) if holder is not None else 0.0)
                if after < before - 1e-6:
                    assigned = trial
                    current = cost(index, spare, assigned)
                    improved = True
        if not improved:
            break

    # nearest routed net of each input's value
    choices = {}
    for index, gate in enumerate(gates):
        for position, ref in enumerate(gate['inputs']):
            if ref[0] == 'net':
                choices[(index, position)] = min(alternatives[ref[1]],
                                                 key=lambda net: (reach(net, assigned[index]['place']), net))
    return assigned, choices


def nearest_tie(spares, place, level):
    spare = min(spares, key=lambda item: (distance(item['centre'], place), item['cluster']))
    return spare['ties'][level]


# the routed netlist with the patch, as Verilog
SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f'\\{name} '


def write_patched_verilog(source, target, netlist, changes, new_nets):
    with open(source) as stream:
        text = stream.read()
    edits = []
    for instance, pins in changes.items():
        cell, connections = netlist.instances[instance]
        pattern = re.compile(r'^[ \t]*' + re.escape(cell) + r'\s+' + re.escape(verilog_name(instance).rstrip())
                             + r'\s*\(.*?\);[ \t]*$', re.M | re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            raise SystemExit(f'{source}: found the cell {instance} {len(matches)} times')
        merged = {pin: bits[0] for pin, bits in connections.items() if bits}
        merged.update(pins)
        body = ',\n    '.join(f'.{pin}({verilog_name(net)})' for pin, net in merged.items())
        edits.append((matches[0].start(), matches[0].end(), f' {cell} {verilog_name(instance)} ({body});'))
    header = re.search(r'^\s*module\b.*?\);[ \t]*$', text, re.M | re.S)
    edits.append((header.end(), header.end(), ''.join(f'\n  wire {net};' for net in new_nets)))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(target, 'w') as stream:
        stream.write(text)


def tcl_word(text):
    return '{' + text + '}'


TCL_PROCEDURES = r'''
# Spares and their tie nets are dont_touch: the flag is lifted for each connection and set again.
proc eco_metal_connect {block instance pin net_name {old_name ""}} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "no cell $instance"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "no pin $instance/$pin or net $net_name"
  }
  set old [$iterm getNet]
  if {$old_name ne "" && ($old eq "NULL" || [string map {\\ ""} [$old getName]] ne $old_name)} {
    error "$instance/$pin is not on $old_name"
  }
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

foreach name $eco_metal_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach entry $eco_metal_spare_pins {
  eco_metal_connect $block {*}$entry
}
foreach entry $eco_metal_cuts {
  lassign $entry instance pin old_net new_net
  eco_metal_connect $block $instance $pin $new_net $old_net
}
'''


def write_tcl(path, patch):
    def listing(name, rows):
        return [f'set {name} {{'] + [f'  {row}' for row in rows] + ['}']

    spare_pins = [(spare['instance'], pin, net) for spare in patch['spares']
                  for pin, net in list(spare['inputs'].items()) + [(spare['output_pin'], spare['output'])]]
    lines = ['# written by scripts/metal_eco_patch.py: the rewiring of a metal-only change on spare cells',
             'set block [ord::get_db_block]', '']
    lines += listing('eco_metal_new_nets', [tcl_word(net) for net in patch['nets_created']])
    lines += listing('eco_metal_spare_pins', [f'{{{tcl_word(instance)} {pin} {tcl_word(net)}}}'
                                              for instance, pin, net in spare_pins])
    lines += listing('eco_metal_cuts', [f'{{{tcl_word(cut["instance"])} {cut["pin"]} {tcl_word(cut["old_net"])} '
                                        f'{tcl_word(cut["new_net"])}}}' for cut in patch['cuts']])
    lines += listing('eco_metal_spares', [tcl_word(spare['instance']) for spare in patch['spares']])
    lines += listing('eco_metal_nets', [tcl_word(net) for net in patch['nets_changed']])
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n' + TCL_PROCEDURES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--old', required=True, help='routed netlist of the base')
    parser.add_argument('--base', help='netlist of the base RTL by the same synthesis')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--def', dest='def_path', required=True, help='routed DEF of the base')
    parser.add_argument('--spares', required=True, help='spare map of the base')
    parser.add_argument('--out', required=True, help='patch as JSON')
    parser.add_argument('--tcl', required=True, help='rewiring for the database')
    parser.add_argument('--verilog', help='routed netlist with the patch')
    parser.add_argument('--work', required=True, help='folder for the proofs')
    parser.add_argument('--prefix', default='eco1301_')
    parser.add_argument('--width', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--hold', nargs='*', default=['scan_en=0'], help='input ports held in functional mode')
    parser.add_argument('--skip-ports', nargs='*', default=['scan_out*'], help='outputs that scan adds')
    parser.add_argument('--region-limit', type=int, default=3000)
    parser.add_argument('--abc', default='yosys-abc')
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    held = {name: int(value) for name, value in (item.split('=') for item in args.hold)}
    prover = Prover(args.abc, args.work, cells, {f'port:{name}': value for name, value in held.items()})

    def compared(key):
        return not (key[0] == 'port' and any(fnmatch.fnmatch(key[1], pattern) for pattern in args.skip_ports))

    old_points = check_points(old)
    new_points = check_points(new)
    missing = [point_id(key) for key in new_points if key not in old_points and compared(key)]
    if missing:
        raise SystemExit(f'the routed netlist lacks {len(missing)} points of the new one, such as {missing[:5]}')
    keys = sorted(key for key in new_points if key in old_points and compared(key))
    print(f'points compared: {len(keys)}; routed points not in the new netlist: {len(old_points) - len(keys)}')

    # changed points, proved; with the base synthesis, a difference that the RTL change does not make
    # is a free choice of the older synthesis and stays
    differ = prover.miter('routed_new', [(key, (old, old_points[key][2]), (new, new_points[key][2]))
                                         for key in keys])
    kept = []
    if args.base:
        base = Netlist(args.base, cells)
        base_points = check_points(base)
        change = prover.miter('base_new', [(key, (base, base_points[key][2]), (new, new_points[key][2]))
                                           for key in differ if key in base_points])
        kept = sorted(key for key in differ if key in base_points and key not in change)
        for key in kept:
            del differ[key]
    print(f'points that differ: {len(differ) + len(kept)}, kept as routed: {len(kept)}, changed: {len(differ)}')
    if not differ:
        raise SystemExit('the routed netlist already has the new function')

    # simulation, the counterexamples first
    leaf = biased_leaf(args.seed, args.width, list(differ.values()))
    mask = (1 << args.width) - 1
    old_values = simulate(old, args.width, args.seed, held, leaf)
    new_values = simulate(new, args.width, args.seed, held, leaf)
    changed = {}
    for key in sorted(differ):
        sink = old_points[key]
        target = new_values[new_points[key][2]]
        if target == old_values.get(sink[2]):
            raise SystemExit(f'the counterexample of {point_id(key)} does not show in simulation')
        item = changed.setdefault(sink, {'keys': [], 'target': target, 'new_net': new_points[key][2]})
        if item['target'] != target:
            raise SystemExit(f'{sink[0]}/{sink[1]} would need two values, '
                             f'for {point_id(key)} and {point_id(item["keys"][0])}')
        item['keys'].append(key)

    value_index = {}
    for net in sorted(old_values):
        if not net.startswith("1'b") and old.ports.get(net) != 'output':
            value_index.setdefault(old_values[net], []).append(net)
    logic = Logic(old, old_values, mask)
    gates, cuts, blocked = derive_patch(logic, new, new_values, changed, old_points, new_points, value_index,
                                        prover, args.region_limit)
    for cut in cuts:
        print(f'cut {cut["sink"][0]}/{cut["sink"][1]} ({cut["old_net"]}) takes {cut["source"]}, '
              f'for {len(cut["fixes"])} changed pins')
    for index, gate in enumerate(gates):
        print(f'patch gate {index}: {gate["function"]} {gate["inputs"]}')

    # spares
    components, ports = read_def(args.def_path)
    placement = Placement(old, components, ports, read_lef(args.lef))
    spares = read_spares(args.spares, old)
    alternatives = {}
    for gate in gates:
        for ref in gate['inputs']:
            if ref[0] == 'net' and ref[1] not in alternatives:
                same = [net for net in value_index[old_values[ref[1]]]
                        if net not in blocked and net not in old.ports]
                alternatives[ref[1]] = same or [ref[1]]
    assigned, choices = assign_spares(gates, cuts, spares, placement, alternatives)

    names = {index: f'{args.prefix}n{number}' for number, index in enumerate(sorted(assigned))}
    changes = {}
    spare_records = []
    for index in sorted(assigned):
        spare = assigned[index]
        pins = SPARE_FUNCTIONS[gates[index]['function']][0]
        inputs = {}
        for position, (pin, ref) in enumerate(zip(pins, gates[index]['inputs'])):
            if ref[0] == 'net':
                inputs[pin] = choices[(index, position)]
            elif ref[0] == 'tie':
                inputs[pin] = spare['ties'][ref[1]]
            else:
                inputs[pin] = names[ref[1]]
        changes[spare['instance']] = {**inputs, 'Y': names[index]}
        spare_records.append({'instance': spare['instance'], 'cluster': spare['cluster'], 'master': spare['master'],
                              'function': gates[index]['function'], 'inputs': inputs, 'output_pin': 'Y',
                              'output': names[index]})
    cut_records = []
    for cut in cuts:
        instance, pin = cut['sink']
        source = cut['source']
        if source[0] == 'patch':
            net = names[source[1]]
        elif source[0] == 'tie':
            net = nearest_tie(spares, placement.pin(instance, pin), source[1])
        else:
            net = min(alternatives.get(source[1], [source[1]]),
                      key=lambda item: min((distance(placement.pin(instance, pin), place)
                                            for place in placement.net_pins(item)), default=0.0))
        changes.setdefault(instance, {})[pin] = net
        cut_records.append({'instance': instance, 'pin': pin, 'old_net': cut['old_net'], 'new_net': net,
                            'fixes': [f'{sink[0]}/{sink[1]}' for sink in cut['fixes']]})

    # the patched netlist, proved: changed points against the new netlist, all others against the routed one
    verilog = args.verilog or str(Path(args.work) / 'patched.v')
    write_patched_verilog(args.old, verilog, old, changes, [names[index] for index in sorted(assigned)])
    patched = Netlist(verilog, cells)
    patched_points = check_points(patched)
    pairs = []
    for key in keys:
        if key in differ:
            pairs.append((key, (patched, patched_points[key][2]), (new, new_points[key][2])))
        else:
            pairs.append((key, (patched, patched_points[key][2]), (old, old_points[key][2])))
    failed = prover.miter('patched', pairs)
    if failed:
        raise SystemExit(f'the patched netlist differs at {len(failed)} points, such as '
                         f'{[point_id(key) for key in sorted(failed)][:5]}')
    print(f'proved: {len(differ)} changed points equal the new netlist, {len(keys) - len(differ)} others '
          f'equal the routed netlist')

    report(args, old, patched, placement, differ, kept, changed, spare_records, cut_records, changes, names,
           len(keys))


def report(args, old, patched, placement, differ, kept, changed, spares, cuts, changes, names, compared):
    def reach(instance, pin, net):
        here = placement.pin(instance, pin)
        if here is None:
            return None
        if net in old.driver or net in old.ports:
            places = placement.net_pins(net)
        else:
            places = [placement.pin(*patched.driver[net])]
        return round(min((distance(here, place) for place in places if place is not None), default=0.0), 2)

    for spare in spares:
        output = placement.pin(spare['instance'], spare['output_pin'])
        spare['reads_um'] = {pin: reach(spare['instance'], pin, net) for pin, net in spare['inputs'].items()}
        spare['drives_um'] = {f'{instance}/{pin}': round(distance(output, placement.pin(instance, pin)), 2)
                              for instance, pin in patched.loads.get(spare['output'], [])}
    for cut in cuts:
        cut['distance_um'] = reach(cut['instance'], cut['pin'], cut['new_net'])

    nets_changed = set(names.values())
    for instance, pins in changes.items():
        for pin, net in pins.items():
            nets_changed.add(net)
            before = old.instances[instance][1].get(pin)
            if before:
                nets_changed.add(before[0])
    registers = sorted({old.registers[key[1]] for key in differ if key[0] in ('D', 'ENA', 'SE')})
    unloaded = sorted({cut['old_net'] for cut in cuts
                       if not patched.loads.get(cut['old_net']) and cut['old_net'] not in old.ports})
    patch = {
        'changed_registers': registers,
        'changed_points': [{'point': key[0], 'register': key[1], 'instance': sink[0], 'pin': sink[1],
                            'routed_net': sink[2], 'new_net': changed[sink]['new_net']}
                           for sink in sorted(changed, key=str) for key in changed[sink]['keys']],
        'kept_points': [point_id(key) for key in kept],
        'cuts': cuts,
        'spares': spares,
        'nets_created': sorted(names.values()),
        'nets_changed': sorted(nets_changed),
        'nets_left_unloaded': unloaded,
        'counts': {'points_compared': compared, 'changed_points': len(differ), 'changed_pins': len(changed),
                   'changed_registers': len(registers), 'cut_pins': len(cuts), 'spares': len(spares),
                   'nets_created': len(names), 'nets_changed': len(nets_changed)},
        'proof': {'changed_points_equal_new': len(differ), 'other_points_equal_routed': compared - len(differ)},
    }
    with open(args.out, 'w') as stream:
        json.dump(patch, stream, indent=1, sort_keys=True)
    write_tcl(args.tcl, patch)

    print(f'changed registers: {len(registers)}; changed pins: {len(changed)}')
    for cut in cuts:
        print(f'cut {cut["instance"]}/{cut["pin"]}: {cut["old_net"]} -> {cut["new_net"]} '
              f'({cut["distance_um"]} um), for {len(cut["fixes"])} pins')
    for spare in spares:
        reads = ' '.join(f'{pin}={net}' for pin, net in spare['inputs'].items())
        print(f'spare {spare["instance"]} {spare["function"]}: {reads} -> {spare["output"]}; reads '
              f'{max(spare["reads_um"].values())} um, drives {max(spare["drives_um"].values(), default=0)} um')
    print(f'cut pins: {len(cuts)}, spares: {len(spares)}, nets created: {len(names)}, '
          f'nets changed: {len(nets_changed)}, nets left without a load: {len(unloaded)}')


if __name__ == '__main__':
    main()
