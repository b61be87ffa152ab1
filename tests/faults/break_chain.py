import argparse
import re
from pathlib import Path

# Swapping the scan inputs of two neighbours B and C in a chain A, B, C
# leaves B looping on itself and joins A to C, so the chain loses one flop.

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("out")
parser.add_argument("--chain", type=int, default=0)
args = parser.parse_args()

members = []
chain = None
for line in Path(args.chains).read_text().splitlines():
    if line.startswith("chain "):
        chain = int(line.split()[1])
    elif chain == args.chain and line.strip():
        fields = line.split()
        if len(fields) == 1:
            members.append(fields[0].replace("\\", ""))
if len(members) < 3:
    raise SystemExit(f"chain {args.chain} has fewer than three flops of this level")

text = Path(args.netlist).read_text()
middle = len(members) // 2
first, second = members[middle], members[middle + 1]


def scan_input(name):
    instance = re.compile(r"\s" + re.escape("\\" + name if not re.fullmatch(r"\w+", name) else name)
                          + r"\s+\((.*?)\);", re.S)
    match = instance.search(text)
    if match is None:
        raise SystemExit(f"{name} is not in {args.netlist}")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if pin is None:
        raise SystemExit(f"{name} has no SI pin")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1)


(first_start, first_end), (second_start, second_end) = scan_input(first), scan_input(second)
first_net, second_net = text[first_start:first_end], text[second_start:second_end]
edits = sorted([(first_start, first_end, second_net), (second_start, second_end, first_net)], reverse=True)
for start, end, net in edits:
    text = text[:start] + net + text[end:]
Path(args.out).write_text(text)
print(f"chain {args.chain}: SI of {first} and {second} swapped ({first_net.strip()}, {second_net.strip()})")
