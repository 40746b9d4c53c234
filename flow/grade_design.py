#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_design.py
# Design file of a level from its speed grade
# ----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys

PS_PER_NS = 1000.0

# Grade variable of each clock's period
PERIODS = {"clk_core": "grade_core_period", "clk_fabric": "grade_fabric_period"}


def grade_periods(grade):
    environment = dict(os.environ, FLOW_GRADE=grade)
    result = subprocess.run(["tclsh", "flow/kit_files.tcl", *PERIODS.values()],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise ValueError(f"grade {grade}: {result.stderr.strip()}")
    values = result.stdout.split()
    if len(values) != len(PERIODS):
        raise ValueError(f"grade {grade} gives {len(values)} periods for {len(PERIODS)} clocks")
    return {port: float(value) / PS_PER_NS for port, value in zip(PERIODS, values)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="design file of fred")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        periods = grade_periods(options.grade)
        with open(options.base) as handle:
            design = json.load(handle)
        clocks = {clock["port"]: clock for clock in design["clocks"]}
        if set(clocks) != set(periods):
            raise ValueError(f"{options.base} has clocks {sorted(clocks)}, the grade {sorted(periods)}")
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"grade_design: {error}", file=sys.stderr)
        return 1

    # The bench runs at each clock's period, so the workload and the power
    # taken from it follow the grade.
    for port, period in periods.items():
        clocks[port]["period_ns"] = round(period, 6)
        clocks[port]["target_ns"] = round(period, 6)

    os.makedirs(os.path.dirname(options.output) or ".", exist_ok=True)
    with open(options.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    summary = ", ".join(f"{port} {period:g} ns" for port, period in periods.items())
    print(f"{options.output}: design file of grade {options.grade} ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
