#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_figures.py
# Routed figures of fred_rf64 against fred
# ----------------------------------------------------------------------------

"""Print the tables of a routed fred_rf64 against fred, in reStructuredText.

Each level is given as its sign-off report (report.json), its hold report
by load, its routed floorplan check and its histogram of setup slack by
structure on the routed layout. A missing file, figure, row or line stops
the script with exit 1.
"""

import argparse
import json
import re
import sys

STRUCTURES = ["counters", "release", "heads", "ingress", "pointers", "egress", "credit", "gating", "other"]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(text):
    sys.exit(f"layout figures: {text}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


class Level:
    def __init__(self, name, report, hold, check, margin):
        self.name = name
        self.report = json.loads(read(report))
        self.figures = self.report.get("figures", {})
        self.hold = read(hold)
        self.check = read(check)
        self.margin = read(margin)
        self.paths = {"report": report, "hold": hold, "check": check, "margin": margin}

    def figure(self, key):
        if key not in self.figures:
            fail(f"{self.paths['report']} has no figure {key}")
        return self.figures[key]

    def item(self, check, name):
        for item in self.report.get("checks", {}).get(check, {}).get("items", []):
            if item.get("name") == name:
                return item["text"]
        fail(f"{self.paths['report']} has no item {check}/{name}")

    def hold_cells(self, kind):
        pattern = r"^HB cells by load\s+(\d+)" if kind == "all" else rf"^\s+{kind}\s+(\d+)\s*$"
        found = re.search(pattern, self.hold, re.M)
        if not found:
            fail(f"{self.paths['hold']} has no line for {kind}")
        return int(found.group(1))

    def slvt(self):
        found = re.search(r"^SLVT share\s+([\d.]+) % of (\d+) cells", self.check, re.M)
        if not found:
            fail(f"{self.paths['check']} has no SLVT share")
        return float(found.group(1))

    def worst(self):
        heading = re.search(r"^bin \(ps\)\s+(.*)$", self.margin, re.M)
        row = re.search(r"^worst \(ps\)\s+(.*)$", self.margin, re.M)
        if not heading or not row:
            fail(f"{self.paths['margin']} has no table of the worst slack by structure")
        return dict(zip(heading.group(1).split(), row.group(1).split()))


def table(title, heading, rows):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + " ".join(str(cell).ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def drop(level, rail):
    text = level.item("ir", f"drop/{rail}")
    found = re.match(r"([\d.]+) %", text)
    if not found:
        fail(f"{level.paths['report']}: unparsed drop/{rail} item '{text}'")
    return f"{float(found.group(1)):.2f}"


def skew(level):
    text = level.item("clocks", "port_skew/func/SS/clk_core")
    found = re.match(r"([\d.]+) ns", text)
    if not found:
        fail(f"{level.paths['report']}: unparsed port_skew/func/SS/clk_core item '{text}'")
    return f"{1000 * float(found.group(1)):.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("base", "level"):
        for part in ("report", "hold", "check", "margin"):
            parser.add_argument(f"--{name}-{part}", required=True)
    parser.add_argument("--base-name", default="fred")
    parser.add_argument("--level-name", default="fred_rf64")
    options = vars(parser.parse_args())
    levels = [Level(options[f"{name}_name"], options[f"{name}_report"], options[f"{name}_hold"],
                    options[f"{name}_check"], options[f"{name}_margin"]) for name in ("base", "level")]
    heading = ["Figure"] + [level.name for level in levels]

    def row(label, render):
        return [label] + [render(level) for level in levels]

    size = [
        row("cells after synthesis", lambda level: f"{level.figure('synth_cells'):,}"),
        row("cells, routed", lambda level: f"{level.figure('placed_cells'):,}"),
        row("cell area (um2)", lambda level: f"{level.figure('cell_area_um2'):,.0f}"),
        row("macro area (um2)", lambda level: f"{level.figure('macro_area_um2'):,.0f}"),
        row("die area (um2)", lambda level: f"{level.figure('die_area_um2'):,.0f}"),
        row("utilization, routed (%)", lambda level: f"{level.figure('utilisation_pct'):.1f}"),
        row("SLVT share (%)", lambda level: f"{level.slvt():.1f}"),
        row("wire (um)", lambda level: f"{level.figure('wire_length_um'):,.0f}"),
    ] + [row(f"wire on {layer} (um)", lambda level, layer=layer: f"{level.figure(f'wire_length_{layer}_um'):,.0f}")
         for layer in LAYERS]
    print(table("Size and wire", heading, size))

    timing = [
        row("setup, func SS (ps)", lambda level: f"{1000 * level.figure('setup_slack_func_SS_ns'):+.1f}"),
        row("hold, every scene (ps)", lambda level: f"{1000 * level.figure('hold_slack_ns'):+.1f}"),
    ] + [row(f"setup of {structure} (ps)", lambda level, structure=structure: level.worst().get(structure, "-"))
         for structure in STRUCTURES] + [
        row("port-register skew, func SS (ps)", lambda level: skew(level)),
        row("clock-pin slew, TT (ps)", lambda level: f"{level.figure('clock_slew_ps'):.1f}"),
        row("clock latency (ps)", lambda level: f"{1000 * level.figure('clock_latency_ns'):.1f}"),
    ]
    print(table("Timing and clocks", heading, timing))

    hold = [row(f"hold cells, {kind}", lambda level, kind=kind: f"{level.hold_cells(kind):,}")
            for kind in ("all", "scan", "data", "macro", "logic", "port")]
    print(table("Hold cells by load", heading, hold))

    power = [
        row("total at TT (mW)", lambda level: f"{level.figure('power_mw'):.2f}"),
        row("macros (mW)", lambda level: f"{level.figure('macro_power_mw'):.2f}"),
        row("clock tree (mW)", lambda level: f"{level.figure('clock_power_mw'):.2f}"),
        row("leakage (mW)", lambda level: f"{level.figure('leakage_power_mw'):.2f}"),
        row("drop VDD (%)", lambda level: drop(level, "VDD")),
        row("drop VSS (%)", lambda level: drop(level, "VSS")),
    ]
    print(table("Power and supply drop", heading, power))


if __name__ == "__main__":
    main()
