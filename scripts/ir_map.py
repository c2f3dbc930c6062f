#!/usr/bin/env python3
"""Static IR maps of the tile or the top at a multiple of the gather power."""
import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
TCL = os.path.join(ROOT, "scripts", "ir_map.tcl")
LAYER_RC = os.path.join(ROOT, "flow", "top", "layer_rc.tcl")
RAILS = ("VDD", "VSS")
# Each feed point becomes a square as wide as the M9 straps under the bumps.
SOURCE_SIZE_UM = 1.6
# The workload's power from the activity may differ from sign-off's only by
# the parasitics, which are the flow's extraction here and its own there.
POWER_TOLERANCE = 0.02
MIN_ANNOTATED = 0.95
COLOURS = (0x313695, 0x4575B4, 0x74ADD1, 0xABD9E9, 0xE0F3F8, 0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027, 0xA50026)


class Failure(Exception):
    pass


def path_in_root(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def need(path, what):
    if not path or not os.path.isfile(path):
        raise Failure(f"missing {what}: {path}")
    return path


def load_config(path):
    need(path, "sign-off configuration")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for include in [config.pop("include")] if "include" in config else []:
        for key, value in load_config(path_in_root(include)).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def supply_volts(config):
    corner = config.get("power", {}).get("corner", "typical")
    if corner != "typical":
        raise Failure(f"power corner {corner} is not handled, only the typical one")
    with open(need(os.path.join(PLATFORM, "config.mk"), "platform configuration")) as handle:
        found = re.search(r"^export TC_VOLTAGE\s*=\s*([\d.]+)", handle.read(), re.M)
    if not found:
        raise Failure("no TC_VOLTAGE in the platform configuration")
    return float(found.group(1))


def liberty_files(config):
    files = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_*VT_TT_nldm_2*.lib*")))
    files = [name for name in files if "_SRAM_" not in name]
    if not files:
        raise Failure("no typical Liberty files in the platform")
    for macro in config.get("macro", []):
        if "lib" in macro:
            files.append(need(path_in_root(macro["lib"]["typical"]), f"typical view of {macro['name']}"))
        else:
            files.append(need(os.path.join(PLATFORM, "lib", "NLDM", macro["name"] + ".lib"), f"view of {macro['name']}"))
    return files


def run_openroad(step, environment, out_dir, threads):
    log_path = os.path.join(out_dir, f"{step}.log")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), TCL]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env={**os.environ, **environment, "IR_STEP": step},
                                stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or f"ir_map: {step} done" not in text:
        errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise Failure(f"OpenROAD {step} step stopped (exit {result.returncode}): {errors[-1] if errors else 'no error line'}, see {log_path}")
    return text


def annotated_share(text):
    counts = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)$", text, re.M)}
    if "unannotated" not in counts:
        raise Failure("no activity annotation report in the power log")
    pins = sum(counts.values())
    return (pins - counts["unannotated"]) / pins if pins else 0.0


def ir_reports(text):
    reports = {}
    for block in re.findall(r"#+ IR report #+\n(.*?)\n#+", text, re.S):
        fields = dict(re.findall(r"^(.+?)\s*:\s*(\S+)", block, re.M))
        try:
            reports[fields["Net"]] = {key: float(fields[label]) for key, label in
                                      (("power", "Total power"), ("worst", "Worstcase IR drop"), ("mean", "Average IR drop"))}
        except (KeyError, ValueError):
            raise Failure(f"IR report not understood: {block.strip()[:200]}")
    for rail in RAILS:
        if rail not in reports:
            raise Failure(f"no IR report for {rail} in the grid log")
    return reports


def read_voltages(path, rail, volts):
    """Drop at each instance terminal as {name: (x, y, drop in V)}."""
    drops = {}
    with open(need(path, f"{rail} voltage file")) as handle:
        header = handle.readline().strip().split(",")
        if header[:1] != ["Instance"] or header[-1] != "Voltage":
            raise Failure(f"{path} has an unknown header: {header}")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                raise Failure(f"{path}: line not understood: {line.strip()}")
            drops[fields[0]] = (x, y, volts - voltage if rail == "VDD" else voltage)
    if not drops:
        raise Failure(f"{path} holds no instance")
    return drops


def read_outlines(path):
    die, macros = None, []
    with open(need(path, "outline file")) as handle:
        handle.readline()
        for line in handle:
            kind, name, master, orient, *box = line.rstrip("\n").split(",")
            box = tuple(float(value) for value in box)
            if kind == "die":
                die = box
            else:
                macros.append({"name": name, "master": master, "orient": orient, "box": box})
    if die is None:
        raise Failure(f"{path} has no die")
    return die, macros


def place_in(point, box, orient, size):
    """A point of a macro's own map at its place in the parent."""
    x, y = point
    width, height = size
    x_min, y_min = box[0], box[1]
    flips = {"R0": (x, y), "R180": (width - x, height - y), "MX": (x, height - y), "MY": (width - x, y)}
    if orient not in flips:
        raise Failure(f"orientation {orient} of a tile instance is not handled")
    local_x, local_y = flips[orient]
    return x_min + local_x, y_min + local_y


def scale_top(value):
    """Smallest round number of volts, ten legend steps apart, that is not below the value."""
    step = 1e-6
    while True:
        for factor in (1, 1.5, 2, 2.5, 3, 4, 5, 6, 8):
            if step * factor >= value:
                return step * factor
        step *= 10


def draw_map(points, areas, die, outlines, labels, title, full_scale, volts, path):
    """Bins of the worst drop in each, macros filled at their own drop, with outlines and a legend."""
    width, height = die[2] - die[0], die[3] - die[1]
    row = 0.54
    bin_size = row * math.ceil(max(width, height) / 150 / row)
    # Terminals sit on the rails, at whole rows, so bins are centred on them.
    worst = {}
    for x, y, drop in points:
        key = (round((x - die[0]) / bin_size), round((y - die[1]) / bin_size))
        worst[key] = max(worst.get(key, 0.0), drop)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    layers = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
    frame = layout.layer(100, 0)
    text = layout.layer(101, 0)

    def level_of(drop):
        return min(len(COLOURS) - 1, int(len(COLOURS) * drop / full_scale))

    for box, drop in areas:
        top.shapes(layers[level_of(drop)]).insert(db.DBox(*box))
    for (column, row_index), drop in worst.items():
        level = level_of(drop)
        x_min, y_min = die[0] + (column - 0.5) * bin_size, die[1] + (row_index - 0.5) * bin_size
        top.shapes(layers[level]).insert(db.DBox(x_min, y_min, x_min + bin_size, y_min + bin_size))
    top.shapes(frame).insert(db.DBox(*die))
    for box in outlines:
        top.shapes(frame).insert(db.DBox(*box))
    for x, y, label in labels:
        top.shapes(text).insert(db.DText(label, db.DTrans(db.DVector(x, y))))
    top.shapes(text).insert(db.DText(title, db.DTrans(db.DVector(die[0], die[3] + 0.04 * height))))

    # legend beside the die, lowest drop at the bottom
    key_size = height / (len(COLOURS) + 2)
    key_x = die[2] + 0.03 * width
    for level in range(len(COLOURS)):
        y_min = die[1] + level * key_size
        top.shapes(layers[level]).insert(db.DBox(key_x, y_min, key_x + key_size, y_min + 0.9 * key_size))
        low, high = (full_scale * level / len(COLOURS), full_scale * (level + 1) / len(COLOURS))
        label = f"{1e3 * low:.3g} to {1e3 * high:.3g} mV ({100 * low / volts:.3g} to {100 * high / volts:.3g}%)"
        top.shapes(text).insert(db.DText(label, db.DTrans(db.DVector(key_x + 1.3 * key_size, y_min + 0.3 * key_size))))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for index, colour in enumerate(COLOURS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source, dither in (("100/0", 1), ("101/0", 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-font", "0"), ("text-color", "#000000")):
        view.set_config(key, value)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 0.02 * width, die[1] - 0.05 * height, die[2] + 0.45 * width, die[3] + 0.12 * height))
    image_width = 1800
    view.save_image(path, image_width, int(image_width * 1.17 * height / (1.47 * width)))


def write_sources(config, volts, out_dir):
    """PSM source files from the configuration's feed points, and their layer."""
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        return {rail: "" for rail in RAILS}, ""
    files, layers = {}, set()
    for rail in RAILS:
        if not sources.get(rail):
            raise Failure(f"[power] sources list nothing for {rail}")
        files[rail] = os.path.join(out_dir, f"{rail}.sources")
        with open(files[rail], "w") as handle:
            for layer, x, y in sources[rail]:
                layers.add(layer)
                handle.write(f"{x},{y},{SOURCE_SIZE_UM},{volts if rail == 'VDD' else 0.0}\n")
    if len(layers) != 1:
        raise Failure(f"feed points lie on several layers: {sorted(layers)}")
    return files, layers.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--signoff-run", help="folder of a sign-off run of the level with its power check")
    parser.add_argument("--tile-map", help="output folder of this script for the tile (top only)")
    parser.add_argument("--odb", help="default: the configuration's files.odb")
    parser.add_argument("--spef", help="default: the .spef beside the database")
    parser.add_argument("--sdc", help="default: the first mode's SDC")
    parser.add_argument("--estimate", choices=("placement", "global_routing"), help="estimated parasitics, in place of a SPEF")
    parser.add_argument("--input-activity", type=float, help="input activity, in place of the workload's")
    parser.add_argument("--connect", action="store_true", help="connect supply pins first, for a stage before the final one")
    parser.add_argument("--stated-power", action="append", default=[], metavar="MASTER=MW",
                        help="count each instance of a macro at this power in place of its view's and power.macro_mw")
    parser.add_argument("--scale", type=float, default=1.25, help="multiple of the workload's power")
    parser.add_argument("--limit-pct", type=float, help="largest drop of the level's own grid in % of the supply; "
                        "default: its sign-off limit times the scale")
    parser.add_argument("--total-limit-pct", type=float, help="largest drop of tile and top together; default: the sum of their limits")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        figures = run(args)
    except Failure as failure:
        # exit 2: the map could not be made; exit 1: made, over its limit
        print(f"ir_map: FAIL {failure}")
        return 2
    for line in figures:
        print(f"ir_map: {line}")
    verdicts = [line for line in figures if line.startswith("FAIL")]
    print(f"ir_map: {'FAIL' if verdicts else 'PASS'} {args.level}")
    return 1 if verdicts else 0


def run(args):
    config = load_config(path_in_root(args.config))
    with open(need(path_in_root(config["design"]), "design file")) as handle:
        design = json.load(handle)["top"]
    volts = supply_volts(config)
    if args.limit_pct is None:
        if "ir_drop_pct" not in config.get("limits", {}):
            raise Failure("no --limit-pct and no ir_drop_pct in the configuration's limits")
        args.limit_pct = round(config["limits"]["ir_drop_pct"] * args.scale, 6)
    out_dir = path_in_root(args.out)
    os.makedirs(out_dir, exist_ok=True)

    odb = path_in_root(args.odb or config["files"]["odb"])
    need(odb, "database")
    spef = ""
    if not args.estimate:
        spef = need(path_in_root(args.spef) if args.spef else os.path.splitext(odb)[0] + ".spef", "SPEF")
    sdc = need(path_in_root(args.sdc or config["mode"][0]["sdc"][0]), "SDC")

    # Activity of the gather run, or a stated input activity for early stages
    activity, reference_mw = "", None
    if args.input_activity is None:
        if not args.signoff_run:
            raise Failure("no --signoff-run for the workload's activity")
        run_dir = path_in_root(args.signoff_run)
        activity = need(os.path.join(run_dir, "activity", "activity.tcl"), "workload activity of the sign-off run")
        with open(need(os.path.join(run_dir, "report.json"), "sign-off report")) as handle:
            reference_mw = json.load(handle).get("figures", {}).get("power_mw")
        if reference_mw is None:
            raise Failure(f"no power_mw in {run_dir}/report.json")

    # Macro power as sign-off adds it, the hardened tile at its own run's gather power
    macro_mw = dict(config.get("power", {}).get("macro_mw", {}))
    tile = None
    if args.level == "top":
        if not args.tile_map:
            raise Failure("the top needs --tile-map")
        tile_dir = path_in_root(args.tile_map)
        with open(need(os.path.join(tile_dir, "summary.json"), "tile summary")) as handle:
            tile = json.load(handle)
        if tile["scale"] != args.scale or tile["estimate"]:
            raise Failure(f"the tile map in {tile_dir} is not a final one at {args.scale} times")
        macro_mw.setdefault(tile["design"], tile["signoff_mw"])
        if args.total_limit_pct is None:
            args.total_limit_pct = round(args.limit_pct + tile["limit_pct"], 6)
        tile["drops"] = {rail: read_voltages(os.path.join(tile_dir, f"{rail}.voltage.csv"), rail, tile["volts"]) for rail in RAILS}

    stated_mw = {}
    for item in args.stated_power:
        name, _, value = item.partition("=")
        try:
            stated_mw[name] = float(value)
        except ValueError:
            raise Failure(f"--stated-power {item} is not MASTER=MW")

    sources, source_layer = write_sources(config, volts, out_dir)
    environment = {
        "IR_OUT": out_dir, "IR_ODB": odb, "IR_SPEF": spef, "IR_SDC": sdc,
        "IR_LIBERTY": " ".join(liberty_files(config)),
        "IR_RC_TCL": os.path.join(PLATFORM, "setRC.tcl"), "IR_ESTIMATE": args.estimate or "",
        "IR_ACTIVITY": activity, "IR_INPUT_ACTIVITY": str(args.input_activity or 0.0),
        "IR_MACRO_MW": " ".join(f"{name} {value}" for name, value in macro_mw.items()),
        "IR_STATED_MW": " ".join(f"{name} {value}" for name, value in stated_mw.items()),
        "IR_CONNECT": "1" if args.connect else "0", "IR_LAYER_RC": need(LAYER_RC, "M8 and M9 resistance"),
        "IR_SCALE": str(args.scale), "IR_VOLTAGE": str(volts),
        "IR_SOURCES_VDD": sources["VDD"], "IR_SOURCES_VSS": sources["VSS"], "IR_SOURCE_LAYER": source_layer,
    }

    # Workload power
    power_log = run_openroad("power", environment, out_dir, args.threads)
    found = re.search(r"^ir_map: workload power (\S+) W", power_log, re.M)
    if not found:
        raise Failure("no workload power in the power log")
    workload_w = float(found.group(1))
    found = re.search(r"^ir_map: stated macro power (\S+) W in place of (\S+) W", power_log, re.M)
    if not found:
        raise Failure("no stated macro power in the power log")
    stated_w, replaced_w = float(found.group(1)), float(found.group(2))
    if stated_mw and stated_w == 0.0:
        raise Failure(f"no instance of {', '.join(stated_mw)} in the design")
    share = annotated_share(power_log)
    if args.input_activity is None:
        if share < MIN_ANNOTATED:
            raise Failure(f"activity reaches only {100 * share:.1f}% of the pins")
        # Sign-off's power counts the macros as their views and power.macro_mw give them
        signoff_w = workload_w - stated_w + replaced_w
        if abs(1e3 * signoff_w / reference_mw - 1) > POWER_TOLERANCE:
            raise Failure(f"workload power {1e3 * signoff_w:.3f} mW against sign-off's {reference_mw:.3f} mW")

    # Grid at the scaled power
    grid_log = run_openroad("grid", environment, out_dir, args.threads)
    unconnected = len(re.findall(r"PSM-0039", grid_log))
    if unconnected:
        raise Failure(f"{unconnected} instances are not on the grid, see {out_dir}/grid.log")
    reports = ir_reports(grid_log)
    for rail in RAILS:
        if abs(reports[rail]["power"] / (args.scale * workload_w) - 1) > 0.01:
            raise Failure(f"{rail} solved at {reports[rail]['power']:.4g} W, not {args.scale * workload_w:.4g} W")
    drops = {rail: read_voltages(os.path.join(out_dir, f"{rail}.voltage.csv"), rail, volts) for rail in RAILS}
    die, macros = read_outlines(os.path.join(out_dir, "outlines.csv"))

    # Own grid of the level
    figures, rows = [], []
    limit_v = args.limit_pct / 100 * volts
    summary = {"design": design, "level": args.level, "scale": args.scale, "volts": volts, "limit_pct": args.limit_pct,
               "estimate": bool(args.estimate or args.input_activity is not None),
               "workload_mw": 1e3 * workload_w, "signoff_mw": reference_mw, "stated_mw": stated_mw, "replaced_mw": 1e3 * replaced_w, "rails": {}}
    for rail in RAILS:
        worst_name = max(drops[rail], key=lambda name: drops[rail][name][2])
        worst_v = max(reports[rail]["worst"], drops[rail][worst_name][2])
        summary["rails"][rail] = {"worst_v": worst_v, "mean_v": reports[rail]["mean"], "worst_instance": worst_name.replace("\\", "")}
        verdict = "pass" if worst_v <= limit_v else "FAIL"
        figures.append(f"{'FAIL ' if verdict == 'FAIL' else ''}{rail} worst {1e3 * worst_v:.3f} mV ({100 * worst_v / volts:.3f}%), "
                       f"mean {1e3 * reports[rail]['mean']:.3f} mV, limit {args.limit_pct}%: {verdict}")
        rows.append([rail, f"{1e3 * worst_v:.3f} mV ({100 * worst_v / volts:.3f}%)",
                     f"{1e3 * reports[rail]['mean']:.3f} mV ({100 * reports[rail]['mean'] / volts:.3f}%)",
                     f"{args.limit_pct}%", f"``{worst_name.replace(chr(92), '')}``"])

    # Each tile instance: its own drop on top of the top's drop at the instance
    tile_rows, composite = [], {rail: [] for rail in RAILS}
    if tile:
        total_v = args.total_limit_pct / 100 * volts
        instances = [macro for macro in macros if macro["master"] == tile["design"]]
        if not instances:
            raise Failure(f"no {tile['design']} instance in {odb}")
        tile_size = (tile["die"][2] - tile["die"][0], tile["die"][3] - tile["die"][1])
        for macro in instances:
            row = [f"``{macro['name'].replace(chr(92), '')}``"]
            for rail in RAILS:
                if macro["name"] not in drops[rail]:
                    raise Failure(f"no {rail} voltage for {macro['name']}")
                top_v = drops[rail][macro["name"]][2]
                own_v = tile["rails"][rail]["worst_v"]
                verdict = "pass" if top_v + own_v <= total_v else "FAIL"
                figures.append(f"{'FAIL ' if verdict == 'FAIL' else ''}{macro['name'].replace(chr(92), '')} {rail} "
                               f"{1e3 * top_v:.3f} + {1e3 * own_v:.3f} = {1e3 * (top_v + own_v):.3f} mV "
                               f"({100 * (top_v + own_v) / volts:.3f}%), limit {args.total_limit_pct}%: {verdict}")
                row += [f"{1e3 * top_v:.3f}", f"{1e3 * (top_v + own_v):.3f} ({100 * (top_v + own_v) / volts:.2f}%)"]
                for x, y, drop in tile["drops"][rail].values():
                    local = (x - tile["die"][0], y - tile["die"][1])
                    composite[rail].append((*place_in(local, macro["box"], macro["orient"], tile_size), drop + top_v))
            tile_rows.append(row)

    # Maps
    labels = [((macro["box"][0] + macro["box"][2]) / 2 - 8, (macro["box"][1] + macro["box"][3]) / 2,
               macro["name"].replace("\\", "").split(".")[0]) for macro in macros if tile and macro["master"] == tile["design"]]
    tile_master = tile["design"] if tile else None
    for rail in RAILS:
        points = list(drops[rail].values()) + composite[rail]
        areas = [(macro["box"], drops[rail][macro["name"]][2]) for macro in macros
                 if macro["master"] != tile_master and macro["name"] in drops[rail]]
        full_scale = scale_top(max(drop for _, _, drop in points))
        title = f"{design} {rail} drop at {args.scale} x {power_name(args)}{' (estimate)' if summary['estimate'] else ''}, scripts/ir_map.py"
        draw_map(points, areas, die, [macro["box"] for macro in macros], labels, title, full_scale, volts,
                 os.path.join(out_dir, f"{design}_{rail}.png"))

    summary["die"] = die
    with open(os.path.join(out_dir, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    write_table(os.path.join(out_dir, f"{design}.ir.rst"), args, design, summary, rows, tile_rows, tile, odb, volts, source_layer)
    return figures


def power_name(args):
    name = "gather power" if args.input_activity is None else f"power at an input activity of {args.input_activity}"
    return name + (", memories at stated power" if args.stated_power else "")


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_table(path, args, design, summary, rows, tile_rows, tile, odb, volts, source_layer):
    title = f"Static IR drop of {design} at {args.scale} times the {power_name(args)}"
    if summary["estimate"]:
        activity = f"an input activity of {args.input_activity}" if args.input_activity is not None else "the gather activity"
        basis = (f"This is an estimate from {os.path.relpath(odb, ROOT)} with {activity}"
                 f"{' and ' + args.estimate.replace('_', ' ') + ' parasitics' if args.estimate else ''}.")
    else:
        basis = (f"The gather workload's activity gives {summary['workload_mw']:.3f} mW "
                 f"(sign-off's power check {summary['signoff_mw']:.3f} mW).")
        if summary["stated_mw"]:
            stated = ", ".join(f"{name} at {value} mW" for name, value in summary["stated_mw"].items())
            basis += (f" Each instance of {stated} counts at that power in place of its view's and"
                      f" power.macro_mw, which together gave {summary['replaced_mw']:.3f} mW for them.")
    feed = f"the bump feed points on {source_layer}" if source_layer else "the block pins"
    lines = [f".. Generated by scripts/ir_map.py from {os.path.relpath(odb, ROOT)}", "", title, "=" * len(title), "",
             f"{basis} Every instance is scaled by {args.scale} to {args.scale * summary['workload_mw']:.3f} mW. "
             f"The supply is {volts} V at the typical corner, fed at {feed}.", ""]
    lines += list_table(["rail", "worst drop", "mean drop", "limit", "worst instance"], rows)
    if tile_rows:
        own = ", ".join(f"{1e3 * tile['rails'][rail]['worst_v']:.3f} mV on {rail}" for rail in RAILS)
        lines += ["Each tile instance adds its own worst drop at the same power "
                  f"({own}) to the top's drop at the instance. The sum is held to {args.total_limit_pct}%.", ""]
        lines += list_table(["instance", "VDD top mV", "VDD total mV", "VSS top mV", "VSS total mV"], tile_rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


if __name__ == "__main__":
    sys.exit(main())
