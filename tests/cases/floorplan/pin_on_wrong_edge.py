# Bad input for scripts/check_floorplan.py: a copy of the placed design with
# tone_valid moved from the east edge to the west edge, beside the samples.
# Usage: openroad -python -exit pin_on_wrong_edge.py PLACED_ODB OUT_ODB

import sys

import odb

placed, out = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, placed)
block = db.getChip().getBlock()
die = block.getDieArea()

bterm = block.findBTerm("tone_valid")
bpin = bterm.getBPins()[0]
box = bpin.getBoxes()[0]
layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
odb.dbBox.destroy(box)
y = die.yMin() + 70 * block.getDbUnitsPerMicron()
odb.dbBox.create(bpin, layer, die.xMin(), y, die.xMin() + width, y + height)

odb.write_db(db, out)
print(f"moved tone_valid to the west edge at y = 70 um in {out}")
