#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_faults.py
# Builds with one broken report for the integration tables
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import sys

# Each case names the file it breaks, below the build or the hold folder,
# and the text that the generator's message must hold.
CASES = {
    "none":    (None, None, None),
    "signoff": ("build", "signoff-eco/report.json", "no check 'clocks'"),
    "layout":  ("build", "eco/reports/eco_place.rpt", "no line 'cells added'"),
    "hold":    ("hold", "metal/reports/hold_cells.rpt", "no section 'HB cells by load'"),
    "tall":    ("build", "signoff-tall/report.json", "no check 'ir'"),
    "rf64":    ("build", "signoff-rf64/report.json", "no check 'macros'"),
}


def shadow(source, target, relative):
    """Links every entry of source into target, but makes real folders
    along relative, so that the file at its end can be replaced."""
    os.makedirs(target)
    for entry in os.listdir(source):
        os.symlink(os.path.join(source, entry), os.path.join(target, entry))
    if relative is None:
        return
    head, _, rest = relative.partition("/")
    if not rest:
        os.unlink(os.path.join(target, head))
        return
    os.unlink(os.path.join(target, head))
    shadow(os.path.join(source, head), os.path.join(target, head), rest)


def broken(case, text):
    if case == "signoff":
        report = json.loads(text)
        del report["checks"]["clocks"]
        return json.dumps(report, indent=1)
    if case == "layout":
        return "".join(line for line in text.splitlines(True) if not line.startswith("cells added"))
    if case == "hold":
        return re.sub(r"(?ms)^HB cells by load.*?\n\n", "", text)
    if case == "tall":
        report = json.loads(text)
        del report["checks"]["ir"]
        return json.dumps(report, indent=1)
    if case == "rf64":
        report = json.loads(text)
        del report["checks"]["macros"]
        return json.dumps(report, indent=1)
    raise ValueError(case)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    options = parser.parse_args()

    where, relative, message = CASES[options.case]
    if os.path.exists(options.out):
        shutil.rmtree(options.out)
    roots = {"build": os.path.abspath(options.build), "hold": os.path.abspath(options.hold)}
    for name, root in roots.items():
        shadow(root, os.path.join(options.out, name), relative if name == where else None)
    if relative:
        with open(os.path.join(roots[where], relative), encoding="utf-8") as handle:
            text = handle.read()
        changed = broken(options.case, text)
        if changed == text:
            print(f"integration faults: case {options.case} left {relative} as it was")
            return 1
        with open(os.path.join(options.out, where, relative), "w", encoding="utf-8") as handle:
            handle.write(changed)
    print(message or "")
    return 0


if __name__ == "__main__":
    sys.exit(main())
