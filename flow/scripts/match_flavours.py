# Flavours of a base database's cells onto a database patched from an earlier state of that base
#
# The flavour swaps of the clock balance stage change no wire, so a patch routed on one state of the
# base and the same patch routed on a later state differ only in the flavours of cells that both hold.
# Usage: openroad -python -exit match_flavours.py BASE.odb PATCHED.odb OUT.odb
import re
import sys

import odb

base_path, patched_path, out_path = sys.argv[1:4]
base = odb.dbDatabase.create()
odb.read_db(base, base_path)
patched = odb.dbDatabase.create()
odb.read_db(patched, patched_path)

flavour = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
base_masters = {inst.getName(): inst.getMaster().getName() for inst in base.getChip().getBlock().getInsts()}

swapped = 0
for inst in patched.getChip().getBlock().getInsts():
    wanted = base_masters.get(inst.getName())
    now = inst.getMaster().getName()
    if wanted is None or wanted == now:
        continue
    wanted_cell = flavour.match(wanted)
    now_cell = flavour.match(now)
    if not wanted_cell or not now_cell or wanted_cell.group(1) != now_cell.group(1):
        raise SystemExit(f"{inst.getName()}: {now} in the patched database, {wanted} in the base, not a flavour swap")
    inst.swapMaster(patched.findMaster(wanted))
    swapped += 1

print(f"Flavours: {swapped} cells take the base's flavour")
odb.write_db(patched, out_path)
