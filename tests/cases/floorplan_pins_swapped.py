import sys

from openroad import Design, Tech

# slice_valid and slice_ready trade places on the south edge, so every side
# and bus order still holds and only the pin order file tells them apart
source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
centres = {}
for name in ("slice_valid", "slice_ready"):
    box = block.findBTerm(name).getBBox()
    centres[name] = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
for name, other in (("slice_valid", "slice_ready"), ("slice_ready", "slice_valid")):
    x, y = centres[other]
    design.evalTclString(f"place_pin -pin_name {name} -layer M5 -location {{{x} {y}}} -pin_size {{0.024 0.24}} -placed_status")
design.writeDb(target)
