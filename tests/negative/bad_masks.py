# usage: klayout -b -rd good=FINAL.gds -rd bad=OUT.gds -rd kit_lyt=KIT.lyt -r tests/negative/bad_masks.py
import re
import sys

import pya


def main(good_path, bad_path, lyt_path):
    with open(lyt_path) as stream:
        numbers = re.findall(r"'M5 : (\d+)/(\d+)'", stream.read())
    if not numbers:
        print(f"bad_masks: {lyt_path} has no M5 entry")
        return 1
    m5 = tuple(int(number) for number in numbers[0])

    layout = pya.Layout()
    layout.read(good_path)
    top = layout.top_cell()
    layer = layout.layer(*m5)

    # The box lies inside the keep-out at the south-east corner, which holds no block metal,
    # so that the whole square shows in the difference.
    outline = top.bbox()
    size = round(1.0 / layout.dbu)
    inset = round(15.0 / layout.dbu)
    corner = pya.Point(outline.right - inset, outline.bottom + inset)
    box = pya.Box(corner, corner + pya.Vector(size, size))
    if not pya.Region(top.begin_shapes_rec_touching(layer, box)).is_empty():
        print(f"bad_masks: {good_path} already has M5 at {box.to_dtype(layout.dbu)}")
        return 1

    top.shapes(layer).insert(box)
    layout.write(bad_path)
    print(f"bad_masks: {bad_path} has one 1 um square on M5 ({m5[0]}/{m5[1]}) at {box.to_dtype(layout.dbu)}")
    return 0


sys.exit(main(good, bad, kit_lyt))  # noqa: F821 (set by -rd)
