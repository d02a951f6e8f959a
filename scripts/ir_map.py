#!/usr/bin/env python3
# ==========================================================================
# ir_map.py  Worst regions of a static IR voltage map
# ==========================================================================

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground rail")
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    worst = {}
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
