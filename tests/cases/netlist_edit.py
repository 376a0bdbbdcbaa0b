import re
import sys

# Flat netlists as OpenROAD writes them: one instance per statement, one pin per line.
INSTANCE = re.compile(r"^ (?P<cell>[A-Za-z_][\w$]*) (?P<name>\\\S+ |[A-Za-z_][\w$]*) +\((?P<pins>.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)

# Output pins of the ASAP7 cells and of the two macros
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}


def plain(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


class Instance:
    def __init__(self, match):
        self.cell = match.group("cell")
        self.name = plain(match.group("name"))
        self.span = match.span()
        self.text = match.group(0)
        self.pins = dict(PIN.findall(match.group("pins")))

    def with_pin(self, pin, net):
        pattern = re.compile(r"(\." + pin + r"\()(.*?)(\)\s*(?:,|\);))", re.S)
        text, count = pattern.subn(lambda m: m.group(1) + net + m.group(3), self.text, count=1)
        if count != 1:
            fail(f"pin {pin} of {self.name} not found")
        return text


def fail(message):
    print(f"netlist edit: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        fail(f"{path} is not a flat netlist with one module")
    instances = [Instance(m) for m in INSTANCE.finditer(text)]
    if not instances:
        fail(f"no instances found in {path}")
    return text, instances


def write(path, text, changes):
    # changes maps an instance to its new statement text
    out = []
    last = 0
    for instance in sorted(changes, key=lambda i: i.span[0]):
        out.append(text[last:instance.span[0]])
        out.append(changes[instance])
        last = instance.span[1]
    out.append(text[last:])
    with open(path, "w") as file:
        file.write("".join(out))
