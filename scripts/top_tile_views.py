"""Run-time copy of the tile's Liberty views for the top's placement, without clock tree arcs.

The tile's abstract is written before its clock tree, and its clock pin carries
a max_clock_tree_path of 776 ps at the slow corner. With ideal clocks at the top,
OpenSTA takes it off every tile arc, so the tile's request outputs arrive 630 ps
before the clock edge and the paths through the arbiters look met. The copy keeps
every other arc.
"""
import sys

from liberty_groups import group_spans

source_dir, target_dir = sys.argv[1], sys.argv[2]


def without_tree_arcs(text):
    """Text with every timing group of a clock tree path taken out, and their count."""
    pieces = []
    position = 0
    removed = 0
    for start, end in group_spans(text, r"\n[ \t]*timing\(\)\s*\{"):
        if "_clock_tree_path" in text[start:end]:
            pieces.append(text[position:start])
            position = end
            removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


for corner in ("slow", "fast"):
    with open(f"{source_dir}/vlsu_tile_{corner}.lib") as view:
        text = view.read()
    kept, removed = without_tree_arcs(text)
    if removed == 0 or "_clock_tree_path" in kept:
        sys.exit(f"vlsu_tile_{corner}.lib: clock tree arcs not found or not all removed ({removed})")
    with open(f"{target_dir}/vlsu_tile_{corner}.lib", "w") as view:
        view.write(kept)
    print(f"vlsu_tile_{corner}.lib: {removed} clock tree arcs removed")
