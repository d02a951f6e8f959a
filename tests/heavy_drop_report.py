#!/usr/bin/env python3
# ==========================================================================
# heavy_drop_report.py  Lane sign-off report copy with the whole drop budget
# ==========================================================================

import argparse
import json
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--report", default="build/signoff/replay_lane/report.json")
parser.add_argument("--out", default="build/checks/heavy_drop/report.json")
args = parser.parse_args()

# The lane takes the whole 3% of each rail, so lane and top together are
# over it whatever the top reads. A multiple of the lane's own drop would
# depend on how low that drop is.
BUDGET_PCT = 3.0
report = json.loads(Path(args.report).read_text())
scaled = 0
for item in report["checks"]["ir"]["items"]:
    match = re.match(r"(\s*)([\d.]+)(\s*%.*)", item.get("text", ""), re.S)
    if re.fullmatch(r"drop/\w+", item.get("name", "")) and match:
        item["text"] = f"{match.group(1)}{BUDGET_PCT:.4f}{match.group(3)}"
        scaled += 1
if scaled == 0:
    raise SystemExit(f"heavy_drop_report: no drop items in {args.report}")
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(json.dumps(report))
print(f"heavy_drop_report: {scaled} drop items at the whole {BUDGET_PCT:.0f}% in {out}")
