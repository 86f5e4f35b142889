"""Copies a GDS with one added box on V9 and one on a layer that the kit does not name.

    klayout -b -rd good=FINAL.gds -rd bad=OUT.gds -rd kit_lyt=KIT.lyt -r tests/negative/bad_gds.py
"""

import os
import re
import sys

import pya


def main(good_path, bad_path, lyt_path):
    with open(lyt_path) as stream:
        lyt = stream.read()
    numbers = re.findall(r"'V9(?:\.[A-Z]+)? : (\d+)/\d+'", lyt)
    if not numbers:
        print(f"error: {lyt_path} has no V9 entry")
        return 1
    v9 = int(numbers[0])
    lyp_name = re.search(r"<layer-properties_file>([^<]+)</layer-properties_file>", lyt).group(1)
    with open(os.path.join(os.path.dirname(lyt_path), lyp_name)) as stream:
        named = {int(number) for number in re.findall(r"<source>(\d+)/", stream.read())}

    layout = pya.Layout()
    layout.read(good_path)
    present = {layout.get_info(index).layer for index in layout.layer_indexes()}
    unnamed = next(number for number in range(1, 1000) if number not in named | present)
    top = layout.top_cell()
    center = top.bbox().center()
    size = round(1.0 / layout.dbu)
    box = pya.Box(center.x, center.y, center.x + size, center.y + size)
    for number in (v9, unnamed):
        top.shapes(layout.layer(number, 0)).insert(box)
    layout.write(bad_path)
    print(f"bad_gds: {bad_path} has one box on V9 ({v9}/0) and one on unnamed layer {unnamed}/0")
    return 0


sys.exit(main(good, bad, kit_lyt))  # noqa: F821 (set by -rd)
