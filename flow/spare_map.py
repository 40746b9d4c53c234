#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py
# Spare group map of the final DEF
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap
from fractions import Fraction

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s;]+|;')
MEMBER = re.compile(r"^(spare_([cf])\d\d)_(\w+)$")
SPARES = ("flop0", "flop1", "nand0", "nand1", "nor0", "nor1", "inv0", "inv1",
          "aoi", "oai", "xor", "buf", "tielo", "tiehi")
CLOCKS = {"c": "clk_core", "f": "clk_fabric"}
BEGIN = ".. spare-map begin"
END = ".. spare-map end"


class MapError(Exception):
    pass


# ============================================================================
# LEF and DEF reading
# ============================================================================

def statement(handle, line):
    tokens = TOKEN.findall(line)
    while not tokens or tokens[-1] != ";":
        line = handle.readline()
        if not line:
            raise MapError("file ends inside a statement")
        tokens.extend(TOKEN.findall(line))
    return tokens[:-1]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (Fraction(words[1]), Fraction(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise MapError("no cell sizes in the LEF files")
    return sizes


def read_component(tokens):
    """Name, master and placed corner of one component statement."""
    if tokens[0] != "-" or len(tokens) < 3:
        raise MapError(f"component statement not understood: {' '.join(tokens[:8])}")
    component = {"name": tokens[1], "master": tokens[2], "place": None}
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise MapError(f"component {tokens[1]}: point expected after {token}")
            component["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    return component


def read_def(path):
    design, units, components = None, None, None
    with open(path, encoding="utf-8") as handle:
        while components is None:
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
            elif words[0] == "COMPONENTS":
                expected = int(statement(handle, line)[1])
                components = []
                while True:
                    line = handle.readline()
                    if not line:
                        raise MapError("no END COMPONENTS")
                    if line.split()[:2] == ["END", "COMPONENTS"]:
                        break
                    if line.strip():
                        tokens = statement(handle, line)
                        if MEMBER.match(tokens[1] if len(tokens) > 1 else ""):
                            components.append(read_component(tokens))
                        expected -= 1
                if expected:
                    raise MapError("COMPONENTS does not hold the count it declares")
    for name, value in (("DESIGN", design), ("UNITS", units), ("COMPONENTS", components)):
        if value is None:
            raise MapError(f"no {name} statement")
    return design, units, components


# ============================================================================
# Groups
# ============================================================================

def cell_type(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def build_groups(components, sizes):
    groups = {}
    for component in components:
        group, clock, member = MEMBER.match(component["name"]).groups()
        if member not in SPARES:
            raise MapError(f"{component['name']} is no member of a spare group")
        if component["place"] is None:
            raise MapError(f"{component['name']} is not placed")
        if component["master"] not in sizes:
            raise MapError(f"{component['name']}: no LEF size for {component['master']}")
        x, y, orient = component["place"]
        width, height = sizes[component["master"]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        entry = groups.setdefault(group, {"clock": CLOCKS[clock], "members": {}, "box": None})
        entry["members"][member] = component["master"]
        box = (x, y, x + width, y + height)
        if entry["box"] is None:
            entry["box"] = box
        else:
            old = entry["box"]
            entry["box"] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    if not groups:
        raise MapError("the DEF holds no spare group")
    return groups


def read_used(path, groups):
    used = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            name = line.strip()
            if not name:
                continue
            match = MEMBER.match(name)
            if (not match or match.group(3) not in SPARES or match.group(1) not in groups
                    or match.group(3) not in groups[match.group(1)]["members"]):
                raise MapError(f"{path} names {name}, which is no spare of the layout")
            used.setdefault(match.group(1), []).append(match.group(3))
    return used


# ============================================================================
# Document
# ============================================================================

def table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


def section(path, used_path, design, units, groups, used, run=None):
    types = []
    for member in SPARES:
        for entry in groups.values():
            if member in entry["members"] and cell_type(entry["members"][member]) not in types:
                types.append(cell_type(entry["members"][member]))
    header = ["Group", "Clock", "x (um)", "y (um)"] + types + (["Used"] if used_path else [])
    body = []
    for name in sorted(groups):
        entry = groups[name]
        lx, ly, ux, uy = entry["box"]
        counts = {kind: 0 for kind in types}
        for member, master in entry["members"].items():
            if member in SPARES:
                counts[cell_type(master)] += 1
        row = [name, entry["clock"], f"{float((lx + ux) / 2 / units):.2f}", f"{float((ly + uy) / 2 / units):.2f}"]
        row += [str(counts[kind]) for kind in types]
        if used_path:
            row.append(" ".join(member for member in SPARES if member in used.get(name, [])) or "none")
        body.append(row)

    core = sum(1 for entry in groups.values() if entry["clock"] == "clk_core")
    spares = sum(1 for entry in groups.values() for member in entry["members"] if member in SPARES)
    intro = (f"The {len(groups)} spare groups of {design}{f' in {run}' if run else ''} are listed below with the centre of each "
             f"group's box in um from the lower-left corner of the die and the number of spare "
             f"cells of each type.")
    if used_path and run:
        intro += " The last column names the spares that the metal change of fred_metal used."
    elif used_path:
        intro += f" The last column names the spares that the list {used_path} marks as used."
    total = (f"In all, {len(groups)} groups ({core} on clk_core, {len(groups) - core} on clk_fabric) "
             f"hold {spares} spare cells")
    total += f", and {sum(len(names) for names in used.values())} spares are used." if used_path else "."

    # Given a run, the map names it instead of the files, which lie in that run's build.
    if run:
        comment = f".. Generated by make integration-tables with flow/spare_map.py from the final layout of {run}. Do not edit."
    else:
        comment = f".. Generated by make spare-map with flow/spare_map.py from the final layout ({path}). Do not edit."
    lines = [
        comment,
        "",
        textwrap.fill(intro, 78),
        "",
        f".. table:: Spare groups, {run}" if run else ".. table:: Spare groups",
        "",
    ]
    lines += table(header, body)
    lines += ["", textwrap.fill(total, 78)]
    return lines, spares


def rewrite(doc, lines):
    with open(doc, encoding="utf-8") as handle:
        text = handle.read().split("\n")
    begins = [index for index, line in enumerate(text) if line.strip() == BEGIN]
    ends = [index for index, line in enumerate(text) if line.strip() == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise MapError(f"{doc} needs one '{BEGIN}' line and one '{END}' line after it")
    return "\n".join(text[:begins[0] + 1] + [""] + lines + [""] + text[ends[0]:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--used")
    parser.add_argument("--run", help="run and commit that made the layout, such as 'run X at abc1234'")
    options = parser.parse_args()

    try:
        sizes = read_sizes(options.lef)
        design, units, components = read_def(options.layout)
        groups = build_groups(components, sizes)
        used = read_used(options.used, groups) if options.used else {}
        lines, spares = section(options.layout, options.used, design, units, groups, used, options.run)
        text = rewrite(options.doc, lines)
    except (OSError, UnicodeDecodeError, MapError, ValueError, IndexError, KeyError) as error:
        print(f"spare map: {error}")
        return 1

    # Written beside the target and renamed, so a failed run leaves the old map
    partial = options.doc + ".partial"
    with open(partial, "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(partial, options.doc)
    print(f"spare map: {len(groups)} groups, {spares} spares, "
          f"{sum(len(names) for names in used.values())} used, {options.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
