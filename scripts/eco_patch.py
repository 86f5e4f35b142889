#!/usr/bin/env python3
# Functional ECO patch: copies the fan-in cones of changed registers from a new synthesis
# into a routed netlist. Registers pair by name. Nets of the new cone are paired with nets
# of the routed netlist by their values over random register states and inputs, so that
# only logic that the routed netlist lacks is copied.

import argparse
import gzip
import json
import random
import re
import sys

CELL_SUFFIX = re.compile(r'_ASAP7_75t_(R|L|SL)$')
REGISTER_SUFFIX = re.compile(r'\$.*$')


def base_cell(name):
    return CELL_SUFFIX.sub('', name)


# cell functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as stream:
            for line in stream:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = {'inputs': [], 'outputs': {}, 'sequential': False}
                    cells[base_cell(match.group(1))] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
                    cell['sequential'] = True
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    if match.group(1) == 'input':
                        cell['inputs'].append(pin)
                    elif match.group(1) == 'output':
                        cell['outputs'].setdefault(pin, None)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', line)
                if match and pin is not None and pin in cell['outputs']:
                    cell['outputs'][pin] = match.group(1)
    return cells


def compile_function(text, mask_name='M'):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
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
            return f'({mask_name} ^ {primary()})'
        if token == '(':
            inner = disjunction()
            take()
            value = f'({inner})'
        elif token == '0':
            value = '0'
        elif token == '1':
            value = mask_name
        else:
            value = f'v[{token!r}]'
        while peek() == "'":
            take()
            value = f'({mask_name} ^ {value})'
        return value

    def exclusive():
        value = primary()
        while peek() == '^':
            take()
            value = f'({value} ^ {primary()})'
        return value

    def conjunction():
        value = exclusive()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')')):
            if peek() in ('*', '&'):
                take()
            value = f'({value} & {exclusive()})'
        return value

    def disjunction():
        value = conjunction()
        while peek() in ('+', '|'):
            take()
            value = f'({value} | {conjunction()})'
        return value

    code = disjunction()
    return eval(f'lambda v, {mask_name}: {code}')


# flat netlists
TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]')


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = []
    position = 0

    def name_at(index):
        token = tokens[index]
        name = token[1:] if token.startswith('\\') else token
        if index + 3 < len(tokens) and tokens[index + 1] == '[' and tokens[index + 3] == ']' \
                and tokens[index + 2].isdigit():
            return f'{name}[{tokens[index + 2]}]', index + 4
        return name, index + 1

    def expression(index):
        if tokens[index] == ')':
            return [], index
        if tokens[index] == '{':
            index += 1
            bits = []
            while tokens[index] != '}':
                if tokens[index] == ',':
                    index += 1
                    continue
                part, index = expression(index)
                bits.extend(part)
            return bits, index + 1
        token = tokens[index]
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            radix = {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]
            number = int(value[1:].replace('_', ''), radix)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], index + 1
        name, index = name_at(index)
        return [name], index

    while position < len(tokens):
        token = tokens[position]
        if token in ('module', 'endmodule'):
            while position < len(tokens) and tokens[position] != ';' and token == 'module':
                position += 1
            position += 1
            continue
        if token in ('input', 'output', 'inout', 'wire'):
            position += 1
            low = high = None
            if tokens[position] == '[':
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            names = []
            while tokens[position] != ';':
                if tokens[position] != ',':
                    name = tokens[position]
                    names.append(name[1:] if name.startswith('\\') else name)
                position += 1
            position += 1
            if token != 'wire':
                for name in names:
                    if high is None:
                        ports[name] = token
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[f'{name}[{bit}]'] = token
            continue
        if token == 'assign':
            raise SystemExit(f'{path}: assign statements are not supported')
        cell = token
        name, position = name_at(position + 1)
        assert tokens[position] == '(', (path, cell, name, tokens[position])
        position += 1
        pins = {}
        while tokens[position] != ')':
            if tokens[position] == ',':
                position += 1
                continue
            assert tokens[position] == '.', (path, name, tokens[position])
            pin = tokens[position + 1]
            assert tokens[position + 2] == '('
            bits, position = expression(position + 3)
            assert tokens[position] == ')', (path, name, pin, tokens[position])
            position += 1
            pins[pin] = bits
        position += 1
        assert tokens[position] == ';'
        position += 1
        instances.append((cell, name, pins))
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, instances = read_netlist(path)
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for cell, name, pins in instances:
            kind = cells.get(base_cell(cell))
            self.instances[name] = (cell, pins)
            if kind is None:
                continue
            for pin, bits in pins.items():
                for net in bits:
                    if pin in kind['outputs']:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            if kind['sequential'] and 'D' in pins:
                self.registers[REGISTER_SUFFIX.sub('', name)] = name
        # macro pins: a net that no cell drives and that is no input port is a macro output
        for name, (cell, pins) in self.instances.items():
            if base_cell(cell) in cells:
                continue
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    if net.startswith("1'b"):
                        continue
                    if net not in self.driver and self.ports.get(net) != 'input':
                        self.driver[net] = (name, f'{pin}[{len(bits) - 1 - position}]')
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def kind(self, instance):
        return self.cells.get(base_cell(self.instances[instance][0]))


def simulate(netlist, width, seed, constants, leaf=None):
    mask = (1 << width) - 1
    values = {"1'b0": 0, "1'b1": mask}

    if leaf is None:
        def leaf(key):
            return random.Random(f'{seed}:{key}').getrandbits(width)

    # sources: ports, macro outputs and register outputs
    for port, direction in netlist.ports.items():
        if direction == 'input':
            values[port] = constants.get(port, leaf(f'port:{port}'))
    gates = []
    for name, (cell, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind is None:
            for net, (driver, pin) in ((net, netlist.driver[net]) for bits in pins.values() for net in bits
                                       if netlist.driver.get(net, (None,))[0] == name):
                values[net] = leaf(f'macro:{name}:{pin}')
        elif kind['sequential']:
            state = leaf(f'register:{REGISTER_SUFFIX.sub("", name)}')
            for pin in kind['outputs']:
                if pin in pins and pins[pin]:
                    if pin == 'QN':
                        values[pins[pin][0]] = mask ^ state
                    elif pin == 'Q':
                        values[pins[pin][0]] = state
                    else:
                        values[pins[pin][0]] = leaf(f'clock:{name}:{pin}')
        else:
            gates.append(name)

    # gates in topological order
    waiting = {}
    users = {}
    ready = []
    for name in gates:
        pins = netlist.instances[name][1]
        nets = {pins[pin][0] for pin in netlist.kind(name)['inputs'] if pin in pins and pins[pin]}
        missing = [net for net in nets if net not in values and net in netlist.driver]
        undriven = [net for net in nets if net not in values and net not in netlist.driver]
        for net in undriven:
            values[net] = leaf(f'undriven:{net}')
        waiting[name] = len(missing)
        for net in missing:
            users.setdefault(net, []).append(name)
        if not missing:
            ready.append(name)
    compiled = {}
    evaluated = 0
    while ready:
        name = ready.pop()
        evaluated += 1
        cell, pins = netlist.instances[name]
        kind = netlist.kind(name)
        local = {pin: values[pins[pin][0]] for pin in kind['inputs'] if pin in pins and pins[pin]}
        for pin, function in kind['outputs'].items():
            if pin in pins and pins[pin] and function is not None:
                key = base_cell(cell) + ':' + pin
                if key not in compiled:
                    compiled[key] = compile_function(function)
                net = pins[pin][0]
                values[net] = compiled[key](local, mask) & mask
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
    if evaluated != len(gates):
        stuck = [name for name in gates if waiting[name] > 0][:10]
        raise SystemExit(f'combinational loop through {stuck}')
    return values


def fanin_cone(netlist, net, stop):
    seen = set()
    cone = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current in stop:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        name = driver[0]
        kind = netlist.kind(name) if name in netlist.instances else None
        if kind is None or kind['sequential']:
            continue
        cone.append(name)
        pins = netlist.instances[name][1]
        stack.extend(pins[pin][0] for pin in kind['inputs'] if pin in pins and pins[pin])
    return seen, cone


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--old', required=True, help='netlist of the routed database')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--width', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--scope', nargs='+', required=True,
                        help='instance prefixes of the units that the patch changes')
    parser.add_argument('--out', required=True, help='patch as JSON')
    parser.add_argument('--tcl', required=True, help='patch as Tcl lists for the router')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    new = Netlist(args.new, cells)
    old = Netlist(args.old, cells)
    constants = {'scan_en': 0}
    new_values = simulate(new, args.width, args.seed, constants)
    old_values = simulate(old, args.width, args.seed, constants)
    mask = (1 << args.width) - 1

    # registers whose next state differs, and registers that the patch adds
    # Outside the patched units a register may differ only in states that synthesis was free
    # to treat as unreachable; those registers keep their routed logic.
    changed = []
    added = []
    outside = []
    for key, name in sorted(new.registers.items()):
        data = new.instances[name][1]['D'][0]
        if key not in old.registers:
            added.append(key)
            continue
        old_data = old.instances[old.registers[key]][1]['D'][0]
        if new_values[data] != old_values[old_data]:
            if any(key.startswith(prefix) for prefix in args.scope):
                changed.append(key)
            else:
                outside.append(key)
    for key in added:
        if not any(key.startswith(prefix) for prefix in args.scope):
            raise SystemExit(f'new register {key} lies outside the patched units')
    dropped = sorted(set(old.registers) - set(new.registers))
    if dropped:
        raise SystemExit(f'registers that the patch removes are not supported: {dropped[:10]}')

    # a new register takes the clock net of a changed register on the same clock
    clock_map = {}
    for key in changed:
        clock_map.setdefault(new.instances[new.registers[key]][1]['CLK'][0],
                             old.instances[old.registers[key]][1]['CLK'][0])

    # old nets by value, with the cones of the changed registers first
    by_value = {}
    preferred = set()
    for key in changed:
        seen, _ = fanin_cone(old, old.instances[old.registers[key]][1]['D'][0], set())
        preferred |= seen
    for net, value in old_values.items():
        if net.startswith("1'b") or value in (0, mask):
            continue
        entry = by_value.setdefault(value, [])
        entry.append(net)
    for value, nets in by_value.items():
        nets.sort(key=lambda net: (net not in preferred, net))

    # copy each cone down to nets that the routed netlist already has
    new_instances = {}
    new_nets = {}
    reconnect = []

    def reuse(net):
        value = new_values[net]
        if net in ("1'b0", "1'b1"):
            return net
        if value in by_value:
            return by_value[value][0]
        return None

    def copy_net(net):
        if net in new_nets:
            return new_nets[net]
        existing = reuse(net)
        if existing is not None and net not in registers_new_outputs:
            new_nets[net] = ('old', existing)
            return new_nets[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f'new net {net} has no driver and no match')
        name, pin = driver
        local = args.prefix + str(len(new_instances))
        if new.kind(name)['sequential']:
            local = name
        new_nets[net] = ('new', local + '/' + pin, f'{args.prefix}net{len(new_nets)}')
        cell, pins = new.instances[name]
        connections = {}
        kind = new.kind(name)
        new_instances[local] = {'master': cell, 'source': name, 'pins': connections}
        if kind['sequential']:
            connections['D'] = copy_net(pins['D'][0])
            clock = pins['CLK'][0]
            if clock not in clock_map:
                raise SystemExit(f'no changed register of the clock {clock} of the new register {name}')
            connections['CLK'] = ('old', clock_map[clock])
        else:
            for input_pin in kind['inputs']:
                if input_pin in pins and pins[input_pin]:
                    connections[input_pin] = copy_net(pins[input_pin][0])
        connections[pin] = new_nets[net]
        return new_nets[net]

    registers_new_outputs = set()
    for key in added:
        cell, pins = new.instances[new.registers[key]]
        for pin in new.kind(new.registers[key])['outputs']:
            if pin in pins and pins[pin]:
                registers_new_outputs.add(pins[pin][0])
    for key in changed + added:
        name = new.registers[key]
        data = new.instances[name][1]['D'][0]
        if key in changed:
            reconnect.append({'register': old.registers[key], 'pin': 'D', 'net': copy_net(data)})
        else:
            for pin in new.kind(name)['outputs']:
                net = new.instances[name][1].get(pin, [None])[0]
                if net is not None:
                    copy_net(net)

    def describe(entry):
        if entry[0] == 'old':
            return {'old': entry[1]}
        if entry[0] == 'clock':
            return {'clock': entry[1]}
        return {'new': entry[2]}

    patch = {
        'changed_registers': [old.registers[key] for key in changed],
        'added_registers': [new.registers[key] for key in added],
        'instances': {name: {'master': item['master'], 'source': item['source'],
                             'pins': {pin: describe(entry) for pin, entry in item['pins'].items()}}
                      for name, item in new_instances.items()},
        'reconnect': [{'register': item['register'], 'pin': item['pin'], **describe(item['net'])}
                      for item in reconnect],
    }
    # gates of the old cones that drive nothing once the registers are reconnected
    removed = []
    loads = {net: list(entries) for net, entries in old.loads.items()}
    for item in reconnect:
        old_net = old.instances[item['register']][1]['D'][0]
        loads[old_net] = [entry for entry in loads.get(old_net, []) if entry != (item['register'], 'D')]
    candidates = [old.instances[item['register']][1]['D'][0] for item in reconnect]
    used = {entry[1] for entry in new_nets.values() if entry[0] == 'old'}
    while candidates:
        net = candidates.pop()
        if loads.get(net) or net in used or old.ports.get(net) == 'output':
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] in removed:
            continue
        name = driver[0]
        kind = old.kind(name)
        if kind is None or kind['sequential']:
            continue
        pins = old.instances[name][1]
        outputs = [pins[pin][0] for pin in kind['outputs'] if pin in pins and pins[pin]]
        if any(loads.get(output) or output in used for output in outputs):
            continue
        removed.append(name)
        for pin in kind['inputs']:
            if pin in pins and pins[pin]:
                input_net = pins[pin][0]
                loads[input_net] = [entry for entry in loads.get(input_net, []) if entry[0] != name]
                candidates.append(input_net)
    patch['removed'] = removed
    patch['outside_scope'] = [old.registers[key] for key in outside]

    # each new cell is placed beside the register that its logic feeds
    anchors = {}
    producer = {entry[2]: entry[1].split('/')[0] for entry in new_nets.values() if entry[0] == 'new'}

    def visit(instance, register):
        if instance in anchors:
            return
        anchors[instance] = register
        for entry in new_instances[instance]['pins'].values():
            if entry[0] == 'new' and entry[2] in producer:
                visit(producer[entry[2]], register)

    for item in reconnect:
        if item['net'][0] == 'new':
            visit(item['net'][1].split('/')[0], item['register'])
    for name in sorted(new_instances):
        if name not in anchors and new_instances[name]['pins'].get('CLK'):
            clock = new_instances[name]['pins']['CLK'][1]
            register = next(item['register'] for item in reconnect
                            if old.instances[item['register']][1]['CLK'][0] == clock)
            visit(name, register)
    patch['anchors'] = anchors

    # nets of equal value, so that a new cell can take the nearest one
    alternatives = {}
    for item in patch['instances'].values():
        for entry in item['pins'].values():
            if 'old' in entry and entry['old'] not in alternatives:
                value = old_values.get(entry['old'])
                alternatives[entry['old']] = [net for net in by_value.get(value, []) if net != entry['old']][:200]
    patch['alternatives'] = alternatives
    with open(args.out, 'w') as stream:
        json.dump(patch, stream, indent=1, sort_keys=True)

    def tcl_word(text):
        return '{' + text + '}'

    def tcl_net(entry):
        kind, net = next(iter(entry.items()))
        return f'{kind} {tcl_word(net)}'

    with open(args.tcl, 'w') as stream:
        stream.write('# written by scripts/eco_patch.py\n')
        stream.write('set eco_instances {\n')
        for name, item in sorted(patch['instances'].items()):
            pins = ' '.join(f'{pin} {{{tcl_net(net)}}}' for pin, net in sorted(item['pins'].items()))
            stream.write(f'  {{{tcl_word(name)} {item["master"]} {{{pins}}}}}\n')
        stream.write('}\nset eco_reconnect {\n')
        for item in patch['reconnect']:
            stream.write(f'  {{{tcl_word(item["register"])} {item["pin"]} {{new {tcl_word(item["new"])}}}}}\n'
                         if 'new' in item else
                         f'  {{{tcl_word(item["register"])} {item["pin"]} {{old {tcl_word(item["old"])}}}}}\n')
        stream.write('}\nset eco_anchors {\n')
        for name, register in sorted(anchors.items()):
            stream.write(f'  {tcl_word(name)} {tcl_word(register)}\n')
        stream.write('}\nset eco_alternatives {\n')
        for net, nets in sorted(alternatives.items()):
            stream.write(f'  {tcl_word(net)} {{{" ".join(tcl_word(item) for item in nets)}}}\n')
        stream.write('}\nset eco_removed {\n')
        for name in removed:
            stream.write(f'  {tcl_word(name)}\n')
        stream.write('}\n')
    print(f'changed registers: {len(changed)} {" ".join(patch["changed_registers"])}')
    print(f'added registers: {len(added)} {" ".join(patch["added_registers"])}')
    print(f'added cells: {len(new_instances)}')
    print(f'removed cells: {len(removed)}')
    print(f'registers outside the patched units that differ, kept: {len(outside)} '
          f'{" ".join(patch["outside_scope"])}')


if __name__ == '__main__':
    main()
