#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_faults.py
# Builds and run records with one broken file for the release notes
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import sys

from integration_faults import shadow

# Each case names the file it breaks, below the build, the hold folder, the
# run records or the folder of the activity file, and the text that the
# generator's message must hold. The activity case breaks the activity file
# itself, whatever its name.
CASES = {
    "none":      (None, None, None),
    "signoff":   ("build", "signoff-fast/report.json", "no check 'frozen'"),
    "floorplan": ("build", "fast/reports/floorplan.rpt", "no line 'utilization'"),
    "hold":      ("hold", "eco/reports/hold_cells.rpt", "no section 'HB cells by load'"),
    "record":    ("records", "signoff-120.rst", "no row 'Static IR drop'"),
    "tall":      ("build", "tall/margin/margin_grade.rpt", "no row 'worst (ps)'"),
    "rf64":      ("build", "signoff-rf64/report.json", "no check 'power'"),
    "activity":  ("activity", None, "no row 'fred_rf64 scoreboard'"),
}


def broken(case, text):
    if case == "signoff":
        report = json.loads(text)
        del report["checks"]["frozen"]
        return json.dumps(report, indent=1)
    if case == "floorplan":
        return "".join(line for line in text.splitlines(True) if not line.startswith("utilization"))
    if case == "hold":
        return re.sub(r"(?ms)^HB cells by load.*?\n\n", "", text)
    if case == "record":
        return "".join(line for line in text.splitlines(True) if not line.strip().startswith("Static IR drop"))
    if case == "tall":
        return "".join(line for line in text.splitlines(True) if not line.startswith("worst (ps)"))
    if case == "rf64":
        report = json.loads(text)
        del report["checks"]["power"]
        return json.dumps(report, indent=1)
    if case == "activity":
        return "".join(line for line in text.splitlines(True) if not line.startswith("fred_rf64\tscoreboard\t"))
    raise ValueError(case)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--records", required=True)
    parser.add_argument("--activity", help="activity file of the macros, for the cases of fred_rf64")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    options = parser.parse_args()

    where, relative, message = CASES[options.case]
    if os.path.exists(options.out):
        shutil.rmtree(options.out)
    roots = {"build": os.path.abspath(options.build), "hold": os.path.abspath(options.hold),
             "records": os.path.abspath(options.records)}
    if options.activity:
        roots["activity"] = os.path.dirname(os.path.abspath(options.activity))
    if where == "activity":
        if not options.activity:
            print(f"release faults: case {options.case} needs --activity")
            return 1
        relative = os.path.basename(options.activity)
    for name, root in roots.items():
        shadow(root, os.path.join(options.out, name), relative if name == where else None)
    if relative:
        with open(os.path.join(roots[where], relative), encoding="utf-8") as handle:
            text = handle.read()
        changed = broken(options.case, text)
        if changed == text:
            print(f"release faults: case {options.case} left {relative} as it was")
            return 1
        with open(os.path.join(options.out, where, relative), "w", encoding="utf-8") as handle:
            handle.write(changed)
    print(message or "")
    return 0


if __name__ == "__main__":
    sys.exit(main())
