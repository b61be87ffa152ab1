import fnmatch
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech

import scan

level = os.environ["LEVEL"]
build = os.environ.get("BUILD_DIR", f"build/{level}")

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
settings = scan.Settings(design, level)
is_top = settings.tcl("info exists partition_master") == "1"

# read design
for lef in [settings.text("tech_lef")] + settings.list("cell_lefs") + settings.list("macro_lefs"):
    tcl(f"read_lef {lef}")
tcl(f"read_verilog {build}/synth.v")
tcl(f"link_design {level}")
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()

# scan ports and flops
for entry in settings.list("inserted_ports"):
    name, first, last, direction = scan.tcl_list(entry)
    for bit in range(int(first), int(last) + 1):
        if scan.find_port(block, f"{name}[{bit}]") is None:
            net = odb.dbNet_create(block, f"{name}[{bit}]")
            bterm = odb.dbBTerm_create(net, f"{name}[{bit}]")
            bterm.setIoType(direction)
scan.swap(design, settings)


def micron(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def area(master):
    return micron(master.getWidth()) * micron(master.getHeight())


site = None
for library in db.getLibs():
    site = site or library.findSite(settings.text("site"))
row_height = micron(site.getHeight())
site_width = micron(site.getWidth())
tap_master = db.findMaster(settings.text("tap_master"))
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(area(inst.getMaster()) for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(area(inst.getMaster()) for inst in macros)
margin_x, margin_y = (float(value) for value in settings.list("core_margin"))
halo = settings.number("macro_halo")


def track_grid(layer_name, horizontal):
    grid = block.findTrackGrid(db.getTech().findLayer(layer_name))
    if horizontal:
        origin, lines, step = grid.getGridPatternY(0)
    else:
        origin, lines, step = grid.getGridPatternX(0)
    return origin, step


def make_tracks():
    for pattern in settings.list("tracks"):
        layer, x_offset, x_pitch, y_offset, y_pitch = scan.tcl_list(pattern)
        tcl(f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch} -y_offset {y_offset} -y_pitch {y_pitch}")


# banks of the partition
def pins_on_track(inst, origin, pitch):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        if ((box.yMin() + box.yMax()) // 2 - origin) % pitch != 0:
            return False
    return True


def place_banks(core):
    banks = sorted((inst for inst in macros if inst.getMaster().getName() == settings.text("bank_master")),
                   key=lambda inst: inst.getName())
    per_side = int(settings.number("banks_per_side"))
    if len(banks) != 2 * per_side:
        raise SystemExit(f"{len(banks)} banks found, {2 * per_side} expected")
    master = banks[0].getMaster()
    width, height = master.getWidth(), master.getHeight()
    target = (core.yMin() + core.yMax() - per_side * height) // 2

    # stacked banks centred on the core height, with their pins on the M4 tracks
    origin, pitch = track_grid("M4", True)
    step = to_dbu(row_height)
    candidates = sorted((core.yMin() + ((target - core.yMin()) // step + shift) * step for shift in range(-64, 65)),
                        key=lambda y: abs(y - target))
    placed = []
    for index, inst in enumerate(banks):
        side = "west" if index < per_side else "east"
        inst.setPlacementStatus("PLACED")
        inst.setOrient(settings.text(f"bank_orientation({side})"))
        placed.append((side, inst))
    for base in candidates:
        for index, (side, inst) in enumerate(placed):
            x = core.xMin() if side == "west" else core.xMax() - width
            inst.setLocation(x, base + (index % per_side) * height)
        if all(pins_on_track(inst, origin, pitch) for side, inst in placed):
            for side, inst in placed:
                inst.setPlacementStatus("FIRM")
            return placed
    raise SystemExit("no bank position puts the bank pins on the M4 tracks")


# partitions of the top
def driver_port(net):
    # the top port behind a net, through the buffers that synthesis put at the ports
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].getInst().getMaster().isBlock():
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return None


def slice_number(inst):
    # a partition serves the slice whose ports drive its slice pins
    port = driver_port(inst.findITerm(settings.text("slice_pin")).getNet())
    if port is None:
        raise SystemExit(f"{inst.getName()} has no slice port")
    return int(scan.port_name(port)[len("slice"):].split("_")[0])


def partition_pitch(master):
    # partition origins on a common grid of the sites and the M5 tracks keep their pins on the top's tracks
    grid = to_dbu(settings.number("partition_grid"))
    return math.ceil((master.getWidth() + to_dbu(settings.number("channel_width"))) / grid) * grid


def place_partitions(core):
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == settings.text("partition_master")),
                        key=slice_number)
    if len(partitions) != int(settings.number("partitions")):
        raise SystemExit(f"{len(partitions)} partitions found")
    pitch = partition_pitch(partitions[0].getMaster())
    lift = to_dbu(settings.number("partition_lift"))
    placed = []
    for index, inst in enumerate(partitions):
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setLocation(core.xMin() + index * pitch, core.yMin() + lift)
        inst.setPlacementStatus("FIRM")
        placed.append(("south", inst))
    return placed


# core size
def partition_core_size(tap_share):
    # the taps take a share of the core, so the core is sized with them
    aspect_ratio = settings.number("aspect_ratio")
    core_area = (cell_area + macro_area) / (settings.number("utilization") - tap_share)
    width = round(math.sqrt(core_area * aspect_ratio) / site_width) * site_width
    height = round(core_area / width / row_height) * row_height

    # Rounding can take the die over its goal while utilization stays a
    # hair under the setting, as the netlist of s22 did (8,109.8 um2).
    goal = settings.number("die_area_goal")
    while (width + 2 * margin_x) * (height + 2 * margin_y) > goal:
        height -= row_height
    return width, height


def top_core_size():
    master = db.findMaster(settings.text("partition_master"))
    count = int(settings.number("partitions"))
    width = micron((count - 1) * partition_pitch(master) + master.getWidth())
    width = math.ceil(width / site_width) * site_width
    height = micron(master.getHeight()) + settings.number("partition_lift") + settings.number("strip_height")
    height = math.ceil(height / row_height) * row_height
    return width, height


# rows and taps
def build_floorplan(width, height):
    die = (0, 0, width + 2 * margin_x, height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    tcl("initialize_floorplan -site {} -die_area {{{} {} {} {}}} -core_area {{{} {} {} {}}}".format(
        settings.text("site"), *die, *core))
    make_tracks()
    box = block.getCoreArea()
    placed = place_partitions(box) if is_top else place_banks(box)
    tap = settings.text("tap_master")
    tcl(f"cut_rows -endcap_master {tap} -halo_width_x {halo} -halo_width_y {halo} "
        f"-row_min_width {settings.text('row_min_length')}")
    tcl(f"tapcell -distance {settings.text('tap_distance')} -tapcell_master {tap} -endcap_master {tap}")
    return placed


def tap_share():
    taps = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings.text("tap_master")]
    core = block.getCoreArea()
    return len(taps) * area(tap_master) / (micron(core.dx()) * micron(core.dy()))


if is_top:
    placed = build_floorplan(*top_core_size())
else:
    placed = build_floorplan(*partition_core_size(0.0))
    share = tap_share()
    tcl("tapcell_ripup")
    placed = build_floorplan(*partition_core_size(share))
core = block.getCoreArea()
die = block.getDieArea()


# short rows beside the macros
def block_short_rows():
    # a row piece too short for its endcaps and a few cells gets a hard blockage, and cut_rows removes it
    minimum = to_dbu(settings.number("row_min_length"))
    step = to_dbu(row_height)
    reach = to_dbu(halo)
    blocked = 0
    for y in range(core.yMin(), core.yMax(), step):
        cuts = sorted((box.xMin() - reach, box.xMax() + reach) for box in (inst.getBBox() for inst in macros)
                      if box.yMin() - reach < y + step and box.yMax() + reach > y)
        edges = [core.xMin()]
        for left, right in cuts:
            edges += [max(left, core.xMin()), min(right, core.xMax())]
        edges.append(core.xMax())
        for left, right in zip(edges[::2], edges[1::2]):
            if 0 < right - left < minimum:
                odb.dbBlockage_create(block, left, y, right, y + step)
                blocked += 1
    return blocked


short = block_short_rows()

# channels and the reserved tracks of the top
channels = 0
reserved = 0
if is_top:
    # the channels carry scan hops, power and clock, so logic stays out of them
    partitions = [inst for side, inst in placed]
    for left, right in zip(partitions, partitions[1:]):
        top = left.getBBox().yMax()
        blockage = odb.dbBlockage_create(block, left.getBBox().xMax(), core.yMin(), right.getBBox().xMin(), top)
        blockage.setSoft()
        channels += 1

    # a third of the vertical M7 tracks, in stripes over the whole die, is kept for the chip's return bus
    layer_name, period, kept = scan.tcl_list(settings.text("reserved_tracks"))
    layer = db.getTech().findLayer(layer_name)
    origin, pitch = track_grid(layer_name, False)
    period_dbu = int(period) * pitch
    width = int(kept) * pitch
    offset = to_dbu(settings.number("reserved_offset"))
    x = die.xMin() + offset - pitch // 2
    while x < die.xMax():
        odb.dbObstruction_create(block, layer, max(x, die.xMin()), die.yMin(), min(x + width, die.xMax()), die.yMax())
        reserved += min(x + width, die.xMax()) - max(x, die.xMin())
        x += period_dbu


# pins
def pin_positions(edge, span_low, span_high, count):
    horizontal_edge = edge in ("south", "north")
    origin, pitch = track_grid(settings.text(f"pin_layer({edge})"), not horizontal_edge)
    low = die.xMin() if horizontal_edge else die.yMin()
    high = die.xMax() if horizontal_edge else die.yMax()
    start = low + int(span_low * (high - low))
    stop = low + int(span_high * (high - low))
    tracks = (stop - start) // pitch
    step = tracks // count
    if step < 2:
        raise SystemExit(f"{count} pins do not fit on the {edge} edge between {span_low} and {span_high}")
    first_track = math.ceil((start - origin) / pitch) + (tracks - step * (count - 1)) // 2
    return [origin + (first_track + index * step) * pitch for index in range(count)]


def expand(entry):
    parts = scan.tcl_list(entry)
    if len(parts) == 1:
        return [parts[0]]
    name, first, last = parts[0], int(parts[1]), int(parts[2])
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


pin_order = []


def place_pin(bterm, edge, position):
    length = settings.number("pin_length")
    layer = settings.text(f"pin_layer({edge})")
    if edge in ("south", "north"):
        x = micron(position)
        y = micron(die.yMin()) + length / 2 if edge == "south" else micron(die.yMax()) - length / 2
        size = f"{micron(db.getTech().findLayer(layer).getWidth())} {length}"
    else:
        y = micron(position)
        x = micron(die.xMin()) + length / 2 if edge == "west" else micron(die.xMax()) - length / 2
        size = f"{length} {micron(db.getTech().findLayer(layer).getWidth())}"
    tcl(f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer} -location {{{x} {y}}} "
        f"-pin_size {{{size}}} -placed_status")
    pin_order.append((bterm, edge))


placed_pins = set()
for group in settings.list("pin_groups"):
    edge, span_low, span_high, entries = scan.tcl_list(group)
    names = [name for entry in scan.tcl_list(entries) for name in expand(entry)]
    positions = pin_positions(edge, float(span_low), float(span_high), len(names))
    for name, position in zip(names, positions):
        bterm = scan.find_port(block, name)
        if bterm is None:
            raise SystemExit(f"port {name} is not in the netlist")
        place_pin(bterm, edge, position)
        placed_pins.add(bterm.getName())

# slice ports straight below the partition pins that they drive
if is_top:
    prefix = settings.text("slice_pin").split("_")[0] + "_"
    for side, inst in placed:
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith(prefix) or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            port = net.getBTerms()[0] if net.getBTerms() else driver_port(net)
            if port is None:
                raise SystemExit(f"{inst.getName()}/{iterm.getMTerm().getName()} reaches no port")
            box = iterm.getBBox()
            place_pin(port, "south", (box.xMin() + box.xMax()) // 2)
            placed_pins.add(port.getName())

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed_pins]
if unplaced:
    raise SystemExit(f"ports without a pin group: {' '.join(sorted(unplaced))}")

# edge pins stay clear of the macros beside them
for side, inst in placed:
    box = inst.getBBox()
    for bterm in block.getBTerms():
        pin = bterm.getBBox()
        beside_west = pin.xMax() <= box.xMin() and pin.xMin() == die.xMin()
        beside_east = pin.xMin() >= box.xMax() and pin.xMax() == die.xMax()
        if pin.yMax() > box.yMin() and pin.yMin() < box.yMax() and (beside_west or beside_east):
            raise SystemExit(f"pin {bterm.getName()} lies beside {inst.getName()}")

# pin order file
# Each pin is listed in the order in which it was placed, and the floorplan
# check holds every later database to this file.
interfaces = (("slice", "slice*"), ("credit", "ret?_credit"), ("return", "ret*"), ("crossbar", "xb_*"),
              ("configuration", "cfg_*"), ("status", "stat_*"), ("register", "reg_*"), ("test", "scan_*"),
              ("clock", "clk"), ("reset", "rst_n"))
rows = ["pin interface direction edge layer x_um y_um"]
for bterm, edge in pin_order:
    name = scan.port_name(bterm)
    interface = next((interface for interface, pattern in interfaces if fnmatch.fnmatchcase(name, pattern)), None)
    if interface is None:
        raise SystemExit(f"port {name} belongs to no interface")
    box = bterm.getBBox()
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    rows.append(f"{name} {interface} {bterm.getIoType().lower()} {edge} {layer} "
                f"{micron(box.xMin() + box.xMax()) / 2:.4f} {micron(box.yMin() + box.yMax()) / 2:.4f}")
with open(f"{build}/pin_order.txt", "w") as handle:
    handle.write("\n".join(rows) + "\n")

# report
cells = sum(area(inst.getMaster()) for inst in block.getInsts() if not inst.getMaster().isBlock())
core_area = micron(core.dx()) * micron(core.dy())
print(f"floorplan: die {micron(die.dx()):.3f} x {micron(die.dy()):.3f} um, "
      f"core {micron(core.dx()):.3f} x {micron(core.dy()):.3f} um")
print(f"floorplan: cells {cell_area:.1f} um2, taps {cells - cell_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"utilization {100 * (cells + macro_area) / core_area:.2f}%")
for side, inst in placed:
    print(f"floorplan: {inst.getMaster().getName()} {inst.getName()} {side} {inst.getOrient()} at "
          f"({micron(inst.getLocation()[0]):.3f}, {micron(inst.getLocation()[1]):.3f})")
print(f"floorplan: {short} blockages over short row pieces")
if is_top:
    free = core_area - macro_area
    print(f"floorplan: {channels} channels, {100 * reserved / die.dx():.1f}% of the width reserved on M7, "
          f"top logic at {100 * cells / free:.1f}% of the free core")

design.writeDb(f"{build}/1_floorplan.odb")
