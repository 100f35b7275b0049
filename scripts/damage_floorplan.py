# Writes a copy of a stitched slice with one macro turned, one pin moved off its edge, one chain cut and
# too many SLVT cells, and one scan input wired to a functional D pin, for scripts/check_floorplan.py to reject
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64")
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setOrient("R0" if str(macro.getOrient()) == "MY" else "MY")
macro.setPlacementStatus(status)

die = block.getDieArea()
bterm = block.findBTerm("pb_in_ready")
for pin in bterm.getBPins():
    for box in pin.getBoxes():
        height = box.yMax() - box.yMin()
        odb.dbBox_destroy(box)
        odb.dbBox_create(pin, block.getTech().findLayer("M5"), box.xMin(), die.yMax() - height, box.xMax(), die.yMax())
        break

flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF") and inst.findITerm("SI").getNet())
flop.findITerm("SI").disconnect()

scan_net = block.findBTerm("scan_in[1]").getNet()
victim = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF") and inst.findITerm("D").getNet())
victim.findITerm("D").disconnect()
victim.findITerm("D").connect(scan_net)

cells = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith(("_R", "_L"))]
swapped = 0
for inst in cells[: len(cells) // 2]:
    name = inst.getMaster().getName()
    twin = db.findMaster(name[: name.rindex("_")] + "_SL")
    if twin and inst.swapMaster(twin):
        swapped += 1

odb.write_db(db, target)
print(f"damaged copy written: {macro.getName()} turned, pb_in_ready moved to the north edge, "
      f"{flop.getName()} taken off its chain, {victim.getName()}/D on scan_in[1], {swapped} cells made SLVT")
