import argparse
import os
import re
import subprocess
from pathlib import Path


def kit_models():
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v"))
    if not files or not (folder / "empty.v").is_file():
        raise SystemExit(f"kit cell models missing in {folder}")
    return files + [folder / "empty.v"]


# cell flavours
# The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same function, so each gets a module that holds its RVT twin.

def write_flavours(path):
    module = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", re.S | re.M)
    declaration = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
    lines = ["`timescale 1ns/1ps", ""]
    count = 0
    for source in kit_models():
        for match in module.finditer(source.read_text()):
            name, ports, body = match.group(1), match.group(3), match.group(4)
            ports = ", ".join(port.strip() for port in ports.split(",")) if ports else ""
            for flavour in ("L", "SL"):
                if ports:
                    lines.append(f"module {name}_ASAP7_75t_{flavour} ({ports});")
                    for kind, names in declaration.findall(body):
                        lines.append(f"  {kind} {' '.join(names.split())};")
                    lines.append(f"  {name}_ASAP7_75t_R twin ({ports});")
                else:
                    lines.append(f"module {name}_ASAP7_75t_{flavour};")
                lines.append("endmodule")
                lines.append("")
                count += 1
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))
    return count


# chain file

class Chain:
    def __init__(self, index, count):
        self.index = index
        self.count = count
        self.members = []


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if line.startswith("chain "):
            # the bench drives chain k from scan_in[k] and reads it at scan_out[k]
            index = int(fields[1])
            if fields[2:4] != [f"scan_in[{index}]", f"scan_out[{index}]"]:
                raise SystemExit(f"{path}:{number}: chain {index} runs from {fields[2]} to {fields[3]}")
            chains.append(Chain(index, int(fields[4])))
        elif chains and line.startswith("  "):
            # a partition hop names its chain ports after the instance
            name = fields[0].replace("\\", "")
            chains[-1].members.append((name, fields[1:]))
        else:
            raise SystemExit(f"{path}:{number}: unexpected line")
    if not chains:
        raise SystemExit(f"{path} holds no chain")
    for chain in chains:
        if chain.count != len(chain.members):
            raise SystemExit(f"{path}: chain {chain.index} lists {len(chain.members)} members, "
                             f"not {chain.count}")
    return chains


# netlist

def write_netlist(database, path):
    path.parent.mkdir(parents=True, exist_ok=True)
    script = path.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {path}\n")
    log = path.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not path.is_file():
        raise SystemExit(f"openroad could not write {path} from {database}, see {log}")


def read_netlist(path, top):
    # module ports of the top, and the master of every instance in it
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{top}\s*\(", text, re.M)
    if start is None:
        raise SystemExit(f"{path} has no module {top}")
    end = text.find("\nendmodule", start.end())
    body = text[start.end():end]
    ports = []
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((kind, (width or "").strip(), name.strip()))
    masters = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if master not in ("module", "input", "output", "wire", "assign"):
            masters[name.lstrip("\\")] = master
    return ports, masters


def chain_lengths(chains, masters, partition_chains):
    # every flop of the chain inverts, since the kit's scan flops have QN only
    lengths = []
    inverts = []
    for chain in chains:
        length = 0
        for name, pins in chain.members:
            master = masters.get(name)
            if master is None:
                raise SystemExit(f"chain {chain.index}: {name} is not in the netlist")
            if pins:
                if partition_chains is None:
                    raise SystemExit(f"chain {chain.index} runs through {name}, and no partition chain file was given")
                index = int(re.search(r"\[(\d+)\]", pins[0]).group(1))
                length += partition_chains[index]
            elif master.startswith("SDF"):
                length += 1
            else:
                raise SystemExit(f"chain {chain.index}: {name} is a {master}, not a scan flop")
        lengths.append(length)
        inverts.append(length % 2)
    return lengths, inverts


# bench

def write_setup(folder, top, ports, lengths, inverts):
    clocks = {"clk", "reg_clk"}
    held = {"rst_n": "1'b1", "reg_rst_n": "1'b1", "scan_en": "scan_en", "scan_mode": "scan_mode",
            "scan_in": "scan_in", "scan_out": "scan_out"}
    chains = len(lengths)
    lines = [f"localparam int CHAINS = {chains};", f"localparam int LONGEST = {max(lengths)};"]
    lines.append("")
    lines.append("function automatic int chain_length(int chain);")
    lines.append("  case (chain)")
    for index, length in enumerate(lengths):
        lines.append(f"    {index}: return {length};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append(f"localparam logic [CHAINS-1:0] CHAIN_INVERTS = "
                 f"{chains}'b{''.join(str(bit) for bit in reversed(inverts))};")
    (folder / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for kind, width, name in ports:
        if name in clocks:
            connections.append(f".{name}(clk)")
        elif name in held:
            connections.append(f".{name}({held[name]})")
        elif kind == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    for name in ("clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if name not in {port[2] for port in ports}:
            raise SystemExit(f"{top} has no port {name}")
    lines = [f"{top} dut ("]
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    (folder / "scan_dut.svh").write_text("\n".join(lines) + "\n")


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def shift(args):
    level = args.level
    out = Path(args.out or f"build/{level}/scan_sim")
    out.mkdir(parents=True, exist_ok=True)

    # stitched netlists
    netlist = Path(args.netlist) if args.netlist else out / f"{level}.v"
    if not args.netlist:
        write_netlist(args.database or f"build/{level}/3_place.odb", netlist)
    ports, masters = read_netlist(netlist, level)
    sources = [netlist]
    partition_chains = None
    if args.partition_chains:
        partition = Path(args.partition_netlist) if args.partition_netlist else out / "crp_partition.v"
        if not args.partition_netlist:
            write_netlist(args.partition_database, partition)
        sources.append(partition)
        partition_chains = {chain.index: len(chain.members) for chain in read_chains(args.partition_chains)}

    # chains and bench
    chains = read_chains(args.chains)
    if [chain.index for chain in chains] != list(range(len(chains))):
        raise SystemExit(f"{args.chains}: chains are not numbered from 0")
    lengths, inverts = chain_lengths(chains, masters, partition_chains)
    write_setup(out, level, ports, lengths, inverts)
    flavours = out / "cell_flavours.v"
    write_flavours(flavours)

    # simulation
    image = out / "scan_tb.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "crp_scan_tb", "-I", str(out),
                       "tb/crp_scan_tb.sv", *map(str, sources), "tb/models/fakeregfile_128x64.sv",
                       str(flavours), *map(str, kit_models())]
    if run(compile_command, out / "compile.log") != 0:
        raise SystemExit(f"iverilog failed, see {out / 'compile.log'}")
    status = run(["vvp", "-n", str(image)], out / "sim.log")
    report = [line[line.index("SCAN"):] for line in (out / "sim.log").read_text().splitlines() if "SCAN" in line]
    print("\n".join(report))
    print(f"scan shift {level}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"log {out / 'sim.log'}")
    if status != 0 or not any(line.startswith("SCAN PASS") for line in report):
        raise SystemExit(1)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    flavours = commands.add_parser("flavours")
    flavours.add_argument("out")

    bench = commands.add_parser("shift")
    bench.add_argument("level")
    bench.add_argument("--chains", required=True)
    bench.add_argument("--database")
    bench.add_argument("--netlist")
    bench.add_argument("--partition-chains")
    bench.add_argument("--partition-database")
    bench.add_argument("--partition-netlist")
    bench.add_argument("--out")
    args = parser.parse_args()

    if args.command == "flavours":
        print(f"{write_flavours(args.out)} flavour modules in {args.out}")
    else:
        shift(args)
