"""Run-time copy of the tile's Liberty views for the top's placement, without clock tree arcs.

The tile's abstract is written before its clock tree, and its clock pin carries
a max_clock_tree_path of 776 ps at the slow corner. With ideal clocks at the top,
OpenSTA takes it off every tile arc, so the tile's request outputs arrive 630 ps
before the clock edge and the paths through the arbiters look met. The copy keeps
every other arc.
"""
import re
import sys

source_dir, target_dir = sys.argv[1], sys.argv[2]


def without_tree_arcs(text):
    """Text with every timing group of a clock tree path taken out, and their count."""
    pieces = []
    position = 0
    removed = 0
    for match in re.finditer(r"\n[ \t]*timing\(\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if "_clock_tree_path" in text[match.start():end]:
            pieces.append(text[position:match.start()])
            position = end + 1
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
