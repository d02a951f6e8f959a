#!/usr/bin/env python3
# ==========================================================================
# moved_straps.py  Top grid copy with its M7 straps half a pitch off
# ==========================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/replay_top/pnr/2_pdn.def")
parser.add_argument("--out", default="build/checks/moved_straps/replay_top.def")
parser.add_argument("--shift-um", type=float, default=2.7, help="half the landing pitch over the lanes")
args = parser.parse_args()

# Every M7 supply strap moves east with its M6 and M8 via arrays, as if both
# M7 offsets of the landing definition were half a landing pitch larger. The
# grid generator refuses such an offset outright, because the lanes are then
# cut off, so the copy is made from the good grid.
text = Path(args.def_file).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
shift = round(args.shift_um * units)
start = text.index("\nSPECIALNETS")
end = text.index("\nEND SPECIALNETS")
strap = re.compile(r"((?:ROUTED|NEW) M7 \d+ \+ SHAPE STRIPE) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
via = re.compile(r"((?:ROUTED|NEW) M[678] 0 \+ SHAPE STRIPE) \( (-?\d+) (-?\d+) \) (via(?:6_7|7_8)_\S+)")
section, straps = strap.subn(lambda m: f"{m.group(1)} ( {int(m.group(2)) + shift} {m.group(3)} ) "
                                       f"( {int(m.group(4)) + shift} {m.group(5)} )", text[start:end])
section, vias = via.subn(lambda m: f"{m.group(1)} ( {int(m.group(2)) + shift} {m.group(3)} ) {m.group(4)}", section)
if straps == 0 or vias == 0:
    raise SystemExit(f"moved_straps: found {straps} M7 straps and {vias} via arrays in {args.def_file}")
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text[:start] + section + text[end:])
print(f"moved_straps: {straps} M7 straps and {vias} via arrays moved {args.shift_um} um east in {out}")
