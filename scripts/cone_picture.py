#!/usr/bin/env python3
# ==========================================================================
# cone_picture.py  Picture of a cone of cells in a placed layout
# ==========================================================================
# Draws the cells of a DEF as filled boxes, from the LEF sizes of their
# masters, with the cells of a list in red, the cells whose names match a
# pattern in yellow and the registers named by a second pattern in blue;
# other cells grey, macros teal, and fill, tap and decap cells left out.
# With two DEFs (a start and its ECO) the two are drawn side by side, the
# start on the left. The PNG is written with zlib alone.

import argparse
import fnmatch
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_files", action="append", required=True,
                    help="one DEF, or a start and its ECO")
parser.add_argument("--lef", action="append", required=True, help="LEF files for the masters' sizes")
parser.add_argument("--highlight", required=True, help="file of instance names, first word of each line")
parser.add_argument("--new", default="eco_*", help="pattern of the new cells, drawn yellow")
parser.add_argument("--ends", default="u_ingress*.slot_store*.eligible*,u_ingress*.late_valid*",
                    help="patterns of the end registers, drawn blue")
parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="area in um")
parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


sizes = {}
for lef in args.lef:
    master = None
    for line in Path(lef).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

listed = set()
for line in Path(args.highlight).read_text().splitlines():
    if line.strip() and not line.startswith("#"):
        listed.add(plain(line.split()[0]))

def draw(def_file):
    text = Path(def_file).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit(f"cone_picture: FAIL, no UNITS in {def_file}")
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = args.area if args.area else [float(v) / dbu for v in die.groups()]
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit(f"cone_picture: FAIL, no COMPONENTS in {def_file}")
    width = int(round((x1 - x0) * args.scale))
    height = int(round((y1 - y0) * args.scale))
    image = np.zeros((height, width, 3), dtype=np.uint8)
    counts = {kind: 0 for kind in colours}
    missing = set()
    layers = {kind: [] for kind in colours}
    for chunk_text in components.group(1).split(";"):
        match = statement.search(chunk_text)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        name = plain(name)
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name in listed:
            kind = "cone"
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in ends):
            kind = "end"
        elif fnmatch.fnmatchcase(name, args.new):
            kind = "new"
        elif w > 5 and h > 5:
            kind = "macro"
        else:
            kind = "cell"
        counts[kind] += 1
        layers[kind].append((float(x) / dbu, float(y) / dbu, w, h))
    if missing:
        sys.exit(f"cone_picture: FAIL, no LEF size for {sorted(missing)[:5]}")
    # Macros and plain cells first, then the new cells, the cone and the
    # ends, each end register drawn 2 pixels larger all round.
    for kind in ("macro", "cell", "new", "cone", "end"):
        for x, y, w, h in layers[kind]:
            left = int((x - x0) * args.scale)
            right = int((x + w - x0) * args.scale)
            top = int((y1 - y - h) * args.scale)
            bottom = int((y1 - y) * args.scale)
            if kind == "end":
                left, right, top, bottom = left - 2, right + 2, top - 2, bottom + 2
            left, right = max(left, 0), min(right, width)
            top, bottom = max(top, 0), min(bottom, height)
            if left < right and top < bottom:
                image[top:bottom, left:right] = colours[kind]
    print(f"cone_picture: {def_file}: cone {counts['cone']}, new {counts['new']}, "
          f"end registers {counts['end']}, other cells {counts['cell']}, macros {counts['macro']}")
    return image


colours = {"cell": (95, 95, 95), "macro": (60, 150, 150), "cone": (235, 60, 60),
           "new": (245, 205, 40), "end": (70, 150, 255)}
ends = [pattern for pattern in args.ends.split(",") if pattern]
statement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       re.S)
panels = [draw(def_file) for def_file in args.def_files]
if len({panel.shape for panel in panels}) != 1:
    sys.exit("cone_picture: FAIL, the layouts differ in size; give --area")
gap = np.full((panels[0].shape[0], 12, 3), 255, dtype=np.uint8)
image = panels[0]
for panel in panels[1:]:
    image = np.concatenate([image, gap, panel], axis=1)
height, width = image.shape[:2]
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) + \
    chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")
Path(args.out).write_bytes(png)
print(f"cone_picture: wrote {args.out}, {width} x {height} px")
