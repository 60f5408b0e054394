# ===========================================================================
# hold_buffers.py  Hold buffers of a database by endpoint class
# ===========================================================================
"""Counts the hold buffers of a routed database by the endpoints they delay.

    openroad -python -exit scripts/hold_buffers.py -- ODB [--expect-min N]

A hold buffer is an instance named holdN, as the resizer names them. Each
is followed forward through buffers and inverters to the pins that it
feeds, and its chain back to the driver. Classes, in this order:

    scan        a scan-in pin (SI) or a scan port's path
    memory      a status memory pin
    lane        a hardened lane's input pin (top level)
    writeback   from a wb_* input port
    spine       from any other input port
    other       register to register

Prints one FIGURE line a class and exits 1 when no hold buffer is found
below --expect-min.
"""

import argparse
import collections
import re
import sys

import odb

HOLD = re.compile(r"(^|/)hold\d+$")
PASSING = ("BUF", "INV", "HB", "CKINV")


def passes(inst):
    name = inst.getMaster().getName()
    return name.startswith(PASSING) and not name.startswith("ICG")


def sinks(buffer):
    found, pending, seen = [], [buffer], set()
    while pending:
        inst = pending.pop()
        if inst.getName() in seen:
            continue
        seen.add(inst.getName())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None:
                continue
            for load in net.getITerms():
                if load.isOutputSignal():
                    continue
                if passes(load.getInst()):
                    pending.append(load.getInst())
                else:
                    found.append(load)
            for bterm in net.getBTerms():
                found.append(bterm)
    return found


def source(buffer):
    inst = buffer
    for _ in range(200):
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if not inputs:
            return None
        net = inputs[0].getNet()
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not passes(drivers[0].getInst()):
            return None
        inst = drivers[0].getInst()
    return None


def classify(buffer):
    ends = sinks(buffer)
    port = source(buffer) or ""
    for end in ends:
        if isinstance(end, odb.dbITerm) and end.getMTerm().getName() == "SI":
            return "scan"
    if port.startswith("scan_") or any(isinstance(end, odb.dbBTerm) and end.getName().startswith("scan_") for end in ends):
        return "scan"
    for end in ends:
        if isinstance(end, odb.dbITerm) and end.getInst().getMaster().getName().startswith("fakeregfile"):
            return "memory"
    for end in ends:
        if isinstance(end, odb.dbITerm) and end.getInst().getMaster().isBlock():
            return "lane"
    if port.startswith("wb_"):
        return "writeback"
    if port:
        return "spine"
    return "other"


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--expect-min", type=int, default=1)
    args = parser.parse_args(arguments)

    database = odb.read_db(odb.dbDatabase.create(), args.odb)
    if database is None or database.getChip() is None:
        sys.exit(f"hold_buffers: cannot read {args.odb}")
    block = database.getChip().getBlock()

    counts = collections.Counter()
    for inst in block.getInsts():
        if HOLD.search(inst.getName()):
            counts[classify(inst)] += 1
    total = sum(counts.values())
    for group in ("scan", "memory", "lane", "writeback", "spine", "other"):
        print(f"FIGURE hold_buffers/{group}: {counts[group]}")
    print(f"FIGURE hold_buffers/total: {total} in {block.getName()}")
    if total < args.expect_min:
        print(f"hold_buffers: {total} hold buffers, expected at least {args.expect_min}")
        sys.exit(1)


main()
