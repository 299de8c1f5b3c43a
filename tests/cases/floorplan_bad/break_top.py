"""Puts a VDD strap of the top's M7 on one of the chip's tracks."""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
layer = block.getTech().findLayer("M7")
dbu = block.getDbUnitsPerMicron()

# Minimum width, centred on the chip's track nearest the die's middle
track = round(0.144 * dbu) + (block.getDieArea().xMax() // 2) // round(0.192 * dbu) * round(0.192 * dbu)
half = layer.getWidth() // 2
net = block.findNet("VDD")
swire = odb.dbSWire_create(net, "ROUTED")
odb.dbSBox_create(swire, layer, track - half, block.getCoreArea().yMin(),
                  track + half, block.getCoreArea().yMax(), "STRIPE")
print(f"break_top: VDD strap on M7 at x = {track / dbu:.3f} um")

odb.write_db(db, target)
