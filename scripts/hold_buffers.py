# ===========================================================================
# hold_buffers.py  Delay cells of a database by endpoint class
# ===========================================================================
"""Counts every cell of a database that is there only to add delay.

    openroad -python -exit scripts/hold_buffers.py -- ODB [--expect-min N]
        [--endpoints TSV]
    python3 scripts/hold_buffers.py --block LANE_REPORT TOP_REPORT
        [--copies 8] [--target 10000]

Every buffer, delay cell and inverter is given an origin from its name (the
stage that inserts such names), and a name of no known origin stops the
count, so that a repair under a new name cannot pass unseen. Delay cells
(HB*) count whatever their name, as do the resizer's hold buffers (holdN)
and the top's clock delay buffers, which delay one group of registers to
balance it (clock_balance_buffer_N, clock_eco_buffer_N). Each counted data cell is followed
forward through buffers and inverters to the pins it feeds, and back to
the driver of its chain. Classes, in this order:

    clock       a delay cell on a clock net
    scan        a scan-in pin (SI) or a scan port's path
    memory      a status memory pin
    lane        a hardened lane's input pin (top level)
    writeback   from a wb_* input port
    spine       from any other input port
    other       register to register

Prints one FIGURE line a class and the total, and exits 1 below
--expect-min or on a name of no known origin. With --block it reads the
printed reports of both levels instead, counts the lane once for each
copy, and exits 1 when the block's total is over the target or a report
lacks its total.
"""

import argparse
import collections
import re
import sys

try:
    import odb
except ImportError:
    odb = None

# Origins of buffer and inverter names, and whether they only add delay
ORIGINS = (
    (r"_\d+_",                   "synthesis",          False),
    (r"head_timer_eco_\S+",      "head timer ECO copy", False),
    (r"place\d+",                "placement repair",   False),
    (r"(input|output)\d+",       "port buffer",        False),
    (r"scan_(in|out)_buffer_\d+", "scan port buffer",  False),
    # The resizer numbers these names from the second on: lane run 26 has
    # a load split buffer named "split".
    (r"(rebuffer|split|wire|max_length|max_cap|load_slew|fanout|clone|gate_clone)\d*",
                                 "timing repair",      False),
    (r"clk(buf|load|inv)_?\S*",  "clock tree",         False),
    (r"(delaybuf|cts_buf)\S*",   "clock tree",         False),
    (r"split_\w+_\d+",           "clock trunk split",  False),
    (r"lane_clock_\w+",          "lane clock tree",    False),
    (r"east_branch_\d+",         "east clock branch",  False),
    (r"hold\d+",                 "hold repair",        True),
    (r"head_timer_hold_\d+",     "head timer ECO hold", True),
    (r"clock_balance_buffer_\d+", "clock delay",       True),
    (r"clock_eco_buffer_\d+",    "clock delay",        True),
)
PASSING = ("BUF", "INV", "HB", "CKINV")
DELAY_MASTER = ("HB",)


def passes(inst):
    name = inst.getMaster().getName()
    return name.startswith(PASSING) and not name.startswith("ICG")


def origin(inst):
    leaf = inst.getName().split("/")[-1]
    for pattern, name, delay in ORIGINS:
        if re.fullmatch(pattern, leaf):
            return name, delay
    return None, False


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


def on_clock(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.isInputSignal() and net.getSigType() == "CLOCK":
            return True
    return False


def pin_name(end):
    if isinstance(end, odb.dbBTerm):
        return end.getName()
    return f"{end.getInst().getName()}/{end.getMTerm().getName()}"


def classify(buffer, ends):
    if on_clock(buffer):
        return "clock"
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


def report_total(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"hold_buffers: cannot read {path} ({error})")
    found = re.findall(r"^FIGURE hold_buffers/total: (\d+) in (\S+)$", text, re.MULTILINE)
    if len(found) != 1:
        sys.exit(f"hold_buffers: {path} holds no single total")
    return int(found[0][0]), found[0][1]


def block_total(args):
    lane, lane_name = report_total(args.block[0])
    top, top_name = report_total(args.block[1])
    total = lane * args.copies + top
    print(f"FIGURE hold_buffers/block: {total} ({args.copies} x {lane} in {lane_name}, {top} in {top_name})")
    if total > args.target:
        print(f"CHECK FAIL hold_buffers: {total} delay cells over the block, target at most {args.target}")
        sys.exit(1)
    print(f"CHECK PASS hold_buffers: {total} delay cells over the block, target at most {args.target}")


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?")
    parser.add_argument("--block", nargs=2, metavar=("LANE_REPORT", "TOP_REPORT"))
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--target", type=int, default=10000)
    parser.add_argument("--expect-min", type=int, default=1)
    parser.add_argument("--endpoints", help="TSV of class, cell and the pins that each counted cell feeds")
    args = parser.parse_args(arguments)
    if args.block:
        block_total(args)
        return
    if args.odb is None or odb is None:
        sys.exit("hold_buffers: a database and OpenROAD's Python are needed")

    database = odb.read_db(odb.dbDatabase.create(), args.odb)
    if database is None or database.getChip() is None:
        sys.exit(f"hold_buffers: cannot read {args.odb}")
    block = database.getChip().getBlock()

    counts = collections.Counter()
    masters = collections.Counter()
    unknown = []
    rows = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not passes(inst):
            continue
        name, delay = origin(inst)
        if master.startswith(DELAY_MASTER):
            delay = True
        elif name is None:
            unknown.append(f"{inst.getName()} ({master})")
            continue
        if delay:
            ends = sinks(inst)
            group = classify(inst, ends)
            counts[group] += 1
            masters[master] += 1
            rows.append((group, inst.getName(), " ".join(pin_name(end) for end in ends)))
    if unknown:
        print(f"hold_buffers: {len(unknown)} buffers or inverters of no known origin, for example "
              + ", ".join(unknown[:5]))
        sys.exit(1)

    if args.endpoints:
        with open(args.endpoints, "w") as stream:
            for row in rows:
                stream.write("\t".join(row) + "\n")

    total = sum(counts.values())
    for group in ("clock", "scan", "memory", "lane", "writeback", "spine", "other"):
        print(f"FIGURE hold_buffers/{group}: {counts[group]}")
    for master, count in sorted(masters.items()):
        print(f"FIGURE hold_buffers/cell/{master}: {count}")
    print(f"FIGURE hold_buffers/total: {total} in {block.getName()}")
    if total < args.expect_min:
        print(f"hold_buffers: {total} delay cells, expected at least {args.expect_min}")
        sys.exit(1)


main()
