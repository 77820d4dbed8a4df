"""Drops the short last segments of routed wires that KLayout's DEF reader would shorten, for the GDS stream.

Usage: python3 scripts/def_short_tails.py IN.def OUT.def

The router ends some wires with a segment a few nanometres long and no end extension, such as
'( 156750 * ) ( 156753 * 0 )'. The database draws the segment before it with its default extension of half the
wire width, which covers the short one. KLayout's DEF reader instead joins the short segment into the path and
ends the whole path at its point with no extension, so the GDS lost up to 6 nm of metal at seven such wire ends
(the sign-off's gds/wires item). Dropping the short point, when it lies on the same layer and less than 9 nm
(half the narrowest wire) from the point before, leaves the path ending there with the default extension, which
is the database's shape. The script fails when it finds no wire section, or when a short end has a coordinate
that it cannot resolve.
"""

import re
import sys

HALF_WIDTH_NM = 9
NUMBER = r"-?\d+"
# the layers whose wires are 18 nm wide, where a short wire alone becomes a rectangle
NARROW_LAYERS = ("M2", "M3")
# a wire of two points alone: its first point with the default extension, its second with none
STANDALONE = re.compile(r"(NEW|ROUTED)\s+(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s+0\s*\)"
                        r"(?=\s*(?:;|NEW\b|\+))")
# a point without extension, whitespace only, then a point with extension 0 that ends the wire
PATTERN = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)(\s*)\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s+0\s*\)(?=\s*(?:;|NEW\b|\+))")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_short_tails.py IN.def OUT.def")
    text = open(sys.argv[1]).read()
    if "\nNETS " not in text:
        sys.exit(f"def_short_tails: FAIL, no NETS section in {sys.argv[1]}")
    dropped = []
    rects = []
    unresolved = []

    def standalone(match):
        keyword, layer, x1, y1, x2, y2 = match.group(1, 2, 3, 4, 5, 6)
        if y2 == "*" and x2 != "*":
            delta = int(x2) - int(x1)
            box = (min(-HALF_WIDTH_NM, delta) if delta >= 0 else delta, -HALF_WIDTH_NM,
                   delta if delta >= 0 else HALF_WIDTH_NM, HALF_WIDTH_NM)
        elif x2 == "*" and y2 != "*":
            delta = int(y2) - int(y1)
            box = (-HALF_WIDTH_NM, -HALF_WIDTH_NM if delta >= 0 else delta,
                   HALF_WIDTH_NM, delta if delta >= 0 else HALF_WIDTH_NM)
        else:
            return match.group(0)
        if abs(delta) >= HALF_WIDTH_NM:
            return match.group(0)
        if layer not in NARROW_LAYERS:
            unresolved.append(match.group(0))
            return match.group(0)
        rects.append(match.group(0))
        return f"{keyword} {layer} ( {x1} {y1} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"

    def replace(match):
        if re.search(r"(?:NEW|ROUTED)\s+M\d+\s*$", match.string[max(0, match.start() - 16):match.start()]):
            return match.group(0)
        x1, y1, space, x2, y2 = match.group(1, 2, 3, 4, 5)
        if x2 != "*" and y2 == "*":
            axis = (x1, x2)
        elif x2 == "*" and y2 != "*":
            axis = (y1, y2)
        else:
            return match.group(0)
        if axis[0] == "*":
            unresolved.append(match.group(0))
            return match.group(0)
        if abs(int(axis[1]) - int(axis[0])) >= HALF_WIDTH_NM:
            return match.group(0)
        dropped.append(match.group(0))
        return f"( {x1} {y1} )"

    out = PATTERN.sub(replace, STANDALONE.sub(standalone, text))
    if unresolved:
        sys.exit(f"def_short_tails: FAIL, {len(unresolved)} short ends with an unresolved coordinate, "
                 f"first {unresolved[0]!r}")
    open(sys.argv[2], "w").write(out)
    print(f"def_short_tails: {len(dropped)} short wire ends dropped, {len(rects)} short wires drawn as rectangles" +
          "".join(f"\n  {' '.join(d.split())}" for d in dropped + rects))


if __name__ == "__main__":
    main()
