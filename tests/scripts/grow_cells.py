# ==========================================================================
# grow_cells.py : chip database with extra buffers
# ==========================================================================
# openroad -no_init -python -exit tests/scripts/grow_cells.py IN OUT PERCENT

import sys

import odb

source, target, percent = sys.argv[1], sys.argv[2], float(sys.argv[3])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Standard-cell area now, and the buffer that adds to it
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
           for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
master = db.findMaster("sg13g2_buf_16")
if master is None:
    sys.exit("no sg13g2_buf_16 in the database's libraries")
count = int(area * percent / 100 / (master.getWidth() * master.getHeight())) + 1

# Unconnected copies at the core's corner, placed so that they count
core = block.getCoreArea()
for index in range(count):
    inst = odb.dbInst_create(block, master, f"extra_buffer_{index}")
    inst.setLocation(core.xMin(), core.yMin())
    inst.setPlacementStatus("PLACED")

print(f"{count} buffers add {count * master.getWidth() * master.getHeight() / dbu / dbu:.0f} um2")
odb.write_db(db, target)
