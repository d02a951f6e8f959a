#!/usr/bin/env python3
# ==========================================================================
# ir_total.py  Static IR drop of lane and top added per rail
# ==========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

parser = argparse.ArgumentParser()
parser.add_argument("--lane", default="build/signoff/replay_lane/report.json")
parser.add_argument("--top", default="build/signoff/replay_top/report.json")
args = parser.parse_args()


# Drop of each rail in percent, from the ir check's drop/NET items where
# they are given, or else from its worst-rail figure ir_drop_pct.
def rail_drops(path):
    if not Path(path).is_file():
        return None, f"missing {path}"
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"no ir check in {path}"
    drops = {}
    for item in check.get("items", []):
        rail = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if rail and value:
            drops[rail.group(1)] = float(value.group(1))
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if worst is None:
        worst = report.get("figures", {}).get("ir_drop_pct")
    for rail in RAILS:
        if rail not in drops and worst is not None:
            drops[rail] = float(worst)
    absent = [rail for rail in RAILS if rail not in drops]
    if absent:
        return None, f"no ir_drop_pct for {' '.join(absent)} in {path}"
    return drops, None


problems = []
levels = {}
for level, path in (("lane", args.lane), ("top", args.top)):
    drops, problem = rail_drops(path)
    if problem:
        problems.append(problem)
    else:
        levels[level] = drops
        print(f"{level:5s} " + "  ".join(f"{rail} {drops[rail]:.3f}%" for rail in RAILS))

if problems:
    print("ir_total: FAIL, " + "; ".join(problems))
    sys.exit(1)

totals = {rail: levels["lane"][rail] + levels["top"][rail] for rail in RAILS}
print("total " + "  ".join(f"{rail} {totals[rail]:.3f}%" for rail in RAILS))
worst = max(totals, key=totals.get)
verdict = "PASS" if totals[worst] <= LIMIT_PCT else "FAIL"
print(f"ir_total: {verdict}, worst rail {worst} {totals[worst]:.2f}% of the supply (lane plus top sign-off), "
      f"limit {LIMIT_PCT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
