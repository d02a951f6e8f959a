#!/usr/bin/env python3
# ==========================================================================
# enable_rates.py  Register file enable rates in the workload test
# ==========================================================================

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

LANES = 8
FILES = ["u_fifo_b0_s0", "u_fifo_b0_s1", "u_fifo_b0_s2", "u_fifo_b0_s3",
         "u_fifo_b1_s0", "u_fifo_b1_s1", "u_fifo_b1_s2", "u_fifo_b1_s3",
         "u_desc_b0", "u_desc_b1"]
TEST = "+test=workload"
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELLS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
TOTAL = re.compile(r"^ENABLE_RATES cycles (\d+) period_ns ([\d.]+)", re.M)
COUNT = re.compile(r"^ENABLE_RATES (u_lane\d) (\w+) reads (\d+) writes (\d+) unknown (\d+)", re.M)
ACTIVITY = re.compile(r'^set "::so::activity\((\w+)\.u_macro\.(ren_in|wen_in)\)" \{(\S+) (\S+)\}', re.M)


def fail(message):
    print(f"enable_rates: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--source", default=".", help="folder holding rtl/, sim/, tb/ and tests/cases/")
parser.add_argument("--probe", default="tests/enable_rates_probe.sv")
parser.add_argument("--design", default="designs/replay_top.json")
parser.add_argument("--out", default="build/checks/enable_rates")
parser.add_argument("--activity", help="activity.tcl of a lane sign-off, compared with u_lane0")
args = parser.parse_args()

# Inputs
command = os.environ.get("CHECK_SIM_RTL")
if not command:
    fail("CHECK_SIM_RTL is not set (make enable-rates sets it)")
source = Path(args.source).resolve()
probe = Path(args.probe).resolve()
design = Path(args.design)
if not design.is_file():
    fail(f"missing {design}")
bench = json.loads(design.read_text())["bench"]
plusargs = [entry for entry in bench["plusargs"] if entry.split()[0] == TEST]
if len(plusargs) != 1:
    fail(f"{design} lists {len(plusargs)} runs of {TEST}")

rtl = sorted(path for folder in ("common", "lane", "top") for path in glob.glob(str(source / "rtl" / folder / "*.v")))
tb = sorted(path for pattern in bench["files"] for path in glob.glob(str(source / pattern)))
models = [str(source / "sim/fakeregfile_64x64.v")] + [str(KIT_MODELS / cell) for cell in CELLS]
missing = [path for path in models + [str(probe)] if not Path(path).is_file()]
if not rtl or not tb:
    missing.append(f"RTL or bench files under {source}")
if missing:
    fail("missing " + " ".join(missing))

# Simulation
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
files = rtl + [models[0]]
for cell in models[1:]:
    files += ["-v", cell]
files += [f"+incdir+{source / folder}" for folder in bench["inc"]]
files += tb + [str(probe)] + plusargs[0].split()
log = out / "sim.log"
start = time.time()
with open(log, "w") as stream:
    result = subprocess.run(shlex.split(command) + files, stdout=stream, stderr=subprocess.STDOUT)
seconds = time.time() - start
text = log.read_text()

# Verdict on the run
if "BENCH PASS" not in text:
    fail(f"the workload test did not finish with BENCH PASS (simulator exit {result.returncode}), see {log}")
if result.returncode != 0:
    fail(f"simulator exit {result.returncode}, see {log}")
total = TOTAL.search(text)
if not total:
    fail(f"no cycle count from the probe, see {log}")
cycles = int(total.group(1))
period_ns = float(total.group(2))
if cycles == 0:
    fail(f"no core cycles counted after the release of reset, see {log}")

counts = {(match.group(1), match.group(2)): tuple(int(match.group(n)) for n in (3, 4, 5))
          for match in COUNT.finditer(text)}
expected = [(f"u_lane{lane}", name) for lane in range(LANES) for name in FILES]
absent = [f"{lane}.{name}" for lane, name in expected if (lane, name) not in counts]
if absent:
    fail(f"no count for {len(absent)} register files ({' '.join(absent[:4])}), see {log}")
unknown = [f"{lane}.{name}" for lane, name in expected if counts[(lane, name)][2]]
if unknown:
    fail(f"enable unknown after the release of reset at {' '.join(unknown[:4])}, see {log}")

# The workload writes and reads every register file, so a file that never
# shows an enable is taken for a probe on the wrong net.
idle = [f"{lane}.{name}" for lane, name in expected if 0 in counts[(lane, name)][:2]]
if idle:
    fail(f"no read or no write cycle at {' '.join(idle[:4])}, see {log}")

# Table
rows = []
with open(out / "enable_rates.tsv", "w") as table:
    table.write("lane\tregister_file\tcycles\tread_cycles\twrite_cycles\tread_rate\twrite_rate\n")
    for lane, name in expected:
        reads, writes, _ = counts[(lane, name)]
        rows.append((lane, name, reads, writes, reads / cycles, writes / cycles))
        table.write(f"{lane}\t{name}\t{cycles}\t{reads}\t{writes}\t{reads / cycles:.6f}\t{writes / cycles:.6f}\n")

lines = [f"workload {plusargs[0]}, {cycles} core cycles of {period_ns:.3f} ns from the release of reset",
         "",
         f"{'lane':8s} {'register file':14s} {'reads':>6s} {'writes':>6s} {'read rate':>10s} {'write rate':>10s}"]
for lane, name, reads, writes, read_rate, write_rate in rows:
    lines.append(f"{lane:8s} {name:14s} {reads:6d} {writes:6d} {read_rate:10.4f} {write_rate:10.4f}")

# Sign-off activity of u_lane0
if args.activity:
    activity = Path(args.activity)
    if not activity.is_file():
        fail(f"missing {activity}")
    duties = {(match.group(1), match.group(2)): (float(match.group(3)), float(match.group(4)))
              for match in ACTIVITY.finditer(activity.read_text())}
    lost = [name for name in FILES for pin in ("ren_in", "wen_in") if (name, pin) not in duties]
    if lost:
        fail(f"{activity} gives no activity for {' '.join(lost[:4])}")
    lines += ["", f"u_lane0 against {activity} (duty, toggles per second)", "",
              f"{'register file':14s} {'read rate':>10s} {'ren duty':>10s} {'ren toggles':>12s} "
              f"{'write rate':>10s} {'wen duty':>10s} {'wen toggles':>12s}"]
    for lane, name, _, _, read_rate, write_rate in rows:
        if lane != "u_lane0":
            continue
        ren = duties[(name, "ren_in")]
        wen = duties[(name, "wen_in")]
        lines.append(f"{name:14s} {read_rate:10.4f} {ren[1]:10.4f} {ren[0]:12.4g} "
                     f"{write_rate:10.4f} {wen[1]:10.4f} {wen[0]:12.4g}")

(out / "enable_rates.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"enable_rates: PASS, 80 register files in {cycles} cycles, {seconds:.0f} s, table in {out}/enable_rates.tsv")
