#!/usr/bin/env python3
# ==========================================================================
# deep_drop_map.py  Sign-off voltage maps with one top cell far down
# ==========================================================================

import argparse
import csv
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--ir-dir", default="build/signoff/replay_top/ir")
parser.add_argument("--out", default="build/checks/deep_drop")
args = parser.parse_args()

# One strip cell 3% down on each rail is past the top's 2% share, and with
# the lane's drop past the 3% that both levels may take together.
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for rail, volts in (("VDD", 0.7 * 0.97), ("VSS", 0.7 * 0.03)):
    rows = list(csv.reader(open(Path(args.ir_dir) / f"{rail}.voltage.csv")))
    header, body = rows[0], rows[1:]
    column = header.index("Voltage")
    target = next(index for index, row in enumerate(body) if not row[0].startswith("u_lane"))
    body[target][column] = f"{volts:.6f}"
    with open(out / f"{rail}.voltage.csv", "w", newline="") as handle:
        csv.writer(handle).writerows([header] + body)
    print(f"deep_drop_map: {rail} of {body[target][0]} set to {volts:.4f} V in {out}")
