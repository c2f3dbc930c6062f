#!/usr/bin/env python3
"""Re-solve a grid_solve.py result with chosen macros at a stated power in place of their counted one."""
import argparse
import sys

import numpy as np

from grid_solve import conductance_matrix, solve


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nodes", help="npz of grid_solve.py")
    parser.add_argument("--stated", action="append", required=True, metavar="MASTER=MW",
                        help="power of each instance of the master, before the scale")
    args = parser.parse_args()
    data = np.load(args.nodes)
    drops, fixed, xs, ys = data["drops"], data["fixed"], data["xs"], data["ys"]
    terminals, owners, masters = data["terminals"], data["owners"], data["masters"]
    current = data["current"].copy()
    scale, volts = float(data["scale"]), float(data["volts"])

    for item in args.stated:
        master, _, value = item.partition("=")
        chosen = terminals[masters == master]
        if not len(chosen):
            sys.exit(f"stated_power: no instance of {master}")
        counted_mw = 1e3 * current[chosen].mean() * volts / scale
        current[chosen] = float(value) * 1e-3 * scale / volts
        print(f"{len(chosen)} x {master}: {counted_mw:.3f} mW counted, {float(value):.3f} mW stated")

    new = solve(conductance_matrix(data["rows"], data["cols"], data["conductances"], len(drops)), current, fixed)
    order = terminals[np.argsort(-new[terminals])]
    names = dict(zip(terminals, owners))
    worst = order[0]
    print(f"worst {1e3 * new[worst]:.2f} mV ({100 * new[worst] / volts:.2f}%) {names[worst]} at {xs[worst]:.1f},{ys[worst]:.1f}, "
          f"was {1e3 * drops[worst]:.2f} mV")
    for item in args.stated:
        master = item.partition("=")[0]
        chosen = terminals[masters == master]
        top = chosen[np.argmax(new[chosen])]
        print(f"  worst {master} {1e3 * new[top]:.2f} mV {names[top]}")


if __name__ == "__main__":
    sys.exit(main())
