# ==========================================================================
# delay_clock_pin.py : chip database with one output register clocked late
# ==========================================================================
# openroad -no_init -python -exit tests/scripts/delay_clock_pin.py IN OUT

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# dout_data[3]'s register, found by its port so that names need no escapes
port = block.findBTerm("dout_data[3]")
pad = [iterm.getInst() for iterm in port.getNet().getITerms() if iterm.getInst().getMaster().isPad()][0]
core_side = [iterm for iterm in pad.getITerms() if iterm.getMTerm().getName() == "c2p"][0]
register = None
net = core_side.getNet()
while register is None:
    driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()][0].getInst()
    if driver.getMaster().isSequential():
        register = driver
    else:
        net = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()][0].getNet()

# Two delay cells between its leaf net and its clock pin
clock_pin = register.findITerm("CLK")
leaf = clock_pin.getNet()
master = db.findMaster("sg13g2_dlygate4sd3_1")
x, y = register.getLocation()
previous = leaf
for index in range(2):
    cell = odb.dbInst_create(block, master, f"late_clock_{index}")
    cell.setLocation(x, y)
    cell.setPlacementStatus("PLACED")
    cell.findITerm("A").connect(previous)
    previous = odb.dbNet_create(block, f"late_clock_net_{index}")
    cell.findITerm("X").connect(previous)
    for supply in ("VDD", "VSS"):
        cell.findITerm(supply).connect(block.findNet(supply))
clock_pin.disconnect()
clock_pin.connect(previous)

print(f"{register.getName()} is clocked through two {master.getName()}")
odb.write_db(db, target)
