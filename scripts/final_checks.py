# ----------------------------------------------------------------------------
# final_checks.py  Size, threshold mix and floorplan of the routed block
# ----------------------------------------------------------------------------

import collections
import os
import re
import sys
import tomllib

import odb

from check_floorplan import Level, Report, boxes_overlap, load_block

VT_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def read_toml(path):
    if not os.path.isfile(path):
        raise SystemExit(f"final_checks: {path} does not exist")
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def open_level(path, design):
    db, block = load_block(path)
    if block.getName() != design:
        raise SystemExit(f"final_checks: {path} holds {block.getName()}, not {design}")
    return Level(db, block)


# ----------------------------------------------------------------------------
# Instance census
# ----------------------------------------------------------------------------
def census(level, skip_master=None):
    counts = collections.Counter()
    unknown = []
    for inst in level.block.getInsts():
        master = inst.getMaster()
        if master.getName() == skip_master:
            continue
        counts["all"] += 1
        kind = master.getType()
        if master.isBlock():
            counts["macro"] += 1
        elif kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
            counts["tap"] += 1
        elif kind == "CORE_SPACER":
            counts["fill"] += 1
        else:
            counts["logic"] += 1
            match = VT_PATTERN.search(master.getName())
            if match is None:
                unknown.append(master.getName())
            else:
                counts[VT_NAMES[match.group(1)]] += 1
    counts["no_fill"] = counts["all"] - counts["fill"]
    counts["no_tap_fill"] = counts["all"] - counts["fill"] - counts["tap"]
    return counts, sorted(set(unknown))


def scaled(counts, factor):
    return collections.Counter({key: value * factor for key, value in counts.items()})


# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
def check_threshold(levels, limit, report):
    print(f"\n{'Level':<8} {'Logic':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT/logic':>11} {'SLVT/all':>9}")
    for name, counts in levels:
        print(f"{name:<8} {counts['logic']:>8} {counts['LVT']:>8} {counts['RVT']:>8} {counts['SLVT']:>8} "
              f"{counts['SLVT'] / max(counts['logic'], 1):>11.4f} {counts['SLVT'] / max(counts['all'], 1):>9.4f}")
    print()
    for name, counts in levels:
        if counts["logic"] == 0:
            report.result(False, f"SLVT share {name}", "no logic cells counted")
            continue
        share = counts["SLVT"] / counts["logic"]
        report.result(share <= limit, f"SLVT share {name}",
                      f"{share:.2%} of {counts['logic']} logic cells, limit {limit:.0%}")


# ----------------------------------------------------------------------------
# Instance count
# ----------------------------------------------------------------------------
def specification_sizes(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Size section, up to the next heading of its level
    underline = lambda line, title: len(line) >= len(title) and set(line) == {"="}
    starts = [index for index in range(len(lines) - 1)
              if lines[index] == "Size" and underline(lines[index + 1], "Size")]
    if not starts:
        return None, None
    end = next((index for index in range(starts[0] + 2, len(lines) - 1)
                if lines[index].strip() and underline(lines[index + 1], lines[index])
                and not set(lines[index]) <= {"=", " "}), len(lines))
    lines = lines[starts[0]:end]

    estimate = None
    for line in lines:
        match = re.search(r"([\d,]+) in all", line)
        if match:
            estimate = int(match.group(1).replace(",", ""))
            break

    # The latest correction stands: the routed counts where the section has
    # them, else those of the first placement. A simple table whose header
    # holds the column gives the Block row's figure.
    planned = None
    for title in ("Routed, with taps", "Placed, with taps"):
        for index, line in enumerate(lines):
            if title not in line or index == 0:
                continue
            border = lines[index - 1]
            spans = [match.span() for match in re.finditer(r"=+", border)]
            column = next(number for number, (start, end) in enumerate(spans)
                          if line[start:end].strip().startswith(title))
            for row in lines[index + 1:]:
                if row.startswith("Block"):
                    start, end = spans[column]
                    cell = row[start:end].strip()
                    if re.fullmatch(r"[\d,]+", cell):
                        planned = (int(cell.replace(",", "")), title.split(",")[0].lower())
                    break
            break
        if planned:
            break
    return estimate, planned


def check_size(bank, top, banks, spec, tolerance, report):
    block = scaled(bank, banks) + top
    print(f"\n{'Level':<14} {'All':>9} {'No fill':>9} {'No taps, fill':>14} {'Taps':>7} {'Fill':>8} {'Macros':>7}")
    for name, counts in (("bank", bank), (f"{banks} banks", scaled(bank, banks)), ("top", top), ("block", block)):
        print(f"{name:<14} {counts['all']:>9} {counts['no_fill']:>9} {counts['no_tap_fill']:>14} "
              f"{counts['tap']:>7} {counts['fill']:>8} {counts['macro']:>7}")
    print()

    if not os.path.isfile(spec):
        report.result(False, "planned size", f"{spec} does not exist")
        return
    estimate, planned = specification_sizes(spec)
    if estimate is None:
        report.result(False, "instance estimate", f"no estimate found in {spec}")
    else:
        print(f"----  {'instance estimate':<28} {block['no_fill']} with taps against {estimate:,} "
              f"({block['no_fill'] / estimate - 1:+.1%}), superseded by the planned size")
    if planned is None:
        report.result(False, "planned size", f"no planned block size found in {spec}")
        return
    planned, stage = planned
    offset = block["no_fill"] / planned - 1
    report.result(abs(offset) <= tolerance, "planned size",
                  f"{block['no_fill']} with taps against the {stage} planned size {planned:,} "
                  f"({offset:+.1%}, limit {tolerance:.0%})")


# ----------------------------------------------------------------------------
# Bank outline
# ----------------------------------------------------------------------------
def check_bank_outline(bank, start, targets, report):
    core = targets["core"]
    width = bank.core[2] - bank.core[0]
    height = bank.core[3] - bank.core[1]
    ratio = width / height
    report.result(core["aspect_ratio"][0] <= ratio <= core["aspect_ratio"][1], "bank aspect ratio",
                  f"{width:.3f} x {height:.3f} um, {ratio:.3f} in {core['aspect_ratio']}")

    util = start.cell_area(logic_only=True) / start.free_area()
    report.result(core["start_util"][0] <= util <= core["start_util"][1], "bank starting utilization",
                  f"{util:.3f} in {core['start_util']}")

    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / bank.dbu ** 2
                for inst in bank.block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER")
    print(f"----  {'bank final utilization':<28} {cells / bank.free_area():.3f} of {bank.free_area():.1f} um2 "
          f"free, without fill (reported only)")


# ----------------------------------------------------------------------------
# Channels between banks
# ----------------------------------------------------------------------------
def check_channels(top, bank_design, banks, limit, report):
    boxes = sorted((top.box(inst.getBBox()), inst.getName()) for inst in top.block.getInsts()
                   if inst.getMaster().getName() == bank_design)
    if len(boxes) != banks:
        report.result(False, "bank count at the top", f"{len(boxes)} found, {banks} wanted")
        return

    rows = collections.defaultdict(list)
    for box, name in boxes:
        rows[round(box[1], 3)].append((box, name))
    widths = []
    for row in sorted(rows):
        members = sorted(rows[row])
        for (left, left_name), (right, right_name) in zip(members, members[1:]):
            gap = right[0] - left[2]
            widths.append(gap)
            report.result(0 < gap <= limit, f"channel {left_name}-{right_name}"[:28],
                          f"{gap:.3f} um, limit {limit} um")
    if len(rows) == 2:
        lower, upper = sorted(rows)
        spine = upper - max(box[3] for box, _ in rows[lower])
        print(f"----  {'spine height':<28} {spine:.3f} um between the rows (reported only)")
    if not widths:
        report.result(False, "channels", "no two banks side by side")


# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
def wire_shapes(wire):
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        shape = odb.dbWirePathShape()
        while iterator.getNextShape(shape):
            yield shape.shape


def check_keepout(top, rect, report):
    cells = [inst.getName() for inst in top.block.getInsts() if boxes_overlap(top.box(inst.getBBox()), rect)]
    pins = sorted({bterm.getName() for bterm in top.block.getBTerms() for bpin in bterm.getBPins()
                   if any(boxes_overlap(top.box(box), rect) for box in bpin.getBoxes())})
    signal, special = set(), set()
    for net in top.block.getNets():
        wire = net.getWire()
        if wire is not None and any(boxes_overlap(top.box(shape), rect) for shape in wire_shapes(wire)):
            signal.add(net.getName())
        for swire in net.getSWires():
            if any(boxes_overlap(top.box(box), rect) for box in swire.getWires()):
                special.add(net.getName())
    area = list(rect)
    report.result(not cells, "keep-out instances", f"{len(cells)} in {area} {cells[:5]}")
    report.result(not pins, "keep-out pins", f"{len(pins)} in {area} {pins[:5]}")
    report.result(not signal, "keep-out signal wires", f"{len(signal)} nets in {area} {sorted(signal)[:5]}")
    report.result(not special, "keep-out supply wires", f"{len(special)} nets in {area} {sorted(special)[:5]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    settings = dict(argument.split("=", 1) for argument in sys.argv[1:] if "=" in argument)
    needed = ["LIMITS", "SPEC", "BANK_DB", "BANK_START", "BANK_TARGETS", "TOP_DB", "TOP_TARGETS"]
    missing = [key for key in needed if key not in settings]
    if missing:
        raise SystemExit(f"final_checks: missing settings {missing}")

    limits = read_toml(settings["LIMITS"])
    bank_targets = read_toml(settings["BANK_TARGETS"])
    top_targets = read_toml(settings["TOP_TARGETS"])
    bank_design = limits["bank_design"]
    banks = limits["banks"]
    bank = open_level(settings["BANK_DB"], bank_design)
    start = open_level(settings["BANK_START"], bank_design)
    top = open_level(settings["TOP_DB"], top_targets["design"])

    # A keep-out given on the command line replaces the top's own.
    if "KEEPOUT" in settings:
        keepouts = [tuple(float(value) for value in settings["KEEPOUT"].split(","))]
    else:
        keepouts = [tuple(entry["rect"]) for entry in top_targets.get("keepout", [])]

    report = Report()
    print(f"Final checks on {settings['BANK_DB']} and {settings['TOP_DB']}")

    bank_counts, bank_unknown = census(bank)
    top_counts, top_unknown = census(top, skip_master=bank_design)
    for name, unknown in (("bank", bank_unknown), ("top", top_unknown)):
        report.result(not unknown, f"threshold of every cell {name}", f"{len(unknown)} masters unread {unknown[:5]}")
    block_counts = scaled(bank_counts, banks) + top_counts
    check_threshold([("bank", bank_counts), ("top", top_counts), ("block", block_counts)],
                    limits["threshold"]["slvt_share_max"], report)
    check_size(bank_counts, top_counts, banks, settings["SPEC"], limits["size"]["planned_tolerance"], report)

    check_bank_outline(bank, start, bank_targets, report)
    check_channels(top, bank_design, banks, limits["floorplan"]["channel_max_um"], report)
    if not keepouts:
        report.result(False, "keep-out", "no keep-out in the top's targets")
    for rect in keepouts:
        check_keepout(top, rect, report)

    print(f"{'FINAL CHECKS FAIL' if report.misses else 'FINAL CHECKS PASS'}: {report.misses} misses")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
