#!/usr/bin/env python3
# ==========================================================================
# ir_map.py  Worst regions of a static IR voltage map
# ==========================================================================

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground rail")
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um")
    parser.add_argument("--top", type=int, default=5)
    parser.add_argument("--blocks", default="u_lane[0-9]", help="instance pattern of hardened blocks")
    args = parser.parse_args()
    block_pattern = re.compile(args.blocks + "$")

    worst = {}
    worst_by_kind = {}
    rows = 0
    with open(args.voltage_csv) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            x = float(row["X location"])
            y = float(row["Y location"])
            key = (int(x // args.tile), int(y // args.tile))
            if key not in worst or drop > worst[key][0]:
                worst[key] = (drop, x, y, row["Instance"], row["Layer"])
            kind = "block" if block_pattern.match(row["Instance"]) else "cell"
            if kind not in worst_by_kind or drop > worst_by_kind[kind][0]:
                worst_by_kind[kind] = (drop, x, y, row["Instance"], row["Layer"])
            rows += 1
    if rows == 0:
        print("ir_map: FAIL, no rows in " + args.voltage_csv)
        return 1

    ranked = sorted(worst.items(), key=lambda item: -item[1][0])
    print(f"{rows} pins in {len(worst)} tiles of {args.tile:g} um")
    print(f"{'Tile x um':>10} {'Tile y um':>10} {'Drop mV':>8} {'Drop %':>7}  Worst pin")
    for (column, row), (drop, x, y, inst, layer) in ranked[:args.top]:
        print(f"{column * args.tile:>10.0f} {row * args.tile:>10.0f} {drop * 1000:>8.2f} "
              f"{100 * drop / args.supply:>7.3f}  {inst} ({x:.1f}, {y:.1f}) {layer}")
    for kind, label in (("block", "hardened blocks"), ("cell", "own cells")):
        if kind in worst_by_kind:
            drop, x, y, inst, layer = worst_by_kind[kind]
            print(f"worst at {label}: {drop * 1000:.2f} mV, {100 * drop / args.supply:.3f}%, "
                  f"{inst} ({x:.3f}, {y:.3f}) {layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
