# ===========================================================================
# head_timer_overlaps.py  Held wires over new cells joined to the route
# ===========================================================================
"""Routes again the held nets whose low wires cross a new cell.

The new cells stand on sites that were fill, and the start's M1 and M2
wires and V1 vias still pass over some of them. Those wires short the
cells' pins and obstructions, and the held-net route cannot move them
(run 39 signed off with 31 M2 shorts, 15 of them against new cells). Each
such net loses its wires and joins the ECO's nets. A net of the commit
unit is counted apart, since its paths carry the top's least setup margin.

Usage: openroad -python -exit head_timer_overlaps.py -- RESULTS STEM
reads STEM.odb, 6_0_eco_cells.txt and 6_0_eco_nets.txt in RESULTS, and
writes STEM.odb, 6_0_eco_nets.txt with the released nets added, and
6_0_overlap_nets.txt.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_geometry import wire_shapes  # noqa: E402

results, stem = sys.argv[sys.argv.index("--") + 1:]
LOW_LAYERS = {"M1", "M2"}
GRID = 5000


def read_names(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


database = odb.dbDatabase.create()
odb.read_db(database, f"{results}/{stem}.odb")
block = database.getChip().getBlock()
eco_nets = read_names(f"{results}/6_0_eco_nets.txt")
eco_set = set(eco_nets)

# New cells on a coarse grid
grid = {}
cells = 0
for name in read_names(f"{results}/6_0_eco_cells.txt"):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"head_timer_overlaps: no cell {name}")
    box = inst.getBBox()
    cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    cells += 1
    for gx in range(cell[0] // GRID, cell[2] // GRID + 1):
        for gy in range(cell[1] // GRID, cell[3] // GRID + 1):
            grid.setdefault((gx, gy), []).append(cell)


def crosses(box):
    x0, y0, x1, y1 = box
    for gx in range(x0 // GRID, x1 // GRID + 1):
        for gy in range(y0 // GRID, y1 // GRID + 1):
            for cx0, cy0, cx1, cy1 in grid.get((gx, gy), ()):
                if x0 < cx1 and cx0 < x1 and y0 < cy1 and cy0 < y1:
                    return True
    return False


def low_boxes(wire):
    for shape in wire_shapes(wire):
        if shape[0] == "via":
            via, x, y = shape[1], shape[2], shape[3]
            for via_box in via.getBoxes():
                layer = via_box.getTechLayer()
                if layer is not None and layer.getName() in LOW_LAYERS:
                    yield (x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax())
        elif shape[1].getName() in LOW_LAYERS:
            yield shape[2]


# Held nets with a low shape over a new cell
released = []
commit = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in eco_set or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    if any(crosses(box) for box in low_boxes(wire)):
        released.append(net.getName())
        if any(iterm.getInst().getName().startswith("u_commit/") for iterm in net.getITerms()):
            commit.append(net.getName())
for name in released:
    odb.dbWire_destroy(block.findNet(name).getWire())
print(f"head_timer_overlaps: {len(released)} held nets cross {cells} new cells on M1 and M2 and are routed "
      f"again, {len(commit)} of them of the commit unit: {' '.join(commit)}")

odb.write_db(database, f"{results}/{stem}.odb")
with open(f"{results}/6_0_eco_nets.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in eco_nets + sorted(released)))
with open(f"{results}/6_0_overlap_nets.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in sorted(released)))
