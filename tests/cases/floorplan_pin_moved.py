import sys

from openroad import Design, Tech

# slice_valid belongs on the south edge: the copy has it on the north edge
source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
box = block.findBTerm("slice_valid").getBBox()
x = (box.xMin() + box.xMax()) / 2 / dbu
y = die.yMax() / dbu - 0.12
design.evalTclString(f"place_pin -pin_name slice_valid -layer M5 -location {{{x} {y}}} -pin_size {{0.024 0.24}} -placed_status")
design.writeDb(target)
