#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_activity.py
# Macro read and write enables per cycle, both levels
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

LEVELS = ("fred", "fred_rf64")
GROUPS = ("staging", "scoreboard")
DESTS = 4

# Instance path of the design in the bench, and of a counter in its macro
BENCH_PREFIX = "fred_tb.dut."
COUNTER_SUFFIX = ".u_activity"

TSV_HEADER = ("level", "group", "macros", "cycles", "reads_per_macro_per_cycle",
              "writes_per_macro_per_cycle", "max_reads_per_macro_per_cycle",
              "max_writes_per_macro_per_cycle")

FIELDS = ("run_reads", "run_writes", "window_reads", "window_writes")


class InputError(Exception):
    pass


# ============================================================================
# Expected macros
# ============================================================================

def staging_wrappers():
    return [f"g_dest[{dest}].u_stage.u_ram_p{pair}_{half}"
            for dest in range(DESTS) for pair in (0, 1) for half in ("lo", "hi")]


def expected_macros(level):
    """Macro paths below the design by group: a 128-word staging memory of
    fred_rf64 is a pair of 64-word macros, one for each source."""
    if level == "fred":
        staging = [f"{wrapper}.u_macro" for wrapper in staging_wrappers()]
        scoreboard = [f"g_dest[{dest}].u_board.u_ram.u_macro" for dest in range(DESTS)]
    else:
        staging = [f"{wrapper}.g_pair.u_macro_s{source}"
                   for wrapper in staging_wrappers() for source in (0, 1)]
        scoreboard = [f"g_dest[{dest}].u_board.u_ram.g_single.u_macro" for dest in range(DESTS)]
    return {"staging": staging, "scoreboard": scoreboard}


# ============================================================================
# Inputs
# ============================================================================

def number(text, where):
    try:
        value = int(text)
    except ValueError:
        raise InputError(f"{where}: count {text} is not a number") from None
    if value < 0:
        raise InputError(f"{where}: count {text} is negative")
    return value


def read_counts(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    counts = {"macros": {}, "window": None, "end": False}
    with path.open() as stream:
        for line_number, line in enumerate(stream, 1):
            where = f"{path}:{line_number}"
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if counts["end"]:
                raise InputError(f"{where}: line after the end line")
            key = fields[0]
            if key == "end" and len(fields) == 1:
                counts["end"] = True
            elif key in ("quads", "edges", "records", "quads_sent") and len(fields) == 2:
                counts[key] = number(fields[1], where)
            elif key == "window" and len(fields) == 8:
                try:
                    start_ns, end_ns = float(fields[3]), float(fields[4])
                except ValueError:
                    raise InputError(f"{where}: window times {fields[3]} {fields[4]} are not numbers") from None
                first, last, edges, marks, quads = (number(fields[index], where) for index in (1, 2, 5, 6, 7))
                counts["window"] = {"first": first, "last": last, "start_ns": start_ns, "end_ns": end_ns,
                                    "edges": edges, "marks": marks, "quads": quads}
            elif key == "macro" and len(fields) == 6:
                name = fields[1]
                if not (name.startswith(BENCH_PREFIX) and name.endswith(COUNTER_SUFFIX)):
                    raise InputError(f"{where}: counter {name} is not in a macro of the design")
                name = name[len(BENCH_PREFIX):-len(COUNTER_SUFFIX)]
                if name in counts["macros"]:
                    raise InputError(f"{where}: macro {name} recorded twice")
                counts["macros"][name] = dict(zip(FIELDS, (number(text, where) for text in fields[2:])))
            else:
                raise InputError(f"{where}: unexpected line {line.strip()!r}")
    if not counts["end"]:
        raise InputError(f"{path}: no end line, the run did not finish")
    for key in ("quads", "edges", "records", "quads_sent"):
        if key not in counts:
            raise InputError(f"{path}: no {key} line")
    if counts["edges"] == 0:
        raise InputError(f"{path}: zero cycles recorded")
    if counts["window"] is None:
        raise InputError(f"{path}: no throughput window, the bench's 10% and 90% marks were not both reached")
    window = counts["window"]
    if window["edges"] == 0:
        raise InputError(f"{path}: zero cycles in the window")
    if window["edges"] != window["last"] - window["first"]:
        raise InputError(f"{path}: {window['edges']} cycles counted in the window of edges "
                         f"{window['first']} to {window['last']}")
    return counts


def read_bench_log(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    bench = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            bench[fields[1]] = fields[2]
        elif line.startswith("SUMMARY test "):
            bench["test"] = fields[2].rstrip(":")
    own = [line for line in lines if not line.startswith("- ")]
    if not own or own[-1] != "BENCH PASS":
        raise InputError(f"{path}: the bench run did not pass (last line {own[-1] if own else 'none'!r})")
    for figure in ("quads_per_cycle", "window_start_ns", "window_end_ns"):
        if figure not in bench:
            raise InputError(f"{path}: no FIGURE {figure} line")
    return bench


def check_level(level, counts, bench, counts_path):
    expected = expected_macros(level)
    wanted = expected["staging"] + expected["scoreboard"]
    found = counts["macros"]
    problems = []
    if len(found) != len(wanted):
        problems.append(f"{len(found)} macros recorded, {len(wanted)} expected")
    problems += [f"macro {name} is missing" for name in wanted if name not in found]
    problems += [f"macro {name} is not a macro of {level}" for name in found if name not in wanted]

    # The window must be the bench's own
    window = counts["window"]
    for key, figure in (("start_ns", "window_start_ns"), ("end_ns", "window_end_ns")):
        if abs(window[key] - float(bench[figure])) > 0.05:
            problems.append(f"window {key} {window[key]:.1f}, bench {figure} {bench[figure]}")
    rate = f"{window['marks'] / window['edges']:.3f}"
    if rate != bench["quads_per_cycle"]:
        problems.append(f"window rate {rate} quads per cycle, bench figure {bench['quads_per_cycle']}")
    if problems:
        raise InputError("\n".join(f"{counts_path}: {problem}" for problem in problems))
    return expected


# ============================================================================
# Figures
# ============================================================================

def group_row(level, group, names, counts):
    cycles = counts["window"]["edges"]
    reads = [counts["macros"][name]["window_reads"] / cycles for name in names]
    writes = [counts["macros"][name]["window_writes"] / cycles for name in names]
    return {"level": level, "group": group, "macros": len(names), "cycles": cycles,
            "reads": sum(reads) / len(reads), "writes": sum(writes) / len(writes),
            "max_reads": max(reads), "max_writes": max(writes)}


def total(counts, names, field):
    return sum(counts["macros"][name][field] for name in names)


def comparisons(levels):
    """Each comparison as (subject, first figure, second figure, equal)."""
    fred, rf64 = levels["fred"], levels["fred_rf64"]
    results = []

    def compare(subject, left, right):
        results.append((subject, str(left), str(right), left == right))

    compare("window cycles", fred["counts"]["window"]["edges"], rf64["counts"]["window"]["edges"])
    compare("window edges", f"{fred['counts']['window']['first']}-{fred['counts']['window']['last']}",
            f"{rf64['counts']['window']['first']}-{rf64['counts']['window']['last']}")
    compare("run cycles", fred["counts"]["edges"], rf64["counts"]["edges"])
    compare("records accepted", fred["counts"]["records"], rf64["counts"]["records"])
    for field in FIELDS:
        compare(f"staging {field.replace('_', ' ')}",
                total(fred["counts"], fred["expected"]["staging"], field),
                total(rf64["counts"], rf64["expected"]["staging"], field))
        compare(f"scoreboard {field.replace('_', ' ')}",
                total(fred["counts"], fred["expected"]["scoreboard"], field),
                total(rf64["counts"], rf64["expected"]["scoreboard"], field))

    # Every record is written into, and read from, both halves of its pair once
    for level in LEVELS:
        counts = levels[level]["counts"]
        staging = levels[level]["expected"]["staging"]
        for field in ("run_writes", "run_reads"):
            compare(f"{level} staging {field.replace('_', ' ')} against twice the records",
                    total(counts, staging, field), 2 * counts["records"])

    # Each pair of 64-word macros against fred's one macro, and each scoreboard
    pair_differences = []
    for wrapper in staging_wrappers():
        for field in FIELDS:
            single = fred["counts"]["macros"][f"{wrapper}.u_macro"][field]
            pair = sum(rf64["counts"]["macros"][f"{wrapper}.g_pair.u_macro_s{source}"][field]
                       for source in (0, 1))
            if single != pair:
                pair_differences.append(f"{wrapper} {field} {single} against {pair}")
    results.append(("staging pairs equal to fred's macro, every count",
                    f"{len(staging_wrappers())} macros", f"{len(staging_wrappers())} pairs",
                    not pair_differences))
    board_differences = []
    for dest in range(DESTS):
        for field in FIELDS:
            single = fred["counts"]["macros"][f"g_dest[{dest}].u_board.u_ram.u_macro"][field]
            other = rf64["counts"]["macros"][f"g_dest[{dest}].u_board.u_ram.g_single.u_macro"][field]
            if single != other:
                board_differences.append(f"scoreboard {dest} {field} {single} against {other}")
    results.append(("scoreboards equal, every count", f"{DESTS} macros", f"{DESTS} macros",
                    not board_differences))
    return results, pair_differences + board_differences


# ============================================================================
# Outputs
# ============================================================================

def write_tsv(path, rows):
    with path.open("w") as stream:
        stream.write("\t".join(TSV_HEADER) + "\n")
        for row in rows:
            stream.write("\t".join([row["level"], row["group"], str(row["macros"]), str(row["cycles"]),
                                    f"{row['reads']:.4f}", f"{row['writes']:.4f}",
                                    f"{row['max_reads']:.4f}", f"{row['max_writes']:.4f}"]) + "\n")


def table(heads, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{head:<{width}}" for head, width in zip(heads, widths)).rstrip(), rule]
    lines += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_report(path, levels, rows, results, differences):
    quads = levels["fred"]["counts"]["quads"]
    lines = ["Memory macro enables on the sustained workload", ""]
    lines += [
        "The bench ran test=workload, the sustained workload (Sherman-FRED workloads,",
        "section 2), once for each level. Enables are counted at the clk_core edges of",
        "the bench's throughput window: edges c10 + 1 to c90, where c10 and c90 are",
        f"the edges by which 10% and 90% of the {quads:,} quads have left (Sherman-FRED",
        "workloads, section 4). A read or write enable counts at each edge at which",
        "it is high on the macro's pin. Per-cycle figures divide by the window's cycles.",
        "",
    ]

    lines.append("The runs and their windows are listed below.")
    lines.append("")
    run_rows = []
    for level in LEVELS:
        counts = levels[level]["counts"]
        bench = levels[level]["bench"]
        window = counts["window"]
        run_rows.append([level, counts["edges"], window["first"], window["last"], window["edges"],
                         f"{window['start_ns']:.1f}", f"{window['end_ns']:.1f}",
                         f"{window['marks'] / window['edges']:.3f}", bench["quads_per_cycle"]])
    lines += table(["level", "run cycles", "c10", "c90", "cycles", "start ns", "end ns", "quads/cyc",
                    "bench"], run_rows)
    lines.append("")

    lines.append("Enables per macro per cycle in the window, mean and largest macro of each group:")
    lines.append("")
    lines += table(["level", "group", "macros", "cycles", "reads", "writes", "max reads", "max writes"],
                   [[row["level"], row["group"], row["macros"], row["cycles"], f"{row['reads']:.4f}",
                     f"{row['writes']:.4f}", f"{row['max_reads']:.4f}", f"{row['max_writes']:.4f}"]
                    for row in rows])
    lines.append("")

    lines += [
        "The levels were compared as follows. The first figure is that of fred and the",
        "second that of fred_rf64, except where a level's staging enables are held to",
        "twice the records that it accepted, because every record is written into and",
        "read from both halves of its pair once. Run figures cover the whole run from",
        "the first edge, window figures the throughput window.",
        "",
    ]
    lines += table(["comparison", "first", "second", "result"],
                   [[subject, left, right, "equal" if equal else "DIFFERENT"]
                    for subject, left, right, equal in results])
    lines += [f"  {difference}" for difference in differences]
    lines.append("")

    lines.append("Enables of every macro, in the window and over the whole run:")
    lines.append("")
    macro_rows = []
    for level in LEVELS:
        counts = levels[level]["counts"]
        cycles = counts["window"]["edges"]
        for group in GROUPS:
            for name in levels[level]["expected"][group]:
                macro = counts["macros"][name]
                macro_rows.append([level, group, name, macro["window_reads"], macro["window_writes"],
                                   f"{macro['window_reads'] / cycles:.4f}",
                                   f"{macro['window_writes'] / cycles:.4f}",
                                   macro["run_reads"], macro["run_writes"]])
    lines += table(["level", "group", "macro", "reads", "writes", "reads/cyc", "writes/cyc",
                    "run reads", "run writes"], macro_rows)
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Macro enables per cycle of fred and fred_rf64")
    parser.add_argument("--level", nargs=3, action="append", default=[],
                        metavar=("LEVEL", "COUNTS", "LOG"))
    parser.add_argument("--tsv", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.tsv, args.report):
        path.unlink(missing_ok=True)

    given = {}
    for level, counts_path, log_path in args.level:
        if level not in LEVELS:
            parser.error(f"level {level} is not one of {', '.join(LEVELS)}")
        given[level] = (Path(counts_path), Path(log_path))

    levels = {}
    failed = False
    for level in LEVELS:
        if level not in given:
            print(f"macro activity: {level}: no counts given")
            failed = True
            continue
        counts_path, log_path = given[level]
        try:
            counts = read_counts(counts_path)
            bench = read_bench_log(log_path)
            if bench.get("test") != "workload":
                raise InputError(f"{log_path}: test {bench.get('test')}, not the sustained workload")
            expected = check_level(level, counts, bench, counts_path)
        except InputError as error:
            for line in str(error).splitlines():
                print(f"macro activity: {level}: {line}")
            failed = True
            continue
        levels[level] = {"counts": counts, "bench": bench, "expected": expected}
    if failed:
        return 1

    rows = [group_row(level, group, levels[level]["expected"][group], levels[level]["counts"])
            for level in LEVELS for group in GROUPS]
    results, differences = comparisons(levels)
    write_report(args.report, levels, rows, results, differences)

    # A difference between the levels leaves the report but no table
    unequal = [subject for subject, _, _, equal in results if not equal]
    if unequal:
        for subject in unequal:
            print(f"macro activity: the levels differ in {subject}")
        for difference in differences:
            print(f"macro activity:   {difference}")
        print(f"macro activity: see {args.report}, no table written")
        return 1
    write_tsv(args.tsv, rows)
    print(f"macro activity: {len(results)} comparisons equal, {args.tsv} and {args.report} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
