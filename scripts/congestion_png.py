#!/usr/bin/env python3
import re
import struct
import sys
import zlib

import numpy as np

# Draws the overflow of a global-route congestion report over the die, two pixels per um.
report, die_width, die_height, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
pattern = re.compile(r"violation type: \w+ congestion\n\tsrcs: .*\n\tcomment: capacity:\d+ usage:\d+ overflow:(\d+)\n"
                     r"\tbbox = \(([\d.]+), ([\d.]+)\)")
width, height = int(die_width * 2), int(die_height * 2)
overflow = np.zeros((height, width))
regions = pattern.findall(open(report).read())
if not regions:
    sys.exit(f"no congestion regions read from {report}")
for count, x, y in regions:
    overflow[min(height - 1, int(float(y) * 2)), min(width - 1, int(float(x) * 2))] += int(count)

# SMOOTHING
smooth = np.zeros_like(overflow)
for dy in range(-3, 4):
    for dx in range(-3, 4):
        smooth += np.roll(np.roll(overflow, dy, 0), dx, 1)
smooth /= smooth.max()

# PICTURE
pixels = np.zeros((height, width, 3), dtype=np.uint8)
pixels[..., 0] = (np.sqrt(smooth) * 255).astype(np.uint8)
pixels[..., 2] = 40
pixels = pixels[::-1]
rows = b"".join(b"\x00" + pixels[i].tobytes() for i in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(out, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"{len(regions)} regions, {int(overflow.sum())} overflows drawn to {out}")
