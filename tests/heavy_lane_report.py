#!/usr/bin/env python3
# ==========================================================================
# heavy_lane_report.py  Lane sign-off report copy with ten times the power
# ==========================================================================

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--report", default="build/signoff/replay_lane/report.json")
parser.add_argument("--out", default="build/checks/heavy_lane/report.json")
args = parser.parse_args()

# Ten lanes' worth of current in each lane drops the top's rails far past
# the 3% that lane and top may take together.
report = json.loads(Path(args.report).read_text())
report["figures"]["power_mw"] = 10 * float(report["figures"]["power_mw"])
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(json.dumps(report))
print(f"heavy_lane_report: power_mw now {report['figures']['power_mw']:.1f} in {out}")
