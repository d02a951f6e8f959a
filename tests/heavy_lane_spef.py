#!/usr/bin/env python3
# ==========================================================================
# heavy_lane_spef.py  Lane parasitics copy with three times the capacitance
# ==========================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--spef", default="build/signoff/replay_lane/parasitics/SS.spef")
parser.add_argument("--out", default="build/checks/heavy_spef/SS.spef")
parser.add_argument("--factor", type=float, default=3.0)
args = parser.parse_args()

# Every capacitance of the lane's nets, totals and each node's, grows by the
# factor, so that the lanes' own paths and the lane-bus paths slow at once.
section = None
count = 0
lines = []
for line in Path(args.spef).read_text().splitlines():
    if line.startswith("*D_NET"):
        fields = line.split()
        fields[2] = f"{float(fields[2]) * args.factor:.6g}"
        line = " ".join(fields)
        count += 1
    elif line.startswith("*CAP"):
        section = "cap"
    elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
        section = None
    elif section == "cap" and line.strip():
        fields = line.split()
        fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
        line = " ".join(fields)
    lines.append(line)
if count == 0:
    raise SystemExit(f"heavy_lane_spef: no net in {args.spef}")
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(lines) + "\n")
print(f"heavy_lane_spef: {count} nets at {args.factor:g} times their capacitance in {out}")
