#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

VT_SUFFIXES = ("R", "L", "SL")
CELL_GROUPS = ("SEQ", "AO", "OA", "SIMPLE", "INVBUF")
UNKNOWN = "1'bx"
CHECK_KINDS = {"SETUP": "setup", "RECOVERY": "setup", "HOLD": "hold", "REMOVAL": "hold"}
WIRE_PREFIX = "sdf_wire_"
# Every generated file resolves 1 fs, so that the SDF's ps values to three decimals are kept exactly.
TIMESCALE = "`timescale 1ns/1fs\n"


def pick(rvalue, corner):
    """The value of an SDF rvalue (min:typ:max) that this corner simulates, None for an empty one."""
    if not rvalue:
        return None
    values = [float(v) for v in rvalue[0].split(":") if v != ""]
    if not values:
        raise ValueError(f"empty delay triple ({rvalue[0]})")
    return max(values) if corner == "ss" else min(values)


def worse(old, new, corner):
    if old is None:
        return new
    if new is None:
        return old
    return max(old, new) if corner == "ss" else min(old, new)


def split_bit(pin):
    """(name, bit) of a pin, bit None for a scalar."""
    match = re.fullmatch(r"(.*)\[([0-9]+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def unescape(name):
    """An SDF name as the netlist spells it, without its escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def term(expression):
    """An expression followed by a space, which ends an escaped name."""
    return expression.strip() + " "


def split_pin_path(path):
    """(instance, pin) of an SDF pin path, instance None for a port of the top cell. Escaped characters
    do not split."""
    cut = None
    i = 0
    while i < len(path):
        if path[i] == "\\":
            i += 2
            continue
        if path[i] == "/":
            cut = i
        i += 1
    if cut is None:
        return None, unescape(path)
    return unescape(path[:cut]), unescape(path[cut + 1:])


def limit_name(role, data, data_edge, reference, reference_edge):
    return f"{role}_{data}_{data_edge or 'any'}_{reference}_{reference_edge}"


def ns(value_ps):
    return f"{value_ps / 1000:.6f}"


# SDF
def split_sexpr(text):
    tokens = []
    i = 0
    while i < len(text):
        c = text[i]
        if c.isspace():
            i += 1
        elif c in "()":
            tokens.append(c)
            i += 1
        else:
            j = i
            while j < len(text) and not text[j].isspace() and text[j] not in "()":
                j += 2 if text[j] == "\\" else 1
            tokens.append(text[i:j])
            i = j
    return tokens


def parse_tree(tokens):
    """Nested lists of one line. Closing parentheses of an enclosing COND are dropped at the end."""
    while tokens and tokens.count(")") > tokens.count("("):
        if tokens[-1] != ")":
            raise ValueError("unbalanced parentheses")
        tokens = tokens[:-1]
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ValueError("unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError("unbalanced parentheses")
    return stack[0][0]


def check_port(node):
    """(pin, edge) of a timing check port: D, (posedge D) or (COND expr (posedge D))."""
    if isinstance(node, str):
        return node, None
    if node[0] == "COND":
        return check_port(node[-1])
    if node[0] in ("posedge", "negedge"):
        return node[1], node[0]
    raise ValueError(f"unknown timing check port {node}")


HEADER = re.compile(r"\((SDFVERSION|DESIGN|DIVIDER|VOLTAGE|PROCESS|TEMPERATURE|TIMESCALE|VENDOR|PROGRAM) ")
FRAME = re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")
CHECK = re.compile(r"\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD) ")


def read_sdf(path, corner, macro_types):
    """The wire delays by sink pin, and for every instance its cell type, its paths folded over their
    conditions and its check limits, all in ps."""
    wires = {}
    instances = {}
    timescale = None
    cell_type = paths = checks = None
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            stripped = line.strip()
            if not stripped or stripped == ")" or FRAME.match(stripped):
                continue
            try:
                if stripped.startswith("(CELLTYPE "):
                    cell_type = stripped.split('"')[1]
                    paths = {}
                    checks = {}
                elif stripped.startswith("(INSTANCE"):
                    instance = stripped[len("(INSTANCE"):].rstrip(")").strip()
                    if instance:
                        instances[unescape(instance)] = (cell_type, paths, checks)
                elif stripped.startswith("(COND ") and "IOPATH" not in stripped and not CHECK.search(stripped):
                    continue
                elif "(IOPATH " in stripped:
                    _, source, sink, *values = parse_tree(split_sexpr(stripped[stripped.index("(IOPATH "):]))
                    if isinstance(source, list):
                        source = source[1]
                    if cell_type in macro_types:
                        sink = split_bit(sink)[0]
                    rise = pick(values[0], corner)
                    fall = pick(values[1], corner) if len(values) > 1 else rise
                    old = paths.get((source, sink), (None, None))
                    paths[(source, sink)] = (worse(old[0], rise, corner), worse(old[1], fall, corner))
                elif stripped.startswith("(INTERCONNECT "):
                    _, _, sink, *values = parse_tree(split_sexpr(stripped))
                    rise = pick(values[0], corner)
                    fall = pick(values[1], corner) if len(values) > 1 else rise
                    if rise is None or fall is None:
                        raise ValueError("interconnect without a rise or fall delay")
                    instance, pin = split_pin_path(sink)
                    if (instance, pin) in wires:
                        raise ValueError("second driver of one sink")
                    wires[(instance, pin)] = (rise, fall)
                elif CHECK.match(stripped):
                    tree = parse_tree(split_sexpr(stripped))
                    if tree[0] in ("WIDTH", "PERIOD"):
                        continue
                    data, data_edge = check_port(tree[1])
                    reference, reference_edge = check_port(tree[2])
                    if reference_edge is None:
                        raise ValueError(f"{tree[0]} without a reference edge")
                    value = max(float(v) for v in tree[3][0].split(":") if v != "")
                    if cell_type in macro_types:
                        data = split_bit(data)[0]
                        data_edge = None
                    key = (CHECK_KINDS[tree[0]], data, data_edge, reference, reference_edge)
                    checks[key] = max(checks.get(key, value), value)
                elif HEADER.match(stripped) and cell_type is None:
                    if stripped.startswith("(TIMESCALE "):
                        timescale = stripped
                else:
                    raise ValueError("unknown construct")
            except (ValueError, IndexError, KeyError) as error:
                sys.exit(f"{path}:{number}: {error}: {stripped[:120]}")
    if timescale != "(TIMESCALE 1ps)":
        sys.exit(f"{path}: expected (TIMESCALE 1ps), found {timescale}")
    return wires, instances


# TIMING CHECKS
def check_blocks(keys, bus_widths):
    """Setup and hold checks over the given limits. Each limit is a parameter in ns, set per instance."""
    if not keys:
        return ""
    data_pins = sorted({key[1] for key in keys})
    references = sorted({(key[3], key[4]) for key in keys})
    lines = ["", "  // TIMING CHECKS", "  import evt_timing_pkg::*;"]
    for key in sorted(keys, key=str):
        lines.append(f"  parameter real {limit_name(*key)} = 0.0;")
    for pin in data_pins:
        lines.append(f"  realtime check_{pin}_time = -1.0e6;")
        lines.append(f"  logic check_{pin}_rose;")
    for pin, edge in references:
        lines.append(f"  realtime check_{pin}_{edge}_time = -1.0e6;")

    def limit(role, data, reference, rose):
        """The limit for the last edge of the data pin; an unknown edge takes the larger limit."""
        found = {key[2]: limit_name(*key) for key in keys if key[0] == role and key[1] == data and
                 (key[3], key[4]) == reference}
        if not found:
            return None
        if None in found:
            return found[None]
        rise, fall = found.get("posedge"), found.get("negedge")
        if rise and fall:
            return f"({rose} === 1'b1 ? {rise} : {rose} === 1'b0 ? {fall} : {rise} > {fall} ? {rise} : {fall})"
        if rise:
            return f"({rose} === 1'b0 ? -1.0 : {rise})"
        return f"({rose} === 1'b1 ? -1.0 : {fall})"

    for pin, edge in references:
        lines.append(f"  always @({edge} {pin}) begin")
        for data in data_pins:
            value = limit("setup", data, (pin, edge), f"check_{data}_rose")
            if value is None:
                continue
            lines.append(f"    if (checking && $realtime - check_{data}_time < {value})")
            lines.append(f'      violation("setup", "{data}", "{edge} {pin}", '
                         f'$realtime - check_{data}_time, {value}, $sformatf("%m"));')
        lines.append(f"    check_{pin}_{edge}_time = $realtime;")
        lines.append("  end")
    for data in data_pins:
        rose = f"check_{data}_rose"
        lines.append(f"  always @({data}) begin")
        # A bus is one pin, so a change of any bit restarts its window and takes the larger limit.
        value = UNKNOWN if bus_widths.get(data, 1) > 1 else data
        lines.append(f"    {rose} = {value};")
        for pin, edge in references:
            value = limit("hold", data, (pin, edge), rose)
            if value is None:
                continue
            lines.append(f"    if (checking && $realtime - check_{pin}_{edge}_time < {value})")
            lines.append(f'      violation("hold", "{data}", "{edge} {pin}", '
                         f'$realtime - check_{pin}_{edge}_time, {value}, $sformatf("%m"));')
        lines.append(f"    check_{data}_time = $realtime;")
        lines.append("  end")
    return "\n".join(lines) + "\n"


def path_block(pairs, arrow, indent):
    parameters = "".join(f"{indent}parameter real path_{s}_{t}_rise = 0.0, path_{s}_{t}_fall = 0.0;\n"
                         for s, t in pairs)
    paths = "".join(f"{indent}\t({s} {arrow} {t}) = (path_{s}_{t}_rise, path_{s}_{t}_fall);\n" for s, t in pairs)
    return parameters + f"{indent}specify\n{paths}{indent}endspecify\n"


# CELL MODELS
def cell_models(kit_dir, keys_by_type):
    """The kit's models with plain paths whose delays are parameters, and the paths of every cell type."""
    files = []
    for group in CELL_GROUPS:
        found = sorted(glob.glob(os.path.join(kit_dir, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            sys.exit(f"no cell models for {group} in {kit_dir}")
        files.append(found[0])
    empty = os.path.join(kit_dir, "empty.v")
    if not os.path.isfile(empty):
        sys.exit(f"missing {empty}")

    text = "".join(open(f).read() for f in files).replace("`timescale 1ns/10ps", TIMESCALE.strip())
    modules = re.split(r"(?m)^(?=module )", text)
    out = []
    for vt in VT_SUFFIXES:
        out.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", TIMESCALE + open(empty).read() + modules[0]))
    pairs_by_type = {}
    for module in modules[1:]:
        end = module.index("endmodule")
        body, rest = module[:end], module[end:]
        name = re.match(r"module (\w+)", body).group(1)
        if "// Timing" not in body:
            sys.exit(f"{name}: no timing section")
        function, timing = body.split("// Timing", 1)
        specify = timing[timing.index("specify"):timing.index("endspecify")] if "specify" in timing else ""

        # The kit's paths carry conditions, edges and ifnone. Each input-to-output pair keeps one plain path,
        # whose delay is the worst over the conditions (see read_sdf).
        pairs = []
        for source, sink in re.findall(r"\(\s*(?:posedge|negedge)?\s*(\w+)\s*[=*]>\s*\(?\s*(\w+)", specify):
            if (source, sink) not in pairs:
                pairs.append((source, sink))
        function = re.sub(r"\bdelayed_", "", function).rstrip() + "\n\n"
        block = path_block(pairs, "=>", "\t") if pairs else ""
        for vt in VT_SUFFIXES:
            cell = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")
            pairs_by_type[cell] = set(pairs)
            checks = check_blocks(keys_by_type.get(cell, set()), {})
            out.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", function) + block + checks +
                       re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", rest))
    return "".join(out), pairs_by_type


# MACRO MODELS
def macro_model(path, keys_by_type, pairs):
    text = open(path).read()
    name = re.search(r"module (\w+)", text).group(1)
    widths = {port: int(msb) + 1
              for msb, port in re.findall(r"(?:input|output)\s+(?:reg\s+)?\[(\d+):0\]\s+(\w+)", text)}
    block = "\n" + path_block(sorted(pairs), "*>", "  ")
    checks = check_blocks(keys_by_type.get(name, set()), widths)
    end = text.rindex("endmodule")
    return name, widths, text[:end].rstrip() + "\n" + block + checks + "\n" + text[end:]


# NETLIST
def scan_statement(text, start):
    """The end of the statement whose port list opens at start, past its ';'. Escaped names end at white space."""
    depth = 0
    i = start
    while i < len(text):
        c = text[i]
        if c == "\\":
            while i < len(text) and not text[i].isspace():
                i += 1
            continue
        if c == "(":
            depth += 1
        elif c == ")":
            depth -= 1
            if depth == 0:
                semicolon = text.index(";", i)
                if text[i + 1:semicolon].strip():
                    raise ValueError(f"unexpected text after a port list at {i}")
                return semicolon + 1
        i += 1
    raise ValueError("unterminated statement")


def split_connections(text):
    """[(pin, expression)] of a port list '(.A(x), .Y(y))'."""
    found = []
    i = text.index("(") + 1
    while True:
        while i < len(text) and (text[i].isspace() or text[i] == ","):
            i += 1
        if text[i] == ")":
            return found
        match = re.compile(r"\.([A-Za-z_]\w*)\s*\(").match(text, i)
        if not match:
            raise ValueError(f"unexpected port list: {text[i:i + 60]}")
        j = match.end()
        depth = 1
        k = j
        while depth:
            if text[k] == "\\":
                while not text[k].isspace():
                    k += 1
                continue
            depth += {"(": 1, ")": -1}.get(text[k], 0)
            k += 1
        found.append((match.group(1), text[j:k - 1].strip()))
        i = k


def split_concatenation(expression):
    """The elements of '{a, b}', most significant first. Escaped names keep their closing space."""
    inner = expression.strip()
    if not (inner.startswith("{") and inner.endswith("}")):
        return None
    elements = []
    for part in re.finditer(r"\\\S+ |[^,\s{}]+", inner[1:-1]):
        elements.append(part.group(0))
    return elements


INSTANCE = re.compile(r"(?m)^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+ |[A-Za-z_][\w$]*)\s*(?=\()")


def annotate_netlist(path, wires, instances, pairs_by_type, widths_by_type):
    """The netlist with every cell's path delays and check limits as parameters of its instance, and a
    continuous assignment with the wire delay ahead of every input pin that the SDF names.

    Icarus' own $sdf_annotate took a minute for 2,000 cells of this tile and had not placed 2,000 wire delays
    after 15 minutes, so the SDF is written into the netlist instead."""
    text = open(path).read()
    if WIRE_PREFIX in text:
        sys.exit(f"{path}: already holds names that start with {WIRE_PREFIX}")
    pending = dict(wires)
    seen = set()
    declarations = []
    pieces = []
    position = 0
    first_instance = None
    unannotated = defaultdict(int)
    for match in INSTANCE.finditer(text):
        cell_type, name = match.group(1), match.group(2)
        if cell_type in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        if match.start() < position:
            continue
        end = scan_statement(text, match.end())
        instance = name.strip().lstrip("\\")
        if first_instance is None:
            first_instance = match.start()
        connections = split_connections(text[match.end():end])

        rewired = []
        for pin, expression in connections:
            width = widths_by_type.get(cell_type, {}).get(pin, 1)
            if width > 1:
                elements = split_concatenation(expression)
                if elements is None or len(elements) != width:
                    sys.exit(f"{path}: {instance}/{pin} is no concatenation of {width} bits: {expression[:80]}")
                for index, element in enumerate(elements):
                    key = (instance, f"{pin}[{width - 1 - index}]")
                    if key in pending:
                        elements[index] = f"{WIRE_PREFIX}{len(declarations)}"
                        declarations.append((elements[index], element, pending.pop(key)))
                expression = "{" + ", ".join(term(element) for element in elements) + "}"
            elif (instance, pin) in pending:
                wire = f"{WIRE_PREFIX}{len(declarations)}"
                declarations.append((wire, expression, pending.pop((instance, pin))))
                expression = wire
            rewired.append(f".{pin}({term(expression)})")

        overrides = []
        if instance in instances:
            sdf_type, paths, checks = instances[instance]
            seen.add(instance)
            if sdf_type != cell_type:
                sys.exit(f"{path}: {instance} is a {cell_type} in the netlist and a {sdf_type} in the SDF")
            model = pairs_by_type.get(cell_type, set())
            for (source, sink), (rise, fall) in sorted(paths.items()):
                if (source, sink) not in model:
                    sys.exit(f"{cell_type}: the model has no path {source} to {sink}, which the SDF gives")
                if rise is None and fall is None:
                    continue
                # A path with one transition under every condition (clock gate, falling clock) takes it for both.
                rise = fall if rise is None else rise
                fall = rise if fall is None else fall
                overrides += [f".path_{source}_{sink}_rise({ns(rise)})", f".path_{source}_{sink}_fall({ns(fall)})"]
            for pair in model - set(paths):
                unannotated[(cell_type, pair)] += 1
            # Negative limits are written as zero, because each check looks at one side of the reference edge.
            for key, value in sorted(checks.items(), key=str):
                overrides.append(f".{limit_name(*key)}({ns(max(value, 0.0))})")
        elif pairs_by_type.get(cell_type):
            sys.exit(f"{path}: {instance} ({cell_type}) has no cell in the SDF")

        parameters = f" #({', '.join(overrides)})" if overrides else ""
        pieces.append(text[position:match.start()])
        pieces.append(f" {cell_type}{parameters} {name if name.endswith(' ') else name + ' '}(" +
                      ",\n    ".join(rewired) + ");")
        position = end
    pieces.append(text[position:])

    missing = sorted(set(instances) - seen)
    if missing:
        sys.exit(f"{path}: {len(missing)} SDF cells are not in the netlist, first {missing[0]}")
    outputs = [key for key in pending if key[0] is None]
    stray = [key for key in pending if key[0] is not None]
    if stray:
        sys.exit(f"{path}: {len(stray)} SDF wires end on no instance pin of the netlist, first {stray[0]}")
    if unannotated:
        (cell_type, pair), count = sorted(unannotated.items())[0]
        sys.exit(f"{path}: {sum(unannotated.values())} paths have no SDF delay, first {pair} of {count} {cell_type}")
    if first_instance is None:
        sys.exit(f"{path}: no instances")

    # The wires to the tile's output ports are left out: the bench reads tdo half a tck period after it changes.
    block = "".join(f" wire {wire};\n" for wire, _, _ in declarations)
    block += "".join(f" assign #({ns(rise)}, {ns(fall)}) {wire} = {term(source)};\n"
                     for wire, source, (rise, fall) in declarations)
    result = "".join(pieces)
    head_end = sum(len(piece) for piece in pieces[:1])
    return TIMESCALE + result[:head_end] + block + result[head_end:], len(declarations), len(outputs), len(seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", choices=("ss", "ff"), required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-cells", required=True)
    parser.add_argument("--out-macros", required=True)
    args = parser.parse_args()

    for path in [args.sdf, args.netlist] + args.macro_models:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")
    macro_types = {re.search(r"module (\w+)", open(m).read()).group(1) for m in args.macro_models}
    wires, instances = read_sdf(args.sdf, args.corner, macro_types)

    keys_by_type = defaultdict(set)
    macro_pairs = defaultdict(set)
    for cell_type, paths, checks in instances.values():
        keys_by_type[cell_type].update(checks)
        if cell_type in macro_types:
            macro_pairs[cell_type].update(paths)
    missing = macro_types - set(macro_pairs)
    if missing:
        sys.exit(f"{args.sdf}: no instance of {' '.join(sorted(missing))}")

    stamp = f"// Generated by scripts/gls_timed_models.py from {os.path.basename(args.sdf)} at {args.corner.upper()}\n"
    models, pairs_by_type = cell_models(args.kit_models, keys_by_type)
    widths_by_type = {}
    macros = [stamp, TIMESCALE]
    for path in args.macro_models:
        name, widths, text = macro_model(path, keys_by_type, macro_pairs[re.search(
            r"module (\w+)", open(path).read()).group(1)])
        pairs_by_type[name] = macro_pairs[name]
        widths_by_type[name] = widths
        macros.append(text)
    netlist, wire_count, output_count, cell_count = annotate_netlist(
        args.netlist, wires, instances, pairs_by_type, widths_by_type)

    for path, text in ((args.out_cells, stamp + models), (args.out_macros, "".join(macros)),
                       (args.out_netlist, stamp + netlist)):
        with open(path + ".new", "w") as out:
            out.write(text)
        os.replace(path + ".new", path)
    checked = sum(1 for _, _, checks in instances.values() if checks)
    print(f"{os.path.basename(args.out_netlist)}: {cell_count} cells with delays, {checked} of them checked, "
          f"{wire_count} wires, {output_count} wires to output ports left out")


if __name__ == "__main__":
    main()
