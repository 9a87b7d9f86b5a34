import re
import sys

import pya

# HARDENED BLOCKS
# The LEF/DEF reader places a mirrored (FN) slice with its origin at the DEF
# point, so the slice's layout lands one slice width west of its place. Each
# placement of a block is moved so that its box is the one the DEF gives, and
# the script fails on a placement it cannot match.
blocks = set(block_cells.split())
orientations = {"N": "r0", "FN": "m90", "S": "r180", "FS": "m0"}


def fail(text):
    print(f"BLOCKS error: {text}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {gds_file}")

with open(def_file) as handle:
    text = handle.read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
expected = []
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         components):
    name, master, x, y, orient = match.groups()
    if master in blocks:
        expected.append((name, master, int(x) / scale, int(y) / scale, orient))
if not expected:
    fail(f"no placement of {' '.join(sorted(blocks))} in {def_file}")

placements = [inst for inst in top.each_inst() if inst.cell.name in blocks]
if len(placements) != len(expected):
    fail(f"{len(placements)} block placements in the GDS, {len(expected)} in the DEF")

moved = 0
for name, master, x, y, orient in expected:
    found = None
    for inst in placements:
        box = inst.dbbox()
        origin = inst.dcplx_trans.disp
        rotation = inst.trans.to_s().split()[0]
        if inst.cell.name != master or rotation != orientations.get(orient):
            continue
        if abs(box.left - x) < 1e-4 and abs(box.bottom - y) < 1e-4:
            found = (inst, 0.0, 0.0)
            break
        if abs(origin.x - x) < 1e-4 and abs(origin.y - y) < 1e-4:
            found = (inst, x - box.left, y - box.bottom)
            break
    if found is None:
        fail(f"{name} ({master} {orient} at {x:.3f} {y:.3f}) has no placement in the GDS")
    inst, shift_x, shift_y = found
    placements.remove(inst)
    if shift_x or shift_y:
        inst.transform(pya.DTrans(shift_x, shift_y))
        moved += 1
        print(f"BLOCKS {name} moved by {shift_x:.3f} {shift_y:.3f} um to its DEF place")

layout.write(gds_file)
print(f"BLOCKS {len(expected)} block placements match the DEF, {moved} moved")
