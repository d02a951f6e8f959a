#!/usr/bin/env python3
# ==========================================================================
# cut_scan_chain.py  Netlist copy with one scan chain cut
# ==========================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/replay_lane/pnr/6_final.v")
parser.add_argument("--out", default="build/checks/cut_chain/replay_lane.v")
args = parser.parse_args()

# Ties the scan input of the middle scan flop in file order to 0, so the
# flops behind it on that chain shift only constants.
text = Path(args.netlist).read_text()
inputs = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if not inputs:
    raise SystemExit(f"cut_scan_chain: no scan flop in {args.netlist}")
cut = inputs[len(inputs) // 2]
instance = re.findall(r"^ \w+ (\S+)\s*\(", text[: cut.start()], re.M)[-1]

out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text[: cut.start()] + ".SI(1'b0)" + text[cut.end():])
print(f"cut_scan_chain: {instance} SI was {cut.group(1).strip()}, now 1'b0, in {out}")
