# ==========================================================================
# swap_pads.py : chip database with two bus-edge pads swapped
# ==========================================================================
# openroad -no_init -python -exit tests/scripts/swap_pads.py IN OUT

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# din_data[3] and din_data[4] trade places, bond pads included
for first, second in (("u_pad_din_data3/u_cell", "u_pad_din_data4/u_cell"),
                      ("IO_BOND_u_pad_din_data3/u_cell", "IO_BOND_u_pad_din_data4/u_cell")):
    a, b = block.findInst(first), block.findInst(second)
    if a is None or b is None:
        sys.exit(f"{first} or {second} is not in {source}")
    a_location, b_location = a.getLocation(), b.getLocation()
    status = a.getPlacementStatus()
    a.setPlacementStatus("PLACED")
    b.setPlacementStatus("PLACED")
    a.setLocation(*b_location)
    b.setLocation(*a_location)
    a.setPlacementStatus(status)
    b.setPlacementStatus(status)

odb.write_db(db, target)
