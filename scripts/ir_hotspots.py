#!/usr/bin/env python3
import argparse
import csv
import math
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

LIMITS = Path(__file__).resolve().parents[1] / "signoff" / "evt_tile.limits.toml"
WINDOW_UM = 10.0
STEP_UM = 5.0
SURROUND_UM = 50.0
RING_UM = 5.0
EXCESS = 0.20
FLOOR_SHARE = 0.5
CLUSTER_FACTOR = 3.0
CORNER_UM = 5.0
WORST_SHARE = 0.05
STRAP_END_UM = 2.0
SCALE = 4


def fail(message):
    sys.exit(f"ir_hotspots: {message}")


# INPUTS
def read_voltages(path, rail):
    if not path.is_file():
        fail(f"{path} does not exist")
    points, names = [], []
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        missing = {"Instance", "X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            fail(f"{path} has no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                point = (float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - rail))
            except (TypeError, ValueError):
                point = (float("nan"),) * 3
            if not all(math.isfinite(value) for value in point):
                fail(f"unparsed row {reader.line_num} in {path}: {row}")
            points.append(point)
            names.append(row["Instance"])
    if not points:
        fail(f"no points read from {path}")
    return np.array(points), names


def read_layout(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    layout = {"die": None, "macros": [], "clocks": [], "straps": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "die" and len(fields) == 5:
                layout["die"] = [float(value) for value in fields[1:]]
            elif fields[0] == "macro" and len(fields) == 7:
                layout["macros"].append((fields[1], fields[2], [float(value) for value in fields[3:]]))
            elif fields[0] == "clock" and len(fields) == 5:
                layout["clocks"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
            elif fields[0] == "strap" and len(fields) == 7:
                layout["straps"].append((fields[1], fields[2], [float(value) for value in fields[3:]]))
            else:
                raise ValueError
        except (IndexError, ValueError):
            fail(f"unparsed line {number} in {path}: {line!r}")
    if layout["die"] is None or not layout["macros"] or not layout["straps"]:
        fail(f"{path} gives no die, no macro or no strap")
    return layout


# WINDOWS
def windows(die):
    xs = np.arange(die[0], die[2] - WINDOW_UM + STEP_UM, STEP_UM)
    ys = np.arange(die[1], die[3] - WINDOW_UM + STEP_UM, STEP_UM)
    return [(x, y, x + WINDOW_UM, y + WINDOW_UM) for y in ys for x in xs]


def inside(places, box, margin=0.0):
    return ((places[:, 0] >= box[0] - margin) & (places[:, 0] < box[2] + margin)
            & (places[:, 1] >= box[1] - margin) & (places[:, 1] < box[3] + margin))


def overlaps(first, second, margin=0.0):
    return (first[0] < second[2] + margin and second[0] < first[2] + margin
            and first[1] < second[3] + margin and second[1] < first[3] + margin)


def merge(boxes):
    groups = []
    for box in boxes:
        joined = [group for group in groups if any(overlaps(box, other) for other in group)]
        groups = [group for group in groups if group not in joined] + [[box] + [b for g in joined for b in g]]
    return [[min(b[0] for b in g), min(b[1] for b in g), max(b[2] for b in g), max(b[3] for b in g)] for g in groups]


# HOT SPOTS
# A window is hot when its worst drop stands at least 20% above the median of the 50 um square around it, no point
# within 5 um of it drops more, and the drop is at least half the limit. The second test keeps a window on the flank
# of a larger bowl out, and the third a spot beside a bump whose drop is small.
def find_hotspots(points, names, die, floor):
    hot = []
    for box in windows(die):
        chosen = np.flatnonzero(inside(points, box))
        if not len(chosen):
            continue
        worst = chosen[np.argmax(points[chosen, 2])]
        drop = points[worst, 2]
        if drop < floor or points[inside(points, box, RING_UM), 2].max() > drop:
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        around = (centre[0] - SURROUND_UM / 2, centre[1] - SURROUND_UM / 2,
                  centre[0] + SURROUND_UM / 2, centre[1] + SURROUND_UM / 2)
        median = float(np.median(points[inside(points, around), 2]))
        if drop >= (1 + EXCESS) * median:
            hot.append((box, worst, median))
    spots = []
    for area in merge([box for box, _, _ in hot]):
        members = [entry for entry in hot if overlaps(entry[0], area, -1e-6)]
        _, worst, median = max(members, key=lambda entry: points[entry[1], 2])
        spots.append({"box": area, "x": points[worst, 0], "y": points[worst, 1], "drop": points[worst, 2],
                      "median": median, "instance": names[worst]})
    return sorted(spots, key=lambda spot: -spot["drop"])


# A clock cluster is a window holding three times the mean count of clock cells per window over the area outside the
# macros. The tree has so many cells that a fixed count of a few flags most of the tile.
def find_clusters(layout):
    if not layout["clocks"]:
        return [], 0.0
    die = layout["die"]
    places = np.array([(x, y) for _, _, x, y in layout["clocks"]])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box in layout["macros"])
    free_area = (die[2] - die[0]) * (die[3] - die[1]) - macro_area
    threshold = CLUSTER_FACTOR * len(places) * WINDOW_UM ** 2 / free_area
    dense = [box for box in windows(die) if np.count_nonzero(inside(places, box)) >= threshold]
    clusters = []
    for area in merge(dense):
        peak = max(np.count_nonzero(inside(places, box)) for box in dense if overlaps(box, area, -1e-6))
        clusters.append({"box": area, "cells": int(np.count_nonzero(inside(places, area))), "peak": int(peak)})
    return clusters, threshold


# CAUSES
def causes(spot, layout, clusters):
    found = []
    die = layout["die"]
    for name, _, box in layout["macros"]:
        if spot["instance"] == name:
            found.append(f"pins of {name}")
        corners = np.array([(box[0], box[1]), (box[2], box[1]), (box[0], box[3]), (box[2], box[3])])
        if inside(corners, spot["box"], CORNER_UM).any():
            found.append(f"corner of {name}")
    ends = 0
    for _, layer, box in layout["straps"]:
        if layer == "M5":
            stops = [((box[0] + box[2]) / 2, box[1]), ((box[0] + box[2]) / 2, box[3])]
        elif layer == "M6":
            stops = [(box[0], (box[1] + box[3]) / 2), (box[2], (box[1] + box[3]) / 2)]
        else:
            continue
        for x, y in stops:
            inner = die[0] + 5 < x < die[2] - 5 and die[1] + 5 < y < die[3] - 5
            if inner and inside(np.array([(x, y)]), spot["box"], STRAP_END_UM).any():
                ends += 1
    if ends:
        found.append(f"{ends} M5 or M6 strap ends")
    for cluster in clusters:
        if overlaps(cluster["box"], spot["box"]):
            found.append(f"clock cluster of {cluster['cells']}")
    return "; ".join(found) or "the bowl, far from the bumps of its net"


def corner_drops(points, macros, worst_level):
    rows = []
    for name, _, box in macros:
        for label, x, y in (("SW", box[0], box[1]), ("SE", box[2], box[1]), ("NW", box[0], box[3]),
                            ("NE", box[2], box[3])):
            near = points[inside(points, (x, y, x, y), CORNER_UM)]
            if len(near):
                drop = float(near[:, 2].max())
                rows.append((name, label, x, y, drop, drop >= worst_level))
    return rows


# PICTURE
# Worst drop in each 1 um square, white for none and dark red at full scale. A square without a point takes the worst
# of its neighbours, because the estimate's loads stand 2.16 um apart. A macro is filled with the drop at its pins.
def draw(path, points, names, layout, spots, clusters, full_scale):
    die = layout["die"]
    width, height = int(np.ceil(die[2] - die[0])), int(np.ceil(die[3] - die[1]))
    macro_names = {name for name, _, _ in layout["macros"]}
    cells = np.array([name not in macro_names for name in names])
    drop = np.full((height, width), -1.0)
    columns = np.clip((points[cells, 0] - die[0]).astype(int), 0, width - 1)
    rows = np.clip((points[cells, 1] - die[1]).astype(int), 0, height - 1)
    np.maximum.at(drop, (rows, columns), points[cells, 2])
    padded = np.pad(drop, 1, constant_values=-1.0)
    neighbours = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    drop = np.where(drop < 0, neighbours, drop)
    pins = {name: drop_value for name, drop_value in zip(names, points[:, 2]) if name in macro_names}
    for name, _, box in layout["macros"]:
        x0, y0 = int(box[0] - die[0]), int(box[1] - die[1])
        x1, y1 = int(np.ceil(box[2] - die[0])), int(np.ceil(box[3] - die[1]))
        drop[y0:y1, x0:x1] = pins.get(name, -1.0)

    level = np.kron(np.clip(drop / full_scale, 0, 1), np.ones((SCALE, SCALE)))
    empty = np.kron(drop < 0, np.ones((SCALE, SCALE), dtype=bool))
    pixels = np.stack([255 - 90 * level, 255 * (1 - level), 255 * (1 - level)], axis=-1).astype(np.uint8)
    pixels[empty] = 255

    def mark(x, y, rgb, half):
        column, row = int((x - die[0]) * SCALE), int((y - die[1]) * SCALE)
        pixels[max(row - half, 0):row + half + 1, max(column - half, 0):column + half + 1] = rgb

    def outline(box, rgb, thick):
        x0, y0 = max(int((box[0] - die[0]) * SCALE), 0), max(int((box[1] - die[1]) * SCALE), 0)
        x1 = min(int((box[2] - die[0]) * SCALE), pixels.shape[1] - 1)
        y1 = min(int((box[3] - die[1]) * SCALE), pixels.shape[0] - 1)
        pixels[y0:y0 + thick, x0:x1 + 1] = rgb
        pixels[y1 - thick + 1:y1 + 1, x0:x1 + 1] = rgb
        pixels[y0:y1 + 1, x0:x0 + thick] = rgb
        pixels[y0:y1 + 1, x1 - thick + 1:x1 + 1] = rgb

    for _, _, box in layout["macros"]:
        outline(box, (0, 0, 0), 1)
    for _, _, x, y in layout["clocks"]:
        mark(x, y, (20, 60, 220), 0)
    for cluster in clusters:
        outline(cluster["box"], (20, 60, 220), 2)
    for spot in spots:
        outline(spot["box"], (0, 150, 50), 3)
        mark(spot["x"], spot["y"], (0, 150, 50), 3)

    # The file runs south to north, so the picture is flipped, and the scale bar goes below with marks at each quarter.
    pixels = pixels[::-1]
    bar = np.tile(np.linspace(0, 1, pixels.shape[1]), (12, 1))
    bar_pixels = np.stack([255 - 90 * bar, 255 * (1 - bar), 255 * (1 - bar)], axis=-1).astype(np.uint8)
    for share in (0.25, 0.5, 0.75):
        bar_pixels[:, int(share * (pixels.shape[1] - 1))] = 0
    pixels = np.vstack([pixels, np.full((4, pixels.shape[1], 3), 255, dtype=np.uint8), bar_pixels])
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(pixels.shape[0]))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="IR drop map of one rail with macros, clock cells and hot spots.")
    parser.add_argument("voltages", type=Path, help="NET.voltage.csv of sign-off or of scripts/ir_estimate.py")
    parser.add_argument("layout", type=Path, help="output of scripts/ir_layout_dump.tcl")
    parser.add_argument("--rail", type=float, required=True, help="rail voltage: the supply for VDD, 0 for VSS")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, help="default: ir_drop_pct of the limits file")
    parser.add_argument("--png", type=Path)
    parser.add_argument("--full-scale-mv", type=float, help="drop drawn dark red; default the limit")
    parser.add_argument("--table", type=Path, help="hot spots, clock clusters and macro corners as CSV")
    parser.add_argument("--require-none", metavar="NET", help="exit 1 when the map of NET has a hot spot")
    args = parser.parse_args()

    points, names = read_voltages(args.voltages, args.rail)
    layout = read_layout(args.layout)
    limit_pct = args.limit_pct or tomllib.loads(LIMITS.read_text())["limits"]["ir_drop_pct"]
    limit = limit_pct / 100 * args.supply
    worst_level = float(np.quantile(points[:, 2], 1 - WORST_SHARE))
    spots = find_hotspots(points, names, layout["die"], FLOOR_SHARE * limit)
    clusters, threshold = find_clusters(layout)
    corners = corner_drops(points, layout["macros"], worst_level)
    for spot in spots:
        spot["cause"] = causes(spot, layout, clusters)
    for cluster in clusters:
        near = points[inside(points, cluster["box"])]
        cluster["drop"] = float(near[:, 2].max()) if len(near) else float("nan")

    def mv(volts):
        return f"{1e3 * volts:.2f} mV ({100 * volts / args.supply:.3f}%)"

    worst = int(np.argmax(points[:, 2]))
    print(f"{args.voltages}: {len(points)} points, worst {mv(points[worst, 2])} at {names[worst]} "
          f"({points[worst, 0]:.1f}, {points[worst, 1]:.1f}), median {1e3 * np.median(points[:, 2]):.2f} mV")
    print(f"hot spots: {len(spots)}")
    for spot in spots:
        box = spot["box"]
        print(f"  ({spot['x']:.1f}, {spot['y']:.1f}) {mv(spot['drop'])}, {spot['drop'] / spot['median'] - 1:+.0%} "
              f"on the median around, x {box[0]:.0f} to {box[2]:.0f}, y {box[1]:.0f} to {box[3]:.0f} um: "
              f"{spot['cause']}")
    print(f"clock clusters ({len(layout['clocks'])} clock cells, {threshold:.0f} or more in a window): {len(clusters)}")
    for cluster in clusters:
        box = cluster["box"]
        print(f"  x {box[0]:.0f} to {box[2]:.0f}, y {box[1]:.0f} to {box[3]:.0f} um: {cluster['cells']} cells, "
              f"{cluster['peak']} in one window, worst {mv(cluster['drop'])}")
    marked = sorted((row for row in corners if row[5]), key=lambda row: -row[4])
    print(f"macro corners in the worst 5% (from {1e3 * worst_level:.2f} mV): {len(marked)} of {len(corners)}")
    for name, label, x, y, drop, _ in marked:
        print(f"  {name} {label} ({x:.1f}, {y:.1f}) {mv(drop)}")

    if args.table:
        with open(args.table, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["kind", "name", "x_um", "y_um", "drop_mv", "drop_pct", "note"])
            for spot in spots:
                writer.writerow(["hotspot", spot["instance"], f"{spot['x']:.2f}", f"{spot['y']:.2f}",
                                 f"{1e3 * spot['drop']:.2f}", f"{100 * spot['drop'] / args.supply:.3f}",
                                 f"median around {1e3 * spot['median']:.2f} mV; {spot['cause']}"])
            for cluster in clusters:
                box = cluster["box"]
                writer.writerow(["clock_cluster", f"{cluster['cells']} cells", f"{(box[0] + box[2]) / 2:.2f}",
                                 f"{(box[1] + box[3]) / 2:.2f}", f"{1e3 * cluster['drop']:.2f}",
                                 f"{100 * cluster['drop'] / args.supply:.3f}",
                                 f"x {box[0]:.0f} to {box[2]:.0f}, y {box[1]:.0f} to {box[3]:.0f}"])
            for name, label, x, y, drop, in_worst in corners:
                writer.writerow(["macro_corner", f"{name} {label}", f"{x:.2f}", f"{y:.2f}", f"{1e3 * drop:.2f}",
                                 f"{100 * drop / args.supply:.3f}", "worst 5%" if in_worst else ""])
    if args.png:
        full_scale = args.full_scale_mv / 1e3 if args.full_scale_mv else limit
        draw(args.png, points, names, layout, spots, clusters, full_scale)
    if args.require_none:
        if spots:
            print(f"FAIL ir_hotspots: {len(spots)} hot spots on {args.require_none}, the worst {mv(spots[0]['drop'])} "
                  f"at ({spots[0]['x']:.1f}, {spots[0]['y']:.1f})")
            sys.exit(1)
        print(f"PASS ir_hotspots: no hot spot on {args.require_none}")


if __name__ == "__main__":
    main()
