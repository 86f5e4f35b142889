"""Compare a block's LEF abstract with its final DEF and hold it to the keep-out.

    python3 scripts/check_abstract.py ABSTRACT.lef FINAL.def SETUP.tcl TECH.lef
"""

import os
import re
import sys

from def_orientation import TURNS as ORIENTATIONS


def statements(text):
    return [part.split() for part in text.split(";")]


def read_def(path):
    """Die, core edges from the rows, and {pin: {direction, use, shapes}} in database units."""
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]

    core_ly = None
    core_ux = None
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        core_ly = y if core_ly is None else min(core_ly, y)
        core_ux = x + count * step if core_ux is None else max(core_ux, x + count * step)
    if core_ly is None:
        raise SystemExit(f"error: {path} has no rows")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"error: {path} has no PINS section")
    pins = {}
    for words in statements(section.group(1)):
        if not words or words[0] != "-":
            continue
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        pins[words[1]] = pin
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                pending = []
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                if words[index] == "MASK":
                    index += 2
                if words[index] == "SPACING" or words[index] == "DESIGNRULEWIDTH":
                    index += 2
                low = (int(words[index + 1]), int(words[index + 2]))
                high = (int(words[index + 5]), int(words[index + 6]))
                pending.append((layer, low, high))
                index += 7
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                turn = ORIENTATIONS[words[index + 5]]
                for layer, low, high in pending:
                    a = turn(*low)
                    b = turn(*high)
                    pin["shapes"].append((layer, x + min(a[0], b[0]), y + min(a[1], b[1]),
                                          x + max(a[0], b[0]), y + max(a[1], b[1])))
                pending = []
                index += 6
                continue
            index += 1
        if pending:
            raise SystemExit(f"error: pin {words[1]} in {path} has shapes but no placement")
    return units, die, core_ly, core_ux, pins


def read_abstract(path, units):
    """Macro name, size, {pin: {direction, use, shapes}} and obstructions in database units."""
    with open(path) as stream:
        text = stream.read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise SystemExit(f"error: {path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"error: {path} gives no SIZE")

    def dbu(value):
        return round(float(value) * units)

    pins = {}
    obstructions = []
    layers = []
    current = None
    shapes = None
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PIN":
            current = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = current
            shapes = current["shapes"]
        elif words[0] == "OBS":
            shapes = obstructions
        elif words[0] == "END" and len(words) == 2 and current is not None and words[1] in pins:
            current = None
            shapes = None
        elif words[0] == "END" and len(words) == 1 and shapes is obstructions:
            shapes = None
        elif words[0] == "DIRECTION" and current is not None:
            current["direction"] = words[1]
        elif words[0] == "USE" and current is not None:
            current["use"] = words[1]
        elif words[0] == "LAYER" and shapes is not None:
            layer = words[1]
            layers.append(layer)
        elif words[0] == "RECT" and shapes is not None:
            values = [w for w in words[1:] if w not in (";", "MASK")]
            if words[1] == "MASK":
                values = values[1:]
            shapes.append((layer,) + tuple(dbu(v) for v in values[:4]))
        elif words[0] == "POLYGON" and shapes is not None:
            values = [dbu(w) for w in words[1:] if w != ";"]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif words[0] == "VIA" and shapes is not None:
            raise SystemExit(f"error: {path} places a via in a pin or obstruction, which this check does not read")
    shift = (dbu(origin.group(1)), dbu(origin.group(2))) if origin else (0, 0)
    return macros[0], (dbu(size.group(1)), dbu(size.group(2))), shift, pins, obstructions, layers


def tech_layers(path):
    with open(path) as stream:
        return re.findall(r"^LAYER\s+(\S+)", stream.read(), re.M)


def setup_values(path):
    with open(path) as stream:
        text = stream.read()
    size = re.search(r"^set keepout_size \{(\S+) (\S+)\}", text, re.M)
    if size:
        return float(size.group(1)), float(size.group(2))
    # a level's settings may take the keep-out from the settings that they source
    base = re.search(r"^source \[file join \[file dirname \[file normalize \[info script\]\]\] (.+)\]$", text, re.M)
    if base:
        return setup_values(os.path.join(os.path.dirname(path), *base.group(1).split()))
    raise SystemExit(f"error: {path} sets no keepout_size")


def side(box, die):
    _, lx, ly, ux, uy = box
    found = []
    if lx <= die[0]:
        found.append("west")
    if ux >= die[2]:
        found.append("east")
    if ly <= die[1]:
        found.append("south")
    if uy >= die[3]:
        found.append("north")
    return "+".join(found) or "inside"


def overlaps(box, area):
    _, lx, ly, ux, uy = box
    return lx < area[2] and ux > area[0] and ly < area[3] and uy > area[1]


def main(lef_path, def_path, setup_path, tech_path):
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL  {text}")

    units, die, core_ly, core_ux, def_pins = read_def(def_path)
    name, size, shift, lef_pins, obstructions, lef_layers = read_abstract(lef_path, units)

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        fault(f"outline: abstract {size[0] / units} x {size[1] / units} um, DEF die {width / units} x {height / units} um")
    if shift != (-die[0], -die[1]):
        fault(f"origin: abstract {shift}, DEF die starts at {die[:2]}")
    print(f"outline {name} {size[0] / units} x {size[1] / units} um")

    # The abstract counts from the die corner, the DEF from its own origin.
    def moved(box):
        return (box[0], box[1] + die[0], box[2] + die[1], box[3] + die[0], box[4] + die[1])

    # pins, each with its shapes, sides and layers
    if not def_pins:
        fault(f"{def_path} has no pins")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    for pin in missing:
        fault(f"pin {pin} of the DEF is not in the abstract")
    for pin in extra:
        fault(f"pin {pin} of the abstract is not in the DEF")
    matched = 0
    for pin in sorted(set(def_pins) & set(lef_pins)):
        expected = def_pins[pin]
        found = lef_pins[pin]
        found_shapes = [moved(box) for box in found["shapes"]]
        expected_sides = sorted({f"{side(box, die)} {box[0]}" for box in expected["shapes"]})
        found_sides = sorted({f"{side(box, die)} {box[0]}" for box in found_shapes})
        if found_sides != expected_sides:
            fault(f"pin {pin}: side and layer {found_sides} in the abstract, {expected_sides} in the DEF")
        elif sorted(found_shapes) != sorted(expected["shapes"]):
            fault(f"pin {pin}: shapes differ from the DEF's")
        elif found["direction"] != expected["direction"] or found["use"] != expected["use"]:
            fault(f"pin {pin}: {found['direction']} {found['use']} in the abstract, "
                  f"{expected['direction']} {expected['use']} in the DEF")
        else:
            matched += 1
    print(f"pins {matched} of {len(def_pins)} match the DEF in side, layer and shape")

    # layers: those of the seven-layer technology up to M7, and nothing above
    known = tech_layers(tech_path)
    if "M7" not in known:
        raise SystemExit(f"error: {tech_path} has no M7")
    allowed = set(known[:known.index("M7") + 1])
    for layer in sorted(set(lef_layers)):
        number = re.fullmatch(r"[MV](\d+)", layer)
        if layer not in allowed or (number and int(number.group(1)) > 7) or layer == "Pad":
            fault(f"layer {layer} is above M7 or not in the seven-layer technology")
    metals = sorted({box[0] for box in obstructions if re.fullmatch(r"M\d", box[0])})
    if metals != [f"M{level}" for level in range(1, 8)]:
        fault(f"obstructions cover {metals}, not M1 to M7")
    print(f"layers {' '.join(sorted(set(lef_layers)))}")

    # keep-out at the south-east corner of the core, widened to the die edge
    keepout_width, keepout_height = setup_values(setup_path)
    keepout = (core_ux - round(keepout_width * units), die[1], die[2], core_ly + round(keepout_height * units))
    print("keep-out " + " ".join(f"{value / units:.3f}" for value in keepout) + " um")
    blocked = [box for box in (moved(box) for box in obstructions) if overlaps(box, keepout)]
    for box in blocked[:10]:
        fault(f"obstruction on {box[0]} in the keep-out: " + " ".join(f"{v / units:.3f}" for v in box[1:]))
    if len(blocked) > 10:
        fault(f"{len(blocked) - 10} more obstructions in the keep-out")
    for pin, found in sorted(lef_pins.items()):
        for box in found["shapes"]:
            if overlaps(moved(box), keepout):
                fault(f"pin {pin} on {box[0]} in the keep-out")

    if faults:
        print(f"check_abstract: {len(faults)} faults")
        return 1
    print("check_abstract: pass")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit("usage: check_abstract.py ABSTRACT.lef FINAL.def SETUP.tcl TECH.lef")
    sys.exit(main(*sys.argv[1:]))
