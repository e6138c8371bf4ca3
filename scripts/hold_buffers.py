# ----------------------------------------------------------------------------
# hold_buffers.py  Hold buffers of a level by cause
# ----------------------------------------------------------------------------
#
# python3 scripts/hold_buffers.py FOLDER LEVEL [--partitions CELL,...]
#         [--table OUT.rst] [--limits LIMITS.toml]
#
# FOLDER holds the tables that hold_buffers.tcl wrote at slow and fast. Each
# hold buffer is put down to the worst hold path among the pins that it feeds
# (its own chain onwards), at either corner, and that path gives its cause:
#
#   scan hop, one clock gate     a register's output to the next register's
#                                scan input, both behind the same clock gate
#   scan hop, two clock gates    the same across two clock gates' trees
#   functional, inside           any other path between the level's registers
#                                and macros
#   partition boundary           a path to or from a partition's pin (top)
#   level boundary               a path from an input port or to an output port
#   no functional path           the pins that it feeds end no path of the
#                                functional constraints (at the top, scan
#                                enables that the shift-mode repair buffered)
#
# The skew of a path is the capture register's latest clock arrival less the
# launch register's earliest, less the reconvergence credit that the timer
# gives back; for a port, the launch side is the port's arrival. With
# --limits, the counts are judged against the [hold_buffers.LEVEL] table; a
# missing table, file, path or unparsed line is an error, never a zero.

import argparse
import collections
import csv
import json
import os
import statistics
import sys
import tomllib

CORNERS = ("slow", "fast")
CAUSES = (
    "scan hop, one clock gate",
    "scan hop, two clock gates",
    "functional, inside",
    "partition boundary",
    "level boundary",
    "no functional path",
)


def fail(message):
    print(f"hold_buffers: {message}", file=sys.stderr)
    sys.exit(2)


def read_tsv(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def read_checks(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as file:
        text = file.read()
    try:
        data = json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    if "checks" not in data:
        fail(f"{path} has no checks")
    return data["checks"]


def load(folder):
    buffers = {corner: read_tsv(f"{folder}/buffers_{corner}.tsv") for corner in CORNERS}
    if buffers["slow"] != buffers["fast"]:
        fail("the corners' sessions found different hold buffers")
    flops = {corner: {row["flop"]: row for row in read_tsv(f"{folder}/flops_{corner}.tsv")}
             for corner in CORNERS}
    macros = {row["instance"]: row["cell"] for row in read_tsv(f"{folder}/macros_slow.tsv")}
    paths = {}
    for corner in CORNERS:
        paths[corner] = {}
        for check in read_checks(f"{folder}/paths_{corner}.json"):
            paths[corner][check["endpoint"]] = check
        for row in read_tsv(f"{folder}/through_{corner}.tsv"):
            checks = read_checks(f"{folder}/through_{corner}_{row['index']}.json")
            if checks:
                paths[corner][row["pin"]] = checks[0]
    return buffers["slow"], flops, macros, paths


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def path_facts(check, corner, flops, macros, partitions):
    """Cause, slack (ps) and skew (ps) of one hold path."""
    start = check["startpoint"]
    end = check["endpoint"]
    slack = check["slack"] * 1e12
    start_inst = instance_of(start)
    end_inst = instance_of(end)
    table = flops[corner]

    capture = None
    target = check.get("target_clock_path") or []
    if target:
        capture = target[-1]["arrival"] * 1e12 + check.get("crpr", 0.0) * 1e12
    if start_inst in table:
        early = table[start_inst]["clock_early_ps"]
        launch = None if early == "-" else float(early)
    else:
        source = check.get("source_path") or []
        launch = source[0]["arrival"] * 1e12 if source else None
    skew = None if capture is None or launch is None else capture - launch

    def partition(inst):
        return inst is not None and macros.get(inst) in partitions

    if start_inst is None or end_inst is None:
        cause = "level boundary"
    elif partition(start_inst) or partition(end_inst):
        cause = "partition boundary"
    elif end.endswith("/SI") and start_inst in table and end_inst in table:
        same = table[start_inst]["gate"] == table[end_inst]["gate"]
        cause = "scan hop, one clock gate" if same else "scan hop, two clock gates"
    else:
        cause = "functional, inside"
    return cause, slack, skew


def classify(folder, partitions):
    rows, flops, macros, paths = load(folder)
    sinks = collections.defaultdict(set)
    cells = {}
    for row in rows:
        sinks[row["buffer"]].add(row["sink"])
        cells[row["buffer"]] = row["cell"]
    result = {}
    unresolved = []
    for buffer, pins in sinks.items():
        worst = None
        for pin in pins:
            for corner in CORNERS:
                check = paths[corner].get(pin)
                if check is None:
                    continue
                facts = path_facts(check, corner, flops, macros, partitions)
                if worst is None or facts[1] < worst[1][1]:
                    worst = (corner, facts, pin, check["startpoint"])
        if worst is None:
            unresolved.append(buffer)
            result[buffer] = dict(cause="no functional path", corner="", slack=None, skew=None,
                                  end=sorted(pins)[0], start="", cell=cells[buffer])
            continue
        corner, (cause, slack, skew), pin, start = worst
        result[buffer] = dict(cause=cause, corner=corner, slack=slack, skew=skew,
                              end=pin, start=start, cell=cells[buffer])
    return result, unresolved


def summary(result):
    by_cause = {cause: [] for cause in CAUSES}
    for entry in result.values():
        by_cause[entry["cause"]].append(entry)
    lines = []
    for cause in CAUSES:
        entries = by_cause[cause]
        if not entries:
            lines.append((cause, 0, None, None, None, None, None, ""))
            continue
        slacks = [e["slack"] for e in entries if e["slack"] is not None]
        if not slacks:
            lines.append((cause, len(entries), None, None, None, None, None, ""))
            continue
        skews = [e["skew"] for e in entries if e["skew"] is not None]
        corners = collections.Counter(e["corner"] for e in entries)
        lines.append((cause, len(entries), min(slacks), statistics.median(slacks),
                      statistics.median(skews) if skews else None,
                      min(skews) if skews else None, max(skews) if skews else None,
                      ", ".join(f"{corners[c]} {c}" for c in CORNERS if corners[c])))
    return lines


def number(value):
    return "--" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("level")
    parser.add_argument("--partitions", default="")
    parser.add_argument("--table")
    parser.add_argument("--limits")
    parser.add_argument("--list")
    args = parser.parse_args()
    partitions = {cell for cell in args.partitions.split(",") if cell}

    result, unresolved = classify(args.folder, partitions)
    lines = summary(result)
    total = len(result)
    header = ("cause", "buffers", "worst slack", "median slack", "median skew",
              "least skew", "most skew", "corner of the worst path")
    print(f"Hold buffers of {args.level}: {total} ({args.folder})")
    print("  ".join(f"{h:>12}" if i else f"{h:<28}" for i, h in enumerate(header)))
    for line in lines:
        cause, count, *figures, corners = line
        print(f"{cause:<28}  {count:>12}  " + "  ".join(f"{number(f):>12}" for f in figures) + f"  {corners}")
    scan = sum(line[1] for line in lines if line[0].startswith("scan hop"))
    print(f"scan hops {scan}, all {total}")

    if args.list:
        with open(args.list, "w") as file:
            file.write("buffer\tcause\tcorner\tslack_ps\tskew_ps\tstart\tend\n")
            for buffer in sorted(result):
                e = result[buffer]
                file.write(f"{buffer}\t{e['cause']}\t{e['corner']}\t{number(e['slack'])}\t{number(e['skew'])}\t{e['start']}\t{e['end']}\n")

    if args.table:
        widths = (28, 8, 12, 12, 12, 10, 10, 22)
        rule = "  ".join("=" * w for w in widths)
        with open(args.table, "w") as file:
            file.write(rule + "\n")
            file.write("  ".join(f"{h:<{w}}" for h, w in zip(
                ("Cause", "Buffers", "Worst slack", "Median slack", "Median skew", "Least skew",
                 "Most skew", "Corner of worst path"), widths)).rstrip() + "\n")
            file.write(rule + "\n")
            for line in lines:
                cause, count, *figures, corners = line
                cells = [cause, str(count)] + [number(f) for f in figures] + [corners or "--"]
                file.write("  ".join(f"{c:<{w}}" for c, w in zip(cells, widths)).rstrip() + "\n")
            file.write(rule + "\n")

    status = 0
    if args.limits:
        with open(args.limits, "rb") as file:
            limits = tomllib.load(file)
        table = limits.get("hold_buffers", {}).get(args.level)
        if table is None:
            fail(f"{args.limits} has no [hold_buffers.{args.level}] table")
        for key, limit in table.items():
            if key == "all":
                value = total
            elif key == "scan":
                value = scan
            else:
                fail(f"{args.limits}: unknown hold-buffer limit {key}")
            passed = value <= limit
            print(f"{'PASS' if passed else 'MISS'}  hold buffers, {key}: {value}, limit {limit}")
            status |= 0 if passed else 1
    sys.exit(status)


if __name__ == "__main__":
    main()
