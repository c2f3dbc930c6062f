#!/usr/bin/env python3
"""Share of each layer's wires and vias in the drop at one node of a grid_solve.py result."""
import argparse
import collections
import sys

import numpy as np

from grid_solve import conductance_matrix, solve


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nodes", help="npz of grid_solve.py")
    parser.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="nearest instance terminal; default: the worst node")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="list each layer's node drops in this region")
    args = parser.parse_args()
    data = np.load(args.nodes)
    drops, fixed, layer, xs, ys, kinds = (data[key] for key in ("drops", "fixed", "layer", "xs", "ys", "kinds"))
    rows, cols, conductances = data["rows"], data["cols"], data["conductances"]
    count = len(drops)

    if args.at:
        terminals = np.where(kinds == 1)[0]
        target = terminals[np.argmin(np.hypot(xs[terminals] - args.at[0], ys[terminals] - args.at[1]))]
    else:
        target = int(np.argmax(drops))
    print(f"node at {xs[target]:.3f} {ys[target]:.3f} M{layer[target]} kind {kinds[target]}: drop {1e3 * drops[target]:.3f} mV")

    # By reciprocity the drop at the target is the sum over resistors of
    # G * (drop difference) * (difference of the unit-current response).
    unit = np.zeros(count)
    unit[target] = 1.0
    response = solve(conductance_matrix(rows, cols, conductances, count), unit, fixed)
    print(f"effective resistance to the feed points {response[target]:.3f} ohm")
    share = conductances * (drops[rows] - drops[cols]) * (response[rows] - response[cols])
    groups = collections.defaultdict(float)
    for kind_a, kind_b, layer_a, layer_b, value in zip(kinds[rows], kinds[cols], layer[rows], layer[cols], share):
        if kind_a == 1 or kind_b == 1:
            key = "terminal"
        elif layer_a == layer_b:
            key = f"M{layer_a} wire"
        else:
            low, high = sorted((layer_a, layer_b))
            key = f"V{low} (M{low}-M{high})"
        groups[key] += value
    total = sum(groups.values())
    for key in sorted(groups, key=lambda key: -groups[key]):
        print(f"  {key:16s} {1e3 * groups[key]:8.3f} mV {100 * groups[key] / total:5.1f}%")
    print(f"  {'sum':16s} {1e3 * total:8.3f} mV")

    if args.box:
        x0, y0, x1, y1 = args.box
        inside = (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)
        for level in sorted(set(layer[inside])):
            chosen = inside & (layer == level) & (kinds == 0)
            if chosen.any():
                values = 1e3 * drops[chosen]
                print(f"  M{level}: {chosen.sum():6d} nodes, drop min {values.min():.2f} mean {values.mean():.2f} max {values.max():.2f} mV")


if __name__ == "__main__":
    sys.exit(main())
