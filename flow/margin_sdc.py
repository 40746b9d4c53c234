#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# margin_sdc.py
# Functional constraints moved to another level's limits
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
import tomllib

# The constraints are in ps, as the kit's Liberty, and the limits in ns.
PS_PER_NS = 1000.0
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+(.*?)\s+-(max|min)\s+(\S+)\s+(.+?)\s*$")
CLOCK = re.compile(r"^(\s*create_clock\s+-name\s+(\S+)\s+-period\s+)(\S+)(\s.*)$")
UNCERTAINTY = re.compile(r"^(\s*set_clock_uncertainty\s+-(setup|hold)\s+)(\S+)(\s+\[get_clocks\s+(\{[^}]*\}|\S+)\].*)$")
BOUND = re.compile(r"^(\s*set_max_delay\s+)(\S+)(\s.*)$")
PORT_SET = re.compile(r"^\s*set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
SOURCE = re.compile(r"^\s*source\s+(\S+)")


class SdcError(Exception):
    pass


# ============================================================================
# Limits
# ============================================================================

def read_limits(path):
    with open(path, "rb") as handle:
        timing = tomllib.load(handle).get("timing")
    if not timing or "clock" not in timing or "port" not in timing:
        raise SdcError(f"{path} has no [timing] clocks and ports")
    return timing


def words(text):
    return text.strip("{}").split()


def picoseconds(value):
    return round(value * PS_PER_NS, 3)


def same(text, value):
    try:
        return abs(float(text) - value) < 1e-6
    except ValueError:
        return False


def written(value):
    return f"{value:g}"


def clock_entry(timing, name, mode):
    found = [entry for entry in timing["clock"] if name in entry["name"] and mode in entry["modes"]]
    if len(found) != 1:
        raise SdcError(f"clock {name} has {len(found)} limits in mode {mode}")
    return found[0]


def port_entry(timing, patterns, key, mode):
    """The limit entry that holds key for every port pattern, or None where
    the ports are budgeted in other modes only."""
    chosen = set()
    elsewhere = False
    for pattern in patterns:
        matches = [index for index, entry in enumerate(timing["port"])
                   if key in entry and any(fnmatch.fnmatchcase(pattern, glob) for glob in entry["name"])]
        here = [index for index in matches if mode in timing["port"][index]["modes"]]
        if len(here) > 1:
            raise SdcError(f"ports {pattern} match {len(here)} limits with {key} in mode {mode}")
        if here:
            chosen.add(here[0])
        elif matches:
            elsewhere = True
        else:
            raise SdcError(f"ports {pattern} match no limit with {key}")
    if chosen and elsewhere or len(chosen) > 1:
        raise SdcError(f"ports {' '.join(patterns)} fall under different limits")
    return timing["port"][chosen.pop()] if chosen else None


# ============================================================================
# Rewriting
# ============================================================================

def joined_lines(path):
    lines = []
    pending = ""
    with open(path) as handle:
        for line in handle.read().split("\n"):
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            lines.append(pending + line)
            pending = ""
    if pending:
        raise SdcError(f"{path} ends inside a continued line")
    return lines


def rewrite(lines, base, grade, mode):
    ports = {}
    changes = []
    confirmed = []
    kept = []
    old_periods = set()
    out = []

    # The value at group of match is checked against the base limit and, where
    # the grade differs, put in its place.
    def replaced(line, match, group, label, old, new):
        text = match.group(group)
        if not same(text, old):
            raise SdcError(f"{label} is {text} in the constraints and {written(old)} in the base limits")
        if old == new:
            confirmed.append(f"{label}: {text}")
            return line
        changes.append(f"{label}: {text} -> {written(new)}")
        start, end = match.span(group)
        return line[:start] + written(new) + line[end:]

    for line in lines:
        code = line.split("#", 1)[0]
        if not code.strip():
            out.append(line)
            continue

        match = SOURCE.match(code)
        if match and match.group(1).endswith(".sdc"):
            raise SdcError(f"sourced constraints {match.group(1)} would pass unchanged")

        match = PORT_SET.match(code)
        if match:
            ports[match.group(1)] = words(match.group(2))

        match = CLOCK.match(code)
        if match:
            name = match.group(2)
            old = picoseconds(clock_entry(base, name, mode)["period_ns"])
            new = picoseconds(clock_entry(grade, name, mode)["period_ns"])
            if old != new:
                old_periods.add(written(old))
            out.append(replaced(line, match, 3, f"period of {name}", old, new))
            continue

        match = UNCERTAINTY.match(code)
        if match:
            side = 0 if match.group(2) == "hold" else 1
            names = words(match.group(5))
            olds = {picoseconds(clock_entry(base, name, mode)["uncertainty_ns"][side]) for name in names}
            news = {picoseconds(clock_entry(grade, name, mode)["uncertainty_ns"][side]) for name in names}
            if len(olds) != 1 or len(news) != 1:
                raise SdcError(f"{match.group(2)} uncertainty of {' '.join(names)} differs between the clocks")
            out.append(replaced(line, match, 3, f"{match.group(2)} uncertainty of {' '.join(names)}",
                                olds.pop(), news.pop()))
            continue

        match = DELAY.match(code)
        if match:
            command, side, text, target = match.group(2, 4, 5, 6)
            key = "input_ns" if command == "set_input_delay" else "output_ns"
            if target.startswith("$"):
                if target[1:] not in ports:
                    raise SdcError(f"{command} names {target}, which is not set to ports before")
                patterns = ports[target[1:]]
            else:
                found = re.match(r"^\[get_ports\s+(\{[^}]*\}|\S+)\]$", target)
                if not found:
                    raise SdcError(f"{command} on {target} is not understood")
                patterns = words(found.group(1))
            index = 1 if side == "max" else 0
            entry = port_entry(base, patterns, key, mode)
            if entry is None:
                kept.append(f"{command} -{side} {text} on {target}")
                out.append(line)
                continue
            fresh = port_entry(grade, patterns, key, mode)
            if fresh is None:
                raise SdcError(f"ports {' '.join(patterns)} lose their {key} budget in mode {mode}")
            out.append(replaced(line, match, 5, f"{command} -{side} on {target}",
                                picoseconds(entry[key][index]), picoseconds(fresh[key][index])))
            continue

        match = BOUND.match(code)
        if match:
            out.append(replaced(line, match, 2, "set_max_delay", picoseconds(base["max_delay_ns"]),
                                picoseconds(grade["max_delay_ns"])))
            continue

        out.append(line)

    # A value of the old period left in a command belongs to a construct that
    # this script does not know, and would be timed at the old clock.
    for line in out:
        code = line.split("#", 1)[0]
        for token in re.findall(r"(?<![\w.])\d+(?:\.\d+)?(?![\w.])", code):
            if written(float(token)) in old_periods:
                raise SdcError(f"the old period {token} is left in: {line.strip()}")

    for name in {name for entry in grade["clock"] if mode in entry["modes"] for name in entry["name"]}:
        if not any(item.startswith(f"period of {name}:") for item in changes + confirmed):
            raise SdcError(f"no create_clock of {name} found")
    return out, changes, confirmed, kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--base", required=True, help="limits that the constraints follow now")
    parser.add_argument("--grade", required=True, help="limits to move them to")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        base = read_limits(options.base)
        grade = read_limits(options.grade)
        lines, changes, confirmed, kept = rewrite(joined_lines(options.sdc), base, grade, options.mode)
    except (SdcError, OSError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"margin_sdc: {error}", file=sys.stderr)
        return 1

    header = [
        f"# Generated by flow/margin_sdc.py from {options.sdc}, mode {options.mode},",
        f"# moved from {options.base} to {options.grade}. Do not edit.",
        "",
    ]
    with open(options.output, "w") as handle:
        handle.write("\n".join(header + lines))
    for change in changes:
        print(f"changed  {change}")
    for value in confirmed:
        print(f"same     {value}")
    for line in kept:
        print(f"kept     {line} (no budget in mode {options.mode})")
    print(f"{options.output}: {len(changes)} values changed, {len(confirmed)} the same, {len(kept)} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
