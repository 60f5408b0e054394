#!/usr/bin/env python3
# ===========================================================================
# hold_causes.py  Tables of the hold terms behind each delay cell class
# ===========================================================================
"""Summarises the TSV of hold_causes.tcl by class, as reStructuredText.

    scripts/hold_causes.py TSV --margin PS [--worst 20] [--title TEXT]

For each class it gives the median of every term over the repaired
endpoints, then the worst endpoints by the delay of the cells on their
path. Without the delay cells an endpoint's slack is its slack less their
delay, and the flow had to add the difference to its hold margin (the
repair margin, plus the input delay below the budget where the flow sets
one). A line that does not parse stops the script with exit status 1.
"""

import argparse
import collections
import csv
import statistics
import sys

FIELDS = ("launch_ps", "external_ps", "arrival_ps", "delay_cell_ps", "capture_ps", "crpr_ps",
          "library_ps", "uncertainty_ps", "slack_ps")
ORDER = ("clock", "scan", "memory", "lane", "writeback", "spine", "other")


def rows_of(path):
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for number, row in enumerate(reader, 2):
            try:
                for field in FIELDS:
                    row[field] = float(row[field])
                row["delay_cells"] = int(row["delay_cells"])
            except (KeyError, TypeError, ValueError) as error:
                sys.exit(f"hold_causes: {path} line {number} does not parse ({error})")
            rows.append(row)
    if not rows:
        sys.exit(f"hold_causes: {path} holds no endpoint")
    return rows


def terms(row, margin):
    data = row["arrival_ps"] - row["launch_ps"] - row["external_ps"] - row["delay_cell_ps"]
    skew = row["capture_ps"] - row["launch_ps"]
    flow = margin - row["external_ps"]
    bare = row["slack_ps"] - row["delay_cell_ps"]
    return {"skew": skew, "data": data, "flow": flow, "bare": bare, "needed": flow - bare}


def short(name, width=44):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold repair margin, ps")
    parser.add_argument("--worst", type=int, default=20)
    args = parser.parse_args()

    groups = collections.defaultdict(dict)
    for row in rows_of(args.tsv):
        # One row an endpoint, the pin with the most delay cells ahead of it
        known = groups[row["class"]].get(row["endpoint"])
        if known is None or row["delay_cell_ps"] > known["delay_cell_ps"]:
            groups[row["class"]][row["endpoint"]] = row

    print("=============  =========  ======  ======  ======  ======  ======  ======  ======  ======  ======")
    print("Class          Endpoints  Launch  Data    Capture CRPR    Library Uncert. Flow    Bare    Cells")
    print("=============  =========  ======  ======  ======  ======  ======  ======  ======  ======  ======")
    for group in ORDER:
        if group not in groups:
            continue
        rows = list(groups[group].values())
        derived = [terms(row, args.margin) for row in rows]
        median = lambda values: statistics.median(values)
        print(f"{group:13s}  {len(rows):9d}  {median([r['launch_ps'] for r in rows]):6.1f}  "
              f"{median([d['data'] for d in derived]):6.1f}  {median([r['capture_ps'] for r in rows]):6.1f}  "
              f"{median([r['crpr_ps'] for r in rows]):6.1f}  {median([r['library_ps'] for r in rows]):6.1f}  "
              f"{median([r['uncertainty_ps'] for r in rows]):6.1f}  {median([d['flow'] for d in derived]):6.1f}  "
              f"{median([d['bare'] for d in derived]):6.1f}  {median([r['delay_cell_ps'] for r in rows]):6.1f}")
    print("=============  =========  ======  ======  ======  ======  ======  ======  ======  ======  ======")

    for group in ORDER:
        if group not in groups:
            continue
        rows = sorted(groups[group].values(), key=lambda row: -row["delay_cell_ps"])[:args.worst]
        print()
        print(f"{group}, worst {len(rows)} by delay cells")
        print()
        print("============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======")
        print("Endpoint                                      Launch  Data    Capture CRPR    Lib.   Uncert. Flow    Cells  Slack")
        print("============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======")
        for row in rows:
            derived = terms(row, args.margin)
            print(f"{short(row['endpoint']):44s}  {row['launch_ps']:6.1f}  {derived['data']:6.1f}  "
                  f"{row['capture_ps']:6.1f}  {row['crpr_ps']:6.1f}  {row['library_ps']:5.1f}  "
                  f"{row['uncertainty_ps']:6.1f}  {derived['flow']:6.1f}  {row['delay_cells']:2d} {row['delay_cell_ps']:5.1f}"
                  f"  {row['slack_ps']:6.1f}")
        print("============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======")


main()
