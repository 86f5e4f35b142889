# usage: klayout -b -rd base=BASE.gds -rd new=NEW.gds -rd kit_lyt=KIT.lyt [-rd report=REPORT] [-rd threads=N]
#          -r scripts/mask_diff.py
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

ALLOWED = ("M1", "M2", "M3", "M4", "V1", "V2", "V3")
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
TILE_UM = 40.0

lines = []


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)
    lines.append(text)


# Every datatype that the kit names for a layer (drawing, pin, label, net, blockage) counts as
# that layer's mask, so a changed M2 pin or label costs M2 and a changed M5 label costs M5.
# A layer/datatype that the kit does not name is shown by its numbers and is never allowed.
def layer_table(lyt_path):
    try:
        with open(lyt_path) as stream:
            lyt = stream.read()
        lyp_name = re.search(r"<layer-properties_file>([^<]+)</layer-properties_file>", lyt)
        if not lyp_name:
            raise Failure(f"{lyt_path} names no layer properties file")
        lyp_path = os.path.join(os.path.dirname(lyt_path), lyp_name.group(1))
        root = ElementTree.parse(lyp_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the kit's layer table: {error}")

    table = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not source or not label:
            continue
        purpose = label.pop() if len(label) > 1 and label[-1].lower() in PURPOSES else "drawing"
        table.setdefault((int(source.group(1)), int(source.group(2))), (" ".join(label), purpose.lower()))

    # the LEF/DEF map names a few numbers that the layer properties leave out
    for name, purpose, layer, datatype in re.findall(r"'([A-Za-z0-9_]+)(?:\.([A-Za-z]+))? : (\d+)/(\d+)'", lyt):
        table.setdefault((int(layer), int(datatype)), (name, (purpose or "drawing").lower()))

    if not any(name in ALLOWED for name, _ in table.values()):
        raise Failure(f"the kit's layer table in {lyp_path} names none of {', '.join(ALLOWED)}")
    return table


def read_layout(role, path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {role} GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{role} GDS {path} has {len(tops)} top cells")
    return layout


# flat shape and label counts per layer/datatype, from how often each cell is placed
def flat_counts(layout):
    placements = collections.Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = placements[index]
        if count:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += count * instance.size()

    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = labels = 0
        for index, count in placements.items():
            store = layout.cell(index).shapes(layer)
            if store.is_empty():
                continue
            texts = sum(1 for _ in store.each(pya.Shapes.STexts))
            shapes += (store.size() - texts) * count
            labels += texts * count
        counts[(info.layer, info.datatype)] = (shapes, labels)
    return counts


def flat_labels(layout, pair):
    layer = layout.find_layer(*pair)
    if layer is None:
        return collections.Counter()
    texts = pya.Texts(layout.top_cell().begin_shapes_rec(layer))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


# A mask is the merged shapes of its layer, so a layer whose shape count changes while its
# merged shapes stay (a cell swapped for one with the same well) keeps its mask.
# The inputs of a tile hold every shape that touches it, so the difference is clipped to the
# tile before its area is taken, or shapes across a border would be counted twice. A layout
# that fits in one tile is not tiled, and there is no tile to clip to.
def xor_areas(base, new, pairs, threads):
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    sums = {}
    for number, pair in enumerate(pairs):
        for name, layout in (("base", base), ("new", new)):
            layer = layout.find_layer(*pair)
            if layer is None:
                layer = layout.layer(*pair)
            processor.input(f"{name}{number}", layout.top_cell().begin_shapes_rec(layer))
        sums[pair] = AreaSum()
        processor.output(f"area{number}", sums[pair])
        difference = f"(base{number} ^ new{number})"
        processor.queue(f"_output(area{number}, _tile ? ({difference} & _tile).area : {difference}.area)")
    processor.execute("mask difference")
    return {pair: total.total for pair, total in sums.items()}


def main(base_path, new_path, lyt_path, threads):
    start = time.time()
    table = layer_table(lyt_path)
    for role, path in (("base", base_path), ("new", new_path)):
        if not os.path.isfile(path):
            raise Failure(f"{role} GDS {path} is missing")
    base = read_layout("base", base_path)
    new = read_layout("new", new_path)
    base_top = base.top_cell().name
    new_top = new.top_cell().name
    if base_top != new_top:
        raise Failure(f"top cells differ: {base_top} in {base_path}, {new_top} in {new_path}")
    if abs(base.dbu - new.dbu) > 1e-12:
        raise Failure(f"database units differ: {base.dbu} um in {base_path}, {new.dbu} um in {new_path}")

    base_counts = flat_counts(base)
    new_counts = flat_counts(new)
    read_seconds = time.time() - start
    pairs = sorted(set(base_counts) | set(new_counts))
    if not pairs:
        raise Failure("neither GDS holds a layer")

    # labels carry no geometry, so they are compared by string and position
    start = time.time()
    label_changes = {}
    for pair in pairs:
        if base_counts.get(pair, (0, 0))[1] or new_counts.get(pair, (0, 0))[1]:
            before = flat_labels(base, pair)
            after = flat_labels(new, pair)
            label_changes[pair] = sum((before - after).values()) + sum((after - before).values())
    label_seconds = time.time() - start

    start = time.time()
    geometry = [pair for pair in pairs if base_counts.get(pair, (0, 0))[0] or new_counts.get(pair, (0, 0))[0]]
    areas = xor_areas(base, new, geometry, threads)
    xor_seconds = time.time() - start

    say(f"base {base_path}")
    say(f"new  {new_path}")
    say(f"top cell {base_top}, database unit {base.dbu} um")
    say(f"{'layer':<10} {'purpose':<9} {'gds':>7} {'base shapes':>12} {'new shapes':>12} "
        f"{'base labels':>12} {'new labels':>12} {'labels diff':>12} {'xor um2':>12}")
    changed = []
    for pair in pairs:
        name, purpose = table.get(pair, (f"{pair[0]}/{pair[1]}", "unknown"))
        base_shapes, base_labels = base_counts.get(pair, (0, 0))
        new_shapes, new_labels = new_counts.get(pair, (0, 0))
        area = areas.get(pair, 0)
        labels_changed = label_changes.get(pair, 0)
        state = ""
        if area or labels_changed:
            state = "changed" if name in ALLOWED else "changed, not allowed"
            if name not in changed:
                changed.append(name)
        say(f"{name:<10} {purpose:<9} {pair[0]:>3}/{pair[1]:<3} {base_shapes:>12} {new_shapes:>12} "
            f"{base_labels:>12} {new_labels:>12} {labels_changed:>12} {area * base.dbu ** 2:>12.6g}  {state}".rstrip())

    say(f"time: read and count {read_seconds:.0f} s, labels {label_seconds:.0f} s, "
        f"xor {xor_seconds:.0f} s on {threads} threads in {TILE_UM:g} um tiles")
    say(f"changed masks: {', '.join(changed) if changed else 'none'}")
    refused = [name for name in changed if name not in ALLOWED]
    if refused:
        say(f"FAIL  changed outside {', '.join(ALLOWED)}: {', '.join(refused)}")
        return 1
    say(f"pass  no change outside {', '.join(ALLOWED)}")
    return 0


def run():
    missing = [name for name in ("base", "new", "kit_lyt") if name not in globals()]
    try:
        if missing:
            raise Failure(f"no {', '.join(missing)} given, see the usage line of scripts/mask_diff.py")
        status = main(base, new, kit_lyt, int(globals().get("threads", 4)))  # noqa: F821 (set by -rd)
    except (Failure, RuntimeError, ValueError, MemoryError) as error:
        say(f"FAIL  {error}")
        status = 1
    if "report" in globals():
        try:
            os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)  # noqa: F821
            with open(report, "w") as stream:  # noqa: F821
                stream.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"FAIL  cannot write the report: {error}")
            status = 1
    return status


sys.exit(run())
