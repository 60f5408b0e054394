# ===========================================================================
# check_yield_rules.py  Yield rule checks on a final database
# ===========================================================================
"""Measures the yield program's three rules on a routed database.

    openroad -python -exit scripts/check_yield_rules.py -- ODB [options]

  --clocks vclk,cfg_clk      clock ports whose trees are traced
  --trunk-layers M6,M7       layers that clock trunk wires may use
  --partitions vrob_lane     masters whose clock pins end a trunk
  --reserve-m7               no shape on the SoC's M7 tracks, and lane clock
                             pins clear of them and of the M7 straps (top level)
  --clock-clearance UM       least clearance of a lane clock pin (default:
                             CLOCK_CLEARANCE of flow/top/floorplan.py)

A clock trunk net is a net of a clock tree that reaches no register or
memory clock pin. Its wires must lie on the trunk layers, except pin escapes
(at most ESCAPE_UM long, within ESCAPE_UM of a pin of the net). A pin-dense
instance (a scan flop, or four or more signal inputs) must have no cell with
signal pins within one site on either side in its row. Reserved M7 tracks are
the last 16 of every 64, counted from the die's west edge; no wire, via
landing, pin or supply shape may overlap a minimum-width wire on one. The
clock pin of every partition instance, where its M7 route lands, must have
its centre at least the clock clearance in x from every reserved band and
every VDD or VSS shape on M7, as built.
Prints one CHECK line a rule and exits 1 if any rule fails.
"""

import argparse
import importlib.util
import os
import sys

import odb
import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_FLOORPLAN = os.path.join(ROOT, "flow", "top", "floorplan.py")

ESCAPE_UM = 1.0
M7_GROUP = 64
M7_RESERVED = 16
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
TREE_CELLS = ("BUF", "INV", "HB", "CKINV")


def parse():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--clocks", default="vclk")
    parser.add_argument("--trunk-layers", default="M6,M7")
    parser.add_argument("--partitions", default="")
    parser.add_argument("--reserve-m7", action="store_true")
    parser.add_argument("--clock-clearance", type=float)
    return parser.parse_args(arguments)


class Rect:
    """A box in database units."""

    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def xMin(self):
        return self.x0

    def yMin(self):
        return self.y0

    def xMax(self):
        return self.x1

    def yMax(self):
        return self.y1

    def getDX(self):
        return self.x1 - self.x0

    def getDY(self):
        return self.y1 - self.y0


def via_boxes(via, x, y):
    """(layer, Rect) of each box of a via placed at x, y."""
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield layer, Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_shapes(net):
    """(layer name, box, is a via) of every segment and via box of a net's wire."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                for layer, box in via_boxes(via, x, y):
                    yield layer.getName(), box, True
            else:
                box = item.getBox()
                yield item.getTechLayer().getName(), Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), False


def is_register_clock(iterm, partitions):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return master.getName() not in partitions
    if master.getName().startswith("ICG"):
        return False
    return master.isSequential()


def trunk_nets(block, clocks, partitions):
    """Nets of the clock trees that reach no register or memory clock pin."""
    trunks, leaves, seen = [], 0, set()
    pending = []
    for name in clocks:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise SystemExit(f"clock port {name} not found")
        pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        register = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal() and iterm.getSigType() != "CLOCK":
                continue
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if is_register_clock(iterm, partitions):
                register = True
            elif master.startswith(TREE_CELLS) or master.startswith("ICG"):
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        pending.append(out.getNet())
        if register:
            leaves += 1
        else:
            trunks.append(net)
    return trunks, leaves


def check_trunks(block, tech, args):
    allowed = set(args.trunk_layers.split(","))
    dbu = block.getDbUnitsPerMicron()
    escape = ESCAPE_UM * dbu
    trunks, leaves = trunk_nets(block, args.clocks.split(","), set(filter(None, args.partitions.split(","))))
    problems, unrouted, wire_um = [], [], 0.0
    for net in trunks:
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [b.getBBox() for b in net.getBTerms()]
        shapes = list(wire_shapes(net))
        if not shapes:
            unrouted.append(net.getName())
            continue
        for layer, box, via in shapes:
            if via or layer in allowed:
                if not via:
                    wire_um += max(box.getDX(), box.getDY()) / dbu
                continue
            length = max(box.getDX(), box.getDY())
            near = any(box.xMin() - escape <= pin.xMax() and pin.xMin() <= box.xMax() + escape and
                       box.yMin() - escape <= pin.yMax() and pin.yMin() <= box.yMax() + escape for pin in pins)
            if length > escape or not near:
                problems.append(f"{net.getName()} {layer} {length / dbu:.2f} um at "
                                f"({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})")
    passed = not problems and not unrouted and trunks
    print(f"CHECK {'PASS' if passed else 'FAIL'} trunk_layers: {len(trunks)} trunk nets ({leaves} leaf nets), "
          f"{wire_um:.0f} um on {args.trunk_layers}, {len(problems)} wires elsewhere, {len(unrouted)} unrouted")
    for line in (problems + [f"{name} unrouted" for name in unrouted])[:20]:
        print(f"  {line}")
    return passed


def check_padding(block, args):
    dbu = block.getDbUnitsPerMicron()
    site = None
    for row in block.getRows():
        site = row.getSite().getWidth()
        break
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or not inst.isPlaced():
            continue
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    dense_count, problems = 0, []
    for members in rows.values():
        members.sort(key=lambda inst: inst.getBBox().xMin())
        for index, inst in enumerate(members):
            master = inst.getMaster()
            names = [m.getName() for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
            inputs = [m for m in master.getMTerms() if m.getIoType() == "INPUT" and m.getSigType() not in ("POWER", "GROUND")]
            if len(inputs) < 4 and not ("SE" in names and "SI" in names):
                continue
            dense_count += 1
            box = inst.getBBox()
            for neighbour in (members[index - 1] if index else None, members[index + 1] if index + 1 < len(members) else None):
                if neighbour is None or neighbour.getMaster().getName().startswith(PHYSICAL_ONLY):
                    continue
                other = neighbour.getBBox()
                gap = max(other.xMin() - box.xMax(), box.xMin() - other.xMax())
                if gap < site:
                    problems.append(f"{inst.getName()} ({master.getName()}) and {neighbour.getName()} "
                                    f"{gap / dbu:.3f} um apart")
    passed = not problems and dense_count > 0
    print(f"CHECK {'PASS' if passed else 'FAIL'} padding: {dense_count} pin-dense instances, "
          f"{len(problems)} with a neighbour closer than one site")
    for line in problems[:20]:
        print(f"  {line}")
    return passed


def reserved_bands(block, tech):
    """x ranges of a minimum-width M7 wire over each reserved band."""
    layer = tech.findLayer("M7")
    grid = block.findTrackGrid(layer)
    if grid is None:
        return []
    die = block.getDieArea()
    tracks = sorted(x for x in grid.getGridX() if x >= die.xMin())
    half = layer.getWidth() // 2
    bands = []
    for first in range(M7_GROUP - M7_RESERVED, len(tracks), M7_GROUP):
        last = min(first + M7_RESERVED, len(tracks)) - 1
        bands.append((tracks[first] - half, tracks[last] + half))
    return bands


def check_reserved(block, tech, bands):
    dbu = block.getDbUnitsPerMicron()

    def on_band(box):
        return [band for band in bands if box.xMin() < band[1] and band[0] < box.xMax()]

    hits, shapes = [], 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    boxes = list(via_boxes(via, x, y))
                else:
                    boxes = [(box.getTechLayer(), box)]
                for layer, item in boxes:
                    if layer is not None and layer.getName() == "M7":
                        shapes += 1
                        if on_band(item):
                            hits.append(f"{net.getName()} supply shape at x {item.xMin() / dbu:.3f}-{item.xMax() / dbu:.3f}")
        for name, box, via in wire_shapes(net):
            if name == "M7":
                shapes += 1
                if on_band(box):
                    hits.append(f"{net.getName()} {'via landing' if via else 'wire'} at "
                                f"x {box.xMin() / dbu:.3f}-{box.xMax() / dbu:.3f}, y {box.yMin() / dbu:.3f}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == "M7":
                    shapes += 1
                    if on_band(box):
                        hits.append(f"pin {bterm.getName()} at x {box.xMin() / dbu:.3f}")
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for obstruction in master.getObstructions():
            if obstruction.getTechLayer() is not None and obstruction.getTechLayer().getName() == "M7":
                hits.append(f"{inst.getName()} has M7 obstructions")
    passed = not hits and bands
    print(f"CHECK {'PASS' if passed else 'FAIL'} reserved_m7: {len(bands)} bands of {M7_RESERVED} tracks, "
          f"{shapes} M7 shapes, {len(hits)} on reserved tracks")
    for line in hits[:20]:
        print(f"  {line}")
    return passed


def floorplan_clearance():
    """CLOCK_CLEARANCE of the top's floorplan script, in um."""
    try:
        spec = importlib.util.spec_from_file_location("top_floorplan", TOP_FLOORPLAN)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        return float(module.CLOCK_CLEARANCE)
    except (OSError, AttributeError, ImportError, SyntaxError, TypeError, ValueError):
        return None


def supply_m7(block):
    """(x0, x1, net) of every VDD and VSS shape on M7, wires and via landings."""
    found = set()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if "M7" not in (via.getTopLayer().getName(), via.getBottomLayer().getName()):
                        continue
                    x, y = box.getViaXY()
                    boxes = [item for layer, item in via_boxes(via, x, y) if layer.getName() == "M7"]
                elif box.getTechLayer().getName() == "M7":
                    boxes = [box]
                else:
                    boxes = []
                found.update((item.xMin(), item.xMax(), name) for item in boxes)
    return sorted(found)


def pin_boxes(inst, name):
    """Boxes of a master pin in the block's coordinates, through the instance's transform."""
    mterm = inst.getMaster().findMTerm(name)
    if mterm is None:
        return []
    transform = inst.getTransform()
    boxes = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            boxes.append((box.getTechLayer().getName(), Rect(xs[0], ys[0], xs[1], ys[1])))
    return boxes


def nearest(centre, ranges):
    """Signed x distance from a point to the nearest range (negative inside) and that range."""
    return min(((max(item[0] - centre, centre - item[1]), item) for item in ranges), default=(None, None))


def check_clock_clearance(block, bands, args):
    dbu = block.getDbUnitsPerMicron()
    required = args.clock_clearance if args.clock_clearance is not None else floorplan_clearance()
    if required is None:
        print(f"CHECK FAIL clock_clearance: no CLOCK_CLEARANCE read from {TOP_FLOORPLAN}")
        return False
    straps = supply_m7(block)
    partitions = set(filter(None, args.partitions.split(",")))
    clocks = args.clocks.split(",")

    # Every clock pin of every partition instance
    lines, problems, pins, shorts, least = [], [], 0, 0, None
    instances = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in partitions),
                       key=lambda inst: inst.getName())
    for inst in instances:
        names = [name for name in clocks if inst.getMaster().findMTerm(name) is not None]
        if not names:
            problems.append(f"{inst.getName()} has none of the clock pins {args.clocks}")
        for name in names:
            boxes = pin_boxes(inst, name)
            if not boxes:
                problems.append(f"{inst.getName()} {name} has no pin shape")
            for layer, box in boxes:
                centre = (box.xMin() + box.xMax()) / 2
                strap, strap_range = nearest(centre, straps)
                band, band_range = nearest(centre, bands)
                if strap is None or band is None:
                    continue
                pins += 1
                clearance = min(strap, band)
                least = clearance if least is None else min(least, clearance)
                short = clearance < round(required * dbu)
                lines.append(f"{inst.getName()} {name} {layer} centre x {centre / dbu:.3f}: "
                             f"{strap / dbu:.3f} um to {strap_range[2]} at {strap_range[0] / dbu:.3f}-{strap_range[1] / dbu:.3f}, "
                             f"{band / dbu:.3f} um to band at {band_range[0] / dbu:.3f}-{band_range[1] / dbu:.3f}"
                             + ("  SHORT" if short else ""))
                shorts += short

    # Verdict
    if not instances:
        problems.append(f"no instance of {args.partitions or 'any partition'}")
    if not straps:
        problems.append("no VDD or VSS shape on M7")
    if not bands:
        problems.append("no reserved M7 band")
    passed = not problems and not shorts and pins > 0
    figure = "none measured" if least is None else f"least {least / dbu:.3f} um"
    print(f"CHECK {'PASS' if passed else 'FAIL'} clock_clearance: {pins} partition clock pins, {figure} "
          f"to an M7 strap or band (at least {required:.3f} um), {shorts} short, {len(straps)} x ranges of VDD and VSS on M7, "
          f"{len(bands)} bands")
    for line in lines:
        print(f"  {line}")
    for line in problems[:20]:
        print(f"  {line}")
    return passed


def main():
    args = parse()
    database = openroad.Design.createDetachedDb() if hasattr(openroad.Design, "createDetachedDb") else odb.dbDatabase.create()
    database = odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    tech = database.getTech()
    results = [check_trunks(block, tech, args), check_padding(block, args)]
    if args.reserve_m7:
        bands = reserved_bands(block, tech)
        results.append(check_reserved(block, tech, bands))
        results.append(check_clock_clearance(block, bands, args))
    sys.exit(0 if all(results) else 1)


main()
