"""Tile timing view whose setup, hold and clock-to-output values follow the transitions at its pins.

flow/tile/abstract.tcl writes, at one corner in a session of its own, the
tile's view from write_timing_model for every pair of a clock-pin transition
and a data-input transition of a grid, and measures each input's setup and
hold values at the same pairs with the mode's timing derates (checks.csv)
and without them (checks_underated.csv). write_timing_model gives one value
for each check, valid only at the transitions of its session, and leaves out
the derates; at the top the tile's arcs are derated like any cell's, but its
check values are not.

This script writes one view from them (generated; the view is not kept in
the repository):
  - setup and hold of each input: tables over the clock-pin transition
    (related_pin_transition) and the input's own (constrained_pin_transition),
    holding the derated values;
  - clock-to-output of each output: tables over the clock-pin transition
    (input_net_transition) and the output load, from the views of the grid;
  - the clock pins' insertion delays: tables over their own transition.

It fails unless the views of the grid share every pin and arc, every output
arc is the same whatever the data inputs' transition, every input with an
arc has measured values and none without, and the values measured without
the derates equal write_timing_model's to within 0.5 ps at every pair.
Inputs marked kept in the measurements keep write_timing_model's arcs of
the first view, at ideal transitions.

The hand-off writes the top's view the same way, with DESIGN vlsu.

usage: tile_view_tables.py GRID_DIR CORNER OUT.lib [DESIGN]
"""
import csv
import re
import sys

from liberty_groups import group_spans

TOLERANCE = 0.5  # ps, measured underated values against write_timing_model


def fail(message):
    sys.exit(f"tile_view_tables: {message}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e[-+]?[0-9]+)?", text)]


def timing_groups(text):
    """{(pin, timing_type, related_pin): (start, end, {table: (index_1, values)})} of one view."""
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text)]
    groups = {}
    for start, end in group_spans(text, r"\n[ \t]*timing\(\)\s*\{"):
        pin = None
        for position, name in pins:
            if position < start:
                pin = name
            else:
                break
        body = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body).group(1)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        key = (pin, kind, related.group(1) if related else None)
        if key in groups:
            fail(f"two {kind} arcs at {pin}")
        tables = {}
        for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", body, re.S):
            index = re.search(r'index_1\("([^"]*)"\)', table.group(3))
            values = re.search(r'values\((.*?)\);', table.group(3), re.S)
            tables[table.group(1)] = (numbers(index.group(1)) if index else None, numbers(values.group(1)))
        groups[key] = (start, end, tables)
    return groups


def read_checks(path):
    checks = {}
    with open(path) as source:
        for row in csv.DictReader(source):
            key = (float(row["clock_slew"]), float(row["data_slew"]), row["port"])
            if row["setup_rise"] in ("none", "kept"):
                checks[key] = (row["clock"], None if row["setup_rise"] == "none" else "kept")
                continue
            values = {name: float(row[name]) for name in ("setup_rise", "setup_fall", "hold_rise", "hold_fall")}
            checks[key] = (row["clock"], values)
    return checks


def row_text(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table_text(name, template, indent, axes, rows):
    lines = [f"{indent}{name}({template}) {{"]
    for number, axis in enumerate(axes, 1):
        lines.append(f'{indent}  index_{number}("{row_text(axis)}");')
    if len(rows) == 1:
        lines.append(f'{indent}  values("{row_text(rows[0])}");')
    else:
        quoted = [f'"{row_text(row)}"' for row in rows]
        lines.append(f"{indent}  values({quoted[0]}, \\")
        for row in quoted[1:-1]:
            lines.append(f"{indent}         {row}, \\")
        lines.append(f"{indent}         {quoted[-1]});")
    lines.append(f"{indent}}}")
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: tile_view_tables.py GRID_DIR CORNER OUT.lib [DESIGN]")
    grid_dir, corner, out_path = sys.argv[1:4]
    design = sys.argv[4] if len(sys.argv) == 5 else "vlsu_tile"
    checks = read_checks(f"{grid_dir}/{design}_{corner}_checks.csv")
    underated = read_checks(f"{grid_dir}/{design}_{corner}_checks_underated.csv")
    clock_slews = sorted({key[0] for key in checks})
    data_slews = sorted({key[1] for key in checks})
    ports = sorted({key[2] for key in checks})
    if len(clock_slews) < 2 or len(data_slews) < 2:
        fail("the grid needs at least two transitions on each axis")
    if set(checks) != set(underated) or len(checks) != len(clock_slews) * len(data_slews) * len(ports):
        fail("the two measurements do not cover the same full grid")

    views = {}
    for clock_slew in clock_slews:
        for data_slew in data_slews:
            name = f"{grid_dir}/{design}_{corner}_c{clock_slew:g}_d{data_slew:g}.lib"
            try:
                with open(name) as source:
                    views[clock_slew, data_slew] = source.read()
            except OSError as error:
                fail(f"grid view missing: {error}")
    base_text = views[clock_slews[0], data_slews[0]]
    grid = {key: timing_groups(text) for key, text in views.items()}
    base = grid[clock_slews[0], data_slews[0]]
    for key, groups in grid.items():
        if groups.keys() != base.keys():
            fail(f"the view at clock {key[0]:g} ps, data {key[1]:g} ps has other arcs than the first")

    # Inputs with checks in the views against inputs with measured values
    constrained = {pin for (pin, kind, _) in base if kind in ("setup_rising", "hold_rising")}
    kept = {port for port in ports if checks[clock_slews[0], data_slews[0], port][1] == "kept"}
    for port in ports:
        if port in kept:
            continue
        measured = checks[clock_slews[0], data_slews[0], port][1] is not None
        if measured != (port in constrained):
            fail(f"{port}: {'measured values but no check in the view' if measured else 'a check in the view but no measured value'}")
    for pin in constrained:
        if pin not in ports:
            fail(f"{pin}: a check in the view but no row in the measurements")

    # Measured without derates against write_timing_model, at every pair
    worst = 0.0
    for (pin, kind, related), _ in base.items():
        if kind not in ("setup_rising", "hold_rising") or pin in kept:
            continue
        check = kind.split("_")[0]
        for (clock_slew, data_slew), groups in grid.items():
            clock, values = underated[clock_slew, data_slew, pin]
            if clock != related:
                fail(f"{pin}: measured against {clock}, the view's arc is related to {related}")
            tables = groups[pin, kind, related][2]
            for edge in ("rise", "fall"):
                model = tables[f"{edge}_constraint"][1]
                if len(model) != 1:
                    fail(f"{pin} {kind}: write_timing_model gave a table, a scalar was expected")
                difference = abs(model[0] - values[f"{check}_{edge}"])
                if difference > worst:
                    worst = difference
                    worst_at = f"{pin} {check} {edge} at clock {clock_slew:g} ps, data {data_slew:g} ps"
                if difference > TOLERANCE:
                    fail(f"{pin} {check} {edge} at clock {clock_slew:g} ps, data {data_slew:g} ps: measured "
                         f"{values[f'{check}_{edge}']:.3f} ps without derates, write_timing_model {model[0]:.3f} ps")
    print(f"tile_view_tables: {corner}: underated values within {worst:.4f} ps of write_timing_model ({worst_at})")

    # The new timing groups, written over the first view's text
    pieces = []
    position = 0
    changed = {"check": 0, "output": 0, "clock": 0, "kept": 0}
    derate_gain = {"setup": 0.0, "hold": 0.0}
    for key in sorted(base, key=lambda key: base[key][0]):
        pin, kind, related = key
        start, end, tables = base[key]
        if pin in kept:
            changed["kept"] += 1
            continue
        indent = re.match(r"\n([ \t]*)", base_text[start:end]).group(1)
        inner = indent + "  "
        lines = [f"\n{indent}timing() {{"]
        if related:
            lines.append(f'{inner}related_pin : "{related}";')
        if kind in ("setup_rising", "hold_rising"):
            check = kind.split("_")[0]
            lines.append(f"{inner}timing_type : {kind};")
            for edge in ("rise", "fall"):
                rows = [[checks[c, d, pin][1][f"{check}_{edge}"] for d in data_slews] for c in clock_slews]
                lines.append(table_text(f"{edge}_constraint", "vlsu_check", inner, [clock_slews, data_slews], rows))
                gain = max(checks[c, d, pin][1][f"{check}_{edge}"] - underated[c, d, pin][1][f"{check}_{edge}"]
                           for c in clock_slews for d in data_slews)
                derate_gain[check] = max(derate_gain[check], gain)
            changed["check"] += 1
        elif kind == "rising_edge":
            lines.append(f"{inner}timing_type : {kind};")
            for name in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
                loads = tables[name][0]
                rows = []
                for c in clock_slews:
                    row = grid[c, data_slews[0]][key][2][name][1]
                    for d in data_slews[1:]:
                        other = grid[c, d][key][2][name][1]
                        if max(abs(a - b) for a, b in zip(row, other)) > 0.01:
                            fail(f"{pin} {name} changes with the data inputs' transition at clock {c:g} ps")
                    if grid[c, data_slews[0]][key][2][name][0] != loads:
                        fail(f"{pin} {name}: the load index differs between the grid's views")
                    rows.append(row)
                lines.append(table_text(name, "vlsu_delay", inner, [clock_slews, loads], rows))
            changed["output"] += 1
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            sense = re.search(r"timing_sense\s*:\s*(\w+)", base_text[start:end]).group(1)
            lines.append(f"{inner}timing_sense : {sense};")
            lines.append(f"{inner}timing_type : {kind};")
            for name in ("cell_rise", "cell_fall"):
                row = []
                for c in clock_slews:
                    values = [grid[c, d][key][2][name][1] for d in data_slews]
                    if any(len(value) != 1 or abs(value[0] - values[0][0]) > 0.01 for value in values):
                        fail(f"{pin} {kind} is not one value that only the clock's transition sets")
                    row.append(values[0][0])
                lines.append(table_text(name, "vlsu_clock", inner, [clock_slews], [row]))
            changed["clock"] += 1
        else:
            fail(f"{pin}: timing type {kind} not handled")
        lines.append(f"{indent}}}")
        pieces.append(base_text[position:start])
        pieces.append("\n".join(lines))
        position = end
    pieces.append(base_text[position:])
    text = "".join(pieces)

    loads = numbers(re.search(r'lu_table_template\(template_1\)\s*\{[^}]*index_1\("([^"]*)"\)', text).group(1))
    templates = (
        "  lu_table_template(vlsu_check) {\n"
        "    variable_1 : related_pin_transition;\n"
        "    variable_2 : constrained_pin_transition;\n"
        f'    index_1("{row_text(clock_slews)}");\n'
        f'    index_2("{row_text(data_slews)}");\n'
        "  }\n"
        "  lu_table_template(vlsu_delay) {\n"
        "    variable_1 : input_net_transition;\n"
        "    variable_2 : total_output_net_capacitance;\n"
        f'    index_1("{row_text(clock_slews)}");\n'
        f'    index_2("{row_text(loads)}");\n'
        "  }\n"
        "  lu_table_template(vlsu_clock) {\n"
        "    variable_1 : input_net_transition;\n"
        f'    index_1("{row_text(clock_slews)}");\n'
        "  }\n")
    anchor = text.find("  lu_table_template(template_1)")
    if anchor < 0:
        fail("no load template in the view")
    text = text[:anchor] + templates + text[anchor:]

    # Each input is held to the grid's range, so that a repair buffers any
    # net that would reach it more slowly than the view was measured for.
    # The supply pins of the abstract are left as they are.
    input_pin = r'(pin\("(?!VDD"|VSS")[^"]+"\)\s*\{\n)([ \t]*)(direction : input;\n(?:[ \t]*clock : true;\n)?)'
    inputs = len(re.findall(r'pin\("(?!VDD"|VSS")[^"]+"\)\s*\{[^{}]*direction : input;', text))
    limited = 0
    def limit_pin(match):
        nonlocal limited
        limited += 1
        slew = clock_slews[-1] if "clock : true;" in match.group(0) else data_slews[-1]
        return f"{match.group(1)}{match.group(2)}max_transition : {slew:g};\n{match.group(2)}{match.group(3)}"
    text = re.sub(input_pin, limit_pin, text)
    if limited == 0 or limited != inputs or len(re.findall(r"max_transition : ", text)) != inputs:
        fail(f"{limited} of {inputs} input pins got a max_transition")
    text = text.replace('comment                        : "";',
                        'comment                        : "generated by scripts/tile_view_tables.py: checks with '
                        'the mode\'s derates, over clock and input transitions";', 1)
    with open(out_path, "w") as out:
        out.write(text)
    print(f"tile_view_tables: {corner}: {changed['check']} check arcs, {changed['output']} output arcs and "
          f"{changed['clock']} clock tree arcs ({changed['kept']} arcs kept as written) over clock transitions {row_text(clock_slews)} ps and data "
          f"transitions {row_text(data_slews)} ps; the derates add up to {derate_gain['setup']:.1f} ps of setup "
          f"and {derate_gain['hold']:.1f} ps of hold; {limited} inputs held to the grid's largest transition")


main()
