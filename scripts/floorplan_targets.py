#!/usr/bin/env python3
# ==========================================================================
# floorplan_targets.py  Lane utilization and channels between stacked lanes
# ==========================================================================

import argparse
import glob
import re
import sys
from pathlib import Path

TARGET_PCT = 52.0
TOLERANCE_PCT = 2.0
CHANNEL_LIMIT_UM = 10.0
LANES = 8
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"^spare_([^_]+)_")

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan-def", default="build/replay_lane/pnr/1_floorplan.def")
parser.add_argument("--lane-def", default="build/replay_lane/pnr/6_final.def")
parser.add_argument("--top-def", default="build/replay_top/pnr/6_final.def")
parser.add_argument("--lane-lef", default="build/replay_lane/abstract/replay_lane.lef")
parser.add_argument("--kit", default="build/kit")
args = parser.parse_args()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(3))
            if size:
                sizes[match.group(2)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(row[0], int(row[1]) / units, int(row[2]) / units, int(row[3]) * int(row[4]) / units)
            for row in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if match:
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
            components.append((match.group(1), match.group(2), location))
    return rows, components


def core_box(rows, sizes):
    left = min(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    right = max(row[1] + row[3] for row in rows)
    top = max(row[2] + sizes[row[0]][1] for row in rows)
    return left, bottom, right, top


def utilization(rows, components, sizes, spares=True):
    left, bottom, right, top = core_box(rows, sizes)
    core = (right - left) * (top - bottom)
    cells = sum(sizes[master][0] * sizes[master][1] for name, master, _ in components
                if not FILL.match(master) and (spares or not SPARE.match(name)))
    return 100.0 * cells / core, cells, core


def spare_cells(components):
    return [(SPARE.match(name).group(1), master) for name, master, _ in components if SPARE.match(name)]


failures = []
missing = [path for path in (args.floorplan_def, args.lane_def, args.top_def, args.lane_lef) if not Path(path).is_file()]
kit_lefs = sorted(glob.glob(f"{args.kit}/lef/*.lef") + glob.glob(f"{args.kit}/macros/*.lef"))
if not kit_lefs:
    missing.append(f"{args.kit}/lef/*.lef")
sizes = lef_sizes(kit_lefs)
spares = {}

# --------------------------------------------------------------------------
# Lane utilization
# --------------------------------------------------------------------------
# The outline is judged at the floorplan stage without spares, and the final
# figure is given for the record. The spare clusters are placed after the
# floorplan, so the figure with spares adds their area in the placed or
# final lane to the floorplan's cells.
floorplan_pct = None
spared_pct = None
if Path(args.floorplan_def).is_file() and kit_lefs:
    floorplan_pct, floorplan_cells, core = utilization(*read_def(args.floorplan_def), sizes, spares=False)
    print(f"lane floorplan   {floorplan_pct:5.1f}%  ({floorplan_cells:.1f} um2 of cells and macros over {core:.1f} um2)")
    if abs(floorplan_pct - TARGET_PCT) > TOLERANCE_PCT:
        failures.append(f"floorplan utilization {floorplan_pct:.1f}% is off {TARGET_PCT:.0f}% by more than {TOLERANCE_PCT:.0f}")
if Path(args.lane_def).is_file() and kit_lefs:
    rows, components = read_def(args.lane_def)
    spares[args.lane_def] = spare_cells(components)
    if floorplan_pct is not None:
        spare_area = sum(sizes[master][0] * sizes[master][1] for _, master in spares[args.lane_def])
        spared_pct = 100.0 * (floorplan_cells + spare_area) / core
        print(f"lane with spares {spared_pct:5.1f}%  ({floorplan_cells:.1f} um2 and {spare_area:.1f} um2 of spares "
              f"over {core:.1f} um2)")
    final_pct, cells, final_core = utilization(rows, components, sizes)
    print(f"lane final       {final_pct:5.1f}%  ({cells:.1f} um2 of cells and macros over {final_core:.1f} um2)")

# --------------------------------------------------------------------------
# Channels between stacked lanes
# --------------------------------------------------------------------------
widest = None
if Path(args.top_def).is_file():
    _, top_components = read_def(args.top_def)
    spares[args.top_def] = spare_cells(top_components)
if Path(args.top_def).is_file() and Path(args.lane_lef).is_file():
    width, height = lef_sizes([args.lane_lef])["replay_lane"]
    lanes = sorted((location[1], name) for name, master, location in top_components
                   if master == "replay_lane" and location)
    if len(lanes) != LANES:
        failures.append(f"{len(lanes)} placed lanes in {args.top_def}, expected {LANES}")
    channels = []
    for (bottom, name), (above, next_name) in zip(lanes, lanes[1:]):
        channels.append(above - bottom - height)
        print(f"channel {name} to {next_name}  {channels[-1]:6.2f} um")
    if channels:
        widest = max(channels)
        if widest > CHANNEL_LIMIT_UM or min(channels) < 0:
            failures.append(f"channels {min(channels):.2f} to {widest:.2f} um, limit {CHANNEL_LIMIT_UM:.0f} um")

# --------------------------------------------------------------------------
# Spare clusters
# --------------------------------------------------------------------------
for label, path in (("lane", args.lane_def), ("top", args.top_def)):
    if path not in spares:
        continue
    clusters = len({cluster for cluster, _ in spares[path]})
    print(f"spares {label:<5} {clusters:4d} clusters  {len(spares[path]):5d} cells  ({path})")
    if not spares[path]:
        failures.append(f"no spare cells in {path}")

# Verdict
if missing:
    failures.append("missing " + " ".join(missing))
figures = []
if floorplan_pct is not None:
    figures.append(f"lane {floorplan_pct:.1f}% at the floorplan (target {TARGET_PCT:.0f} +- {TOLERANCE_PCT:.0f})")
if spared_pct is not None:
    figures.append(f"{spared_pct:.1f}% with spares")
if widest is not None:
    figures.append(f"widest channel {widest:.2f} um (limit {CHANNEL_LIMIT_UM:.0f})")
if failures:
    summary = failures + ([", ".join(figures)] if figures else [])
    print("floorplan_targets: FAIL, " + "; ".join(summary))
    sys.exit(1)
print("floorplan_targets: PASS, " + ", ".join(figures))
