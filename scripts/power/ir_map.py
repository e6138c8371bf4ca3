#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py  Picture of the top's IR drop by rail
# ----------------------------------------------------------------------------

import argparse
import struct
import sys
import zlib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--vdd", required=True)
parser.add_argument("--vss", required=True)
parser.add_argument("--supply", type=float, required=True)
parser.add_argument("--factor", type=float, required=True)
parser.add_argument("--blocks", help="CSV of block outlines, drawn at their pin drop")
parser.add_argument("--output", required=True)
parser.add_argument("--um-per-bin", type=float, default=1.0)
parser.add_argument("--zoom", type=int, default=2)
args = parser.parse_args()

COLOURS = [(0.0, (24, 24, 112)), (0.25, (0, 112, 255)), (0.5, (0, 192, 64)),
           (0.75, (255, 224, 0)), (1.0, (224, 0, 0))]
EMPTY = (48, 48, 48)
BACKGROUND = (255, 255, 255)


def read_blocks(path):
    """Outlines of the blocks by instance name, in um"""
    blocks = {}
    with open(path) as stream:
        stream.readline()
        for line in stream:
            fields = line.strip().split(",")
            if len(fields) != 5:
                sys.exit(f"ir_map: unparsed line in {path}: {line.strip()}")
            blocks[fields[0]] = tuple(float(value) for value in fields[1:])
    if not blocks:
        sys.exit(f"ir_map: {path} holds no block")
    return blocks


blocks = read_blocks(args.blocks) if args.blocks else {}


def read_nodes(path, rail):
    """Nodes of one rail as (x, y, drop in mV at the factor), and the drop
    at each block's pins"""
    nodes = []
    block_drops = {}
    with open(path) as stream:
        header = stream.readline()
        if "," not in header:
            sys.exit(f"ir_map: {path} has no header line")
        for line in stream:
            fields = line.rstrip("\n").split(",")
            if len(fields) < 6:
                sys.exit(f"ir_map: unparsed line in {path}: {line.strip()}")
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            drop = 1e3 * args.factor * (args.supply - volts if rail == "VDD" else volts)
            instance = fields[0].replace("\\", "")
            if instance in blocks:
                block_drops[instance] = max(drop, block_drops.get(instance, 0.0))
            nodes.append((x, y, drop))
    if not nodes:
        sys.exit(f"ir_map: {path} holds no node")
    missing = sorted(set(blocks) - set(block_drops))
    if missing:
        sys.exit(f"ir_map: {path} has no node of {', '.join(missing)}")
    return nodes, block_drops


def colour(value, scale):
    share = min(max(value / scale, 0.0), 1.0) if scale > 0 else 0.0
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def bin_of(x, y, x0, y0, columns, rows):
    column = min(max(int((x - x0) / args.um_per_bin), 0), columns - 1)
    row = min(max(int((y - y0) / args.um_per_bin), 0), rows - 1)
    return row, column


def raster(nodes, block_drops, x0, y0, columns, rows):
    """Worst drop in each bin, with empty bins filled from their neighbours.
    A block's bins hold its pin drop and are not filled from outside."""
    grid = [[None] * columns for _ in range(rows)]
    inside = set()
    for name, (bx0, by0, bx1, by1) in blocks.items():
        row0, column0 = bin_of(bx0, by0, x0, y0, columns, rows)
        row1, column1 = bin_of(bx1, by1, x0, y0, columns, rows)
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                grid[row][column] = block_drops[name]
                inside.add((row, column))
    for x, y, drop in nodes:
        row, column = bin_of(x, y, x0, y0, columns, rows)
        if (row, column) in inside:
            continue
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    # Bins over the banks hold only strap nodes, so gaps of a few bins are
    # closed with the mean of the filled neighbours.
    for _ in range(6):
        filled = []
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is not None:
                    continue
                around = [grid[r][c] for r in range(max(row - 1, 0), min(row + 2, rows))
                          for c in range(max(column - 1, 0), min(column + 2, columns))
                          if grid[r][c] is not None and (r, c) not in inside]
                if around:
                    filled.append((row, column, sum(around) / len(around)))
        if not filled:
            break
        for row, column, value in filled:
            grid[row][column] = value
    return grid


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for rgb in line for channel in rgb) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


rails = {"VDD": read_nodes(args.vdd, "VDD"), "VSS": read_nodes(args.vss, "VSS")}
every = rails["VDD"][0] + rails["VSS"][0]
x0 = min(node[0] for node in every)
y0 = min(node[1] for node in every)
columns = int((max(node[0] for node in every) - x0) / args.um_per_bin) + 1
rows = int((max(node[1] for node in every) - y0) / args.um_per_bin) + 1
scale = max(node[2] for node in every)

# ----------------------------------------------------------------------------
# Panels, VDD above VSS, and the scale bar on the right
# ----------------------------------------------------------------------------

zoom = args.zoom
margin = 8
gap = 12
bar_width = 24
panel_width = columns * zoom
panel_height = rows * zoom
width = margin + panel_width + gap + bar_width + margin
height = margin + 2 * panel_height + gap + margin
image = [[BACKGROUND] * width for _ in range(height)]

for index, rail in enumerate(("VDD", "VSS")):
    nodes, block_drops = rails[rail]
    grid = raster(nodes, block_drops, x0, y0, columns, rows)
    top = margin + index * (panel_height + gap)
    for row in range(rows):
        # Row 0 of the grid is the south edge, drawn at the bottom
        line = grid[rows - 1 - row]
        rgb_line = [EMPTY if value is None else colour(value, scale) for value in line]
        for repeat in range(zoom):
            target = image[top + row * zoom + repeat]
            for column, rgb in enumerate(rgb_line):
                for step in range(zoom):
                    target[margin + column * zoom + step] = rgb

    # Block outlines in dark grey
    for bx0, by0, bx1, by1 in blocks.values():
        row0, column0 = bin_of(bx0, by0, x0, y0, columns, rows)
        row1, column1 = bin_of(bx1, by1, x0, y0, columns, rows)
        left, right = margin + column0 * zoom, margin + (column1 + 1) * zoom - 1
        upper, lower = top + (rows - 1 - row1) * zoom, top + (rows - row0) * zoom - 1
        for x in range(left, right + 1):
            image[upper][x] = image[lower][x] = (64, 64, 64)
        for y in range(upper, lower + 1):
            image[y][left] = image[y][right] = (64, 64, 64)

    worst = max(nodes, key=lambda node: node[2])
    centre_x = margin + int((worst[0] - x0) / args.um_per_bin) * zoom + zoom // 2
    centre_y = top + (rows - 1 - int((worst[1] - y0) / args.um_per_bin)) * zoom + zoom // 2
    # White cross with a black edge, so that it shows on red as on blue
    for edge, rgb in ((1, (0, 0, 0)), (0, (255, 255, 255))):
        for offset in range(-9 - edge, 10 + edge):
            for side in range(-edge, edge + 1):
                for dx, dy in ((offset, side), (side, offset)):
                    x, y = centre_x + dx, centre_y + dy
                    if margin <= x < margin + panel_width and top <= y < top + panel_height:
                        image[y][x] = rgb

bar_left = margin + panel_width + gap
bar_height = 2 * panel_height + gap
for row in range(bar_height):
    rgb = colour(scale * (1.0 - row / max(bar_height - 1, 1)), scale)
    for column in range(bar_width):
        image[margin + row][bar_left + column] = rgb

write_png(args.output, image)
print(f"ir_map: {args.output}, {width} x {height} pixels, scale 0 to {scale:.2f} mV, "
      f"{len(rails['VDD'][0])} VDD and {len(rails['VSS'][0])} VSS nodes, {len(blocks)} blocks")
