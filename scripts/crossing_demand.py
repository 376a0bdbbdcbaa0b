#!/usr/bin/env python3
import collections
import re
import sys

# Counts the nets whose pin box crosses a horizontal cut, by unit (the first level of the net's name) and by 5 um of x.
# Nets that repair buffers made carry no unit and are counted as "buffered".
boxes, cut, x_from, x_to = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
min_height = 15.0
units = collections.Counter()
columns = collections.Counter()
for line in open(boxes):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 6:
        sys.exit(f"unparsed line in {boxes}: {line!r}")
    name = fields[0]
    x0, y0, x1, y1 = map(float, fields[2:])
    if not (y0 < cut < y1 and y1 - y0 > min_height):
        continue
    columns[int((x0 + x1) / 2 // 5) * 5] += 1
    if not x_from <= (x0 + x1) / 2 <= x_to:
        continue
    if re.fullmatch(r"net\d+", name):
        unit = "buffered"
    elif name.startswith("clknet"):
        unit = "clock"
    else:
        unit = re.split(r"(?<!\\)/", name)[0].replace("\\", "") if "/" in name else re.sub(r"\\?\[.*", "", name)
    units[unit] += 1

total = sum(units.values())
if total == 0:
    sys.exit(f"no net of {boxes} crosses y = {cut} um between x = {x_from} and {x_to} um")
print(f"{total} nets cross y = {cut} um between x = {x_from} and {x_to} um (pin box taller than {min_height} um)")
for unit, count in units.most_common(12):
    print(f"{count:6d} {100 * count / total:5.1f}%  {unit}")
print("nets by the x of their box centre, 5 um columns:")
for x in sorted(columns):
    print(f"{x:6d} {columns[x]:5d}")
