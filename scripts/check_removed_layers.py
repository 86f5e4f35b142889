"""Count the shapes on the removed layers M8, M9, V7 and V8 in a GDS; any at all fails.

The layer numbers come from the kit's own KLayout technology, not from the seven-layer
copy, which no longer names these layers.

    python3 scripts/check_removed_layers.py FINAL.gds KIT.lyt
    klayout -b -rd gds=FINAL.gds -rd kit_lyt=KIT.lyt -r scripts/check_removed_layers.py
"""

import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

REMOVED = ("M8", "M9", "V7", "V8")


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
    counts = {name: 0 for name in REMOVED}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, number in numbers.items():
            if info.layer == number:
                shapes = layout.begin_shapes(top, index)
                while not shapes.at_end():
                    counts[name] += 1
                    shapes.next()

    total = 0
    for name in REMOVED:
        print(f"{name} (layer {numbers[name]}): {counts[name]} shapes")
        total += counts[name]
    if total:
        print(f"FAIL  {total} shapes on removed layers in {gds_path}")
        return 1
    print(f"pass  no shape on {', '.join(REMOVED)} in {gds_path} ({top.name})")
    return 0


if __name__ == "__main__" and len(sys.argv) == 3:
    sys.exit(main(sys.argv[1], sys.argv[2]))
elif "gds" in globals() and "kit_lyt" in globals():
    sys.exit(main(gds, kit_lyt))  # noqa: F821 (set by -rd)
else:
    raise SystemExit("usage: check_removed_layers.py FINAL.gds KIT.lyt")
