# ==========================================================================
# shrink_cells.py : chip database with cells removed
# ==========================================================================
# openroad -no_init -python -exit tests/scripts/shrink_cells.py IN OUT PERCENT

import sys

import odb

source, target, percent = sys.argv[1], sys.argv[2], float(sys.argv[3])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Delay and buffer cells go first, until the area has fallen by PERCENT
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
goal = area * percent / 100
victims = sorted(cells, key=lambda inst: ("dly" not in inst.getMaster().getName(),
                                          "buf" not in inst.getMaster().getName()))
removed = 0
count = 0
for inst in victims:
    if removed >= goal:
        break
    removed += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    count += 1
    odb.dbInst_destroy(inst)

if removed < goal:
    sys.exit(f"only {removed / dbu / dbu:.0f} um2 of cells to remove")
print(f"{count} cells removed, {removed / dbu / dbu:.0f} um2")
odb.write_db(db, target)
