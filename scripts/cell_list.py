#!/usr/bin/env python3

import argparse
import concurrent.futures
import gzip
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CORNERS = ("SS", "TT", "FF")
THREE_BY_THREE = {"AO333", "OA333", "AOI333", "OAI333"}
SLVT_SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
MACROS = ("fakeregfile_128x64",)
TECH_LEF = "asap7_tech_1x_201209.lef"
SLVT_LIMIT = 0.28

# approved, but no scan flop can stand in for them: Q-output flops and the
# flop with an asynchronous set and reset
DONT_USE = ("DFFHQx4", "DFFLQx4", "DFFASRHQNx1")

CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<tag>L|R|SL|SRAM)$")
DRIVE = re.compile(r"^(?P<function>[A-Z0-9]+?)x(?P<drive>p?\d+(?:p\d+)?[A-Za-z]*)$")
LIBERTY_FILE = re.compile(
    r"^asap7sc7p5t_(?P<group>[A-Z]+)_(?P<flavour>LVT|RVT|SLVT|SRAM)_(?P<corner>SS|TT|FF)_nldm_(?P<date>\d+)\.lib(\.gz)?$"
)
CELL_LEF = re.compile(r"^asap7sc7p5t_28_(?P<tag>L|R|SL|SRAM)_1x_\d+[a-z]?\.lef$")


class Failure(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="strict") as handle:
        return handle.read()


def publish(path, text):
    """Replace a file at once, so that a tool reading the kit never sees it half written.

    An unchanged file keeps its time, so that make rebuilds nothing after it."""
    if path.is_file() and path.read_text() == text:
        return
    partial = path.with_name(path.name + ".partial")
    partial.write_text(text)
    os.replace(partial, path)


def split_name(cell):
    match = CELL_NAME.match(cell)
    if not match:
        return None
    drive = DRIVE.match(match["base"])
    function = drive["function"] if drive else match["base"]
    return function, (drive["drive"] if drive else ""), match["tag"]


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]', re.S)
CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*$')
SEQUENTIAL_GROUP = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)


def liberty_cells(text, path):
    """Top-level cell groups of a library: (name, start, end, sequential)."""
    cells = []
    depth = 0
    statement = 0
    opened = None
    for token in LIBERTY_TOKEN.finditer(text):
        mark = token.group()
        if mark.startswith("/*") or mark.startswith('"'):
            continue
        if mark == "{":
            if depth == 1:
                header = re.sub(r"/\*.*?\*/", "", text[statement:token.start()], flags=re.S)
                match = CELL_HEADER.match(header)
                if match:
                    keyword = list(re.finditer(r"\bcell\s*\(", text[statement:token.start()]))[-1]
                    opened = (match.group(1), text.rfind("\n", 0, statement + keyword.start()) + 1)
            depth += 1
        elif mark == "}":
            depth -= 1
            if depth < 0:
                raise Failure(f"{path}: unbalanced braces at offset {token.start()}")
            if depth == 1 and opened:
                name, start = opened
                body = text[start:token.end()]
                cells.append((name, start, token.end(), bool(SEQUENTIAL_GROUP.search(body))))
                opened = None
        if depth <= 1 or mark != ";":
            statement = token.end()
    if depth != 0:
        raise Failure(f"{path}: {depth} unclosed groups")
    if not cells:
        raise Failure(f"{path}: no cell groups")
    return cells


def restrict_liberty(source, target, keep):
    text = read_text(source)
    cells = liberty_cells(text, source)
    pieces = []
    position = 0
    kept = []
    for name, start, end, _ in cells:
        if name in keep:
            kept.append(name)
            continue
        pieces.append(text[position:start])
        position = end
        if text.startswith("\n", position):
            position += 1
    if not kept:
        return kept
    pieces.append(text[position:])
    written = "".join(pieces)
    if sorted(name for name, *_ in liberty_cells(written, target)) != sorted(kept):
        raise Failure(f"{target}: the written library does not hold exactly the kept cells")
    publish(target, written)
    return kept


def scan_liberty(path):
    return [(name, sequential) for name, _, _, sequential in liberty_cells(read_text(path), path)]


# lef

def lef_macros(text, path):
    """MACRO blocks: (name, start, end, class)."""
    macros = []
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$", text, re.M):
        name = match.group(1)
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$", re.M).search(text, match.end())
        if not end:
            raise Failure(f"{path}: MACRO {name} has no END")
        body = text[match.start():end.end()]
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        macros.append((name, match.start(), end.end(), kind.group(1).split() if kind else []))
    if not macros:
        raise Failure(f"{path}: no MACRO")
    return macros


def restrict_lef(source, target, keep):
    text = read_text(source)
    pieces = []
    position = 0
    kept = []
    for name, start, end, _ in lef_macros(text, source):
        if name in keep:
            kept.append(name)
            continue
        pieces.append(text[position:start])
        position = end
        while text.startswith("\n", position):
            position += 1
    pieces.append(text[position:])
    written = "".join(pieces)
    if sorted(name for name, *_ in lef_macros(written, target)) != sorted(kept):
        raise Failure(f"{target}: the written LEF does not hold exactly the kept macros")
    publish(target, written)
    return kept


# the list

def verdict(cell, kind):
    """None for an approved cell, else the reason for its removal."""
    function, drive, tag = split_name(cell)
    if tag == "SRAM":
        return "SRAM flavour"
    if kind == "physical":
        return None
    if "p" in drive:
        return "fractional drive"
    if function in THREE_BY_THREE:
        return "three-by-three AND-OR or OR-AND"
    if tag == "SL" and kind == "sequential":
        return "SLVT flop, latch or clock gate"
    return None


def liberty_sources(platform):
    """{(group, flavour, corner): path}, one release of each group and flavour for all corners."""
    found = defaultdict(dict)
    for path in sorted((platform / "lib" / "NLDM").iterdir()):
        match = LIBERTY_FILE.match(path.name)
        if match and match["group"] in GROUPS and match["flavour"] != "SRAM":
            found[(match["group"], match["flavour"])].setdefault(match["date"], {})[match["corner"]] = path
    sources = {}
    for group in GROUPS:
        for flavour in FLAVOURS.values():
            releases = found.get((group, flavour), {})
            complete = sorted(date for date, corners in releases.items() if set(corners) == set(CORNERS))
            if not complete:
                raise Failure(f"no release of {group} {flavour} has all of {', '.join(CORNERS)}")
            for corner in CORNERS:
                sources[(group, flavour, corner)] = releases[complete[-1]][corner]
    chosen = {path.resolve() for path in sources.values()}
    for releases in found.values():
        for corners in releases.values():
            for path in corners.values():
                if path.resolve() not in chosen:
                    print(f"note: {path.name} is left out, since its release does not cover every corner")
    return sources


def lef_sources(platform):
    sources = {}
    for path in sorted((platform / "lef").iterdir()):
        match = CELL_LEF.match(path.name)
        if match and match["tag"] in FLAVOURS:
            if match["tag"] in sources:
                raise Failure(f"two cell LEFs for flavour {match['tag']}: {sources[match['tag']].name}, {path.name}")
            sources[match["tag"]] = path
    if set(sources) != set(FLAVOURS):
        raise Failure(f"cell LEFs missing for {sorted(set(FLAVOURS) - set(sources))}")
    return sources


def classify(platform, workers):
    """{cell: (flavour tag, kind)} for every cell of the three flavours, with the sources read."""
    liberty = liberty_sources(platform)
    lefs = lef_sources(platform)
    with concurrent.futures.ProcessPoolExecutor(max_workers=workers) as pool:
        scanned = dict(zip(liberty, pool.map(scan_liberty, liberty.values())))

    kinds = {}
    corners_seen = defaultdict(set)
    for (group, flavour, corner), cells in scanned.items():
        for name, sequential in cells:
            parts = split_name(name)
            if not parts or FLAVOURS[parts[2]] != flavour:
                raise Failure(f"{liberty[(group, flavour, corner)].name}: cell {name} is not of flavour {flavour}")
            kind = "sequential" if sequential else "logic"
            if kinds.setdefault(name, kind) != kind:
                raise Failure(f"{name} is sequential at one corner and not at another")
            corners_seen[name].add(corner)
    for name, corners in corners_seen.items():
        if corners != set(CORNERS):
            raise Failure(f"{name} has no Liberty at {', '.join(sorted(set(CORNERS) - corners))}")

    for tag, path in lefs.items():
        for name, _, _, lef_class in lef_macros(read_text(path), path):
            physical = lef_class[:1] == ["CORE"] and lef_class[1:2] in (["SPACER"], ["WELLTAP"])
            if name in kinds:
                if physical:
                    raise Failure(f"{name} has timing arcs but LEF class {' '.join(lef_class)}")
            elif physical:
                kinds[name] = "physical"
            else:
                raise Failure(f"{path.name}: {name} has no Liberty and is no physical-only cell")
    lef_names = {name for path in lefs.values() for name, *_ in lef_macros(read_text(path), path)}
    missing = sorted(set(kinds) - lef_names)
    if missing:
        raise Failure(f"cells without LEF: {', '.join(missing[:10])}")

    for name, kind in kinds.items():
        function, _, tag = split_name(name)
        named = function.startswith(SLVT_SEQUENTIAL)
        if named != (kind == "sequential"):
            raise Failure(f"{name}: its name and its Liberty disagree on whether it is sequential")
    return {name: (split_name(name)[2], kind) for name, kind in kinds.items()}, liberty, lefs


def derive(arguments):
    platform = Path(arguments.platform)
    out = Path(arguments.out)
    for folder in ("lib", "lef"):
        (out / folder).mkdir(parents=True, exist_ok=True)

    cells, liberty, lefs = classify(platform, arguments.jobs)
    reasons = {name: verdict(name, kind) for name, (_, kind) in cells.items()}
    keep = {name for name, reason in reasons.items() if reason is None}

    jobs = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for (group, flavour, corner), source in liberty.items():
            target = out / "lib" / f"asap7sc7p5t_{group}_{flavour}_{corner}.lib"
            jobs[target] = pool.submit(restrict_liberty, source, target, keep)
        for tag, source in lefs.items():
            target = out / "lef" / f"asap7sc7p5t_28_{tag}_1x.lef"
            jobs[target] = pool.submit(restrict_lef, source, target, keep)
        written = {target for target, job in jobs.items() if job.result()}
    for target in sorted(set(jobs) - written):
        print(f"note: no {target.name}, since none of its cells is approved")

    copies = {out / "lef" / TECH_LEF: platform / "lef" / TECH_LEF}
    for macro in MACROS:
        copies[out / "lef" / f"{macro}.lef"] = platform / "lef" / f"{macro}.lef"
        copies[out / "lib" / f"{macro}.lib"] = platform / "lib" / "NLDM" / f"{macro}.lib"
    for target, source in copies.items():
        publish(target, read_text(source))
    written |= set(copies)

    # views of an earlier list
    for path in list((out / "lib").glob("*.lib")) + list((out / "lef").glob("*.lef")):
        if path not in written:
            path.unlink()

    approved = [f"{name} {FLAVOURS[cells[name][0]]} {cells[name][1]}\n" for name in sorted(keep)]
    approved += [f"{macro} - macro\n" for macro in MACROS]
    publish(out / "removed.txt", "".join(f"{name} {reasons[name]}\n" for name in sorted(set(cells) - keep)))
    publish(out / "dont_use.txt", "".join(name + "\n" for name in sorted(keep)
                                           if split_name(name)[0] + "x" + split_name(name)[1] in DONT_USE))
    publish(out / "approved.txt", "".join(approved))

    print(f"{'flavour':8} {'kept':>5} {'removed':>8}  removed for")
    for tag, flavour in FLAVOURS.items():
        names = [name for name, (cell_tag, _) in cells.items() if cell_tag == tag]
        removed = Counter(reasons[name] for name in names if reasons[name])
        detail = ", ".join(f"{reason} {count}" for reason, count in sorted(removed.items()))
        print(f"{flavour:8} {sum(1 for name in names if name in keep):5} {sum(removed.values()):8}  {detail}")
    print(f"SRAM flavour, multi-bit flop views: left out whole")
    print(f"dont_use: {', '.join(Path(out / 'dont_use.txt').read_text().split())}")
    print(f"written to {out}")
    return 0


# check

def load_list(kit):
    path = Path(kit) / "approved.txt"
    if not path.is_file():
        raise Failure(f"{path} is missing: run 'cell_list.py derive --out {kit}' first")
    approved = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise Failure(f"{path}:{number}: unreadable line")
        approved[fields[0]] = (fields[1], fields[2])
    return approved


VERILOG_TOKEN = re.compile(
    r"""(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<attribute>\(\*.*?\*\))"""
    r"""|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"""
    r"""|(?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)"""
    r"""|(?P<string>"(?:[^"\\]|\\.)*")|(?P<mark>[()\[\]{}.,;:#=+\-*/?!~&|^<>@])""",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "integer", "genvar", "defparam"}


def verilog_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            value = match.group()
            tokens.append((value[1:] if kind == "escaped" else value, kind, line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def read_verilog(path, level):
    """{instance path: master} of the leaf instances under module LEVEL."""
    tokens = verilog_tokens(Path(path).read_text(), path)
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            where = tokens[index][2] if index < len(tokens) else "end"
            raise Failure(f"{path}:{where}: expected {value!r}")
        index += 1

    def skip_to(value):
        nonlocal index
        depth = 0
        while index < len(tokens):
            token = tokens[index][0] if tokens[index][1] == "mark" else None
            if token == value and depth == 0:
                index += 1
                return
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            index += 1
        raise Failure(f"{path}: missing {value!r} at the end of the file")

    while index < len(tokens):
        value, kind, line = tokens[index]
        if value != "module" or kind != "name":
            raise Failure(f"{path}:{line}: unparsed statement at {value!r}")
        name = tokens[index + 1][0]
        index += 2
        skip_to(";")
        instances = []
        while True:
            if index >= len(tokens):
                raise Failure(f"{path}: module {name} has no endmodule")
            value, kind, line = tokens[index]
            if value == "endmodule" and kind == "name":
                index += 1
                break
            if kind == "name" and value in DECLARATIONS:
                skip_to(";")
                continue
            if kind in ("name", "escaped"):
                master = value
                index += 1
                if tokens[index][0] == "#":
                    index += 1
                    if tokens[index][0] != "(":
                        raise Failure(f"{path}:{line}: unparsed parameter list of {master}")
                    index += 1
                    skip_to(")")
                instance, instance_kind, _ = tokens[index]
                if instance_kind not in ("name", "escaped"):
                    raise Failure(f"{path}:{line}: unparsed statement at {master!r}")
                index += 1
                if tokens[index][0] == "[":
                    raise Failure(f"{path}:{line}: instance arrays are not read ({instance})")
                expect("(")
                skip_to(")")
                expect(";")
                instances.append((instance, master))
                continue
            raise Failure(f"{path}:{line}: unparsed statement at {value!r}")
        if name in modules:
            raise Failure(f"{path}: module {name} is defined twice")
        modules[name] = instances

    if level not in modules:
        raise Failure(f"{path}: no module {level}")
    leaves = {}

    def walk(module, prefix, stack):
        if module in stack:
            raise Failure(f"{path}: module {module} instantiates itself")
        for instance, master in modules[module]:
            if master in modules:
                walk(master, f"{prefix}{instance}/", stack + [module])
            else:
                leaves[prefix + instance] = master

    walk(level, "", [])
    return leaves


DEF_SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
                "PROPERTYDEFINITIONS"}
DEF_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                  "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
DEF_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|;|[^\s;]+')


def read_def(path, level):
    text = Path(path).read_text()
    text = re.sub(r"(?m)^\s*#.*$", "", text)
    tokens = DEF_TOKEN.findall(text)
    leaves = {}
    design = None
    index = 0
    ended = False

    def statement():
        nonlocal index
        start = index
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        if index >= len(tokens):
            raise Failure(f"{path}: statement {' '.join(tokens[start:start + 4])} has no ';'")
        index += 1
        return tokens[start:index - 1]

    while index < len(tokens):
        word = tokens[index]
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "DESIGN":
            ended = True
            index += 2
            if index != len(tokens):
                raise Failure(f"{path}: text after END DESIGN")
            break
        if word == "COMPONENTMASKSHIFT":
            statement()
        elif word in DEF_SECTIONS:
            header = statement()
            if len(header) != 2 or not header[1].isdigit():
                raise Failure(f"{path}: unparsed section header {' '.join(header)}")
            count = 0
            while not (tokens[index] == "END" and tokens[index + 1] == word):
                item = statement()
                if word == "COMPONENTS":
                    if len(item) < 3 or item[0] != "-":
                        raise Failure(f"{path}: unparsed component {' '.join(item[:6])}")
                    leaves[item[1].replace("\\", "")] = item[2]
                count += 1 if item and item[0] == "-" else 0
            index += 2
            if word == "COMPONENTS" and count != int(header[1]):
                raise Failure(f"{path}: COMPONENTS says {header[1]}, holds {count}")
        elif word in DEF_STATEMENTS:
            fields = statement()
            if word == "DESIGN":
                design = fields[1]
        elif word == "BEGINEXT":
            while tokens[index] != "ENDEXT":
                index += 1
            index += 1
        else:
            raise Failure(f"{path}: unparsed statement at {word!r}")
    if not ended:
        raise Failure(f"{path}: no END DESIGN")
    if design != level:
        raise Failure(f"{path}: the design is {design}, not {level}")
    return leaves


def read_odb(path, level, work):
    script = Path(work) / "write_def.tcl"
    out = Path(work) / f"{Path(path).stem}.def"
    script.write_text(f"read_db {{{Path(path).resolve()}}}\nwrite_def {{{out}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not out.is_file():
        raise Failure(f"{path}: openroad could not write a DEF:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return read_def(out, level)


def check_file(path, level, approved, macros):
    suffix = "".join(Path(path).suffixes[-2:]) if str(path).endswith(".gz") else Path(path).suffix
    if not Path(path).is_file():
        raise Failure(f"{path}: no such file")
    if suffix in (".v", ".sv"):
        leaves = read_verilog(path, level)
    elif suffix == ".def":
        leaves = read_def(path, level)
    elif suffix == ".odb":
        with tempfile.TemporaryDirectory() as work:
            leaves = read_odb(path, level, work)
    else:
        raise Failure(f"{path}: not a netlist (.v), DEF or database (.odb)")
    if not leaves:
        raise Failure(f"{path}: no instance under {level}")

    off = []
    flavours = Counter()
    physical = 0
    macro_count = 0
    for instance, master in sorted(leaves.items()):
        if master in macros:
            macro_count += 1
            continue
        if master not in approved:
            off.append((instance, master))
            continue
        flavour, kind = approved[master]
        if kind == "macro":
            macro_count += 1
        elif kind == "physical":
            physical += 1
        else:
            flavours[flavour] += 1

    counted = sum(flavours.values())
    share = flavours["SLVT"] / counted if counted else 0.0
    print(f"{path}: level {level}, {len(leaves)} instances")
    print(f"  standard cells {counted}: " + ", ".join(f"{flavour} {flavours[flavour]}" for flavour in FLAVOURS.values()))
    print(f"  SLVT share {100 * share:.1f}% of the standard cells (limit {100 * SLVT_LIMIT:.0f}%); "
          f"not counted: {physical} physical-only, {macro_count} macros")
    for instance, master in off:
        print(f"  off-list: {instance} ({master})")
    failed = False
    if off:
        print(f"  FAIL: {len(off)} instances off the approved list")
        failed = True
    if share > SLVT_LIMIT:
        print(f"  FAIL: SLVT share {100 * share:.1f}% is above {100 * SLVT_LIMIT:.0f}%")
        failed = True
    if not counted:
        print("  FAIL: no standard cell counted")
        failed = True
    return not failed


def check(arguments):
    approved = load_list(arguments.kit)
    macros = set(arguments.macro or [])
    passed = True
    for path in arguments.files:
        try:
            passed &= check_file(path, arguments.level, approved, macros)
        except Exception as error:
            print(f"{path}: FAIL: {error}")
            passed = False
    print("CELL LIST PASS" if passed else "CELL LIST FAIL")
    return 0 if passed else 1


SELFTEST = (
    ("tests/cases/cell_list_off_list.v", "off-list: u_decode (AOI21xp33_ASAP7_75t_R)"),
    ("tests/cases/cell_list_slvt_share.v", "FAIL: SLVT share 30.0% is above 28%"),
)


def selftest(arguments):
    passed = True
    for case, symptom in SELFTEST:
        result = subprocess.run([sys.executable, __file__, "check", str(ROOT / case), "--level", "crp_case",
                                 "--kit", arguments.kit], capture_output=True, text=True)
        caught = result.returncode == 1 and symptom in result.stdout
        print(f"{case}: exit {result.returncode}, {'fails as it must' if caught else 'NOT CAUGHT'}")
        if not caught:
            print(result.stdout + result.stderr)
        passed &= caught
    print("SELFTEST PASS" if passed else "SELFTEST FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="approved cell list of the ASAP7 kit")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("derive", help="write the restricted views")
    command.add_argument("--out", default="build/kit")
    command.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    command.add_argument("--jobs", type=int, default=4)

    command = commands.add_parser("check", help="check netlists, DEFs or databases of one level")
    command.add_argument("files", nargs="+")
    command.add_argument("--level", required=True, help="top module or DEF design")
    command.add_argument("--kit", default="build/kit")
    command.add_argument("--macro", action="append", help="a hardened block's master, not counted")

    command = commands.add_parser("selftest", help="run check on the bad cases, which must fail")
    command.add_argument("--kit", default="build/kit")

    arguments = parser.parse_args()
    try:
        return {"derive": derive, "check": check, "selftest": selftest}[arguments.command](arguments)
    except Failure as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
