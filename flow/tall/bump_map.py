#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_map.py
# Supply bump map of fred_tall from its M9 straps
# ----------------------------------------------------------------------------

"""Write the [power] sources of the tall outline's sign-off configuration.

The bumps form the staggered array of fred: rows 34 um apart from 17 um
above the die's south edge, each bump feeding three points of the M9 strap
under it, 6 um apart. In a row every eighth strap of a rail (43.2 um) takes
a bump, VDD from the first strap and VSS from the fifth, and the next row
takes the straps four further on. The straps are read from a DEF of the
layout, so the map follows the grid as pdngen laid it.
"""

import argparse
import re
import sys

ROW_FIRST = 17.0
ROW_PITCH = 34.0
POINT_STEP = 6.0
STRAP_STRIDE = 8
ROW_SHIFT = 4
RAIL_START = {"VDD": 0, "VSS": 4}
BEGIN = "# Bump map begins: written by flow/tall/bump_map.py, do not edit"
END = "# Bump map ends"


def read_straps(path):
    """M9 strap centres and spans of each supply net, in microns."""
    units = None
    straps = {"VDD": [], "VSS": []}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
            match = re.search(r"\bM9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
            if match and net in straps:
                width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if x1 != x2:
                    continue
                straps[net].append((int(x1) / units, int(y1) / units, int(y2) / units))
    if units is None:
        sys.exit("bump map: no distance units in %s" % path)
    for name, found in straps.items():
        if not found:
            sys.exit("bump map: no vertical M9 strap of %s in %s" % (name, path))
        found.sort()
    return straps


def bump_rows(straps):
    """Row centres whose three points lie on every strap's span."""
    low = max(min(span[1], span[2]) for rail in straps.values() for span in rail)
    high = min(max(span[1], span[2]) for rail in straps.values() for span in rail)
    rows = []
    centre = ROW_FIRST
    while centre + POINT_STEP <= high:
        if centre - POINT_STEP >= low:
            rows.append(centre)
        centre += ROW_PITCH
    return rows


def sources(straps, rows):
    table = {}
    for rail, found in straps.items():
        points = []
        for row, centre in enumerate(rows):
            first = (RAIL_START[rail] + (row % 2) * ROW_SHIFT) % STRAP_STRIDE
            for strap in found[first::STRAP_STRIDE]:
                for step in (-POINT_STEP, 0.0, POINT_STEP):
                    points.append((strap[0], centre + step))
        table[rail] = points
    return table


def block(table, rows):
    lines = [BEGIN, "[power]"]
    for rail in ("VDD", "VSS"):
        lines.append("sources.%s = [" % rail)
        for x, y in table[rail]:
            lines.append('  ["M9", %7.2f, %6.1f],' % (x, y))
        lines.append("]")
    lines.append("# %d rows; %d VDD and %d VSS bumps" % (
        len(rows), len(table["VDD"]) // 3, len(table["VSS"]) // 3))
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration that holds the map")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's map differs")
    args = parser.parse_args()

    straps = read_straps(args.def_path)
    rows = bump_rows(straps)
    if not rows:
        sys.exit("bump map: no bump row fits the straps")
    text = block(sources(straps, rows), rows)

    with open(args.config) as handle:
        config = handle.read()
    if BEGIN not in config or END not in config:
        sys.exit("bump map: %s has no bump map markers" % args.config)
    head, rest = config.split(BEGIN, 1)
    tail = rest.split(END, 1)[1].lstrip("\n")
    current = BEGIN + rest.split(END, 1)[0] + END + "\n"
    if args.check:
        if current != text:
            sys.exit("bump map: %s differs from the map of %s" % (args.config, args.def_path))
        print("bump map: %s matches the straps of %s" % (args.config, args.def_path))
        return
    with open(args.config, "w") as handle:
        handle.write(head + text + tail)
    print("bump map: %d rows written to %s" % (len(rows), args.config))


if __name__ == "__main__":
    main()
