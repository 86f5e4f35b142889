"""Placed cells coloured by unit, or the clock tree's cells by level, with the macros and the
keep-out outlined.

Run by KLayout: klayout -zz -rd def_file=... -rd png_file=... -rd lefs="..." [-rd tree_records=...]
-r scripts/picture_units.py, where tree_records is a census record file of the same layout.
"""

import os
import re
import sys

import pya

WIDTH = 900
LANE_COLORS = [0x4E79A7, 0xF28E2B, 0x59A14F, 0xE15759, 0xB07AA1, 0x1F3B73]
UNIT_COLORS = {
    "demosaic": 0x76B7B2,
    "reorder": 0xEDC948,
    "registers": 0xFF9DA7,
    "dispatch": 0x9C755F,
    "other": 0xBAB0AC,
    "spare cells": 0x000000,
}
TREE_COLORS = {
    "root and trunk buffers": 0xD62728,
    "leaf buffers": 0x1F77B4,
    "clock gates": 0x2CA02C,
    "other cells": 0xDDDDDD,
}
TREE_LEVELS = {"trunk": "root and trunk buffers", "leaf": "leaf buffers", "gate": "clock gates"}
# tree cells are drawn at least this wide, in um, so that they show at the picture's scale
TREE_CELL_SIZE = 1.6
INK = 0x202020
FONT = 2
KEEPOUT_COLOR = 0xD62728
MACRO_FILL = 0xF2F2F2


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": ""}
                elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return masters


def read_def(path):
    design = {"components": [], "blockages": []}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                design["components"].append(statement)
            else:
                design["blockages"].append(statement)
            statement = []
    return design


def read_tree(path):
    levels = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "tree":
                if len(fields) < 4 or fields[2] not in TREE_LEVELS:
                    raise ValueError(f"{path}: tree line not read: {line.strip()}")
                levels[fields[1].replace("\\", "")] = TREE_LEVELS[fields[2]]
    if not levels:
        raise ValueError(f"{path}: no tree lines")
    return levels


def placement(statement):
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "COVER"):
            return int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
    return None


def unit_of(name):
    if re.match(r"spare_c\d+_", name):
        return "spare cells"
    match = re.match(r"(u_lane|g_lane_gate)\[(\d+)\]\.", name)
    if match:
        return f"lane {match.group(2)}"
    for prefix, unit in (("u_demosaic", "demosaic"), ("u_reorder", "reorder"),
                         ("u_regs.", "registers"), ("u_dispatch.", "dispatch")):
        if name.startswith(prefix):
            return unit
    return "other"


# short role names, as in the floorplan sketch of the plan
def macro_label(name):
    match = re.search(r"g_macro\[(\d+)\]", name)
    if name.startswith("u_demosaic") and match:
        return f"edge row {match.group(1)}"
    match = re.search(r"u_pair(\d+)\.u_bank_(low|high)\.", name)
    if match:
        bank = int(match.group(1)) + (2 if match.group(2) == "high" else 0)
        return f"reorder bank {bank}"
    match = re.match(r"u_lane\[(\d+)\]\.u_(payload|coefficients)\.", name)
    if match:
        return ("coded " if match.group(2) == "payload" else "coef ") + match.group(1)
    return name.split(".")[0]


def add_layer(view, layout, number, color, fill=True, pattern=0, width=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return layout.layer(number, 0)


def add_text(shapes, text, x, y, size, vertical=False, align=1):
    rotation = pya.Trans.R90 if vertical else pya.Trans.R0
    label = pya.Text(text, pya.Trans(rotation, x, y))
    label.size = size
    label.font = FONT
    label.halign = align
    label.valign = 1
    shapes.insert(label)


def main():
    masters = read_masters(lefs.split())
    design = read_def(def_file)
    scale = design["dbu"]
    records = globals().get("tree_records", "")
    try:
        tree = read_tree(records) if records else None
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 1
    die_lx, die_ly, die_ux, die_uy = design["die"]

    # cells and macros by unit
    boxes = {}
    macros = []
    for statement in design["components"]:
        name = statement[1].replace("\\", "")
        master = masters.get(statement[2])
        if master is None or master["size"] is None:
            print(f"error: no LEF size for master {statement[2]} of {name}")
            return 1
        place = placement(statement)
        if place is None:
            print(f"error: {name} is not placed")
            return 1
        x, y, orientation = place
        width, height = (round(size * scale) for size in master["size"])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(x, y, x + width, y + height)
        if master["class"].startswith("BLOCK"):
            macros.append((name, box))
        elif master["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL"):
            if tree is None:
                boxes.setdefault(unit_of(name), []).append(box)
            elif name in tree:
                grow = max(0, round(TREE_CELL_SIZE * scale) - min(width, height)) // 2
                boxes.setdefault(tree[name], []).append(box.enlarged(grow, grow))
            else:
                boxes.setdefault("other cells", []).append(box)
    if not macros or not boxes:
        print(f"error: {def_file} has no macros or no placed cells")
        return 1

    keepouts = []
    for statement in design["blockages"]:
        if statement[1] == "PLACEMENT" and "SOFT" not in statement and "PARTIAL" not in statement:
            numbers = [int(word) for word in statement if re.fullmatch(r"-?\d+", word)]
            keepouts.append(pya.Box(*numbers[:4]))
    if not keepouts:
        print(f"error: {def_file} has no hard placement blockage for the keep-out")
        return 1

    if tree is None:
        lanes = sorted(unit for unit in boxes if unit.startswith("lane"))
        units = lanes + [unit for unit in ("demosaic", "reorder", "registers", "dispatch", "other", "spare cells")
                         if unit in boxes]
        colors = dict(zip(lanes, LANE_COLORS))
        colors.update(UNIT_COLORS)
    else:
        units = [group for group in ("other cells", "root and trunk buffers", "leaf buffers", "clock gates")
                 if group in boxes]
        colors = TREE_COLORS
    names = {"registers": "register ring"}

    layout = pya.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()

    # cells, merged per unit so that neighbours read as one area
    for number, unit in enumerate(units, start=1):
        layer = add_layer(view, layout, number, colors[unit])
        region = pya.Region(boxes[unit])
        region.merge()
        top.shapes(layer).insert(region)

    macro_fill = add_layer(view, layout, 50, MACRO_FILL)
    macro_layer = add_layer(view, layout, 51, INK, fill=False, width=2)
    keepout_layer = add_layer(view, layout, 52, KEEPOUT_COLOR, pattern=5, width=2)
    die_layer = add_layer(view, layout, 53, INK, fill=False, width=1)
    text_layer = add_layer(view, layout, 54, INK, width=2)

    for name, box in macros:
        top.shapes(macro_fill).insert(box)
        top.shapes(macro_layer).insert(box)
        label = macro_label(name)
        size = min(0.45 * box.width(), box.height() / (0.95 * len(label)), 5.0 * scale)
        add_text(top.shapes(text_layer), label, box.center().x, box.center().y, round(size), vertical=True)

    for box in keepouts:
        top.shapes(keepout_layer).insert(box)
        size = min(4.5 * scale, 0.9 * box.width() / len("keep-out"))
        add_text(top.shapes(text_layer), "keep-out", box.center().x, box.center().y, round(size))
    top.shapes(die_layer).insert(pya.Box(die_lx, die_ly, die_ux, die_uy))

    # legend below the die, two rows
    margin = round(4 * scale)
    swatch = round(5 * scale)
    columns = (len(units) + 1) // 2
    pitch = (die_ux - die_lx) // columns
    for index, unit in enumerate(units):
        x = die_lx + (index % columns) * pitch
        y = die_ly - margin - swatch - (index // columns) * round(1.8 * swatch)
        layer = layout.layer(units.index(unit) + 1, 0)
        top.shapes(layer).insert(pya.Box(x, y, x + swatch, y + swatch))
        add_text(top.shapes(text_layer), names.get(unit, unit), x + round(1.4 * swatch), y + swatch // 2,
                 round(4 * scale), align=0)
    legend_ly = die_ly - margin - round(3.8 * swatch) - margin

    run = os.path.basename(os.path.dirname(os.path.abspath(def_file)))
    stage = os.path.splitext(os.path.basename(def_file))[0]
    add_text(top.shapes(text_layer), f"{run} {stage}", die_ux - 40 * scale, legend_ly + margin, round(3.5 * scale), align=0)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("no-stipple", "false")
    view.max_hier()
    area = pya.Box(die_lx - margin, legend_ly, die_ux + margin, die_uy + margin).to_dtype(layout.dbu)
    height = round(WIDTH * area.height() / area.width())
    view.save_image_with_options(png_file, WIDTH, height, 1, 2, 0, area, False)
    print(f"wrote {png_file}: {WIDTH} x {height}, {len(macros)} macros, "
          + ", ".join(f"{unit} {len(boxes[unit])}" for unit in units))
    return 0


sys.exit(main())
