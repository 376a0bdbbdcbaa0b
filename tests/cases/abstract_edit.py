#!/usr/bin/env python3
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def fail(message):
    print(f"abstract_edit.py: {message}")
    sys.exit(1)


def obstruction_layers(lines):
    start = lines.index("  OBS")
    layers = {}
    layer = None
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.strip() == "END":
            return layers
        match = re.match(r"^\s*LAYER (\S+) ;$", line)
        if match:
            layer = match.group(1)
            layers[layer] = [number, []]
        elif RECT.match(line):
            layers[layer][1].append(number)
    fail("the obstruction section has no END")


if len(sys.argv) not in (4, 5):
    fail("usage: abstract_edit.py m7_track|pin_moved|m8_open|unparsed IN OUT [PIN]")
case, source, target = sys.argv[1:4]
lines = open(source).read().split("\n")

# An M7 obstruction 10 um tall bridges the reserved track nearest the middle of the die.
if case == "m7_track":
    layers = obstruction_layers(lines)
    strips = []
    for number in layers["M7"][1]:
        match = RECT.match(lines[number])
        strips.append([float(match.group(value)) for value in (2, 3, 4, 5)])
    strips.sort()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", "\n".join(lines))
    middle_x, middle_y = float(size.group(1)) / 2, float(size.group(2)) / 2
    left = max(index for index, strip in enumerate(strips[:-1]) if strip[2] <= middle_x)
    x0, x1 = strips[left][0], strips[left + 1][2]
    print(f"M7 obstruction from x {x0:.3f} to {x1:.3f} um, y {middle_y - 5:.3f} to {middle_y + 5:.3f} um, across the gap "
          f"at x {strips[left][2]:.3f} to {strips[left + 1][0]:.3f} um")
    lines.insert(layers["M7"][1][-1] + 1, f"      RECT {x0:.3f} {middle_y - 5:.3f} {x1:.3f} {middle_y + 5:.3f} ;")

# One pin's shape moves by one reserved-track step along its edge.
elif case == "pin_moved":
    if len(sys.argv) != 5:
        fail("pin_moved needs a pin name")
    pin = sys.argv[4]
    start = lines.index(f"  PIN {pin}")
    number = next(number for number in range(start, len(lines)) if RECT.match(lines[number]))
    match = RECT.match(lines[number])
    x0, y0, x1, y1 = (float(match.group(value)) for value in (2, 3, 4, 5))
    dx, dy = (0, 0.192) if x0 == 0 else (0.192, 0)
    lines[number] = f"{match.group(1)}{x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f}{match.group(6)}"
    print(f"pin {pin} moved by {dx} um in x and {dy} um in y")

# Without the M8 obstruction the grid's M8 straps are neither pins nor covered.
elif case == "m8_open":
    layers = obstruction_layers(lines)
    start, rects = layers["M8"]
    for number in sorted([start] + rects, reverse=True):
        del lines[number]
    print(f"M8 obstruction removed ({len(rects)} rectangles)")

# A statement that the abstract writer never gives
elif case == "unparsed":
    number = lines.index("  CLASS BLOCK ;")
    lines.insert(number + 1, "  SYMMETRY X Y R90 ;")
    print("SYMMETRY statement added after CLASS BLOCK")

else:
    fail(f"unknown case {case}")

open(target, "w").write("\n".join(lines))
