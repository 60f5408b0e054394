#!/usr/bin/env python3
# ===========================================================================
# readme_targets.py  README sign-off rows from both sign-off folders
# ===========================================================================
import argparse
import json
import math
import pathlib
import sys

# ---------------------------------------------------------------------------
# Rows and their report.json figures
# ---------------------------------------------------------------------------
# Each figure of a row is the lowest of its keys. Hold takes both modes,
# because the lane's worst hold path is a scan shift path.
ROWS = (
    # target                      specification                                   unit     figures
    ("`vclk` setup at SS, 5% OCV", "slack >= 0",                                   "slack", (("setup_slack_func_SS_ns",),)),
    ("Setup at TT and FF",         "slack >= 0",                                   "slack", (("setup_slack_func_TT_ns",),
                                                                                             ("setup_slack_func_FF_ns",))),
    ("Hold at SS, TT, FF",         "slack >= 0",                                   "slack", (("hold_slack_func_SS_ns", "hold_slack_shift_SS_ns"),
                                                                                             ("hold_slack_func_TT_ns", "hold_slack_shift_TT_ns"),
                                                                                             ("hold_slack_func_FF_ns", "hold_slack_shift_FF_ns"))),
    ("Cells",                      "about 24,000 a lane, 15,000 top at synthesis", "count", (("synth_cells",),)),
)

LEVELS = (("lane", "vrob_lane"), ("top", "vrob"))


def fail(message):
    print(f"readme_targets: {message}", file=sys.stderr)
    sys.exit(1)


def load(folder, level):
    path = pathlib.Path(folder) / "report.json"
    if not path.is_file():
        fail(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        fail(f"{path} is sign-off of {report.get('name')}, not {level}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    return path, figures


def figure(path, figures, key):
    if key not in figures:
        fail(f"{path} has no figure {key}")
    value = figures[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path} figure {key} is {value!r}, not a number")
    return value


def cell(path, figures, unit, groups):
    values = [min(figure(path, figures, key) for key in keys) for keys in groups]
    if unit == "slack":
        return ", ".join(f"{value * 1000.0:+.1f}" for value in values) + " ps"
    return ", ".join(f"{round(value):,}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="sign-off folder of vrob_lane")
    parser.add_argument("--top", required=True, help="sign-off folder of vrob")
    args = parser.parse_args()

    reports = [load(getattr(args, option), level) for option, level in LEVELS]
    lines = []
    for target, specification, unit, groups in ROWS:
        cells = [cell(path, figures, unit, groups) for path, figures in reports]
        lines.append(f"| {target} | {specification} | " + " | ".join(cells) + " |")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
