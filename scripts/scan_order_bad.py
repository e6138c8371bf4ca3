# ----------------------------------------------------------------------------
# scan_order_bad.py  A placed level with its chains stitched by location alone
# ----------------------------------------------------------------------------
#
# openroad -python -exit scripts/scan_order_bad.py TARGETS.toml IN.odb OUT.odb
#
# Each chain keeps its flops, ports and port buffers, and its flops are
# stitched again in the order of their x and then y position, without regard
# to their clock gates, as the flow did before chains were ordered by gate.
# The result is the bad input on which check_floorplan.py's scan order rule
# must fail.

import fnmatch
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import odb  # noqa: E402


def output_net(block, inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            net = iterm.getNet()
            if net is None:
                net = odb.dbNet_create(block, f"scan_bad_{inst.getName()}_out")
                iterm.connect(net)
            return net
    raise SystemExit(f"scan_order_bad: {inst.getName()} has no output")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: scan_order_bad.py TARGETS.toml IN.odb OUT.odb")
    with open(sys.argv[1], "rb") as handle:
        targets = tomllib.load(handle)
    db, block = check_floorplan.load_block(sys.argv[2])
    scan = targets["scan"]

    chains = 0
    for bterm in sorted(block.getBTerms(), key=lambda item: item.getName()):
        if not fnmatch.fnmatchcase(bterm.getName(), scan.get("inputs", "scan_in*")):
            continue
        order = []
        seen = set()
        net = bterm.getNet()
        while net is not None:
            following = [iterm for iterm in check_floorplan.scan_inputs(net)
                         if iterm.getInst().getName() not in seen]
            if len(following) != 1:
                break
            inst = following[0].getInst()
            seen.add(inst.getName())
            order.append(inst)
            net = output_net(block, inst)
        if len(order) < 2:
            continue

        first_net = order[0].findITerm("SI").getNet()
        last_net = output_net(block, order[-1])
        ends = [iterm for iterm in last_net.getITerms()
                if iterm.isInputSignal() and iterm.getInst().getName().startswith("scan_out_buffer")]
        if len(ends) != 1:
            raise SystemExit(f"scan_order_bad: chain from {bterm.getName()} does not end on one scan output buffer")

        def centre(inst):
            box = inst.getBBox()
            return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

        located = sorted(order, key=centre)
        for inst in order:
            inst.findITerm("SI").disconnect()
        previous = first_net
        for inst in located:
            inst.findITerm("SI").connect(previous)
            previous = output_net(block, inst)
        ends[0].disconnect()
        ends[0].connect(previous)
        chains += 1
        print(f"chain from {bterm.getName()}: {len(order)} flops stitched again by location")

    if not chains:
        raise SystemExit("scan_order_bad: no chain found")
    odb.write_db(db, sys.argv[3])


if __name__ == "__main__":
    main()
