#!/usr/bin/env python3
"""Wiring of a metal-only change, on DEF files.

cut:    from the base DEF and the patched DEF (the same wiring, new connections), removes from
        each net the branch that led to a pin the patch took away, up to the first junction,
        and writes the patched DEF so cut, a list of the changes, and a scratch DEF in which
        only the new branches are nets to route and the wiring of every other net near them is
        a routing blockage.
splice: adds the wiring that the router gave the scratch nets to the cut DEF.
avoid:  after a routing attempt that left violations, adds the pin that each offending net joined
        at to a list of pins that the next cut does not join at; the next nearest pin is taken.

A cut removes the wiring next to the pin on the layers up to --top (M4). Where the branch goes
higher before it meets the rest of the net, the part from there on stays on the net, so that no
shape above --top changes; the cut stops with an error if nothing up to --top can be removed.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

VIA_NAME = re.compile(r'^VIA(\d)(\d)')


def fail(text):
    print('metal_route: ' + text)
    sys.exit(1)


def metal_index(layer):
    match = re.fullmatch(r'M(\d+)', layer)
    if not match:
        fail('unknown routing layer %s' % layer)
    return int(match.group(1))


# DEF sections ---------------------------------------------------------------------------

def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().split('\n')
    except OSError as error:
        fail('cannot read %s: %s' % (path, error))


def section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r'^%s \d+ ;' % name, line):
            start = index
        elif start is not None and line.startswith('END %s' % name):
            end = index
            break
    if start is None or end is None:
        fail('no %s section' % name)
    return start, end


def units_of(lines):
    for line in lines:
        match = re.match(r'^UNITS DISTANCE MICRONS (\d+) ;', line)
        if match:
            return int(match.group(1))
    fail('no UNITS line')


def split_records(lines, start, end):
    """Records of a section as lists of lines, keyed by name, in order."""
    records = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith('    - ') or line.startswith('- '):
            current = [line]
            records.append(current)
        elif current is not None:
            current.append(line)
        elif line.strip():
            fail('line outside a record: %s' % line[:80])
    named = {}
    for record in records:
        named[record[0].split()[1]] = record
    return records, named


def net_records(lines):
    """The NETS section's records in order and by name, with the section's first and last line."""
    start, end = section(lines, 'NETS')
    records, named = split_records(lines, start, end)
    return records, named, start, end


def with_wiring(lines, wiring_of):
    """The DEF with new wiring for the nets for which wiring_of(name, items) gives a list."""
    records, _, start, end = net_records(lines)
    out = lines[:start + 1]
    for record in records:
        name = record[0].split()[1]
        connections, head, items = parse_net(record)
        new = wiring_of(name, items)
        if new is None:
            out += record
            continue
        out += [head]
        if new:
            out += ['      + ROUTED ' + new[0]] + ['      NEW ' + item for item in new[1:]]
        out[-1] += ' ;'
    return out + lines[end:]


def parse_net(record):
    """Connections, the text before ROUTED, and the wiring items of a net record."""
    text = '\n'.join(record)
    head, routed, wiring = text.partition('+ ROUTED')
    connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split('+')[0])
    if not routed:
        head = head.rstrip().rstrip(';')
    items = []
    if routed:
        body = wiring.rstrip().rstrip(';')
        for piece in re.split(r'\n\s*NEW\s+', body.strip()):
            items.append(piece.strip())
    return connections, head.rstrip(), items


# wiring as a graph ----------------------------------------------------------------------

def parse_item(item):
    """One wiring item: ('wire', layer, (x1, y1), (x2, y2)), ('via', name, layer, (x, y)) or
    ('patch', layer, (x, y), text)."""
    words = item.split()
    layer = words[0]
    points = []
    rest = []
    index = 1
    while index < len(words) and words[index] in ('TAPER', 'TAPERRULE', 'STYLE', 'MASK'):
        index += 1 if words[index] == 'TAPER' else 2
    previous = None
    while index < len(words):
        if words[index] == '(':
            x, y = words[index + 1], words[index + 2]
            if words[index + 3] != ')':
                fail('unparsed point in: %s' % item)
            x = previous[0] if x == '*' else int(x)
            y = previous[1] if y == '*' else int(y)
            previous = (x, y)
            points.append(previous)
            index += 4
        else:
            rest = words[index:]
            break
    if len(points) == 2 and not rest:
        return ('wire', layer, points[0], points[1])
    if len(points) == 1 and len(rest) == 1 and VIA_NAME.match(rest[0]):
        return ('via', rest[0], layer, points[0])
    if len(points) == 1 and rest[:1] == ['RECT']:
        return ('patch', layer, points[0], item)
    fail('unparsed wiring item: %s' % item)


def via_layers(name):
    match = VIA_NAME.match(name)
    return 'M%s' % match.group(1), 'M%s' % match.group(2)


def on_segment(point, a, b):
    (x, y), (x1, y1), (x2, y2) = point, a, b
    if x1 == x2 == x:
        return min(y1, y2) < y < max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) < x < max(x1, x2)
    return False


class Wiring:
    """Nodes are (layer, point). A wire is cut into pieces at every node that lies on it, and an
    edge is (item, piece); a via is one edge (item, 0)."""

    def __init__(self, items):
        self.items = [parse_item(item) for item in items]
        self.edges = defaultdict(set)
        self.chains = {}
        nodes = set()
        for kind, *fields in self.items:
            if kind == 'wire':
                layer, a, b = fields
                nodes.update({(layer, a), (layer, b)})
            elif kind == 'via':
                name, layer, point = fields
                low, high = via_layers(name)
                nodes.update({(low, point), (high, point)})
        for number, (kind, *fields) in enumerate(self.items):
            if kind == 'wire':
                layer, a, b = fields
                inner = sorted((node for node in nodes if node[0] == layer and on_segment(node[1], a, b)),
                               key=lambda node: abs(node[1][0] - a[0]) + abs(node[1][1] - a[1]))
                chain = [(layer, a)] + inner + [(layer, b)]
                self.chains[number] = chain
                for piece, (first, second) in enumerate(zip(chain, chain[1:])):
                    self.link(first, second, (number, piece))
            elif kind == 'via':
                name, layer, point = fields
                low, high = via_layers(name)
                self.link((low, point), (high, point), (number, 0))

    def link(self, first, second, edge):
        self.edges[first].add((second, edge))
        self.edges[second].add((first, edge))

    def nodes_in(self, layer, box):
        x1, y1, x2, y2 = box
        return [node for node in self.edges if node[0] == layer and x1 <= node[1][0] <= x2 and y1 <= node[1][1] <= y2]

    def branch_to(self, start, stops, removed, top):
        """Edges from a pin's node back to the first junction or other pin, added to removed, as far
        as they lie on metal up to top. Returns the layer above top where the walk stopped short of
        a junction, leaving the rest of the branch on the net, or None."""
        node = start
        path = []
        while True:
            live = [(other, edge) for other, edge in self.edges[node] if edge not in removed]
            if len(live) != 1 or (node != start and node in stops):
                return None
            other, edge = live[0]
            if metal_index(self.layer_of(edge)) > top:
                # the via above keeps the wire piece that it lands on, and any vias between them,
                # so that the stub left on the net is a wire and not a bare via landing
                while path:
                    kept = path.pop()
                    removed.discard(kept)
                    if self.items[kept[0]][0] == 'wire':
                        break
                return self.layer_of(edge)
            removed.add(edge)
            path.append(edge)
            node = other

    def layer_of(self, edge):
        kind, *fields = self.items[edge[0]]
        return fields[0] if kind == 'wire' else via_layers(fields[0])[1]

    def kept_items(self, texts, removed):
        """Wiring text less the removed edges; a wire cut in part keeps its remaining runs."""
        gone_nodes = {node for node, ends in self.edges.items() if all(edge in removed for _, edge in ends)}
        kept = []
        for number, text in enumerate(texts):
            kind, *fields = self.items[number]
            if kind == 'via':
                if (number, 0) not in removed:
                    kept.append(text)
            elif kind == 'patch':
                if (fields[0], fields[1]) not in gone_nodes:
                    kept.append(text)
            else:
                chain = self.chains[number]
                run = None
                for piece, (first, second) in enumerate(zip(chain, chain[1:])):
                    if (number, piece) in removed:
                        if run:
                            kept.append(wire_text(text, *run))
                        run = None
                    else:
                        run = (run[0] if run else first[1], second[1])
                if run:
                    kept.append(text if run == (fields[1], fields[2]) else wire_text(text, *run))
        return kept


def wire_text(text, a, b):
    """A wire's text with new end points, keeping its layer and options."""
    prefix = text[:text.index('(')].rstrip()
    return '%s ( %d %d ) ( %s %s )' % (prefix, a[0], a[1], '*' if b[0] == a[0] else b[0], '*' if b[1] == a[1] else b[1])


# pins, from the cells' LEF and the DEF's placement -----------------------------------------

def read_cell_pins(paths):
    """Per master: size and, per pin, its rectangles (layer, box in microns)."""
    masters = {}
    for path in paths:
        master = pin = layer = None
        for line in read_lines(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                master = {'size': None, 'pins': defaultdict(list)}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[:1] == ['SIZE']:
                master['size'] = (float(words[1]), float(words[3]))
            elif words[:1] == ['PIN']:
                pin = words[1]
            elif words[:1] == ['LAYER'] and pin:
                layer = words[1]
            elif words[:1] == ['RECT'] and pin:
                master['pins'][pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] == ['END'] and len(words) == 2 and words[1] == pin:
                pin = layer = None
    return masters


def read_placements(lines):
    start, end = section(lines, 'COMPONENTS')
    placed = {}
    for line in lines[start + 1:end]:
        match = re.match(r'^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', line)
        if match:
            name, master, x, y, orient = match.groups()
            placed[name] = (master, int(x), int(y), orient)
    return placed


class Pins:
    def __init__(self, lef_paths, lines):
        self.masters = read_cell_pins(lef_paths)
        self.placed = read_placements(lines)
        self.units = units_of(lines)

    def __contains__(self, pin):
        return self.shapes(pin, quiet=True) is not None

    def shapes(self, pin, quiet=False):
        inst, name = pin
        if inst not in self.placed or self.placed[inst][0] not in self.masters:
            if quiet:
                return None
            fail('no placed cell or LEF master for %s' % inst)
        master_name, x, y, orient = self.placed[inst]
        master = self.masters[master_name]
        if name not in master['pins']:
            if quiet:
                return None
            fail('%s has no pin %s' % (master_name, name))
        width, height = (round(value * self.units) for value in master['size'])
        shapes = []
        for layer, box in master['pins'][name]:
            x1, y1, x2, y2 = (round(value * self.units) for value in box)
            if orient == 'N':
                box = (x1, y1, x2, y2)
            elif orient == 'S':
                box = (width - x2, height - y2, width - x1, height - y1)
            elif orient == 'FN':
                box = (width - x2, y1, width - x1, y2)
            elif orient == 'FS':
                box = (x1, height - y2, x2, height - y1)
            else:
                fail('orientation %s of %s is not handled' % (orient, inst))
            shapes.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
        return shapes

    def __getitem__(self, pin):
        return self.shapes(pin)


def pin_nodes(wiring, shapes):
    found = []
    for layer, box in shapes:
        found += wiring.nodes_in(layer, box)
    return found


# cut ------------------------------------------------------------------------------------

def cut(arguments):
    base = read_lines(arguments.base)
    patched = read_lines(arguments.patched)
    _, base_nets, _, _ = net_records(base)
    _, patched_nets, _, _ = net_records(patched)
    pins = Pins(arguments.cell_lef, base)
    top = metal_index(arguments.top)

    avoid = set()
    if arguments.avoid:
        for line in read_lines(arguments.avoid):
            if line.strip():
                avoid.add(tuple(line.split('\t')))
    changes = []
    route_pins = {}
    cut_items = defaultdict(set)
    for name, record in patched_nets.items():
        connections, head, items = parse_net(record)
        if name not in base_nets:
            if items:
                fail('new net %s already has wiring' % name)
            route_pins[name] = connections
            changes.append(('new', name, len(connections), '-'))
            continue
        old_connections, _, old_items = parse_net(base_nets[name])
        if old_items != items:
            fail('the patch changed the wiring of %s' % name)
        removed = [pin for pin in old_connections if pin not in connections]
        added = [pin for pin in connections if pin not in old_connections]
        if not removed and not added:
            continue
        wiring = Wiring(items)
        stops = set()
        for pin in connections:
            if pin[0] == 'PIN':
                continue
            if pin not in pins:
                fail('no shapes for pin %s %s of %s' % (pin[0], pin[1], name))
            stops.update(pin_nodes(wiring, pins[pin]))
        for pin in removed:
            if pin not in pins:
                fail('no shapes for pin %s %s of %s' % (pin[0], pin[1], name))
            starts = pin_nodes(wiring, pins[pin])
            if not starts:
                fail('no wiring of %s reaches %s %s' % (name, *pin))
            branch = set()
            stubs = set()
            for node in starts:
                stub = wiring.branch_to(node, stops, branch, top)
                if stub:
                    stubs.add(stub)
            # the cut itself, next to the pin, must lie on the layers that the change may alter
            for edge in branch:
                if metal_index(wiring.layer_of(edge)) > top:
                    fail('the cut of %s at %s %s would remove wiring on %s' % (name, pin[0], pin[1], wiring.layer_of(edge)))
            if not branch:
                fail('the cut of %s at %s %s would fall above %s' % (name, pin[0], pin[1], arguments.top))
            cut_items[name] |= branch
            detail = '%d pieces removed' % len(branch)
            if stubs:
                detail += ', the branch above stays on the net from %s' % ' '.join(sorted(stubs))
            changes.append(('cut', name, '%s/%s' % pin, detail))
        if added:
            # the new branch joins the net at its pin nearest to the new sinks
            kept = [pin for pin in connections if pin not in added and pin[0] != 'PIN']
            if not kept:
                fail('net %s keeps no pin to join a new branch to' % name)
            centre = lambda pin: box_centre(pins[pin])
            goal = box_centre([shape for pin in added for shape in pins[pin]])
            kept = [pin for pin in kept if (name, '%s/%s' % pin) not in avoid]
            if not kept:
                fail('net %s has no pin left to join a new branch to' % name)
            anchor = min(kept, key=lambda pin: distance(centre(pin), goal))
            route_pins[name] = added + [anchor]
            for pin in added:
                changes.append(('join', name, '%s/%s' % pin, '%s/%s' % anchor))

    # patched DEF less the cut branches; the patches of removed nodes go with them
    def less_cuts(name, items):
        return Wiring(items).kept_items(items, cut_items[name]) if name in cut_items else None
    out = with_wiring(patched, less_cuts)
    with open(arguments.out, 'w') as stream:
        stream.write('\n'.join(out))

    with open(arguments.changes, 'w') as stream:
        stream.write('change\tnet\tpin\tdetail\n')
        for change in changes:
            stream.write('\t'.join(str(field) for field in change) + '\n')
    print('metal_route: %d nets changed, %d cut, %d to route' % (
        len({change[1] for change in changes}), len(cut_items), len(route_pins)))
    for change in changes:
        print('  %-5s %-40s %-40s %s' % change)

    write_scratch(arguments, out, route_pins, pins)


def box_centre(shapes):
    xs = [value for _, box in shapes for value in (box[0], box[2])]
    ys = [value for _, box in shapes for value in (box[1], box[3])]
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# scratch DEF: the nets to route, and every other wire near them as a blockage ------------

def read_lef_layers(path):
    widths = {}
    vias = {}
    layer = via = None
    for line in read_lines(path):
        words = line.split()
        if words[:1] == ['LAYER'] and len(words) == 2 and via is None:
            layer = words[1]
        elif words[:1] == ['WIDTH'] and layer and via is None:
            widths.setdefault(layer, float(words[1]))
        elif words[:1] == ['END'] and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[:1] == ['VIA'] and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[:1] == ['LAYER']:
            via_layer = words[1]
        elif via and words[:1] == ['RECT']:
            vias[via].append((via_layer, tuple(float(value) for value in words[1:5])))
        elif via and words[:2] == ['END', via]:
            via = None
    return widths, vias


def item_shapes(item, widths, vias, units):
    kind, *fields = item
    if kind == 'wire':
        layer, (x1, y1), (x2, y2) = fields
        half = round(widths[layer] * units / 2)
        return [(layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
    if kind == 'via':
        name, _, (x, y) = fields
        if name not in vias:
            fail('via %s is not in the technology LEF' % name)
        return [(layer, (x + round(bx1 * units), y + round(by1 * units), x + round(bx2 * units), y + round(by2 * units)))
                for layer, (bx1, by1, bx2, by2) in vias[name]]
    layer, (x, y), text = fields
    match = re.search(r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', text)
    if not match:
        fail('unparsed patch: %s' % text)
    dx1, dy1, dx2, dy2 = (int(value) for value in match.groups())
    return [(layer, (x + dx1, y + dy1, x + dx2, y + dy2))]


def write_scratch(arguments, lines, route_pins, pins):
    units = units_of(lines)
    widths, vias = read_lef_layers(arguments.tech_lef)
    margin = round(arguments.margin * units)
    windows = []
    for name, connections in route_pins.items():
        shapes = [shape for pin in connections if pin[0] != 'PIN' for shape in pins[pin]]
        xs = [value for _, box in shapes for value in (box[0], box[2])]
        ys = [value for _, box in shapes for value in (box[1], box[3])]
        windows.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))

    def near(box):
        return any(box[0] < w[2] and box[2] > w[0] and box[1] < w[3] and box[3] > w[1] for w in windows)

    held_layers = {'M%d' % index for index in range(1, metal_index(arguments.top) + 2)} | \
        {'V%d' % index for index in range(1, metal_index(arguments.top) + 1)}
    records, _, start, end = net_records(lines)
    blockages = []
    for record in records:
        name = record[0].split()[1]
        connections, head, items = parse_net(record)
        # a net that gains a branch holds its own old wiring too: the new branch then makes its
        # own access to the pin it joins, at full spacing from the old vias on that pin
        for item in items:
            for layer, box in item_shapes(parse_item(item), widths, vias, units):
                if layer in held_layers and near(box):
                    blockages.append('    - LAYER %s RECT ( %d %d ) ( %d %d ) ;' % (layer, *box))

    # the ports go too: their nets are not routed here, and their own wiring, held as blockages,
    # would stand on their pins
    out = []
    skipping = False
    for line in lines[:start]:
        if line.startswith('BLOCKAGES') or line.startswith('PINS'):
            skipping = True
            if line.startswith('PINS'):
                out += ['PINS 0 ;', 'END PINS']
            continue
        if not skipping:
            out.append(line)
        elif line.startswith('END BLOCKAGES') or line.startswith('END PINS'):
            skipping = False
    out.append('BLOCKAGES %d ;' % len(blockages))
    out += blockages
    out.append('END BLOCKAGES')
    out.append('')
    out.append('NETS %d ;' % len(route_pins))
    for name, connections in route_pins.items():
        out.append('    - %s %s + USE SIGNAL ;' % (name, ' '.join('( %s %s )' % pin for pin in connections)))
    out.append('END NETS')
    out += lines[end + 1:]
    with open(arguments.scratch, 'w') as stream:
        stream.write('\n'.join(out))
    print('metal_route: scratch DEF with %d nets to route and %d held shapes as blockages' % (
        len(route_pins), len(blockages)))


# splice ---------------------------------------------------------------------------------

def splice(arguments):
    cut_lines = read_lines(arguments.cut)
    _, to_route, _, _ = net_records(read_lines(arguments.scratch))
    _, routed_nets, _, _ = net_records(read_lines(arguments.routed))
    new_wiring = {}
    for name in to_route:
        if name not in routed_nets:
            fail('the router dropped %s' % name)
        record = routed_nets[name]
        _, _, items = parse_net(record)
        if not items:
            fail('the router left %s unrouted' % name)
        top = metal_index(arguments.top)
        for item in items:
            kind, *fields = parse_item(item)
            layer = fields[0] if kind != 'via' else via_layers(fields[0])[1]
            if metal_index(layer) > top:
                fail('the router used %s for %s' % (layer, name))
        new_wiring[name] = items
    _, named, _, _ = net_records(cut_lines)
    missing = sorted(set(new_wiring) - set(named))
    if missing:
        fail('routed nets missing from the cut DEF: %s' % ' '.join(missing))
    out = with_wiring(cut_lines, lambda name, items: items + new_wiring[name] if name in new_wiring else None)
    with open(arguments.out, 'w') as stream:
        stream.write('\n'.join(out))
    print('metal_route: %d nets given new wiring' % len(new_wiring))


# avoid ----------------------------------------------------------------------------------

def avoid(arguments):
    """The joins of every net that the router's violation report names go on the avoid list."""
    offending = set()
    for line in read_lines(arguments.report):
        if line.strip().startswith('srcs:'):
            offending.update(word[4:] for word in line.split() if word.startswith('net:'))
    if not offending:
        fail('no net is named in %s' % arguments.report)
    joins = {}
    for line in read_lines(arguments.changes)[1:]:
        fields = line.split('\t')
        if len(fields) == 4 and fields[0] == 'join':
            joins[fields[1]] = fields[3]
    listed = set()
    if os.path.exists(arguments.avoid):
        listed = {tuple(line.split('\t')) for line in read_lines(arguments.avoid) if line.strip()}
    added = []
    for name in sorted(offending):
        if name not in joins:
            fail('violations on %s, which joins no old net: no other pin to try' % name)
        if (name, joins[name]) not in listed:
            added.append((name, joins[name]))
    if not added:
        fail('every offending net already avoids its pin')
    with open(arguments.avoid, 'a') as stream:
        for name, pin in added:
            stream.write('%s\t%s\n' % (name, pin))
            print('metal_route: %s will not join at %s again' % (name, pin))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    one = commands.add_parser('cut')
    one.add_argument('--base', required=True)
    one.add_argument('--patched', required=True)
    one.add_argument('--cell-lef', required=True, nargs='+')
    one.add_argument('--tech-lef', required=True)
    one.add_argument('--top', default='M4')
    one.add_argument('--margin', type=float, default=10.0)
    one.add_argument('--out', required=True)
    one.add_argument('--changes', required=True)
    one.add_argument('--scratch', required=True)
    one.add_argument('--avoid', help='pins not to join at, one "net<TAB>cell/pin" per line')
    two = commands.add_parser('splice')
    two.add_argument('--cut', required=True)
    two.add_argument('--routed', required=True)
    two.add_argument('--scratch', required=True)
    two.add_argument('--top', default='M4')
    two.add_argument('--out', required=True)
    three = commands.add_parser('avoid')
    three.add_argument('--report', required=True)
    three.add_argument('--changes', required=True)
    three.add_argument('--avoid', required=True)
    arguments = parser.parse_args()
    {'cut': cut, 'splice': splice, 'avoid': avoid}[arguments.command](arguments)


if __name__ == '__main__':
    main()
