#!/usr/bin/env python3
"""Flat timing of vlsu with every tile instance annotated, or of vlsu_tile alone, at SS and FF in both modes."""
import argparse
import concurrent.futures
import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(ROOT, "scripts", "flat_timing.tcl")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
TILE = "vlsu_tile"


def in_root(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


# The top's flow ends in its ECO variant.
FINAL_VARIANT = {"vlsu": "close", "vlsu_tile": "base"}


def flow_results(level):
    return os.path.join(ROOT, "build", level, "results", "asap7", level, FINAL_VARIANT[level])


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def signoff_run(level, notes):
    """The sign-off folder of a level, if its last whole run judged the database that the flow holds now."""
    folder = os.path.join(ROOT, "build", "signoff", level)
    report = os.path.join(folder, "report.json")
    odb = os.path.join(flow_results(level), "6_final.odb")
    if not os.path.isfile(report):
        notes.append(f"{level}: no sign-off run in {os.path.relpath(folder, ROOT)}")
        return None
    with open(report) as handle:
        recorded = json.load(handle).get("inputs", {}).get(os.path.relpath(odb, ROOT))
    if not os.path.isfile(odb) or recorded != digest(odb):
        notes.append(f"{level}: the sign-off run in {os.path.relpath(folder, ROOT)} is not of the current 6_final.odb")
        return None
    return folder


def level_views(level, netlist, spef, notes):
    """Netlist and a SPEF pattern with {corner} for one level: given ones first, then sign-off's, then the flow's."""
    folder = None if netlist and spef else signoff_run(level, notes)
    if folder:
        found = (os.path.join(folder, "layout", "final.v"), os.path.join(folder, "parasitics", "{corner}.spef"))
    else:
        found = (os.path.join(flow_results(level), "6_final.v"), os.path.join(flow_results(level), "6_final.spef"))
        if not netlist:
            notes.append(f"{level}: the flow's 6_final.v is used")
        if not spef:
            notes.append(f"{level}: the flow's 6_final.spef is used, one extraction for every corner")
    netlist = in_root(netlist) if netlist else found[0]
    spef = spef if spef == "none" else in_root(spef) if spef else found[1]
    return netlist, spef


def session(args, mode, corner, netlists, spef, tile_spef):
    out = os.path.join(args.out, mode, corner)
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ,
               FLAT_DESIGN=args.level,
               FLAT_MODE=mode,
               FLAT_CORNER=corner,
               FLAT_NETLISTS=" ".join(netlists),
               FLAT_SPEF=spef.format(corner=corner),
               FLAT_TILE_SPEF=tile_spef.format(corner=corner) if tile_spef else "",
               FLAT_TILE_INSTANCES=" ".join(args.tile_instances or []),
               FLAT_REFERENCE=" ".join(args.reference or []),
               FLAT_OUT=out,
               FLAT_THREADS=str(max(1, args.threads // args.jobs)),
               FLAT_MAX_UNANNOTATED_PCT=str(args.max_unannotated_pct))
    log_path = os.path.join(out, "sta.log")
    results_path = os.path.join(out, "results.tsv")
    if os.path.exists(results_path):
        os.remove(results_path)
    with open(log_path, "w") as log:
        try:
            returncode = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", TCL], cwd=ROOT, env=env,
                                        stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"sta could not be started: {error}\n")
            returncode = 127
    return mode, corner, returncode, read_results(results_path, log_path, returncode)


def read_results(path, log_path, returncode):
    """Key to fields, with 'fail' and 'part' as lists; a run whose table is cut short fails."""
    table = {"fail": [], "part": [], "reference": [], "ports": [], "scope": [], "tile_endpoints": [], "shadowed": []}
    log = os.path.relpath(log_path, ROOT)
    if not os.path.isfile(path):
        table["fail"].append(f"sta left no results (exit {returncode}), see {log}")
        return table
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        table["fail"].append(f"results cut short, see {log}")
    for line in lines[:-1]:
        if line.startswith("#"):
            continue
        key, *fields = line.split("\t")
        if key == "fail":
            table["fail"].append(fields[0])
        elif key in ("part", "reference", "ports", "scope", "tile_endpoints", "shadowed"):
            table[key].append(fields)
        else:
            table[key] = fields
    for key in ("setup", "hold", "endpoints", "unconstrained", "unannotated"):
        if key not in table and not table["fail"]:
            table["fail"].append(f"results have no '{key}' line, see {log}")
    if returncode and not table["fail"]:
        table["fail"].append(f"sta stopped with exit {returncode}, see {log}")
    return table


def field(table, key, index, default="-"):
    values = table.get(key, [])
    return values[index] if len(values) > index else default


def worst_part(parts, column, design, inside):
    chosen = None
    for fields in parts:
        if (fields[0] != design) != inside or fields[column] == "inf":
            continue
        if chosen is None or float(fields[column]) < float(chosen[column]):
            chosen = fields
    return f"{float(chosen[column]):+.1f} ps at {chosen[0]}" if chosen else "none"


def reference_remarks(mode, corner, table):
    """The port budgets' reference as the SDC took it here and as sign-off at the top takes it, and the port paths against each."""
    lines = []
    for name, pin, count_all, mean_all, count_own, mean_own, gap, own_pin, arrival, how in table["reference"]:
        lines.append(f"{mode} {corner}: {name} mean arrival {mean_all} ps over all {count_all} registers, "
                     f"{mean_own} ps over the top's own {count_own} (as sign-off at the top counts), gap {gap} ps; "
                     f"the SDC's budgets count from {pin}")
        if own_pin == "none":
            lines.append(f"{mode} {corner}: {name} has no reference of the top's own, so no port was timed against it")
            continue
        chosen = "nearest the top's own mean" if how == "nearest" else "as given"
        lines.append(f"{mode} {corner}: {name} budgets timed here from {own_pin} at {arrival} ps ({chosen})")
    for side, found_in, moved_in, found_out, moved_out, timed_in, timed_out in table["ports"]:
        check = "setup" if side == "max" else "hold"
        lines.append(f"{mode} {corner}: port paths {check}: from inputs {found_in} ps as read, {moved_in} moved by the gap, "
                     f"{timed_in} timed from the top's reference; to outputs {found_out} ps as read, {moved_out} moved, "
                     f"{timed_out} timed")
    if not table["reference"]:
        table["fail"].append("no reference of the port budgets measured")
    return lines


SCOPES = (("tiles", "inside tiles"), ("top", "top level"), ("ports", "ports"))
STAGES = (("sdc", "as read"), ("own", "top's own"))


def scope_lines(finished):
    """Setup and hold by scope, with the port budgets as the SDC set them and against the top's own reference."""
    heading = ("mode", "corner", "reference", "scope", "setup WNS", "setup TNS", "setup ends",
               "hold WNS", "hold TNS", "hold ends")
    lines = ["  ".join(f"{word:>15}" for word in heading)]
    for mode, corner, _, table in finished:
        found = {(stage, scope, check): rest for stage, scope, check, *rest in table["scope"]}
        for stage, stage_label in STAGES:
            for scope, scope_label in SCOPES:
                setup = found.get((stage, scope, "setup"))
                hold = found.get((stage, scope, "hold"))
                if not setup and not hold:
                    continue
                row = (mode, corner, stage_label, scope_label, *(setup or ("-",) * 3), *(hold or ("-",) * 3))
                lines.append("  ".join(f"{word:>15}" for word in row))
    lines.append("(ps; reference of the port budgets: as the SDC read it here, or the top's own register; ends: endpoints "
                 "with negative slack; inside tiles and top level: paths between registers by the endpoint's part, which the reference "
                 "does not move; ports: paths from an input or to an output)")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("vlsu", TILE), default="vlsu")
    parser.add_argument("--out", help="default build/flat_timing/LEVEL")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--netlist", help="netlist of the level itself")
    parser.add_argument("--spef", help="its SPEF, {corner} for the corner, or 'none'")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-spef", help="the tile's SPEF, {corner} for the corner")
    parser.add_argument("--tile-instances", nargs="+", help="instances that take the tile's SPEF; default every vlsu_tile")
    parser.add_argument("--reference", nargs="+", metavar="CLOCK=PIN",
                        help="clock pin of a top register to time the port budgets of CLOCK from; "
                             "default the one nearest the mean arrival of the top's own registers")
    parser.add_argument("--max-unannotated-pct", type=float, default=0.1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.out = in_root(args.out or os.path.join("build", "flat_timing", args.level))
    args.jobs = max(1, min(args.jobs, args.threads))

    notes = []
    netlist, spef = level_views(args.level, args.netlist, args.spef, notes)
    netlists = [netlist]
    tile_spef = ""
    if args.level == "vlsu":
        tile_netlist, tile_spef = level_views(TILE, args.tile_netlist, args.tile_spef, notes)
        netlists.append(tile_netlist)
    print(f"netlists: {' '.join(os.path.relpath(name, ROOT) for name in netlists)}")
    print(f"parasitics: {spef if spef == 'none' else os.path.relpath(spef, ROOT)}"
          + (f", tiles {os.path.relpath(tile_spef, ROOT)}" if tile_spef else ""))
    for note in notes:
        print(f"note: {note}")

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        finished = list(pool.map(lambda run: session(args, *run, netlists, spef, tile_spef), runs))

    heading = ("design", "mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
               "endpoints", "unconstrained", "unannotated")
    lines = ["  ".join(f"{word:>13}" for word in heading)]
    failures = []
    remarks = []
    for mode, corner, _, table in finished:
        row = (args.level, mode, corner, field(table, "setup", 0), field(table, "setup", 1),
               field(table, "hold", 0), field(table, "hold", 1), field(table, "endpoints", 0),
               field(table, "unconstrained", 0), f"{field(table, 'unannotated', 0)}/{field(table, 'unannotated', 1)}")
        lines.append("  ".join(f"{word:>13}" for word in row))
        if args.level == "vlsu" and table["part"]:
            remarks.append(f"{mode} {corner}: inside tiles setup {worst_part(table['part'], 2, args.level, True)}, "
                           f"hold {worst_part(table['part'], 3, args.level, True)}; "
                           f"top setup {worst_part(table['part'], 2, args.level, False)}, "
                           f"hold {worst_part(table['part'], 3, args.level, False)}")
        if args.level == "vlsu":
            remarks += reference_remarks(mode, corner, table)
            if "reissued" in table:
                reissued, kept, total = table["reissued"][:3]
                remarks.append(f"{mode} {corner}: {reissued} of {total} port delays issued again from the top's own "
                               f"reference, {kept} without a reference pin kept")
            for _, check, count in table["shadowed"]:
                remarks.append(f"{mode} {corner}: {count} endpoints whose worst {check} path starts or ends at a port "
                               f"had their worst path from a register looked up")
            for stage, check, worst, total, count in table["tile_endpoints"]:
                remarks.append(f"{mode} {corner}: tile endpoints {check} {worst} ps, TNS {total} ps over {count}, "
                               f"reference {dict(STAGES)[stage]}")
        failures += [f"{mode} {corner}: {message}" for message in table["fail"]]
    lines.append("(ps; unannotated: loaded nets without parasitics / driver pins)")
    if args.level == "vlsu":
        lines += scope_lines(finished)
    lines += remarks
    lines += [f"note: {note}" for note in notes]
    lines += [f"FAIL {message}" for message in failures]
    lines.append(f"FLAT TIMING {'FAIL' if failures else 'PASS'} {args.level}")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("# generated by scripts/flat_timing.py\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
