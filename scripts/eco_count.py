# Cells that an ECO added, removed or moved, from the base and ECO databases, run as:
# openroad -python -exit scripts/eco_count.py BASE_ODB ECO_ODB LIMIT
# Fill and decap cells are left out, because the final stage places them again around the patch.
import sys

import odb


def is_fill(master):
    return master.isFiller() or master.getName().startswith(("DECAP", "FILLER", "TAPCELL"))


def cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    found = {}
    for inst in db.getChip().getBlock().getInsts():
        if not is_fill(inst.getMaster()):
            found[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
    return found


base_path, eco_path, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
base = cells(base_path)
eco = cells(eco_path)

added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
moved = sorted(name for name in set(base) & set(eco) if base[name][1:] != eco[name][1:])
resized = sorted(name for name in set(base) & set(eco) if base[name][1:] == eco[name][1:] and base[name][0] != eco[name][0])

print(f"ECO cells: {len(added)} added, {len(removed)} removed, {len(moved)} moved, {len(resized)} resized")
for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
    for name in names[:20]:
        print(f"  {kind} {name}")
changed = len(added) + len(moved)
status = "PASS" if changed <= limit else "FAIL"
print(f"ECO_COUNT {status} added_or_moved={changed} limit={limit}")
sys.exit(0 if status == "PASS" else 1)
