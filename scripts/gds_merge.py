"""Stream the routed DEF to GDS with the cells' own layouts.

Run by KLayout: klayout -zz -rd def_file=... -rd gds_file=... -rd top=... -rd lyt=...
-rd lefs="..." -rd cell_gds="..." -rd allow_empty=REGEX -r scripts/gds_merge.py
"""

import re
import sys

import pya

# the layer map's pin purpose, and the drawing purpose that the DRC deck reads
PIN_DATATYPE = 251
DRAWING_DATATYPE = 0


def merge(def_file, gds_file, top, lyt, lefs, cell_gds, allow_empty):
    technology = pya.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    # The LEF list of the .lyt counts from the DEF's folder; name every LEF in full instead.
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    # placement blockages and regions are no mask shapes: the reader would put them on a
    # layer of its own that the kit does not name
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"error: {def_file} has no cell {top}")
        return 1

    # abstracts out, the kit's layouts in; LEF vias stay as the DEF reader made them
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    # only what the design uses
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top)
    merged_top.copy_tree(top_cell)

    errors = 0
    pattern = re.compile(allow_empty) if allow_empty else None
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            if pattern and pattern.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout and stays empty")
            else:
                print(f"error: {cell.name} has no layout in the cell GDS")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"error: {cell.name} is not placed in {top}")
            errors += 1

    # pins of the top cell also on the drawing purpose, so that the deck sees their metal
    copied = 0
    for index in list(merged.layer_indexes()):
        info = merged.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = merged.layer(info.layer, DRAWING_DATATYPE)
        shapes = merged_top.shapes(index)
        merged_top.shapes(target).insert(shapes)
        copied += shapes.size()
    print(f"pins copied to the drawing purpose: {copied} shapes")

    merged.write(gds_file)
    print(f"wrote {gds_file}: {sum(1 for _ in merged.each_cell())} cells")
    return errors


status = merge(
    def_file,  # noqa: F821 (set by -rd)
    gds_file,  # noqa: F821
    top,  # noqa: F821
    lyt,  # noqa: F821
    lefs.split(),  # noqa: F821
    cell_gds.split(),  # noqa: F821
    allow_empty,  # noqa: F821
)
sys.exit(1 if status else 0)
