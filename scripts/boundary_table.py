#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

# The model and flat timing must agree within the SDC's hold uncertainty on every port, since the top adds no more
# margin than that to what the model tells it. The early clock-to-output is printed but not held to this: the model
# keeps the late arrival only, and the top reads it for early paths too.
TOLERANCE_PS = 8.0
COMPARED = ("setup", "hold", "clock_to_output_max", "latency_min", "latency_max")

INPUT_KINDS = ("setup", "hold")
OUTPUT_KINDS = ("clock_to_output_max", "clock_to_output_min")
KIND_NAMES = {
    "setup": "input setup",
    "hold": "input hold",
    "clock_to_output_max": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
    "latency_min": "register clock latency, least early",
    "latency_mean": "register clock latency, mean late",
    "latency_max": "register clock latency, greatest late",
}


def fail(message):
    print(f"boundary_table: FAIL, {message}")
    sys.exit(1)


# LIBERTY
# A group is name(arguments) { ... }, an attribute name : value ; or name(arguments) ; and nothing else is accepted.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text, path):
    position = 0
    text = text.replace("\\\n", " ")
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            line = text.count("\n", 0, position) + 1
            fail(f"{path} line {line} is not read by this script")
        position = match.end()
        if match.group(1):
            continue
        token = match.group(2) or match.group(3) or match.group(4)
        if token:
            yield token


def parse_group(stream, path):
    items = []
    for token in stream:
        if token == "}":
            return items
        name = token
        following = next(stream)
        if following == ":":
            value = []
            for token in stream:
                if token == ";":
                    break
                value.append(token.strip('"'))
            items.append(("attribute", name, " ".join(value)))
        elif following == "(":
            arguments = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    arguments.append(token.strip('"'))
            after = next(stream)
            if after == "{":
                items.append(("group", name, arguments, parse_group(stream, path)))
            elif after == ";":
                items.append(("complex", name, arguments))
            else:
                fail(f"{path}: {name}({', '.join(arguments)}) is followed by {after}")
        else:
            fail(f"{path}: {name} is followed by {following}")
    fail(f"{path} ends inside a group")


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    stream = tokens(text, path)
    if next(stream, None) != "library" or next(stream) != "(":
        fail(f"{path} does not begin with a library group")
    next(stream)
    if next(stream) != ")" or next(stream) != "{":
        fail(f"{path} has a malformed library line")
    library = parse_group(stream, path)
    if next(stream, None) is not None:
        fail(f"{path} goes on after its library group")

    time_unit = next(item[2] for item in library if item[0] == "attribute" and item[1] == "time_unit")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit)
    load = next(item[2] for item in library if item[0] == "complex" and item[1] == "capacitive_load_unit")
    load_scale = {"ff": 1.0, "pf": 1000.0}.get(load[1].lower()) * float(load[0]) if len(load) == 2 else None
    if scale is None or load_scale is None:
        fail(f"{path} has units {time_unit} and {load}, which this script does not convert")

    templates = {}
    for item in library:
        if item[0] == "group" and item[1] == "lu_table_template":
            for entry in item[3]:
                if entry[0] == "complex" and entry[1] == "index_1":
                    templates[item[2][0]] = [value * load_scale for value in numbers(entry[2][0])]

    cells = [item for item in library if item[0] == "group" and item[1] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def read_pin(name, body):
        pin = {"capacitance": 0.0, "arcs": []}
        for entry in body:
            if entry[0] == "attribute" and entry[1] == "capacitance":
                pin["capacitance"] = float(entry[2]) * load_scale
            elif entry[0] == "group" and entry[1] == "timing":
                arc = {"tables": {}}
                for field in entry[3]:
                    if field[0] == "attribute":
                        arc[field[1]] = field[2]
                    elif field[0] == "group":
                        index, values = None, None
                        for part in field[3]:
                            if part[0] == "complex" and part[1] == "index_1":
                                index = [value * load_scale for value in numbers(part[2][0])]
                            elif part[0] == "complex" and part[1] == "values":
                                values = [value * scale for value in numbers(" ".join(part[2]))]
                        template = field[2][0] if field[2] else "scalar"
                        if index is None and template != "scalar":
                            index = templates.get(template)
                        if values is None or (template != "scalar" and (index is None or len(index) != len(values))):
                            fail(f"{path}: pin {name} has a {field[1]} table that this script can't read")
                        arc["tables"][field[1]] = (index, values)
                pin["arcs"].append(arc)
        pins[name] = pin

    for entry in cells[0][3]:
        if entry[0] == "group" and entry[1] == "pin":
            read_pin(entry[2][0], entry[3])
        elif entry[0] == "group" and entry[1] == "bus":
            for member in entry[3]:
                if member[0] == "group" and member[1] == "pin":
                    read_pin(member[2][0], member[3])
    return pins


def at(table, load):
    index, values = table
    if index is None:
        return values[0]
    if load <= index[0]:
        position = 1
    elif load >= index[-1]:
        position = len(index) - 1
    else:
        position = bisect.bisect_right(index, load)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def model_figures(pins, loads):
    figures = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            clock = arc.get("related_pin", "")
            kind = arc.get("timing_type", "")
            tables = arc["tables"]
            if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                value = max(tables[table][1][0] for table in ("rise_constraint", "fall_constraint") if table in tables)
                edge = "rise" if kind.endswith("rising") else "fall"
                figures[(name, kind.split("_")[0], f"{clock} {edge}")] = value
            elif kind in ("rising_edge", "falling_edge"):
                load = pin["capacitance"] + loads.get(name, 0.0)
                values = [at(tables[table], load) for table in ("cell_rise", "cell_fall") if table in tables]
                edge = "rise" if kind == "rising_edge" else "fall"
                # The model keeps the late arrival only, and the top reads it for early paths too.
                figures[(name, "clock_to_output_max", f"{clock} {edge}")] = max(values)
                figures[(name, "clock_to_output_min", f"{clock} {edge}")] = min(values)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                figures[(name, "latency_" + kind[:3], f"{name} rise")] = tables["cell_rise"][1][0]
            elif kind in ("combinational", ""):
                figures[(name, "combinational", clock)] = max(at(tables[table], 0.0) for table in tables)
            else:
                fail(f"pin {name} has a timing type {kind} that this script does not compare")
    return figures


# FLAT TIMING
def read_flat(path):
    rows = {}
    groups = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    if not lines or lines[0].split("\t") != ["group", "port", "kind", "clock", "plain_ps", "derated_ps"]:
        fail(f"{path} has no header")
    if lines[-1] != "end":
        fail(f"{path} has no end line, so its session did not finish")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number} is not read by this script: {line}")
        group, port, kind, clock, plain, derated = fields
        groups.setdefault(group, set()).add(port)
        if kind == "none":
            continue
        try:
            values = (float(plain), float(derated))
        except ValueError:
            fail(f"{path} line {number} has no number: {line}")
        if values[0] != values[0]:
            fail(f"{path} line {number} has a derated figure only: {line}")
        rows[(port, kind, clock)] = values
    return rows, groups


def read_loads(path):
    loads = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    for match in re.finditer(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", text, re.M):
        loads[match.group(2)] = float(match.group(1))
    if not loads:
        fail(f"{path} sets no port load")
    return loads


# COMPARE
parser = argparse.ArgumentParser()
parser.add_argument("--corner", action="append", nargs=3, metavar=("CORNER", "LIBERTY", "FLAT"), required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

loads = read_loads(arguments.sdc)
misses = []
worst = {}
table = []
for corner, liberty, flat in arguments.corner:
    model = model_figures(read_liberty(liberty), loads)
    measured, groups = read_flat(flat)

    for key in sorted(set(model) | set(measured)):
        if key[1] in COMPARED and key in model and key in measured:
            worst[key[1]] = max(worst.get(key[1], 0.0), abs(model[key] - measured[key][0]))
        if key[1] not in COMPARED and key[1] != "combinational":
            continue
        if key[1] == "combinational":
            misses.append(f"{corner}: the model has a combinational arc to {key[0]} from {key[2]}")
        elif key not in measured:
            misses.append(f"{corner}: the model has {key[1]} of {key[0]} against {key[2]}, flat timing has no path")
        elif key not in model:
            misses.append(f"{corner}: flat timing has {key[1]} of {key[0]} against {key[2]}, the model has no arc")
        elif abs(model[key] - measured[key][0]) > TOLERANCE_PS:
            misses.append(f"{corner}: {key[1]} of {key[0]} against {key[2]} is {model[key]:.1f} ps in the model, "
                          f"{measured[key][0]:.1f} ps flat")

    for group in sorted(groups):
        ports = groups[group]
        for kind in INPUT_KINDS + OUTPUT_KINDS:
            keys = [key for key in set(model) | set(measured) if key[0] in ports and key[1] == kind]
            for clock in sorted({key[2] for key in keys}):
                chosen = [key for key in keys if key[2] == clock]
                pick = min if kind == "clock_to_output_min" else max
                in_model = [model[key] for key in chosen if key in model]
                in_flat = [measured[key] for key in chosen if key in measured]
                table.append([corner, group, KIND_NAMES[kind], clock, len(chosen),
                              pick(in_model) if in_model else None,
                              pick(value[0] for value in in_flat) if in_flat else None,
                              pick(value[1] for value in in_flat) if in_flat else None])
        if not any(row[1] == group and row[0] == corner for row in table) and group != "clock":
            table.append([corner, group, "no timing arc", "", len(ports), None, None, None])

    # The model's clock tree paths are the least early and the greatest late register clock latency.
    for port in sorted(groups.get("clock", ())):
        for kind in ("latency_min", "latency_mean", "latency_max"):
            key = (port, kind, f"{port} rise")
            if key not in measured:
                fail(f"{flat} has no {kind} of {port}")
            table.append([corner, "clock", KIND_NAMES[kind], key[2], 1, model.get(key), measured[key][0], measured[key][1]])


def cell(value):
    text = "" if value is None else f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


with open(arguments.out, "w") as out:
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    header = ["corner", "port group", "figure", "clock edge", "ports", "Liberty (ps)", "flat (ps)", "difference (ps)",
              "flat, derated (ps)"]
    out.write("   * - " + "\n     - ".join(header) + "\n")
    for corner, group, figure, clock, count, in_model, in_flat, in_derated in table:
        difference = None if in_model is None or in_flat is None else in_model - in_flat
        out.write("   * - " + "\n     - ".join([corner, group, figure, clock, str(count), cell(in_model), cell(in_flat),
                                                cell(difference), cell(in_derated)]) + "\n")

for row in table:
    print(f"{row[0]:3} {row[1]:16} {row[2]:24} {row[3]:10} {row[4]:4} {cell(row[5]):>9} {cell(row[6]):>9} {cell(row[7]):>9}")
for miss in misses[:20]:
    print(f"miss: {miss}")
if len(misses) > 20:
    print(f"miss: {len(misses) - 20} more")
if misses:
    print(f"boundary_table: FAIL, {len(misses)} figures differ by more than {TOLERANCE_PS} ps or exist on one side only")
    sys.exit(1)
largest = ", ".join(f"{KIND_NAMES[kind]} {worst[kind]:.1f} ps" for kind in COMPARED if kind in worst)
print(f"boundary_table: PASS, every port within {TOLERANCE_PS} ps of flat timing (largest differences: {largest})")
