import os
import re
import sys

import pya

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0


def names(text):
    return text.split()


# DEF WITH LEF VIEWS
# The LEF files are given with full paths, because the technology file's own
# list counts from the DEF's folder and loses the vias when it misses.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = names(lef_files)
options.lefdef_config.read_lef_with_def = False
# Via cells carry the design's name. A block's GDS holds via cells of the
# same generated names with other shapes, and reading it into the layout
# would add its shapes to the top's vias (M6 bends at the top's strap ends).
options.lefdef_config.via_cellname_prefix = f"VIA_{design}_"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"STREAM no cell {design} in {def_file}")

# CELL LAYOUTS
# Cells placed from LEF are emptied and then filled from the kit's GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in names(cell_gds):
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# A macro without a layout stays an empty cell, which sign-off takes as a
# black box. Any other empty cell is an error.
allowed = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allowed.fullmatch(cell.name):
        print(f"STREAM {cell.name} has no layout and is kept as a black box")
    else:
        print(f"STREAM error: {cell.name} has no layout")
        errors += 1

# PIN SHAPES
# Block pins are drawn on the metal itself too, so that the top's wires meet
# drawn metal at the slice's edge.
copied = 0
for info in list(merged.layer_infos()):
    if info.datatype != PIN_DATATYPE:
        continue
    source = merged.layer(info)
    target = merged.layer(info.layer, DRAWING_DATATYPE)
    for shape in merged_top.shapes(source).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            merged_top.shapes(target).insert(shape)
            copied += 1
print(f"STREAM {copied} pin shapes copied to the drawing layers")

merged.write(out_file)
print(f"STREAM wrote {out_file} with {merged.cells()} cells")
sys.exit(1 if errors else 0)
