#!/usr/bin/env python3
# ==========================================================================
# slvt_share.py  Share of SLVT cells in the final netlists
# ==========================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0
LANES = 8
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("--lane", default="build/replay_lane/pnr/6_final.v")
parser.add_argument("--top", default="build/replay_top/pnr/6_final.v")
args = parser.parse_args()

# Standard cells by threshold flavour
counts = {}
missing = []
for level, path in (("lane", Path(args.lane)), ("top", Path(args.top))):
    if not path.is_file():
        missing.append(str(path))
        continue
    counts[level] = Counter(match.group(2) for match in INSTANCE.finditer(path.read_text()))
    if not counts[level]:
        missing.append(f"{path} (no standard cells)")


def share(counter):
    return 100.0 * counter["SL"] / sum(counter.values())


for level, counter in counts.items():
    print(f"{level:6s} {counter['SL']:7d} SLVT of {sum(counter.values()):7d} cells  {share(counter):5.1f}%")

if missing:
    print(f"slvt_share: FAIL, missing {' '.join(missing)}")
    sys.exit(1)

# Block of the top's own cells and eight lanes
block = counts["top"] + Counter({flavour: LANES * number for flavour, number in counts["lane"].items()})
print(f"{'block':6s} {block['SL']:7d} SLVT of {sum(block.values()):7d} cells  {share(block):5.1f}%")

worst = max(share(counts["lane"]), share(counts["top"]), share(block))
verdict = "PASS" if worst <= LIMIT_PCT else "FAIL"
print(f"slvt_share: {verdict}, block {share(block):.1f}% SLVT, worst level {worst:.1f}%, limit {LIMIT_PCT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
