#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_notes.py
# Run tables of the README and the release notes
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib

from integration_tables import (CORNERS, GRADE, HOLD_LOADS, MODES, RF64, TALL, Build, Figures, Missing, Writer,
                                basis_sentence, count, extra_levels, fixed, frozen_layers, grade, level_options,
                                macro_counts, macro_memory, port_skew, power_run, ps, read_text, rewrite,
                                run_names, signed_ps, trimmed_ps, worst_path)

BEGIN = ".. release-table begin "
END = ".. release-table end "
SOURCE = "make release-notes with flow/release_notes.py"
NAMES = ["fred", "fred_eco", "fred_metal", GRADE[0]]
THROTTLED = ("fred_eco", "fred_metal")
FLOORPLANNED = ("fred", GRADE[0], TALL[0], RF64[0])

# The level whose final DEF the sign-off's frozen check holds each level to
FROZEN_AGAINST = {"fred_eco": "fred", "fred_metal": "fred_eco", GRADE[0]: "fred"}

# Release 1.2 figures in committed run records: file, table title
RECORD_FIGURES = ("signoff-120.rst", "Figures of run signoff-120")
RECORD_HOLD = ("signoff-121.rst", "Hold cells by load, release 1.2")


# ============================================================================
# Levels
# ============================================================================

def signoff(build, name):
    return build.grade_signoff() if name == GRADE[0] else build.signoff[name]


def routed_check(build, name):
    return build.cached(("routed", name), lambda: build.figures(name, "reports/floorplan_check_routed.rpt"))


def layer_span(layers):
    """M4 M5 M6 V3 V4 as 'M4 to M6, V3 to V4'."""
    groups = {}
    for layer in layers:
        found = re.match(r"^([A-Z]+)(\d+)$", layer)
        if not found:
            raise Missing(f"layer '{layer}' is not a name and a number")
        groups.setdefault(found.group(1), []).append(int(found.group(2)))
    spans = []
    for prefix, numbers in groups.items():
        numbers.sort()
        if numbers != list(range(numbers[0], numbers[-1] + 1)):
            raise Missing(f"layers {prefix}{numbers} are not one run")
        spans.append(f"{prefix}{numbers[0]} to {prefix}{numbers[-1]}")
    return ", ".join(spans)


def caught(build, name, item):
    found = signoff(build, name).item("mutants", item, r"(\d+) of (\d+) caught")
    return f"{found.group(1)}/{found.group(2)}"


def clean(build, name):
    report = signoff(build, name)
    router = int(report.figure("router_violations"))
    deck = int(report.figure("drc_violations"))
    lvs = report.check("lvs")["status"]
    if router == 0 and deck == 0 and lvs == "pass":
        return "clean"
    return f"{router}, {deck}, LVS {lvs}"


def frozen_as(build, name):
    for item in ("outline", "pins", "pin_order"):
        signoff(build, name).item("frozen", item, r"^0 changes$")
    return f"as {FROZEN_AGAINST[name]}"


def metal_layers(build, name, prefix):
    layers = [layer for layer in frozen_layers("signoff/fred_metal.toml") if layer.startswith(prefix)]
    if not layers:
        raise Missing(f"signoff/fred_metal.toml: no frozen layer {prefix}n")
    for layer in layers:
        signoff(build, name).item("frozen", f"layer/{layer}", r"^0 changes$")
    return layer_span(layers)


def spares(build, name):
    report = routed_check(build, name)
    groups = report.value("spare groups", r"^(\d+) ").group(1)
    reach = float(report.value("farthest cell from a spare group", r"^([\d.]+) um").group(1))
    return f"{groups}, {reach:.1f} um"


def chain_span(build, name):
    flops = [chain["flops"] for chain in build.scan(name)["chains"].values()]
    return f"{min(flops)} to {max(flops)}"


# Each row: target, the specification's limit, the levels it applies to and
# its figure. fred_tall counts among every level where the build holds it.
EVERY = "every level"

TARGETS = [
    ("Period of clk_core", "", EVERY,
     lambda build, name: f"{trimmed_ps(signoff(build, name).figure('period_clk_core_ns'))} ps"),
    ("Sustained workload", ">= 3.6 quads/c", EVERY,
     lambda build, name: f"{signoff(build, name).figure('bench_quads_per_cycle'):.3f}"),
    ("Idle latency", "<= 8 cycles", EVERY,
     lambda build, name: count(signoff(build, name).figure("bench_idle_latency_cycles"))),
    ("Throttled workload, LIMIT 8", "<= 2.0, -5%", EVERY,
     lambda build, name: f"{signoff(build, name).figure('bench_throttled_quads_per_cycle'):.3f}"
     if name in THROTTLED else "none"),
    ("Cells from synthesis", "<= 100,000", EVERY,
     lambda build, name: count(signoff(build, name).figure("synth_cells"))),
    ("Setup, func SS, routed", ">= 0", EVERY,
     lambda build, name: f"{signed_ps(signoff(build, name).figure('setup_slack_func_SS_ns'))} ps"),
    ("Hold, worst mode and corner", ">= 0", EVERY,
     lambda build, name: f"{signed_ps(signoff(build, name).figure('hold_slack_ns'))} ps"),
    ("Port-register skew, func SS", "<= 30 ps", EVERY,
     lambda build, name: f"{ps(float(port_skew_of(build, name)))} ps"),
    ("Clock-pin slew at TT", "<= 60 ps", EVERY,
     lambda build, name: f"{fixed(signoff(build, name).figure('clock_slew_ps'), 1)} ps"),
    ("SLVT share, routed", "<= 25%", EVERY,
     lambda build, name: routed_check(build, name).value("SLVT share", r"^([\d.]+) %").group(1) + "%"),
    ("Utilization at floorplan", "52%, fast <= 55%", FLOORPLANNED,
     lambda build, name: build.figures(name, "reports/floorplan.rpt").value(
         "utilization", r"^([\d.]+) %$").group(1) + "%"),
    ("Hold cells", "<= 4,000", EVERY,
     lambda build, name: count(build.hold_cells(name)["total"])),
    ("Scan chains, flops", "16, within 10%", EVERY, chain_span),
    ("Spare groups, farthest cell", "<= 25 um", EVERY, spares),
    ("Frozen cells in place (ECO)", ">= 97%", ("fred_eco",),
     lambda build, name: build.figures(name, "reports/retention.rpt").value(
         "kept share", r"^([\d.]+) %").group(1) + "%"),
    ("Metal change, base layers", "0 changes", ("fred_metal",),
     lambda build, name: signoff(build, name).item("frozen", "base_layers", r"^(\d+ changes)$").group(1)),
    ("Metal change, layers held", "", ("fred_metal",), lambda build, name: metal_layers(build, name, "M")),
    ("Metal change, vias held", "", ("fred_metal",), lambda build, name: metal_layers(build, name, "V")),
    ("Outline, pins, pin order", "frozen", tuple(FROZEN_AGAINST), frozen_as),
    ("Die area", lambda names: "<= 31,516 um2" + (f", rf64 <= {count(die_goal(RF64[0]))} um2"
                                                   if RF64[0] in names else ""), EVERY,
     lambda build, name: f"{fixed(signoff(build, name).figure('die_area_um2'), 0)} um2"),
    ("Router and deck DRC, LVS", "clean", EVERY, clean),
    ("Static IR drop (estimate)", "<= 2% per rail", EVERY,
     lambda build, name: f"{fixed(signoff(build, name).figure('ir_drop_pct'), 2)}%"),
    ("Power at TT (estimate)", "", EVERY,
     lambda build, name: f"{fixed(signoff(build, name).figure('power_mw'), 2)} mW"),
    ("Mutants caught, all, control", "26/30, 14/20", EVERY,
     lambda build, name: f"{caught(build, name, 'all')}, {caught(build, name, 'control')}"),
    ("Coverage, lines / branches", ">= 90%", EVERY,
     lambda build, name: "{:g}% / {:g}%".format(signoff(build, name).figure("lines_percent"),
                                               signoff(build, name).figure("branches_percent"))),
]


def die_goal(name):
    """The die-area goal of a level with an outline of its own, from its limits."""
    path = f"signoff/{name}.limits.toml"
    try:
        with open(path, "rb") as handle:
            goals = tomllib.load(handle).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"{path}: {error}")
    for goal in goals:
        if goal.get("figure") == "die_area_um2" and isinstance(goal.get("max"), (int, float)):
            return goal["max"]
    raise Missing(f"{path}: no [[goal]] die_area_um2 with a max")


def port_skew_of(build, name):
    if name == GRADE[0]:
        return signoff(build, name).item(
            "clocks", "port_skew/func/SS/clk_core", r"^([\d.]+) ns \(at most ").group(1)
    return port_skew(build, name, "func", "SS", "clk_core")[0]


def targets(build, names):
    def applies(name, levels):
        return levels == EVERY or name in levels

    body = [[label, limit(names) if callable(limit) else limit]
            + [value(build, name) if applies(name, levels) else "" for name in names]
            for label, limit, levels, value in TARGETS]
    number = {4: "four", 5: "five", 6: "six"}[len(names)]
    return [(f"The targets of the specification and the results of the {number} levels in RUN are listed "
             "below, from the sign-off and the project's checks of each level. A blank cell does not "
             "apply to the level.",
             "Targets and results", ["Target", "Limit"] + names, body)]


# ============================================================================
# Release 1.2 against 1.2.1
# ============================================================================

def record_table(path, title):
    """Rows of a simple table in a run record, by the text of the first column."""
    lines = read_text(path).splitlines()
    try:
        start = lines.index(f".. table:: {title}")
    except ValueError:
        raise Missing(f"{path}: no table '{title}'") from None
    rules = [index for index in range(start + 1, len(lines))
             if re.match(r"^\s+=+( +=+)*\s*$", lines[index])][:3]
    if len(rules) != 3:
        raise Missing(f"{path}: table '{title}' has no closing rule")
    spans = [found.span() for found in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        edges = [(begin, spans[index + 1][0] if index + 1 < len(spans) else len(line))
                 for index, (begin, _) in enumerate(spans)]
        return [line[begin:end].strip() for begin, end in edges]

    header = cells(lines[rules[0] + 1])
    rows = {}
    for line in lines[rules[1] + 1:rules[2]]:
        row = cells(line)
        rows[row[0]] = dict(zip(header[1:], row[1:]))
    return path, rows


def record_cell(table, row, column):
    path, rows = table
    if row not in rows:
        raise Missing(f"{path}: no row '{row}'")
    value = rows[row].get(column, "")
    if not value:
        raise Missing(f"{path}: row '{row}' has no figure for {column}")
    return value


def record_hold(table, name):
    counts = {load: int(record_cell(table, load, name).replace(",", "")) for load in ("scan", "data", "macro", "logic")}
    counts["total"] = int(record_cell(table, "total", name).replace(",", ""))
    if sum(counts[load] for load in ("scan", "data", "macro", "logic")) != counts["total"]:
        raise Missing(f"{table[0]}: the loads of {name} do not add up to its total")
    return counts


# Each row: label, row of the release 1.2 record, figure of the run's sign-off
RELEASE_ROWS = [
    ("Cells placed", "Cells placed", lambda report: count(report.figure("placed_cells"))),
    ("Cell area", "Cell area", lambda report: f"{fixed(report.figure('cell_area_um2'), 0)} um2"),
    ("Power at TT, workload", "Power at TT", lambda report: f"{fixed(report.figure('power_mw'), 2)} mW"),
    ("of it leakage", "of it leakage", lambda report: f"{fixed(report.figure('leakage_power_mw'), 3)} mW"),
    ("of it clock tree", "of it clock tree", lambda report: f"{fixed(report.figure('clock_power_mw'), 2)} mW"),
    ("Setup, func SS", "Setup, func SS",
     lambda report: f"{signed_ps(report.figure('setup_slack_func_SS_ns'))} ps"),
    ("Hold, worst mode and corner", "Hold, worst", lambda report: f"{signed_ps(report.figure('hold_slack_ns'))} ps"),
    ("Port-register skew, func SS", "Port-register skew, func", None),
    ("Static IR drop", "Static IR drop", lambda report: f"{fixed(report.figure('ir_drop_pct'), 2)}%"),
    ("Clock-pin slew at TT", "Clock-pin slew at TT", lambda report: f"{fixed(report.figure('clock_slew_ps'), 1)} ps"),
    ("Wire length", "Wire length", lambda report: f"{count(round(report.figure('wire_length_um')))} um"),
]
RELEASE_LEVELS = ("fred", "fred_eco")


def release_121(build, records):
    figures = record_table(os.path.join(records, RECORD_FIGURES[0]), RECORD_FIGURES[1])
    held = record_table(os.path.join(records, RECORD_HOLD[0]), RECORD_HOLD[1])
    before = {name: record_hold(held, name) for name in RELEASE_LEVELS}
    after = {name: build.hold_cells(name) for name in RELEASE_LEVELS}
    for name in RELEASE_LEVELS:
        for load in HOLD_LOADS:
            before[name].setdefault(load, 0)
    body = []
    for label, row, value in RELEASE_ROWS:
        cells = [label]
        for name in RELEASE_LEVELS:
            cells.append(record_cell(figures, row, name))
            if value is None:
                cells.append(f"{ps(float(port_skew(build, name, 'func', 'SS', 'clk_core')[0]))} ps")
            else:
                cells.append(value(build.signoff[name]))
        body.append(cells)
    loads = [load for load in HOLD_LOADS
             if any(counts[name][load] for counts in (before, after) for name in RELEASE_LEVELS)]
    hold_rows = [["Hold cells (HB)"] + [count(counts[name]["total"]) for name in RELEASE_LEVELS
                                        for counts in (before, after)]]
    hold_rows += [[f"on {load} pins"] + [count(counts[name][load]) for name in RELEASE_LEVELS
                                        for counts in (before, after)] for load in loads]
    body[5:5] = hold_rows
    return [("The layout figures of fred and fred_eco in release 1.2 and release 1.2.1 are compared "
             "below. Power is at TT with the workload's activity, and the hold cells are those of the "
             "hold report (hold_cells.rpt). The build of release 1.2 is no longer kept, so its columns "
             f"are read from the committed run records {RECORD_FIGURES[0].removesuffix('.rst')} "
             f"(table '{RECORD_FIGURES[1]}') and {RECORD_HOLD[0].removesuffix('.rst')} "
             f"(table '{RECORD_HOLD[1]}'). The release 1.2.1 columns are read from the reports of RUN.",
             "Release 1.2 and release 1.2.1",
             ["Figure", "fred 1.2", "fred 1.2.1", "eco 1.2", "eco 1.2.1"], body)]


# ============================================================================
# fred against fred_tall
# ============================================================================

def ruled_table(path, heading):
    """Rows of the first ruled table after the line that begins with heading,
    each a dict by the header's columns, rows of dashes left out."""
    lines = read_text(path).splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith(heading)), None)
    if start is None:
        raise Missing(f"{path}: no section '{heading}'")
    rules = []
    for index in range(start + 1, len(lines)):
        if re.match(r"^=+( +=+)*\s*$", lines[index]):
            rules.append(index)
            if len(rules) == 3:
                break
        elif not lines[index].strip() and rules:
            break
    if len(rules) != 3:
        raise Missing(f"{path}: the table of section '{heading}' is not closed")
    spans = [found.span() for found in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        return [line[begin:spans[index + 1][0] if index + 1 < len(spans) else len(line)].strip()
                for index, (begin, _) in enumerate(spans)]

    header = cells(lines[rules[0] + 1])
    return header, [dict(zip(header, cells(line))) for line in lines[rules[1] + 1:rules[2]]
                    if not re.match(r"^-+( +-+)*\s*$", line)]


def margin(build, name, relative=None):
    """Worst setup endpoint of each structure in the level's histogram."""
    path = build.path(relative or MARGIN_REPORTS[name])
    report = Figures(path)
    if not report.value("layout").group(1).endswith("final/fred.def"):
        raise Missing(f"{path}: the layout is not a final DEF")
    if not report.value("parasitics").group(1).endswith(".spef"):
        raise Missing(f"{path}: the wires are not extracted ones")
    report.value("constraints", rf"^constraints/func\.sdc, grade {name}$")
    header, rows = ruled_table(path, "Endpoints by slack bin")
    worst = next((row for row in rows if row[header[0]] == "worst (ps)"), None)
    if worst is None:
        raise Missing(f"{path}: no row 'worst (ps)'")
    return {group: worst[group] for group in header[1:-1]}


def crossings(build, name):
    """Nets across the staging rows at global route, the cut with most, and
    the fullest edge over a staging macro by layer."""
    path = build.path(CROSSING_REPORTS[name])
    report = Figures(path)
    if not report.value("layout").group(1).endswith("8_global_route.odb"):
        raise Missing(f"{path}: the layout is not a global route")
    header, cuts = ruled_table(path, "1 Nets across the staging row")
    if not cuts:
        raise Missing(f"{path}: no cut of a staging row")
    most = max(cuts, key=lambda cut: int(cut["nets"]))
    place = f"band {most['band']}, {most['cut']}" if header[0] == "band" else f"{most['cut']} edge"
    _, tracks = ruled_table(path, "2 Tracks over the staging macros")
    fullest = {}
    for row in tracks:
        fullest[row["layer"]] = max(fullest.get(row["layer"], 0), int(row["most %"]))
    if not fullest:
        raise Missing(f"{path}: no track over a staging macro")
    return {"all": sum(int(cut["nets"]) for cut in cuts), "most": f"{count(most['nets'])} ({place})",
            "fullest": ", ".join(f"{layer} {fullest[layer]}%" for layer in sorted(fullest))}


# Made in the build by make tall-margin and make tall-row-crossings
MARGIN_REPORTS = {"fred": "tall/margin/margin_base.rpt", TALL[0]: "tall/margin/margin_grade.rpt"}
CROSSING_REPORTS = {"fred": "tall/reports/crossings_fred.rpt", TALL[0]: "tall/reports/crossings.rpt"}


def tall_figures(build, name):
    report = build.signoff[name]
    timing = build.path(f"{build.level(name)[1]}/timing")
    setup = worst_path([f"{timing}/func/SS/setup.rpt"])
    hold = worst_path([f"{timing}/{mode}/{corner}/hold.rpt" for mode in MODES for corner in CORNERS])
    if abs(setup[0] - report.figure("setup_slack_func_SS_ns")) > 0.0005:
        raise Missing(f"{timing}/func/SS/setup.rpt: worst path {setup[0]} is not the figure's")
    if abs(hold[0] - report.figure("hold_slack_ns")) > 0.0005:
        raise Missing(f"{timing}: worst hold path {hold[0]} is not the figure's")
    structures = margin(build, name)
    crossed = crossings(build, name)
    layers = [f"M{number}" for number in range(1, 10)]
    wires = {layer: report.figure(f"wire_length_{layer}_um") for layer in layers}
    if abs(sum(wires.values()) - report.figure("wire_length_um")) > 1:
        raise Missing(f"{report.path}: the wire length by layer does not add up to the total")
    counts = build.hold_cells(name)
    flops = [chain["flops"] for chain in build.scan(name)["chains"].values()]
    drops = [report.item("ir", f"drop/{rail}", r"^([\d.]+) %").group(1) for rail in ("VDD", "VSS")]
    figures = {
        "Die (um)": f"{report.figure('die_width_um'):.3f} x {report.figure('die_height_um'):.3f}",
        "Worst setup, func SS": f"{signed_ps(setup[0])} ps",
        "Setup path, start": f"``{setup[1]}``",
        "Setup path, end": f"``{setup[2]}``",
        "Worst hold, both modes, all corners": f"{signed_ps(hold[0])} ps",
        "Hold path, start": f"``{hold[1]}``",
        "Hold path, end": f"``{hold[2]}``",
        **{f"Worst setup of {group}": "over +180 ps" if value == "-" else f"{value} ps"
           for group, value in structures.items()},
        "Cells from synthesis": count(report.figure("synth_cells")),
        "Cell area": f"{count(round(report.figure('cell_area_um2')))} um2",
        "Utilization at floorplan": build.figures(name, "reports/floorplan.rpt").value(
            "utilization", r"^([\d.]+) %$").group(1) + "%",
        "Utilization, routed": f"{fixed(report.figure('utilisation_pct'), 2)}%",
        "Wire length": f"{count(round(report.figure('wire_length_um')))} um",
        **{f"on {layer}": f"{count(round(wires[layer]))} um" for layer in layers},
        "Nets across the staging rows": count(crossed["all"]),
        "Most at one cut": crossed["most"],
        "Fullest edge over a staging macro": crossed["fullest"],
        "SLVT share, routed": routed_check(build, name).value("SLVT share", r"^([\d.]+) %").group(1) + "%",
        "Power at TT, workload": f"{fixed(report.figure('power_mw'), 2)} mW",
        "of it leakage": f"{fixed(report.figure('leakage_power_mw'), 3)} mW",
        "of it clock tree": f"{fixed(report.figure('clock_power_mw'), 2)} mW",
        "Hold cells (HB)": count(counts["total"]),
        **{f"on {load} pins": count(counts[load]) for load in HOLD_LOADS},
        "Port-register skew, func SS": f"{ps(float(port_skew(build, name, 'func', 'SS', 'clk_core')[0]))} ps",
        "Clock-pin slew at TT": f"{fixed(report.figure('clock_slew_ps'), 1)} ps",
        "Static IR drop, VDD and VSS": ", ".join(f"{float(drop):.2f}%" for drop in drops),
        "Scan chains": f"{len(flops)} chains, {min(flops)} to {max(flops)} flops",
    }
    return figures


def tall(build):
    base = tall_figures(build, "fred")
    level = tall_figures(build, TALL[0])
    if list(base) != list(level):
        raise Missing("the margin reports of fred and fred_tall hold other structures")

    # Layers and loads that neither level uses are left out.
    unused = [figure for figure in base if figure.startswith("on ")
              and base[figure].split()[0] == "0" and level[figure].split()[0] == "0"]
    body = [[figure, base[figure], level[figure]] for figure in base if figure not in unused]
    return [("The two layouts of the frozen RTL in RUN are compared below. Setup is read at SS in mode "
             "func and hold in both modes at every corner, each with the path that limits it, from the "
             "sign-off (report.json and its timing reports), as are the areas, wire lengths, power, skew, "
             "slew and IR drop. The worst setup of each structure is that of the endpoint histogram of "
             "the final DEF on the sign-off's SS parasitics (make tall-margin, margin_base.rpt and "
             "margin_grade.rpt), whose timer reads the sign-off's slacks within a few ps. The crossings "
             "count the nets across the staging rows at global route (make tall-row-crossings, "
             "crossings_fred.rpt and crossings.rpt), fred's single row at its south edge and the rows of "
             "fred_tall at the west and east macro edges and the gap between the pairs. The SLVT share "
             "comes from floorplan_check_routed.rpt, the hold cells from hold_cells.rpt and the chains "
             "from scan_shift.rpt.",
             "fred and fred_tall", ["Figure", "fred", "fred_tall"], body)]


# ============================================================================
# fred against fred_rf64
# ============================================================================

# Histogram and its endpoint list of each level's final DEF on its own SS
# parasitics, made in the build by make tall-margin and make rf64-margin
RF64_MARGINS = {"fred": ("tall/margin/margin_base.rpt", "tall/margin/margin_base_ends.tsv"),
                RF64[0]: ("rf64/margin/routed/margin_grade.rpt", "rf64/margin/routed/margin_grade_ends.tsv")}
HEAD_STARTS = ("a staging macro", "a select register", "a scoreboard macro", "other starts")

ACTIVITY_HEADER = ["level", "group", "macros", "cycles", "reads_per_macro_per_cycle", "writes_per_macro_per_cycle",
                   "max_reads_per_macro_per_cycle", "max_writes_per_macro_per_cycle"]
MEMORIES = ("staging", "scoreboard")


def head_starts(build, name, relative, worst):
    """Worst slack of the head endpoints by the start of their worst path."""
    path = build.path(relative)
    lines = read_text(path).splitlines()
    header = lines[0].split("\t") if lines else []
    if header[:4] != ["slack_ps", "group", "endpoint", "startpoint"]:
        raise Missing(f"{path}: no header 'slack_ps group endpoint startpoint'")
    macros = build.macros(name)
    starts = {start: None for start in HEAD_STARTS}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Missing(f"{path}: unread line '{line}'")
        if fields[1] != "heads":
            continue
        try:
            slack = float(fields[0])
        except ValueError:
            raise Missing(f"{path}: unread slack in line '{line}'") from None
        instance = fields[3].rsplit("/", 1)[0] if "/" in fields[3] else ""
        if instance in macros:
            start = f"a {macro_memory(instance)[1]} macro"
        elif re.search(r"\.read_source(\$|$)", instance):
            start = "a select register"
        else:
            start = "other starts"
        if starts[start] is None or slack < starts[start]:
            starts[start] = slack
    found = [slack for slack in starts.values() if slack is not None]
    if not found:
        raise Missing(f"{path}: no head endpoint")
    if f"{min(found):+.1f}" != worst:
        raise Missing(f"{path}: the worst head endpoint {min(found):+.1f} ps is not the histogram's {worst} ps")
    return starts


def macro_count(build, name):
    return ", ".join(f"{number} {master}" for master, number in sorted(macro_counts(build.macros(name)).items()))


def rf64_figures(build, name):
    report = build.signoff[name]
    timing = build.path(f"{build.level(name)[1]}/timing")
    setup = worst_path([f"{timing}/func/SS/setup.rpt"])
    hold = worst_path([f"{timing}/{mode}/{corner}/hold.rpt" for mode in MODES for corner in CORNERS])
    if abs(setup[0] - report.figure("setup_slack_func_SS_ns")) > 0.0005:
        raise Missing(f"{timing}/func/SS/setup.rpt: worst path {setup[0]} is not the figure's")
    if abs(hold[0] - report.figure("hold_slack_ns")) > 0.0005:
        raise Missing(f"{timing}: worst hold path {hold[0]} is not the figure's")
    histogram, ends = RF64_MARGINS[name]
    structures = margin(build, name, histogram)
    if "heads" not in structures:
        raise Missing(f"{build.path(histogram)}: no group 'heads'")
    heads = head_starts(build, name, ends, structures["heads"])
    layers = [f"M{number}" for number in range(1, 10)]
    wires = {layer: report.figure(f"wire_length_{layer}_um") for layer in layers}
    if abs(sum(wires.values()) - report.figure("wire_length_um")) > 1:
        raise Missing(f"{report.path}: the wire length by layer does not add up to the total")
    counts = build.hold_cells(name)
    flops = [chain["flops"] for chain in build.scan(name)["chains"].values()]
    drops = {rail: report.item("ir", f"drop/{rail}", r"^([\d.]+) %").group(1) for rail in ("VDD", "VSS")}
    corner = power_run(build, ["fred", RF64[0]])[2]
    return {
        "Die (um)": f"{report.figure('die_width_um'):.3f} x {report.figure('die_height_um'):.3f}",
        "Die area": f"{fixed(report.figure('die_area_um2'), 0)} um2",
        "Cells from synthesis": count(report.figure("synth_cells")),
        "Cells, routed": count(report.figure("placed_cells")),
        "Cell area": f"{fixed(report.figure('cell_area_um2'), 0)} um2",
        "Macros": macro_count(build, name),
        "Macro area": f"{fixed(report.figure('macro_area_um2'), 0)} um2",
        "Utilization at floorplan": build.figures(name, "reports/floorplan.rpt").value(
            "utilization", r"^([\d.]+) %$").group(1) + "%",
        "Utilization, routed": f"{fixed(report.figure('utilisation_pct'), 2)}%",
        "Wire length": f"{count(round(report.figure('wire_length_um')))} um",
        **{f"on {layer}": f"{count(round(wires[layer]))} um" for layer in layers},
        "Worst setup, func SS": f"{signed_ps(setup[0])} ps",
        "Setup path, start": f"``{setup[1]}``",
        "Setup path, end": f"``{setup[2]}``",
        **{f"Worst setup of {group}": "over +180 ps" if value == "-" else f"{value} ps"
           for group, value in structures.items()},
        **{f"Worst setup of heads from {start}": "none" if slack is None else f"{slack:+.1f} ps" for start, slack in heads.items()},
        "Worst hold, both modes, all corners": f"{signed_ps(hold[0])} ps",
        "Hold path, start": f"``{hold[1]}``",
        "Hold path, end": f"``{hold[2]}``",
        "Hold cells (HB)": count(counts["total"]),
        **{f"on {load} pins": count(counts[load]) for load in HOLD_LOADS},
        "SLVT share, routed": routed_check(build, name).value("SLVT share", r"^([\d.]+) %").group(1) + "%",
        "Port-register skew, func SS": f"{ps(float(port_skew(build, name, 'func', 'SS', 'clk_core')[0]))} ps",
        "Clock-pin slew at TT": f"{fixed(report.figure('clock_slew_ps'), 1)} ps",
        "Mean clock arrival, clk_core": f"{ps(report.figure('clock_arrival_clk_core_func_SS_ns'))} ps",
        "Mean clock arrival, clk_fabric": f"{ps(report.figure('clock_arrival_clk_fabric_func_SS_ns'))} ps",
        f"Power at {corner}, workload": f"{fixed(report.figure('power_mw'), 2)} mW",
        "of it macros": f"{fixed(report.figure('macro_power_mw'), 2)} mW",
        "of it clock tree": f"{fixed(report.figure('clock_power_mw'), 2)} mW",
        "of it leakage": f"{fixed(report.figure('leakage_power_mw'), 3)} mW",
        "Static IR drop, VDD": f"{float(drops['VDD']):.2f}%",
        "Static IR drop, VSS": f"{float(drops['VSS']):.2f}%",
        "Scan chains": f"{len(flops)} chains, {min(flops)} to {max(flops)} flops",
    }


def read_activity(path, build, names):
    """Read and write enables per macro per cycle of each level and memory."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ACTIVITY_HEADER:
        raise Missing(f"{path}: the header is not '{' '.join(ACTIVITY_HEADER)}'")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(ACTIVITY_HEADER):
            raise Missing(f"{path}: unread line '{line}'")
        key = (fields[0], fields[1])
        if key[0] not in names or key[1] not in MEMORIES or key in rows:
            raise Missing(f"{path}: row '{key[0]} {key[1]}' is unknown or given twice")
        try:
            macros, cycles = int(fields[2]), int(fields[3])
            rates = [float(field) for field in fields[4:]]
        except ValueError:
            raise Missing(f"{path}: row '{key[0]} {key[1]}' holds a figure that is not a number") from None
        if cycles <= 0 or not all(0 <= rate <= 1 for rate in rates) or rates[2] < rates[0] or rates[3] < rates[1]:
            raise Missing(f"{path}: row '{key[0]} {key[1]}' holds no cycles, a rate outside 0 to 1 "
                          "or a largest rate under the mean")
        rows[key] = {"macros": macros, "cycles": cycles, "rates": rates}
    for name in names:
        placed = {memory: 0 for memory in MEMORIES}
        for instance in build.macros(name):
            placed[macro_memory(instance)[1]] += 1
        for memory in MEMORIES:
            if (name, memory) not in rows:
                raise Missing(f"{path}: no row '{name} {memory}'")
            if rows[(name, memory)]["macros"] != placed[memory]:
                raise Missing(f"{path}: row '{name} {memory}' counts {rows[(name, memory)]['macros']} macros, "
                              f"the final DEF {placed[memory]}")
    return rows


def activity(build, path, names):
    rows = read_activity(path, build, names)
    periods = {build.signoff[name].figure("period_clk_core_ns") for name in names}
    if len(periods) != 1:
        raise Missing(f"the levels run clk_core at different periods: {sorted(periods)}")
    body = [[name, memory, str(rows[(name, memory)]["macros"]), count(rows[(name, memory)]["cycles"])]
            + [f"{rate:.4f}" for rate in rows[(name, memory)]["rates"]]
            for name in names for memory in MEMORIES]
    intro = (basis_sentence(build, names) + " The read and write enables of a macro per clk_core cycle on the "
             "bench's sustained workload are listed below for both levels (macro_activity.tsv), as the mean "
             "over the macros of each memory and the most of any one macro. With them a chip can put the "
             "figures of its own memory in place of the fixed one, for each memory of a level: macro power = "
             "macros x ((reads x E_read + writes x E_write) x f + P_leak), where E_read and E_write are the "
             "energies of one read and one write of the memory, P_leak is its leakage and f is the frequency "
             f"of clk_core ({1 / periods.pop():.3f} GHz).")
    return (intro, "Macro enables per macro per cycle",
            ["Level", "Memory", "Macros", "Cycles", "Reads", "Writes", "Most reads", "Most writes"], body)


def rf64(build, activity_path):
    base = rf64_figures(build, "fred")
    level = rf64_figures(build, RF64[0])
    if list(base) != list(level):
        raise Missing("the margin reports of fred and fred_rf64 hold other structures")

    # Layers and loads that neither level uses are left out.
    unused = [figure for figure in base if figure.startswith("on ")
              and base[figure].split()[0] == "0" and level[figure].split()[0] == "0"]
    body = [[figure, base[figure], level[figure]] for figure in base if figure not in unused]
    return [("The layouts of fred and fred_rf64 in RUN are compared below. Setup is read at SS in mode "
             "func and hold in both modes at every corner, each with the path that limits it, from the "
             "sign-off (report.json and its timing reports), as are the cell counts and areas, wire "
             "lengths, power, skew, slew, mean clock arrival of the port registers (func, SS) and IR "
             "drop. The macros are counted in the final DEF. The worst setup of each structure is that of "
             "the endpoint histogram of the final DEF on the sign-off's SS parasitics (make tall-margin "
             "for fred, margin_base.rpt, and make rf64-margin for fred_rf64, margin_grade.rpt). The head "
             "endpoints are split by the start of their worst path in the endpoint list of the same "
             "histogram (margin_base_ends.tsv and margin_grade_ends.tsv): the read data of a staging or "
             "scoreboard macro, the select register of a staging pair, or any other start. The "
             "utilization at floorplan comes from floorplan.rpt, the SLVT share from "
             "floorplan_check_routed.rpt, the hold cells from hold_cells.rpt and the chains from "
             "scan_shift.rpt.",
             "fred and fred_rf64", ["Figure", "fred", "fred_rf64"], body),
            activity(build, activity_path, ["fred", RF64[0]])]


def release_row(path, text, release, run, commit):
    """The run and commit of a release in the table of releases."""
    lines = text.split("\n")
    try:
        start = lines.index(".. table:: Releases")
    except ValueError:
        raise Missing(f"{path}: no table 'Releases'") from None
    rules = [index for index in range(start + 1, len(lines)) if re.match(r"^\s+=+( +=+)*\s*$", lines[index])][:3]
    if len(rules) != 3:
        raise Missing(f"{path}: the table 'Releases' is not closed")
    spans = [found.span() for found in re.finditer(r"=+", lines[rules[0]])]
    for index in range(rules[1] + 1, rules[2]):
        line = lines[index]
        if line[spans[0][0]:spans[0][1]].strip() != release:
            continue
        for column, value in ((1, run), (2, commit)):
            if len(value) > spans[column][1] - spans[column][0]:
                raise Missing(f"{path}: '{value}' is wider than its column of the table 'Releases'")
        line = line.ljust(spans[2][1])
        lines[index] = (line[:spans[1][0]] + run.ljust(spans[1][1] - spans[1][0])
                        + line[spans[1][1]:spans[2][0]] + commit.ljust(spans[2][1] - spans[2][0])
                        + line[spans[2][1]:]).rstrip()
        return "\n".join(lines)
    raise Missing(f"{path}: the table 'Releases' has no row '{release}'")


# ============================================================================
# Documents
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--hold", help="folder of the hold reports, the build unless given")
    parser.add_argument("--records", required=True, help="folder of the committed run records")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--readme", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--activity", help="macro enables of both levels on the workload, needed with --rf64 yes")
    level_options(parser)
    options = parser.parse_args()

    if not run_names(options.run, options.commit):
        print(f"release notes: run '{options.run}' or commit '{options.commit}' is not a run name and a hash")
        return 1
    writer = Writer(options.run, options.commit, SOURCE)
    with_tall = options.tall == "yes"
    with_rf64 = options.rf64 == "yes"
    if with_rf64 and not options.activity:
        print("release notes: fred_rf64 needs the macro enables of the workload (--activity)")
        return 1
    try:
        build = Build(options.build, options.hold or options.build, extra_levels(options))
        names = NAMES + [level[0] for level in extra_levels(options)]
        readme = rewrite(options.readme, {"targets": writer.block(targets(build, names), blanks=True)}, BEGIN, END)
        blocks = {"grades": writer.block(grade(build)),
                  "release-121": writer.block(release_121(build, options.records))}
        if with_tall:
            blocks["tall"] = writer.block(tall(build))
        if with_rf64:
            blocks["rf64"] = writer.block(rf64(build, options.activity))
        kept = tuple(block for block, flag in (("tall", with_tall), ("rf64", with_rf64)) if not flag)
        notes = rewrite(options.notes, blocks, BEGIN, END, kept=kept)
        if with_rf64:
            notes = release_row(options.notes, notes, "1.5", options.run, options.commit)
    except Missing as error:
        print(f"release notes: {error}")
        return 1

    # Both documents are written only once both are made, so that they never
    # hold tables of two runs
    for path, text in ((options.readme, readme), (options.notes, notes)):
        with open(path + ".partial", "w", encoding="utf-8") as handle:
            handle.write(text)
    for path in (options.readme, options.notes):
        os.replace(path + ".partial", path)
    unread = [level for level, flag in (("fred_tall", with_tall), ("fred_rf64", with_rf64)) if not flag]
    left = ""
    if len(unread) == 1:
        left = f", the table of {unread[0]} left as it was"
    elif unread:
        left = f", the tables of {' and '.join(unread)} left as they were"
    print(f"release notes: {len(blocks) + 1} tables of {writer.tag} from {options.build}, {options.readme}, "
          f"{options.notes}{left}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
