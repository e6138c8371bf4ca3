# ----------------------------------------------------------------------------
# hold_budget.py  The minimum input delay that the top delivers to the banks
# ----------------------------------------------------------------------------
#
# python3 scripts/hold_budget.py FOLDER MIN_DELAY_PS
#
# Reads FOLDER/budget_slow.tsv and budget_fast.tsv (hold_budget.tcl) and
# prints, for each group of bank inputs, the least and the median delivered
# delay over the eight banks at each corner. Fails if any input is delivered
# earlier than MIN_DELAY_PS, the minimum input delay of the bank's
# constraints, or if a table is missing or empty.

import collections
import csv
import os
import statistics
import sys


def main():
    folder, budget = sys.argv[1], float(sys.argv[2])
    least_all = None
    for corner in ("slow", "fast"):
        path = f"{folder}/budget_{corner}.tsv"
        if not os.path.exists(path):
            raise SystemExit(f"hold_budget: {path} is missing")
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
        if not rows:
            raise SystemExit(f"hold_budget: {path} is empty")
        groups = collections.defaultdict(list)
        for row in rows:
            groups[row["input"].split("[")[0]].append((float(row["delivered_ps"]), row["bank"]))
        print(f"{corner}: delivered minimum input delay (ps) over {len(rows)} bank inputs")
        for name, values in sorted(groups.items(), key=lambda item: min(item[1])):
            values.sort()
            print(f"  {name:<14} {len(values):5d} inputs  least {values[0][0]:7.1f} ({values[0][1]})"
                  f"  median {statistics.median(v for v, _ in values):7.1f}")
        least = min(float(row["delivered_ps"]) for row in rows)
        least_all = least if least_all is None else min(least_all, least)
    passed = least_all >= budget
    print(f"{'PASS' if passed else 'MISS'}  least delivered {least_all:.1f} ps, bank budget {budget:.1f} ps")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
