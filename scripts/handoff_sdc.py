#!/usr/bin/env python3
# ===========================================================================
# handoff_sdc.py  Stand-alone hand-off SDC of one mode
# ===========================================================================
"""Writes one SDC a corner for a mode, with the budgets resolved to numbers.

    handoff_sdc.py --level vrob_lane --mode func --report REPORT_JSON \
        --arrivals TSV [--arrival-mode func] --run "lane run 11" --out DIR SDC [SDC ...]

The committed constraints count every port budget from the mean arrival of
its clock (at_mean_arrival), which names the register nearest the mean as
reference pin. OpenSTA takes that pin at its late arrival for -max delays
and at its early arrival for -min delays. The hand-off SDC names the clock
alone, so an input delay is written as its budget plus that arrival and an
output delay as its budget less it, with both figures beside it. The
arrivals come from handoff_arrivals.tcl, in the mode that --arrival-mode
names, and their mean must agree with sign-off's for the mode written. A
source of an installed tool's file is dropped. Any other source, or a
reference that is left unresolved, stops the script.
"""

import argparse
import json
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
TOOL_SOURCE = re.compile(r"^\s*source\s+/opt/\S+\s*$")
REFERENCE = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
MEAN_TOLERANCE_PS = 0.5
BUDGET = re.compile(r"^(\s*set_(?:input|output)_delay\s+)\{\*\}\$(\w+)(\s+-(?:max|min)\s+)(-?[\d.]+)(\s+.*)$")


def fail(message):
    print(f"handoff_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def logical_lines(path):
    """Lines of an SDC with backslash continuations joined."""
    joined = []
    pending = ""
    for line in path.read_text().splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(pending + line)
        pending = ""
    if pending:
        joined.append(pending)
    return joined


def arrivals(table, report, measured, mode, corner):
    """{clock: (reference pin, mean, early, late)} in ps for one mode and corner."""
    found = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] != measured or fields[1] != corner:
            continue
        clock, pin = fields[2], fields[3]
        mean, early, late = map(float, fields[4:])
        figure = report["figures"].get(f"clock_arrival_{clock}_{mode}_{corner}_ns")
        if figure is None:
            fail(f"sign-off gives no mean arrival of {clock} in mode {mode} at {corner}")
        if abs(figure * 1000.0 - mean) > MEAN_TOLERANCE_PS:
            fail(f"mean {clock} arrival {mean:.2f} ps in mode {mode} at {corner} differs from "
                 f"sign-off's {figure * 1000.0:.2f} ps")
        found[clock] = (pin, mean, early, late)
    return found


def resolve(sources, latencies, corner):
    """The SDC text of one corner."""
    references = {}
    body = []
    for source in sources:
        body.append("")
        body.append(f"# From {source.as_posix()}")
        for line in logical_lines(source):
            if TOOL_SOURCE.match(line):
                continue
            if re.match(r"^\s*source\s", line):
                fail(f"{source}: cannot inline '{line.strip()}'")

            match = REFERENCE.match(line)
            if match:
                indent, variable, clock = match.groups()
                if clock not in latencies:
                    fail(f"no arrival of {clock} at {corner} in the arrivals table")
                pin, mean, early, late = latencies[clock]
                references[variable] = clock
                body.append(f"{indent}# Mean {clock} arrival at the registers at {corner}: {mean:.1f} ps. The budgets")
                body.append(f"{indent}# count from {pin}, the register nearest it,")
                body.append(f"{indent}# at its late arrival of {late:.1f} ps for -max and its early arrival of")
                body.append(f"{indent}# {early:.1f} ps for -min. Inputs add the arrival and outputs subtract it.")
                body.append(f"{indent}set {variable} {{-clock {clock}}}")
                continue

            match = BUDGET.match(line)
            if match and match.group(2) in references:
                command, variable, side, budget, rest = match.groups()
                clock = references[variable]
                pin, mean, early, late = latencies[clock]
                arrival, edge = (late, "late") if "max" in side else (early, "early")
                delay = float(budget) + arrival if "input" in command else float(budget) - arrival
                body.append(f"{command}{{*}}${variable}{side}{delay:.1f} {rest.strip()}"
                            f"  ;# budget {budget} ps, {edge} {clock} arrival {arrival:.1f} ps")
                continue

            command = line.split("#", 1)[0]
            if "clock_arrival" in command or "mean_arrival" in command:
                fail(f"{source}: unresolved clock reference in '{line.strip()}'")
            if any(f"{{*}}${variable}" in command for variable in references):
                fail(f"{source}: budget not in the expected form: '{line.strip()}'")
            body.append(line)
    if not references:
        fail(f"no at_mean_arrival reference found in {', '.join(map(str, sources))}")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", help="sign-off configuration behind the report (default: --level)")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--arrivals", required=True, type=pathlib.Path)
    parser.add_argument("--arrival-mode", help="mode whose arrivals are taken (default: --mode)")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("sdc", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    for path in [args.report, args.arrivals, *args.sdc]:
        if not path.is_file():
            fail(f"missing input {path}")
    report = json.loads(args.report.read_text())
    config = args.config or args.level
    if report.get("name") != config or report.get("top") != args.level:
        fail(f"{args.report} is sign-off of {report.get('name')} (top {report.get('top')}), "
             f"not {config} (top {args.level})")

    args.out.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        measured = args.arrival_mode or args.mode
        latencies = arrivals(args.arrivals, report, measured, args.mode, corner)
        if not latencies:
            fail(f"{args.arrivals} has no clock arrival for mode {measured} at {corner}")
        name = f"{args.level}_{args.mode}_{corner}.sdc"
        rule = "# " + "=" * 75
        lines = [
            rule,
            f"# {name}  {args.level}, mode {args.mode}, corner {corner}",
            rule,
            f"# Generated by scripts/handoff_sdc.py from {' '.join(p.as_posix() for p in args.sdc)}.",
            f"# Clock arrivals from the layout and parasitics of sign-off of {args.run}.",
            "# Times in ps, loads in fF.",
        ]
        lines += resolve(args.sdc, latencies, corner)
        (args.out / name).write_text("\n".join(lines) + "\n")
        print(f"handoff_sdc: wrote {args.out / name}")


if __name__ == "__main__":
    main()
