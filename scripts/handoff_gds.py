#!/usr/bin/env python3
"""Check that a level's GDS holds a block's own layout, placed the expected number of times.

usage: handoff_gds.py TOP.gds TOP_CELL BLOCK.gds BLOCK_CELL COUNT

The block's cell in TOP.gds must have the same outline, the same shapes on
every layer and the same child instances as the top cell of BLOCK.gds, and
TOP_CELL must place it COUNT times.
"""
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"handoff_gds: FAIL {message}")


def cell_contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    return cell.bbox(), shapes, children


def main():
    if len(sys.argv) != 6:
        fail("usage: handoff_gds.py TOP.gds TOP_CELL BLOCK.gds BLOCK_CELL COUNT")
    top_path, top_name, block_path, block_name, count = sys.argv[1:]

    block_layout = db.Layout()
    block_layout.read(block_path)
    block_cell = block_layout.cell(block_name)
    if block_cell is None:
        fail(f"{block_path} has no cell {block_name}")
    expected = cell_contents(block_layout, block_cell)

    top_layout = db.Layout()
    top_layout.read(top_path)
    top_cell = top_layout.cell(top_name)
    placed = top_layout.cell(block_name)
    if top_cell is None or placed is None:
        fail(f"{top_path} has no cell {top_name if top_cell is None else block_name}")
    found = cell_contents(top_layout, placed)

    # Outlines compare in microns, since the two files may use other units.
    if expected[0].to_dtype(block_layout.dbu) != found[0].to_dtype(top_layout.dbu):
        fail(f"{block_name} in {top_path} spans {found[0].to_dtype(top_layout.dbu)}, "
             f"its own GDS {expected[0].to_dtype(block_layout.dbu)}")
    if expected[1] != found[1]:
        fail(f"{block_name} in {top_path} has other shapes than in {block_path}")
    if expected[2] != found[2]:
        fail(f"{block_name} in {top_path} places other cells than in {block_path}")
    placements = cell_contents(top_layout, top_cell)[2].get(block_name, 0)
    if placements != int(count):
        fail(f"{top_name} places {block_name} {placements} times, not {count}")
    print(f"handoff_gds: {top_path} holds the layout of {block_path} ({sum(found[1].values())} shapes in "
          f"{len(found[1])} layers, {sum(found[2].values())} instances), placed {placements} times in {top_name}")


main()
