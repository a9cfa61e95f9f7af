#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# merge_gds.py  Hardened partition into the top's GDS
# -----------------------------------------------------------------------------

"""Places a hardened block's own GDS, unchanged, into the top's GDS, where the
stream-out left the block's cell empty. A cell of the top whose name the block
also uses but whose drawing differs (a generated via of the top's grid, for
example) is renamed for the top, so the block keeps its own. Cells that both
files draw alike are kept once. The merged block is then compared with its
GDS layer by layer, and the script exits 1 on any difference and 2 when a
file cannot be read."""

import argparse
import sys

import klayout.db as db


# =============================================================================
# Comparison
# =============================================================================

def drawn(layout, cell, layer_index):
    region = db.Region(cell.begin_shapes_rec(layer_index))
    region.merge()
    return region


def differences(left_layout, left_cell, right_layout, right_cell):
    """Layers on which two cells, with all below them, are drawn apart."""
    found = []
    layers = {(info.layer, info.datatype) for info in
              [left_layout.get_info(index) for index in left_layout.layer_indexes()] +
              [right_layout.get_info(index) for index in right_layout.layer_indexes()]}
    for layer, datatype in sorted(layers):
        left_index = left_layout.find_layer(layer, datatype)
        right_index = right_layout.find_layer(layer, datatype)
        left = drawn(left_layout, left_cell, left_index) if left_index is not None else db.Region()
        right = drawn(right_layout, right_cell, right_index) if right_index is not None else db.Region()
        if not (left ^ right).is_empty():
            found.append(f"{layer}/{datatype}")
    return found


def cell_differences(left_layout, left_cell, right_layout, right_cell):
    """Own shapes by layer and placed children of two cells, one level only."""
    found = []
    for index in right_layout.layer_indexes():
        info = right_layout.get_info(index)
        left_index = left_layout.find_layer(info.layer, info.datatype)
        right = db.Region(right_cell.shapes(index))
        left = db.Region(left_cell.shapes(left_index)) if left_index is not None else db.Region()
        if left.count() != right.count() or not (left ^ right).is_empty():
            found.append(f"shapes on {info.layer}/{info.datatype}")
    for index in left_layout.layer_indexes():
        info = left_layout.get_info(index)
        if right_layout.find_layer(info.layer, info.datatype) is None and not left_cell.shapes(index).is_empty():
            found.append(f"shapes on {info.layer}/{info.datatype}")
    children = []
    for layout, cell in ((left_layout, left_cell), (right_layout, right_cell)):
        children.append(sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans} "
                               f"{instance.na} {instance.nb} {instance.da} {instance.db}"
                               for instance in cell.each_inst()))
    if children[0] != children[1]:
        found.append("placed cells")
    return found


# =============================================================================
# Merge
# =============================================================================

def merge(top_path, block_path, block_name, output_path):
    top = db.Layout()
    top.read(top_path)
    block = db.Layout()
    block.read(block_path)
    block_top = block.cell(block_name)
    if block_top is None:
        raise ValueError(f"{block_path} has no cell {block_name}")
    placeholder = top.cell(block_name)
    if placeholder is None:
        raise ValueError(f"{top_path} has no cell {block_name}")
    if not placeholder.is_empty():
        raise ValueError(f"{block_name} is not empty in {top_path}; stream the top without the block's GDS")
    top_name = top.top_cell().name

    # Same names, different drawings: the top's copy takes a name of its own
    for index in block_top.called_cells():
        name = block.cell(index).name
        ours = top.cell(name)
        if ours is None:
            continue
        if differences(top, ours, block, block.cell(index)):
            ours.name = f"{top_name}_{name}"
            print(f"merge_gds: the top's {name} differs from the block's and is renamed {ours.name}")

    # Block's cells that the top lacks, then its instances repointed
    placeholder.name = f"{block_name}_placeholder"
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    top.read(block_path, options)
    merged = top.cell(block_name)
    for parent_index in placeholder.each_parent_cell():
        parent = top.cell(parent_index)
        for instance in list(parent.each_inst()):
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = merged.cell_index()
    placeholder.delete()

    # Block held to its own GDS, cell by cell
    failures = []
    for index in [block_top.cell_index()] + list(block_top.called_cells()):
        theirs = block.cell(index)
        ours = top.cell(theirs.name)
        if ours is None:
            failures.append(f"{theirs.name} is missing")
            continue
        for difference in cell_differences(top, ours, block, theirs):
            failures.append(f"{theirs.name} differs in its {difference}")

    top.write(output_path)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_gds")
    parser.add_argument("block_gds")
    parser.add_argument("--block", required=True, help="the block's cell name")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        failures = merge(arguments.top_gds, arguments.block_gds, arguments.block, arguments.output)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"merge_gds: {error}")
        return 2
    for failure in failures:
        print(f"merge_gds: {failure}")
    if failures:
        return 1
    print(f"merge_gds: {arguments.block} in {arguments.output} is drawn as in {arguments.block_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
