"""Count the shapes on the removed layers M8, M9, V7, V8, V9 and Pad in a GDS; any at all fails.

The layer numbers come from the kit's own KLayout technology, not from the seven-layer
copy, which no longer names these layers.

    python3 scripts/check_removed_layers.py FINAL.gds KIT.lyt
    klayout -b -rd gds=FINAL.gds -rd kit_lyt=KIT.lyt -r scripts/check_removed_layers.py
"""

import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

REMOVED = ("M8", "M9", "V7", "V8", "V9")
NO_GDS_LAYER = "Pad"


def removed_layer_numbers(lyt_path):
    """{name: layer number} of the removed layers in the kit's layer map."""
    with open(lyt_path) as stream:
        text = stream.read()
    found = {}
    for name, number in re.findall(r"'([A-Za-z0-9]+)(?:\.[A-Z]+)? : (\d+)/\d+'", text):
        if name in REMOVED:
            found.setdefault(name, int(number))
    missing = [name for name in REMOVED if name not in found]
    if missing:
        raise SystemExit(f"error: the kit's layer map in {lyt_path} does not name {', '.join(missing)}")
    return found


def named_layers(lyt_path):
    """GDS layer numbers that the kit's layer properties (named by its technology) draw."""
    with open(lyt_path) as stream:
        text = stream.read()
    match = re.search(r"<layer-properties_file>([^<]+)</layer-properties_file>", text)
    if not match:
        raise SystemExit(f"error: {lyt_path} names no layer properties file")
    lyp_path = os.path.join(os.path.dirname(lyt_path), match.group(1))
    with open(lyp_path) as stream:
        numbers = {int(n) for n in re.findall(r"<source>(\d+)/", stream.read())}
    if not numbers:
        raise SystemExit(f"error: no layer sources read from {lyp_path}")
    return numbers


def main(gds_path, lyt_path):
    numbers = removed_layer_numbers(lyt_path)
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"error: {gds_path} has {len(tops)} top cells")
        return 1
    top = tops[0]

    # every datatype of a removed layer counts, pins and labels too, through the whole hierarchy
    # Pad has no GDS layer in the kit, so a Pad shape could only land on a layer that the
    # kit's layer properties do not name: every shape on such a layer counts against Pad
    known = named_layers(lyt_path)
    counts = {name: 0 for name in REMOVED + (NO_GDS_LAYER,)}
    unnamed = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        owner = [name for name, number in numbers.items() if info.layer == number]
        if not owner and info.layer not in known:
            owner = [NO_GDS_LAYER]
            unnamed.add(f"{info.layer}/{info.datatype}")
        for name in owner:
            shapes = layout.begin_shapes(top, index)
            while not shapes.at_end():
                counts[name] += 1
                shapes.next()

    total = 0
    for name in REMOVED:
        print(f"{name} (layer {numbers[name]}): {counts[name]} shapes")
        total += counts[name]
    where = ", ".join(sorted(unnamed)) or "none present"
    print(f"{NO_GDS_LAYER} (no GDS layer in the kit; layers the kit does not name: {where}): "
          f"{counts[NO_GDS_LAYER]} shapes")
    total += counts[NO_GDS_LAYER]
    if total:
        print(f"FAIL  {total} shapes on removed layers in {gds_path}")
        return 1
    print(f"pass  no shape on {', '.join(REMOVED + (NO_GDS_LAYER,))} in {gds_path} ({top.name})")
    return 0


if __name__ == "__main__" and len(sys.argv) == 3:
    sys.exit(main(sys.argv[1], sys.argv[2]))
elif "gds" in globals() and "kit_lyt" in globals():
    sys.exit(main(gds, kit_lyt))  # noqa: F821 (set by -rd)
else:
    raise SystemExit("usage: check_removed_layers.py FINAL.gds KIT.lyt")
