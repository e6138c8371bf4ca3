# ----------------------------------------------------------------------------
# final_checks_boundary.py  Flat timing summary and bank boundary table
# ----------------------------------------------------------------------------

import re
import sys

FIGURES = ["setup WNS (ps)", "setup TNS (ps)", "hold WNS (ps)", "hold TNS (ps)",
           "unannotated drivers", "registers", "untimed endpoints", "  of them in banks"]


def read_report(folder, run):
    with open(f"{folder}/{run}.done") as handle:
        code = handle.read().strip()
    figures = {}
    verdict = "PASS" if code == "0" else f"FAIL (exit {code})"
    with open(f"{folder}/{run}.rpt") as handle:
        for line in handle:
            if line.startswith("== "):
                break
            if line.startswith("fault:") and verdict == "PASS":
                verdict = "FAIL"
            for name in FIGURES:
                if line.startswith(name + " ") and line[len(name):].strip():
                    figures[name] = line[len(name):].strip()
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{folder}/{run}.rpt: no {missing}")
    return figures, verdict


def read_boundary(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match is None:
                raise ValueError(f"{path}: unread line {line.strip()}")
            group, bank, setup, hold = match.groups()
            rows[(group, bank)] = (setup, hold)
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def number(text):
    return None if text == "untimed" else float(text)


def show(value):
    return "untimed" if value is None else f"{value:.1f}"


def difference(flat, view):
    if flat is None or view is None:
        return "-"
    return f"{flat - view:+.1f}"


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments or len(arguments) < 4:
        raise SystemExit("usage: final_checks_boundary.py FLAT_DIR MODE... -- CORNER...")
    split = arguments.index("--")
    folder, modes, corners = arguments[0], arguments[1:split], arguments[split + 1:]

    failed = []
    lines = ["Flat timing of the top with eight banks", "",
             f"{'Session':<18} {'Setup WNS':>10} {'Setup TNS':>10} {'Hold WNS':>9} {'Hold TNS':>9} "
             f"{'Untimed':>8} {'In banks':>9}  Result"]
    runs = [f"{label}_{mode}_{corner}" for label in ("flat", "view") for mode in modes for corner in corners]
    if "shift" in modes:
        runs += [f"open_shift_{corner}" for corner in corners]
    for run in runs:
        try:
            figures, verdict = read_report(folder, run)
        except (OSError, ValueError) as error:
            failed.append(str(error))
            lines.append(f"{run:<18} FAIL ({error})")
            continue
        if verdict != "PASS" and not run.startswith("view"):
            failed.append(run)
        lines.append(f"{run:<18} {figures['setup WNS (ps)']:>10} {figures['setup TNS (ps)']:>10} "
                     f"{figures['hold WNS (ps)']:>9} {figures['hold TNS (ps)']:>9} "
                     f"{figures['untimed endpoints']:>8} {figures['  of them in banks']:>9}  {verdict}")

    # The open shift sessions are the only ones that time the chains across
    # the bank boundary.
    tables = []
    pairs = [("flat", mode) for mode in modes] + ([("open", "shift")] if "shift" in modes else [])
    for label, mode in pairs:
        for corner in corners:
            try:
                flat = read_boundary(f"{folder}/{label}_{mode}_{corner}.boundary")
                view = read_boundary(f"{folder}/view_{mode}_{corner}.boundary")
            except (OSError, ValueError) as error:
                failed.append(str(error))
                continue

            # Worst bank of each group, flat against the bank views
            title = f"mode {mode}{', clock gates open' if label == 'open' else ''}, corner {corner}"
            table = [f"Bank boundary, {title} (ps; difference = flat - view)", "",
                     f"{'Group':<10} {'Setup flat':>11} {'Setup view':>11} {'Diff':>7} {'Hold flat':>10} "
                     f"{'Hold view':>10} {'Diff':>7}  Worst diff"]
            groups = list(dict.fromkeys(group for group, _ in flat))
            for group in groups:
                banks = [bank for name, bank in flat if name == group]
                if any((group, bank) not in view for bank in banks):
                    failed.append(f"view {mode} {corner}: group {group} incomplete")
                    continue
                worst = []
                for column in (0, 1):
                    pair = []
                    for rows in (flat, view):
                        values = [number(rows[(group, bank)][column]) for bank in banks]
                        values = [value for value in values if value is not None]
                        pair.append(min(values) if values else None)
                    worst.append(pair)
                diffs = [(number(flat[(group, bank)][column]), number(view[(group, bank)][column]), bank, column)
                         for bank in banks for column in (0, 1)]
                diffs = [(f - v, bank, "setup" if column == 0 else "hold")
                         for f, v, bank, column in diffs if f is not None and v is not None]
                timed = {(label, column): any(number(rows[(group, bank)][column]) is not None for bank in banks)
                         for label, rows in (("flat", flat), ("view", view)) for column in (0, 1)}
                if diffs:
                    low = min(diffs)
                    note = f"{low[0]:+.1f} {low[2]} at {low[1]}"
                elif any(timed[("flat", column)] for column in (0, 1)):
                    note = "timed flat only"
                elif any(timed[("view", column)] for column in (0, 1)):
                    note = "timed on the views only"
                else:
                    note = "untimed in both"
                table.append(f"{group:<10} {show(worst[0][0]):>11} {show(worst[0][1]):>11} "
                             f"{difference(*worst[0]):>7} {show(worst[1][0]):>10} {show(worst[1][1]):>10} "
                             f"{difference(*worst[1]):>7}  {note}")
            tables.append("\n".join(table))

    print("\n".join(lines))
    print("\nThe view sessions are the top's own timing on the bank views, for comparison only.")
    print()
    print("\n\n".join(tables))
    print()
    if failed:
        print(f"FLAT TIMING FAIL: {'; '.join(failed)}")
        sys.exit(1)
    print("FLAT TIMING PASS")


main()
