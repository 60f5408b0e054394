#!/usr/bin/env python3
# ===========================================================================
# lane_hold_error.py  Error of the lane's timing view at its inputs
# ===========================================================================
"""Compares hold slack at each lane input read through the lane's timing
view (top) with flat timing (flat), as written by lane_input_hold.tcl, and
prints the view's error by input class and the worst flat inputs."""
import argparse
import sys


def read(path):
    slack = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unparsed line {line!r}")
            slack[(fields[0], fields[1])] = float(fields[2])
    return slack


def kind(name):
    if name.startswith("wb_"):
        return "writeback"
    if name.startswith("scan_"):
        return "scan"
    return "spine"


parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("flat")
parser.add_argument("--label", default="")
args = parser.parse_args()

top = read(args.top)
flat = read(args.flat)
# lane_input_hold.tcl fails when it finds no hold path at all, so an empty
# file means that no lane input has less hold than its bound
common = sorted(set(top) & set(flat))
if not common:
    print(f"{args.label} no lane input under the bound in both views ({len(top)} top, {len(flat)} flat)")
    sys.exit(0)

# View error by class
print(f"{args.label} {len(common)} lane inputs in both views ({len(top)} top, {len(flat)} flat)")
for group in ("spine", "writeback", "scan"):
    errors = [top[key] - flat[key] for key in common if kind(key[1]) == group]
    if errors:
        print(f"{args.label} {group:9s} {len(errors):5d} inputs, view error {min(errors):+.1f} to {max(errors):+.1f} ps, "
              f"mean {sum(errors) / len(errors):+.1f} ps")

# Worst flat inputs
for key in sorted(flat, key=flat.get)[:5]:
    view = f"{top[key]:+.2f}" if key in top else "over the bound"
    print(f"{args.label} flat {flat[key]:+.2f} ps, view {view} ps  {key[0]}/{key[1]}")
