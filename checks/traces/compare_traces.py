#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_traces.py
# Output port traces of two levels compared per run
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

# Exit codes: 0 every run equal, 1 some run differs, 2 a trace missing or cut
EQUAL, DIFFERENT, BROKEN = 0, 1, 2

CLOCKS = (("core", "clk_core"), ("fabric", "clk_fabric"))


class TraceError(Exception):
    pass


def read_trace(path):
    """Changes as (edge, port, value) in file order, and the last edge."""
    if not path.is_file():
        raise TraceError(f"{path}: missing")
    changes = []
    last_edge = None
    with path.open() as trace:
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "end" and len(fields) == 2:
                last_edge = int(fields[1])
                continue
            if last_edge is not None or len(fields) != 3:
                raise TraceError(f"{path}:{number}: unexpected line {line.strip()!r}")
            changes.append((int(fields[0]), fields[1], fields[2]))
    if last_edge is None:
        raise TraceError(f"{path}: no closing line, the run did not finish")
    if not changes:
        raise TraceError(f"{path}: no edge recorded")
    return changes, last_edge


def first_difference(reference, candidate):
    """The earliest edge and port at which the two port values part."""
    ports = []
    for edge, port, _ in reference[0] + candidate[0]:
        if edge == 1 and port not in ports:
            ports.append(port)
    order = {port: index for index, port in enumerate(ports)}
    values = [{}, {}]
    streams = [iter(reference[0]), iter(candidate[0])]
    pending = [next(stream, None) for stream in streams]
    while pending[0] is not None or pending[1] is not None:
        edge = min(change[0] for change in pending if change is not None)
        touched = set()
        for side in (0, 1):
            while pending[side] is not None and pending[side][0] == edge:
                _, port, value = pending[side]
                values[side][port] = value
                touched.add(port)
                pending[side] = next(streams[side], None)

        # Ports untouched at this edge were equal at the one before
        for port in sorted(touched, key=lambda name: order.get(name, len(order))):
            if values[0].get(port) != values[1].get(port):
                return edge, port, values[0].get(port, "none"), values[1].get(port, "none")
    if reference[1] != candidate[1]:
        edge = min(reference[1], candidate[1]) + 1
        return edge, "end of run", f"{reference[1]} edges", f"{candidate[1]} edges"
    return None


def shown(value):
    try:
        return f"0x{int(value, 16):x}"
    except ValueError:
        return value


def main():
    parser = argparse.ArgumentParser(description="Compare the output port traces of two levels.")
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--candidate", required=True, type=Path)
    parser.add_argument("--names", nargs=2, default=("reference", "candidate"))
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    status = EQUAL
    for run in args.runs:
        words = []
        for stem, clock in CLOCKS:
            try:
                reference = read_trace(args.reference / run / f"{stem}.trace")
                candidate = read_trace(args.candidate / run / f"{stem}.trace")
            except TraceError as error:
                words.append(f"ERROR {error}")
                status = max(status, BROKEN)
                continue
            difference = first_difference(reference, candidate)
            if difference is None:
                words.append(f"{clock} {reference[1]} edges equal")
                continue
            edge, port, left, right = difference
            words.append(f"DIFFERS at {clock} edge {edge}, {port}: "
                         f"{args.names[0]} {shown(left)}, {args.names[1]} {shown(right)}")
            status = max(status, DIFFERENT)
        print(f"{run:24} " + "; ".join(words))

    verdict = {EQUAL: "traces equal in every run", DIFFERENT: "traces differ",
               BROKEN: "traces could not be compared"}[status]
    print(f"{args.names[0]} against {args.names[1]}: {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
