# ----------------------------------------------------------------------------
# floorplan_bad.py  Top database with a moved keep-out or pin
# ----------------------------------------------------------------------------
#
# openroad -python -exit flow/vrf_top/floorplan_bad.py IN.odb OUT.odb keepout DX_UM
# openroad -python -exit flow/vrf_top/floorplan_bad.py IN.odb OUT.odb pin NAME

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_floorplan  # noqa: E402
import odb  # noqa: E402


def same_box(a, b):
    return (a.xMin(), a.yMin(), a.xMax(), a.yMax()) == (b.xMin(), b.yMin(), b.xMax(), b.yMax())


# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The sensor keep-out is the one hard blockage. Its obstructions on every
# layer move with it.
def move_keepout(block, shift_um):
    hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
    if len(hard) != 1:
        raise SystemExit(f"floorplan_bad: {len(hard)} hard blockages, one expected")
    box = hard[0].getBBox()
    shift = int(round(shift_um * block.getDbUnitsPerMicron()))
    obstructions = [obstruction for obstruction in block.getObstructions()
                    if same_box(obstruction.getBBox(), box)]
    layers = [obstruction.getBBox().getTechLayer() for obstruction in obstructions]
    corners = (box.xMin() + shift, box.yMin(), box.xMax() + shift, box.yMax())

    odb.dbBlockage_destroy(hard[0])
    odb.dbBlockage_create(block, *corners)
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    for layer in layers:
        odb.dbObstruction_create(block, layer, *corners)
    print(f"keep-out moved by {shift_um} um in x, with {len(layers)} obstructions")


# ----------------------------------------------------------------------------
# Pin
# ----------------------------------------------------------------------------

# The pin goes to the middle of the north edge, on M5 like the south pins.
def move_pin_north(db, block, name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        raise SystemExit(f"floorplan_bad: no placed pin {name}")
    for bpin in bterm.getBPins():
        odb.dbBPin_destroy(bpin)

    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    pitch = int(round(0.048 * dbu))
    offset = int(round(0.012 * dbu))
    x = offset + pitch * round(((die.xMin() + die.xMax()) // 2 - offset) / pitch)
    half_width = int(round(0.012 * dbu))
    length = int(round(0.192 * dbu))
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, db.getTech().findLayer("M5"),
                     x - half_width, die.yMax() - length, x + half_width, die.yMax())
    bpin.setPlacementStatus("PLACED")
    print(f"pin {name} moved to the north edge at x {x / dbu:.3f} um")


def main():
    if len(sys.argv) != 5 or sys.argv[3] not in ("keepout", "pin"):
        raise SystemExit("usage: floorplan_bad.py IN.odb OUT.odb keepout DX_UM | pin NAME")
    db, block = check_floorplan.load_block(sys.argv[1])
    if sys.argv[3] == "keepout":
        move_keepout(block, float(sys.argv[4]))
    else:
        move_pin_north(db, block, sys.argv[4])
    odb.write_db(db, sys.argv[2])


if __name__ == "__main__":
    main()
