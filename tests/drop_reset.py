#!/usr/bin/env python3
# ==========================================================================
# drop_reset.py  RTL copy with one control register's reset removed
# ==========================================================================

import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--file", default="top/top_ahb.v")
parser.add_argument("--register", default="ready")
parser.add_argument("--out", default="build/checks/drop_reset/rtl")
args = parser.parse_args()

out = Path(args.out)
if out.exists():
    shutil.rmtree(out)
shutil.copytree("rtl", out)

# The first assignment to the register in its file is the one in the reset
# branch, so only that line goes.
target = out / args.file
lines = target.read_text().splitlines(keepends=True)
pattern = re.compile(rf"^\s*{re.escape(args.register)}\s*<=")
index = next((number for number, line in enumerate(lines) if pattern.match(line)), None)
if index is None:
    raise SystemExit(f"drop_reset: no assignment to {args.register} in {target}")
removed = lines.pop(index)
target.write_text("".join(lines))
print(f"drop_reset: removed '{removed.strip()}' from {target}, line {index + 1}")
