import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    with open(path) as handle:
        text = handle.read()
    head, _, rest = text.partition("\n*D_NET ")
    names = {}
    section = re.search(r"\*NAME_MAP\n(.*?)\n\n", head, re.S)
    if section:
        for line in section.group(1).split("\n"):
            index, name = line.split(" ", 1)
            names[index] = name
    blocks = ["*D_NET " + block for block in rest.split("\n*D_NET ")] if rest else []
    return head, names, blocks


def unit(head, kind):
    match = re.search(r"\*%s_UNIT\s+(\S+)\s+(\S+)" % kind, head)
    if not match:
        raise SystemExit(f"spef_merge: no {kind}_UNIT in the header")
    return float(match.group(1)) * UNITS[match.group(2).upper()]


def net_name(block, names):
    index = block.split(None, 2)[1]
    return names.get(index, index)


# names in place of map indices
def resolve(block, names):
    return re.sub(r"\*\d+", lambda match: names.get(match.group(0), match.group(0)), block)


# The estimate is written in fF and kohm, the route's extraction in pF and ohm.
def rescale(block, capacitance, resistance):
    lines = []
    section = None
    for line in block.split("\n"):
        fields = line.split()
        if line.startswith("*D_NET"):
            fields[2] = "%g" % (float(fields[2]) * capacitance)
            line = " ".join(fields)
        elif line.startswith("*"):
            section = line.strip()
        elif fields and section in ("*CAP", "*RES"):
            scale = capacitance if section == "*CAP" else resistance
            fields[-1] = "%g" % (float(fields[-1]) * scale)
            line = " ".join(fields)
        lines.append(line)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: spef_merge.py ROUTED ESTIMATE NETS OUT")
    routed, estimate, listing, out = sys.argv[1:]
    with open(listing) as handle:
        wanted = set(line.strip() for line in handle if line.strip())
    head, routed_names, routed_blocks = read_spef(routed)
    estimate_head, estimate_names, estimate_blocks = read_spef(estimate)
    capacitance = unit(estimate_head, "C") / unit(head, "C")
    resistance = unit(estimate_head, "R") / unit(head, "R")

    # estimated nets
    estimated = {}
    for block in estimate_blocks:
        name = net_name(block, estimate_names)
        if name in wanted:
            estimated[name] = rescale(resolve(block, estimate_names).rstrip(), capacitance, resistance)
    missing = sorted(wanted - set(estimated))

    # routed nets that the estimate replaces
    kept = []
    replaced = 0
    for block in routed_blocks:
        if net_name(block, routed_names) in estimated:
            replaced += 1
        else:
            kept.append(block.rstrip())

    with open(out, "w") as handle:
        handle.write(head.rstrip() + "\n\n")
        handle.write("\n\n".join(kept + [estimated[name] for name in sorted(estimated)]))
        handle.write("\n")
    print(f"spef_merge: {len(estimated)} nets estimated, {replaced} of them replacing routed nets, {len(missing)} missing")
    for name in missing:
        print(f"spef_merge: no estimate for {name}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
