# ==========================================================================
# thin_straps.py : chip database with narrow TopMetal2 VDD straps
# ==========================================================================
# openroad -no_init -python -exit tests/scripts/thin_straps.py IN OUT WIDTH_UM

import sys

import odb

source, target, width_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
half = round(width_um * block.getDbUnitsPerMicron() / 2)

# Each east-west strap keeps its length and centre line; vias stay as drawn
narrowed = 0
for swire in block.findNet("VDD").getSWires():
    straps = [box for box in swire.getWires()
              if not box.isVia() and box.getTechLayer().getName() == "TopMetal2"
              and box.getWireShapeType() == "STRIPE" and box.getDX() > box.getDY()]
    for box in straps:
        layer = box.getTechLayer()
        x0, x1 = box.xMin(), box.xMax()
        centre = (box.yMin() + box.yMax()) // 2
        odb.dbSBox_destroy(box)
        odb.dbSBox_create(swire, layer, x0, centre - half, x1, centre + half, "STRIPE")
        narrowed += 1

print(f"{narrowed} TopMetal2 straps of VDD narrowed to {width_um} um")
odb.write_db(db, target)
