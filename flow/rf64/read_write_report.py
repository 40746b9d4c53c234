# ----------------------------------------------------------------------------
# read_write_report.py
# Table of staging read and write paths
# ----------------------------------------------------------------------------

import argparse
import re
import sys

KINDS = ["read", "payload", "select", "write"]


def read_listing(path):
    notes = []
    paths = {}
    header = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("# "):
                notes.append(line[2:])
            elif header is None:
                header = line.split("\t")
            else:
                row = dict(zip(header, line.split("\t")))
                paths[(row["memory"], row["kind"])] = row
    if not paths:
        sys.exit(f"read/write report: {path} holds no path")
    return notes, paths


def short(memory):
    match = re.match(r"g_dest\[(\d+)\]\.u_stage\.u_ram_(p[01]_(?:lo|hi))$", memory)
    if not match:
        sys.exit(f"read/write report: {memory} is not a staging memory")
    return f"d{match.group(1)} {match.group(2)}"


def figure(paths, memory, kind, field):
    row = paths.get((memory, kind))
    if row is None:
        return "-"
    value = float(row[field])
    return f"{value:+.1f}" if field == "slack_ps" else f"{value:.0f}"


def rule(widths, mark="="):
    return " ".join(mark * width for width in widths)


def line(widths, values):
    return " ".join(f"{value:<{width}}" for width, value in zip(widths, values)).rstrip()


def main():
    parser = argparse.ArgumentParser(description="Table of staging read and write paths")
    parser.add_argument("level", help="listing of the level")
    parser.add_argument("base", help="listing of fred")
    parser.add_argument("report", help="report to write")
    arguments = parser.parse_args()

    level_notes, level = read_listing(arguments.level)
    base_notes, base = read_listing(arguments.base)
    memories = sorted({memory for memory, _ in level})
    if sorted({memory for memory, _ in base}) != memories:
        sys.exit("read/write report: the two listings name different staging memories")

    widths = [9, 7, 5, 6, 7, 7, 5, 6, 7, 5, 7, 7, 5]
    heading = ["memory", "read", "um", "bus", "payload", "select", "um",
               "write", "um", "bus", "fred rd", "fred pl", "um"]
    rows = []
    for memory in memories:
        rows.append([
            short(memory),
            figure(level, memory, "read", "slack_ps"), figure(level, memory, "read", "path_um"),
            figure(level, memory, "read", "bus_um"), figure(level, memory, "payload", "slack_ps"),
            figure(level, memory, "select", "slack_ps"), figure(level, memory, "select", "path_um"),
            figure(level, memory, "write", "slack_ps"), figure(level, memory, "write", "path_um"),
            figure(level, memory, "write", "bus_um"),
            figure(base, memory, "read", "slack_ps"), figure(base, memory, "payload", "slack_ps"),
            figure(base, memory, "read", "path_um"),
        ])

    def worst(paths, kind):
        values = [float(row["slack_ps"]) for (memory, each), row in paths.items() if each == kind]
        return f"{min(values):+.1f}" if values else "-"

    with open(arguments.report, "w") as report:
        report.write("Read and write paths of the staging memories\n\n")
        for note in level_notes:
            report.write(f"fred_rf64     {note}\n")
        for note in base_notes:
            report.write(f"fred          {note}\n")
        report.write(
            "\nSetup slack (ps) of the worst path of each kind and memory, and the length\n"
            "(um) of the global-route guides of every net the path runs on. read: from\n"
            "the macros' rdata_out to any endpoint (the head compare and slot-fold cone).\n"
            "payload: from rdata_out to a register within one cell (select copy or\n"
            "buffer). select: from the pair's read_source register. write: into the\n"
            "macros' wdata_in. bus: all rdata_out or wdata_in nets of the memory; a\n"
            "write net feeds both pairs' macros of its half, so it counts for both.\n"
            "fred rd, fred pl and their um: read and payload of fred's single macro.\n\n")
        report.write(rule(widths) + "\n" + line(widths, heading) + "\n" + rule(widths) + "\n")
        for row in rows:
            report.write(line(widths, row) + "\n")
        report.write(rule(widths) + "\n\n")
        report.write(f"worst         read {worst(level, 'read')}, payload {worst(level, 'payload')}, "
                     f"select {worst(level, 'select')}, write {worst(level, 'write')} ps; "
                     f"fred read {worst(base, 'read')}, payload {worst(base, 'payload')}, "
                     f"write {worst(base, 'write')} ps\n\n")
        report.write("Worst paths\n\n")
        for name, paths in (("fred_rf64", level), ("fred", base)):
            for kind in KINDS:
                chosen = [row for (memory, each), row in paths.items() if each == kind]
                if not chosen:
                    continue
                row = min(chosen, key=lambda each: float(each["slack_ps"]))
                report.write(f"{name:<10} {kind:<8} {float(row['slack_ps']):+.1f} ps, {row['cells']} cells, "
                             f"wire {row['wire_ps']} ps, {row['path_um']} um\n"
                             f"           {row['startpoint']} -> {row['endpoint']}\n")
    print(f"read/write report: {len(memories)} memories, {arguments.report}")


if __name__ == "__main__":
    main()
