# ===========================================================================
# head_timer_patch.py  Logic ECO of the head timer on the routed top
# ===========================================================================
"""Copies the fan-in cones of the registers that the patched RTL changes
into the routed top, and sweeps the gates that the change leaves dead.

Registers whose next state differs are found by simulating both synthesised
netlists on the same random values of every register output, input port and
lane output, so that gates that synthesis only rebuilt are not copied. A
cone ends at a register, a port, a lane pin or an output of a unit that
keeps its own module in synthesis (those units are unchanged). New
registers become scan flops, are clocked from the nearest leaf of their
clock that drives no commit unit register, and join a top chain of their
clock next to the nearest scan flop.

Usage: openroad -python -exit head_timer_patch.py -- START.odb OLD.odb NEW.odb
       OUT.odb REPORT.json LIBERTY...
"""
import gzip
import json
import random
import re
import sys

import odb

arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
start_path, old_path, new_path, out_path, report_path = arguments[:5]
liberty_paths = arguments[5:]

PREFIX = "head_timer_eco_"
KEPT_UNITS = re.compile(r"^(u_commit|u_restart|u_dispatch_input|g_lane\\\[\d\\\]\.u_segment)/")


def fail(message):
    print(f"head_timer_patch: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------
functions = {}
for path in liberty_paths:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        end = text.find("\n  cell (", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S):
            found = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
            if found and "direction : output" in pin.group(2):
                expression = found.group(1).strip()
                if "^" in expression:
                    fail(f"{cell.group(1)}: no XOR operator expected in '{expression}'")
                if expression in ("0", "1"):
                    python = "MASK" if expression == "1" else "0"
                else:
                    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell.group(1), {})[pin.group(1)] = python


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def is_register(inst):
    master = inst.getMaster()
    return master.isSequential() and not master.getName().startswith("ICG")


def is_macro(inst):
    return inst.getMaster().isBlock()


def output_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def input_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


# ---------------------------------------------------------------------------
# Next-state functions of both netlists
# ---------------------------------------------------------------------------
# Each function is compared on the top's own logic, from free variables at
# register outputs, ports, lane pins and the outputs of the kept units. A
# function of at most EXHAUSTIVE variables is compared on every assignment;
# a larger one on random vectors, and the run lists it. The kept units are
# unchanged, so their registers keep their functions when every net that
# enters them does, which is checked the same way.
EXHAUSTIVE = 20
RANDOM_VECTORS = 1 << 12


def free_key(net):
    """The free variable that a net is, or None for a gate of the top."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return "port " + bterm.getName()
    driver = net.getFirstOutput()
    if driver is None:
        return "undriven " + net.getName()
    inst = driver.getInst()
    if is_register(inst) or is_macro(inst):
        return f"pin {inst.getName()} {driver.getMTerm().getName()}"
    if KEPT_UNITS.match(inst.getName()):
        return "unit " + net.getName()
    return None


def support(net, found, seen):
    if net is None or net.getName() in seen:
        return
    seen.add(net.getName())
    key = free_key(net)
    if key is not None:
        found.add(key)
        return
    for iterm in input_iterms(net.getFirstOutput().getInst()):
        support(iterm.getNet(), found, seen)


def evaluate(net, values, memo, mask):
    if net is None:
        return 0
    name = net.getName()
    if name in memo:
        return memo[name]
    key = free_key(net)
    if key is not None:
        value = values[key]
    else:
        driver = net.getFirstOutput()
        inst = driver.getInst()
        master = inst.getMaster().getName()
        expression = functions.get(master, {}).get(driver.getMTerm().getName())
        if expression is None:
            fail(f"no function for {master}/{driver.getMTerm().getName()} ({inst.getName()})")
        scope = {iterm.getMTerm().getName(): evaluate(iterm.getNet(), values, memo, mask)
                 for iterm in input_iterms(inst)}
        value = eval(expression, {"MASK": mask}, scope) & mask
    memo[name] = value
    return value


rng = random.Random(11)
random_only = []


def same_function(old_net, new_net, label):
    variables = set()
    support(old_net, variables, set())
    support(new_net, variables, set())
    variables = sorted(variables)
    mask = (1 << RANDOM_VECTORS) - 1
    values = {key: rng.getrandbits(RANDOM_VECTORS) for key in variables}
    if evaluate(old_net, values, {}, mask) != evaluate(new_net, values, {}, mask):
        return False
    if len(variables) <= EXHAUSTIVE:
        width = 1 << len(variables)
        mask = (1 << width) - 1
        values = {}
        for index, key in enumerate(variables):
            period = 1 << index
            block = ((1 << period) - 1) << period
            pattern = 0
            for offset in range(0, width, 2 * period):
                pattern |= block << offset
            values[key] = pattern & mask
    else:
        random_only.append(label)
        return True
    return evaluate(old_net, values, {}, mask) == evaluate(new_net, values, {}, mask)


start_db, start = read(start_path)
old_db, old = read(old_path)
new_db, new = read(new_path)
sys.setrecursionlimit(100000)


def registers(block):
    return {inst.getName(): inst for inst in block.getInsts() if is_register(inst)}


old_registers = registers(old)
new_registers = registers(new)
missing = sorted(set(old_registers) - set(new_registers))
if missing:
    fail(f"{len(missing)} registers of release 1.3 are gone, first {missing[:5]}")

changed = []
for name, inst in sorted(new_registers.items()):
    if name not in old_registers or KEPT_UNITS.match(name):
        continue
    for iterm in input_iterms(inst):
        pin = iterm.getMTerm().getName()
        if pin == "CLK":
            continue
        if not same_function(old_registers[name].findITerm(pin).getNet(), iterm.getNet(), name):
            changed.append(name)
            break
added = sorted(set(new_registers) - set(old_registers))
print(f"head_timer_patch: {len(changed)} registers change their next state, {len(added)} are new")

# Outputs, and the inputs of lanes, kept units and clock gates, keep their functions
# A unit input on a net that synthesis named afresh cannot be matched by
# name, and is left to the equivalence check of sign-off
checked = 0
unmatched = []
for bterm in new.getBTerms():
    if bterm.getIoType() != "OUTPUT" or bterm.getName().startswith("scan_out"):
        continue
    checked += 1
    if not same_function(old.findBTerm(bterm.getName()).getNet(), bterm.getNet(), bterm.getName()):
        fail(f"output {bterm.getName()} changes its function")
for inst in new.getInsts():
    name = inst.getName()
    unit = KEPT_UNITS.match(name)
    if not (is_macro(inst) or inst.getMaster().getName().startswith("ICG") or unit):
        continue
    for iterm in input_iterms(inst):
        net = iterm.getNet()
        if iterm.getMTerm().getName() in ("CLK", "SE") or net is None:
            continue
        driver = net.getFirstOutput()
        if unit and driver is not None and KEPT_UNITS.match(driver.getInst().getName()):
            continue
        if unit:
            old_net = old.findNet(net.getName())
        else:
            old_net = old.findInst(name).findITerm(iterm.getMTerm().getName()).getNet()
        if old_net is None and unit:
            unmatched.append(f"{name}/{iterm.getMTerm().getName()}")
            continue
        if old_net is None:
            fail(f"net {net.getName()} into {name} is not in release 1.3's netlist")
        checked += 1
        if not same_function(old_net, net, f"{name}/{iterm.getMTerm().getName()}"):
            fail(f"{name}/{iterm.getMTerm().getName()} changes its function")
print(f"head_timer_patch: {checked} outputs and unit inputs keep their functions, "
      f"{len(random_only)} functions compared on random vectors only, "
      f"{len(unmatched)} unit inputs on renamed nets not compared")

# ---------------------------------------------------------------------------
# Cones in the new netlist
# ---------------------------------------------------------------------------
cone = {}          # gate name -> new netlist instance
boundaries = {}    # new netlist net name -> ("port"|"register"|"macro"|"unit", name, pin)


def walk(net):
    name = net.getName()
    if name in boundaries:
        return
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            boundaries[name] = ("port", bterm.getName(), None)
            return
    driver = net.getFirstOutput()
    if driver is None:
        fail(f"net {name} of a cone has no driver")
    inst = driver.getInst()
    if is_register(inst):
        boundaries[name] = ("register", inst.getName(), driver.getMTerm().getName())
        return
    if is_macro(inst):
        boundaries[name] = ("macro", inst.getName(), driver.getMTerm().getName())
        return
    if KEPT_UNITS.match(inst.getName()):
        boundaries[name] = ("unit", name, None)
        return
    if inst.getName() in cone:
        return
    cone[inst.getName()] = inst
    for iterm in input_iterms(inst):
        walk(iterm.getNet())


copied = sorted(set(changed) | set(added))
for name in copied:
    for iterm in input_iterms(new_registers[name]):
        if iterm.getMTerm().getName() != "CLK" and iterm.getNet() is not None:
            walk(iterm.getNet())
print(f"head_timer_patch: {len(cone)} gates in the cones, {len(boundaries)} boundary nets")

# ---------------------------------------------------------------------------
# Boundary nets in the routed top
# ---------------------------------------------------------------------------
def root_net(net):
    """The net of the first driver that is not a repair, hold or port buffer."""
    while True:
        driver = net.getFirstOutput()
        if driver is None:
            return net
        master = driver.getInst().getMaster().getName()
        if not (master.startswith("BUF") or master.startswith("HB")):
            return net
        upstream = driver.getInst().findITerm("A")
        if upstream is None or upstream.getNet() is None:
            return net
        net = upstream.getNet()


def input_side(net):
    """The net behind a port's chain of input, hold and repair buffers."""
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1:
            return net
        master = loads[0].getInst().getMaster().getName()
        if not (master.startswith("BUF") or master.startswith("HB")):
            return net
        output = output_iterms(loads[0].getInst())[0].getNet()
        if output is None:
            return net
        net = output


created_nets = []


def create_net(name):
    net = odb.dbNet_create(start, name)
    if net is None:
        fail(f"cannot create net {name}")
    created_nets.append(net)
    return net


touched_nets = {}
register_nets = {}


def start_net(new_net_name):
    kind, name, pin = boundaries[new_net_name]
    if kind == "port":
        bterm = start.findBTerm(name)
        net = bterm.getNet()
        if net is None:
            net = create_net(name)
            bterm.connect(net)
        return input_side(net)
    if kind in ("register", "macro"):
        if name in register_nets:
            return register_nets[name]
        inst = start.findInst(name)
        if inst is None:
            fail(f"{kind} {name} is not in the routed top")
        iterm = inst.findITerm(pin)
        if iterm.getNet() is None:
            iterm.connect(create_net(PREFIX + f"net_{len(created_nets)}"))
        return iterm.getNet()
    net = start.findNet(name)
    if net is None:
        fail(f"unit output {name} is not in the routed top")
    return root_net(net)


# ---------------------------------------------------------------------------
# Copy into the routed top
# ---------------------------------------------------------------------------
scan_en = start.findBTerm("scan_en").getNet()
created = []
net_map = {}


def mapped(new_net):
    name = new_net.getName()
    if name in boundaries:
        return start_net(name)
    if name not in net_map:
        net_map[name] = create_net(PREFIX + f"net_{len(created_nets)}")
    return net_map[name]


# New registers on the scan twin of their flop
for name in added:
    inst = new_registers[name]
    found = re.match(r"DFFHQNx(\d+)_(ASAP7_75t_[A-Z]+)$", inst.getMaster().getName())
    if not found:
        fail(f"new register {name} is a {inst.getMaster().getName()}")
    twin = start_db.findMaster(f"SDFHx{found.group(1)}_{found.group(2)}")
    copy = odb.dbInst_create(start, twin, name)
    output = copy.findITerm("QN")
    net = create_net(PREFIX + f"net_{len(created_nets)}")
    output.connect(net)
    register_nets[name] = net
    created.append(copy)

# Cone gates under new names
for name, inst in sorted(cone.items()):
    copy = odb.dbInst_create(start, start_db.findMaster(inst.getMaster().getName()),
                             PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", name))
    if copy is None:
        fail(f"cannot copy {name}")
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        copy.findITerm(iterm.getMTerm().getName()).connect(mapped(iterm.getNet()))
    created.append(copy)
for net in created_nets:
    touched_nets[net.getName()] = net

# Data inputs of the copied registers
disconnected = []
for name in copied:
    target = start.findInst(name)
    for iterm in input_iterms(new_registers[name]):
        pin = iterm.getMTerm().getName()
        if pin == "CLK" or iterm.getNet() is None:
            continue
        old_net = target.findITerm(pin).getNet()
        if old_net is not None:
            disconnected.append(old_net)
            touched_nets[old_net.getName()] = old_net
            target.findITerm(pin).disconnect()
        target.findITerm(pin).connect(mapped(iterm.getNet()))

# Nets that gained a pin
for new_name in boundaries:
    net = start_net(new_name)
    touched_nets[net.getName()] = net

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
removed = []
removed_nets = []
pending = list(disconnected)
while pending:
    net = pending.pop()
    if any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
        continue
    driver = net.getFirstOutput()
    if driver is None:
        continue
    inst = driver.getInst()
    if is_register(inst) or is_macro(inst) or inst.getMaster().getType() != "CORE":
        continue
    if any(iterm.getNet() is not None and any(load.isInputSignal() for load in iterm.getNet().getITerms())
           for iterm in output_iterms(inst)):
        continue
    inputs = [iterm.getNet() for iterm in input_iterms(inst) if iterm.getNet() is not None]
    removed.append(inst.getName())
    odb.dbInst_destroy(inst)
    touched_nets.pop(net.getName(), None)
    removed_nets.append(net.getName())
    odb.dbNet_destroy(net)
    for upstream in inputs:
        touched_nets[upstream.getName()] = upstream
        pending.append(upstream)
print(f"head_timer_patch: {len(created)} cells copied, {len(removed)} dead cells removed")

# ---------------------------------------------------------------------------
# Starting places, next to the logic each cell connects to
# ---------------------------------------------------------------------------
placed = {}
for _ in range(4):
    for inst in created:
        xs, ys = [], []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net == scan_en:
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour == inst:
                    continue
                if neighbour.getName() in placed:
                    xs.append(placed[neighbour.getName()][0])
                    ys.append(placed[neighbour.getName()][1])
                elif neighbour.isPlaced() and not neighbour.getName().startswith(PREFIX):
                    box = neighbour.getBBox()
                    xs.append((box.xMin() + box.xMax()) // 2)
                    ys.append((box.yMin() + box.yMax()) // 2)
        if xs:
            xs.sort()
            ys.sort()
            placed[inst.getName()] = (xs[len(xs) // 2], ys[len(ys) // 2])
for inst in created:
    if inst.getName() not in placed:
        fail(f"{inst.getName()} connects to no placed cell")
    x, y = placed[inst.getName()]
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else None


leaves = {"vclk": [], "cfg_clk": []}
for net in start.getNets():
    name = net.getName()
    domain = "vclk" if re.match(r"clknet_leaf_\d+_vclk_regs$", name) else \
             "cfg_clk" if re.match(r"clknet_\d+_\d+__leaf_cfg_clk$", name) else None
    if domain is None:
        continue
    sinks = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isInputSignal()]
    if any(sink.startswith("u_commit/") for sink in sinks):
        continue
    driver = net.getFirstOutput()
    box = driver.getInst().getBBox()
    leaves[domain].append((net, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))

# A new register beyond the flow's leaf reach of 40 um from its nearest
# leaf buffer stands beside that buffer, so that its clock wire stays short
# and its data wire, which repair may buffer, takes the distance (run 39:
# u_config.timeout_seen_q[0] 190 um from its cfg_clk leaf, 90 ps of clock
# slew at TT).
LEAF_REACH = 40 * start.getDbUnitsPerMicron()
clocks = {}
moved_to_leaf = 0
for name in added:
    domain = clock_of(new_registers[name])
    if domain not in leaves or not leaves[domain]:
        fail(f"{name}: no leaf of clock {domain}")
    x, y = placed[name]
    leaf = min(leaves[domain], key=lambda leaf: abs(leaf[1] - x) + abs(leaf[2] - y))
    net = leaf[0]
    if abs(leaf[1] - x) + abs(leaf[2] - y) > LEAF_REACH:
        placed[name] = (leaf[1], leaf[2])
        start.findInst(name).setLocation(leaf[1], leaf[2])
        moved_to_leaf += 1
    start.findInst(name).findITerm("CLK").connect(net)
    touched_nets[net.getName()] = net
    clocks[name] = net.getName()
    clocks.setdefault("domain " + name, domain)

print(f"head_timer_patch: {moved_to_leaf} new registers moved beside their leaf buffer")

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each clock's new flops join the top chain of that clock as one run,
# ahead of the chain's scan flop nearest their middle, outside the units of
# the east column. Chains never mix clocks.
def domain_root(net):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        upstream = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        net = upstream.getNet() if upstream is not None else None
    return None


chains = {}
for domain in ("vclk", "cfg_clk"):
    group = [name for name in added if clocks["domain " + name] == domain]
    if not group:
        continue
    centre_x = sum(placed[name][0] for name in group) // len(group)
    centre_y = sum(placed[name][1] for name in group) // len(group)
    candidates = []
    for inst in start.getInsts():
        if not inst.getMaster().getName().startswith("SDFH") or inst.getName() in added \
                or KEPT_UNITS.match(inst.getName()):
            continue
        si = inst.findITerm("SI")
        if si.getNet() is None or domain_root(inst.findITerm("CLK").getNet()) != domain:
            continue
        box = inst.getBBox()
        candidates.append((abs(box.xMin() - centre_x) + abs(box.yMin() - centre_y), inst.getName(), inst))
    if not candidates:
        fail(f"no scan flop of {domain} to join")
    follower = min(candidates)[2]
    link = follower.findITerm("SI").getNet()
    touched_nets[link.getName()] = link
    order = []
    left = list(group)
    x, y = link.getFirstOutput().getInst().getLocation() if link.getFirstOutput() else (centre_x, centre_y)
    while left:
        nearest = min(left, key=lambda name: abs(placed[name][0] - x) + abs(placed[name][1] - y))
        order.append(nearest)
        left.remove(nearest)
        x, y = placed[nearest]
    enable = follower.findITerm("SE").getNet()
    touched_nets[enable.getName()] = enable
    for name in order:
        start.findInst(name).findITerm("SE").connect(enable)
    previous = link
    follower.findITerm("SI").disconnect()
    for name in order:
        inst = start.findInst(name)
        inst.findITerm("SI").connect(previous)
        previous = inst.findITerm("QN").getNet()
    follower.findITerm("SI").connect(previous)
    chains[domain] = {"before": follower.getName(), "flops": order}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
odb.write_db(start_db, out_path)
report = {
    "changed_registers": sorted(changed),
    "random_only": random_only,
    "unit_inputs_not_compared": unmatched,
    "new_registers": added,
    "cone_gates": len(cone),
    "cells_copied": len(created),
    "cells_removed": removed,
    "nets_removed": sorted(removed_nets),
    "eco_cells": sorted(inst.getName() for inst in created),
    "eco_nets": sorted(touched_nets),
    "clocks": {name: clocks[name] for name in added},
    "chains": chains,
}
with open(report_path, "w") as stream:
    json.dump(report, stream, indent=1)
print(f"head_timer_patch: {len(touched_nets)} nets of the ECO, written {out_path}")
