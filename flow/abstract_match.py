#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_match.py
# Outline and pins of two abstracts compared
# ----------------------------------------------------------------------------

"""Exit 0 only if the two LEF abstracts have the same macro size and the
same pins, each with its direction, use and port shapes."""

import argparse
import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"abstract match: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"abstract match: {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines()]
        pins[match.group(1)] = [line for line in lines if line]
    if not pins:
        raise SystemExit(f"abstract match: {path} has no pin")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract that the other must match")
    parser.add_argument("abstract")
    options = parser.parse_args()

    reference_size, reference_pins = read_abstract(options.reference)
    size, pins = read_abstract(options.abstract)

    faults = []
    if size != reference_size:
        faults.append(f"size {size[0]} by {size[1]} um, {reference_size[0]} by {reference_size[1]} um in the reference")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} is not in the reference")
    for name in sorted(set(pins) & set(reference_pins)):
        if pins[name] != reference_pins[name]:
            faults.append(f"pin {name} differs in direction, use or shape")

    print(f"abstract {options.abstract}: {size[0]} by {size[1]} um, {len(pins)} pins")
    print(f"reference {options.reference}: {reference_size[0]} by {reference_size[1]} um, {len(reference_pins)} pins")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"ABSTRACT MISMATCH: {len(faults)} differences")
        return 1
    print("abstracts match in size and pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
