#!/usr/bin/env python3
# ==========================================================================
# slvt_netlist.py  Lane netlist copy with every cell swapped to SLVT
# ==========================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/replay_lane/pnr/6_final.v")
parser.add_argument("--out", default="build/checks/slvt_netlist/replay_lane.v")
args = parser.parse_args()

# Every RVT and LVT cell of the lane becomes its SLVT twin, far past the 25%
# that the block may hold.
text = Path(args.netlist).read_text()
swapped, count = re.subn(r"^(\s*\w+_ASAP7_75t_)(R|L)(\s)", r"\1SL\3", text, flags=re.M)
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(swapped)
print(f"slvt_netlist: {count} cells swapped to SLVT in {out}")
