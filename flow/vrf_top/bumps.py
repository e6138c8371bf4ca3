# ----------------------------------------------------------------------------
# bumps.py  Supply bump feed points for the top's IR analysis
# ----------------------------------------------------------------------------
#
# openroad -python flow/vrf_top/bumps.py [--check] DATABASE CONFIG

import re
import sys
import tomllib

import odb

PITCH = 50.0
PAD = 24.0
KEEPOUT = (406.016, 103.12, 426.016, 123.12)
POINT_STEP = 8.0
BEGIN = "# Bump feed points, begin"
END = "# Bump feed points, end"


def straps(block, net_name, layer_name):
    net = block.findNet(net_name)
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            boxes.append(tuple(block.dbuToMicrons(value) for value in
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not boxes:
        sys.exit(f"bumps.py: no {layer_name} straps on {net_name}")
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

def strap_count(centre, lines):
    return sum(1 for line in lines if abs(line - centre) <= PAD / 2)


# The array is centred on the die, then moved east by less than a strap
# period until each pad covers as many straps of either rail as the other.
# VDD and VSS alternate like the squares of a chessboard. A bump whose pad
# would touch the sensor keep-out is left out.
def bumps(die, lines):
    x0, y0, x1, y1 = die
    centre_x = (x0 + x1) / 2 + PITCH / 2
    centre_y = (y0 + y1) / 2 + PITCH / 2
    best = None
    for step in range(0, 1250):
        shift = step / 100
        counts = [strap_count(centre_x + shift, lines[net]) for net in ("VDD", "VSS")]
        if best is None or min(counts) > best[0]:
            best = (min(counts), shift)
    centre_x += best[1]
    columns = range(-int((centre_x - x0) // PITCH) - 1, int((x1 - centre_x) // PITCH) + 2)
    rows = range(-int((centre_y - y0) // PITCH) - 1, int((y1 - centre_y) // PITCH) + 2)
    placed = []
    for column in columns:
        for row in rows:
            x = centre_x + column * PITCH
            y = centre_y + row * PITCH
            pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
            if pad[0] < x0 or pad[2] > x1 or pad[1] < y0 or pad[3] > y1:
                continue
            if overlaps(pad, KEEPOUT):
                continue
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            placed.append((net, x, y, pad))
    return placed


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# A bump feeds every M9 strap of its net that runs under its pad, at points
# POINT_STEP apart along the strap's centre line.
def feed_points(pad, boxes):
    points = []
    for box in boxes:
        centre = round((box[0] + box[2]) / 2, 3)
        if not pad[0] <= centre <= pad[2]:
            continue
        y = pad[1] + (PAD - POINT_STEP * int(PAD // POINT_STEP)) / 2
        while y <= pad[3]:
            if box[1] <= y <= box[3]:
                points.append((centre, round(y, 3)))
            y += POINT_STEP
    return points


# ----------------------------------------------------------------------------
# Committed block
# ----------------------------------------------------------------------------

def block_points(block):
    sources = tomllib.loads(block).get("sources", {})
    return {net: [tuple(point) for point in sources.get(net, [])] for net in ("VDD", "VSS")}


def point_list(entries):
    return ", ".join(f"{layer} {x:.3f} {y:.3f}" for layer, x, y in entries[:5]) + (" ..." if len(entries) > 5 else "")


# The comments are left out of the comparison, because the committed block may
# name the run it was taken from.
def check(committed, generated, database, config):
    written, wanted = block_points(committed), block_points(generated)
    faults = []
    for net in ("VDD", "VSS"):
        if written[net] == wanted[net]:
            continue
        only_written = [point for point in written[net] if point not in wanted[net]]
        only_wanted = [point for point in wanted[net] if point not in written[net]]
        faults.append(f"  {net}: {len(written[net])} points in {config}, {len(wanted[net])} from {database}")
        if only_written:
            faults.append(f"    {len(only_written)} not from the floorplan: {point_list(only_written)}")
        if only_wanted:
            faults.append(f"    {len(only_wanted)} missing: {point_list(only_wanted)}")
        if not only_written and not only_wanted:
            faults.append("    the same points in another order")
    if faults:
        print(f"bumps.py: the bump feed points in {config} differ from the floorplan {database}:")
        print("\n".join(faults))
        sys.exit("bumps.py: bump list stale, run 'make top-bumps' and commit the configuration")
    print(f"bumps.py: the bump feed points in {config} match {database} "
          f"({len(wanted['VDD'])} VDD and {len(wanted['VSS'])} VSS points)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = sys.argv[1:]
    checking = "--check" in arguments
    arguments = [argument for argument in arguments if argument != "--check"]
    if len(arguments) != 2:
        sys.exit("usage: openroad -python bumps.py [--check] DATABASE CONFIG")
    database, config = arguments
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    area = block.getDieArea()
    die = tuple(block.dbuToMicrons(value) for value in (area.xMin(), area.yMin(), area.xMax(), area.yMax()))
    boxes = {net: straps(block, net, "M9") for net in ("VDD", "VSS")}

    sources = {"VDD": [], "VSS": []}
    counts = {"VDD": 0, "VSS": 0}
    lines = {net: sorted({round((box[0] + box[2]) / 2, 3) for box in boxes[net]}) for net in boxes}
    for net, x, y, pad in bumps(die, lines):
        points = feed_points(pad, boxes[net])
        if not points:
            sys.exit(f"bumps.py: {net} bump at {x:.3f} {y:.3f} has no {net} strap under it")
        sources[net].extend(points)
        counts[net] += 1

    lines = [BEGIN,
             f"# Generated by 'make top-bumps' (openroad -python flow/vrf_top/bumps.py {database} {config}).",
             f"# {counts['VDD']} VDD and {counts['VSS']} VSS bumps, {PITCH:g} um pitch, {PAD:g} um pads."]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)

    with open(config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"bumps.py: {config} has no '{BEGIN}' ... '{END}' block under [power]")
    if checking:
        check(found.group(0), "\n".join(lines), database, config)
        return
    text = pattern.sub(lambda match: "\n".join(lines), text)
    with open(config, "w") as handle:
        handle.write(text)
    print(f"bumps.py: {counts['VDD']} VDD bumps ({len(sources['VDD'])} points), "
          f"{counts['VSS']} VSS bumps ({len(sources['VSS'])} points)")


main()
