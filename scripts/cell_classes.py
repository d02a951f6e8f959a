#!/usr/bin/env python3
# ==========================================================================
# cell_classes.py  Placed cells of a level by kind
# ==========================================================================
"""Counts the cells of a final DEF by the kind of step that made them."""

import argparse
import re
import sys

CLASSES = [
    ("lane macros", None),
    ("synthesized logic", None),
    ("port buffers", r"^(input|output|port_buffer|scan_out_buffer|scan_in_buffer)"),
    ("clock tree", r"^(clkbuf|clkload|cts_|.*_clock_delay\d*$)"),
    ("hold buffers", r"^hold"),
    ("setup repair", r"^(rebuffer|split|clone|remap|gate_clone)"),
    ("slew, load and wire repair", r"^(load_slew|wire|max_length|max_cap|fanout)"),
    ("ties", r"^(tie|TIE)"),
    ("taps and end caps", r"^(TAP_|PHY_EDGE)"),
    ("fill and decap", r"^FILLER"),
]


def sizes(lef_paths):
    size = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    size[name] = float(words[1]) * float(words[3])
    return size


def components(def_path):
    units = 1000.0
    found = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                words = line.split()
                found.append((words[1], words[2]))
    return found


def synthesized(netlist):
    count = 0
    cell = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = cell.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--macro", default="replay_lane")
    args = parser.parse_args()

    size = sizes(args.lef)
    counts = {name: [0, 0.0] for name, _ in CLASSES}
    unsized = set()
    for name, master in components(args.def_path):
        if master == args.macro:
            kind = "lane macros"
        else:
            kind = "synthesized logic"
            for label, pattern in CLASSES[2:]:
                if re.match(pattern, name):
                    kind = label
                    break
        counts[kind][0] += 1
        if master in size:
            counts[kind][1] += size[master]
        else:
            unsized.add(master)

    placed = sum(count for label, (count, _) in counts.items()
                 if label not in ("lane macros", "taps and end caps", "fill and decap"))
    print(f"{'Kind':<28} {'Cells':>8} {'Area um2':>11}")
    for label, _ in CLASSES:
        count, area = counts[label]
        print(f"{label:<28} {count:>8} {area:>11.1f}")
    print(f"{'placed cells':<28} {placed:>8}   (without lanes, taps, fill)")
    if args.netlist:
        print(f"{'synthesized cells':<28} {synthesized(args.netlist):>8}")
    if unsized:
        print(f"no size for {len(unsized)} masters: {' '.join(sorted(unsized)[:5])}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
