import os
import re
import sys

import pya

# Run by KLayout: klayout -zz -r flow/stream.py -rd def=... -rd top=... -rd tech=... -rd lefs="..." -rd gds="..."
# -rd blocks="..." -rd empty="..." -rd out=...


def words(text):
    return text.split() if text else []


def read_def(tech_file, lefs, def_file):
    # LEF paths are made absolute, because KLayout takes them relative to the
    # DEF's folder and would otherwise leave out the vias, with warnings only.
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


def add_block(layout, path):
    # A hardened block's vias may share names with the top's and differ from
    # them, so they are renamed after the block before its tree is copied into
    # the top's cell of the same name. Its other cells are the kit's and its
    # black boxes, which keep their names.
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{block_top.name}_{cell.name}"
    target = layout.cell(block_top.name)
    if target is None:
        raise SystemExit(f"stream: {block_top.name} of {path} is not placed in the design")
    mapping = pya.CellMapping()
    mapping.from_names_full(target, block_top)
    target.copy_tree_shapes(block_top, mapping)


def main():
    layout = read_def(tech, words(lefs), globals()["def"])
    design = layout.cell(top)

    # cells from their own layouts
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in words(gds):
        layout.read(path)
    for path in words(blocks):
        add_block(layout, path)

    # the design's tree alone
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(design)
    allowed = re.compile("|".join(words(empty))) if words(empty) else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} stays a black box")
            else:
                print(f"stream: {cell.name} has no layout")
                errors += 1
    result.write(out)
    print(f"stream: {out} written, {result.cells()} cells")
    return errors


sys.exit(1 if main() else 0)
