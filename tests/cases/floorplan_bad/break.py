"""Breaks a placed bank in five ways that the floorplan check must see."""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# A register file turned on its side
macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64")
macro.setPlacementStatus("PLACED")
macro.setOrient("R90")

# The clock pin moved from the west edge to the south edge
pin = block.findBTerm("core_clk").getBPins()[0]
box = pin.getBBox()
layer = pin.getBoxes()[0].getTechLayer()
odb.dbBPin.destroy(pin)
pin = odb.dbBPin_create(block.findBTerm("core_clk"))
x = block.getDieArea().xMax() // 2 // 48 * 48 + 12
odb.dbBox_create(pin, layer, x - 12, 0, x + 12, 192)
pin.setPlacementStatus("FIRM")

# The first keep-out gone
odb.dbBlockage.destroy(next(b for b in block.getBlockages() if not b.isSoft()))

# Chain 1 cut after its first flop
# (the port drives a buffer, scan_in_buffer_1, that drives the first flop)
net = block.findBTerm("scan_in[1]").getNet()
port_buffer = next(iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "A")
net = port_buffer.findITerm("Y").getNet()
first = next(iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI")
second = next(iterm for iterm in first.findITerm("QN").getNet().getITerms()
              if iterm.getMTerm().getName() == "SI")
second.disconnect()

odb.write_db(db, target)
