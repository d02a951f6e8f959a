#!/usr/bin/env python3
# ==========================================================================
# top_ir_map.py  Static drop of the top's grid from the sign-off's map
# ==========================================================================
"""Worst static drop over the top's own cell pins in the sign-off's map.

The sign-off's IR run takes each hardened lane's current at one node of each
of the lane's M6 supply straps, the node at the lane's centre, so its worst
figure is the drop along the lane's own strap to the nearest M7 landing.
The top's grid ends at those landings; its drop is read here at the pins of
the top's own cells, the lanes' nodes aside, whose drops are listed too.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

SHARE_PCT = 2.0
SUPPLY_V = 0.7
RAILS = {"VDD": False, "VSS": True}


def worst_drops(path, ground, lane_pattern):
    top = None
    lanes = {}
    rows = 0
    with open(path) as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Voltage", "X location", "Y location"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise ValueError(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY_V - volts
            name = row["Instance"]
            rows += 1
            if re.fullmatch(lane_pattern, name):
                lanes[name] = max(drop, lanes.get(name, drop))
            elif top is None or drop > top[0]:
                top = (drop, name, float(row["X location"]), float(row["Y location"]))
    if rows == 0 or top is None:
        raise ValueError(f"no top cell pin in {path}")
    return top, lanes, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", default="build/signoff/replay_top/ir")
    parser.add_argument("--lanes", default=r"u_lane\d+", help="instance names of the hardened lanes")
    parser.add_argument("--out", default="build/checks/top_ir/drops.json")
    args = parser.parse_args()

    drops = {}
    failed = []
    for rail, ground in RAILS.items():
        path = Path(args.ir_dir) / f"{rail}.voltage.csv"
        if not path.is_file():
            print(f"top_ir {rail}: FAIL, missing {path}")
            failed.append(rail)
            continue
        try:
            (drop, name, x, y), lanes, rows = worst_drops(path, ground, args.lanes)
        except (ValueError, KeyError) as problem:
            print(f"top_ir {rail}: FAIL, {problem}")
            failed.append(rail)
            continue
        percent = 100 * drop / SUPPLY_V
        drops[rail] = percent
        lane_text = ", ".join(f"{lane} {100 * value / SUPPLY_V:.2f}%" for lane, value in sorted(lanes.items()))
        print(f"top_ir {rail}: {percent:.3f}% ({1000 * drop:.2f} mV) at {name} ({x:.1f}, {y:.1f}) "
              f"over {rows} pins; lane nodes, left out: {lane_text or 'none'}")
        if len(lanes) != 8:
            print(f"top_ir {rail}: FAIL, {len(lanes)} lane nodes in the map, expected 8")
            failed.append(rail)
        if percent > SHARE_PCT:
            failed.append(rail)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(drops))
    figures = ", ".join(f"{rail} {value:.3f}%" for rail, value in drops.items())
    if failed:
        print(f"top_ir: FAIL, {figures or 'no drop read'} against the top's share of {SHARE_PCT}%")
        return 1
    print(f"top_ir: PASS, {figures} at the top's own cells, within the top's share of {SHARE_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
