#!/usr/bin/env python3
import re
import sys
import tomllib

STRAP_LAYER = "M7"
FILL_SHAPES = {"DRCFILL", "FILLWIRE", "FILLWIREOPC"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r'"[^"]*"|[()]|[^\s()]+')


def stop(text):
    print("FAIL  " + text)
    print("check_feed_points: failed")
    sys.exit(1)


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def read_sources(path):
    try:
        with open(path, "rb") as stream:
            table = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop("cannot read %s: %s" % (path, error))
    sources = table.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        stop("%s has no [power.sources] table" % path)
    points = {}
    for net, entries in sources.items():
        points[net] = []
        for entry in entries if isinstance(entries, list) else [entries]:
            if isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str) \
                    and number(entry[1]) and number(entry[2]):
                points[net].append(tuple(entry))
            else:
                points[net].append(entry)
    return points


# sections of the DEF up to the end of SPECIALNETS, which comes before the large NETS
def read_def(path):
    units = None
    sections = {"VIAS": [], "SPECIALNETS": []}
    current = None
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if current:
                    if words[0] == "END" and words[1:2] == [current]:
                        if current == "SPECIALNETS":
                            return units, sections
                        current = None
                    else:
                        sections[current].append(line)
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in sections:
                    current = words[0]
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        stop("cannot read %s: %s" % (path, error))
    if current:
        stop("%s ends inside %s" % (path, current))
    stop("%s has no SPECIALNETS section" % path)


def statements(lines):
    tokens = TOKEN.findall("".join(lines))
    start = 0
    for index, token in enumerate(tokens):
        if token == ";":
            if tokens[start:start + 1] == ["-"]:
                yield tokens[start + 1:index]
            start = index + 1


def via_layers(lines):
    layers = {}
    for tokens in statements(lines):
        for index in range(len(tokens) - 4):
            if tokens[index:index + 2] == ["+", "LAYERS"]:
                layers[tokens[0]] = (tokens[index + 2], tokens[index + 4])
    return layers


def point(tokens, index, previous):
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise ValueError("bad point ( %s )" % " ".join(values))
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else 0
    return (x, y, extension), close + 1


# Special wire ends are flush unless a point gives its own extension.
def segment(start, end, width):
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width / 2
    if (x1, y1) == (x2, y2):
        return None
    if x1 == x2:
        (low, low_ext), (high, high_ext) = sorted([(y1, e1), (y2, e2)])
        return (x1 - half, low - low_ext, x1 + half, high + high_ext)
    if y1 == y2:
        (low, low_ext), (high, high_ext) = sorted([(x1, e1), (x2, e2)])
        return (low - low_ext, y1 - half, high + high_ext, y1 + half)
    raise ValueError("diagonal segment on %s" % STRAP_LAYER)


# routing points of one wiring statement and its NEW segments
def read_wiring(tokens, index, vias, shapes):
    while index < len(tokens) and tokens[index] != "+":
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        shape = ""
        while tokens[index:index + 1] == ["+"] and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "STYLE" and layer == STRAP_LAYER:
                raise ValueError("styled wire on %s" % STRAP_LAYER)
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            index += 3
        previous = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                current, index = point(tokens, index, previous)
                if previous:
                    if layer is None:
                        raise ValueError("wire goes on past a via of unknown layers")
                    if layer == STRAP_LAYER and shape not in FILL_SHAPES:
                        box = segment(previous, current, width)
                        if box:
                            shapes.append(box)
                previous = current
            elif token == "MASK":
                index += 2
            elif token == "DO":
                index += 6
            elif token in ORIENTS:
                index += 1
            else:
                pair = vias.get(token, ())
                if layer in pair:
                    layer = pair[1] if layer == pair[0] else pair[0]
                else:
                    layer = None
                index += 1
        if tokens[index:index + 1] == ["NEW"]:
            index += 1
    return index


def special_wires(tokens, vias):
    shapes = []
    figure_shape = ""
    index = 0
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            index += 1
            continue
        key = tokens[index + 1]
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            figure_shape = ""
            index = read_wiring(tokens, index + (3 if key == "SHIELD" else 2), vias, shapes)
        elif key == "SHAPE":
            figure_shape = tokens[index + 2]
            index += 3
        elif key in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            index += 3
            if tokens[index:index + 2] == ["+", "MASK"]:
                index += 3
            corners = []
            while tokens[index:index + 1] == ["("]:
                corner, index = point(tokens, index, corners[-1] if corners else None)
                corners.append(corner)
            if layer == STRAP_LAYER and figure_shape not in FILL_SHAPES:
                if key == "POLYGON":
                    raise ValueError("polygon on %s" % STRAP_LAYER)
                (x1, y1, _), (x2, y2, _) = corners
                shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            index += 2
    return shapes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_feed_points.py SOURCES.toml FINAL.def")
    sources_path, def_path = sys.argv[1:]
    points = read_sources(sources_path)
    units, sections = read_def(def_path)
    if not units:
        stop("%s has no UNITS DISTANCE MICRONS" % def_path)
    vias = via_layers(sections["VIAS"])

    straps = {}
    for tokens in statements(sections["SPECIALNETS"]):
        try:
            straps.setdefault(tokens[0], []).extend(special_wires(tokens, vias))
        except (ValueError, IndexError) as error:
            stop("special net %s in %s not read: %s" % (tokens[0], def_path, error))

    def on(net, x, y):
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in straps.get(net, ()))

    total = 0
    off_total = 0
    failed = False
    for net, entries in points.items():
        total += len(entries)
        if not entries:
            print("FAIL  %s: no feed points listed" % net)
            failed = True
            continue
        if net not in straps:
            print("FAIL  %s: no such special net in %s" % (net, def_path))
            off_total += len(entries)
            failed = True
            continue
        if not straps[net]:
            print("FAIL  %s: no %s strap in %s" % (net, STRAP_LAYER, def_path))
            off_total += len(entries)
            failed = True
            continue
        off = []
        for entry in entries:
            if not isinstance(entry, tuple):
                off.append("%r, which was not read" % (entry,))
                continue
            layer, x_um, y_um = entry
            where = "(%.3f, %.3f)" % (x_um, y_um)
            x, y = round(x_um * units, 6), round(y_um * units, 6)
            if layer != STRAP_LAYER:
                off.append("%s, which is listed on %s" % (where, layer))
            elif not on(net, x, y):
                others = [other for other in straps if other != net and on(other, x, y)]
                if others:
                    off.append("%s, which is on an %s strap of %s" % (where, STRAP_LAYER, others[0]))
                else:
                    off.append("%s, which is on no %s strap" % (where, STRAP_LAYER))
        off_total += len(off)
        failed = failed or bool(off)
        if off:
            print("FAIL  %s: %d of %d feed points off their net's %s straps, such as %s"
                  % (net, len(off), len(entries), STRAP_LAYER, off[0]))
        else:
            print("pass  %s: %d of %d feed points on %s straps of %s"
                  % (net, len(entries), len(entries), STRAP_LAYER, net))

    if total == 0:
        stop("no feed points in %s" % sources_path)
    if failed:
        print("check_feed_points: failed, %d of %d feed points off their nets' %s straps"
              % (off_total, total, STRAP_LAYER))
        sys.exit(1)
    print("check_feed_points: all %d feed points on their nets' %s straps" % (total, STRAP_LAYER))


main()
