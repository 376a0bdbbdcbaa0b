#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import subprocess
import sys
import time
import tomllib
import zlib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIMITS = ROOT / "signoff" / "evt_tile.limits.toml"
SUPPLY_V = 0.7
BUMP_PITCH_UM = 50.0
LOAD_STEP_UM = 2.16
ROW_HEIGHT_UM = 0.27
LANE_CHANNEL_UM = 6.0
SOUTH_BAND_UM = 10.0
HALO_UM = 2.0

# OPENROAD STEPS
# The grid is taken from the database as it is. Where it has no supply straps yet, flow/pdn.tcl is applied first.
# Loads are well-tap cells, one every 2.16 um of row, so that the estimated current enters the M1 rails as placed
# cells would.
PREPARE_TCL = r"""
read_db {database}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set vdd [$block findNet VDD]
if {{$vdd eq "NULL" || [llength [$vdd getSWires]] == 0}} {{
  source {pdn_tcl}
}}
set dbu [$block getDbUnitsPerMicron]
set out [open {geometry} w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
}}

# RESERVED M7 TRACKS
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count pitch
set half [expr {{[$m7 getWidth] / 2}}]
set blocked 0
foreach name {{VDD VSS}} {{
  foreach swire [[$block findNet $name] getSWires] {{
    foreach box [$swire getWires] {{
      if {{[$box isVia]}} {{
        set via [$box getTechVia]
        if {{$via eq "NULL"}} {{
          set via [$box getBlockVia]
        }}
        set layers {{}}
        foreach via_box [$via getBoxes] {{
          lappend layers [[$via_box getTechLayer] getName]
        }}
        if {{"M7" ni $layers}} continue
      }} elseif {{[$box getTechLayer] ne $m7}} {{
        continue
      }}
      set first [expr {{int(floor(double([$box xMin] - $half - $origin) / (3 * $pitch))) + 1}}]
      set x [expr {{$origin + 3 * $first * $pitch}}]
      if {{$x - $half < [$box xMax]}} {{
        incr blocked
      }}
    }}
  }}
}}
puts $out "reserved_overlaps $blocked"

# SUPPLY STRAPS
foreach name {{VDD VSS}} {{
  foreach swire [[$block findNet $name] getSWires] {{
    foreach box [$swire getWires] {{
      if {{[$box isVia]}} continue
      set layer [[$box getTechLayer] getName]
      if {{$layer in {{M8 M9}}}} {{
        puts $out "strap $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }}
    }}
  }}
}}

# LOADS
set master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set step [expr {{round({load_step} * $dbu)}}]
set count 0
foreach row [$block getRows] {{
  set box [$row getBBox]
  for {{set x [$box xMin]}} {{$x + $step <= [$box xMax]}} {{incr x $step}} {{
    set inst [odb::dbInst_create $block $master psm_load_$count]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    puts $out "load psm_load_$count [expr {{$x + $step / 2}}] [expr {{[$box yMin] + [$box dy] / 2}}]"
    incr count
  }}
}}
close $out
global_connect
write_db {loaded}
"""

SOLVE_TCL = r"""
read_liberty {liberty}
read_db {loaded}
source {set_rc}
# The platform gives M8 and M9 no resistance. Sign-off takes 0.01, a little above the extraction rules.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10
set_pdnsim_net_voltage -net VDD -voltage {supply}
set_pdnsim_net_voltage -net VSS -voltage 0.0
set powers [open {powers}]
while {{[gets $powers line] >= 0}} {{
  lassign [split $line ,] name watts
  set_pdnsim_inst_power -inst $name -power $watts
}}
close $powers
foreach {{tag net sources voltages}} {{{jobs}}} {{
  puts "CASE $tag $net"
  if {{$voltages eq "-"}} {{
    analyze_power_grid -net $net -vsrc $sources
  }} else {{
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
  }}
}}
"""


def run_openroad(script_text, script_path, log_path):
    script_path.write_text(script_text)
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script_path)], stdout=log,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"openroad failed, see {log_path}")
    return log_path.read_text()


def read_geometry(path):
    geometry = {"macros": [], "loads": [], "straps": []}
    for line in path.read_text().splitlines():
        kind, *fields = line.split()
        if kind == "die":
            *box, dbu = map(int, fields)
            geometry["dbu"] = dbu
            geometry["die"] = [value / dbu for value in box]
        elif kind == "core":
            geometry["core"] = [int(value) / geometry["dbu"] for value in fields]
        elif kind == "macro":
            name, master, *box = fields
            geometry["macros"].append((name, master, [int(value) / geometry["dbu"] for value in box]))
        elif kind == "load":
            name, x, y = fields
            geometry["loads"].append((name, int(x) / geometry["dbu"], int(y) / geometry["dbu"]))
        elif kind == "strap":
            net, layer, *box = fields
            geometry["straps"].append((net, layer, [int(value) / geometry["dbu"] for value in box]))
        elif kind == "reserved_overlaps":
            geometry["reserved_overlaps"] = int(fields[0])
    return geometry


# POWER MAP
# Macros carry sign-off's figures over their footprints. The lane band (west of the south-east macros, under the
# regfile row) carries the lane density, and the rest of the rows share what is left of the total.
def power_map(geometry, total_mw, lane_density, macro_mw):
    core_x0, core_y0 = geometry["core"][:2]
    rams = [box for _, master, box in geometry["macros"] if master == "fakeram_256x128"]
    regfiles = [box for _, master, box in geometry["macros"] if master == "fakeregfile_128x64"]
    lane_x1 = min(box[0] for box in rams) - LANE_CHANNEL_UM if rams else geometry["core"][2]
    lane_y1 = min(box[1] for box in regfiles) - HALO_UM if regfiles else geometry["core"][3]
    lane_box = [core_x0, core_y0 + SOUTH_BAND_UM, lane_x1, lane_y1]

    macro_powers = {}
    for name, master, _ in geometry["macros"]:
        if master not in macro_mw:
            sys.exit(f"no power figure for macro {master}")
        macro_powers[name] = macro_mw[master]
    load_area = LOAD_STEP_UM * ROW_HEIGHT_UM
    in_lanes = [inside(lane_box, x, y) for _, x, y in geometry["loads"]]
    lane_count = sum(in_lanes)
    other_count = len(in_lanes) - lane_count
    lane_mw = lane_density * 1e-3 * load_area * lane_count
    other_mw = total_mw - sum(macro_powers.values()) - lane_mw
    if other_mw <= 0 or other_count == 0:
        sys.exit("the lane band and the macros take the whole power budget")
    other_density = other_mw / (other_count * load_area) * 1e3

    load_powers = {}
    for (name, _, _), lane in zip(geometry["loads"], in_lanes):
        load_powers[name] = (lane_density if lane else other_density) * 1e-3 * load_area
    summary = {
        "lane_box": lane_box,
        "lane_area": lane_count * load_area,
        "lane_mw": lane_mw,
        "other_area": other_count * load_area,
        "other_mw": other_mw,
        "other_density": other_density,
        "macro_mw": sum(macro_powers.values()),
    }
    return macro_powers, load_powers, summary


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def overlap(first, second):
    box = [max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])]
    return box if box[0] < box[2] and box[1] < box[3] else None


# BUMPS
# Bump (i, j) sits at (die x + dx + 50 i, die y + dy + 50 j) and is VDD when i + j is even. Each feeds its own net at
# the centres of the M8 and M9 crossings under its pad, which is what sign-off's power.sources take.
def feed_points(geometry, dx, dy, pad):
    die = geometry["die"]
    crossings = {"VDD": [], "VSS": []}
    for net in crossings:
        verticals = [box for strap_net, layer, box in geometry["straps"] if strap_net == net and layer == "M9"]
        horizontals = [box for strap_net, layer, box in geometry["straps"] if strap_net == net and layer == "M8"]
        for vertical in verticals:
            for horizontal in horizontals:
                box = overlap(vertical, horizontal)
                if box:
                    crossings[net].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    points = {"VDD": [], "VSS": []}
    bumps = []
    first_i = int((-dx - pad) // BUMP_PITCH_UM)
    first_j = int((-dy - pad) // BUMP_PITCH_UM)
    for i in range(first_i, first_i + int((die[2] - die[0] + 2 * pad) // BUMP_PITCH_UM) + 3):
        for j in range(first_j, first_j + int((die[3] - die[1] + 2 * pad) // BUMP_PITCH_UM) + 3):
            x = die[0] + dx + BUMP_PITCH_UM * i
            y = die[1] + dy + BUMP_PITCH_UM * j
            footprint = overlap([x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2], die)
            if not footprint:
                continue
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            under = [point for point in crossings[net] if inside(footprint, *point)]
            if under:
                bumps.append((net, footprint))
                points[net].extend(under)
    return bumps, points


def parse_cases(log):
    results = {}
    for block in log.split("CASE ")[1:]:
        tag, net = block.split(maxsplit=2)[:2]
        drop = re.search(r"Worstcase IR drop:\s*(\S+) V", block)
        power = re.search(r"Total power\s*:\s*(\S+) W", block)
        if not drop:
            sys.exit(f"no IR report for case {tag} {net}")
        results[(tag, net)] = (float(drop.group(1)), float(power.group(1)))
    return results


# PICTURE
def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 40, 160)), (0.35, (40, 170, 220)), (0.6, (120, 200, 60)), (0.8, (250, 200, 30)),
             (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def drop_picture(path, geometry, voltages, net, bumps, points, full_scale):
    scale = 4
    die = geometry["die"]
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255, 255, 255] * width * height)

    def put(column, row, rgb):
        row = height - 1 - row
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(rgb)

    def paint(x, y, rgb):
        put(int((x - die[0]) * scale), int((y - die[1]) * scale), rgb)

    def outline(box, rgb):
        steps = int(max(box[2] - box[0], box[3] - box[1]) * scale * 2) + 1
        for k in range(steps + 1):
            share = k / steps
            paint(box[0] + (box[2] - box[0]) * share, box[1], rgb)
            paint(box[0] + (box[2] - box[0]) * share, box[3], rgb)
            paint(box[0], box[1] + (box[3] - box[1]) * share, rgb)
            paint(box[2], box[1] + (box[3] - box[1]) * share, rgb)

    # The voltages are given at the load's rail pin, which two rows share.
    half_x = LOAD_STEP_UM / 2
    half_y = ROW_HEIGHT_UM
    for x, y, drop in voltages:
        rgb = colour(drop / full_scale)
        for column in range(int((x - half_x - die[0]) * scale), int((x + half_x - die[0]) * scale) + 1):
            for row in range(int((y - half_y - die[1]) * scale), int((y + half_y - die[1]) * scale) + 1):
                put(column, row, rgb)
    for _, _, box in geometry["macros"]:
        outline(box, (90, 90, 90))
    for bump_net, box in bumps:
        if bump_net == net:
            outline(box, (0, 0, 0))
    for x, y in points[net]:
        for offset in range(-2, 3):
            paint(x + offset / scale, y, (0, 0, 0))
            paint(x, y + offset / scale, (0, 0, 0))
    write_png(path, width, height, pixels)


def main():
    default_db = ROOT / "build" / "flow-out" / "3_pdn.odb"
    if not default_db.exists():
        default_db = ROOT / "build" / "flow-out" / "2_floorplan.odb"
    parser = argparse.ArgumentParser(description="Grid-only static IR estimate of evt_tile over the bump offsets.")
    parser.add_argument("--db", type=Path, default=default_db, help="floorplan or grid database")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "power")
    parser.add_argument("--power-mw", type=float, default=80.0, help="virus power of the tile")
    parser.add_argument("--lane-density", type=float, default=4.5, help="W/mm2 over the lane band")
    parser.add_argument("--pad-um", type=float, default=16.0, help="side of a bump's pad footprint")
    parser.add_argument("--x-step", type=float, default=5.0)
    parser.add_argument("--y-step", type=float, default=10.0)
    parser.add_argument("--offsets", nargs="+", metavar="DX,DY", help="only these bump offsets, in um")
    parser.add_argument("--jobs", type=int, default=min(12, os.cpu_count() or 1))
    args = parser.parse_args()

    if not args.db.exists():
        sys.exit(f"{args.db} does not exist; give --db")
    limits = tomllib.loads(LIMITS.read_text())
    limit_pct = limits["limits"]["ir_drop_pct"]
    macro_mw = limits["power"]["macro_mw"]
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # GRID AND LOADS
    geometry_path = out / "geometry.txt"
    loaded = out / "ir_loads.odb"
    run_openroad(PREPARE_TCL.format(database=args.db.resolve(), pdn_tcl=ROOT / "flow" / "pdn.tcl",
                                    geometry=geometry_path, load_step=LOAD_STEP_UM, loaded=loaded),
                 out / "ir_prepare.tcl", out / "ir_prepare.log")
    geometry = read_geometry(geometry_path)
    prepared = time.time()

    macro_powers, load_powers, summary = power_map(geometry, args.power_mw, args.lane_density, macro_mw)
    powers_path = out / "ir_powers.csv"
    with open(powers_path, "w") as powers:
        for name, mw in {**macro_powers, **load_powers}.items():
            powers.write(f"{name},{mw * 1e-3:.6e}\n")

    # OFFSETS
    # (dx, dy + 50) gives the same pattern as (dx + 50, dy), so dx runs over the full 100 um and dy over 50 um.
    sources_dir = out / "ir_sources"
    sources_dir.mkdir(exist_ok=True)
    feeds = {}

    def make_cases(offsets, nets, sweep):
        cases = []
        for dx, dy in offsets:
            dx = round(dx % (2 * BUMP_PITCH_UM), 3)
            dy = round(dy % (2 * BUMP_PITCH_UM), 3)
            tag = f"x{dx:g}_y{dy:g}"
            if tag not in feeds:
                feeds[tag] = (dx, dy, *feed_points(geometry, dx, dy, args.pad_um))
            points = feeds[tag][3]
            for net in nets:
                if not points[net]:
                    sys.exit(f"offset {tag} gives {net} no feed point")
                source = sources_dir / f"{tag}_{net}.csv"
                source.write_text("".join(f"{x:.3f},{y:.3f},1.0,{SUPPLY_V if net == 'VDD' else 0.0}\n"
                                          for x, y in points[net]))
                cases.append((tag, net, source, sweep))
        return cases

    # SOLVES
    liberty = PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
    common = dict(liberty=liberty, loaded=loaded, set_rc=PLATFORM / "setRC.tcl", supply=SUPPLY_V, powers=powers_path)

    def solve(worker, chunk):
        jobs = " ".join(f"{tag} {net} {source} {voltages}" for tag, net, source, voltages in chunk)
        log = run_openroad(SOLVE_TCL.format(jobs=jobs, **common), out / f"ir_solve_{worker}.tcl",
                           out / f"ir_solve_{worker}.log")
        return parse_cases(log)

    def solve_all(cases):
        jobs = min(args.jobs, len(cases))
        chunks = [[(tag, net, source, "-") for tag, net, source, _ in cases[worker::jobs]] for worker in range(jobs)]
        results = {}
        with ThreadPoolExecutor(jobs) as pool:
            for part in pool.map(solve, [f"{cases[0][3]}_{worker}" for worker in range(jobs)], chunks):
                results.update(part)
        return results

    if args.offsets:
        cases = make_cases([tuple(float(value) for value in pair.split(",")) for pair in args.offsets],
                           ("VDD", "VSS"), "given")
        results = solve_all(cases)
    else:
        offsets = [(k * args.x_step, m * args.y_step) for k in range(int(round(2 * BUMP_PITCH_UM / args.x_step)))
                   for m in range(int(round(BUMP_PITCH_UM / args.y_step)))]
        cases = make_cases(offsets, ("VDD", "VSS"), "coarse")
        results = solve_all(cases)

        # The drop steps up where a column or row of bumps no longer reaches the outermost crossing of its net.
        # Those offsets, just past each step, are run against every coarse offset of the other axis.
        edges_x, edges_y = set(), set()
        die = geometry["die"]
        margin = args.pad_um / 2 + 0.01
        for net in ("VDD", "VSS"):
            xs = [(box[0] + box[2]) / 2 for strap_net, layer, box in geometry["straps"]
                  if strap_net == net and layer == "M9"]
            ys = [(box[1] + box[3]) / 2 for strap_net, layer, box in geometry["straps"]
                  if strap_net == net and layer == "M8"]
            for value in (min(xs) - margin, max(xs) + margin):
                edges_x |= {round((value - die[0]) % BUMP_PITCH_UM + shift, 2) for shift in (0.0, BUMP_PITCH_UM)}
            for value in (min(ys) - margin, max(ys) + margin):
                edges_y.add(round((value - die[1]) % BUMP_PITCH_UM, 2))
        coarse_x = sorted({dx for dx, _ in offsets})
        coarse_y = sorted({dy for _, dy in offsets})
        near = [(dx, dy) for dx in edges_x for dy in coarse_y + sorted(edges_y)]
        near += [(dx, dy) for dx in coarse_x for dy in edges_y]
        extra = [case for case in make_cases(near, ("VDD", "VSS"), "edge") if (case[0], case[1]) not in results]
        results.update(solve_all(extra))
        cases += extra
    solved = time.time()

    # RESULTS
    table_path = out / "ir_estimate.csv"
    with open(table_path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["sweep", "dx_um", "dy_um", "net", "bumps", "feed_points", "power_mw", "drop_mv", "drop_pct"])
        for tag, net, _, sweep in cases:
            dx, dy, bumps, points = feeds[tag]
            drop, power = results[(tag, net)]
            writer.writerow([sweep, dx, dy, net, sum(1 for bump_net, _ in bumps if bump_net == net),
                             len(points[net]), f"{power * 1e3:.2f}", f"{drop * 1e3:.2f}",
                             f"{100 * drop / SUPPLY_V:.3f}"])

    worst = {}
    for (tag, net), (drop, _) in results.items():
        if net not in worst or drop > worst[net][1]:
            worst[net] = (tag, drop)
    best = {}
    for (tag, net), (drop, _) in results.items():
        if net not in best or drop < best[net][1]:
            best[net] = (tag, drop)

    # Rerun the worst case of each net with its node voltages for the picture.
    picture_cases = [(worst[net][0], net, sources_dir / f"{worst[net][0]}_{net}.csv",
                      out / f"ir_worst_{net}.voltage.csv") for net in ("VDD", "VSS")]
    solve("worst", picture_cases)
    for tag, net, _, voltages_path in picture_cases:
        dx, dy, bumps, points = feeds[tag]
        voltages = []
        with open(voltages_path) as voltages_file:
            for row in csv.DictReader(voltages_file):
                if row["Instance"].startswith("psm_load_"):
                    volts = float(row["Voltage"])
                    drop = SUPPLY_V - volts if net == "VDD" else volts
                    voltages.append((float(row["X location"]), float(row["Y location"]), drop))
        drop_picture(out / f"ir_worst_{net}.png", geometry, voltages, net, bumps, points,
                     limit_pct / 100 * SUPPLY_V)

    # Each rail is fed from its own worst offset. Its drop depends on its own bumps alone, and some tile of a row
    # stands at each offset.
    with open(out / "ir_sources_worst.toml", "w") as sources:
        sources.write(f"# written by scripts/ir_estimate.py from {args.db}\n")
        for net in ("VDD", "VSS"):
            dx, dy, _, points = feeds[worst[net][0]]
            sources.write(f"# {net} feed points at bump offset dx = {dx:g} um, dy = {dy:g} um\n")
        sources.write("[power]\n")
        for net in ("VDD", "VSS"):
            dx, dy, _, points = feeds[worst[net][0]]
            listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
            sources.write(f"sources.{net} = [{listed}]\n")

    # REPORT
    print(f"database            {args.db}")
    print(f"die                 {geometry['die'][2] - geometry['die'][0]:.2f} x "
          f"{geometry['die'][3] - geometry['die'][1]:.2f} um")
    print(f"power               {args.power_mw:.1f} mW: macros {summary['macro_mw']:.1f}, "
          f"lanes {summary['lane_mw']:.1f} over {summary['lane_area']:.0f} um2 ({args.lane_density:.2f} W/mm2), "
          f"other rows {summary['other_mw']:.1f} over {summary['other_area']:.0f} um2 "
          f"({summary['other_density']:.2f} W/mm2)")
    print(f"lane band           x {summary['lane_box'][0]:.1f} to {summary['lane_box'][2]:.1f}, "
          f"y {summary['lane_box'][1]:.1f} to {summary['lane_box'][3]:.1f} um")
    print(f"bumps               {BUMP_PITCH_UM:g} um checkerboard, {args.pad_um:g} um pads, {len(feeds)} offsets")
    print(f"M7 on mesh tracks   {geometry['reserved_overlaps']}")
    for net in ("VDD", "VSS"):
        tag, drop = worst[net]
        low_tag, low = best[net]
        print(f"{net:4s} worst         {1e3 * drop:.2f} mV, {100 * drop / SUPPLY_V:.3f}% at {tag} "
              f"(best {100 * low / SUPPLY_V:.3f}% at {low_tag})")
    print(f"limit               {limit_pct}% at virus power")
    print(f"run time            prepare {prepared - started:.0f} s, {len(cases)} solves on {args.jobs} jobs "
          f"{solved - prepared:.0f} s, total {time.time() - started:.0f} s")
    print(f"table               {table_path}")

    worst_pct = 100 * max(drop for _, drop in worst.values()) / SUPPLY_V
    failed = worst_pct > limit_pct or geometry["reserved_overlaps"] > 0
    print("IR ESTIMATE " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
