#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck_inject.py  Unreset flop for the four-state check's own test
# ----------------------------------------------------------------------------

import argparse
import re

from scan_shift_netlist import Design, cell_kind, fail, read_cell_outputs, read_netlists

FLOP = re.compile(r"^(SDFH|DFFHQN)")
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")


def main():
    parser = argparse.ArgumentParser(description="Cut the reset of the flop that drives an output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist to copy with the fault")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that it instantiates")
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--port", required=True, help="output port bit, for example bk_busy")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    modules, texts = read_netlists([arguments.netlist] + arguments.block)
    if arguments.top not in modules:
        fail(f"module {arguments.top} not found in {arguments.netlist}")
    module = modules[arguments.top]
    design = Design(modules, read_cell_outputs(arguments.models))
    drivers, _ = design.index(module)

    # Walk back through buffers to the flop
    net = arguments.port
    while True:
        driver = drivers.get(net)
        if driver is None or driver[0] == "port":
            fail(f"{arguments.port} is not driven by a flop")
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = driver[1]
        kind = cell_kind(instance.cell)
        if FLOP.match(kind):
            break
        if not PASS_THROUGH.match(kind):
            fail(f"{arguments.port} is driven through {instance.cell} {instance.name}")
        net = next(bits[0] for pin, bits in instance.pins.items() if not design.is_output(instance.cell, pin))

    # D takes the flop's own QN, so it toggles from X and never resets
    text = texts[arguments.netlist]
    start, end = instance.spans["D"]
    output_start, output_end = instance.spans["QN"]
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + text[output_start:output_end] + " " + text[end:])
    print(f"inject: D of {instance.name} ({instance.cell}) takes its own QN in {arguments.output}")


if __name__ == "__main__":
    main()
