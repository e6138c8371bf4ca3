#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc_check.py  Slacks with the project's and the hand-off constraints
# ----------------------------------------------------------------------------

import argparse
import math
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--runs", nargs="+", required=True)
args = parser.parse_args()
folder = Path(args.folder)


def read(path):
    if not path.is_file():
        raise ValueError(f"{path.name} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path.name} has no end line")
    found = {}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split("\t")
        if words[0] == "port" and len(words) == 5:
            key = ("port", words[1], words[2], words[3])
        elif words[0] == "worst" and len(words) == 4:
            key = ("worst", words[1], words[2])
        else:
            raise ValueError(f"{path.name}:{number}: unparsed line '{line}'")
        found[key] = math.inf if words[-1] == "inf" else float(words[-1])
    return found


def shown(value):
    return "inf" if math.isinf(value) else f"{value:.1f}"


print(f"{'run':<20} {'ports':>6} {'diff ps':>8} {'setup src/hand':>16} {'hold src/hand':>16}  verdict")
failed = 0
for run in args.runs:
    faults = []
    try:
        source = read(folder / f"{run}.source.tsv")
        handoff = read(folder / f"{run}.handoff.tsv")
    except ValueError as error:
        faults.append(str(error))
        source = handoff = {}
    largest = 0.0
    ports = set()
    for key in sorted(set(source) | set(handoff)):
        if key not in source or key not in handoff:
            faults.append(f"{' '.join(key)} is missing with the {'hand-off' if key in source else 'project'} constraints")
            continue
        a, b = source[key], handoff[key]
        if key[0] == "port":
            ports.add(key[1])
        if math.isinf(a) and math.isinf(b):
            continue
        difference = math.inf if math.isinf(a) or math.isinf(b) else abs(a - b)
        largest = max(largest, difference)
        if difference > args.margin:
            faults.append(f"{' '.join(key)}: {shown(a)} ps with the project's constraints, {shown(b)} ps with the hand-off's")
    if not ports and not faults:
        faults.append("no port was timed")
    setup = "/".join(shown(side.get(("worst", "setup", "max"), math.nan)) for side in (source, handoff))
    hold = "/".join(shown(side.get(("worst", "hold", "min"), math.nan)) for side in (source, handoff))
    for side in (source, handoff):
        if side and (("worst", "setup", "max") not in side or ("worst", "hold", "min") not in side):
            faults.append("no worst setup or hold slack")
    verdict = "FAIL" if faults else "PASS"
    failed += bool(faults)
    print(f"{run:<20} {len(ports):>6} {shown(largest):>8} {setup:>16} {hold:>16}  {verdict}")
    for fault in faults[:10]:
        print(f"  MISS  {fault}")
    if len(faults) > 10:
        print(f"  MISS  {len(faults) - 10} more")

print()
print(f"HANDOFF SDC CHECK {'FAIL' if failed else 'PASS'}: {len(args.runs) - failed} of {len(args.runs)} runs "
      f"within {args.margin} ps")
raise SystemExit(1 if failed else 0)
