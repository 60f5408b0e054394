# ===========================================================================
# check_floorplan.py  Lane floorplan and scan targets on a placed database
# ===========================================================================
# Run as: openroad -python -exit -no_splash scripts/check_floorplan.py
#         [--odb FILE] [--config flow/lane/config.mk]

import argparse
import math
import os
import subprocess
import sys
import tempfile

from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_chains  # noqa: E402

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# The specification's starting utilisation of a partition. The outline is
# sized from the synthesised area, which moves by a point or so with each
# RTL change, so 2 points either side count as the start.
START_UTILISATION = 52.0
UTILISATION_MARGIN = 2.0

STATUS_MEMORIES = 3
MACRO_MASTER = "fakeregfile_128x64"
SCAN_CHAINS = 4
TOP_LAYER = "M6"
CLOCK_PIN = "vclk"
CLOCK_LAYER = "M6"
SOUTH_PREFIXES = ("wb_arith_", "wb_load_", "wb_store_", "trim_valid", "trim_mask")
PORTS = ("arith", "load", "store")

checks = []


def report(passed, item, text):
    checks.append(passed)
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {item}: {text}")


def micron(value, units):
    return value / units


# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
def flow_settings(config, names):
    """Values of make variables after the configuration is read."""
    makefile = f"include {os.path.abspath(config)}\nshow:\n"
    makefile += "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "show"],
                            input=makefile, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: make could not read {config}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


def check_settings(settings, block, units):
    report(settings["MAX_ROUTING_LAYER"] == TOP_LAYER, "settings: top routing layer",
           f"MAX_ROUTING_LAYER = {settings['MAX_ROUTING_LAYER']}, partitions route on M1 to {TOP_LAYER}")
    report(settings["CLOCK_TRUNK_LAYERS"] == "M5-M6", "settings: clock trunk layers",
           f"CLOCK_TRUNK_LAYERS = {settings['CLOCK_TRUNK_LAYERS']}, partitions take M5 and M6")
    report(settings["SCAN_CHAINS"] == str(SCAN_CHAINS), "settings: scan chains",
           f"SCAN_CHAINS = {settings['SCAN_CHAINS']}, {SCAN_CHAINS} a lane")

    # Outline in the settings and in the database
    for name, box in (("DIE_AREA", block.getDieArea()), ("CORE_AREA", block.getCoreArea())):
        measured = [micron(v, units) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        try:
            stated = [float(v) for v in settings[name].split()]
        except ValueError:
            stated = []
        same = len(stated) == 4 and all(abs(a - b) < 0.001 for a, b in zip(stated, measured))
        report(same, f"settings: {name}", f"{settings[name]} against the database's "
               + " ".join(f"{v:.3f}" for v in measured))


# ---------------------------------------------------------------------------
# Utilisation
# ---------------------------------------------------------------------------
# Counted as sign-off counts it: cells, taps and macros over the core.
def check_utilisation(block, units):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller():
            continue
        area += master.getWidth() * master.getHeight()
    percent = 100.0 * area / (core.dx() * core.dy())
    report(abs(percent - START_UTILISATION) <= UTILISATION_MARGIN, "utilisation",
           f"{percent:.1f}% of the core, the specification's start is {START_UTILISATION:.0f}% "
           f"(within {UTILISATION_MARGIN:.0f} points)")


# ---------------------------------------------------------------------------
# Status memories
# ---------------------------------------------------------------------------
def check_macros(block, units):
    core = block.getCoreArea()
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().yMin())
    names = [inst.getMaster().getName() for inst in macros]
    report(len(macros) == STATUS_MEMORIES and set(names) == {MACRO_MASTER}, "macros: count",
           f"{len(macros)} macros ({', '.join(sorted(set(names)))}), {STATUS_MEMORIES} status memories expected")
    if not macros:
        return None

    for inst in macros:
        report(inst.getOrient() == "R0", f"macros: orientation of {inst.getName()}",
               f"{inst.getOrient()}, R0 expected")
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report(placed, f"macros: {inst.getName()} placed", f"status {inst.getPlacementStatus()}")

    # One column against the east edge of the core
    west_edges = {inst.getBBox().xMin() for inst in macros}
    report(len(west_edges) == 1, "macros: one column",
           "west edges at " + ", ".join(f"{micron(x, units):.3f}" for x in sorted(west_edges)) + " um")
    # The flow snaps the column to the common grid of the sites and the M5
    # tracks, so the column may stand up to one step of that grid inside.
    site_width = block.getRows()[0].getSite().getWidth()
    m5_pitch = block.getDataBase().getTech().findLayer("M5").getPitch()
    snap = math.lcm(site_width, m5_pitch)
    east_gap = core.xMax() - max(inst.getBBox().xMax() for inst in macros)
    report(0 <= east_gap < snap, "macros: column on the east edge",
           f"{micron(east_gap, units):.3f} um from the core's east edge, less than one "
           f"macro grid step ({micron(snap, units):.3f} um) expected")
    overlaps = [(a.getName(), b.getName()) for a, b in zip(macros, macros[1:])
                if a.getBBox().yMax() > b.getBBox().yMin()]
    report(not overlaps, "macros: stacked without overlap", f"{len(overlaps)} overlaps {overlaps[:2]}")

    # Pins facing west
    # Every signal pin must lie in the west tenth of its macro.
    for inst in macros:
        box = inst.getBBox()
        limit = box.xMin() + (box.xMax() - box.xMin()) // 10
        pins = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        east = [iterm.getMTerm().getName() for iterm in pins if iterm.getBBox().xMax() > limit]
        report(pins and not east, f"macros: pins of {inst.getName()} face west",
               f"{len(pins) - len(east)} of {len(pins)} signal pins on the west edge {east[:3]}")
    return macros


# ---------------------------------------------------------------------------
# Keep-out band
# ---------------------------------------------------------------------------
# The band west of the column holds the macros' hold buffers. It must be a
# placement blockage along the whole column, and no fixed cell other than a
# well tap may stand in it.
def check_band(block, units, macros, halo):
    if not macros:
        report(False, "keep-out band", "no macros to keep out from")
        return
    column = macros[0].getBBox().xMin()
    bottom = min(inst.getBBox().yMin() for inst in macros)
    top = max(inst.getBBox().yMax() for inst in macros)
    bands = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMax() <= column and column - box.xMax() <= halo and box.yMin() <= bottom and box.yMax() >= top:
            bands.append(box)
    report(bool(bands), "keep-out band: blockage west of the column",
           ", ".join(f"{micron(b.xMax() - b.xMin(), units):.2f} um wide from x = {micron(b.xMin(), units):.2f}" for b in bands)
           or "no placement blockage covers the column's west side")
    if not bands:
        return
    band = bands[0]
    fixed = []
    logic = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if not (band.xMin() <= x <= band.xMax() and band.yMin() <= y <= band.yMax()):
            continue
        if master.getType() == "CORE_WELLTAP":
            continue
        if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            fixed.append(inst.getName())
        else:
            logic += 1
    report(not fixed, "keep-out band: free of fixed cells",
           f"{len(fixed)} fixed cells {fixed[:3]}, {logic} placed cells inside")


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def check_pins(block, units, tech):
    die = block.getDieArea()
    top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
    wrong_side = []
    outside = []
    high = []
    unplaced = []
    south = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]
        if any(b.xMin() < die.xMin() or b.yMin() < die.yMin() or b.xMax() > die.xMax() or b.yMax() > die.yMax()
               for b in boxes):
            outside.append(name)
        if any(b.getTechLayer().getRoutingLevel() > top_level for b in boxes):
            high.append(name)
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name.startswith(SOUTH_PREFIXES):
            if box.yMin() != die.yMin():
                wrong_side.append(f"{name} at {micron(box.xMin(), units):.3f} {micron(box.yMin(), units):.3f} (south)")
            south[name] = (box.xMin() + box.xMax()) // 2
        elif box.yMax() != die.yMax():
            wrong_side.append(f"{name} at {micron(box.xMin(), units):.3f} {micron(box.yMin(), units):.3f} (north)")

    count = len([b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")])
    report(not unplaced, "pins: placed", f"{count - len(unplaced)} of {count} {unplaced[:3]}")
    report(not wrong_side, "pins: sides",
           f"{len(south)} belong on the south edge and {count - len(south)} on the north, "
           f"{len(wrong_side)} are not on theirs {wrong_side[:3]}")
    report(not outside, "pins: inside the die", f"{len(outside)} reach outside {outside[:3]}")
    report(not high, "pins: routing layers", f"{len(high)} above {TOP_LAYER} {high[:3]}")

    clock = block.findBTerm(CLOCK_PIN)
    layers = sorted({b.getTechLayer().getName() for b in pin_boxes(clock)}) if clock else []
    report(layers == [CLOCK_LAYER], "pins: clock layer", f"{CLOCK_PIN} on {', '.join(layers) or 'nothing'}")

    # Register file order
    # Control fields at the west end, then one slice per element, west to
    # east: the arithmetic, load and store mask bits and the trim bit.
    slices = []
    for element in range(64):
        slices += [f"wb_{port}_mask[{element}]" for port in PORTS] + [f"trim_mask[{element}]"]
    control = [name for name in south if name not in set(slices)]
    missing = [name for name in slices if name not in south]
    misordered = [b for a, b in zip(slices, slices[1:]) if a in south and b in south and south[a] >= south[b]]
    east_control = [name for name in control if slices[0] in south and south[name] >= south[slices[0]]]
    report(not missing and not misordered and not east_control, "pins: south order",
           f"{len(slices) - len(missing)} slice bits, {len(misordered)} out of order {misordered[:3]}, "
           f"{len(east_control)} control bits east of element 0 {east_control[:3]}")


# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
def check_layers(block, tech):
    top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level:
                    high.add(f"{net.getName()} {layer.getName()}")
    for obstruction in block.getObstructions():
        layer = obstruction.getBBox().getTechLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level:
            high.add(f"obstruction {layer.getName()}")
    report(not high, "routing layers: supply wires and obstructions",
           f"{len(high)} above {TOP_LAYER} {sorted(high)[:3]}")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
def check_chains(design):
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "lane.v")
        design.evalTclString(f"write_verilog {netlist}")
        modules = scan_chains.read_netlists([netlist])
    name = design.getBlock().getName()
    try:
        chains = scan_chains.trace(modules, name)
    except SystemExit as stop:
        report(False, "scan chains", str(stop))
        return
    lengths = [chain["length"] for chain in chains]
    report(len(chains) == SCAN_CHAINS, "scan chains: count", f"{len(chains)}, {SCAN_CHAINS} expected")
    # Shift time follows the longest chain. An even cut of the flops leaves
    # lengths that differ by less than the chain count.
    report(max(lengths) - min(lengths) < len(chains), "scan chains: balance",
           f"lengths {', '.join(map(str, lengths))}, fewer than {len(chains)} apart")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(
        ROOT, "build/lane/results/asap7/vrob_lane/base/3_3_place_gp.odb"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/lane/config.mk"))
    arguments = parser.parse_args(sys.argv[1:])
    if not os.path.isfile(arguments.odb):
        sys.exit(f"check_floorplan: FAIL no placed database {arguments.odb}")
    print(f"check_floorplan: {arguments.odb} against {arguments.config}")

    settings = flow_settings(arguments.config, ["MAX_ROUTING_LAYER", "CLOCK_TRUNK_LAYERS", "SCAN_CHAINS",
                                                "DIE_AREA", "CORE_AREA", "MACRO_ROWS_HALO_X"])
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    check_settings(settings, block, units)
    check_utilisation(block, units)
    macros = check_macros(block, units)
    halo = int(float(settings["MACRO_ROWS_HALO_X"] or 0) * units) + units
    check_band(block, units, macros, halo)
    check_pins(block, units, block.getTech())
    check_layers(block, block.getTech())
    check_chains(design)

    failed = checks.count(False)
    print(f"check_floorplan: {len(checks) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
