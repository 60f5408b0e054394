#!/usr/bin/env python3
# ===========================================================================
# handoff_sdc_compare.py  Port slacks of committed and hand-off SDC compared
# ===========================================================================
"""Holds the hand-off SDC of every mode and corner to the committed SDC.

    handoff_sdc_compare.py --level vrob_lane --slacks TSV [TSV ...] --out SUMMARY_TSV

The slack tables come from handoff_port_slack.tcl, one session for each
SDC, mode and corner. Every port must have a setup and a hold slack under
both SDCs or under neither, and the two must agree within TOLERANCE_PS.
The summary holds the worst slacks of each port group (the port name
without its bit index) and prints one line for each mode and corner.
"""

import argparse
import math
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SOURCES = ("committed", "handoff")
DIRECTIONS = ("input", "output")
CHECKS = ("setup", "hold")
HEADER = ["mode", "corner", "source", "port", "direction", "setup_ps", "hold_ps"]

# The hand-off SDC writes each delay to 0.1 ps from arrivals written to
# 0.01 ps, so a delay can be off by 0.055 ps. The slack table's own four
# digits take the bound to 0.06 ps.
TOLERANCE_PS = 0.06
SHOWN = 10


def fail(message):
    print(f"handoff_sdc_compare: {message}", file=sys.stderr)
    sys.exit(1)


def slack(text, where):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: slack '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: slack '{text}' is not finite")
    return value


def read_slacks(paths):
    """{(mode, corner, source): {(port, direction): {check: ps or None}}}."""
    table = {}
    for path in paths:
        if not path.is_file():
            fail(f"missing slack table {path}")
        lines = path.read_text().splitlines()
        if not lines or lines[0].split("\t") != HEADER:
            fail(f"{path}: first line is not the header {' '.join(HEADER)}")
        for number, line in enumerate(lines[1:], start=2):
            where = f"{path}:{number}"
            fields = line.split("\t")
            if len(fields) != len(HEADER):
                fail(f"{where}: {len(fields)} fields instead of {len(HEADER)}")
            mode, corner, source, port, direction = fields[:5]
            if mode not in MODES or corner not in CORNERS or source not in SOURCES or direction not in DIRECTIONS:
                fail(f"{where}: unknown mode, corner, source or direction in '{line}'")
            ports = table.setdefault((mode, corner, source), {})
            if (port, direction) in ports:
                fail(f"{where}: {direction} {port} is listed twice for {source} {mode} {corner}")
            ports[(port, direction)] = {"setup": slack(fields[5], where), "hold": slack(fields[6], where)}
    return table


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def shown(value):
    return "none" if value is None else f"{value:.3f}"


def compare(level, table):
    """Summary rows, summary lines and faults of every mode and corner."""
    rows = []
    lines = []
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            label = f"{level} {mode} {corner}"
            missing = [source for source in SOURCES if not table.get((mode, corner, source))]
            if missing:
                faults.append(f"{label}: no port slacks under the {' and '.join(missing)} SDC")
                lines.append(f"{label}: not compared")
                continue
            committed = table[(mode, corner, "committed")]
            handoff = table[(mode, corner, "handoff")]
            for key in sorted(set(committed) ^ set(handoff)):
                where = "committed" if key in committed else "handoff"
                faults.append(f"{label}: {key[1]} {key[0]} is listed under the {where} SDC only")

            groups = {}
            largest = (0.0, "")
            timed = 0
            for key in sorted(set(committed) & set(handoff)):
                port, direction = key
                group = groups.setdefault((direction, group_of(port)), {"ports": 0, "difference": None,
                                                                        "committed": {}, "handoff": {}})
                group["ports"] += 1
                for check in CHECKS:
                    before = committed[key][check]
                    after = handoff[key][check]
                    group["committed"].setdefault(check, []).append(before)
                    group["handoff"].setdefault(check, []).append(after)
                    if (before is None) != (after is None):
                        faults.append(f"{label}: {direction} {port} {check} slack (ps) {shown(before)} committed, "
                                      f"{shown(after)} hand-off")
                        continue
                    if before is None:
                        continue
                    timed += 1
                    difference = abs(after - before)
                    group["difference"] = max(group["difference"] or 0.0, difference)
                    if difference > largest[0] or not largest[1]:
                        largest = (difference, f"{direction} {port} {check}")
                    if difference > TOLERANCE_PS:
                        faults.append(f"{label}: {direction} {port} {check} slack {before:.4f} ps committed, "
                                      f"{after:.4f} ps hand-off, {difference:.4f} ps apart")
            if not timed:
                faults.append(f"{label}: no port has a constrained path")

            worst_of = {}
            for (direction, name), group in sorted(groups.items()):
                row = [mode, corner, direction, name, str(group["ports"])]
                for check in CHECKS:
                    for source in SOURCES:
                        value = worst(group[source][check])
                        row.append(shown(value))
                        worst_of.setdefault((direction, check, source), []).append(value)
                row.append(shown(group["difference"]))
                rows.append(row)

            figures = []
            for direction in DIRECTIONS:
                for check in CHECKS:
                    before = worst(worst_of.get((direction, check, "committed"), []))
                    after = worst(worst_of.get((direction, check, "handoff"), []))
                    figures.append(f"{direction} {check} {shown(before)}/{shown(after)}")
            ports = len(set(committed) | set(handoff))
            lines.append(f"{label}: {ports} ports, worst slack committed/hand-off (ps) {', '.join(figures)}, "
                         f"largest difference {largest[0]:.3f} ps ({largest[1] or 'no timed port'})")
    return rows, lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--slacks", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    rows, lines, faults = compare(args.level, read_slacks(args.slacks))

    header = ["mode", "corner", "direction", "group", "ports",
              "setup_committed_ps", "setup_handoff_ps", "hold_committed_ps", "hold_handoff_ps", "difference_ps"]
    names = " ".join(path.name for path in args.slacks)
    text = [f"# Generated by scripts/handoff_sdc_compare.py from {names}, tolerance {TOLERANCE_PS} ps",
            "\t".join(header)]
    text += ["\t".join(row) for row in rows]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text) + "\n")

    for line in lines:
        print(f"handoff_sdc_compare: {line}")
    if faults:
        for fault in faults[:SHOWN]:
            print(f"handoff_sdc_compare: {fault}", file=sys.stderr)
        if len(faults) > SHOWN:
            print(f"handoff_sdc_compare: {len(faults) - SHOWN} more faults", file=sys.stderr)
        fail(f"{len(faults)} faults against a tolerance of {TOLERANCE_PS} ps, summary in {args.out}")
    print(f"handoff_sdc_compare: {args.level} agrees within {TOLERANCE_PS} ps in every mode and corner, "
          f"summary in {args.out}")


if __name__ == "__main__":
    main()
