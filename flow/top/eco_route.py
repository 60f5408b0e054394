# ===========================================================================
# eco_route.py  ECO nets routed with every other wire held
# ===========================================================================
# The detailed router rewires neighbours of the nets that it reroutes (up to
# 34 ps of setup in the top's ECO), and a FIXED wire type or dont_touch does
# not stop it. This stage therefore routes the ECO nets in a scratch
# session read from the DEF of the ECO's database, in which every other
# signal net is special and its wires are special wires, and copies only
# the ECO nets' new wires into that database.
import os
import subprocess
import sys
import time

import odb
from openroad import Design, Tech


# Stems in RESULTS_DIR: the input holds the ECO nets without wires, and
# ECO_ROUTE_NETS names them
results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
source = os.environ.get("ECO_ROUTE_INPUT", "6_1_eco")
output = os.environ.get("ECO_ROUTE_OUTPUT", "6_1_routed")
iterations = int(os.environ.get("ECO_ROUTE_ITERATIONS", "30"))
repository = os.environ["REPO_DIR"]


def fail(message):
    print(f"eco_route: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"eco_route: {message}", flush=True)


with open(os.environ["ECO_ROUTE_NETS"]) as stream:
    eco_names = sorted({line.strip() for line in stream if line.strip()})
if not eco_names:
    fail("the net list is empty")

# Wire geometry
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_geometry import Decoder, segment_box, wire_rects, wire_shapes  # noqa: E402


def shape_keys(shapes):
    keys = []
    for shape in shapes:
        if shape[0] == "via":
            keys.append(("via", shape[1].getName(), shape[2], shape[3]))
        else:
            keys.append((shape[0], shape[1].getName(), shape[2]))
    return sorted(keys)


# ---------------------------------------------------------------------------
# Database summary
# ---------------------------------------------------------------------------
# Everything but the signal wires, to show that the result lost nothing
# that the input held.


# DEF has no LOCKED status: it writes FIXED, which reads back as FIRM.
def summary(block, def_status=False):
    fixed = {"LOCKED": "FIRM"} if def_status else {}
    facts = {}
    facts["instances"] = sorted(
        (inst.getName(), inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
         fixed.get(inst.getPlacementStatus(), inst.getPlacementStatus())) for inst in block.getInsts())
    facts["pins"] = sorted(
        (bterm.getName(), bterm.getNet().getName() if bterm.getNet() else "",
         tuple(sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for bpin in bterm.getBPins() for box in bpin.getBoxes())))
        for bterm in block.getBTerms())
    facts["connections"] = sorted(
        (net.getName(), net.getSigType(), net.isSpecial(),
         tuple(sorted(iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
                      for iterm in net.getITerms())))
        for net in block.getNets())
    facts["obstructions"] = sorted(
        (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for box in (obstruction.getBBox() for obstruction in block.getObstructions()))
    facts["blockages"] = sorted(
        (box.xMin(), box.yMin(), box.xMax(), box.yMax(), blockage.isSoft())
        for box, blockage in ((blockage.getBBox(), blockage) for blockage in block.getBlockages()))
    facts["rows"] = sorted(
        (row.getName(), tuple(row.getOrigin()), row.getOrient(), row.getSiteCount())
        for row in block.getRows())
    facts["rules"] = sorted(rule.getName() for rule in block.getNonDefaultRules())
    facts["net rules"] = sorted(
        (net.getName(), net.getNonDefaultRule().getName())
        for net in block.getNets() if net.getNonDefaultRule())
    facts["regions"] = sorted(region.getName() for region in block.getRegions())
    facts["supply wires"] = sorted(
        (net.getName(), box.getTechLayer().getName() if not box.isVia()
         else (box.getTechVia() or box.getBlockVia()).getName(),
         box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires() for box in swire.getWires())
    return facts


def compare_summaries(before, after, label):
    faults = 0
    for key in before:
        if before[key] != after[key]:
            lost = set(before[key]) - set(after[key])
            gained = set(after[key]) - set(before[key])
            note(f"{label}: {key} differ ({len(lost)} lost, {len(gained)} gained)")
            for item in sorted(lost)[:3] + sorted(gained)[:3]:
                note(f"  {item}")
            faults += 1
    if not faults:
        note(f"{label}: {', '.join(before)} equal to the input's")
    return faults


# ---------------------------------------------------------------------------
# Input
# ---------------------------------------------------------------------------
start_time = time.time()
patched = odb.dbDatabase.create()
odb.read_db(patched, f"{results}/{source}.odb")
patched_block = patched.getChip().getBlock()
patched_tech = patched.getTech()

for name in eco_names:
    net = patched_block.findNet(name)
    if net is None:
        fail(f"ECO net {name} is not in {source}.odb")
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        fail(f"ECO net {name} is a special or supply net")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# The DEF is written here, from the database: the flow's own 6_final.def is
# written after its final report has deleted every routing obstruction, so
# it lacks the M7 bands of flow/top/m7_reserve.tcl.
odb.write_def(patched_block, f"{results}/{source}.def")
input_summary = summary(patched_block)
input_def_summary = summary(patched_block, def_status=True)

# ---------------------------------------------------------------------------
# Scratch session from the DEF
# ---------------------------------------------------------------------------
# A scratch session that starts from the .odb is known to crash the router,
# so this one reads LEF and DEF. Its summary must equal the input's, M7
# bands included.
tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{results}/{source}.def")
block = design.getBlock()
scratch_summary = summary(block)
if compare_summaries(input_def_summary, scratch_summary, "scratch DEF"):
    fail("the scratch session does not hold the input's design")
note(f"scratch read: {len(scratch_summary['obstructions'])} obstructions "
     f"({sum(1 for item in scratch_summary['obstructions'] if item[0] == 'M7')} on M7), "
     f"{len(scratch_summary['instances'])} instances, {len(scratch_summary['connections'])} nets")

# Hold every other signal net
# A held net becomes special, with each segment, patch and via of its wire
# as a special shape of the same extent. Shapes are STRIPE, since the router
# extends a special shape of type NONE by half its width at both ends. A
# held net without wires is special too, so that the router leaves it open.
held = 0
held_shapes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getName() in eco_names:
        continue
    if net.isSpecial():
        fail(f"{net.getName()} is special before the hold")
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(wire):
            if shape[0] == "via":
                odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "STRIPE")
            else:
                x0, y0, x1, y1 = shape[2]
                dx, dy = x1 - x0, y1 - y0
                if dy % 2 == 0 and (dx >= dy or dx % 2):
                    direction = odb.dbSBox.HORIZONTAL
                elif dx % 2 == 0:
                    direction = odb.dbSBox.VERTICAL
                else:
                    fail(f"{net.getName()}: shape {shape[2]} is odd in both directions")
                odb.dbSBox_create(swire, shape[1], x0, y0, x1, y1, "STRIPE", direction)
            held_shapes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
note(f"{held} nets held with {held_shapes} special shapes, {len(eco_names)} ECO nets to route, "
     f"{time.time() - start_time:.0f} s")

# Route
route_start = time.time()
drc_report = f"{reports}/{output}_drc.rpt"
design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter {iterations} -verbose 1")
route_seconds = time.time() - route_start

with open(drc_report) as stream:
    violations = sum(1 for line in stream if line.startswith("violation type"))
note(f"scratch route: {route_seconds:.0f} s, {violations} violations in {drc_report}")
odb.write_def(block, f"{results}/{output}_scratch.def")
if violations:
    fail(f"{violations} routing violations")

# ---------------------------------------------------------------------------
# Splice the ECO nets into the input database
# ---------------------------------------------------------------------------
def target_via(via):
    if isinstance(via, odb.dbTechVia):
        found = patched_tech.findVia(via.getName())
        if found is None:
            fail(f"tech via {via.getName()} is not in the input's technology")
        return found
    found = patched_block.findVia(via.getName())
    boxes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                   for box in via.getBoxes())
    if found is None:
        found = odb.dbVia_create(patched_block, via.getName())
        for layer, x0, y0, x1, y1 in boxes:
            odb.dbBox_create(found, patched_tech.findLayer(layer), x0, y0, x1, y1)
        note(f"via {via.getName()} added")
    elif boxes != sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for box in found.getBoxes()):
        fail(f"via {via.getName()} differs from the input's via of that name")
    return found


def copy_wire(wire, net):
    rects = iter(wire_rects(wire))
    decoder = Decoder()
    decoder.begin(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    start = None
    rule = None
    opcode = decoder.next()
    while opcode != Decoder.END_DECODE:
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            junction = None if opcode == Decoder.PATH else junctions[decoder.getJunctionValue()]
            start = (opcode, patched_tech.findLayer(decoder.getLayer().getName()),
                     decoder.getWireType(), junction)
            rule = None
        elif opcode == Decoder.RULE:
            layer_rule = decoder.getRule()
            ndr = patched_block.findNonDefaultRule(layer_rule.getNonDefaultRule().getName())
            rule = ndr.getLayerRule(patched_tech.findLayer(layer_rule.getLayer().getName()))
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            if start is not None:
                kind, layer, wire_type, junction = start
                extra = (rule,) if rule else ()
                if kind == Decoder.PATH:
                    encoder.newPath(layer, wire_type, *extra)
                elif kind == Decoder.JUNCTION:
                    encoder.newPath(junction, wire_type, *extra)
                elif kind == Decoder.SHORT:
                    encoder.newPathShort(junction, layer, wire_type, *extra)
                else:
                    encoder.newPathVirtualWire(junction, layer, wire_type, *extra)
                start = None
            if opcode == Decoder.POINT:
                junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint())
            else:
                junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint_ext())
        elif opcode == Decoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia()))
        elif opcode == Decoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(target_via(decoder.getTechVia()))
        elif opcode == Decoder.RECT:
            encoder.addRect(*next(rects))
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(patched_block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(patched_block.findBTerm(decoder.getBTerm().getName()))
        opcode = decoder.next()
    encoder.end()


mismatched = 0
unrouted = []
for name in eco_names:
    scratch_net = block.findNet(name)
    net = patched_block.findNet(name)
    if scratch_net.getWire() is None:
        if scratch_net.getITermCount() + scratch_net.getBTermCount() > 1:
            unrouted.append(name)
        continue
    copy_wire(scratch_net.getWire(), net)
    if shape_keys(wire_shapes(scratch_net.getWire())) != shape_keys(wire_shapes(net.getWire())):
        note(f"{name}: copied wire differs from the scratch route")
        mismatched += 1
if unrouted:
    fail(f"{len(unrouted)} ECO nets with two or more pins have no wire: {' '.join(unrouted[:10])}")
if mismatched:
    fail(f"{mismatched} ECO nets copied wrongly")

# ---------------------------------------------------------------------------
# Opens
# ---------------------------------------------------------------------------
# Each ECO net's shapes and pin shapes are joined where they overlap on a
# layer, and a via joins its layers, so a net without opens is one group.


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            boxes.append((iterm.getName(), layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((bterm.getName(), box.getTechLayer().getName(),
                              (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return boxes


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def open_pins(net):
    items = []
    for shape in wire_shapes(net.getWire()):
        if shape[0] == "via":
            _, via, x, y = shape
            group = [(box.getTechLayer().getName(),
                      (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                     for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]
            items.append((None, group))
        else:
            items.append((None, [(shape[1].getName(), shape[2])]))
    terminals = {}
    for terminal, layer, box in pin_boxes(net):
        terminals.setdefault(terminal, []).append((layer, box))
    for terminal, group in terminals.items():
        items.append((terminal, group))
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i in range(len(items)):
        for j in range(i + 1, len(items)):
            if any(layer_a == layer_b and touches(box_a, box_b)
                   for layer_a, box_a in items[i][1] for layer_b, box_b in items[j][1]):
                parent[root(i)] = root(j)
    groups = {root(i) for i, item in enumerate(items) if item[0] is not None}
    if len(groups) <= 1:
        return []
    main = max(groups, key=lambda group: sum(1 for i in range(len(items)) if root(i) == group))
    return [item[0] for i, item in enumerate(items) if item[0] is not None and root(i) != main]


opens = 0
for name in eco_names:
    net = patched_block.findNet(name)
    if net.getWire() is None:
        continue
    loose = open_pins(net)
    if loose:
        note(f"{name}: open at {' '.join(loose)}")
        opens += 1
note(f"{opens} ECO nets with opens")
if opens:
    fail(f"{opens} ECO nets open")

# ---------------------------------------------------------------------------
# Result and its checks
# ---------------------------------------------------------------------------
if compare_summaries(input_summary, summary(patched_block), "result"):
    fail("the result differs from the input beyond its ECO wires")

odb.write_db(patched, f"{results}/{output}.odb")
odb.write_def(patched_block, f"{results}/{output}.def")
if os.path.exists(f"{results}/{source}.sdc"):
    with open(f"{results}/{source}.sdc") as reader, open(f"{results}/{output}.sdc", "w") as writer:
        writer.write(reader.read())

compare = subprocess.run(["python3", f"{repository}/scripts/def_wires.py", "--allow", os.environ["ECO_ROUTE_NETS"],
                          f"{results}/{source}.def", f"{results}/{output}.def"])
if compare.returncode:
    fail("scripts/def_wires.py found other wires changed")
note(f"{output}.odb written, {time.time() - start_time:.0f} s in all")
