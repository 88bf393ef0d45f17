#!/usr/bin/env python3
# ============================================================================
# def_short_ends.py : short end points of routed paths, for the GDS merge
# ============================================================================
# The incremental detailed route of the 1.3 ECO stage writes the wires of the
# whole design again as joined paths, and a few of them end on a point a few
# nm beyond the one before, on the same line, with an extension of 0:
#
#     VIA23 ( 46740 * ) ( 46737 * 0 )
#
# The database takes each segment with its own extensions, so the segment
# before that point already reaches half its width beyond it and the last
# segment adds nothing. KLayout's DEF reader, which makes the GDS, takes the
# path with one extension at each end only, so it ends the wire at the last
# point and drops the rest of the extension (run k2: seven such ends on M2,
# 6 nm each, which sign-off's lvs check found missing from the GDS). This
# script removes such a last point, so that the path ends on the point before
# it with the default extension, which is what the database holds.
#
# A point is removed only when it has an explicit extension of 0, is the last
# of its statement (followed by NEW, a property or the end of the net), lies
# on the line of the segment before it, in the same direction, and is nearer
# to the point before than the smallest half width of a routing layer. Every
# removal is printed. The GDS merge log is then checked for KLayout's warning
# on short end segments by the make rule.
#
# usage: def_short_ends.py DEF TECH_LEF

import re
import sys


def half_width(lef):
    """Smallest half width of a routing layer, in DEF units of 1/1000 um."""
    widths = []
    layer = None
    routing = False
    for line in open(lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer, routing = words[1], False
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif words[:1] == ["WIDTH"] and len(words) > 2 and words[2] == ";" and routing and layer:
            widths.append(float(words[1]))
            routing = False
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    if not widths:
        raise SystemExit(f"def_short_ends: FAIL no routing layer width in {lef}")
    return int(round(min(widths) * 1000 / 2))


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def fix_statement(text, limit, net, removed):
    """text: one routing statement, from its layer name up to NEW, + or ;"""
    points = []
    for match in POINT.finditer(text):
        x, y, ext = match.groups()
        points.append((match, x, y, ext))
    if len(points) < 3:
        return text
    # resolve '*' against the point before
    coordinates = []
    for _, x, y, _ in points:
        if not coordinates:
            if x == "*" or y == "*":
                return text
            coordinates.append((int(x), int(y)))
        else:
            px, py = coordinates[-1]
            coordinates.append((px if x == "*" else int(x), py if y == "*" else int(y)))
    match, _, _, ext = points[-1]
    if ext != "0" or points[-2][3] is not None:
        return text
    if text[match.end():].strip():
        return text
    (x0, y0), (x1, y1), (x2, y2) = coordinates[-3:]
    first = (x1 - x0, y1 - y0)
    last = (x2 - x1, y2 - y1)
    same_line = (first[0] == 0 and last[0] == 0) or (first[1] == 0 and last[1] == 0)
    same_way = first[0] * last[0] + first[1] * last[1] > 0
    length = abs(last[0]) + abs(last[1])
    if not (same_line and same_way and 0 < length < limit):
        return text
    removed.append(f"{net} ({x1} {y1}) to ({x2} {y2}) with extension 0")
    return text[:match.start()].rstrip() + text[match.end():]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: def_short_ends.py DEF TECH_LEF")
    path, lef = sys.argv[1:]
    limit = half_width(lef)
    lines = open(path).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        raise SystemExit(f"def_short_ends: FAIL no NETS section in {path}")
    body = "\n".join(lines[start + 1:end])
    removed = []
    out = []
    net = ""
    # split into statements at NEW, + ROUTED, + FIXED and the end of a net
    for piece in re.split(r"(?=\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b|\+ SHIELD\b|\+ USE\b|\+ NONDEFAULTRULE\b|;)", body):
        named = re.match(r"\s*;?\s*-\s+(\S+)", piece)
        if named:
            net = named.group(1)
        if re.match(r"(NEW|\+ ROUTED|\+ FIXED)\b", piece.lstrip()):
            piece = fix_statement(piece, limit, net, removed)
        out.append(piece)
    fixed = "\n".join(lines[:start + 1] + ["".join(out)] + lines[end:])
    for entry in removed:
        print(f"def_short_ends: removed the last point of {entry}")
    with open(path, "w") as handle:
        handle.write(fixed)
    print(f"def_short_ends: {len(removed)} short end points removed (limit {limit} nm) in {path}")


if __name__ == "__main__":
    main()
