"""Cells of the top's own logic by block, from a Yosys stat report of a hierarchical synthesis."""
import re
import sys
from collections import defaultdict

# block of an instance path, first match wins
BLOCKS = [
    ("arbiters", r"u_channels\.g_arbiter\[\d+\]\.u_arbiter"),
    ("tag free lists", r"u_channels\.g_arbiter\[\d+\]\.u_tags"),
    ("crossbar", r"u_channels\.u_crossbar"),
    ("staging", r"u_channels\.u_staging"),
    ("channel ports", r"u_channels\.g_port\["),
    ("completion pipe", r"u_channels\.u_completion"),
    ("requester decode, grants", r"u_channels$"),
    ("index front end", r"u_index"),
    ("command queue, dispatch", r"u_command_queue|u_dispatch"),
    ("mid-spine stage", r"u_spine"),
    ("ring, resets", r"u_ring|u_reset"),
    ("top glue", r"$"),
]
MACROS = ("vlsu_tile", "fakeram7_64x256", "fakeregfile_32x46")


def cell_class(cell):
    if cell.startswith(MACROS):
        return "macro"
    for prefix, name in (("DFF", "flop"), ("SDF", "flop"), ("ICG", "gate"), ("BUF", "buffer"),
                         ("HB", "buffer"), ("INV", "inverter"), ("TIE", "tie")):
        if cell.startswith(prefix):
            return name
    return "logic"


def read_stat(path):
    """Local cell counts of every module section, keyed by instance path."""
    sections = {}
    path_name = None
    with open(path) as report:
        for line in report:
            if line.startswith("=== design hierarchy"):
                break
            header = re.match(r"=== (\S+) ===", line)
            if header:
                module = header.group(1)
                path_name = module.split("$vlsu.", 1)[1] if "$vlsu." in module else ""
                sections[path_name] = defaultdict(int)
                continue
            cell = re.match(r"\s+(\d+)\s+[0-9.E+]+\s+([A-Za-z]\w*)\s*$", line)
            if cell and path_name is not None and cell.group(2) != "cells":
                sections[path_name][cell.group(2)] += int(cell.group(1))
    if not sections:
        sys.exit(f"no module statistics in {path}")
    return sections


def main():
    sections = read_stat(sys.argv[1])
    classes = ("logic", "inverter", "buffer", "flop", "gate", "tie")
    totals = defaultdict(lambda: defaultdict(int))
    for path_name, cells in sections.items():
        block = next(name for name, pattern in BLOCKS if re.match(pattern, path_name))
        for cell, count in cells.items():
            totals[block][cell_class(cell)] += count
    header = f"{'block':26} {'cells':>7} {'counted':>7} " + " ".join(f"{name:>8}" for name in classes)
    print(header)
    grand = defaultdict(int)
    for block, _ in BLOCKS:
        row = totals[block]
        cells = sum(row[name] for name in classes)
        counted = cells - row["buffer"] - row["tie"]
        grand["cells"] += cells
        grand["counted"] += counted
        for name in classes:
            grand[name] += row[name]
        print(f"{block:26} {cells:7} {counted:7} " + " ".join(f"{row[name]:8}" for name in classes))
    print(f"{'total':26} {grand['cells']:7} {grand['counted']:7} " + " ".join(f"{grand[name]:8}" for name in classes))


if __name__ == "__main__":
    main()
