#!/usr/bin/env python3
"""Print the pins of a DEF as a reStructuredText list-table, one row a port."""

import argparse
import re
import sys

from def_orientation import TURNS

EDGE_ORDER = ["west", "east", "north", "south", "over the die"]
BIT = re.compile(r"^(.*?)\\?\[(\d+)\\?\]$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class DefError(Exception):
    pass


# A shape is given relative to the pin's location and turned by its orientation.
def place(box, origin, orientation):
    (x1, y1), (x2, y2) = box
    if orientation not in TURNS:
        raise DefError(f"unknown orientation {orientation}")
    corners = [TURNS[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def parse_pin(statement):
    words = statement.split()
    if words[0] != "-":
        raise DefError(f"unexpected pin statement: {statement[:60]}")
    pin = {"name": words[1], "direction": "", "shapes": []}
    boxes = []

    # a PORT may hold several shapes that share one location
    for index, word in enumerate(words):
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            rest = " ".join(words[index + 2:index + 12])
            points = POINT.findall(rest)
            if len(points) < 2:
                raise DefError(f"pin {pin['name']} has a layer without a rectangle")
            boxes.append((layer, [(int(x), int(y)) for x, y in points[:2]]))
        elif word in ("PLACED", "FIXED", "COVER"):
            location = POINT.match(" ".join(words[index + 1:index + 5]))
            if not location:
                raise DefError(f"pin {pin['name']} has no location")
            orientation = words[index + 5]
            origin = (int(location.group(1)), int(location.group(2)))
            for name, box in boxes:
                pin["shapes"].append((name, place(box, origin, orientation)))
            boxes = []
    if boxes or not pin["shapes"]:
        raise DefError(f"pin {pin['name']} is not placed")
    return pin


def edge_of(box, die):
    xl, yl, xh, yh = box
    sides = []
    if xl <= die[0]:
        sides.append("west")
    if xh >= die[2]:
        sides.append("east")
    if yl <= die[1]:
        sides.append("south")
    if yh >= die[3]:
        sides.append("north")
    if len(sides) != 1:
        return "over the die"
    return sides[0]


def read_def(path):
    units = None
    die = None
    declared = None
    statements = []
    text = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    if len(points) != 2:
                        raise DefError("die area is not a rectangle")
                    die = (points[0][0], points[0][1], points[1][0], points[1][1])
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                statements.append(" ".join(text))
                text = []
        else:
            raise DefError("no complete PINS section")
    if text:
        raise DefError("pin statement not ended before END PINS")
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA before the pins")
    pins = [parse_pin(statement) for statement in statements]
    if declared != len(pins):
        raise DefError(f"PINS declares {declared} pins, {len(pins)} found")
    return units, die, pins


def group_ports(pins, die, units):
    ports = {}
    for pin in pins:
        match = BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        port = ports.setdefault(base, {"bits": [], "direction": pin["direction"], "layers": set(),
                                       "places": {}})
        if pin["direction"] != port["direction"]:
            raise DefError(f"bits of {base} differ in direction")
        port["bits"].append(bit)
        for layer, box in pin["shapes"]:
            port["layers"].add(layer)
            edge = edge_of(box, die)
            if edge in ("west", "east"):
                along = (box[1] + box[3]) / 2 / units
            else:
                along = (box[0] + box[2]) / 2 / units
            port["places"].setdefault(edge, []).append(along)

    rows = []
    for base, port in ports.items():
        bits = port["bits"]
        if None in bits:
            if len(bits) > 1:
                raise DefError(f"{base} is both a bus and a single pin")
            name, width = base, 1
        else:
            name, width = f"{base}[{max(bits)}:{min(bits)}]", len(bits)
            if sorted(bits) != list(range(min(bits), max(bits) + 1)):
                raise DefError(f"bus {base} has gaps")
        for edge, places in port["places"].items():
            rows.append({
                "name": name,
                "width": width,
                "direction": port["direction"].lower(),
                "edge": edge,
                "layers": ", ".join(sorted(port["layers"])),
                "low": min(places),
                "high": max(places),
            })
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["low"], row["name"]))
    return rows


def print_table(rows, die, units, pin_count):
    width_um = (die[2] - die[0]) / units
    height_um = (die[3] - die[1]) / units
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Port")
    print("     - Width")
    print("     - Direction")
    print("     - Edge")
    print("     - Layer")
    print("     - Position (um)")
    for row in rows:
        if row["high"] - row["low"] < 0.0005:
            position = f"{row['low']:.3f}"
        else:
            position = f"{row['low']:.3f} to {row['high']:.3f}"
        print(f"   * - ``{row['name']}``")
        print(f"     - {row['width']}")
        print(f"     - {row['direction']}")
        print(f"     - {row['edge']}")
        print(f"     - {row['layers']}")
        print(f"     - {position}")
    print()
    print(f"die {width_um:.3f} x {height_um:.3f} um, {pin_count} pins in {len(rows)} rows",
          file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        units, die, pins = read_def(args.def_file)
        rows = group_ports(pins, die, units)
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"pin_table: {args.def_file}: {error}", file=sys.stderr)
        return 1
    print_table(rows, die, units, len(pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
