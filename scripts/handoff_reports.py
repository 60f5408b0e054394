#!/usr/bin/env python3
# ===========================================================================
# handoff_reports.py  Hand-off reports of one level
# ===========================================================================
"""Collects a level's reports for the hand-off from its sign-off folder.

    handoff_reports.py --level vrob --signoff build/signoff/vrob \\
        --gds GDS --odb ODB --out DIR [--rules-args "..."] [--lef LEF --bands TCL]

Timing, IR drop, DRC and LVS are copied or extracted from sign-off's output,
which must have judged the same GDS. The yield rules and the cell counts are
measured on the final database by the project's own scripts. A missing
input, a sign-off folder of another layout, a check that prints no result
or an abstract that obstructs a reserved M7 band stops the script. A design
check that runs and fails is reported as it stands.
"""

import argparse
import collections
import hashlib
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")
CHECK_TIMEOUT_S = 1800


def fail(message):
    print(f"handoff_reports: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def item_table(check, title):
    """Lines for one sign-off check: status, items and notes."""
    lines = [title, "=" * len(title), f"Status: {check['status']}", ""]
    width = max([len(item["name"]) for item in check["items"]] + [4])
    lines.append(f"{'Item':<{width}}  Status  Result")
    for item in check["items"]:
        lines.append(f"{item['name']:<{width}}  {item['status']:<6}  {item['text']}")
    for note in check["notes"]:
        lines.append(f"Note: {note}")
    return lines


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")
    print(f"handoff_reports: wrote {path}")


# ---------------------------------------------------------------------------
# Sign-off extracts
# ---------------------------------------------------------------------------
def signoff_summary(report, run, out):
    lines = [f"Sign-off of {report['name']} ({run})", "",
             f"Verdict: {report['verdict']}", ""]
    for name, check in report["checks"].items():
        lines.append(f"{name:<12} {check['status']}")
        for item in check["items"]:
            if item["status"] not in ("pass", "n/a"):
                lines.append(f"    {item['name']}: {item['text']}")
    write(out / "signoff.txt", lines)


def timing(report, signoff, out):
    check = report["checks"].get("slack")
    if not check:
        fail("sign-off report has no slack check")
    lines = item_table(check, "Timing, worst slack per mode and corner")
    folder = out / "timing"
    folder.mkdir(exist_ok=True)
    lines += ["", "Worst paths:"]
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                source = need(signoff / "timing" / mode / corner / f"{kind}.rpt")
                target = folder / f"{mode}_{corner}_{kind}.rpt"
                shutil.copyfile(source, target)
                lines.append(f"  timing/{target.name}")
    write(out / "timing.txt", lines)


def ir_drop(report, signoff, out):
    check = report["checks"].get("ir")
    if not check:
        fail("sign-off report has no ir check")
    lines = item_table(check, "Static IR drop per rail")
    for rail in RAILS:
        text = need(signoff / "ir" / f"{rail}.log").read_text()
        block = re.search(r"#+ IR report #+\n(.*?)\n#+\n", text, re.S)
        if not block:
            fail(f"no IR report in {signoff / 'ir' / f'{rail}.log'}")
        lines += ["", f"{rail}:", block.group(1)]
    write(out / "ir.txt", lines)


def drc(report, signoff, out):
    check = report["checks"].get("drc")
    if not check:
        fail("sign-off report has no drc check")
    lines = item_table(check, "DRC")
    markers = collections.Counter()
    for line in need(signoff / "drc" / "violations.txt").read_text().splitlines():
        if line.strip():
            markers[line.split()[0]] += 1
    figures = report["figures"]
    lines += ["", f"Violations judged: {figures.get('drc_violations', 'n/a')}",
              f"Markers in rules that stock blocks break too: {figures.get('drc_stock_markers', 'n/a')}",
              "", "Markers per rule in violations.txt:"]
    for rule, count in sorted(markers.items()):
        lines.append(f"  {rule:<24} {count:>8}")
    write(out / "drc.txt", lines)


def lvs(report, out):
    check = report["checks"].get("lvs")
    if not check:
        fail("sign-off report has no lvs check")
    write(out / "lvs.txt", item_table(check, "LVS"))


# ---------------------------------------------------------------------------
# Own checks on the final database
# ---------------------------------------------------------------------------
def own_check(script, odb, arguments, expected, target):
    command = ["openroad", "-python", "-exit", script, "--", str(odb), *arguments]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=CHECK_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{script} did not run: {error}")
    output = result.stdout + result.stderr
    found = {name: verdict for verdict, name in re.findall(r"^CHECK (PASS|FAIL) (\w+):", output, re.M)}
    missing = [name for name in expected if name not in found]
    write(target, [" ".join(shlex.quote(word) for word in command), f"exit {result.returncode}", "", output.rstrip()])
    if missing:
        fail(f"{script} printed no result for {', '.join(missing)} (see {target})")
    return [f"{name}: {found[name]}" for name in expected]


def abstract_m7(lef, bands_file, target):
    """No M7 obstruction of the abstract may overlap a reserved band."""
    bands = re.search(r"set ::floorplan\(m7_bands\) \{(.*)\}", need(bands_file).read_text())
    if not bands:
        fail(f"no m7_bands in {bands_file}")
    bands = [tuple(map(float, pair)) for pair in re.findall(r"\{(\S+) (\S+)\}", bands.group(1))]
    text = need(lef).read_text()
    obstructions = text[text.find("\n  OBS"):]
    layer = re.search(r"LAYER M7 ;\n((?:\s*RECT[^;]*;\n)+)", obstructions)
    if not layer:
        fail(f"no M7 obstruction in {lef}")
    rects = [tuple(map(float, found)) for found in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", layer.group(1))]
    overlaps = [(rect, band) for rect in rects for band in bands if rect[0] < band[1] and rect[2] > band[0]]
    verdict = "FAIL" if overlaps or not bands else "PASS"
    lines = [f"CHECK {verdict} abstract_m7: {len(rects)} M7 obstructions, {len(bands)} reserved bands, "
             f"{len(overlaps)} overlaps"]
    lines += [f"  obstruction {rect[0]:.3f} to {rect[2]:.3f} over band {band[0]:.3f} to {band[1]:.3f}"
              for rect, band in overlaps[:20]]
    write(target, lines)
    if verdict == "FAIL":
        fail(f"the abstract {lef} obstructs the reserved M7 bands (see {target})")
    return [f"abstract_m7: {verdict}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", help="sign-off configuration behind the report (default: --level)")
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--rules-args", default="")
    parser.add_argument("--lef")
    parser.add_argument("--bands")
    args = parser.parse_args()

    report = json.loads(need(args.signoff / "report.json").read_text())
    config = args.config or args.level
    if report.get("name") != config or report.get("top") != args.level:
        fail(f"{args.signoff} is sign-off of {report.get('name')} (top {report.get('top')}), "
             f"not {config} (top {args.level})")
    if sha256(need(args.gds)) not in report.get("inputs", {}).values():
        fail(f"sign-off in {args.signoff} did not judge {args.gds}")
    need(args.odb)

    args.out.mkdir(parents=True, exist_ok=True)
    signoff_summary(report, args.run, args.out)
    timing(report, args.signoff, args.out)
    ir_drop(report, args.signoff, args.out)
    drc(report, args.signoff, args.out)
    lvs(report, args.out)

    rule_names = ["trunk_layers", "padding"] + (["reserved_m7", "clock_clearance"] if "--reserve-m7" in args.rules_args else [])
    results = own_check("scripts/check_yield_rules.py", args.odb, shlex.split(args.rules_args),
                        rule_names, args.out / "yield_rules.txt")
    results += own_check("scripts/check_cells.py", args.odb, [], ["utilization", "slvt_share"],
                         args.out / "cells.txt")
    if args.lef:
        results += abstract_m7(args.lef, args.bands, args.out / "abstract.txt")
    print(f"handoff_reports: {args.level} sign-off {report['verdict']}; " + "; ".join(results))


if __name__ == "__main__":
    main()
