#!/usr/bin/env python3
# ===========================================================================
# floorplan.py  Top-level outline and regions from the lane abstract
# ===========================================================================
"""Derives the top level's outline, lane row, channels, strips and M7 bands
from the lane's abstract LEF, and writes them for the flow's Tcl hooks.

    floorplan.py LANE_LEF OUT_DIR

OUT_DIR receives floorplan.mk (DIE_AREA, CORE_AREA) and floorplan.tcl (one
Tcl array, floorplan(...), read by the placement, pin and grid scripts).
"""

import math
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Kit grids (um)
# ---------------------------------------------------------------------------
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
X_GRID = 0.432          # common multiple of the site, M3 and M5 pitches
Y_GRID = 2.16           # common multiple of the row and M4 pitches
M7_PITCH = 0.064
M7_OFFSET = 0.016
M7_WIDTH = 0.032

# ---------------------------------------------------------------------------
# Plan figures (um)
# ---------------------------------------------------------------------------
ASPECT = 2.2
LANES = 8
CHANNEL_MIN = 4.0
CHANNEL_MAX = 10.0
CORE_MARGIN = 1.08
PORT_STRIP = 2.70       # rows under the lane row for the port buffers
ROW_HALO_X = 2.16
ROW_HALO_Y = 0.54
COLUMN_MIN = 44.0
STRIP_MIN = 35.0

# M7 reservation: the last 16 tracks of every 64, counted from the die's west edge
M7_GROUP = 64
M7_RESERVED = 16

# M7 supply straps: centre tracks inside the free part of each group
M7_STRAP_WIDTH = 0.544
M7_STRAP_TRACKS = {"VDD": 10, "VSS": 34}


CLOCK_CLEARANCE = 0.25  # from the clock pin's centre to a band or strap


def strap_centres(net, width):
    """Centres of the M7 straps of a net, up to a given x."""
    group_width = M7_GROUP * M7_PITCH
    centre = M7_OFFSET + M7_STRAP_TRACKS[net] * M7_PITCH
    while centre - M7_STRAP_WIDTH / 2 < CORE_MARGIN:
        centre += group_width
    found = []
    while centre < width:
        found.append(centre)
        centre += 2 * group_width
    return found


def m7_blocked(width):
    """x ranges of M7 that the block's own clock wires must avoid."""
    ranges = []
    for first in range(M7_GROUP - M7_RESERVED, int(width / M7_PITCH), M7_GROUP):
        last = first + M7_RESERVED - 1
        ranges.append((M7_OFFSET + first * M7_PITCH - M7_WIDTH / 2, M7_OFFSET + last * M7_PITCH + M7_WIDTH / 2))
    for net in M7_STRAP_TRACKS:
        ranges += [(c - M7_STRAP_WIDTH / 2, c + M7_STRAP_WIDTH / 2) for c in strap_centres(net, width)]
    return ranges


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"MACRO\s+vrob_lane\b(.*?)END\s+vrob_lane\b", text, re.S)
    if not macro:
        sys.exit(f"{path}: no MACRO vrob_lane")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for name, pin in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin, re.S):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                shapes.append((layer, *map(float, rect)))
        pins[name] = shapes
    return width, height, pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lane_width, lane_height, pins = read_lef(sys.argv[1])
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    # Lane row
    # The lane's clock pin is an M6 bar at its north edge, reached from an M7
    # track, so each lane steps east on the site grid until its clock pin lies
    # clear of the reserved bands and the M7 straps.
    clock = [s for s in pins.get("vclk", []) if s[0] == "M6"]
    if not clock:
        sys.exit("the lane abstract has no M6 clock pin")
    clock_x = (clock[0][1] + clock[0][3]) / 2
    blocked = m7_blocked(lane_width * LANES * 2)
    lane_x = []
    x = up(CORE_MARGIN, X_GRID)
    for lane in range(LANES):
        x = up(x if lane == 0 else lane_x[-1] + lane_width + CHANNEL_MIN, X_GRID)
        while any(a - CLOCK_CLEARANCE < x + clock_x < b + CLOCK_CLEARANCE for a, b in blocked):
            x += X_GRID
        lane_x.append(x)
    channels = [lane_x[i + 1] - lane_x[i] - lane_width for i in range(LANES - 1)]
    if max(channels) > CHANNEL_MAX:
        sys.exit(f"channel {max(channels):.3f} um is wider than {CHANNEL_MAX} um")

    # The row halo beside the lanes covers half the widest channel, so that no
    # row piece is left in a channel
    row_halo_x = max(ROW_HALO_X, up(max(channels) / 2 + SITE_WIDTH, SITE_WIDTH))
    lane_y0 = up(CORE_MARGIN + PORT_STRIP + ROW_HALO_Y, Y_GRID)
    row_end = lane_x[-1] + lane_width
    lane_top = lane_y0 + lane_height

    # Outline: the wider of the column's and the strip's needs, at 2.2:1
    width_for_column = row_end + row_halo_x + COLUMN_MIN + CORE_MARGIN
    height_for_strip = lane_top + ROW_HALO_Y + STRIP_MIN + CORE_MARGIN
    die_width = up(max(width_for_column, height_for_strip * ASPECT), X_GRID)
    die_height = up(die_width / ASPECT, ROW_HEIGHT)
    core = (CORE_MARGIN, CORE_MARGIN,
            down(die_width - CORE_MARGIN - CORE_MARGIN, SITE_WIDTH) + CORE_MARGIN,
            down(die_height - CORE_MARGIN - CORE_MARGIN, ROW_HEIGHT) + CORE_MARGIN)
    column_x0 = row_end + row_halo_x
    strip_y0 = lane_top + ROW_HALO_Y

    # M7 bands, as the extent of a minimum-width wire on each reserved track, so
    # that the router's own spacing to the obstruction keeps the next free track
    tracks = int((die_width - M7_OFFSET) / M7_PITCH) + 1
    bands = []
    for first in range(M7_GROUP - M7_RESERVED, tracks, M7_GROUP):
        last = min(first + M7_RESERVED - 1, tracks - 1)
        bands.append((M7_OFFSET + first * M7_PITCH - M7_WIDTH / 2, M7_OFFSET + last * M7_PITCH + M7_WIDTH / 2))

    # M7 straps, offsets from the core's west edge as pdngen counts them
    group_width = M7_GROUP * M7_PITCH
    strap_offsets = {net: strap_centres(net, die_width)[0] - M7_STRAP_WIDTH / 2 - core[0]
                     for net in M7_STRAP_TRACKS}

    # Clock entry: free M7 tracks nearest the middle of the north edge, clear of the straps
    middle = int((die_width / 2 - M7_OFFSET) / M7_PITCH)
    clock_tracks = []
    for track in sorted(range(tracks), key=lambda t: abs(t - middle)):
        local = track % M7_GROUP
        if local >= M7_GROUP - M7_RESERVED or any(abs(local - t) <= 6 for t in M7_STRAP_TRACKS.values()):
            continue
        if all(abs(track - other) >= 4 for other in clock_tracks):
            clock_tracks.append(track)
        if len(clock_tracks) == 2:
            break

    south = [name for name, shapes in pins.items() if any(s[2] < 0.5 for s in shapes)]
    figures = {
        "die_width": die_width, "die_height": die_height,
        "core_x0": core[0], "core_y0": core[1], "core_x1": core[2], "core_y1": core[3],
        "lane_width": lane_width, "lane_height": lane_height,
        "lane_y0": lane_y0,
        "column_x0": column_x0, "strip_y0": strip_y0,
        "row_halo_x": row_halo_x, "row_halo_y": ROW_HALO_Y,
        "m7_pitch": M7_PITCH, "m7_offset": M7_OFFSET,
        "m7_strap_width": M7_STRAP_WIDTH, "m7_group_width": group_width,
        "m7_vdd_offset": strap_offsets["VDD"], "m7_vss_offset": strap_offsets["VSS"],
        "vclk_x": M7_OFFSET + clock_tracks[0] * M7_PITCH,
        "cfg_clk_x": M7_OFFSET + clock_tracks[1] * M7_PITCH,
    }

    # Tcl values
    figures.update({f"lane_x{lane}": x for lane, x in enumerate(lane_x)})
    lines = ["# Generated by flow/top/floorplan.py from the lane abstract; do not edit."]
    for key, value in figures.items():
        lines.append(f"set ::floorplan({key}) {value:.4f}")
    lines.append("set ::floorplan(m7_bands) {" + " ".join(f"{{{a:.4f} {b:.4f}}}" for a, b in bands) + "}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    # Make values
    (out / "floorplan.mk").write_text(
        "# Generated by flow/top/floorplan.py from the lane abstract; do not edit.\n"
        f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
        f"export MACRO_ROWS_HALO_X = {row_halo_x:.3f}\n"
        f"export MACRO_ROWS_HALO_Y = {ROW_HALO_Y}\n")

    # Summary
    print(f"lane {lane_width:.3f} x {lane_height:.3f} um, {len(pins)} pins, {len(south)} on the south edge")
    print(f"die {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.3f}:1)")
    print("lanes at x " + ", ".join(f"{x:.3f}" for x in lane_x) + " um")
    print("channels " + ", ".join(f"{c:.3f}" for c in channels) + " um")
    print(f"north strip {core[3] - strip_y0:.2f} um, east column {core[2] - column_x0:.2f} um")
    print(f"M7: {tracks} tracks, {len(bands)} reserved bands")


if __name__ == "__main__":
    main()
