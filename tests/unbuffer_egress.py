#!/usr/bin/env python3
# ==========================================================================
# unbuffer_egress.py  Lane netlist copy with one egress output unbuffered
# ==========================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/replay_lane/pnr/6_final.v")
parser.add_argument("--out", default="build/checks/unbuffer_egress/replay_lane.v")
args = parser.parse_args()

# The buffer that drives the middle egress output in file order becomes an
# inverter, so that output comes from logic and not from a buffer.
text = Path(args.netlist).read_text()
drivers = list(re.finditer(r"^ (BUF\w+) (\S+) \(\.A\([^()]+\),\s*\.Y\((egr_[^()]+)\)\);", text, re.M))
if not drivers:
    raise SystemExit(f"unbuffer_egress: no buffered egress output in {args.netlist}")
cut = drivers[len(drivers) // 2]
start, end = cut.span(1)

out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text[:start] + "INVx2_ASAP7_75t_R" + text[end:])
print(f"unbuffer_egress: {cut.group(2)} on {cut.group(3)} was {cut.group(1)}, now INVx2_ASAP7_75t_R, in {out}")
