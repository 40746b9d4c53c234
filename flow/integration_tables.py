#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_tables.py
# Run tables of the integration notes
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys
import textwrap
import tomllib

# Level, sign-off folder, layout folder, scan shift folder
LEVELS = (
    ("fred", "signoff-full", "flow", "scan"),
    ("fred_eco", "signoff-eco", "eco", "eco/scan"),
    ("fred_metal", "signoff-metal", "metal", "metal/scan"),
)
NAMES = [level[0] for level in LEVELS]
GRADE = ("fred_fast", "signoff-fast", "fast", "fast/scan")
TALL = ("fred_tall", "signoff-tall", "tall", "tall/scan")
RF64 = ("fred_rf64", "signoff-rf64", "rf64", "rf64/scan")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "clk_fabric")
MODES = ("func", "scan")
HOLD_LOADS = ("scan", "data", "macro", "logic", "port", "unloaded")
BEGIN = ".. integration-table begin "
END = ".. integration-table end "


class Missing(Exception):
    pass


# ============================================================================
# Reports
# ============================================================================

def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}") from None


def match(pattern, text, where):
    found = re.search(pattern, text)
    if not found:
        raise Missing(f"{where}: no match for '{pattern}' in '{text}'")
    return found


class SignOff:
    """report.json of one level's sign-off."""

    def __init__(self, path, level):
        self.path = path
        try:
            self.report = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise Missing(f"{path}: not JSON ({error})") from None
        if self.report.get("name") != level:
            raise Missing(f"{path}: the report is of '{self.report.get('name')}', not {level}")
        for key in ("verdict", "figures", "checks"):
            if key not in self.report:
                raise Missing(f"{path}: no '{key}'")

    def figure(self, name):
        value = self.report["figures"].get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or value != value:
            raise Missing(f"{self.path}: no figure '{name}'")
        return value

    def check(self, name):
        check = self.report["checks"].get(name)
        if not isinstance(check, dict) or "status" not in check:
            raise Missing(f"{self.path}: no check '{name}'")
        return check

    def item(self, check, name, pattern):
        for item in self.check(check).get("items", []):
            if item.get("name") == name:
                return match(pattern, item.get("text", ""), f"{self.path}: {check} {name}")
        raise Missing(f"{self.path}: check '{check}' has no item '{name}'")

    def note(self, check, pattern):
        for note in self.check(check).get("notes", []):
            found = re.search(pattern, note)
            if found:
                return found
        raise Missing(f"{self.path}: check '{check}' has no note matching '{pattern}'")


class Figures:
    """A report of one figure a line, name and value apart by two spaces."""

    def __init__(self, path):
        self.path = path
        self.lines = read_text(path).splitlines()
        self.values = {}
        for line in self.lines:
            found = re.match(r"^(\S.*?)\s{2,}(\S.*?)\s*$", line)
            if found and found.group(1) not in self.values:
                self.values[found.group(1)] = found.group(2)

    def value(self, name, pattern=r"^(.*)$"):
        if name not in self.values:
            raise Missing(f"{self.path}: no line '{name}'")
        return match(pattern, self.values[name], f"{self.path}: {name}")

    def number(self, name):
        return int(self.value(name, r"^(-?\d+)$").group(1))

    def last(self, pattern):
        for line in reversed(self.lines):
            if line.strip():
                return match(pattern, line.strip(), f"{self.path}: last line")
        raise Missing(f"{self.path}: empty")


def read_hold(path):
    """The load section of a hold report; other sections are passed over."""
    lines = read_text(path).splitlines()
    for index, line in enumerate(lines):
        found = re.match(r"^HB cells by load\s+(\d+)$", line)
        if found:
            break
    else:
        raise Missing(f"{path}: no section 'HB cells by load'")
    counts = {"total": int(found.group(1))}
    for line in lines[index + 1:]:
        row = re.match(r"^\s+(\w+)\s+(\d+)$", line)
        if not row:
            break
        counts[row.group(1)] = int(row.group(2))
    for load in HOLD_LOADS:
        if load not in counts:
            raise Missing(f"{path}: section 'HB cells by load' has no line '{load}'")
    if sum(counts[load] for load in HOLD_LOADS) != counts["total"]:
        raise Missing(f"{path}: the loads do not add up to the {counts['total']} cells")
    return counts


def read_hold_units(path):
    """The launch and capture section of a hold report, as rows and the total."""
    lines = read_text(path).splitlines()
    for index, line in enumerate(lines):
        if re.match(r"^HB cells, launch unit\s+capture unit(\s+\w+)+\s*$", line):
            columns = line.split()[6:]
            break
    else:
        raise Missing(f"{path}: no section 'HB cells, launch unit'")
    rows = []
    for line in lines[index + 1:]:
        words = line.split()
        if len(words) == len(columns) + 2 and all(word.isdigit() for word in words[2:]):
            rows.append((words[0], words[1], [int(word) for word in words[2:]]))
        elif len(words) == len(columns) + 1 and words[0] == "total":
            total = [int(word) for word in words[1:]]
            break
        else:
            raise Missing(f"{path}: unread line in section 'HB cells, launch unit': {line.strip()}")
    else:
        raise Missing(f"{path}: section 'HB cells, launch unit' has no total")
    if [sum(row[2][column] for row in rows) for column in range(len(columns))] != total:
        raise Missing(f"{path}: the unit pairs do not add up to the total")
    return columns, rows, total


def count_hold_cells(path):
    """HB cells among the instances of the sign-off's power analysis."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise Missing(f"{path}: no header 'instance cell'")
    return sum(1 for line in lines[1:] if line.split("\t")[1:2] and line.split("\t")[1].startswith("HB"))


def read_scan(path):
    text = read_text(path)
    lines = text.splitlines()
    head = match(r"(\d+) instances, (\d+) flops on (\d+) chains", text, path)
    cycles = match(r"shift simulation, (\d+) cycles", text, path)
    chains, results = {}, {}
    table = None
    for line in lines:
        words = line.split()
        if words[:3] == ["chain", "flops", "buffers"]:
            table = chains
        elif words[:3] == ["chain", "flops", "invert"]:
            table = results
        elif not words:
            table = None
        elif table is chains:
            found = match(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(.*?)\s*$", line, f"{path}: chain line")
            parts = match(r"^(\w+ \d+(?:, \w+ \d+)*)\s*(\S*)$", found.group(5), f"{path}: clocks of a chain")
            clocks = {name: int(number) for name, number in re.findall(r"(\w+) (\d+)", parts.group(1))}
            chains[int(found.group(1))] = {"flops": int(found.group(2)), "clocks": clocks, "lockup": parts.group(2)}
        elif table is results:
            found = match(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$", line, f"{path}: shift line")
            results[int(found.group(1))] = [int(found.group(index)) for index in (4, 5, 6)]
    count = int(head.group(3))
    for chain in range(count):
        if chain not in chains or chain not in results:
            raise Missing(f"{path}: chain {chain} is not in both tables")
        if sum(chains[chain]["clocks"].values()) != chains[chain]["flops"]:
            raise Missing(f"{path}: the clocks of chain {chain} do not add up to its flops")
    flops = sum(chain["flops"] for chain in chains.values())
    if flops != int(head.group(2)):
        raise Missing(f"{path}: the chains hold {flops} flops, not {head.group(2)}")
    return {"chains": chains, "results": results, "flops": flops, "cycles": int(cycles.group(1))}


def read_top(path):
    """Small-top check of one corner's view: slack rows and faults."""
    text = read_text(path)
    tolerance = float(match(r"tolerance ([\d.]+) ps", text, path).group(1))
    rows = re.findall(r"^\S.*\s(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", text, re.M)
    if not rows:
        raise Missing(f"{path}: no slack rows")
    faults = int(match(r"(?m)^(\d+) faults$", text, path).group(1))
    return {"tolerance": tolerance, "count": len(rows), "worst": max(abs(float(row[3])) for row in rows),
            "faults": faults}


def macro_masters(signoff):
    """Macro masters that the sign-off's macro check compares with their LEF."""
    masters = [item["name"][4:] for item in signoff.check("macros").get("items", [])
               if item.get("name", "").startswith("lef/")]
    if not masters:
        raise Missing(f"{signoff.path}: check 'macros' names no master")
    return set(masters)


def read_macros(path, masters):
    """Instances of the macro masters in a DEF: master, place in um and orientation."""
    units = None
    macros = {}
    ended = False
    statement = ""
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}") from None
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                ended = True
                break

            # Most components take one line, and only those of a macro master are read.
            if not statement and line.rstrip().endswith(";") and not any(master in line for master in masters):
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-" or words[2] not in masters:
                continue
            name = words[1].replace("\\", "")
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if not placed:
                raise Missing(f"{path}: macro {name} is not placed")
            macros[name] = {"master": words[2], "x": int(placed.group(1)), "y": int(placed.group(2)),
                            "orientation": placed.group(3)}
    if units is None:
        raise Missing(f"{path}: no UNITS DISTANCE MICRONS")
    if not ended:
        raise Missing(f"{path}: no END COMPONENTS")
    if not macros:
        raise Missing(f"{path}: no instance of {', '.join(sorted(masters))}")
    for macro in macros.values():
        macro["x"] /= units
        macro["y"] /= units
    return macros


def macro_counts(macros):
    counts = {}
    for macro in macros.values():
        counts[macro["master"]] = counts.get(macro["master"], 0) + 1
    return counts


def macro_memory(name):
    """Destination and memory of a macro instance, from its name."""
    found = re.match(r"^g_dest\[(\d+)\]\.(u_stage|u_board)\.", name)
    if not found:
        raise Missing(f"macro {name} lies in neither a staging memory nor a scoreboard")
    return int(found.group(1)), {"u_stage": "staging", "u_board": "scoreboard"}[found.group(2)]


# ============================================================================
# Build
# ============================================================================

class Build:
    def __init__(self, root, hold, extra=()):
        self.root = root
        self.hold = hold
        self.outside = os.path.realpath(hold) != os.path.realpath(root)
        self.cache = {}
        self.signoff = {}
        for name, signoff, _, _ in LEVELS + tuple(extra):
            self.signoff[name] = SignOff(self.path(f"{signoff}/report.json"), name)

    def path(self, relative):
        return os.path.join(self.root, relative)

    def level(self, name):
        return next(level for level in LEVELS + (GRADE, TALL, RF64) if level[0] == name)

    def grade_signoff(self):
        return self.cached(("signoff", GRADE[0]),
                           lambda: SignOff(self.path(f"{GRADE[1]}/report.json"), GRADE[0]))

    def figures(self, name, relative):
        return Figures(self.path(f"{self.level(name)[2]}/{relative}"))

    def cached(self, key, read):
        if key not in self.cache:
            self.cache[key] = read()
        return self.cache[key]

    def handoff(self, name):
        return self.cached(("handoff", name), lambda: Figures(self.path(f"handoff/{name}/work/handoff_check.rpt")))

    def top(self, name, corner):
        return self.cached(("top", name, corner),
                           lambda: read_top(self.path(f"handoff/{name}/work/handoff_top_{corner}.rpt")))

    def scan(self, name):
        return self.cached(("scan", name), lambda: read_scan(self.path(f"{self.level(name)[3]}/run/scan_shift.rpt")))

    def hold_cells(self, name):
        return self.cached(("hold", name), lambda: self.read_hold_cells(name))

    def read_hold_cells(self, name):
        layout = self.level(name)[2]
        counts = read_hold(os.path.join(self.hold, f"{layout}/reports/hold_cells.rpt"))
        instances = count_hold_cells(self.path(f"{self.level(name)[1]}/power/instances.tsv"))
        if instances != counts["total"]:
            raise Missing(f"{name}: the hold report counts {counts['total']} HB cells, "
                          f"the sign-off's instances {instances}")
        return counts

    def macros(self, name):
        return self.cached(("macros", name), lambda: read_macros(
            self.path(f"{self.level(name)[2]}/final/fred.def"), macro_masters(self.signoff[name])))

    def tree_path(self, name, clock, kind, corner):
        """Least and greatest entry of a clock tree arc of a Liberty view."""
        report = self.handoff(name)
        for line in report.lines:
            words = line.split()
            if words[:4] == [clock, "-", kind, "late"]:
                spans = words[4:]
                break
        else:
            raise Missing(f"{report.path}: no arc '{clock} - {kind}'")
        if len(spans) != len(CORNERS):
            raise Missing(f"{report.path}: arc '{clock} - {kind}' has {len(spans)} corners")
        span = spans[CORNERS.index(corner)]
        return match(r"^(-?[\d.]+)\.\.(-?[\d.]+)$", span, f"{report.path}: {clock} {kind}").groups()


# ============================================================================
# Formats
# ============================================================================

def ps(nanoseconds):
    return f"{nanoseconds * 1000:.1f}"


def signed_ps(nanoseconds):
    return f"{nanoseconds * 1000:+.1f}"


def trimmed_ps(nanoseconds):
    return f"{nanoseconds * 1000:.2f}".rstrip("0").rstrip(".")


def count(value):
    return f"{int(value):,}"


def fixed(value, places):
    return f"{value:,.{places}f}"


def table(header, body, blanks=False):
    # A blank cell stands for "does not apply" where the caller allows it. The
    # first column is never blank, because such a row continues the one above.
    for row in body:
        filled = row[:1] if blanks else row
        if len(row) != len(header) or not all(cell.strip() for cell in filled):
            raise Missing(f"table '{header[0]}': a row has a blank cell: {row}")
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


class Writer:
    def __init__(self, run, commit, source="make integration-tables with flow/integration_tables.py"):
        self.run = run
        self.commit = commit
        self.source = source
        self.tag = f"run {run} at {commit}"

    def block(self, tables, blanks=False):
        lines = [f".. Generated by {self.source} from the reports of {self.tag}. Do not edit.", ""]
        for intro, title, header, body in tables:
            lines += textwrap.fill(intro.replace("RUN", self.tag), 78, break_on_hyphens=False).split("\n")
            lines += ["", f".. table:: {title}, {self.tag}", ""]
            lines += table(header, body, blanks)
            lines.append("")
        return lines[:-1]


# ============================================================================
# Tables
# ============================================================================

def verdicts(build, names=NAMES):
    body = []
    for name in names:
        signoff = build.signoff[name]
        statuses = [check.get("status") for check in signoff.report["checks"].values()]
        for check, status in zip(signoff.report["checks"], statuses):
            if status not in ("pass", "fail", "n/a"):
                raise Missing(f"{signoff.path}: check '{check}' has no verdict ({status})")
        handoff = build.handoff(name).last(r"^(\d+) faults$").group(1)
        handoff_faults = int(handoff) + sum(build.top(name, corner)["faults"] for corner in CORNERS)
        floorplan = build.figures(name, "reports/floorplan_check_routed.rpt").last(r"^(\d+) faults$").group(1)
        scan = build.scan(name)
        wrong = sum(result[1] for result in scan["results"].values())
        unknown = sum(result[2] for result in scan["results"].values())
        body.append([name, signoff.report["verdict"], str(statuses.count("pass")), str(statuses.count("fail")),
                     str(statuses.count("n/a")), count(handoff_faults), floorplan, f"{wrong}, {unknown}"])
    return [("The verdicts of RUN are listed below. The checks are those of the sign-off's report "
             "(report.json), followed by the faults of the hand-off check (handoff_check.rpt and "
             "the three small-top reports), of the routed floorplan check (floorplan_check_routed.rpt) "
             "and the wrong and unknown bits of the scan shift (scan_shift.rpt).",
             "Verdicts",
             ["Level", "Sign-off", "Passed", "Failed", "Not applicable", "Hand-off faults",
              "Floorplan faults", "Shift wrong, unknown"], body)]


def handoff(build, names=NAMES):
    rows = [("Abstract size (um)", lambda name: build.handoff(name).value("abstract size (um)").group(1)),
            ("Die size (um)", lambda name: build.handoff(name).value("die size (um)").group(1)),
            ("Abstract pins", lambda name: build.handoff(name).value("abstract pins").group(1)),
            ("Signal pins by layer", lambda name: build.handoff(name).value("signal pins by layer").group(1)),
            ("VDD pin", lambda name: build.handoff(name).value("supply pin VDD").group(1)),
            ("VSS pin", lambda name: build.handoff(name).value("supply pin VSS").group(1)),
            ("Obstruction shapes", lambda name: count(build.handoff(name).value(
                "obstruction shapes", r"^(\d+) on ").group(1))),
            ("Delay tables compared", lambda name: build.handoff(name).value(
                "tables compared across corners", r"^(\d+, \d+ not shorter at \w+)$").group(1))]
    for corner in CORNERS:
        rows.append((f"Top slacks at {corner}, largest difference",
                     lambda name, corner=corner: "{count}, {worst:.2f} ps".format(**build.top(name, corner))))
    tolerance = {build.top(name, corner)["tolerance"] for name in names for corner in CORNERS}
    if len(tolerance) != 1:
        raise Missing(f"the small-top reports use tolerances {sorted(tolerance)}")
    body = [[label] + [value(name) for name in names] for label, value in rows]
    return [("The hand-off check of each level in RUN gave the figures below (handoff_check.rpt). "
             "The top slacks are counted at each corner with their largest difference from the flat "
             "sign-off (handoff_top_SS.rpt and its twins).",
             "Hand-off check", ["Figure"] + list(names), body)]


def outline(build, names=NAMES):
    def die(name):
        signoff = build.signoff[name]
        return f"{signoff.figure('die_width_um'):.3f} x {signoff.figure('die_height_um'):.3f}"

    def core(name):
        signoff = build.signoff[name]
        return f"{signoff.figure('core_width_um'):.3f} x {signoff.figure('core_height_um'):.3f}"

    rows = [("Die (um)", die),
            ("Die area (um2)", lambda name: fixed(build.signoff[name].figure("die_area_um2"), 1)),
            ("Core (um)", core),
            ("Core area (um2)", lambda name: fixed(build.signoff[name].figure("core_area_um2"), 1)),
            ("Macro area (um2)", lambda name: fixed(build.signoff[name].figure("macro_area_um2"), 1)),
            ("Cell area (um2)", lambda name: fixed(build.signoff[name].figure("cell_area_um2"), 1)),
            ("Utilization", lambda name: f"{build.signoff[name].figure('utilisation_pct'):.2f}%")]
    body = [[label] + [value(name) for name in names] for label, value in rows]
    return [("The outline and areas of each level in RUN are listed below, from the sign-off "
             "(report.json).", "Outline", ["Figure"] + list(names), body)]


def layout(build):
    def wires(name):
        signoff = build.signoff[name]
        return ", ".join(fixed(signoff.figure(f"wire_length_{layer}_um"), 0) for layer in ("M1", "M8", "M9"))

    def share(name, check, item, pattern):
        part, whole = build.signoff[name].item(check, item, pattern).groups()
        return f"{count(part)} of {count(whole)}"

    rows = [("Signal nets open", lambda name: share(name, "routing", "opens", r"^(\d+) of (\d+) signal nets open$")),
            ("Nets above M7", lambda name: build.signoff[name].item(
                "routing", "top_layer", r"^(\d+) nets above M7$").group(1)),
            ("Signal wire on M1, M8, M9 (um)", wires),
            ("Router violations", lambda name: count(build.signoff[name].figure("router_violations"))),
            ("DRC windows run", lambda name: "{} of {}".format(*build.signoff[name].note(
                "drc", r"ran on (\d+) of the die's (\d+) windows").groups())),
            ("DRC violations", lambda name: count(build.signoff[name].figure("drc_violations"))),
            ("Stock markers, not judged", lambda name: "{} in {} rules".format(
                count(build.signoff[name].figure("drc_stock_markers")),
                build.signoff[name].note("drc", r"markers lie in (\d+) rules").group(1))),
            ("LVS nets open", lambda name: share(name, "lvs", "opens", r"^(\d+) of (\d+) nets open$")),
            ("LVS shorts", lambda name: build.signoff[name].item("lvs", "shorts", r"^(\d+) shorts$").group(1)),
            ("Ports without label", lambda name: share(name, "lvs", "ports", r"^(\d+) of (\d+) ports"))]
    body = [[label] + [value(name) for name in NAMES] for label, value in rows]
    return [("The routing, DRC and LVS checks of the sign-off gave the figures below in RUN "
             "(report.json).", "Routing, DRC and LVS", ["Figure"] + NAMES, body)]


def ir(build, names=NAMES):
    body = []
    for name in names:
        signoff = build.signoff[name]
        for rail in ("VDD", "VSS"):
            found = signoff.item("ir", f"drop/{rail}",
                                 r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([^)]+)\)$")
            points = signoff.note("ir", rf"{rail} at the (\d+) points").group(1)
            body.append([name, rail, f"{float(found.group(1)):.2f}%", found.group(3), f"{found.group(2)}%",
                         points, f"``{found.group(4)}`` ({found.group(5)})"])
    return [("The static IR drop of each rail in RUN is listed below, from the sign-off's IR check "
             "(report.json), with the number of ideal feed points and the worst point.",
             "Static IR drop", ["Level", "Rail", "Drop", "mV", "Limit", "Feed points", "Worst point"], body)]


def power_run(build, names=NAMES):
    """Bench run, mode and corner of the power of every level."""
    runs = {build.signoff[name].item("power", "total", r"^[\d.]+ mW on the run (\S+), mode (\w+), corner (\w+)$")
            .groups() for name in names}
    if len(runs) != 1:
        raise Missing(f"the levels' power comes from different runs: {sorted(runs)}")
    return runs.pop()


def power(build, names=NAMES):
    body = []
    for name in names:
        signoff = build.signoff[name]
        body.append([name] + [fixed(signoff.figure(key), 2) for key in
                              ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                               "macro_power_mw", "leakage_power_mw")])
    for row in body:
        if abs(sum(float(cell.replace(",", "")) for cell in row[2:6]) - float(row[1].replace(",", ""))) > 0.02:
            raise Missing(f"{row[0]}: the power groups do not add up to the total {row[1]} mW")
    test, mode, corner = power_run(build, names)
    return [(f"The power of each level in RUN is listed below in mW, at corner {corner} in mode {mode} "
             f"with the activity of the bench run {test} (report.json). The total is the sum of the "
             f"clock tree, sequential, combinational and macro groups, and the leakage is part of it.",
             f"Power at {corner} (mW)",
             ["Level", "Total", "Clock tree", "Sequential", "Combinational", "Macros", "Leakage"], body)]


def port_skew(build, name, mode, corner, clock):
    return build.signoff[name].item(
        "clocks", f"port_skew/{mode}/{corner}/{clock}",
        r"^([\d.]+) ns \(at most ([\d.]+)\), .*; \d+ of (\d+) port registers over$").groups()


def clock_budgets(build):
    body = []
    for name in NAMES:
        signoff = build.signoff[name]
        for clock in CLOCKS:
            row = [name, clock, trimmed_ps(signoff.figure(f"period_{clock}_ns"))]
            for mode in MODES:
                _, limit, registers = port_skew(build, name, mode, "SS", clock)
                row += [count(registers), trimmed_ps(float(limit))]
            body.append(row)
    return [("The clock budgets that the sign-off held each level to in RUN are listed below in ps "
             "(report.json): the period of mode func, and the number of port registers and the largest "
             "distance that the check allows between a port register and their mean clock arrival in "
             "each mode. Mode scan counts every register on a chain as a port register.",
             "Clock budgets",
             ["Level", "Clock", "Period", "Port regs (func)", "Skew limit (func)", "Port regs (scan)",
              "Skew limit (scan)"], body)]


def insertion(build):
    body = []
    for name in NAMES:
        for clock in CLOCKS:
            for corner in CORNERS:
                shortest = build.tree_path(name, clock, "min_clock_tree_path", corner)
                longest = build.tree_path(name, clock, "max_clock_tree_path", corner)
                mean = build.signoff[name].figure(f"clock_arrival_{clock}_func_{corner}_ns")
                body.append([name, clock, corner, " to ".join(shortest), " to ".join(longest), ps(mean)])
    return [("The insertion delay of each clock in RUN is listed below in ps. The shortest and longest "
             "paths are the rise arcs min_clock_tree_path and max_clock_tree_path of the level's "
             "Liberty views, from the least to the greatest entry of their tables, as the hand-off "
             "check reports them (handoff_check.rpt). The least entry is at the smallest input "
             "transition. The mean is the sign-off's mean arrival at the port registers in mode func "
             "(report.json).",
             "Insertion delay (ps)", ["Level", "Clock", "Corner", "Shortest", "Longest", "Mean"], body)]


def skew(build, names=NAMES):
    body = []
    for name in names:
        for clock in CLOCKS:
            for mode in MODES:
                values = [port_skew(build, name, mode, corner, clock) for corner in CORNERS]
                body.append([name, clock, mode] + [ps(float(value[0])) for value in values])
    return [("The largest distance of a port register from the mean clock arrival is listed below in ps "
             "for RUN, from the sign-off's clock check (report.json). The limits are those of the clock "
             "budgets.", "Skew at the port registers (ps)", ["Level", "Clock", "Mode", "SS", "TT", "FF"], body)]


def slew(build, names=NAMES):
    body = []
    for name in names:
        signoff = build.signoff[name]
        clock = signoff.item("clocks", "slew/func/TT",
                             r"^([\d.]+) ps \(at most ([\d.]+)\), (\S+); \d+ of (\d+) pins over$")
        pin = signoff.item("electrical", "slew/func/SS",
                           r"^\d+ pins over; worst (\S+) ([\d.]+) ns \(at most ([\d.]+)\)$")
        body.append([name, count(clock.group(4)), f"{float(clock.group(1)):.1f}", f"``{clock.group(3)}``",
                     ps(float(pin.group(2))), f"``{pin.group(1)}``"])
        limits = (clock.group(2), pin.group(3))
    return [("The worst clock-pin slew at TT and the worst slew of any pin at SS in RUN are listed below "
             f"in ps, from the sign-off's clock and electrical checks (report.json). Their limits are "
             f"{float(limits[0]):g} ps and {trimmed_ps(float(limits[1]))} ps.",
             "Slew (ps)", ["Level", "Clock pins", "Clock pin, TT", "Worst clock pin", "Any pin, SS", "Worst pin"],
             body)]


def chains(build, names=NAMES):
    scans = {name: build.scan(name) for name in names}
    numbers = sorted(scans[names[0]]["chains"])
    for name in names:
        if sorted(scans[name]["chains"]) != numbers:
            raise Missing(f"{name}: the scan shift report holds other chains than that of {names[0]}")
    lengths = [[str(chain)] + [str(scans[name]["chains"][chain]["flops"]) for name in names] for chain in numbers]
    mixed = []
    for name in names:
        for chain in numbers:
            entry = scans[name]["chains"][chain]
            if len(entry["clocks"]) > 1 or entry["lockup"]:
                if not entry["lockup"]:
                    raise Missing(f"{name}: chain {chain} holds two clocks and no lockup latch")
                mixed.append([name, str(chain)] + [str(entry["clocks"].get(clock, 0)) for clock in CLOCKS]
                             + [f"``{entry['lockup']}``"])
    shift = []
    for name in names:
        scan = scans[name]
        flops = [entry["flops"] for entry in scan["chains"].values()]
        results = scan["results"].values()
        shift.append([name, str(len(flops)), count(scan["flops"]), f"{min(flops)} to {max(flops)}",
                      count(scan["cycles"]), count(sum(result[0] for result in results)),
                      str(sum(result[1] for result in results)), str(sum(result[2] for result in results))])
    return [("The flip-flops on each chain in RUN are listed below, from the scan shift check of the "
             "final netlist of each level (scan_shift.rpt).",
             "Scan chain lengths (flip-flops)", ["Chain"] + list(names), lengths),
            ("The chains that hold flip-flops of both clocks are listed below with the lockup latch "
             "between the two parts, from the same reports of RUN.",
             "Chains of both clocks", ["Level", "Chain"] + list(CLOCKS) + ["Lockup latch"], mixed),
            ("The scan shift simulation of RUN shifted every chain of each level as listed below.",
             "Scan shift", ["Level", "Chains", "Flip-flops", "Per chain", "Cycles", "Bits checked", "Wrong",
                            "Unknown"], shift)]


def flops(build):
    def chained(name):
        return build.figures(name, "reports/floorplan_check_routed.rpt").value(
            "chains", r"^\d+, \d+ to \d+ flops, (\d+) in all$").group(1)

    rows = [("Registers (sign-off)", lambda name: count(build.signoff[name].figure("registers"))),
            ("Flip-flops on the chains (floorplan check)", lambda name: count(chained(name))),
            ("Flip-flops on the chains (scan shift)", lambda name: count(build.scan(name)["flops"])),
            ("Spare groups (floorplan check)", lambda name: build.figures(
                name, "reports/floorplan_check_routed.rpt").value("spare groups").group(1))]
    body = [[label] + [value(name) for name in NAMES] for label, value in rows]
    return [("The flip-flops of each level in RUN are counted below: the registers that the sign-off "
             "counts (report.json), and the flip-flops on the scan chains as the routed "
             "floorplan check (floorplan_check_routed.rpt) and the scan shift (scan_shift.rpt) count "
             "them, spare flip-flops included.", "Flip-flops", ["Figure"] + NAMES, body)]


def hold(build):
    counts = {name: build.hold_cells(name) for name in NAMES}
    body = [["total"] + [count(counts[name]["total"]) for name in NAMES]]
    body += [[load] + [count(counts[name][load]) for name in NAMES] for load in HOLD_LOADS]
    intro = ("The hold cells (HB) of each level in RUN are listed below by the pin that they serve, from "
             "the hold report of the routed database (hold_cells.rpt). The totals equal the HB cells "
             "among the instances of the sign-off's power analysis.")
    if build.outside:
        intro += (" The run did not write the hold reports, so they were written afterwards from its "
                  "routed databases by make integration-hold-reports.")
    return [(intro, "Hold cells by load", ["Load"] + NAMES, body)]


def hold_units(build):
    layout = build.level("fred")[2]
    columns, rows, total = read_hold_units(os.path.join(build.hold, f"{layout}/reports/hold_cells.rpt"))
    if total[-1] != build.hold_cells("fred")["total"]:
        raise Missing(f"fred: the unit pairs count {total[-1]} HB cells, the load section another number")
    shown = [row for row in rows if row[2][-1] >= 10]
    rest = [row for row in rows if row[2][-1] < 10]
    body = [[launch, capture] + [count(value) for value in values] for launch, capture, values in shown]
    body.append([f"{len(rest)} other pairs", "any"] +
                [count(sum(row[2][column] for row in rest)) for column in range(len(columns))])
    body.append(["total", "all"] + [count(value) for value in total])
    intro = ("The hold cells of fred in RUN are listed below by the unit of the register, macro or port "
             "that launches the path they delay and the unit that captures it, from the same hold report. "
             "Pairs with fewer than 10 cells are summed in one row.")
    return [(intro, "Hold cells of fred by launch and capture unit", ["Launch", "Capture"] + columns, body)]


def worst_path(paths):
    """Slack, start and end of the worst path among timing reports."""
    worst = None
    for path in paths:
        blocks = read_text(path).split("Startpoint: ")[1:]
        if not blocks:
            raise Missing(f"{path}: no path")
        for block in blocks:
            start = block.split()[0]
            end = match(r"Endpoint: (\S+)", block, f"{path}: endpoint").group(1)
            slack = float(match(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, f"{path}: slack").group(1))
            if worst is None or slack < worst[0]:
                worst = (slack, start, end)
    return worst


def grade_figures(build, name, signoff):
    level = build.level(name)
    routed = build.figures(name, "reports/floorplan_check_routed.rpt")
    timing = build.path(f"{level[1]}/timing")
    setup = worst_path([f"{timing}/func/SS/setup.rpt"])
    hold = worst_path([f"{timing}/{mode}/{corner}/hold.rpt" for mode in MODES for corner in ("SS", "FF")])
    if abs(setup[0] - signoff.figure("setup_slack_func_SS_ns")) > 0.0005:
        raise Missing(f"{timing}/func/SS/setup.rpt: worst path {setup[0]} is not the figure's")
    if abs(hold[0] - signoff.figure("hold_slack_ns")) > 0.0005:
        raise Missing(f"{timing}: worst hold path {hold[0]} is not the figure's")
    counts = build.hold_cells(name)
    chains = build.scan(name)
    return {
        "Period of clk_core": f"{ps(signoff.figure('period_clk_core_ns'))} ps",
        "Worst setup, func SS": f"{signed_ps(setup[0])} ps",
        "Setup path, start": f"``{setup[1]}``",
        "Setup path, end": f"``{setup[2]}``",
        "Worst hold, both modes, SS and FF": f"{signed_ps(hold[0])} ps",
        "Hold path, start": f"``{hold[1]}``",
        "Hold path, end": f"``{hold[2]}``",
        "Cells placed": count(signoff.figure("placed_cells")),
        "Cell area": f"{count(round(signoff.figure('cell_area_um2')))} um2",
        "Utilization, routed": f"{fixed(signoff.figure('utilisation_pct'), 2)}%",
        "SLVT share, routed": routed.value("SLVT share", r"^([\d.]+ %)").group(1).replace(" ", ""),
        "Power at TT, workload": f"{fixed(signoff.figure('power_mw'), 2)} mW",
        "Leakage at TT": f"{fixed(signoff.figure('leakage_power_mw'), 3)} mW",
        "Clock tree power at TT": f"{fixed(signoff.figure('clock_power_mw'), 2)} mW",
        "Hold cells (HB)": count(counts["total"]),
        **{f"Hold cells on {load} pins": count(counts[load]) for load in HOLD_LOADS if load != "unloaded"},
        "Port-register skew, func SS": "{} ps".format(fixed(float(signoff.item(
            "clocks", "port_skew/func/SS/clk_core",
            r"^([\d.]+) ns \(at most [\d.]+\), ").group(1)) * 1000, 1)),
        "Clock-pin slew at TT": f"{fixed(signoff.figure('clock_slew_ps'), 1)} ps",
        "Static IR drop, worst rail": f"{fixed(signoff.figure('ir_drop_pct'), 2)}%",
        "Wire length": f"{count(round(signoff.figure('wire_length_um')))} um",
        "Scan chains": "{} chains, {} to {} flops".format(
            len(chains["chains"]), min(chain["flops"] for chain in chains["chains"].values()),
            max(chain["flops"] for chain in chains["chains"].values())),
    }


def grade(build):
    base = grade_figures(build, "fred", build.signoff["fred"])
    fast = grade_figures(build, GRADE[0], build.grade_signoff())
    body = [[figure, base[figure], fast[figure]] for figure in base]
    return [("The two grades of the block in RUN are compared below. Setup is read at SS in mode func and "
             "hold at SS and FF in both modes, each with the path that limits it. All figures come from the "
             "sign-off (report.json and its timing reports) but the SLVT share (floorplan_check_routed.rpt), "
             "the hold cells (hold_cells.rpt) and the chains (scan_shift.rpt).",
             "fred and fred_fast", ["Figure", "fred", "fred_fast"], body)]


def eco(build):
    place = build.figures("fred_eco", "reports/eco_place.rpt")
    route = build.figures("fred_eco", "reports/eco_route.rpt")
    rounds = sorted(glob.glob(build.path("eco/reports/*_eco_repair/eco_repair.rpt")),
                    key=lambda path: int(re.match(r"(\d+)_", os.path.basename(os.path.dirname(path))).group(1)))
    if not rounds:
        raise Missing(f"{build.path('eco/reports')}: no repair round (N_eco_repair/eco_repair.rpt)")
    rows = [("Cells added by the netlist patch", count(place.number("cells added"))),
            ("Flip-flops among them", count(place.number("flops added"))),
            ("Clock leaves that took them", count(place.number("plain leaves used"))),
            ("Largest legalization move (um)", place.value("largest legalization move (um)").group(1)),
            ("Nets routed by the ECO route", count(route.number("changed nets"))),
            ("Held nets", count(route.number("held nets"))),
            ("Frozen nets routed again", count(route.number("frozen nets routed again"))),
            ("Held nets let go under new cells", count(route.number("held nets let go under new cells"))),
            ("Clock nets among them", count(route.number("of them clock nets"))),
            ("Nets left unrouted", count(route.number("changed nets left unrouted"))),
            ("Routing violations", count(route.number("routing violations")))]
    for number, path in enumerate(rounds, 1):
        repair = Figures(path)
        rows += [(f"Repair round {number}: worst hold before (ps)", repair.value("worst hold before (ps)").group(1)),
                 (f"Repair round {number}: cells added, resized",
                  f"{repair.number('cells added by repair')}, {repair.number('cells resized by repair')}"),
                 (f"Repair round {number}: nets routed again", count(repair.number("nets to route again")))]
    retention = build.figures("fred_eco", "reports/retention.rpt")
    rows += [("Frozen cells (taps among them)", "{} ({})".format(
                 count(retention.number("frozen cells")), count(retention.number("tap cells (among frozen)")))),
             ("Frozen cells moved, removed, resized", ", ".join(
                 str(retention.number(key)) for key in ("moved", "removed", "resized"))),
             ("Cells added in all", count(retention.number("added"))),
             ("Outline", retention.value("outline").group(1)),
             ("Pins", retention.value("pins").group(1)),
             ("Pin order", retention.value("pin order").group(1)),
             ("Macros", retention.value("macros").group(1)),
             ("Retention verdict", retention.last(r"^(RETENTION \w+)").group(1))]
    frozen = build.signoff["fred_eco"].check("frozen")
    if frozen["status"] not in ("pass", "fail"):
        raise Missing(f"{build.signoff['fred_eco'].path}: the frozen check did not run")
    for item in ("pins", "pin_order", "outline", "placement", "clock_tree"):
        changes = build.signoff["fred_eco"].item("frozen", item, r"^(\d+) changes$").group(1)
        rows.append((f"Frozen check, {item.replace('_', ' ')}", f"{changes} changes"))
    allowed = build.signoff["fred_eco"].note("frozen", r"clock_tree: frozen.except allows (\d+) changes").group(1)
    rows.append(("Frozen check, clock tree changes excepted", allowed))
    return [("The ECO of fred_eco in RUN gave the figures below, from the reports of its placement "
             "(eco_place.rpt), route (eco_route.rpt), repair rounds (eco_repair.rpt), the retention "
             "check (retention.rpt) and the sign-off's frozen check (report.json).",
             "ECO of fred_eco", ["Figure", "fred_eco"], [list(row) for row in rows])]


def levels(build):
    def slack(name, check):
        return signed_ps(float(build.signoff[name].item("slack", check, r"^(-?[\d.]+) ns").group(1)))

    def arrival(name, clock):
        return ps(build.signoff[name].figure(f"clock_arrival_{clock}_func_SS_ns"))

    def drop(name):
        drops = [build.signoff[name].item("ir", f"drop/{rail}", r"^([\d.]+) %").group(1) for rail in ("VDD", "VSS")]
        return ", ".join(f"{float(value):.2f}%" for value in drops)

    def chain_span(name):
        flops = [entry["flops"] for entry in build.scan(name)["chains"].values()]
        return f"{min(flops)} to {max(flops)}"

    placed = {name: int(build.signoff[name].figure("placed_cells")) for name in NAMES}
    below = {"fred": None, "fred_eco": "fred", "fred_metal": "fred_eco"}
    rows = [("Setup slack, func, SS", lambda name: slack(name, "setup/func/SS") + " ps"),
            ("Hold slack, worst", lambda name: signed_ps(build.signoff[name].figure("hold_slack_ns")) + " ps"),
            ("Port-register skew, clk_core, func, SS",
             lambda name: ps(float(port_skew(build, name, "func", "SS", "clk_core")[0])) + " ps"),
            ("Port-register skew, clk_core, scan, SS",
             lambda name: ps(float(port_skew(build, name, "scan", "SS", "clk_core")[0])) + " ps"),
            ("Mean clock arrival, clk_core, SS", lambda name: arrival(name, "clk_core") + " ps"),
            ("Mean clock arrival, clk_fabric, SS", lambda name: arrival(name, "clk_fabric") + " ps"),
            ("Longest clk_core path, SS, least entry",
             lambda name: build.tree_path(name, "clk_core", "max_clock_tree_path", "SS")[0] + " ps"),
            ("Clock-pin slew, worst, TT", lambda name: "{:.1f} ps".format(float(build.signoff[name].item(
                "clocks", "slew/func/TT", r"^([\d.]+) ps").group(1)))),
            ("Pin slew, worst, SS", lambda name: ps(float(build.signoff[name].item(
                "electrical", "slew/func/SS", r" ([\d.]+) ns \(").group(1))) + " ps"),
            ("Static IR drop, VDD and VSS", drop),
            (f"Power at {power_run(build)[2]} (in the macros)", lambda name: "{} mW ({} mW)".format(
                fixed(build.signoff[name].figure("power_mw"), 2),
                fixed(build.signoff[name].figure("macro_power_mw"), 2))),
            ("Cells, taps and fill aside", lambda name: count(placed[name])),
            ("Cells added to the level below", lambda name: "base" if below[name] is None
             else count(placed[name] - placed[below[name]])),
            ("Hold cells (HB)", lambda name: count(build.hold_cells(name)["total"])),
            ("Registers", lambda name: count(build.signoff[name].figure("registers"))),
            ("Cell area", lambda name: fixed(build.signoff[name].figure("cell_area_um2"), 0) + " um2"),
            ("Wire length", lambda name: fixed(build.signoff[name].figure("wire_length_um"), 0) + " um"),
            ("Scan chain lengths", chain_span)]
    body = [[label] + [value(name) for name in NAMES] for label, value in rows]
    return [("The figures of the three levels in RUN are compared below. Setup is that of mode func at "
             "SS, and hold the worst of both modes and every corner. All come from the sign-off "
             "(report.json) but the longest clock path (handoff_check.rpt), the hold cells "
             "(hold_cells.rpt) and the chains (scan_shift.rpt).",
             "Sign-off figures of the three levels", ["Figure"] + NAMES, body)]


def frozen_layers(path):
    """The [frozen] layers of a level's sign-off configuration."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"{path}: {error}")
    layers = config.get("frozen", {}).get("layers")
    if not layers:
        raise Missing(f"{path}: no [frozen] layers")
    return layers


def metal(build):
    edit = build.figures("fred_metal", "reports/metal_edit.rpt")
    route = build.figures("fred_metal", "reports/eco_route.rpt")
    check = build.figures("fred_metal", "reports/floorplan_check_routed.rpt")
    signoff = build.signoff["fred_metal"]
    rows = [("Flag flip-flop", "``{}`` on ``{}``".format(*edit.value("flag flop", r"^(\S+) \((\S+)\)$").groups())),
            ("Spares used", check.value("used spares", r"^(\d+) listed").group(1)),
            ("Changed nets", count(edit.number("changed nets"))),
            ("Held nets", count(route.number("held nets"))),
            ("Nets left unrouted", count(route.number("changed nets left unrouted"))),
            ("Routing violations", count(route.number("routing violations"))),
            ("Dead ends of cut branches", count(route.number("dead ends of cut branches")))]
    for item in ("base_layers", "pins", "pin_order", "outline", "clock_tree"):
        changes = signoff.item("frozen", item, r"^(\d+) changes$").group(1)
        rows.append((f"Frozen check, {item.replace('_', ' ')}", f"{changes} changes"))
    layers = frozen_layers("signoff/fred_metal.toml")
    for layer in layers:
        signoff.item("frozen", f"layer/{layer}", r"^0 changes$")
    rows.append(("Frozen check, layers with 0 changes", " ".join(layers)))
    return [("The metal change of fred_metal in RUN gave the figures below, from the reports of its "
             "netlist edit (metal_edit.rpt), route (eco_route.rpt), the routed floorplan check "
             "(floorplan_check_routed.rpt) and the sign-off's frozen check against the final fred_eco "
             "DEF (report.json).", "Metal change of fred_metal", ["Figure", "fred_metal"],
             [list(row) for row in rows])]


# ============================================================================
# fred_tall and fred_rf64
# ============================================================================

# Every table but the verdicts and the macros puts fred beside the level. A
# build without the level leaves these blocks as they stand (--tall no, --rf64 no).
def titled(tables, title):
    return [(intro, title, header, body) for intro, _, header, body in tables]


def level_verdicts(build, name):
    return titled(verdicts(build, [name]), f"Verdicts of {name}")


def level_handoff(build, name):
    return titled(handoff(build, ["fred", name]), f"Hand-off check of fred and {name}")


def level_outline(build, name):
    return titled(outline(build, ["fred", name]), f"Outline of fred and {name}")


def level_supply(build, name, basis=""):
    names = ["fred", name]
    drop, = ir(build, names)
    used, = power(build, names)
    corner = power_run(build, names)[2]
    return [(drop[0], f"Static IR drop of fred and {name}", drop[2], drop[3]),
            (used[0] + basis, f"Power of fred and {name} at {corner} (mW)", used[2], used[3])]


def level_clocks(build, name):
    names = ["fred", name]
    spread, = skew(build, names)
    slews, = slew(build, names)
    return [(spread[0], f"Skew at the port registers of fred and {name} (ps)", spread[2], spread[3]),
            (slews[0], f"Slew of fred and {name} (ps)", slews[2], slews[3])]


def level_chains(build, name):
    lengths, mixed, shift = chains(build, ["fred", name])
    return [(lengths[0], f"Scan chain lengths of fred and {name} (flip-flops)", lengths[2], lengths[3]),
            (mixed[0], f"Chains of both clocks, fred and {name}", mixed[2], mixed[3]),
            (shift[0], f"Scan shift of fred and {name}", shift[2], shift[3])]


def limits_macro_mw(name):
    """Power that the sign-off adds for each macro master, from the level's limits."""
    path = f"signoff/{name}.limits.toml"
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"{path}: {error}")
    values = limits.get("power", {}).get("macro_mw")
    if not isinstance(values, dict) or not values:
        raise Missing(f"{path}: no [power] macro_mw")
    return values


def macro_basis(build, names):
    """Per level, the macros by master with the power that the sign-off adds to
    each, their sum and the whole macro group of the power analysis."""
    basis = []
    for name in names:
        values = limits_macro_mw(name)
        counts = macro_counts(build.macros(name))
        for master in counts:
            if not isinstance(values.get(master), (int, float)):
                raise Missing(f"signoff/{name}.limits.toml: no macro_mw for {master}")
        added = sum(values[master] * number for master, number in counts.items())
        basis.append({"name": name, "counts": counts, "values": values, "added": added,
                      "group": build.signoff[name].figure("macro_power_mw")})
    return basis


def basis_sentence(build, names):
    parts = []
    for level in macro_basis(build, names):
        terms = " + ".join(f"{number} x {level['values'][master]:g} mW"
                           for master, number in sorted(level["counts"].items()))
        parts.append(f"{terms} = {fixed(level['added'], 2)} mW of the {fixed(level['group'], 2)} mW of "
                     f"{level['name']}")
    return ("The sign-off counts every macro at the power of full activity that the specification sets "
            "for the IR analysis, because the timing view of the macro that it reads has no internal "
            "power (specification, section 7). Of the macro power, " + " and ".join(parts)
            + " are this fixed figure, which does not follow the workload.")


def rf64_supply(build):
    basis = basis_sentence(build, ["fred", RF64[0]])
    return level_supply(build, RF64[0], " " + basis + " The read and write enables per macro per cycle with "
                        "which a chip can scale the macros to its own memory are listed in the release "
                        "notes, section 1.")


def rf64_macros(build):
    name = RF64[0]
    macros = build.macros(name)
    check = build.figures(name, "reports/floorplan_check_routed.rpt")
    listed = {master: int(number) for number, master in re.findall(
        r"(\d+) (\S+)", check.value("macros by master").group(1))}
    counts = macro_counts(macros)
    if listed != counts:
        raise Missing(f"{check.path}: the macros by master {listed} are not those of the final DEF {counts}")

    def order(entry):
        instance, macro = entry
        destination, memory = macro_memory(instance)
        return macro["master"], destination, memory != "staging", instance

    body = []
    for instance, macro in sorted(macros.items(), key=order):
        destination, memory = macro_memory(instance)
        body.append([macro["master"], str(destination), memory, f"``{instance}``", macro["orientation"],
                     f"{macro['x']:.3f}", f"{macro['y']:.3f}"])
    return [(f"The {len(macros)} macros of fred_rf64 in RUN are listed below by master and destination, "
             "with the orientation and the lower-left corner of each in the die, from the final DEF "
             "(fred.def). The count of each master equals that of the routed floorplan check "
             "(floorplan_check_routed.rpt).",
             "Macros of fred_rf64",
             ["Master", "Destination", "Memory", "Instance", "Orientation", "x (um)", "y (um)"], body)]


TALL_BLOCKS = {
    "tall-verdicts": lambda build: level_verdicts(build, TALL[0]),
    "tall-handoff": lambda build: level_handoff(build, TALL[0]),
    "tall-outline": lambda build: level_outline(build, TALL[0]),
    "tall-supply": lambda build: level_supply(build, TALL[0]),
    "tall-clocks": lambda build: level_clocks(build, TALL[0]),
    "tall-chains": lambda build: level_chains(build, TALL[0]),
}

RF64_BLOCKS = {
    "rf64-verdicts": lambda build: level_verdicts(build, RF64[0]),
    "rf64-handoff": lambda build: level_handoff(build, RF64[0]),
    "rf64-supply": rf64_supply,
    "rf64-clocks": lambda build: level_clocks(build, RF64[0]),
    "rf64-chains": lambda build: level_chains(build, RF64[0]),
    "rf64-macros": rf64_macros,
}


BLOCKS = {
    "verdicts": verdicts,
    "handoff": handoff,
    "outline": outline,
    "layout": layout,
    "ir": ir,
    "power": power,
    "clock-budgets": clock_budgets,
    "insertion": insertion,
    "skew": skew,
    "slew": slew,
    "chains": chains,
    "flops": flops,
    "hold": hold,
    "hold-units": hold_units,
    "grade": grade,
    "eco": eco,
    "levels": levels,
    "metal": metal,
}


# ============================================================================
# Document
# ============================================================================

def rewrite(doc, blocks, begin=BEGIN, end=END, kept=()):
    """Blocks named in kept may stand in the document and are left as they are."""
    text = read_text(doc).split("\n")
    places = {}
    open_name = None
    for index, line in enumerate(text):
        stripped = line.strip()
        if stripped.startswith(begin):
            name = stripped[len(begin):].strip()
            if open_name is not None:
                raise Missing(f"{doc}:{index + 1}: block '{name}' begins inside block '{open_name}'")
            if name not in blocks and name not in kept or name in places:
                raise Missing(f"{doc}:{index + 1}: block '{name}' is unknown or given twice")
            open_name, places[name] = name, [index, None]
        elif stripped.startswith(end):
            name = stripped[len(end):].strip()
            if name != open_name:
                raise Missing(f"{doc}:{index + 1}: end of block '{name}' where '{open_name}' is open")
            places[name][1] = index
            open_name = None
    if open_name is not None:
        raise Missing(f"{doc}: block '{open_name}' has no end")
    missing = sorted(set(blocks) - set(places))
    if missing:
        raise Missing(f"{doc}: no place for the blocks {', '.join(missing)}")
    output = []
    last = 0
    for name, (begin, end) in sorted(places.items(), key=lambda entry: entry[1][0]):
        if name in blocks:
            output += text[last:begin + 1] + [""] + blocks[name] + [""]
            last = end
    return "\n".join(output + text[last:])


def run_names(run, commit):
    """A run name and a commit hash, or the word pending before the release run."""
    return re.match(r"^[\w.-]+$", run) and re.match(r"^([0-9a-f]{7,40}|pending)$", commit)


def level_options(parser):
    parser.add_argument("--tall", choices=("yes", "no"), default="yes",
                        help="no for a build made before fred_tall, whose blocks are then left as they are")
    parser.add_argument("--rf64", choices=("yes", "no"), default="yes",
                        help="no for a build made before fred_rf64, whose blocks are then left as they are")


def extra_levels(options):
    return tuple(level for level, flag in ((TALL, options.tall), (RF64, options.rf64)) if flag == "yes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--hold", help="folder of the hold reports, the build unless given")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--doc", required=True)
    level_options(parser)
    options = parser.parse_args()

    if not run_names(options.run, options.commit):
        print(f"integration tables: run '{options.run}' or commit '{options.commit}' is not a run name and a hash")
        return 1
    writer = Writer(options.run, options.commit)
    makers = dict(BLOCKS)
    kept = ()
    for flag, level_blocks in ((options.tall, TALL_BLOCKS), (options.rf64, RF64_BLOCKS)):
        if flag == "yes":
            makers.update(level_blocks)
        else:
            kept += tuple(level_blocks)
    try:
        build = Build(options.build, options.hold or options.build, extra_levels(options))
        blocks = {name: writer.block(make(build)) for name, make in makers.items()}
        text = rewrite(options.doc, blocks, kept=kept)
    except Missing as error:
        print(f"integration tables: {error}")
        return 1

    # Written beside the notes and renamed, so a failed run leaves them as they were
    partial = options.doc + ".partial"
    with open(partial, "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(partial, options.doc)
    unread = [level for level, flag in (("fred_tall", options.tall), ("fred_rf64", options.rf64)) if flag == "no"]
    left = f", the blocks of {' and '.join(unread)} left as they were" if unread else ""
    print(f"integration tables: {len(blocks)} blocks of {writer.tag} from {options.build}, {options.doc}{left}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
