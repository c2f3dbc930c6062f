#!/usr/bin/env python3
"""Drop at every node of a write_pg_spice netlist with the instance currents of a scripts/ir_map.py run."""
import argparse
import re
import sys

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg

NODE = re.compile(r"^(\w+?)_(M\d)_(\d+)_(\d+)$")
KINDS = {"Node": 0, "ITermNode": 1, "BPinNode": 2}


def conductance_matrix(rows, cols, conductances, count):
    matrix = sparse.coo_matrix((np.concatenate([-conductances, -conductances]),
                                (np.concatenate([rows, cols]), np.concatenate([cols, rows]))), shape=(count, count)).tocsr()
    return matrix + sparse.diags(-np.asarray(matrix.sum(axis=1)).ravel())


def solve(matrix, current, fixed):
    """Drop below the supply with the fixed nodes held at zero."""
    free = np.where(~fixed)[0]
    drops = np.zeros(len(current))
    drops[free] = linalg.spsolve(matrix[free][:, free].tocsc(), current[free], use_umfpack=False)
    return drops


def terminal_key(fields):
    return f"ITermNode_{fields[2]}_{round(float(fields[3]) * 1000)}_{round(float(fields[4]) * 1000)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spice", required=True)
    parser.add_argument("--voltages", required=True, help="voltage file of the scripts/ir_map.py run, for each instance's terminal node")
    parser.add_argument("--instances", required=True, help="instances.csv of the same run")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--rail", default="VDD")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--out", required=True, help="node drops (npz)")
    args = parser.parse_args()

    # Resistor network
    index, names = {}, []
    rows, cols, conductances = [], [], []

    def node(name):
        number = index.get(name)
        if number is None:
            number = index[name] = len(names)
            names.append(name)
        return number

    with open(args.spice) as handle:
        for line in handle:
            if not line.startswith("R"):
                continue
            _, first, second, value = line.split()
            rows.append(node(first))
            cols.append(node(second))
            conductances.append(1.0 / float(value[2:]))
    count = len(names)
    if not count:
        sys.exit(f"grid_solve: no resistor in {args.spice}")
    print(f"{count} nodes, {len(rows)} resistors", flush=True)

    layer = np.zeros(count, dtype=np.int8)
    xs, ys = np.zeros(count), np.zeros(count)
    kinds = np.zeros(count, dtype=np.int8)
    for number, name in enumerate(names):
        found = NODE.match(name)
        if not found or found.group(1) not in KINDS:
            sys.exit(f"grid_solve: node name not understood: {name}")
        kinds[number] = KINDS[found.group(1)]
        layer[number] = int(found.group(2)[1:])
        xs[number] = int(found.group(3)) / 1000.0
        ys[number] = int(found.group(4)) / 1000.0
    rows, cols, conductances = np.array(rows), np.array(cols), np.array(conductances)
    matrix = conductance_matrix(rows, cols, conductances, count)

    # Sink currents at the instance terminal nodes
    power, master_of = {}, {}
    with open(args.instances) as handle:
        next(handle)
        for line in handle:
            name, master, watts = line.rstrip("\n").split(",")
            power[name] = float(watts) * args.scale
            master_of[name] = master
    current = np.zeros(count)
    owners = np.full(count, "", dtype=object)
    masters = np.full(count, "", dtype=object)
    missing, placed = [], 0.0
    with open(args.voltages) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split(",")
            name = fields[0]
            number = index.get(terminal_key(fields))
            if number is None:
                if name in power:
                    missing.append(name)
                continue
            if not owners[number]:
                owners[number], masters[number] = name, master_of.get(name, "")
            if name in power:
                current[number] += power[name] / args.volts
                placed += power[name]
    total = sum(power.values())
    print(f"placed {placed:.6f} W of {total:.6f} W, {len(missing)} terminals not found", flush=True)
    # A terminal node that the new grid no longer has would drop its
    # instance's current silently, so the solve stops.
    if missing or abs(placed - total) > 1e-6 * total:
        sys.exit(f"grid_solve: {len(missing)} instances have no terminal node in this netlist, e.g. {missing[:3]}")

    # Feed points: every top-layer node inside each source square, or the nearest one
    top_nodes = np.where((layer == layer.max()) & (kinds == 0))[0]
    fixed = np.zeros(count, dtype=bool)
    with open(args.sources) as handle:
        for line in handle:
            x, y, size, _ = (float(value) for value in line.split(","))
            inside = top_nodes[(np.abs(xs[top_nodes] - x) <= size / 2) & (np.abs(ys[top_nodes] - y) <= size / 2)]
            if len(inside) == 0:
                inside = [top_nodes[np.argmin(np.hypot(xs[top_nodes] - x, ys[top_nodes] - y))]]
            fixed[inside] = True
    print(f"{fixed.sum()} source nodes", flush=True)

    drops = solve(matrix, current, fixed)
    print(f"worst node drop {1e3 * drops.max():.3f} mV", flush=True)

    terminals = np.where(owners != "")[0]
    for number in terminals[np.argsort(-drops[terminals])][:3]:
        print(f"  {1e3 * drops[number]:.3f} mV ({100 * drops[number] / args.volts:.3f}%) {owners[number]} at {xs[number]:.2f},{ys[number]:.2f}")
    tracking = terminals[masters[terminals] == "fakeregfile_32x46"]
    if len(tracking):
        best, worst = tracking[np.argmin(drops[tracking])], tracking[np.argmax(drops[tracking])]
        print(f"  tracking memories: best {1e3 * drops[best]:.3f} mV, worst {1e3 * drops[worst]:.3f} mV {owners[worst]}")
    others = terminals[masters[terminals] != "fakeregfile_32x46"]
    worst_other = others[np.argmax(drops[others])]
    print(f"  worst other: {1e3 * drops[worst_other]:.3f} mV {owners[worst_other]} at {xs[worst_other]:.2f},{ys[worst_other]:.2f}")

    np.savez_compressed(args.out, drops=drops, fixed=fixed, layer=layer, xs=xs, ys=ys, kinds=kinds,
                        terminals=terminals, owners=owners[terminals].astype(str), masters=masters[terminals].astype(str),
                        rows=rows, cols=cols, conductances=conductances, current=current, scale=args.scale, volts=args.volts)


if __name__ == "__main__":
    sys.exit(main())
