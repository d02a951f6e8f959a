#!/usr/bin/env python3
# ==========================================================================
# wide_channel.py  Top DEF copy with one lane moved to open a wide channel
# ==========================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/replay_top/pnr/6_final.def")
parser.add_argument("--out", default="build/checks/wide_channel/replay_top.def")
parser.add_argument("--shift-um", type=float, default=12.0)
args = parser.parse_args()

# Lane 7, the northmost, moves up by the shift, so that the channel between
# it and lane 6 grows from 2.16 to 14.16 um, over the 10 um limit.
text = Path(args.def_file).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"(- u_lane7 replay_lane \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
match = pattern.search(text)
if not match:
    raise SystemExit(f"wide_channel: u_lane7 not found in {args.def_file}")
y = int(match.group(3)) + int(args.shift_um * units)
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text[:match.start()] + f"{match.group(1)}{match.group(2)} {y}{match.group(4)}" + text[match.end():])
print(f"wide_channel: u_lane7 moved up by {args.shift_um} um in {out}")
