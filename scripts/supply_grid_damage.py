# Writes a copy of a database with one M5 supply strap removed, for scripts/supply_grid.py to reject
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

strap = next(
    sbox
    for net in block.getNets()
    if net.getSigType() == "POWER"
    for swire in net.getSWires()
    for sbox in swire.getWires()
    if not sbox.isVia() and sbox.getTechLayer().getName() == "M5"
)
net = strap.getSWire().getNet().getName()
where = " ".join(f"{value / units:.4f}" for value in (strap.xMin(), strap.yMin(), strap.xMax(), strap.yMax()))
odb.dbSBox_destroy(strap)

odb.write_db(db, target)
print(f"damaged copy written: {net} strap on M5 at ({where}) removed")
