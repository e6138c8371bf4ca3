# ----------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------
#
# openroad -python -exit scripts/check_floorplan.py TARGETS.toml DESIGN.odb [KEY=VALUE]...

import fnmatch
import math
import os
import sys
import tomllib

import odb

EDGE_TOLERANCE_UM = 0.1


class Report:
    def __init__(self):
        self.misses = 0

    def result(self, passed, item, detail):
        print(f"{'PASS' if passed else 'MISS'}  {item:<28} {detail}")
        if not passed:
            self.misses += 1

    def skip(self, item, reason):
        print(f"----  {item:<28} not checked: {reason}")


def matches(name, globs):
    return any(fnmatch.fnmatchcase(name, glob) for glob in globs)


def in_range(value, bounds):
    return bounds[0] <= value <= bounds[1]


def multiple_of(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer)
        opcode = decoder.next()
    return layers


def load_block(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: {path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    return db, db.getChip().getBlock()


class Level:
    def __init__(self, db, block):
        self.db = db
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.die = self.box(block.getDieArea())
        self.core = self.box(block.getCoreArea())
        self.layers = {layer.getName(): layer.getRoutingLevel()
                       for layer in db.getTech().getLayers() if layer.getRoutingLevel() > 0}

    def box(self, rect):
        return (rect.xMin() / self.dbu, rect.yMin() / self.dbu,
                rect.xMax() / self.dbu, rect.yMax() / self.dbu)

    def area(self, box):
        return (box[2] - box[0]) * (box[3] - box[1])

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def cell_area(self, logic_only=False):
        total = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                continue
            if logic_only and master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP",
                                                   "ENDCAP_PRE", "ENDCAP_POST"):
                continue
            total += master.getWidth() * master.getHeight() / self.dbu ** 2
        return total

    def free_area(self):
        blocked = sum(self.area(self.box(inst.getBBox())) for inst in self.macros())
        for blockage in self.block.getBlockages():
            if not blockage.isSoft():
                blocked += self.area(self.box(blockage.getBBox()))
        return self.area(self.core) - blocked

    def side_of(self, box):
        sides = []
        if abs(box[3] - self.die[3]) <= EDGE_TOLERANCE_UM:
            sides.append("N")
        if abs(box[1] - self.die[1]) <= EDGE_TOLERANCE_UM:
            sides.append("S")
        if abs(box[2] - self.die[2]) <= EDGE_TOLERANCE_UM:
            sides.append("E")
        if abs(box[0] - self.die[0]) <= EDGE_TOLERANCE_UM:
            sides.append("W")
        return sides


# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------
def check_core(level, targets, settings, report):
    core = targets.get("core")
    if core is None:
        report.skip("core", "no [core] table")
        return
    width = level.core[2] - level.core[0]
    height = level.core[3] - level.core[1]

    if "aspect_ratio" in core:
        ratio = width / height
        report.result(in_range(ratio, core["aspect_ratio"]), "core aspect ratio",
                      f"{width:.3f} x {height:.3f} um, {ratio:.3f} in {core['aspect_ratio']}")
    die_width = level.die[2] - level.die[0]
    die_height = level.die[3] - level.die[1]
    if "width_multiple" in core:
        report.result(multiple_of(die_width, core["width_multiple"]), "die width step",
                      f"{die_width:.3f} um, step {core['width_multiple']}")
    if "height_multiple" in core:
        report.result(multiple_of(die_height, core["height_multiple"]), "die height step",
                      f"{die_height:.3f} um, step {core['height_multiple']}")

    free = level.free_area()
    if "placed_util" in core:
        util = level.cell_area() / free
        report.result(in_range(util, core["placed_util"]), "placed utilization",
                      f"{util:.3f} of {free:.1f} um2 free, in {core['placed_util']}")
    if "start_util" in core:
        if "START_DB" not in settings:
            report.result(False, "starting utilization", "no START_DB setting to read it from")
        else:
            start_db, start_block = load_block(settings["START_DB"])
            start = Level(start_db, start_block)
            util = start.cell_area(logic_only=True) / start.free_area()
            report.result(in_range(util, core["start_util"]), "starting utilization",
                          f"{util:.3f} in {core['start_util']} ({settings['START_DB']})")


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
def check_layers(level, targets, settings, report):
    layers = targets.get("layers")
    if layers is None:
        report.skip("layers", "no [layers] table")
        return

    for key in ("min_routing", "max_routing"):
        if key not in layers:
            continue
        setting = f"{key.split('_')[0].upper()}_ROUTING_LAYER"
        value = settings.get(setting)
        report.result(value == layers[key], f"flow {setting}", f"{value} (target {layers[key]})")

    if "max_routing" in layers:
        top = level.layers[layers["max_routing"]]
        supply_top = level.layers[layers.get("supply_pins", layers["max_routing"])]
        above = set()
        for net in level.block.getNets():
            # The grid may go up to the supply pin layer, signals only to the top layer
            limit = supply_top if net.getSigType() in ("POWER", "GROUND") else top
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        layer = via.getTopLayer()
                    else:
                        layer = box.getTechLayer()
                    if layer.getRoutingLevel() > limit:
                        above.add(layer.getName())
            wire = net.getWire()
            if wire is not None:
                for layer in wire_layers(wire):
                    if layer.getRoutingLevel() > top:
                        above.add(layer.getName())
        for bterm in level.block.getBTerms():
            limit = supply_top if bterm.getSigType() in ("POWER", "GROUND") else top
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getRoutingLevel() > limit:
                        above.add(box.getTechLayer().getName())
        report.result(not above, "shapes within top layer",
                      f"above {layers['max_routing']}: {sorted(above) or 'none'}")

    if "supply_pins" in layers:
        supply_layers = set()
        count = 0
        for bterm in level.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                for bpin in bterm.getBPins():
                    for box in bpin.getBoxes():
                        supply_layers.add(box.getTechLayer().getName())
                        count += 1
        passed = count > 0 and supply_layers == {layers["supply_pins"]}
        report.result(passed, "supply pin layer",
                      f"{count} shapes on {sorted(supply_layers) or 'nothing'} (target {layers['supply_pins']})")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def check_pins(level, targets, report):
    groups = targets.get("pins")
    if not groups:
        report.skip("pins", "no [[pins]] entries")
        return

    signals = [bterm for bterm in level.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    listed = set()
    for group in groups:
        selected = [bterm for bterm in signals if matches(bterm.getName(), group["names"])]
        listed.update(bterm.getName() for bterm in selected)
        wrong = []
        for bterm in selected:
            bpins = bterm.getBPins()
            if not bpins or bpins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
                wrong.append(f"{bterm.getName()} unplaced")
                continue
            box = level.box(bpins[0].getBBox())
            if group["side"] not in level.side_of(box):
                wrong.append(f"{bterm.getName()} off side {group['side']}")
                continue
            if "ends_um" in group:
                low, high = (level.die[0], level.die[2]) if group["side"] in "NS" else (level.die[1], level.die[3])
                along = (box[0] + box[2]) / 2 if group["side"] in "NS" else (box[1] + box[3]) / 2
                if min(along - low, high - along) < group["ends_um"]:
                    wrong.append(f"{bterm.getName()} at {along:.3f}, within {group['ends_um']} um of an end")
        detail = f"{len(selected)} pins on {group['side']}"
        if wrong:
            detail += f", {len(wrong)} wrong: {', '.join(wrong[:5])}"
        report.result(bool(selected) and not wrong, f"pins {','.join(group['names'])}"[:28], detail)

    unlisted = [bterm.getName() for bterm in signals if bterm.getName() not in listed]
    report.result(not unlisted, "every pin has a side", f"{len(unlisted)} unlisted {unlisted[:5]}")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def check_macros(level, targets, report):
    entries = targets.get("macro")
    if not entries:
        report.skip("macros", "no [[macro]] entries")
        return

    covered = set()
    for entry in entries:
        selected = [inst for inst in level.macros()
                    if fnmatch.fnmatchcase(inst.getMaster().getName(), entry.get("master", "*"))
                    and fnmatch.fnmatchcase(inst.getName(), entry.get("instance", "*"))]
        label = f"macro {entry.get('instance', entry.get('master'))}"[:28]
        covered.update(inst.getName() for inst in selected)
        if "count" in entry:
            report.result(len(selected) == entry["count"], label, f"{len(selected)} found, {entry['count']} wanted")
        if not selected:
            report.result(False, label, "matches no macro")
            continue

        if "corner" in entry:
            flush = entry.get("flush_um", 0.0)
            corner = entry["corner"]
            near = []
            for inst in selected:
                box = level.box(inst.getBBox())
                dx = box[0] - level.core[0] if "W" in corner else level.core[2] - box[2]
                dy = box[1] - level.core[1] if "S" in corner else level.core[3] - box[3]
                near.append((max(dx, dy), inst, dx, dy))
            gap, inst, dx, dy = min(near, key=lambda item: item[0])
            selected = [inst]
            report.result(gap <= flush + 1e-6, f"{label} {corner}"[:28],
                          f"{inst.getName()} {dx:.3f} and {dy:.3f} um from the {corner} core edges")

        for inst in selected:
            box = level.box(inst.getBBox())
            if "orient" in entry:
                report.result(inst.getOrient() == entry["orient"], f"{label} orient"[:28],
                              f"{inst.getName()} {inst.getOrient()} (target {entry['orient']})")
            if "at" in entry:
                tolerance = entry.get("tol_um", 0.5)
                off = math.hypot(box[0] - entry["at"][0], box[1] - entry["at"][1])
                report.result(off <= tolerance, f"{label} position"[:28],
                              f"{inst.getName()} at ({box[0]:.3f} {box[1]:.3f}), {off:.3f} um off")
            if entry.get("fixed"):
                status = inst.getPlacementStatus()
                report.result(status in ("FIRM", "LOCKED", "COVER"), f"{label} fixed"[:28],
                              f"{inst.getName()} {status}")

    stray = [inst.getName() for inst in level.macros() if inst.getName() not in covered]
    report.result(not stray, "every macro has a target", f"{len(stray)} without {stray[:5]}")


# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------
def check_rows(level, targets, report):
    rows = targets.get("rows")
    if rows is None:
        report.skip("rows", "no [rows] table")
        return
    shortest = rows["short_row_um"]
    short = []
    for row in level.block.getRows():
        box = level.box(row.getBBox())
        if box[2] - box[0] < shortest:
            short.append(box)
    occupied = 0
    for inst in level.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP":
            continue
        box = level.box(inst.getBBox())
        if any(boxes_overlap(box, row) for row in short):
            occupied += 1
    report.result(occupied == 0, "no cells on short rows",
                  f"{len(short)} rows under {shortest} um, {occupied} cells on them")


def check_keepouts(level, targets, report):
    keepouts = targets.get("keepout")
    if not keepouts:
        report.skip("keep-outs", "no [[keepout]] entries")
        return
    for index, keepout in enumerate(keepouts):
        rect = tuple(keepout["rect"])
        cells = [inst.getName() for inst in level.block.getInsts()
                 if boxes_overlap(level.box(inst.getBBox()), rect)]
        pins = [bterm.getName() for bterm in level.block.getBTerms()
                for bpin in bterm.getBPins()
                if any(boxes_overlap(level.box(box), rect) for box in bpin.getBoxes())]
        report.result(not cells and not pins, f"keep-out {index} clear",
                      f"{len(cells)} instances, {len(pins)} pins in {list(rect)}")
        if keepout.get("hard_blockage"):
            covered = any(not blockage.isSoft()
                          and level.box(blockage.getBBox())[0] <= rect[0] + 1e-6
                          and level.box(blockage.getBBox())[1] <= rect[1] + 1e-6
                          and level.box(blockage.getBBox())[2] >= rect[2] - 1e-6
                          and level.box(blockage.getBBox())[3] >= rect[3] - 1e-6
                          for blockage in level.block.getBlockages())
            report.result(covered, f"keep-out {index} blockage", "hard placement blockage over it")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
CHAIN_DEPTH = 16


def single_input(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return None
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return outputs[0].getNet()


def scan_inputs(net):
    found = []
    nets = [net]
    for _ in range(CHAIN_DEPTH):
        following = []
        for current in nets:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI":
                    found.append(iterm)
                    continue
                output = single_input(iterm.getInst())
                if output is not None:
                    following.append(output)
        if not following:
            break
        nets = following
    return found

def clock_gate(inst, gates):
    """The nearest clock gate ahead of a register's clock pin, or the port."""
    iterm = inst.findITerm("CLK")
    net = iterm.getNet() if iterm is not None else None
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return "port " + bterm.getName()
        drivers = [item for item in net.getITerms() if item.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        if matches(source.getMaster().getName(), gates):
            return source.getName()
        inputs = [item for item in source.getITerms() if item.isInputSignal()]
        if len(inputs) != 1 or source.getMaster().isSequential():
            return None
        net = inputs[0].getNet()
    return None


def check_scan(level, targets, report):
    scan = targets.get("scan")
    if scan is None:
        report.skip("scan", "no [scan] table")
        return

    gates = scan.get("gates", [])
    exempt = scan.get("exempt", [])
    flops, plain, exempted = [], [], []
    for inst in level.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or matches(master.getName(), gates):
            continue
        if matches(inst.getName(), exempt):
            exempted.append(inst)
        elif matches(master.getName(), scan["flops"]):
            flops.append(inst)
        else:
            plain.append(f"{inst.getName()} ({master.getName()})")
    report.result(bool(flops) and not plain, "flops swapped to scan",
                  f"{len(flops)} scan, {len(exempted)} exempt, {len(plain)} plain {plain[:3]}")

    # Chains start at a scan input port and run from each flop's output to the
    # next flop's scan input, through buffers, inverters and delay cells.
    chains = []
    on_chain = set()
    for bterm in sorted(level.block.getBTerms(), key=lambda item: item.getName()):
        if not fnmatch.fnmatchcase(bterm.getName(), scan.get("inputs", "scan_in*")):
            continue
        length = 0
        net = bterm.getNet()
        seen = set()
        order = []
        while net is not None:
            following = [iterm for iterm in scan_inputs(net) if iterm.getInst().getName() not in seen]
            if len(following) != 1:
                break
            inst = following[0].getInst()
            seen.add(inst.getName())
            order.append(inst)
            length += 1
            outputs = [iterm for iterm in inst.getITerms()
                       if iterm.isOutputSignal() and iterm.getNet() is not None]
            net = outputs[0].getNet() if outputs else None
        if length:
            chains.append((bterm.getName(), length, order))
            on_chain.update(seen)

    if not scan.get("stitched", False):
        print(f"----  {'scan chains':<28} not stitched yet (allowed by the targets): "
              f"{len(chains)} chains traced")
        return
    longest = max((length for _, length, _ in chains), default=0)
    report.result(len(chains) == scan["chains"], "scan chain count",
                  f"{len(chains)} chains, {scan['chains']} wanted")
    report.result(longest <= scan["max_length"], "scan chain length",
                  f"longest {longest}, limit {scan['max_length']}")
    report.result(len(on_chain) == len(flops), "every scan flop on a chain",
                  f"{len(on_chain)} of {len(flops)}")

    # Order rule: a chain passes from one clock gate's registers to another's
    # only once, so its crossings are at most its gates less one.
    if scan.get("order") == "gate":
        worst = []
        for name, _, order in chains:
            owners = [clock_gate(inst, gates) for inst in order]
            unknown = [inst.getName() for inst, owner in zip(order, owners) if owner is None]
            if unknown:
                report.result(False, "scan chain order", f"{name}: no clock gate found for {unknown[:3]}")
                return
            crossings = sum(1 for a, b in zip(owners, owners[1:]) if a != b)
            worst.append((crossings - (len(set(owners)) - 1), name, crossings, len(set(owners))))
        excess, name, crossings, count = max(worst)
        report.result(excess <= 0, "scan chain order",
                      "; ".join(f"{n} {c} crossings, {g} gates" for _, n, c, g in sorted(worst, key=lambda w: w[1])))
    elif "order" in scan:
        raise SystemExit(f"check_floorplan: unknown scan order {scan['order']!r}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--"]
    files = [argument for argument in arguments if "=" not in argument]
    settings = dict(argument.split("=", 1) for argument in arguments if "=" in argument)
    if len(files) != 2:
        raise SystemExit("usage: check_floorplan.py TARGETS.toml DESIGN.odb [KEY=VALUE]...")

    with open(files[0], "rb") as handle:
        targets = tomllib.load(handle)
    db, block = load_block(files[1])
    if block.getName() != targets["design"]:
        raise SystemExit(f"check_floorplan: {files[1]} holds {block.getName()}, not {targets['design']}")

    level = Level(db, block)
    report = Report()
    print(f"Floorplan targets {files[0]} on {files[1]}")
    check_core(level, targets, settings, report)
    check_layers(level, targets, settings, report)
    check_pins(level, targets, report)
    check_macros(level, targets, report)
    check_rows(level, targets, report)
    check_keepouts(level, targets, report)
    check_scan(level, targets, report)

    print(f"{'FLOORPLAN FAIL' if report.misses else 'FLOORPLAN PASS'}: {report.misses} misses")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
