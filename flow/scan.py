import os
import re
import sys

import odb


def tcl_list(text):
    items = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


class Settings:
    def __init__(self, design, level):
        self.tcl = design.evalTclString
        self.tcl(f"source flow/settings/{level}.tcl")

    def text(self, name):
        return self.tcl(f"set {{{name}}}")

    def number(self, name):
        return float(self.text(name))

    def list(self, name):
        return tcl_list(self.text(name))


def family(master_name):
    # a cell's function without its drive and flavour, as SDFH for SDFHx2_ASAP7_75t_L
    # and BUF for BUFx16f_ASAP7_75t_R
    return re.sub(r"x\d+f?$", "", master_name.split("_ASAP7_75t_")[0])


def flavour(master_name):
    return master_name.split("_ASAP7_75t_")[1]


def find_port(block, name):
    # a netlist with split buses names its ports with escaped brackets
    return block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))


def port_name(bterm):
    return bterm.getName().replace("\\", "")


def port_net(block, name):
    bterm = find_port(block, name)
    if bterm is None:
        raise SystemExit(f"port {name} is missing")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


# flop swap

def swap(design, settings):
    block = design.getBlock()
    db = design.getTech().getDB()
    flop = settings.text("scan_flop")
    twin = settings.text("scan_twin")
    enable = port_net(block, settings.text("scan_enable"))
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().getName().split("_ASAP7_75t_")[0] == flop]
    for inst in flops:
        name = inst.getName()
        old_master = inst.getMaster().getName()
        master = db.findMaster(f"{twin}_ASAP7_75t_{flavour(old_master)}")
        if master is None:
            raise SystemExit(f"{old_master} has no scan twin in the kit")
        nets = {iterm.getMTerm().getName(): iterm.getNet()
                for iterm in inst.getITerms() if iterm.getNet() is not None}
        odb.dbInst_destroy(inst)
        scan_inst = odb.dbInst_create(block, master, name)
        for pin, net in nets.items():
            scan_inst.findITerm(pin).connect(net)
        scan_inst.findITerm("SE").connect(enable)
    print(f"scan swap: {len(flops)} {flop} to {twin}")
    return len(flops)


# chain stitching

def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def serpentine(flops, column):
    columns = {}
    for inst in flops:
        x, y = centre(inst)
        columns.setdefault(int(x // column), []).append(inst)
    order = []
    for index, key in enumerate(sorted(columns)):
        members = sorted(columns[key], key=lambda inst: centre(inst)[1])
        order.extend(members if index % 2 == 0 else members[::-1])
    return order


def output_net(block, inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_{pin}")
        iterm.connect(net)
    return net


def remove_dangling(net):
    # the former driver of a scan output, a tie cell or a buffer, is left without load
    while net is not None and not net.getBTerms():
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if loads or len(drivers) > 1:
            return
        if not drivers:
            odb.dbNet_destroy(net)
            return
        inst = drivers[0].getInst()
        if family(inst.getMaster().getName()) not in ("TIELO", "TIEHI", "BUF"):
            return
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        net = inputs[0] if len(inputs) == 1 else None


def chain_end(inst, exclude):
    net = inst.findITerm("QN").getNet()
    return exclude not in inst.getName() and (net is None or not net.getBTerms())


def clock_root(inst):
    # the clock port behind a flop, through clock gates and buffers
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return port_name(ports[0])
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        source = driver.findITerm("CLK") or driver.findITerm("A")
        net = source.getNet() if source is not None else None
    return None


def bands(flops, count, column):
    # bands of equal count from south to north, each run west to east
    flops = sorted(flops, key=lambda inst: (centre(inst)[1], centre(inst)[0]))
    chains = []
    start = 0
    for index in range(count):
        size = len(flops) // count + (1 if index < len(flops) % count else 0)
        chains.append(serpentine(flops[start:start + size], column))
        start += size
    return chains


def end_properly(chain, exclude):
    # a chain ends neither on the first stage of a synchronizer nor on a flop driving a port
    last = len(chain) - 1
    while not chain_end(chain[last], exclude):
        last -= 1
    chain.append(chain.pop(last))


def stitch(design, settings, chains_path):
    block = design.getBlock()
    twin = family(settings.text("scan_twin"))
    count = int(settings.number("scan_chains"))
    column = int(settings.number("scan_column_width") * block.getDbUnitsPerMicron())
    exclude = settings.text("scan_chain_end_exclude")
    flops = [inst for inst in block.getInsts() if family(inst.getMaster().getName()) == twin]

    # chains by clock
    # The core clock's chains come first. Every further clock, such as the
    # register port's, has one chain of its own, so no chain changes domain.
    chains = []
    if settings.tcl("info exists scan_clocks") == "1":
        clocks = settings.list("scan_clocks")
        by_clock = {clock: [] for clock in clocks}
        for inst in flops:
            root = clock_root(inst)
            if root not in by_clock:
                raise SystemExit(f"{inst.getName()} is clocked by {root}, not by {' or '.join(clocks)}")
            by_clock[root].append(inst)
        core_chains = count - len(clocks) + 1
        chains = bands(by_clock[clocks[0]], core_chains, column)
        chains += [serpentine(by_clock[clock], column) for clock in clocks[1:]]
    else:
        core_chains = count
        chains = bands(flops, count, column)

    # core chains run through the partitions from west to east first and then
    # back through this level's flops from east to west, so that no hop
    # crosses the die to reach a port on the west edge
    partitions = []
    if settings.tcl("info exists partition_master") == "1":
        partitions = sorted((inst for inst in block.getInsts()
                             if inst.getMaster().getName() == settings.text("partition_master")),
                            key=lambda inst: inst.getBBox().xMin())
    for index, chain in enumerate(chains):
        if partitions and index < core_chains:
            chain.reverse()
            chain[:0] = partitions
        end_properly(chain, exclude)

    # ports connect straight to the chain ends and get their buffers from buffer_ports
    for index, chain in enumerate(chains):
        scan_in = find_port(block, f"scan_in[{index}]")
        scan_out = find_port(block, f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            raise SystemExit(f"chain {index} has no scan ports")
        if scan_out.getNet() is not None:
            former = scan_out.getNet()
            scan_out.disconnect()
            remove_dangling(former)
        net = scan_in.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_in[{index}]")
            scan_in.connect(net)
        for iterm in list(net.getITerms()):
            iterm.disconnect()
        for inst in chain:
            if inst.getMaster().isBlock():
                # the netlist may chain the partitions already: those hops are rebuilt
                for pin in (f"scan_in[{index}]", f"scan_out[{index}]"):
                    former = inst.findITerm(pin).getNet()
                    inst.findITerm(pin).disconnect()
                    if former is not None and former.getName() != net.getName():
                        remove_dangling(former)
                inst.findITerm(f"scan_in[{index}]").connect(net)
                net = odb.dbNet_create(block, f"scan_hop_{index}_{inst.getName()}")
                inst.findITerm(f"scan_out[{index}]").connect(net)
            else:
                inst.findITerm("SI").connect(net)
                net = output_net(block, inst, "QN")
        scan_out.connect(net)

    with open(chains_path, "w") as handle:
        for index, chain in enumerate(chains):
            handle.write(f"chain {index} scan_in[{index}] scan_out[{index}] {len(chain)}\n")
            for inst in chain:
                if inst.getMaster().isBlock():
                    handle.write(f"  {inst.getName()} scan_in[{index}] scan_out[{index}]\n")
                else:
                    handle.write(f"  {inst.getName()}\n")
    lengths = [sum(1 for inst in chain if not inst.getMaster().isBlock()) for chain in chains]
    print(f"scan stitch: {count} chains, {min(lengths)} to {max(lengths)} flops of this level, "
          f"{len(partitions)} partitions in each of the first {core_chains if partitions else 0}")


if __name__ == "__main__":
    from openroad import Design, Tech

    step, source, target, chains_path = sys.argv[1:5]
    level = os.environ["LEVEL"]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    settings = Settings(design, level)
    if step != "stitch":
        raise SystemExit(f"unknown step {step}")
    stitch(design, settings, chains_path)
    design.writeDb(target)
