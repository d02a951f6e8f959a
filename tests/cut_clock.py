#!/usr/bin/env python3
# ==========================================================================
# cut_clock.py  Lane netlist copy with one register's clock pin unclocked
# ==========================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/replay_lane/pnr/6_final.v")
parser.add_argument("--out", default="build/checks/cut_clock/replay_lane.v")
args = parser.parse_args()

# Ties the clock pin of the middle scan flop in file order to 0, so that
# register has no clock arrival.
text = Path(args.netlist).read_text()
pins = list(re.finditer(r"SDFH\w+ (\S+)\s*\(\.CLK\(([^()]+)\)", text))
if not pins:
    raise SystemExit(f"cut_clock: no scan flop in {args.netlist}")
cut = pins[len(pins) // 2]
start, end = cut.span(2)

out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text[:start] + "1'b0" + text[end:])
print(f"cut_clock: {cut.group(1)} CLK was {cut.group(2).strip()}, now 1'b0, in {out}")
