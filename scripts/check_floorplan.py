import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

import odb
from openroad import Design, Tech

import scan

# targets of the plan's floorplan section and of the interface specification
TARGETS = {
    "crp_partition": {
        "utilization": 0.54,
        "utilization_tolerance": 0.005,
        "sides": [
            ("south", ["slice_*"]),
            ("north", ["xb_*", "clk", "rst_n", "cfg_*", "stat_*"]),
            ("west", ["scan_in*", "scan_en", "scan_mode"]),
            ("east", ["scan_out*"]),
        ],
        "chains": 8,
    },
    "crp_top": {
        "sides": [
            ("south", ["slice*"]),
            ("north", ["ret*", "clk"]),
            ("west", ["reg_*", "scan_*", "rst_n"]),
        ],
        "chains": 9,
        "partitions": 8,
        "channel_max": 12.0,
        "partition_lift": 4.32,
        "outline_ratio": (2.8, 3.2),
        "reserved_layer": "M7",
        "reserved_share": 1 / 3,
    },
}

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(TARGETS))
parser.add_argument("--placed", help="placed database, default build/LEVEL/3_place.odb")
parser.add_argument("--start", help="floorplan database, default build/LEVEL/1_floorplan.odb")
parser.add_argument("--chains", help="chain order, default build/LEVEL/scan_chains.txt")
parser.add_argument("--pins", help="pin order file of the floorplan, default build/LEVEL/pin_order.txt")
parser.add_argument("--pins-only", action="store_true", help="hold the database to the pin order file alone")
arguments = parser.parse_args()
level = arguments.level
target = TARGETS[level]
build = Path("build") / level

misses = []


def port_behind(iterm):
    # the port that a partition pin reaches, and the single buffer between them
    net = iterm.getNet()
    if net.getBTerms():
        return net.getBTerms()[0], None
    others = [other for other in net.getITerms() if other.getInst() != iterm.getInst()]
    if len(others) != 1 or not others[0].getInst().getMaster().getName().startswith("BUF"):
        return None, None
    buffer = others[0].getInst()
    for pin in buffer.getITerms():
        far = pin.getNet()
        if pin.getSigType() == "SIGNAL" and far is not None and far != net and far.getBTerms():
            return far.getBTerms()[0], buffer
    return None, None


def check(condition, message):
    print(("ok    " if condition else "MISS  ") + message)
    if not condition:
        misses.append(message)


sessions = []


def open_block(path):
    # the Tech object must outlive its design
    tech = Tech()
    design = Design(tech)
    design.readDb(str(path))
    sessions.append((tech, design))
    return design, design.getBlock()


placed_path = Path(arguments.placed or build / "3_place.odb")
design, block = open_block(placed_path)
settings = scan.Settings(design, level)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def micron(value):
    return value / dbu


def area(inst):
    master = inst.getMaster()
    return micron(master.getWidth()) * micron(master.getHeight())


def utilization(block):
    box = block.getCoreArea()
    cells = sum(area(inst) for inst in block.getInsts())
    return cells / (micron(box.dx()) * micron(box.dy()))


# pin order
def side_of(box):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def check_pin_order():
    path = Path(arguments.pins or build / "pin_order.txt")
    if not path.is_file():
        check(False, f"pin order file {path} present")
        return
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        layers = sorted({shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()})
        pins[scan.port_name(bterm)] = (bterm.getIoType().lower(), side_of(box), ",".join(layers),
                                       f"{micron(box.xMin() + box.xMax()) / 2:.4f}",
                                       f"{micron(box.yMin() + box.yMax()) / 2:.4f}")
    lines = path.read_text().splitlines()
    header = "pin interface direction edge layer x_um y_um"
    listed = {}
    faults = [] if lines[:1] == [header] else [f"header is not '{header}'"]
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 7 or fields[0] in listed:
            faults.append(f"line {number} unread or repeated")
            continue
        listed[fields[0]] = tuple(fields[2:])
    faults += [f"{name} not in the file" for name in sorted(set(pins) - set(listed))]
    faults += [f"{name} not in the database" for name in sorted(set(listed) - set(pins))]
    faults += [f"{name} {' '.join(pins[name])}, listed {' '.join(listed[name])}"
               for name in sorted(set(pins) & set(listed)) if pins[name] != listed[name]]
    check(bool(listed) and not faults, f"{len(pins)} pins as listed in {path}"
          + (f": {len(faults)} not as listed, " + "; ".join(faults[:4]) if faults else ""))


if arguments.pins_only:
    check_pin_order()
    print(f"{len(misses)} misses" if misses else "pin order met")
    sys.exit(1 if misses else 0)

# routing layers
limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())["routing"]
check(settings.text("max_routing_layer") == limits["top_layer"],
      f"signal routing ends on {settings.text('max_routing_layer')}, the specification's {limits['top_layer']}")
tech_layers = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
top_level = tech_layers[limits["top_layer"]]
high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
        for bpin in bterm.getBPins() for box in bpin.getBoxes()
        if box.getTechLayer().getRoutingLevel() > top_level]
check(not high, f"every signal pin on {limits['top_layer']} or below" + (f" ({len(high)} above)" if high else ""))
wires_above = 0
decoder = odb.dbWireDecoder()
starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in starts and decoder.getLayer().getRoutingLevel() > top_level:
            wires_above += 1
        opcode = decoder.next()
check(wires_above == 0, f"no signal wire above {limits['top_layer']}")
supply_layers = set()
for net in (block.findNet("VDD"), block.findNet("VSS")):
    if net is None:
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                supply_layers.add(shape.getTechLayer().getName())
top_supply = max(supply_layers, key=lambda name: tech_layers[name]) if supply_layers else None
check(top_supply == limits["top_supply_layer"],
      f"power grid ends on {top_supply}, the specification's {limits['top_supply_layer']}")
if level == "crp_partition":
    power_pins = {box.getTechLayer().getName() for name in ("VDD", "VSS") if block.findBTerm(name)
                  for bpin in block.findBTerm(name).getBPins() for box in bpin.getBoxes()}
    check(power_pins == {limits["top_supply_layer"]},
          f"supply pins on {', '.join(sorted(power_pins)) or 'nothing'}, for the top to join on {limits['top_supply_layer']}")

# utilization
if "utilization" in target:
    start_path = Path(arguments.start or build / "1_floorplan.odb")
    if start_path.exists():
        start_design, start_block = open_block(start_path)
        starting = utilization(start_block)
    else:
        starting = float("nan")
    goal = target["utilization"]
    tolerance = target["utilization_tolerance"]
    check(abs(settings.number("utilization") - goal) < 1e-9,
          f"settings start at {100 * settings.number('utilization'):.1f}% utilization, the plan's {100 * goal:.0f}%")
    check(abs(starting - goal) <= tolerance,
          f"starting utilization {100 * starting:.2f}% within {100 * goal:.0f} +/- {100 * tolerance:.1f}% ({start_path})")
    print(f"info  placed utilization {100 * utilization(block):.2f}%")


# pin sides
def expected_side(name):
    for side, patterns in target["sides"]:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


wrong = []
buses = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = scan.port_name(bterm)
    box = bterm.getBBox()
    side = side_of(box)
    expected = expected_side(name)
    if side != expected:
        wrong.append(f"{name} on {side}, expected {expected}")
        continue
    match = re.match(r"(.+)\[(\d+)\]$", name)
    if match:
        position = (box.xMin() + box.xMax()) // 2 if side in ("south", "north") else (box.yMin() + box.yMax()) // 2
        buses.setdefault((match.group(1), side), []).append((int(match.group(2)), position))
check(not wrong, "every port on its interface's edge" + (": " + "; ".join(wrong[:5]) if wrong else ""))
disordered = [bus for (bus, side), bits in buses.items()
              if [position for _, position in sorted(bits)] != sorted(position for _, position in bits)]
check(not disordered, "bus pins in bit order along their edge" + (": " + ", ".join(disordered) if disordered else ""))
check_pin_order()

# macros
if level == "crp_partition":
    bank_master = settings.text("bank_master")
    halo = int(round(settings.number("macro_halo") * dbu))
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == bank_master]
    check(len(banks) == 2 * int(settings.number("banks_per_side")), f"{len(banks)} {bank_master} banks")
    for inst in banks:
        box = inst.getBBox()
        side = "west" if box.xMin() == core.xMin() else "east" if box.xMax() == core.xMax() else None
        name = inst.getName().replace("\\", "")
        check(side is not None, f"{name} flush with the core's west or east edge")
        if side is None:
            continue
        check(inst.getOrient() == settings.text(f"bank_orientation({side})"),
              f"{name} on the {side} edge in {inst.getOrient()}")
        signal = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        centre_x = (box.xMin() + box.xMax()) / 2
        pin_x = sum((iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in signal) / len(signal)
        facing = pin_x > centre_x if side == "west" else pin_x < centre_x
        check(facing, f"{name} pins face the centre")
        read = [iterm for iterm in signal if iterm.getMTerm().getName().startswith("rdata")]
        others = [iterm for iterm in signal if not iterm.getMTerm().getName().startswith("rdata")]
        read_y = sum(iterm.getBBox().yMin() for iterm in read) / len(read)
        other_y = sum(iterm.getBBox().yMin() for iterm in others) / len(others)
        check(read_y > other_y, f"{name} read-data pins toward the north")
        inside = [other.getName() for other in block.getInsts() if other is not inst and not other.getMaster().isBlock()
                  and other.isPlaced()
                  and other.getBBox().xMax() > box.xMin() - halo and other.getBBox().xMin() < box.xMax() + halo
                  and other.getBBox().yMax() > box.yMin() - halo and other.getBBox().yMin() < box.yMax() + halo]
        check(not inside, f"{name} keep-out of {micron(halo):.2f} um holds no cell"
              + (f" ({len(inside)} inside)" if inside else ""))
    rows_inside = [row.getName() for row in block.getRows() for inst in banks
                   if row.getBBox().xMax() > inst.getBBox().xMin() - halo
                   and row.getBBox().xMin() < inst.getBBox().xMax() + halo
                   and row.getBBox().yMax() > inst.getBBox().yMin() - halo
                   and row.getBBox().yMin() < inst.getBBox().yMax() + halo]
    check(not rows_inside, "no row within a bank keep-out")

if level == "crp_top":
    die = block.getDieArea()
    width, height = micron(die.dx()), micron(die.dy())
    low, high = target["outline_ratio"]
    check(low <= width / height <= high,
          f"die {width:.2f} x {height:.2f} um, {width / height:.2f}:1, within {low} to {high}:1")
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "crp_partition"),
                        key=lambda inst: inst.getBBox().xMin())
    check(len(partitions) == target["partitions"], f"{len(partitions)} partitions")
    names = [inst.getName() for inst in partitions]
    check(names == [f"u_part{index}" for index in range(len(partitions))], "partitions in slice order from west to east")
    lift = target["partition_lift"]
    check(all(abs(micron(inst.getBBox().yMin() - core.yMin()) - lift) < 1e-6 for inst in partitions),
          f"partitions {lift} um above the core's south edge, over the slice ports' buffer rows")
    check(all(inst.getOrient() == "R0" for inst in partitions), "partitions in R0")
    channels = [micron(right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(partitions, partitions[1:])]
    check(all(0 < width <= target["channel_max"] for width in channels),
          f"channels {', '.join(f'{width:.2f}' for width in channels)} um, at most {target['channel_max']}")
    offset, unbuffered, slice_pins = [], [], 0
    for inst in partitions:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.getMTerm().getName().startswith("slice_") or net is None:
                continue
            slice_pins += 1
            port, buffer = port_behind(iterm)
            if port is None or buffer is None:
                unbuffered.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            if port is not None and iterm.getBBox().xMin() + iterm.getBBox().xMax() != port.getBBox().xMin() + port.getBBox().xMax():
                offset.append(scan.port_name(port))
    check(slice_pins > 0 and not unbuffered,
          f"a buffer of the top between each of {slice_pins} slice pins and its port"
          + (f": {len(unbuffered)} without, {', '.join(unbuffered[:4])}" if unbuffered else ""))
    check(not offset, "slice ports straight below their partition pins" + (f": {', '.join(offset[:4])}" if offset else ""))
    layer = block.getTech().findLayer(target["reserved_layer"])
    stripes = [obstruction.getBBox() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() == layer]
    full = [box for box in stripes if box.yMin() <= die.yMin() and box.yMax() >= die.yMax()]
    share = sum(box.xMax() - box.xMin() for box in full) / die.dx()
    check(share >= target["reserved_share"] - 0.005,
          f"{100 * share:.1f}% of {target['reserved_layer']} reserved in full-height stripes")
    straps = [shape for name in ("VDD", "VSS") for swire in block.findNet(name).getSWires()
              for shape in swire.getWires() if not shape.isVia() and shape.getTechLayer() == layer]
    inside = [shape for shape in straps for box in full
              if shape.xMax() > box.xMin() and shape.xMin() < box.xMax()]
    check(not inside, f"no supply strap on the reserved {target['reserved_layer']} tracks"
          + (f" ({len(inside)} are)" if inside else ""))

# scan chains
chains_path = Path(arguments.chains or build / "scan_chains.txt")
chains = []
if chains_path.exists():
    for line in chains_path.read_text().splitlines():
        if line.startswith("chain "):
            chains.append([])
        elif line.strip():
            chains[-1].append(line.split())
check(len(chains) == target["chains"] == int(settings.number("scan_chains")),
      f"{len(chains)} scan chains in {chains_path}, {target['chains']} planned")
twin = scan.family(settings.text("scan_twin"))
flops = {inst.getName() for inst in block.getInsts() if scan.family(inst.getMaster().getName()) == twin}
plain = [inst.getName() for inst in block.getInsts()
         if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
check(not plain, "every flop is a scan flop" + (f" ({len(plain)} are not)" if plain else ""))
if chains:
    # chains of the core clock are balanced; a further clock has a chain of its own
    clocks = settings.list("scan_clocks") if settings.tcl("info exists scan_clocks") == "1" else ["clk"]
    core_chains = len(chains) - len(clocks) + 1
    lengths = [sum(1 for entry in chain if len(entry) == 1) for chain in chains[:core_chains]]
    check(max(lengths) - min(lengths) <= 1, f"core chains of {min(lengths)} to {max(lengths)} flops of this level")
    listed = [entry[0] for chain in chains for entry in chain if len(entry) == 1]
    check(sorted(listed) == sorted(flops) and len(set(listed)) == len(listed),
          f"each of the {len(flops)} scan flops in exactly one chain")
    exclude = settings.text("scan_chain_end_exclude")
    check(not any(exclude in chain[-1][0] for chain in chains if chain), f"no chain ends on a {exclude} flop")
    if level == "crp_top":
        order = [f"u_part{index}" for index in range(target["partitions"])]
        hops = [[entry[0] for entry in chain if len(entry) == 3] for chain in chains]
        check(all(hop == order for hop in hops[:core_chains]) and not any(hops[core_chains:]),
              "core chains run through partitions 0 to 7 in order")


def source(net):
    # the driver of a net, seen through the buffers that repair added
    while net is not None:
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return scan.port_name(inputs[0])
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0]
        if driver.getInst().getMaster().getName().startswith("BUF"):
            net = driver.getInst().findITerm("A").getNet()
            continue
        return f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
    return None


broken = []
for index, chain in enumerate(chains):
    expected = f"scan_in[{index}]"
    for entry in chain:
        inst = block.findInst(entry[0])
        pin_in, pin_out = (entry[1], entry[2]) if len(entry) == 3 else ("SI", "QN")
        if inst is None or inst.findITerm(pin_in) is None:
            broken.append(f"{entry[0]} missing")
            break
        if source(inst.findITerm(pin_in).getNet()) != expected:
            broken.append(f"chain {index} at {entry[0]}")
            break
        expected = f"{entry[0]}/{pin_out}"
    port = scan.find_port(block, f"scan_out[{index}]")
    driver = source(port.getNet()) if port is not None else None
    if chain and driver != expected:
        broken.append(f"scan_out[{index}] driven by {driver}")
check(bool(chains) and not broken, "chains connected from scan_in through SI and QN to scan_out"
      + (": " + "; ".join(broken[:4]) if broken else ""))

print(f"{len(misses)} misses" if misses else "floorplan and scan targets met")
sys.exit(1 if misses else 0)
