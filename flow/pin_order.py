#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py
# Pin order table of the final DEF
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap
from fractions import Fraction

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s;]+|;')
BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGES = ("north", "south", "east", "west")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
PIN_WORDS = {"NET", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL"}


class DefError(Exception):
    pass


# ============================================================================
# DEF reading
# ============================================================================

def statement(handle, line):
    tokens = TOKEN.findall(line)
    while not tokens or tokens[-1] != ";":
        line = handle.readline()
        if not line:
            raise DefError("file ends inside a statement")
        tokens.extend(TOKEN.findall(line))
    return tokens[:-1]


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"point expected at '{' '.join(tokens[index:index + 4])}'")
    return (Fraction(tokens[index + 1]), Fraction(tokens[index + 2])), index + 4


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def read_pin(tokens):
    """Name, direction, layers and placed corners of one pin statement."""
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"pin statement not understood: {' '.join(tokens[:8])}")
    pin = {"name": tokens[1], "direction": None, "use": "signal", "layers": [], "ports": [], "shapes": 0}
    shapes = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"pin {pin['name']}: '+' expected, '{tokens[index]}' found")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index].lower()
            index += 1
        elif keyword in PIN_WORDS:
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword.startswith("ANTENNA"):
            index += 1
            if index < len(tokens) and tokens[index] == "LAYER":
                index += 2
        elif keyword == "PORT":
            shapes = []
            pin["ports"].append({"shapes": shapes, "place": None})
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if shapes is None:
                shapes = []
                pin["ports"].append({"shapes": shapes, "place": None})
            if keyword != "VIA" and tokens[index] not in pin["layers"]:
                pin["layers"].append(tokens[index])
            pin["shapes"] += 1
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            while index < len(tokens) and tokens[index] == "(":
                corner, index = point(tokens, index)
                shapes.append(corner)
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if shapes is None:
                raise DefError(f"pin {pin['name']}: placement before any shape")
            origin, index = point(tokens, index)
            pin["ports"][-1]["place"] = (origin, tokens[index])
            index += 1
        else:
            raise DefError(f"pin {pin['name']}: unknown keyword {keyword}")
    return pin


def read_def(path):
    design, units, die, pins = None, None, None, None
    with open(path, encoding="utf-8") as handle:
        while pins is None:
            line = handle.readline()
            if not line:
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = statement(handle, line)[1]
            elif words[0] == "UNITS":
                units = int(statement(handle, line)[3])
            elif words[0] == "DIEAREA":
                tokens = statement(handle, line)
                corners = []
                index = 1
                while index < len(tokens):
                    corner, index = point(tokens, index)
                    corners.append(corner)
                xs = [corner[0] for corner in corners]
                ys = [corner[1] for corner in corners]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                expected = int(statement(handle, line)[1])
                pins = []
                while True:
                    line = handle.readline()
                    if not line:
                        raise DefError("no END PINS")
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    if line.strip():
                        pins.append(read_pin(statement(handle, line)))
                if len(pins) != expected:
                    raise DefError(f"PINS declares {expected} pins but holds {len(pins)}")
    for name, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS", pins)):
        if value is None:
            raise DefError(f"no {name} statement")
    if not pins:
        raise DefError("no pins")
    return design, units, die, pins


# ============================================================================
# Edges and runs
# ============================================================================

def place_pins(die, pins):
    """Edge and position along it of each pin, in database units."""
    placed = {edge: [] for edge in EDGES}
    inside = []
    for pin in pins:
        xs, ys = [], []
        for port in pin["ports"]:
            if port["place"] is None:
                continue
            (origin_x, origin_y), orient = port["place"]
            for x, y in port["shapes"]:
                x, y = transform(x, y, orient)
                xs.append(origin_x + x)
                ys.append(origin_y + y)
        if not xs:
            raise DefError(f"pin {pin['name']} is not placed")
        gaps = {"west": min(xs) - die[0], "south": min(ys) - die[1],
                "east": die[2] - max(xs), "north": die[3] - max(ys)}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > 0:
            inside.append(pin)
            continue
        if edge in ("north", "south"):
            position = (min(xs) + max(xs)) / 2 - die[0]
        else:
            position = (min(ys) + max(ys)) / 2 - die[1]
        placed[edge].append((position, pin))
    for entries in placed.values():
        entries.sort(key=lambda entry: (entry[0], entry[1]["name"]))
    return placed, inside


def runs(entries):
    """Neighbouring bits of one bus on one layer, merged into one row."""
    rows = []
    index = 0
    while index < len(entries):
        position, pin = entries[index]
        last = index
        match = BIT.match(pin["name"])
        if match:
            base, first_bit = match.group(1), int(match.group(2))
            step = None
            while last + 1 < len(entries):
                following = entries[last + 1][1]
                bit = BIT.match(following["name"])
                if (not bit or bit.group(1) != base or following["layers"] != pin["layers"]
                        or following["direction"] != pin["direction"]):
                    break
                difference = int(bit.group(2)) - (first_bit + (last - index) * (step or 0))
                if step is None and difference in (1, -1):
                    step = difference
                elif step is None or difference != step:
                    break
                last += 1
        if last > index:
            name = f"{base}[{first_bit}:{BIT.match(entries[last][1]['name']).group(2)}]"
            rows.append((position, entries[last][0], name, pin, last - index + 1))
        else:
            rows.append((position, None, pin["name"], pin, 1))
        index = last + 1
    return rows


# ============================================================================
# Document
# ============================================================================

def direction(pin):
    return DIRECTIONS.get(pin["direction"], str(pin["direction"]).lower())


def microns(value, units):
    return f"{float(value / units):.3f}"


def table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


def document(path, design, units, die, placed, inside):
    body = []
    for edge in EDGES:
        for first, last, name, pin, _ in runs(placed[edge]):
            position = microns(first, units)
            if last is not None:
                position += " to " + microns(last, units)
            body.append([edge, position, " ".join(pin["layers"]), direction(pin), f"``{name}``"])
    count = sum(len(entries) for entries in placed.values())
    width = microns(die[2] - die[0], units)
    height = microns(die[3] - die[1], units)
    title = f"{design} pin order"

    lines = [
        f".. Generated by flow/pin_order.py from the final DEF ({path}). Do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Edge pins",
        "===========",
        "",
        textwrap.fill(
            f"The {count} edge pins of {design} are listed below west to east on the north and south "
            f"edges and south to north on the east and west edges, at their centres in um from the "
            f"lower-left corner of the {width} um x {height} um die, with neighbouring bits of a bus "
            f"on one layer merged into one row from the first to the last position.", 78),
        "",
        ".. table:: Edge pins",
        "",
    ]
    lines += table(["Edge", "Position (um)", "Layer", "Dir", "Pin"], body)
    if inside:
        lines += ["", "2 Pins inside the die", "=====================", "",
                  f"The {len(inside)} pins below lie inside the die and are on no edge.", "",
                  ".. table:: Pins inside the die", ""]
        lines += table(["Pin", "Use", "Dir", "Layer", "Shapes"],
                       [[f"``{pin['name']}``", pin["use"], direction(pin), " ".join(pin["layers"]),
                         str(pin["shapes"])] for pin in inside])
    return "\n".join(lines) + "\n", len(body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--level", help="level named in the title, the DEF's design where not given")
    options = parser.parse_args()

    try:
        design, units, die, pins = read_def(options.layout)
        placed, inside = place_pins(die, pins)
    except (OSError, UnicodeDecodeError, DefError, ValueError, IndexError, KeyError) as error:
        print(f"pin order: {options.layout}: {error}")
        return 1
    text, rows = document(options.layout, options.level or design, units, die, placed, inside)

    # Written beside the target and renamed, so a failed run leaves the old table
    partial = options.output + ".partial"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, options.output)
    print(f"pin order: {sum(len(entries) for entries in placed.values())} edge pins in "
          f"{rows} rows, {len(inside)} inside the die, {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
