#!/usr/bin/env python3
"""Re-solve a grid_solve.py result with chosen layers' conductance scaled, for bounds on a fix."""
import argparse
import csv
import sys

import numpy as np

from grid_solve import conductance_matrix, solve


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nodes", help="npz of grid_solve.py")
    parser.add_argument("--scale", action="append", default=[], metavar="GROUP=FACTOR",
                        help="group like M8 (its wires) or V7 (vias from M7 to M8)")
    parser.add_argument("--pads", metavar="BUMPS_CSV", help="feed every top-layer node under the rail's bumps (bumps.csv of feed_points.tcl)")
    parser.add_argument("--rail", default="VDD")
    parser.add_argument("--memory-scale", type=float, help="scale the tracking memories' current")
    parser.add_argument("--master", default="fakeregfile_32x46", help="macro whose worst terminal is reported")
    args = parser.parse_args()
    data = np.load(args.nodes)
    drops, fixed, layer, xs, ys, kinds = (data[key] for key in ("drops", "fixed", "layer", "xs", "ys", "kinds"))
    rows, cols = data["rows"], data["cols"]
    conductances, current = data["conductances"].copy(), data["current"].copy()
    terminals, masters = data["terminals"], data["masters"]

    low = np.minimum(layer[rows], layer[cols])
    same = layer[rows] == layer[cols]
    terminal = (kinds[rows] == 1) | (kinds[cols] == 1)
    for item in args.scale:
        group, factor = item.split("=")
        chosen = ~terminal & (low == int(group[1:])) & (same if group[0] == "M" else ~same)
        conductances[chosen] *= float(factor)

    chosen = terminals[masters == args.master]
    if not len(chosen):
        sys.exit(f"whatif: no instance of {args.master}")
    if args.memory_scale is not None:
        tracking = terminals[masters == "fakeregfile_32x46"]
        print(f"{len(tracking)} tracking memories, {1e3 * current[tracking].sum():.1f} mA scaled by {args.memory_scale}")
        current[tracking] *= args.memory_scale

    if args.pads:
        fixed = fixed.copy()
        top = (layer == layer.max()) & (kinds == 0)
        with open(args.pads) as handle:
            for bump in csv.DictReader(line for line in handle if not line.startswith("#")):
                if bump["net"] != args.rail:
                    continue
                half = float(bump["size"]) / 2
                fixed |= top & (np.abs(xs - float(bump["x"])) <= half) & (np.abs(ys - float(bump["y"])) <= half)

    new = solve(conductance_matrix(rows, cols, conductances, len(drops)), current, fixed)
    worst = chosen[np.argmax(new[chosen])]
    everywhere = np.argmax(new)
    print(f"{' '.join(args.scale) or 'as built'}: worst {args.master} {1e3 * new[worst]:.2f} mV at {xs[worst]:.1f},{ys[worst]:.1f}; "
          f"die worst {1e3 * new[everywhere]:.2f} mV at {xs[everywhere]:.1f},{ys[everywhere]:.1f}")


if __name__ == "__main__":
    sys.exit(main())
