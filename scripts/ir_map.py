#!/usr/bin/env python3
import csv
import struct
import sys
import zlib

import numpy as np

# Draws the static IR drop of one rail from sign-off's NET.voltage.csv, worst drop in each 1 um square, white for none
# and dark red for the worst, with a scale bar at the bottom. The drop is |V - rail|, so VSS (rail 0 V) counts its rise,
# and the percentage is of the supply.
voltages, rail, supply, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
rows = []
with open(voltages) as file:
    for row in csv.DictReader(file):
        try:
            rows.append((float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - rail)))
        except (KeyError, ValueError):
            sys.exit(f"unparsed row in {voltages}: {row}")
if not rows:
    sys.exit(f"no points read from {voltages}")
points = np.array(rows)
width, height = int(points[:, 0].max()) + 2, int(points[:, 1].max()) + 2
drop = np.zeros((height, width))
np.maximum.at(drop, (points[:, 1].astype(int), points[:, 0].astype(int)), points[:, 2])
worst = drop.max()
print(f"{voltages}: {len(points)} points, worst drop {1000 * worst:.2f} mV ({100 * worst / supply:.2f}% of {supply} V)")

# PICTURE, 4 pixels per um
scale = 4
level = np.kron(drop / worst, np.ones((scale, scale)))[::-1]
bar = np.tile(np.linspace(0, 1, level.shape[1]), (12, 1))
level = np.vstack([level, np.zeros((4, level.shape[1])), bar])
pixels = np.empty(level.shape + (3,), dtype=np.uint8)
pixels[..., 0] = (255 - 90 * level).astype(np.uint8)
pixels[..., 1] = (255 * (1 - level)).astype(np.uint8)
pixels[..., 2] = (255 * (1 - level)).astype(np.uint8)
raw = b"".join(b"\x00" + pixels[i].tobytes() for i in range(pixels.shape[0]))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(out, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
