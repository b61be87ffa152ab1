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
    # them, so they are renamed after the block. Its tree is then copied by
    # hand into the top's cell of the same name: a cell mapping by names sees
    # only the target's own tree, which is empty here, and so dropped every
    # standard cell of the block. The kit's cells and the black boxes keep
    # their names and the top's copies.
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    if abs(block.dbu - layout.dbu) > 1e-12:
        raise SystemExit(f"stream: {path} has a database unit of {block.dbu}, the design {layout.dbu}")
    for cell in block.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{block_top.name}_{cell.name}"
    target = layout.cell(block_top.name)
    if target is None:
        raise SystemExit(f"stream: {path}'s {block_top.name} is not placed in the design")

    copied = {block_top.cell_index(): target.cell_index()}
    pending = []
    for index in block_top.called_cells():
        cell = block.cell(index)
        existing = layout.cell(cell.name)
        if existing is None:
            existing = layout.create_cell(cell.name)
            pending.append((cell, existing))
        copied[index] = existing.cell_index()
    pending.append((block_top, target))

    for source, destination in pending:
        destination.copy_shapes(source)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = copied[array.cell_index]
            destination.insert(array)
    print(f"stream: {block_top.name} from {path}, {len(copied) - 1} cells, {len(pending) - 1} of them new")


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
