#!/usr/bin/env python3
"""Share of each ASAP7 threshold flavour among the cells of a DEF or netlist."""
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ASAP7_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")


def masters_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return []
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_from_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed DEF or gate netlist")
    parser.add_argument("--max-slvt", type=float, default=0.28, help="largest allowed SLVT share")
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    masters = masters_from_def(text) if "COMPONENTS" in text else masters_from_verilog(text)

    counts = Counter()
    for master in masters:
        match = ASAP7_CELL.match(master)
        if not match or PHYSICAL.match(master):
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: no ASAP7 logic cells in {args.design}")
        return 1

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[flavour]:
            print(f"vt_share: {flavour:4} {counts[flavour]:7d} {100.0 * counts[flavour] / total:5.1f}%")
    share = counts["SLVT"] / total
    verdict = "pass" if share <= args.max_slvt else "FAIL"
    print(f"vt_share: {total} cells, SLVT {100.0 * share:.1f}% against at most {100.0 * args.max_slvt:.0f}%: {verdict}")
    return 0 if share <= args.max_slvt else 1


if __name__ == "__main__":
    sys.exit(main())
