#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sources.py  Bump feed points for the IR-drop solver
# ----------------------------------------------------------------------------

import argparse
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("out_dir")
parser.add_argument("--layer", required=True)
parser.add_argument("--size", type=float, required=True)
parser.add_argument("--supply", type=float, required=True)
args = parser.parse_args()

with open(args.config, "rb") as stream:
    sources = tomllib.load(stream).get("power", {}).get("sources", {})

out_dir = Path(args.out_dir)
out_dir.mkdir(parents=True, exist_ok=True)

# One line a point: x and y in um, the side of the square that collects the
# grid nodes, and the voltage that the point holds.
for net, volts in (("VDD", args.supply), ("VSS", 0.0)):
    points = sources.get(net, [])
    if not points:
        sys.exit(f"sources: {args.config} gives no [power] sources.{net}")
    lines = []
    for point in points:
        if len(point) != 3:
            sys.exit(f"sources: {net} point {point} is not [layer, x, y]")
        layer, x, y = point
        if layer != args.layer:
            sys.exit(f"sources: {net} point {point} is on {layer}, the grid is fed on {args.layer}")
        lines.append(f"{float(x):.3f},{float(y):.3f},{args.size:.3f},{volts:.3f}\n")
    (out_dir / f"sources_{net}.csv").write_text("".join(lines))
    print(f"sources: {len(lines)} points on {net}")
