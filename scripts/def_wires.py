#!/usr/bin/env python3
# ===========================================================================
# def_wires.py  Compare the routed wires of two DEF files
# ===========================================================================
"""Compare the signal wiring of two DEF files of one design as geometry.

The detailed router writes each wire as separate segments, while a database
that went through OpenRCX holds the same wire as ordered paths, so the two
DEF files differ as text. Each net's segments are merged per layer, track
and direction into intervals, and its vias and patches are kept as points,
so that equal geometry compares equal whatever its encoding.

Usage: def_wires.py [--allow NETS] BEFORE.def AFTER.def
NETS is a file of net names, one a line, whose wiring may differ (the nets
that an ECO reroutes); a listed net may also be new or removed.
Exit status 0 when every other net has the same wiring, 1 when one
differs, 2 when a file cannot be read or a line cannot be parsed.
"""
import re
import sys

VIA_LAYERS = re.compile(r"VIA(\d)(\d)", re.IGNORECASE)
KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "TAPER"}


class ParseError(Exception):
    pass


def tokens_of_nets(path):
    """Yield (net, tokens) of every net in the NETS section."""
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise ParseError(f"{path}: no NETS section")
    body = text[start.end():end.start()]
    for entry in body.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"{path}: net entry without '-': {' '.join(words[:6])}")
        yield words[1], words[2:]


def next_layer(layer, via):
    found = VIA_LAYERS.search(via)
    if not found or not layer.startswith("M"):
        return None
    low, high = (int(found.group(1)), int(found.group(2)))
    level = int(layer[1:])
    if level == low:
        return f"M{high}"
    if level == high:
        return f"M{low}"
    return None


def read_point(words, index, last):
    """A point ( x y [ext] ) at words[index], with '*' for the last value."""
    if words[index] != "(":
        raise ParseError(f"point expected at '{words[index]}'")
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise ParseError(f"bad point {values}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def geometry(words):
    """Merged intervals per layer and track, and the set of vias and patches."""
    segments = {}
    points = set()
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
        elif word == "NEW":
            index += 1
        elif word == "+":
            # Other net attributes (USE, SOURCE, WEIGHT ...) end the routing
            index += 2
            continue
        else:
            index += 1
            continue
        layer = words[index]
        index += 1
        last = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                point, index = read_point(words, index, last or (None, None))
                if last is not None and layer is not None:
                    (x1, y1), (x2, y2) = last, point
                    if x1 == x2 and y1 != y2:
                        segments.setdefault((layer, "v", x1), []).append((min(y1, y2), max(y1, y2)))
                    elif y1 == y2 and x1 != x2:
                        segments.setdefault((layer, "h", y1), []).append((min(x1, x2), max(x1, x2)))
                    elif x1 != x2 and y1 != y2:
                        raise ParseError(f"diagonal segment {last} {point}")
                last = point
            elif word == "RECT":
                close = words.index(")", index)
                points.add(("rect", layer, last, tuple(words[index + 2:close])))
                index = close + 1
            elif word == "VIRTUAL":
                point, index = read_point(words, index + 1, last)
                last = point
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif word in KEYWORDS:
                index += 1
            else:
                if last is None:
                    raise ParseError(f"via {word} before a point")
                points.add(("via", word, last))
                layer = next_layer(layer, word) if layer else None
                index += 1
    merged = {}
    for key, intervals in segments.items():
        intervals.sort()
        joined = [list(intervals[0])]
        for low, high in intervals[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        merged[key] = [tuple(pair) for pair in joined]
    return merged, points


def main():
    arguments = sys.argv[1:]
    allowed = set()
    nets = []
    try:
        if arguments[:1] == ["--allow"] and len(arguments) == 4:
            with open(arguments[1]) as stream:
                allowed = {line.strip() for line in stream if line.strip()}
            arguments = arguments[2:]
        if len(arguments) != 2 or arguments[0].startswith("-"):
            print(__doc__)
            return 2
        for path in arguments:
            nets.append({name: geometry(words) for name, words in tokens_of_nets(path)})
    except (OSError, ParseError, ValueError) as error:
        print(f"def_wires: {error}")
        return 2
    before, after = nets
    differing = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    unexpected = [name for name in differing if name not in allowed]
    wired = sum(1 for name in before if before[name][0] or before[name][1])
    message = f"def_wires: {len(before)} nets, {wired} with wires, {len(differing)} differ"
    if allowed:
        message += f", {len(differing) - len(unexpected)} of them of the {len(allowed)} allowed, {len(unexpected)} others"
    print(message)
    for name in unexpected[:20]:
        print(f"  {name}")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
