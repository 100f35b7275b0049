# Supply wiring of an ECO database against its base, run as:
# openroad -python -no_splash -exit scripts/supply_grid.py BASE_ODB ECO_ODB
# Exit 1 on any difference, 2 when the check cannot run.
import os
import sys
from collections import Counter

import odb


class CannotRun(Exception):
    pass


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def describe(item, units):
    *words, box = item
    return " ".join(words) + " (" + " ".join(f"{value / units:.4f}" for value in box) + ")"


def via_layers(via):
    return f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"


def shape(sbox):
    if sbox.isVia():
        via = sbox.getBlockVia() or sbox.getTechVia()
        if via is None:
            raise CannotRun(f"via without a definition at {corners(sbox)}")
        return ("via", via.getName(), via_layers(via), corners(sbox))
    return ("wire", sbox.getTechLayer().getName(), str(sbox.getWireShapeType()), corners(sbox))


def supply_shapes(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no database {path}")

    # read_db aborts the whole process on a file that is not a database, so the header is checked first
    with open(path, "rb") as stream:
        if stream.read(8) != b"EHTABDAN":
            raise CannotRun(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"no block in {path}")
    block = chip.getBlock()

    nets = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial():
            continue
        shapes = Counter()
        for swire in net.getSWires():
            for sbox in swire.getWires():
                shapes[shape(sbox)] += 1
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    shapes[("pin", bterm.getName(), box.getTechLayer().getName(), corners(box))] += 1
        nets[net.getName()] = shapes
    if not nets:
        raise CannotRun(f"no supply net in {path}")
    return nets, block.getDbUnitsPerMicron()


def differences(base, eco, units):
    found = []
    for name in sorted(set(base) | set(eco)):
        before = base.get(name, Counter())
        after = eco.get(name, Counter())
        for item, count in sorted((before - after).items()):
            found += [f"{name}: {describe(item, units)} missing from the ECO database"] * count
        for item, count in sorted((after - before).items()):
            found += [f"{name}: {describe(item, units)} added in the ECO database"] * count
    return found


def main():
    if len(sys.argv) != 3:
        raise CannotRun("usage: supply_grid.py BASE_ODB ECO_ODB")
    base, units = supply_shapes(sys.argv[1])
    eco, _ = supply_shapes(sys.argv[2])
    total = sum(sum(shapes.values()) for shapes in base.values())
    if total == 0:
        raise CannotRun(f"no supply wiring in {sys.argv[1]}")
    found = differences(base, eco, units)
    if found:
        print(f"SUPPLY_GRID FAIL differences={len(found)} first: {found[0]}")
        return 1
    print(f"SUPPLY_GRID PASS nets={len(base)} ({' '.join(sorted(base))}) shapes={total}")
    return 0


try:
    status = main()
except CannotRun as error:
    print(f"SUPPLY_GRID ERROR {error}")
    status = 2
except Exception as error:
    print(f"SUPPLY_GRID ERROR {type(error).__name__}: {error}")
    status = 2
sys.exit(status)
