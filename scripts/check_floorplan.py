#!/usr/bin/env python3
"""Hold a placed level to its floorplan plan: utilization, pins, macros, scan chains and routing layers."""
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# Filler and decap cells of a routed layout take no part in utilization
FILL = re.compile(r"^(FILLER|DECAP)")


def expand(path):
    path = path.replace("$FLOW_HOME", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def read_lefs(paths):
    """Macro sizes and classes, and site sizes, from LEF files."""
    macros, sites, layers = {}, {}, []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
        for name, width, height in re.findall(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sites[name] = (float(width), float(height))
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE ROUTING", body):
                layers.append(name)
    return macros, sites, layers


def read_def(path):
    with open(path) as handle:
        text = handle.read().replace("\\", "")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    rows = re.findall(r"^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+)", text, re.M)
    components = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S | re.M):
        orient = re.search(r"\( \S+ \S+ \) (\w+)", rest)
        components[name] = (master, orient.group(1) if orient else None)
    pins = {}
    for entry in re.split(r"^\s*- ", section("PINS"), flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        places = [(float(x) / units, float(y) / units) for x, y in re.findall(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)]
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": set(re.findall(r"LAYER (\S+)", entry)), "places": places}
    nets = {}
    for entry in re.split(r"^\s*- ", section("NETS"), flags=re.M)[1:]:
        name = entry.split()[0]
        connections = entry.split("+")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        routed = re.findall(r"(?:ROUTED|NEW) (\S+)", entry)
        if routed:
            nets[name].append(("ROUTING", routed))
    return die, rows, components, pins, nets


def edge_of(place, die, tolerance=1.0):
    x, y = place
    x0, y0, x1, y1 = die
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(y - y1) <= tolerance:
        return "north"
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    return "inside"


def trace_chains(plan, components, nets, faults):
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "ROUTING":
                pin_net[(instance, pin)] = net
    port_net = {pin: net for (instance, pin), net in pin_net.items() if instance == "PIN"}

    def is_buffer(instance):
        return instance in components and components[instance][0].startswith(("BUF", "HB"))

    def is_block_chain(instance, pin):
        """A hardened block's chain input, which the chain leaves by the matching output."""
        return (instance in components and components[instance][0] in plan.get("scan_blocks", [])
                and pin.startswith("scan_in["))

    def reach(net, pin_name):
        """Pins named pin_name and ports reached from a net through buffers."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif is_buffer(instance) and pin == "A":
                    queue.append(pin_net.get((instance, "Y")))
                elif is_block_chain(instance, pin):
                    queue.append(pin_net.get((instance, pin.replace("scan_in", "scan_out"))))
                elif pin == pin_name:
                    found.append((instance, pin))
        return found

    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    chained = set()
    for chain in plan.get("scan", []):
        start, end = chain["in"], chain["out"]
        if start not in port_net or end not in port_net:
            faults.append(f"scan chain {start} to {end}: port missing or unconnected")
            continue
        net, length, last = port_net[start], 0, None
        while True:
            links = [link for link in reach(net, "SI") if link != ("PIN", start)]
            flops = [instance for instance, pin in links if instance != "PIN"]
            if ("PIN", end) in links and not flops:
                break
            if len(flops) != 1:
                faults.append(f"scan chain {start}: {len(flops)} next flops after {last or start}")
                break
            last = flops[0]
            if last in chained:
                faults.append(f"scan chain {start}: {last} is on a chain twice")
                break
            chained.add(last)
            length += 1
            net = pin_net.get((last, "QN"))
        if last and "first_stage" in last:
            faults.append(f"scan chain {start} ends on synchronizer stage {last}")
        print(f"check_floorplan: chain {start} to {end}, {length} flops")
        if length < chain.get("min_length", 1):
            faults.append(f"scan chain {start}: {length} flops")
    if plan.get("scan"):
        if chained != scan_flops:
            faults.append(f"scan: {len(scan_flops - chained)} of {len(scan_flops)} scan flops are on no chain")
        enable = plan.get("scan_enable", "scan_en")
        enabled = {instance for instance, _ in reach(port_net.get(enable), "SE") if instance != "PIN"}
        if scan_flops - enabled:
            faults.append(f"scan: {len(scan_flops - enabled)} scan flops have SE off {enable}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="design level named in a flow/*/floorplan.toml, e.g. vlsu_tile")
    parser.add_argument("--def", dest="def_path", help="DEF to check in place of the plan's")
    parser.add_argument("--routed", action="store_true", help="check the routed DEF of the plan's [routed] table")
    args = parser.parse_args()

    plans = {}
    for path in glob.glob(os.path.join(ROOT, "flow", "*", "floorplan.toml")):
        with open(path, "rb") as handle:
            plan = tomllib.load(handle)
        plans[plan["level"]] = plan
    if args.level not in plans:
        print(f"check_floorplan: no plan for {args.level} in flow/*/floorplan.toml")
        return 1
    plan = plans[args.level]
    if args.routed:
        if "routed" not in plan:
            print(f"check_floorplan: the plan of {args.level} has no [routed] table")
            return 1
        plan = {**plan, **plan["routed"]}
    def_path = args.def_path or expand(plan["def"])
    if not os.path.exists(def_path):
        print(f"check_floorplan: {def_path} does not exist")
        return 1

    macros, sites, layers = read_lefs([expand(path) for path in plan["lef"]])
    die, rows, components, pins, nets = read_def(def_path)
    faults = []

    # Utilization of the rows
    row_area = sum(sites[site][0] * sites[site][1] * int(count) * int(by) for site, count, by in rows)
    cell_area = 0.0
    for name, (master, orient) in components.items():
        if master not in macros:
            faults.append(f"{name}: master {master} is in no LEF")
            continue
        width, height, kind = macros[master]
        if kind == "BLOCK" or FILL.match(master):
            continue
        cell_area += width * height
    utilization = cell_area / row_area if row_area else 0.0
    low, high = plan["utilization"]
    print(f"check_floorplan: utilization {100 * utilization:.1f}% of {row_area:.0f} um2, target {100 * low:.0f} to {100 * high:.0f}%")
    if not low <= utilization <= high:
        faults.append(f"utilization {100 * utilization:.1f}% is outside {100 * low:.0f} to {100 * high:.0f}%")

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = plan.get("aspect")
    print(f"check_floorplan: die {width:.2f} x {height:.2f} um")
    if ratio and abs(width / height - ratio) > 0.01 * ratio:
        faults.append(f"die {width:.2f} x {height:.2f} um is not {ratio}:1")

    # Pins on their edges and layers
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {plan["supply_layer"]}:
                faults.append(f"supply pin {name} on {sorted(pin['layers'])}, planned {plan['supply_layer']}")
            continue
        rule = next((rule for rule in plan["pins"] if any(fnmatch.fnmatchcase(name, p) for p in rule["ports"])), None)
        if rule is None:
            faults.append(f"pin {name} is in no pin group of the plan")
            continue
        edges = {edge_of(place, die) for place in pin["places"]}
        if edges != {rule["edge"]} or pin["layers"] != {rule["layer"]}:
            faults.append(f"pin {name} on {sorted(edges)} {sorted(pin['layers'])}, planned {rule['edge']} {rule['layer']}")

    # Macros as planned
    for name, (master, orient) in components.items():
        if macros.get(master, (0, 0, ""))[2] != "BLOCK":
            continue
        rule = next((rule for rule in plan.get("macros", []) if fnmatch.fnmatchcase(name, rule["instances"])), None)
        if rule is None:
            faults.append(f"macro {name} ({master}) is not in the plan")
        elif orient not in rule["orient"]:
            faults.append(f"macro {name} is {orient}, planned {rule['orient']}")

    # Scan chains
    trace_chains(plan, components, nets, faults)

    # Routing layers in the settings and in the layout
    with open(expand(plan["config"])) as handle:
        settings = dict(re.findall(r"^export (\w+) *\??= *(.*?)\s*$", handle.read(), re.M))
    for key, layer in (("MIN_ROUTING_LAYER", plan["routing"][0]), ("MAX_ROUTING_LAYER", plan["routing"][1])):
        if settings.get(key) != layer:
            faults.append(f"{key} is {settings.get(key)}, planned {layer}")
    allowed = layers[layers.index("M1"):layers.index(plan["routing"][1]) + 1]
    for name, pin in pins.items():
        if pin["use"] == "SIGNAL" and not pin["layers"] <= set(allowed):
            faults.append(f"pin {name} on {sorted(pin['layers'])}, above {plan['routing'][1]}")
    for name, connections in nets.items():
        for instance, used in connections:
            if instance == "ROUTING" and not set(used) <= set(allowed):
                faults.append(f"net {name} is routed on {sorted(set(used) - set(allowed))}")

    for fault in faults[:40]:
        print(f"check_floorplan: FAIL {fault}")
    print(f"check_floorplan: {args.level} {'fails with ' + str(len(faults)) + ' faults' if faults else 'passes'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
