"""Instance, keep-out and pin boxes of a database, by kind, for save_layout.py."""

import json
import re
import sys

import odb

KINDS = [
    ("macro", r"^(fakeregfile|csvp)"),
    ("flop", r"^(SDF|DFF)"),
    ("clock gate", r"^ICG"),
    ("buffer", r"^(BUF|HB|INV|CKINV)"),
    ("tap", r"^TAPCELL"),
    ("logic", r"."),
]

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def box(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


boxes = {kind: [] for kind, _ in KINDS}
boxes["keep-out"] = [box(b.getBBox()) for b in block.getBlockages()]
boxes["pin"] = []
for inst in block.getInsts():
    if inst.isPlaced():
        name = inst.getMaster().getName()
        kind = next(kind for kind, pattern in KINDS if re.match(pattern, name))
        boxes[kind].append(box(inst.getBBox()))
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        for pin in bterm.getBPins():
            rect = pin.getBBox()
            # Pins are drawn a little larger than they are, to be seen at all
            grow = 150
            boxes["pin"].append([rect.xMin() - grow, rect.yMin() - grow, rect.xMax() + grow, rect.yMax() + grow])
json.dump({"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "boxes": boxes},
          open(sys.argv[2], "w"))
