#!/usr/bin/env python3
import argparse
import math
import re
import sys

ROLE_CELLS = {
    "inv": {"INV"},
    "nand": {"NAND2"},
    "nor": {"NOR2"},
    "aoi22": {"AOI22"},
    "oai22": {"OAI22"},
    "xor": {"XOR2", "XNOR2"},
    "xnor": {"XOR2", "XNOR2"},
    "buf": {"BUF"},
    "dff": {"DFFHQN", "DFFLQN"},
    "tielo": {"TIELO"},
    "tiehi": {"TIEHI"},
}
ROLE_ORDER = ["inv", "nand", "nor", "aoi22", "oai22", "xor", "xnor", "buf", "dff", "tielo", "tiehi"]
CLUSTER_MINIMUM = [
    ("inverters", {"INV"}, 2),
    ("NAND2", {"NAND2"}, 2),
    ("NOR2", {"NOR2"}, 2),
    ("AOI22", {"AOI22"}, 1),
    ("OAI22", {"OAI22"}, 1),
    ("XOR2 or XNOR2", {"XOR2", "XNOR2"}, 1),
    ("buffers", {"BUF"}, 1),
    ("plain flops", {"DFFHQN", "DFFLQN"}, 2),
    ("TIELO", {"TIELO"}, 1),
    ("TIEHI", {"TIEHI"}, 1),
]
SPARE_NAME = re.compile(r"^spare_c(\d{3,})_(inv|nand|nor|aoi22|oai22|xor|xnor|buf|dff|tielo|tiehi)(\d*)$")
SPARE_MASTER = re.compile(r"^(INV|BUF|NAND2|NOR2|AOI22|OAI22|XOR2|XNOR2|DFFHQN|DFFLQN|TIELO|TIEHI)"
                          r"x([12])_ASAP7_75t_([RL])$")
TIE_NET = re.compile(r"^spare_c(\d{3,})_(lo|hi)$")
FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
MACRO_MASTER = re.compile(r"^(fakeram|fakeregfile)")
# the two stages of each asynchronous reset synchronizer, which have no scan twin
SYNC_STAGE = re.compile(r"^(.+)\.stage\[[01]\](\$.*)?$")
MAP_HEADER = ["cluster", "kind", "x_um", "y_um", "cells"]
MAP_KINDS = ("grid", "channel", "reach")
CHAIN_COLUMNS = ("chain", "length", "scan_in", "scan_out", "first", "last")
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS", "PINPROPERTIES",
                    "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS", "SLOTS"}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "") if "\\" in name else name


def stop(text):
    print("FAIL  " + text)
    print("check_spares: failed")
    sys.exit(1)


# masters: class, size and signal pins
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as stream:
                read_lef(stream, masters)
        except OSError as error:
            stop("cannot read %s: %s" % (path, error))
        except (Unreadable, ValueError, IndexError) as error:
            stop("%s not read: %s" % (path, error))
    if not masters:
        stop("no MACRO in the LEF files")
    return masters


def read_lef(stream, masters):
    macro = None
    pin = None
    skipping = None
    for number, line in enumerate(stream, 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if skipping:
            if (words == ["END"]) if skipping == "OBS" else (words[:2] == ["END", skipping]):
                skipping = None
            continue
        if macro is None:
            if key == "PROPERTYDEFINITIONS":
                skipping = key
            elif key == "MACRO":
                if len(words) != 2:
                    raise Unreadable("line %d: %s" % (number, line.strip()))
                macro = {"name": words[1], "class": None, "size": None, "pins": {}}
            continue
        if pin is None:
            if key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif key == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "OBS":
                skipping = key
            elif key == "END" and words[1:2] == [macro["name"]]:
                if macro["class"] is None or macro["size"] is None:
                    raise Unreadable("MACRO %s has no CLASS or SIZE" % macro["name"])
                masters[macro["name"]] = macro
                macro = None
            continue
        if key == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif key == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif key == "END" and words[1:2] == [pin]:
            pin = None
    if macro is not None:
        raise Unreadable("ends inside MACRO %s" % macro["name"])


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def is_sequential(master):
    return any(pin["use"] == "CLOCK" or name == "CLK" for name, pin in master["pins"].items())


def is_macro(master):
    return master["class"].startswith("BLOCK") or bool(MACRO_MASTER.match(master["name"]))


def is_physical_only(master):
    return master["class"] in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.component_count = 0
        self.blockages = []
        self.nets = {}
        self.pins = {}
        self.ports = {}
        self.cells = 0
        self.cell_area = 0.0


def statements(words, pending):
    for word in words:
        if word == ";":
            yield pending[:]
            pending.clear()
        else:
            pending.append(word)


def read_component(layout, masters, words):
    if words[0] != "-" or len(words) < 3:
        raise Unreadable("component statement %s" % " ".join(words[:6]))
    name, master = plain(words[1]), words[2]
    layout.component_count += 1
    if master not in masters:
        raise Unreadable("component %s of master %s, which no LEF file defines" % (name, master))
    if is_physical_only(masters[master]):
        return
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise Unreadable("component %s: bad location" % name)
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    if name in layout.components:
        raise Unreadable("component %s twice" % name)
    layout.components[name] = (master, place)
    if not is_macro(masters[master]):
        width, height = masters[master]["size"]
        layout.cells += 1
        layout.cell_area += width * height


def read_blockage(layout, words):
    if words[0] != "-" or len(words) < 2 or words[1] not in ("LAYER", "PLACEMENT"):
        raise Unreadable("blockage statement %s" % " ".join(words[:6]))
    kind = words[1]
    soft = kind == "PLACEMENT" and ("SOFT" in words or "PARTIAL" in words)
    label = "%s %s" % (kind, words[2]) if kind == "LAYER" else kind
    boxes = []
    index = 0
    while index < len(words):
        if words[index] in ("RECT", "POLYGON"):
            shape = words[index]
            index += 1
            points = []
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) != 2:
                    raise Unreadable("blockage point ( %s )" % " ".join(values))
                previous = points[-1] if points else None
                points.append(tuple(previous[axis] if value == "*" else int(value)
                                    for axis, value in enumerate(values)))
                index = close + 1
            if (shape == "RECT" and len(points) != 2) or len(points) < 2:
                raise Unreadable("blockage %s with %d points" % (shape, len(points)))
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
        else:
            index += 1
    if not boxes:
        raise Unreadable("blockage without a shape: %s" % " ".join(words))
    if not soft:
        layout.blockages.extend((label, box) for box in boxes)


# net connections; wiring after the first + is skipped line by line
def read_connections(layout, net, words):
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            return False
        if word != "(":
            raise Unreadable("net %s: %s in the connections" % (net, word))
        close = words.index(")", index)
        if close < index + 3 or words[index + 1] == "*":
            raise Unreadable("net %s: connection ( %s )" % (net, " ".join(words[index + 1:close])))
        instance, pin = plain(words[index + 1]), words[index + 2]
        if instance == "PIN":
            if pin in layout.ports:
                raise Unreadable("port %s on nets %s and %s" % (pin, layout.ports[pin], net))
            layout.ports[pin] = net
        else:
            layout.pins.setdefault(instance, {})[pin] = net
        layout.nets[net].append((instance, pin))
        index = close + 1
    return True


def read_def(path, masters):
    layout = Layout()
    declared = {}
    found = set()
    section = None
    pending = []
    net = None
    connecting = False
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                if section == "NETS":
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        words = stripped.replace(";", " ; ").split()
                        net = plain(words[1])
                        if net in layout.nets:
                            raise Unreadable("net %s twice" % net)
                        layout.nets[net] = []
                        connecting = read_connections(layout, net, words[2:])
                    elif connecting:
                        connecting = read_connections(layout, net, line.replace(";", " ; ").split())
                    elif stripped.startswith("END NETS"):
                        section = None
                    elif not stripped.startswith(("+", "NEW ")) and stripped.strip():
                        raise Unreadable("line %d in NETS: %s" % (number, stripped.strip()[:60]))
                    continue
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if section in SKIPPED_SECTIONS:
                    if words[:2] == ["END", section]:
                        section = None
                    continue
                if section in ("COMPONENTS", "BLOCKAGES"):
                    if words[:2] == ["END", section]:
                        if pending:
                            raise Unreadable("line %d: %s ends inside a statement" % (number, section))
                        section = None
                        continue
                    for statement in statements(words, pending):
                        if section == "COMPONENTS":
                            read_component(layout, masters, statement)
                        else:
                            read_blockage(layout, statement)
                    continue
                key = words[0]
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif key in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    declared[key] = int(words[1])
                    found.add(key)
                    section = key
                elif key in SKIPPED_SECTIONS:
                    section = key
                elif key == "END" and words[1:2] == ["DESIGN"]:
                    found.add("END DESIGN")
    except OSError as error:
        stop("cannot read %s: %s" % (path, error))
    except (Unreadable, ValueError, IndexError) as error:
        stop("%s not read: %s" % (path, error))
    if section:
        stop("%s ends inside %s" % (path, section))
    for key in ("COMPONENTS", "BLOCKAGES", "NETS", "END DESIGN"):
        if key not in found:
            stop("%s has no %s" % (path, key))
    if not layout.units:
        stop("%s has no UNITS DISTANCE MICRONS" % path)
    read_counts = {"COMPONENTS": layout.component_count, "NETS": len(layout.nets)}
    for key, count in read_counts.items():
        if count != declared[key]:
            stop("%s: %d %s read, %d declared" % (path, count, key, declared[key]))
    return layout


def read_map(path):
    clusters = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        stop("cannot read %s: %s" % (path, error))
    if not lines or lines[0].split("\t") != MAP_HEADER:
        stop("%s does not begin with the header %s" % (path, " ".join(MAP_HEADER)))
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            if len(fields) != len(MAP_HEADER) or fields[1] not in MAP_KINDS:
                raise ValueError("fields")
            match = re.search(r"(\d+)$", fields[0])
            cells = [cell.strip() for cell in fields[4].split(",")]
            if not match or not all(cells):
                raise ValueError("cluster or cells")
            number_of_cluster = int(match.group(1))
            entry = {"name": fields[0], "kind": fields[1], "x": float(fields[2]), "y": float(fields[3]),
                     "cells": cells}
        except ValueError:
            stop("%s line %d not read: %s" % (path, number, line[:80]))
        if number_of_cluster in clusters:
            stop("%s line %d: cluster %s listed twice" % (path, number, fields[0]))
        clusters[number_of_cluster] = entry
    if not clusters:
        stop("%s lists no cluster" % path)
    return clusters


def read_chains(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        stop("cannot read %s: %s" % (path, error))
    header = lines[0].split("\t") if lines else []
    if not all(column in header for column in CHAIN_COLUMNS):
        stop("%s has no header with the columns %s" % (path, " ".join(CHAIN_COLUMNS)))
    chains = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            stop("%s line %d not read: %s" % (path, number, line))
        row = dict(zip(header, fields))
        try:
            row["chain"] = int(row["chain"])
            row["length"] = int(row["length"])
        except ValueError:
            stop("%s line %d not read: %s" % (path, number, line))
        chains.append(row)
    if not chains:
        stop("%s lists no chain" % path)
    return chains


def read_used(path):
    try:
        with open(path) as stream:
            return [plain(line.strip()) for line in stream if line.strip() and not line.lstrip().startswith("#")]
    except (OSError, UnicodeDecodeError) as error:
        stop("cannot read %s: %s" % (path, error))


def centre(layout, masters, name):
    master, place = layout.components[name]
    width, height = masters[master]["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / layout.units + width / 2, y / layout.units + height / 2)


def outline(layout, masters, name):
    master, place = layout.components[name]
    width, height = (round(size * layout.units) for size in masters[master]["size"])
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def listed(names, limit=3):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (" and %d more" % (len(names) - limit) if len(names) > limit else "")


# flops reached from a net through buffers and inverters: scan inputs and ports
def scan_successors(layout, net, through):
    successors = []
    ports = []
    seen = {net}
    queue = [net]
    while queue:
        for instance, pin in layout.nets[queue.pop()]:
            if instance == "PIN":
                ports.append(pin)
                continue
            master = layout.components.get(instance, (None,))[0]
            if pin == "SI":
                successors.append(instance)
            elif master in through and pin == through[master][0]:
                output = layout.pins[instance].get(through[master][1])
                if output and output not in seen:
                    seen.add(output)
                    queue.append(output)
    return successors, ports


def trace_chain(layout, masters, chain, through, limit):
    net = layout.ports.get(chain["scan_in"])
    if net is None:
        return [], "port %s is on no net" % chain["scan_in"]
    order = []
    members = set()
    while True:
        successors, ports = scan_successors(layout, net, through)
        if not successors:
            if chain["scan_out"] not in ports:
                return order, "ends after %d flops short of %s" % (len(order), chain["scan_out"])
            return order, None
        if len(successors) > 1:
            return order, "forks after %d flops into %s" % (len(order), listed(successors))
        flop = successors[0]
        if flop in members or len(order) > limit:
            return order, "loops back to %s" % flop
        order.append(flop)
        members.add(flop)
        outputs = signal_pins(masters[layout.components[flop][0]], "OUTPUT")
        output = "QN" if "QN" in outputs else "Q" if "Q" in outputs else None
        net = layout.pins[flop].get(output) if output else None
        if net is None:
            return order, "stops at %s, whose output is open" % flop


class Report:
    def __init__(self):
        self.failures = 0

    def verdict(self, ok, text, fault=""):
        print(("pass  " if ok else "FAIL  ") + text + ("" if ok else fault))
        self.failures += not ok


def check_clusters(report, layout, planned, used, used_path):
    clusters = {}
    strays = []
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(name)
        else:
            strays.append(name)
    spares = {name for cells in clusters.values() for name in cells}
    report.verdict(not strays, "spare names: %d cells named spare_cNNN_<role>" % len(spares),
                   ", but also %s" % listed(strays))
    if used_path:
        report.verdict(used <= spares, "used spares: %d listed in %s" % (len(used), used_path),
                       ", but no spare of the DEF is named %s" % listed(used - spares))

    missing = sorted(set(planned) - set(clusters))
    extra = sorted(set(clusters) - set(planned))
    differing = [planned[number]["name"] for number in sorted(set(planned) & set(clusters))
                 if set(planned[number]["cells"]) != set(clusters[number])]
    kinds = {kind: sum(1 for entry in planned.values() if entry["kind"] == kind) for kind in MAP_KINDS}
    kind_text = ", ".join("%d %s" % (count, kind) for kind, count in kinds.items() if count)
    faults = []
    if missing:
        faults.append("missing from the DEF: %s" % listed(planned[number]["name"] for number in missing))
    if extra:
        faults.append("not in the map: %s" % listed("spare_c%03d" % number for number in extra))
    if differing:
        faults.append("other cells than the map lists in %s" % listed(differing))
    report.verdict(not faults, "clusters: %d in the DEF, %d in the spare map (%s)"
                   % (len(clusters), len(planned), kind_text), "".join(", " + fault for fault in faults))
    return clusters, spares, kind_text


def check_cells(report, layout, masters, clusters, spares):
    bad_masters = []
    unplaced = []
    roles = {}
    area = 0.0
    for name in sorted(spares):
        master, place = layout.components[name]
        match = SPARE_MASTER.match(master)
        role = SPARE_NAME.match(name)
        if not match or match.group(1) not in ROLE_CELLS[role.group(2)]:
            bad_masters.append("%s %s" % (name, master))
        if place is None:
            unplaced.append(name)
        width, height = masters[master]["size"]
        key = (role.group(2), role.group(3))
        count, role_area = roles.get(key, (0, 0.0))
        roles[key] = (count + 1, role_area + width * height)
        area += width * height
    report.verdict(not bad_masters, "spare masters: RVT or LVT of drive 1 or 2, of their role",
                   ", but %s" % listed(bad_masters))
    if unplaced:
        stop("spares not placed: %s" % listed(unplaced))

    cell_share = 100.0 * len(spares) / layout.cells if layout.cells else 0.0
    area_share = 100.0 * area / layout.cell_area if layout.cell_area else 0.0
    report.verdict(bool(spares), "spare cells: %d, %.1f um2 (%.2f%% of %d cells and %.2f%% of their %.0f um2, "
                   "fill and taps left out)" % (len(spares), area, cell_share, layout.cells, area_share,
                                               layout.cell_area))
    for key in sorted(roles, key=lambda key: (ROLE_ORDER.index(key[0]), int(key[1] or 0))):
        count, role_area = roles[key]
        print("role  %-6s %5d cells %8.1f um2" % ("".join(key), count, role_area))

    short = []
    for number, cells in sorted(clusters.items()):
        found = {}
        for name in cells:
            match = SPARE_MASTER.match(layout.components[name][0])
            if match:
                found[match.group(1)] = found.get(match.group(1), 0) + 1
        lacking = [label for label, kinds, least in CLUSTER_MINIMUM
                   if sum(found.get(kind, 0) for kind in kinds) < least]
        if lacking:
            short.append("spare_c%03d (%s)" % (number, ", ".join(lacking)))
    report.verdict(not short, "cluster contents: %d clusters with 2 inverters, 2 NAND2, 2 NOR2, AOI22, OAI22, "
                   "XOR2, buffer, 2 plain flops, TIELO and TIEHI" % (len(clusters) - len(short)),
                   ", short: %s" % listed(short))
    return area


def check_gap(report, layout, masters, clusters, planned, limit):
    centres = {}
    for number, cells in clusters.items():
        points = [centre(layout, masters, name) for name in cells]
        centres[number] = (sum(point[0] for point in points) / len(points),
                           sum(point[1] for point in points) / len(points))
    shifts = [(math.dist(centres[number], (planned[number]["x"], planned[number]["y"])), number)
              for number in centres if number in planned]
    if shifts:
        print("centre  largest shift from the planned centre: %.2f um (spare_c%03d)" % max(shifts))

    if len(centres) < 2:
        report.verdict(False, "largest gap between neighbouring clusters: fewer than two clusters")
        return centres, math.inf
    gap, ends = 0.0, None
    for number, point in centres.items():
        nearest, neighbour = min((math.dist(point, other), other_number)
                                 for other_number, other in centres.items() if other_number != number)
        if nearest > gap:
            gap, ends = nearest, (number, neighbour)
    report.verdict(gap <= limit, "largest gap between neighbouring clusters: %.2f um (spare_c%03d to spare_c%03d), "
                   "limit %.1f um" % ((gap,) + ends + (limit,)))
    return centres, gap


def function_flops(report, layout, masters, spares):
    flops = []
    unknown = set()
    for name, (master, place) in layout.components.items():
        cell = masters[master]
        if is_macro(cell) or name in spares:
            continue
        sequential = is_sequential(cell)
        named_flop = bool(FLOP_MASTER.match(master))
        if sequential and CLOCK_GATE_MASTER.match(master):
            continue
        if sequential and named_flop:
            flops.append(name)
        elif sequential or named_flop:
            unknown.add(master)
    report.verdict(not unknown, "flops of the function: %d, of known sequential masters" % len(flops),
                   ", but also of %s" % listed(unknown))
    unplaced = [name for name in flops if layout.components[name][1] is None]
    if unplaced:
        stop("flops not placed: %s" % listed(unplaced))
    return flops


def check_reach(report, layout, masters, flops, centres, limit):
    worst, worst_flop, worst_cluster = 0.0, None, None
    beyond = 0
    points = list(centres.items())
    for name in flops:
        point = centre(layout, masters, name)
        distance, number = min(((math.dist(point, other), other_number) for other_number, other in points),
                               default=(math.inf, None))
        beyond += distance > limit
        if distance > worst:
            worst, worst_flop, worst_cluster = distance, name, number
    if not flops or worst_cluster is None:
        report.verdict(False, "reach: %d flops, %d clusters" % (len(flops), len(centres)))
        return math.inf
    report.verdict(beyond == 0, "reach: %d of %d flops within %.1f um of a cluster centre, worst %.2f um "
                   "(%s to spare_c%03d)" % (len(flops) - beyond, len(flops), limit, worst, worst_flop, worst_cluster))
    return worst


def check_ties(report, layout, masters, clusters, spares, used):
    misconnected = []
    for number, cells in sorted(clusters.items()):
        tie_nets = {"spare_c%03d_lo" % number, "spare_c%03d_hi" % number}
        outputs = {"tielo": "spare_c%03d_lo" % number, "tiehi": "spare_c%03d_hi" % number}
        for name in cells:
            if name in used:
                continue
            master = masters[layout.components[name][0]]
            connected = layout.pins.get(name, {})
            role = SPARE_NAME.match(name).group(2)
            for pin in signal_pins(master, "INPUT"):
                if connected.get(pin) not in tie_nets:
                    misconnected.append("%s/%s on %s" % (name, pin, connected.get(pin, "no net")))
            for pin in signal_pins(master, "OUTPUT"):
                if connected.get(pin) != outputs.get(role):
                    misconnected.append("%s/%s on %s" % (name, pin, connected.get(pin, "no net")))
    left_out = " (%d used spares left out)" % len(used & spares) if used else ""
    report.verdict(not misconnected,
                   "spare pins: every input on its cluster's tie net, every output open" + left_out, ", but %d pins are not, such as %s" % (len(misconnected), listed(misconnected, 2)))

    foreign = []
    for net, connections in layout.nets.items():
        match = TIE_NET.match(net)
        if not match:
            continue
        tie_role = {"lo": "tielo", "hi": "tiehi"}[match.group(2)]
        # a tie that a metal change took as a constant may have loads beyond its cluster
        tie_used = "spare_c%s_%s" % (match.group(1), tie_role) in used
        drivers = 0
        for instance, pin in connections:
            spare = SPARE_NAME.match(instance)
            if not spare or int(spare.group(1)) != int(match.group(1)):
                if not tie_used:
                    foreign.append("%s/%s on %s" % (instance, pin, net))
            elif spare.group(2) in ("tielo", "tiehi"):
                drivers += 1
                if spare.group(2) != tie_role:
                    foreign.append("%s/%s drives %s" % (instance, pin, net))
        if drivers != 1:
            foreign.append("%s with %d tie cells" % (net, drivers))
    report.verdict(not foreign, "tie nets: loads only on spares of their own cluster", ", but %s" % listed(foreign, 2))
    if used & spares:
        print("used  %d spares: %s" % (len(used & spares), listed(used & spares, 8)))


def check_places(report, layout, masters, spares, halo_um):
    halo = round(halo_um * layout.units)
    forbidden = []
    macros = 0
    for name, (master, place) in layout.components.items():
        if is_macro(masters[master]):
            if place is None:
                stop("macro %s is not placed" % name)
            box = outline(layout, masters, name)
            forbidden.append(("over macro %s" % name, box))
            forbidden.append(("in the halo of macro %s" % name,
                              (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
            macros += 1
    for label, box in layout.blockages:
        corners = tuple(value / layout.units for value in box)
        forbidden.append(("in the %s blockage (%.3f, %.3f) (%.3f, %.3f)" % ((label,) + corners), box))
    inside = []
    for name in sorted(spares):
        box = outline(layout, masters, name)
        for label, area in forbidden:
            if overlaps(box, area):
                inside.append("%s %s" % (name, label))
                break
    report.verdict(not inside, "spare places: none over a macro, in its %.1f um halo, in a hard placement blockage "
                   "or a layer blockage (%d macros, %d blockages)" % (halo_um, macros, len(layout.blockages)),
                   ", but %d such as %s" % (len(inside), listed(inside, 2)))


def check_scan(report, layout, masters, chains, chains_path, flops, spares):
    through = {}
    for name, master in masters.items():
        inputs, outputs = signal_pins(master, "INPUT"), signal_pins(master, "OUTPUT")
        if master["class"] == "CORE" and not is_sequential(master) and len(inputs) == 1 and len(outputs) == 1:
            through[name] = (inputs[0], outputs[0])
    on_chains = set()
    faults = []
    for chain in chains:
        order, problem = trace_chain(layout, masters, chain, through, len(flops) + len(spares))
        if problem is None:
            if len(order) != chain["length"]:
                problem = "%d flops, %d listed" % (len(order), chain["length"])
            elif order and (order[0] != chain["first"] or order[-1] != chain["last"]):
                problem = "runs from %s to %s, listed %s to %s" % (order[0], order[-1], chain["first"], chain["last"])
        if problem:
            faults.append("chain %d: %s" % (chain["chain"], problem))
        on_chains.update(order)
    report.verdict(not faults, "scan chains: %d traced in the DEF from scan_in to scan_out as listed in %s"
                   % (len(chains), chains_path), ", but %s" % listed(faults, 2))

    off = set(flops) - on_chains
    stages = {name for name in off
              if SYNC_STAGE.match(name) and "SI" not in masters[layout.components[name][0]]["pins"]}
    others = off - stages
    spare_flops = {name for name in spares if is_sequential(masters[layout.components[name][0]])}
    ends = {chain[column] for chain in chains for column in ("first", "last")}
    spares_on = spare_flops & (on_chains | ends)
    print("scan  on chains %d, synchronizer stages off chains %d, spare flops off chains %d"
          % (len(set(flops) & on_chains), len(stages), len(spare_flops - on_chains)))
    report.verdict(not others, "flops of the function off the chains: only the %d reset-synchronizer stages"
                   % len(stages), ", but also %d such as %s" % (len(others), listed(others, 2)))
    report.verdict(not spares_on, "spare flops: none of %d on a chain" % len(spare_flops),
                   ", but %s" % listed(spares_on))


def write_map(path, layout, clusters, planned, centres, used):
    with open(path, "w") as stream:
        stream.write("# spare-cell map of the final layout: cluster, kind, centre (um), cells as name:master,"
                     " with :used on each spare that a metal change took\n")
        stream.write("cluster\tkind\tx_um\ty_um\tcells\n")
        for number, cells in sorted(clusters.items()):
            x, y = centres[number]
            stream.write("spare_c%03d\t%s\t%.3f\t%.3f\t%s\n" % (
                number, planned[number]["kind"], x, y,
                ",".join("%s:%s%s" % (name, layout.components[name][0], ":used" if name in used else "")
                         for name in sorted(cells))))


def main():
    parser = argparse.ArgumentParser(prog="check_spares.py")
    parser.add_argument("def_file", metavar="FINAL.def")
    parser.add_argument("spare_map", metavar="SPARE_MAP.tsv")
    parser.add_argument("scan_chains", metavar="SCAN_CHAINS.tsv")
    parser.add_argument("lefs", metavar="CELLS.lef", nargs="+")
    parser.add_argument("--used", metavar="FILE", help="spares taken into use by a metal change")
    parser.add_argument("--gap-um", type=float, default=22.0)
    parser.add_argument("--reach-um", type=float, default=15.0)
    parser.add_argument("--halo-um", type=float, default=1.0)
    parser.add_argument("--write-map", metavar="FILE", help="spare-cell map of the final DEF, a hand-off view")
    options = parser.parse_args()

    masters = read_lefs(options.lefs)
    layout = read_def(options.def_file, masters)
    planned = read_map(options.spare_map)
    chains = read_chains(options.scan_chains)
    used = set(read_used(options.used)) if options.used else set()

    report = Report()
    clusters, spares, kind_text = check_clusters(report, layout, planned, used, options.used)
    area = check_cells(report, layout, masters, clusters, spares)
    centres, gap = check_gap(report, layout, masters, clusters, planned, options.gap_um)
    flops = function_flops(report, layout, masters, spares)
    worst = check_reach(report, layout, masters, flops, centres, options.reach_um)
    check_ties(report, layout, masters, clusters, spares, used)
    check_places(report, layout, masters, spares, options.halo_um)
    check_scan(report, layout, masters, chains, options.scan_chains, flops, spares)

    if options.write_map:
        write_map(options.write_map, layout, clusters, planned, centres, used)
    print("summary  clusters %d (%s), spare cells %d, spare area %.1f um2, largest gap %.1f um, worst reach %.1f um"
          % (len(clusters), kind_text, len(spares), area, gap, worst))
    if report.failures:
        print("check_spares: failed, %d of the checks" % report.failures)
        sys.exit(1)
    print("check_spares: all passed")


main()
