# ===========================================================================
# bad_layout.py  Faulty copies of a final database for own checks
# ===========================================================================
"""Writes copies of a routed database, each with one planted fault.

    openroad -python -exit tests/cases/bad_layout.py -- ODB OUT_DIR TRUNK_LAYER

  m7_track.odb  a signal wire added on the first reserved M7 track
  trunk.odb     a 10 um TRUNK_LAYER wire added to one clock trunk net
  padding.odb   a logic cell moved against a scan flop
  slvt.odb      every buffer and inverter swapped to SLVT
  clock_pin.odb the first lane moved so that its vclk pin is centred under
                the nearest M7 VDD strap (top level only)

scripts/check_yield_rules.py and scripts/check_cells.py must fail on them.
"""

import os
import sys

import odb

arguments = sys.argv[sys.argv.index("--") + 1:]
source, folder, trunk_layer = arguments
os.makedirs(folder, exist_ok=True)


def load():
    database = odb.read_db(odb.dbDatabase.create(), source)
    return database, database.getChip().getBlock(), database.getTech()


def add_segment(net, layer, x0, y0, x1, y1):
    """Append one straight wire to a net's routing."""
    wire = net.getWire() or odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x0, y0)
    encoder.addPoint(x1, y1)
    encoder.end()


def first_signal_net(block):
    for net in block.getNets():
        if net.getSigType() == "SIGNAL" and net.getWire() is not None and not net.isSpecial():
            return net
    raise SystemExit("no routed signal net")


# A signal wire on the first reserved M7 track
database, block, tech = load()
m7 = tech.findLayer("M7")
die = block.getDieArea()
tracks = sorted(x for x in block.findTrackGrid(m7).getGridX() if x >= die.xMin())
net = first_signal_net(block)
x = tracks[48]
add_segment(net, m7, x, die.yMin() + 20000, x, die.yMin() + 30000)
odb.write_db(database, f"{folder}/m7_track.odb")
print(f"m7_track: {net.getName()} on M7 at x {x / block.getDbUnitsPerMicron():.3f} um")

# A clock trunk wire off its layers
database, block, tech = load()
trunk = None
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("BUF") and inst.getName().startswith("clkbuf"):
        out = inst.findITerm("Y").getNet()
        if out is not None and all(not i.getInst().getMaster().isSequential() for i in out.getITerms() if i.isInputSignal()):
            trunk = out
            break
if trunk is None:
    raise SystemExit("no clock trunk net found")
x, y = inst.getLocation()
layer = tech.findLayer(trunk_layer)
add_segment(trunk, layer, x, y + 20000, x + 10 * block.getDbUnitsPerMicron(), y + 20000)
odb.write_db(database, f"{folder}/trunk.odb")
print(f"trunk: {trunk.getName()} gets 10 um of {trunk_layer}")

# A logic cell against a scan flop
database, block, tech = load()
flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
mover = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("INVx1_") and inst.getName() != flop.getName())
x, y = flop.getLocation()
mover.setPlacementStatus("PLACED")
mover.setOrient(flop.getOrient())
mover.setLocation(flop.getBBox().xMax(), y)
odb.write_db(database, f"{folder}/padding.odb")
print(f"padding: {mover.getName()} moved against {flop.getName()}")

# SLVT buffers and inverters
database, block, tech = load()
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith(("BUF", "INV", "NAND2", "NOR2")) and name.endswith(("_L", "_R")):
        twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
odb.write_db(database, f"{folder}/slvt.odb")
print(f"slvt: {swapped} cells swapped to SLVT")

# A lane clock pin under an M7 strap
database, block, tech = load()
lane = next((inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getMaster().findMTerm("vclk") is not None), None)
if lane is None:
    print("clock_pin: no partition instance with a vclk pin, no copy written")
    sys.exit(0)
pin = lane.findITerm("vclk").getBBox()
centre = (pin.xMin() + pin.xMax()) // 2
straps = [box for swire in block.findNet("VDD").getSWires() for box in swire.getWires()
          if not box.isVia() and box.getTechLayer().getName() == "M7"]
if not straps:
    raise SystemExit("no M7 VDD strap found")
strap = min(straps, key=lambda box: abs(box.xMin() + box.xMax() - 2 * centre))
x, y = lane.getLocation()
shift = (strap.xMin() + strap.xMax()) // 2 - centre
lane.setPlacementStatus("PLACED")
lane.setLocation(x + shift, y)
odb.write_db(database, f"{folder}/clock_pin.odb")
print(f"clock_pin: {lane.getName()} moved {shift / block.getDbUnitsPerMicron():+.3f} um, vclk under "
      f"VDD at x {strap.xMin() / block.getDbUnitsPerMicron():.3f}-{strap.xMax() / block.getDbUnitsPerMicron():.3f}")
